Top clock tree and routing
==========================

Rebuild around the lane at RTL 3f22104
--------------------------------------

The top placed and clocked around the rebuilt lane (runs/top_prep.rst, RTL
3f22104) was routed globally, repaired on the router's wires and routed in detail
to the router's end in this pass (commit fa0fc4d, ``make LEVEL=vpu_top
THREADS=10 route``). The sections after this one are the first freeze's.

Global route and repair. ``flow/route_global_top.tcl`` runs the shared global
route (adjustment 0.25 on M2 to M7, no overflow; M3 49.5%, 773,937 um) and then
repairs setup and hold on the router's parasitics before the detailed router sees
the top. At global route the stage read -199.2 ps, but those paths all started at
``scan_en``: the flow leaves the scan enable free with eight periods for its paths,
and the limit between the clocks had overridden that for the ring's scan enables.
With the same eight periods on those paths (neither sign-off mode times them,
scan_en being constant in both) the top's own paths read:

.. list-table::
   :header-rows: 1

   * - at global route
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS (ps)
     - worst endpoints
   * - before repair
     - -31.5
     - -1,344.7 (283 endpoints)
     - -19.7 (207 endpoints)
     - u_xlane.beat_value, u_seq.u_resv.tt_q, u_mem.g_agu[1] element address
   * - after repair
     - +11.5
     - 0
     - +5.0
     - 

The repair inserted 6 buffers and 226 hold buffers and resized 41 cells
(setup margin 10 ps, hold margin 5 ps). No slew or capacitance violator was left.

Detailed route. Both levels now route to the router's own end (64 passes at
most). The top's violations by pass:

.. list-table::
   :header-rows: 1

   * - pass
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8 to 10
     - 11
   * - violations
     - 27,382
     - 5,791
     - 4,959
     - 309
     - 78
     - 24
     - 7
     - 3
     - 1
     - 0

The route took 2 h 13 min on 10 threads (17 h 24 min of processor time), with a
peak of 29.6 GB; the first freeze's top left 6,081 violations after two passes.
For about ten minutes of that time the run was held (SIGSTOP) to give the lane's
ECO memory; the machine's 47 GB do not hold both routers at once.


This pass of the top ran while the lane was still being routed. The top was
placed against views of the placed lane (``build/flow/vpu_lane/early``) and
clocked and routed against views written from the lane's clock-tree database
(``make LEVEL=vpu_top LANE_VIEW_STAGE=4_cts route``, commits 321bd75 to
255fca3). Those views time the lane with ideal clocks, so the lane's own 298 ps
of latency is missing from every arc at its boundary, and the top's slack below
is not the design's. Its rebuild against the routed lane's views is open.

Views of a placed lane
----------------------

The first attempt used views of the placed lane for the tree as well. Their
``clk`` pin carries the unbuffered clock net of the whole lane::

    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 730.6513;

so the H-tree's stubs each drove two such pins and the taps were reached at
1,824 ps. Views for the tree must come from a lane with its own tree built.

H-tree and spine
----------------

``flow/htree.py`` placed the trunk from the south-edge ``clk`` pin up the spine
axis with two repeaters, the bar at mid-height and the two stubs, and moved the
7,007 spine sinks to ``clk_spine``::

    htree: centre (152.496, 147.960) um, taps at x 80.196 and 224.796 um
    htree: 2 trunk repeaters, 7007 spine sinks moved to clk_spine

Both taps are 72.300 um from the spine axis. The tree builder then made the
spine's trees below ``clk_spine``, and ``flow/cts.tcl`` added delay buffers
ahead of them until the spine registers reached the tap arrival plus the lane's
mean register latency::

    cts: tap arrival 243.6 ps, lane latency 298.0 ps, spine registers at 542.1 ps after 8 delay buffers

Hold repair after the tree inserted 6,314 buffers. Before routing,
``flow/htree_guides.tcl`` replaced the guides of the 8 H-tree nets with via
stacks at their pins and runs on M7 (vertical) and M6 (horizontal)::

    htree_guides: 8 H-tree nets guided on M6 and M7

Global route
------------

No overflow at an adjustment of 0.25 on M2 to M7::

    M2              686739        229755           33.46%             0 /  0 /  0
    M3              795949        359080           45.11%             0 /  0 /  0
    M4              683905        196983           28.80%             0 /  0 /  0
    M5              579349        212833           36.74%             0 /  0 /  0
    M6              930781         28000            3.01%             0 /  0 /  0
    M7             1600100         98944            6.18%             0 /  0 /  0

Lane pin access
---------------

The first detailed route of the top stopped in pin access::

    [ERROR DRT-0073] No access point for u_lane0/bank_rdata[101] (vpu_lane).

The same pin failed on all four lanes. Pin access alone, run on scratch copies
of the top, showed that every M2 pin of the lane fails, and bank_rdata[101] is
only the first M2 pin in the master's order. The lane's floorplan places every
spine pin 0.024 um tall. That suits M4, but it is no legal M2 width (0.018 um,
then 0.09 um and up) and M2 is rectangle-only, so a 0.018 um wire ending on the
pin makes an illegal shape. Via access is blocked by the lane abstract's M3
obstruction.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - scratch copy
     - pin access
   * - as built
     - DRT-0073 on bank_rdata[101]
   * - bank_rdata[101] moved to M4
     - DRT-0073 on bank_rdata[103]
   * - all 432 M2 pins 0.018 um tall, same centres
     - all 6,389 pins
   * - M2 rectangle-only rule lifted in the top database
     - all 6,389 pins

The right fix is 0.018 um M2 pins in ``flow/floorplan_vpu_lane.py``, which
rebuilds the lane. For this pass the top lifts M2's rectangle-only rule for its
own router (commit 255fca3), and sign-off's DRC judges the wires that end on
the lane pins.

With the rule lifted, pin access completed and the detailed route ran. It was
stopped at 60% of its first pass (20,516 violations, 23 GB) so that the lane,
routing beside it, had the machine's memory and cores to itself.
