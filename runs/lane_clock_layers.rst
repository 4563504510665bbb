The lane's clock nets on M4 and M5
==================================

The lane's tree is built against clock wire on M5 (``set_wire_rc -clock -layer
M5`` in ``flow/load.tcl``), but the router was free to lay it on M2 to M5, and in
the build of runs/lane_closure.rst the registers' spread grew from 71 ps on
placement estimates to 109 ps at SS once routed (doc/plan.rst, Clock budget).
This record compares the two layer ranges at global route on one tree.

Runs
----

Both from the same ``build/flow/vpu_lane/4_cts.odb`` (flow of commit 1175cc1 with
the fanout limit of ``flow/place_detail.tcl``, RTL 3f22104), with
``flow/route_global.tcl``: once as committed then (clock nets on M2 to M5, 8
threads, ``make``), once with ``set_routing_layers -signal M2-M5 -clock M4-M5``
after the load (6 threads, the same script otherwise, in a scratch folder). The
figures are ``flow/lane_clock_report.tcl`` at SS with ``GUIDES`` set, that is with
the router's wires (``estimate_parasitics -global_routing``).

Correction, found later: the script then called ``read_guides`` on the stage's
guide file before ``estimate_parasitics -global_routing``. OpenROAD warns that
parasitics cannot be estimated from read guides (GRT-0008), and the database
already holds the stage's routes. On the lane's ``5_1_grt.odb`` of the build of
runs/release_1_1.rst, a scratch OpenROAD session at SS (the slow libraries and
the lane's SDC, not committed) read worst setup 25.8 ps from the stored routes,
as the stage reports, and 21.5 ps after ``read_guides``. The figures below are
therefore not exactly the router's wires. The script now takes the stored
routes (``GLOBAL_ROUTE=1``) and stops when the database has none.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - clock on M2 to M5
     - clock on M4 and M5
   * - clock nets' guide boxes on M2 / M3 / M4 / M5, width plus height summed
     - 13,407 / 10,358 / 1,960 / 345 um
     - 11,582 / 8,438 / 4,695 / 2,860 um
   * - registers' arrivals, SS
     - 190.2 to 265.5 ps (spread 75.4)
     - 186.0 to 249.4 ps (spread 63.4)
   * - insertion, SS
     - 285.3 ps
     - 265.7 ps
   * - port registers' band, worst from the mean
     - 58.9 ps, 31.1 ps
     - 60.1 ps, 35.5 ps
   * - overflow; M2 to M5 usage
     - 0; 43.8, 50.4, 35.4, 18.8%
     - 0; 44.2, 50.6, 35.2, 18.6%
   * - stage's own setup and hold after its repair
     - +25.8 ps, +7.6 ps
     - +26.3 ps, +6.8 ps

The guides keep M1 to M3 pieces for pin access in both. The flow takes the
M4-and-M5 range for the lane (``flow/route_global.tcl``). The lane's build then
took this global route as its own: its database and guides were copied into
``build/flow/vpu_lane`` and the stage's stamp written for the committed script,
whose only difference is that the line stands under a test of the level.

What routing did with it
------------------------

The routed lane (detailed route 0 violations after 9 passes) read, with the
finish stage's extraction (``flow/lane_clock_report.tcl``, ``SPEF`` set): spread
118.2 ps at SS (214.1 to 332.3 ps), port band 93.5 ps, worst 73.5 ps from the
mean. The layer range was not the cause of the spread: one net of the tree was.
runs/clock_feeds.rst follows it.
