Sign-off rules before the detailed route, and the top balanced to the routed lane
=================================================================================

The build of runs/lane_rebuild.rst and runs/top_route.rst left its sign-off
items for an ECO stage whose route step does not converge (runs/lane_eco.rst),
and the top missed hold by 29.1 ps at FF from the lanes' outputs into the spine.
This record follows a whole new build, from synthesis, with the flow of commit
317edd8 (RTL 3f22104, unchanged), on an empty ``build/``.

What changed in the flow
------------------------

* ``flow/eco_rules.tcl`` holds the rules that the ECO stage applied after the
  detailed route, as procedures that the earlier stages now call:
  ``move_branch_sinks`` in the tree stage (``flow/cts.tcl``), before its hold
  repair, and ``buffer_scan_data_inputs`` and ``repair_slew`` (15% margin) at
  global route (``flow/route_global.tcl``, ``flow/route_global_top.tcl``) inside
  the router's incremental mode. The ECO stage sources the same file.
* Global route repairs setup at a 25 ps margin (top 20), then hold at 8 ps
  (was 5), then setup again at 20 ps (top 15): in a first try with one setup
  pass at 10 ps the hold buffers took the lane from +11.0 to +0.5 ps.
* The top's tree and global-route repair read views of the globally routed
  lane (``build/flow/vpu_lane/grouted``, written by ``flow/views.tcl`` from the
  router's guides, one corner a session), and the spine's registers are brought
  to the tap arrival plus that view set's mean register latency. Before, they
  read the clocked lane's views on placement estimates.
* Widths the deck's W.3 rules allow: the lane's clock pin 0.12 um (was 0.096),
  the top's M7 pins 0.032 um (was 0.064), and at finish the M4 pads of the
  SRAM grids' M4-to-M5 vias 0.12 um (were 0.096, the SRAM views' stripe
  height; 964 pads in the lane, one generated via, ``flow/via_pads.tcl``).

Runs
----

On 15 cores, lane and top side by side where memory allowed::

    make LEVEL=vpu_lane THREADS=10 place cts
    make LEVEL=vpu_lane THREADS=14 build/flow/vpu_lane/5_1_grt.odb
    make LEVEL=vpu_lane THREADS=12 route
    make LEVEL=vpu_top THREADS=4 place                               # beside the lane
    make LEVEL=vpu_top THREADS=3 build/flow/vpu_top/5_1_grt.odb     # beside the lane's route
    make LEVEL=vpu_top THREADS=13 route
    make LEVEL=vpu_lane THREADS=2 finish views
    signoff run signoff/vpu_lane.toml -j 3

.. list-table:: Lane
   :header-rows: 1
   :widths: 30 70

   * - stage
     - figures
   * - synthesis
     - 37,707 cells, as in runs/lane_rebuild.rst
   * - placement
     - 52%, 23 port buffers, hold -5.4 ps
   * - clock tree
     - 2 registers off branch nets (``u_bankctl.select`` to a new leaf
       BUFx8, 50.5 um from the nearest leaf; ``pm_old_q[26]`` to a leaf 3.5 um
       away), 1,738 hold buffers, +4.4 ps, hold +3.4 ps, 54%
   * - global route, 0.30
     - no overflow (M2 43.5%, M3 50.1%, M4 35.2%, M5 18.9%), 365,533 um;
       146 inputs into scan data pins buffered, 3 slew buffers, 22 cells
       resized, 628 hold buffers; +24.9 ps, hold +7.9 ps
   * - detailed route
     - 0 violations after 8 passes (16,416 / 3,299 / 2,719 / 130 / 6 / 5 / 5 /
       0), 26 min 41 s on 12 threads, peak 16.4 GB; 294,348 um, 478,345 vias

The first rebuild needed 19 passes and 1 h 28 min for the same count of cells.

Lane sign-off (``build/signoff/vpu_lane``, 20 minutes)::

    SIGNOFF FAIL vpu_lane (not signed off): 25 passed; failed: drc, slack;
    open: clocks, electrical

drc and slack failed only because their pending rows found nothing left to
fail, so the rows are removed: setup +21.6 ps at SS, hold +4.2 ps at FF, DRC
0 markers on the sampled windows (the clock pin's two M5.W.3 markers are gone).
Open:

* electrical: 63 pins over the slew limit at SS (372.3 ps against 320), every
  one a load of net2914, which the placement buffer ``place2963`` (BUFx10)
  drives to 116 loads. The global route's slew repair, 15% under the limit on
  the router's parasitics, left it; nothing in the flow limits fanout. A
  fanout limit for ``repair_design`` is the next fix; it needs a new route.
* clocks: port register skew 63.3 ps at SS against 62.5 on one of 717 port
  registers, ``u_bankctl.select`` (324.3 ps against the mean of 261.0 ps),
  whose new leaf buffer mends its clock slew (clock slew now passes at 27.0 ps)
  but clocks it late.

Every input now has its port buffer (the 39 of the first rebuild are gone).

Lane latency for the top
------------------------

The mean clock arrival at the lane's registers, at SS, as each view set gives
it:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - view set
     - parasitics
     - mean latency
   * - clocked lane (``flow/cts.tcl``)
     - placement estimate
     - 279.9 ps
   * - globally routed lane (``grouted``)
     - router's guides
     - 227.9 ps
   * - routed lane (``flow/views.tcl`` on 6_final)
     - extracted
     - 262.6 ps
   * - sign-off (clock arrival figure)
     - sign-off's extraction
     - 261.0 ps

The top's tree brought the spine's registers to 468.0 ps against a target of
246.8 + 227.9 = 474.7 ps (3 delay buffers). With the routed lane the target
would have been 509.4 ps, so the spine's registers stand about 41 ps early of
the lane's. The guides' estimate is further from the routed latency than the
placement estimate was, in the other direction: the top's result below shows
what that costs.
