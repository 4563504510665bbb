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
