The spine's clock balanced by group
===================================

A whole new build, from synthesis, on an empty ``build/`` (RTL 3f22104,
unchanged), of the flow of commits fe3aa2b, d059288 and b8bc87e. The open
items of runs/clock_feeds.rst were at the top only: flat skew at SS (162.6 ps,
from the spine's own registers), hold from the lanes' outputs into
``u_xlane.source_q`` (-10.5 ps at FF at sign-off) and setup -0.3 ps on one spine
path.

Cause
-----

The tree builder builds each clock gate's tree on its own, below a leaf of the
gates' tree, and does not balance the gated branches against the free one. The
old flow then put delay buffers in front of the whole spine tree until the mean
of all spine registers reached the target (the tap arrival plus the routed
lane's mean register latency), which moved every group by the same amount. On
the routed top of runs/clock_feeds.rst the spine's registers spread from 422.8
to 585.4 ps at SS: the gates of ``u_cp_if`` at 425 to 458 ps, the free
registers at 474 ps on average, those of ``u_xlane``'s two gates at 522 and
542 ps, and one group of ``u_dma_if.u_queue.head_clk`` at 585.4 ps. The
``source_q`` registers that capture the lanes' outputs sat late, behind the
``u_xlane.source_clk`` subtree, hence the lane-to-spine hold misses.

The 585.4 ps group came from ``split_wide_leaf_nets`` (``flow/eco_rules.tcl``):
its new leaf buffer was fed from the old leaf buffer's output, one level below
its gate's other registers (521.6 to 525.8 ps).

What changed in the flow
------------------------

* ``flow/cts.tcl``, top: the spine's registers are grouped by the nearest clock
  gate above them (``free`` where only buffers lie between them and the spine's
  root). Delay buffers (BUFx4f) go in front of the spine's root until the latest
  group's mean is within 10 ps of the target; then, one round at a time, one
  delay buffer in front of each group that is still more than 10 ps early: in
  front of the gate's clock pin, or of the free tree's roots (the loads of the
  root net whose subtree holds no gate). The stage prints the groups before and
  after.
* ``flow/eco_rules.tcl``: ``split_wide_leaf_nets`` feeds its new leaf buffer
  from the old one's input net, so that its registers keep their level.
* ``flow/route_global_top.tcl``: the setup margin of both setup repairs is
  25 ps (was 20 and 15); the hold margin stays 8 ps.
* ``flow/cts.tcl``, lane: the tree stage writes its own latency estimate to
  ``clock_latency_cts.txt``. Written to ``clock_latency.txt`` before, it had
  replaced the routed lane's 255.7 ps with 280.0 ps whenever the lane's tree was
  built again and its routed views were not.
* ``Makefile``: the whole-die DRC (``scripts/drc_full.py``) left ``make
  signoff-own`` for a target of its own, ``make drc-full``. On the lane the
  deck, unchanged and hierarchical, held at its latch-up rule ACTIVE.LUP.1
  (every device sized by 30 um and merged) for over 75 minutes, and a tiled
  flat run of the deck took 188 s on one of its statements, so ``make signoff``
  did not end. The whole-die DRC has not been run to an end on either level.

Runs
----

On 15 cores, in the main checkout::

    make LEVEL=vpu_lane THREADS=12 place                         # 17 min, beside the top's synthesis
    make LEVEL=vpu_lane THREADS=10 cts build/flow/vpu_lane/5_1_grt.odb   # 8 min
    make LEVEL=vpu_lane THREADS=12 route                         # 76 min
    make LEVEL=vpu_lane THREADS=8 finish views                   # 4 min
    make LEVEL=vpu_top THREADS=4 place                           # 23 min, beside the lane's tree and route
    make LEVEL=vpu_top THREADS=12 cts build/flow/vpu_top/5_1_grt.odb     # 16 min
    make LEVEL=vpu_top THREADS=12 route
    make LEVEL=vpu_top THREADS=8 finish

The lane's flow did not change for its results: its global route again read
+25.8 ps setup and +4.2 ps hold, its routed latency again 255.7 ps, the figures
of runs/clock_feeds.rst.

Tree stage of the top
---------------------

``build/flow/vpu_top/4_cts.log``, placement parasitics, SS, target
247.7 + 255.7 = 503.4 ps:

.. list-table::
   :header-rows: 1
   :widths: 44 10 23 23

   * - group
     - registers
     - before, mean (range) ps
     - after, mean (range) ps
   * - ``u_cp_if`` slots 0 to 3 (four gates)
     - 4 x 32
     - 349.7 to 350.5
     - 501.9 to 502.7
   * - ``u_cp_if.u_queue`` stores and head (four gates)
     - 4 x 56
     - 344.9 to 375.9
     - 493.5 to 508.4
   * - ``u_dma_if.u_fifo`` stores and head (four gates)
     - 4 x 128
     - 372.6 to 375.7
     - 507.4 to 509.7
   * - ``u_dma_if.u_queue`` stores (three gates)
     - 3 x 140
     - 385.2 to 386.1
     - 502.7 to 503.3
   * - ``u_dma_if.u_queue.u_head_icg``
     - 140
     - 461.4 (459.6 to 467.1)
     - 508.4 (506.5 to 514.1)
   * - free
     - 7,005
     - 399.3 (377.8 to 411.1)
     - 501.8 (480.2 to 513.5)
   * - ``u_xlane.u_perm_icg``
     - 128
     - 432.2 (429.9 to 434.3)
     - 496.8 (494.4 to 498.9)
   * - ``u_xlane.u_source_icg``
     - 272
     - 456.1 (445.5 to 461.4)
     - 502.2 (491.7 to 507.6)

One delay buffer went in front of the spine's root, four in front of the free
tree, 5 to 7 in front of each gate of ``u_cp_if`` and ``u_dma_if`` (1 for
``u_dma_if.u_queue.u_head_icg``) and 1 and 2 in front of ``u_xlane``'s gates.
The spine's registers now lie within 480.2 to 514.1 ps, against 344.9 to 467.1
before balancing. Hold repair at the tree stage inserted 1,773 buffers (1,377 in
the last build); the stage ended at -151.2 ps setup and +2.9 ps hold.

Global route of the top
-----------------------

``build/flow/vpu_top/5_1_grt.log``: no overflow (M3 49.5%, M7 6.7%, 775,928 um).
Before repair, on the router's wires, -49.5 ps setup and -4.7 ps hold (last
build -48.3 and -21.3 ps). Repair put 141 buffers on 70 nets for slew, repaired
787 setup endpoints (104 cells resized, 6 buffers) and inserted 314 hold buffers (600 in the last build), and ended at
+23.4 ps setup and +7.8 ps hold (last build +19.1 and +4.4 ps).

Detailed route and finish
-------------------------

Both levels routed to 0 violations in 8 passes: the lane in 76 min (17.3 GB
peak, 12 threads), the top in 99 min (29.6 GB peak, 12 threads). This machine
routed about twice as slowly as the one of runs/clock_feeds.rst (lane 27 min,
top 39 min there).

The lane came out as in runs/clock_feeds.rst: the same detailed route passes,
the same routed latency (255.7 ps) and, in its recorded sign-off run, the same
18 figures in runs/signoff.csv.

The spine's clock, routed
-------------------------

``scripts/clock_tree_report.tcl`` on sign-off's SPEF (``make signoff-own`` in a
clean clone of b8bc87e, this ``build/``):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - SS (build before)
     - FF (build before)
   * - tap arrivals, spread
     - 202.3 to 202.7 ps, 0.4 ps (198.7 to 199.4, 0.7)
     - 123.1 to 123.4 ps, 0.3 ps (120.8 to 121.6, 0.7)
   * - spine registers
     - 453.9 to 499.0 ps (422.8 to 585.4)
     - 267.1 to 295.2 ps (246.1 to 342.4)
   * - lane registers from the tap
     - 229.0 to 311.4 ps (the same)
     - 131.2 to 195.9 ps (the same)
   * - insertion delay
     - 514.1 ps (585.4)
     - 319.3 ps (342.4)
   * - flat skew
     - **82.7 ps** (162.6), limit 100
     - 65.0 ps (96.3), limit 100

The spine's registers now spread over 45.1 ps at SS (162.6 before). They came
out about 25 ps earlier than at the tree stage (453.9 to 499.0 against 480.2 to
514.1 ps), as did the taps (202.5 against 247.7 ps estimated), so the spine stays
inside the lanes' band (431.3 to 514.1 ps from the ``clk`` pin), and the latest
lane register sets both the insertion delay and the top of the flat skew.

Sign-off
--------

Recorded runs in a clean clone of b8bc87e with this ``build/`` linked
(``make signoff-lane SIGNOFF_ARGS=--record SIGNOFF_THREADS=3``, beside the top's
tree and route; ``make signoff-top SIGNOFF_ARGS=--record SIGNOFF_THREADS=10``),
excerpts in runs/excerpts/lane_signoff.txt and runs/excerpts/top_signoff.txt.

* Lane: **SIGNOFF PASS vpu_lane**, 28 checks, setup +8.5 ps, hold +2.6 ps, IR
  drop 0.85%, DRC on its sampled windows; its 18 figures in runs/signoff.csv are
  those of the run of runs/clock_feeds.rst.
* Top: **SIGNOFF FAIL vpu_top**: 27 checks pass (clocks, DRC on its sampled
  windows, LVS, routing, IR drop 0.48%, crossings, equivalence, gate-level
  simulation, mutants, levels and the rest, see the excerpt); electrical fails
  and slack is open. The run took 54 minutes, 33 of them in DRC.

  - slack: setup -2.9 ps at SS on 4 of 20,186 endpoints, all in
    ``u_mem.g_agu[0].u_agu.element_addr`` (worst from ``buf_rd[0]`` to
    ``element_addr[71]``); hold -4.0 ps at FF on 8 of 20,179 endpoints, all from
    the lanes' ``xs_data`` outputs into ``u_xlane.source_q`` (worst
    ``u_lane1/xs_data[2]`` to ``source_q[66]``); TT passes (hold +8.2 ps). On the
    worst hold path the lane's tap sees ``clk`` at 108.0 ps and its pin changes
    186.4 ps later; ``source_q[66]`` is clocked at 288.7 ps, 33 ps after the tap
    plus the lane's mean register latency at FF (108.0 + 147.7 ps). Hold
    uncertainty (10 ps) and hold time (6.1 ps) less the reconvergence credit
    (6.3 ps) then leave 4.0 ps missing. The build before missed by 10.5 ps on 26
    endpoints, with ``source_q`` clocked at 319.6 ps.
  - electrical: slew at SS over 320 ps on 2 pins, ``place8311/A`` 363.6 ps (the
    net ``u_seq.g_pipe[0].u_pipe.ex_valid``, an INVx3 driving 3 loads over an
    81 x 133 um box) and ``_055408_/Y`` 329.5 ps (an INVx2 driving
    ``ld_data1[122]`` over 140 um into a lane). The global-route repair, at a
    15% slew margin on the router's wires, left both; extraction put them over.

Own checks
----------

``make signoff-own SIGNOFF_THREADS=4`` in the same clean clone, started once the
top's sign-off run had written its parasitics (excerpt in
runs/excerpts/own_checks.txt):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - check
     - SS
     - FF
   * - clock tree (table above)
     - pass
     - pass
   * - flat setup
     - **-2.9 ps**, the path that sign-off misses
     - +279.4 ps
   * - flat hold, lane to spine
     - +15.0 ps
     - **-5.7 ps**, ``u_lane1`` ``xs_data[2]`` to ``u_xlane.source_q[66]``
   * - flat hold, spine to lane
     - +93.4 ps
     - +27.5 ps
   * - SLVT and hold-buffer shares, lane / over the top
     - 16.49% and 4.09% / 14.14% and 3.59%, pass
     -
   * - scan shift, lane and top netlists; four-state reset
     - pass
     -

``make drc-full`` was not run. One 24 um window of the lane's GDS, clipped with
KLayout and run through the platform's deck unchanged, took 7.4 minutes beside
the top's detailed route (2,500 markers, most of them at the clip's edges), so
every window of the top is out of a session's reach this way.

What would close the rest
-------------------------

* Hold into ``u_xlane.source_q``: the tree stage aims the spine at its estimate
  of the tap arrival plus the lane's latency (247.7 + 255.7 ps at SS). Routed,
  the taps came 45 ps earlier than that estimate (202.5 ps), the spine's
  registers only about 25 ps earlier, so the spine sits about 20 ps late against
  the lanes (its registers 453.9 to 499.0 ps against 202.5 + 255.7 = 458.2 ps),
  and the lane-to-spine hold paths lose that much. The H-tree runs on M6 and M7
  while the tree stage estimates every clock wire as M5: giving the H-tree's
  nets their own layers' resistance at the tree stage, or aiming the spine at the
  routed tap arrival, would remove the offset. Either costs a new tree, global
  and detailed route of the top (about two hours on this machine).
* Setup in ``u_mem.g_agu[0].u_agu.element_addr``: the same address path that
  the first freeze missed in ``g_agu[1]``; its logic depth from ``buf_rd`` is to
  be read on the routed path before a change.
* Slew: a larger margin in the global-route slew repair, or the scripted ECO
  stage, whose route step has not converged on this OpenROAD
  (runs/lane_eco.rst).

Hand-off and CI
---------------

``make handoff THREADS=8`` in the clean clone at 1adb232, on this ``build/``,
wrote the 22 views that ``build/handoff/manifest.txt`` lists (each corner's
timing view in an OpenROAD session of its own). ``make ci`` through
``.ci/run`` passed in a clean clone at 1adb232 in 17 minutes, with an empty
``HOME``.

ECO trial on the routed top
---------------------------

``make LEVEL=vpu_top THREADS=8 eco`` on this build, after the records above,
as a trial (``FINISH_FROM`` unchanged, so 6_final and the sign-off runs above
are not affected). Its extraction read what sign-off read (setup -2.9 ps,
hold -4.0 ps). The repair inserted 28 slew buffers, resized 21 cells for setup
and inserted 95 hold buffers, and left 321 nets to route again, with the wires of
61,618 others kept. The route step (``flow/eco_route.tcl``) ran its pin access
and one optimization pass, then reported ``checkConnectivity break`` on 10,220
nets and stopped with a segmentation fault after 38 minutes (32.8 GB). This is
the failure of the lane's trial (runs/lane_eco.rst), on the top: the ECO stage
still has no working route step with this OpenROAD, so it mends nothing here.
