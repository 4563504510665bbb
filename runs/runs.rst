Runs
====

Each row is one run of the project's flow. WNS, TNS and hold are at the slow corner
(hold at the fast corner) as the stage reports them: with ideal clocks and
placement parasitics at placement, with the built tree and placement parasitics
after the tree, and with the global router's parasitics after global route.
At GDS they are sign-off's, with extracted parasitics, and hold is the worse of
the SS and FF figures.
Overflow is the global router's. DRC is not counted before detailed routing.

.. list-table::
   :header-rows: 1
   :widths: 18 10 10 9 9 11 8 7 18

   * - run
     - RTL
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
     - overflow
     - DRC
     - area
   * - lane, OPQ_DEPTH 4
     - 7a4d105
     - placement
     - -214.7
     - -54.0
     - +6.8
     - not run
     - not run
     - 9,218 um2 design, 55%
   * - top with depth-4 lanes
     - 7a4d105
     - global route
     - +34.4
     - 0.0
     - -11.6
     - 0
     - not run
     - 76,960 um2 design, 82%
   * - lane, OPQ_DEPTH 2
     - 5b439cb
     - placement
     - -184.2
     - -46.8
     - +0.1
     - not run
     - not run
     - 8,532 um2 design, 55%
   * - lane, merge enables registered
     - 18ad7af
     - placement
     - -168.8
     - -28.4
     - +9.0
     - not run
     - not run
     - 8,458 um2 design, 55%
   * - top with depth-2 lanes
     - 5b439cb
     - placement
     - +63.5
     - 0.0
     - -11.6
     - not run
     - not run
     - 72,145 um2 design, 82%
   * - lane, carry-save multiplier, computed outline
     - 18a7702
     - placement
     - +35.1
     - 0.0
     - +10.6
     - not run
     - not run
     - 8,294 um2 design, 52%
   * - lane, frozen outline
     - 18a7702
     - placement
     - +53.9
     - 0.0
     - +8.8
     - not run
     - not run
     - 8,404 um2 design, 54%
   * - lane, frozen outline
     - 18a7702
     - clock tree
     - -26.5
     - -1.6
     - +3.3
     - not run
     - not run
     - 8,799 um2 design, 56%
   * - lane, frozen outline
     - 18a7702
     - global route
     - -622.2
     - -219.5
     - -75.0
     - 0
     - not run
     - as the clock tree
   * - top, frozen die, lane views with ideal clocks
     - 18a7702
     - placement
     - +70.8
     - 0.0
     - -11.5
     - not run
     - not run
     - 73,143 um2 design, 82%
   * - top, frozen die, lane views with ideal clocks
     - 18a7702
     - clock tree
     - -170.1
     - -4.2
     - +3.5
     - not run
     - not run
     - 73,815 um2 design, 83%
   * - lane, frozen outline, three router passes
     - 18a7702
     - detailed route, stopped in the second pass
     - not read
     - not read
     - not read
     - 0
     - 86,522 after the first pass
     - as the clock tree
   * - top, frozen die, lane views with ideal clocks
     - 18a7702
     - global route
     - -203.2
     - -5.8
     - -23.9
     - 0
     - not run
     - as the clock tree
   * - lane, second pass: delay cells, two-column via stacks
     - 18a7702
     - placement
     - +43.8
     - 0.0
     - +8.8
     - not run
     - not run
     - 8,401 um2 design, 53%
   * - lane, second pass
     - 18a7702
     - clock tree
     - -23.0
     - -0.4
     - +3.4
     - not run
     - not run
     - 8,716 um2 design, 55%
   * - lane, second pass, adjustment 0.15
     - 18a7702
     - global route
     - -582.8
     - -219.4
     - -49.0
     - 0
     - not run
     - as the clock tree
   * - lane, second pass, three router passes
     - 18a7702
     - detailed route, database lost at fill
     - not read
     - not read
     - not read
     - 0
     - 60,767
     - as the clock tree
   * - top against clocked-lane views
     - 18a7702
     - placement
     - +63.4
     - 0.0
     - -11.5
     - not run
     - not run
     - 73,142 um2 design, 82%
   * - top against clocked-lane views
     - 18a7702
     - clock tree
     - -180.8
     - -6.5
     - +3.8
     - not run
     - not run
     - 73,481 um2 design, 83%
   * - top against clocked-lane views
     - 18a7702
     - global route
     - -213.0
     - -8.7
     - -2.3
     - 0
     - not run
     - as the clock tree
   * - top, ten router passes allowed
     - 18a7702
     - detailed route, stopped in pass 2
     - not read
     - not read
     - not read
     - 0
     - 6,081 after pass 1
     - as the clock tree
   * - lane rebuilt from synthesis, one router pass, sign-off run
     - 18a7702
     - GDS
     - -743.4
     - -293.8
     - -45.1
     - 0
     - 80,268 (router), 2,595 (deck)
     - 5,445.6 um2 of cells, 55.5% with the macros
   * - lane trial: area mapping, Brent-Kung adders, padding
     - 18a7702
     - clock tree
     - -75.1
     - -12.7
     - +2.3
     - not run
     - not run
     - 7,953 um2 design placed, 51%
   * - the same trial with layer adjustments 0.45/0.35/0.2/0.1
     - 18a7702
     - global route, stopped
     - not read
     - not read
     - not read
     - not converged
     - not run
     - as the clock tree
   * - lane trial: staggered data memory columns
     - 18a7702
     - clock tree
     - -40.5
     - -0.7
     - -19.0
     - not run
     - not run
     - 8,393 um2 design placed, 53%
   * - lane trial: staggered data memory columns
     - 18a7702
     - global route
     - -831.8
     - -325.0
     - -250.6
     - 10,080
     - not run
     - as the clock tree
   * - top, two router passes, sign-off run
     - 18a7702
     - GDS
     - -41.8
     - -1.2
     - -1.2
     - 0
     - 6,081 (router), deck not finished
     - 58,997 cells, 8,347.8 um2 of cells
   * - lane trial: one via column, padding, port buffers
     - 18a7702
     - global route (detailed route stopped for memory)
     - -633.4
     - -215.7
     - -25.0
     - 0
     - not reached
     - 8,752 um2 design after the tree, 56%
   * - top ECO stage, sign-off run without routing, DRC and LVS
     - 18a7702
     - GDS
     - -2.8
     - -0.008
     - +3.0
     - 0
     - 5,671 (router)
     - 59,855 cells, 8,418.1 um2 of cells
   * - lane, new forward network and floorplan, trial
     - 286b4ea
     - detailed route, stopped after two passes
     - +7.0
     - 0
     - -10.9
     - 0 at 0.30
     - 3,380 (router)
     - 8,413 um2 design, 54%
   * - lane, port register trees
     - 3f22104
     - global route
     - -109.3
     - -9.8
     - -16.0
     - 0 at 0.30
     - not run
     - 8,428 um2 design, 55%
   * - lane, builder's tree
     - 3f22104
     - global route
     - -102.0
     - -9.1
     - -8.3
     - 0 at 0.30
     - not run
     - 8,420 um2 design, 54%
   * - lane, repair at global route, routed to GDS
     - 3f22104
     - GDS, sign-off run
     - +1.8
     - 0
     - -0.3
     - 0 at 0.30
     - 0 (router), 2 (sign-off, M5.W.3)
     - 5,152.1 um2 of cells (sign-off)
   * - top around the new lane outline
     - c3ee3f1
     - placement
     - +50.5
     - 0
     - -11.5
     - not run
     - not run
     - 72,354 um2 design, 82%
   * - top around the rebuilt lane, to global route
     - 3f22104
     - global route after the tree
     - -199.2
     - -7.7
     - -19.7
     - 0
     - not run
     - 72,680 um2 design, 83%; 1,220 hold buffers
   * - the same top, repaired at global route and routed
     - 3f22104
     - detailed route (12 passes)
     - +11.5
     - 0
     - +5.0
     - 0
     - 0 (router)
     - 6 buffers, 226 hold buffers and 41 resized cells more
   * - lane ECO on the routed database
     - 3f22104
     - repaired; route of the changed nets stopped
     - +1.8 before
     - 0
     - -0.3 before
     - not run
     - 1,683,396 after one pass (router)
     - 39 port buffers, 1 clock buffer, 5 buffers, 431 hold buffers
   * - lane, sign-off rules before the detailed route (flow 317edd8)
     - 3f22104
     - GDS, sign-off run
     - +21.6
     - 0
     - +4.2
     - 0 at 0.30
     - 0 (sampled windows)
     - 5,192 um2 cells, 54.9%; 146 port buffers, 628 hold buffers at global route
   * - top around that lane, tree balanced to the globally routed lane
     - 3f22104
     - GDS, sign-off run
     - +1.2
     - 0
     - -10.6
     - 0
     - 47 (sampled windows), 3 routing markers
     - 8,500 um2 cells, 82.6%; 586 hold buffers at global route
   * - lane, clocks on M4-M5, fanout limit (runs/clock_feeds.rst)
     - 3f22104
     - GDS, sign-off run
     - +8.3
     - 0
     - +2.3
     - 0 at 0.30
     - 0 (sampled windows)
     - port register skew 73.5 ps at SS, one register; 91 fanout buffers at placement
   * - lane, feed buffers in the tree (flow 450157f)
     - 3f22104
     - GDS, sign-off run recorded, SIGNOFF PASS
     - +8.5
     - 0
     - +2.6
     - 0 at 0.30
     - 0 (sampled windows)
     - 5,205 um2 cells; 8 router passes, 27 min
   * - top against the routed lane (flow 971c094)
     - 3f22104
     - GDS, sign-off run
     - -0.3
     - -0.0003
     - -10.5
     - 0
     - 47 (sampled) and 5 routing markers before the via pad fix; 0 and 0 after
     - 8,566 um2 cells; 1,377 hold buffers at the tree, 600 at global route; 6 router passes
   * - lane again on an empty build (flow b8bc87e, runs/spine_balance.rst)
     - 3f22104
     - GDS, sign-off run recorded, SIGNOFF PASS
     - +8.5
     - 0
     - +2.6
     - 0 at 0.30
     - 0 (sampled windows)
     - 5,205 um2 cells; 8 router passes, 76 min; the same figures as the row above
   * - top, spine balanced by clock gate group (flow b8bc87e)
     - 3f22104
     - GDS, sign-off run recorded
     - -2.9
     - -0.0063
     - -4.0
     - 0
     - 0 (sampled windows), 0 routing markers
     - 8,598 um2 cells; 1,773 hold buffers at the tree, 314 at global route; 8 router passes, 99 min; 2 slew pins over
   * - top, spine aimed at its root plus the H-tree on M6/M7 (flow 6027c3e, runs/tap_estimate.rst)
     - 3f22104
     - GDS, sign-off run recorded
     - +11.6
     - 0
     - -3.5
     - 0
     - 0 (sampled windows), 0 routing markers
     - 8,641 um2 cells; 1,726 hold buffers at the tree, 337 at global route; 6 router passes, 101 min; 2 slew pins over
   * - top, larger hold margin for the lanes' outputs, slew at M7's extracted capacitance (flow fec57a7, runs/hold_margin.rst)
     - 3f22104
     - GDS, sign-off run recorded
     - +3.4
     - 0
     - -2.0
     - 0
     - 0 (sampled windows), 0 routing markers
     - 8,679 um2 cells; 1,726 hold buffers at the tree, 446 at global route; 8 router passes, 96 min; no slew pin over
   * - lane again on an empty build (flow fec57a7, runs/scan_link_margin.rst)
     - 3f22104
     - GDS, sign-off run recorded, SIGNOFF PASS
     - +8.5
     - 0
     - +2.6
     - 0 at 0.30
     - 0 (sampled windows)
     - 5,205 um2 cells; tree database byte for byte as before; 8 router passes, 30 min
   * - top, scan links into a later clock branch get the larger hold margin (flow 4aaaff3, runs/scan_link_margin.rst)
     - 3f22104
     - GDS, sign-off run recorded, SIGNOFF PASS
     - +15.5
     - 0
     - +4.9
     - 0
     - 0 (sampled windows), 0 routing markers
     - 8,702 um2 cells; 1,726 hold buffers at the tree, 756 at global route; 9 router passes, 46 min; no slew pin over
   * - both levels again on an empty build for release 1.1 (0e17745, runs/release_1_1.rst)
     - 3f22104
     - GDS, sign-off runs recorded and with ``--release``, SIGNOFF PASS
     - lane +8.5, top +15.5
     - 0
     - lane +2.6, top +4.9
     - 0
     - 0 (sampled windows), 0 routing markers
     - every figure as in the two rows above; lane 8 router passes, 33 min; top 9, 45 min

"Design area" is OpenROAD's ``report_design_area``, which counts the macros (for
the top, the four lanes) together with the cells; the utilization is that area
over the core.

Records:

* `opq_depth.rst <opq_depth.rst>`_: lane size against ``OPQ_DEPTH``, and the
  depth chosen.
* `lane_place.rst <lane_place.rst>`_: the placed lane, its floorplan and its
  worst paths.
* `top_place.rst <top_place.rst>`_: the placed top, the spine's wire count and
  congestion per layer, and the first power-grid estimate.
* `lane_timing.rst <lane_timing.rst>`_: the multiplier's carry-save stage that
  closed the placed lane's setup.
* `outline_freeze.rst <outline_freeze.rst>`_: the frozen lane outline and the
  top's power grid.
* `lane_cts.rst <lane_cts.rst>`_: the lane's clock tree and the clock-gate trials.
* `lane_route.rst <lane_route.rst>`_: the lane's global and detailed routing.
* `top_route.rst <top_route.rst>`_: the H-tree, the spine's latency, the top's
  routing and the lane pin access.
* `full_pass.rst <full_pass.rst>`_: where each level stopped in the first full
  pass, what failed and what went unchecked.
* `lane_second_pass.rst <lane_second_pass.rst>`_: where the lane was crowded,
  the delay cells and via stacks that relieved it, and the trials dropped.
* `second_route.rst <second_route.rst>`_: both levels' second detailed route
  and the filler failure that lost it.
* `first_signoff.rst <first_signoff.rst>`_: both levels to GDS, the first whole
  sign-off runs, flat timing and the clock tree on the routed top, and three
  lane trials judged at global route.
* `lane_congestion.rst <lane_congestion.rst>`_: where the lane's detailed route
  fails (via stacks under the straps, the forward network) and a fourth trial.
* `top_eco.rst <top_eco.rst>`_: the ECO stage on the routed top, the reroute it
  needed, and the top's sign-off after it.
* `lane_wire_classes.rst <lane_wire_classes.rst>`_: the lane's routed wire by net
  class, which put 41% of it in the forward network.
* `lane_floorplan.rst <lane_floorplan.rst>`_: the lane's new floorplan, power grid
  and pin order, judged at global route.
* `lane_clock.rst <lane_clock.rst>`_: the lane's clock budget, the port register
  trees tried and dropped.
* `top_prep.rst <top_prep.rst>`_: the top's via stacks, one lane abstract and the
  slew fixes, tried up to placement.
* `lane_rebuild.rst <lane_rebuild.rst>`_: the lane rebuilt around the smaller
  forward network, to detailed route.
* `lane_eco.rst <lane_eco.rst>`_: the scripted ECO on the routed lane, whose
  repairs work and whose route of the changed nets does not converge.
* `lane_closure.rst <lane_closure.rst>`_: both levels rebuilt with sign-off's
  rules applied before the detailed route and the top balanced to the globally
  routed lane, their sign-off runs and own checks, and what would close the rest.
* `lane_clock_layers.rst <lane_clock_layers.rst>`_: the lane's clock nets on M4
  and M5 against M2 to M5, judged at global route.
* `clock_feeds.rst <clock_feeds.rst>`_: the clock net that the flow's own buffers
  stretched, the feed buffers that fixed it, the lane's SIGNOFF PASS, the top
  timed against the routed lane, and the via pads behind the M8 and M9 markers.
* `spine_balance.rst <spine_balance.rst>`_: the spine's clock balanced by clock
  gate group, the whole build again on an empty ``build/``, its sign-off runs
  and own checks.
* `tap_estimate.rst <tap_estimate.rst>`_: the tree stage's estimate of the
  H-tree against the route, the spine aimed at its root plus the H-tree's
  delay, the top rebuilt from its tree, its sign-off runs and own checks.
* `hold_margin.rst <hold_margin.rst>`_: what the lanes' hold paths lose from
  global route to sign-off, M7's extracted capacitance, the global-route repair
  built on both, a tree-stage trial taken back, the top routed again, its sign-off
  runs and own checks.
* `scan_link_margin.rst <scan_link_margin.rst>`_: the two scan links that missed
  hold at the top, the measure that finds such links at global route, both
  levels rebuilt from an empty build, and the sign-off runs (SIGNOFF PASS at both
  levels) and own checks.
* `release_1_1.rst <release_1_1.rst>`_: the specification's additions of release
  1.1, both levels rebuilt from an empty build with the same figures, and their
  sign-off runs, own checks and release runs.
* `shift_hold.rst <shift_hold.rst>`_: mode ``shift`` timing hold from the reset
  pins and from ``scan_en`` into the ``ring_clk`` registers, the one miss it
  found on the routed top, the top routed again with those paths in its repair,
  and its sign-off runs (SIGNOFF PASS at both levels), own checks and release
  runs.
