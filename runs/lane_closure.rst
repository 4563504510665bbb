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

Top
---

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - stage
     - figures
   * - placement
     - 82%, against the placed lane's views
   * - clock tree
     - tap arrival 246.8 ps, spine registers at 468.0 ps after 3 delay
       buffers (target 474.7 ps), 1,297 hold buffers; -118.1 ps on placement
       estimates before any setup repair
   * - global route
     - no overflow (21.7% in all), 771,822 um; -27.7 ps (TNS -2,625.4 ns),
       hold -12.6 ps before repair; 13 slew buffers, 7 buffers and 40 cells
       resized for setup, 586 hold buffers; +21.3 ps, hold +7.6 ps after. No
       input reaches a scan data pin unbuffered.
   * - detailed route
     - 0 violations after 7 passes (26,931 / 5,387 / 4,475 / 160 / 4 / 1 / 1 /
       0), 35 minutes on 13 threads (the last build: 12 passes, 2 h 13 min)

Top sign-off (``signoff run signoff/vpu_top.toml -j 10``, 27 minutes, with
the routed lane's views)::

    SIGNOFF FAIL vpu_top (not signed off): 24 passed; failed: routing, electrical;
    open: drc, slack, clocks, levels

* electrical failed only because its pending row found nothing left to fail:
  the 54 slew pins of the last build are gone. The row is removed.
* routing: 3 M7 spacing markers between VSS straps and signal wires
  (``bank_rdata[205]`` at 126.263, 129.947 um; ``net7201``; ``net9250``), which
  the router's own count, 0, does not hold. New in this build; a pending row.
* slack: setup +1.2 ps at SS. Hold -10.6 ps at FF on 7 endpoints and -1.7 ps at
  TT on 2, all from lane outputs into the spine (``u_lane1/xs_data[5]`` to
  ``u_xlane.source_q[69]``), against -29.1 ps on 99 endpoints in the last build.
  The repair read the globally routed lane's fast view, whose clock-to-output
  on ``xs_data[5]`` is 212.97 ps at the smallest load, and the routed lane's is
  200.51 ps: 12.5 ps earlier, more than the 8 ps margin.
* clocks: one pin at 65.3 ps against 60 at TT, ``u_dma_if.u_queue.head_data[139]``,
  on ``clkbuf_4_0_0`` of the gated ``u_dma_if.u_queue.head_clk``, a BUFx12 that
  drives 8 registers directly. The 40 um leaf diameter did not reach it, and
  ``move_branch_sinks`` leaves it, since no buffer hangs below it.
* drc, sampled on 186 of 930 windows: the M4.W.3 and M7.W.3 markers of the last
  build are gone. 14 M8.L.1 and 33 M9.L.1 markers (minimum feature length) near
  (5, 90) and (150, 5) um, in the upper grid, remain.
* IR drop 0.47%, LVS, macros and routing's opens and shorts pass.

Own checks (``make signoff-own SIGNOFF_THREADS=4`` on these two runs):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - check
     - SS
     - FF
   * - tap spread, insertion, flat skew
     - 0.6, 549.3, **156.3** ps
     - 0.5, 343.5, **115.5** ps
   * - flat setup
     - **-24.7** ps, ``dma_rsp_ready`` to the clock gate
       ``u_dma_if.u_fifo.u_head_icg``
     - +272.4 ps
   * - flat hold
     - +1.7 ps
     - **-12.7** ps, ``u_lane1`` ``xs_data[5]`` to ``u_xlane.source_q[69]``
   * - flat hold, spine to lane
     - +71.6 ps
     - +13.8 ps
   * - SLVT and hold-buffer shares, lane / over the top
     - 14.15% and 3.65% / 16.47% and 4.30%, pass
     -
   * - scan shift, lane and top netlists; four-state reset
     - pass, pass; pass
     -

The flat skew grew from 129.4 to 156.3 ps at SS: the spine's registers now stand
about 35 ps before the routed lane's mean, where before they stood about 17 ps
after it.

What would close the rest
-------------------------

Each item below needs a new detailed route, which did not fit in this build's
time; none was run.

* Balance the top's tree to the routed lane's latency and repair the top's hold
  against the routed lane's views: that serializes the top's tree after the
  lane's detailed route (here the lane's route took 27 minutes and the top's 35,
  so the cost is small). It addresses the lane-to-spine hold, the flat hold and
  most of the flat skew.
* A fanout limit for ``repair_design`` in the lane, for net2914.
* Leaf buffers for registers driven straight from a high-level buffer of a
  gated branch, and for the lane's ``u_bankctl.select`` a leaf nearer its
  latency.
* The M8 and M9 feature-length markers: the top's upper grid near the west
  lanes and the bump feeds.
