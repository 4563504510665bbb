The H-tree's delay at the tree stage
====================================

The routed top of runs/spine_balance.rst missed hold at FF by 4.0 ps on 8
endpoints from the lanes' ``xs_data`` outputs into ``u_xlane.source_q``, and
setup at SS by 2.9 ps on 4 endpoints of ``u_mem.g_agu[0].u_agu.element_addr``;
two pins were over the slew limit. The spine's registers had come out about
20 ps later than the lanes' taps plus the lane latency. This record gives the
cause of that, the flow change, and the build that followed.

Cause
-----

``make LEVEL=vpu_top HTREE_FROM=... htree-estimate`` (``flow/htree_estimate.tcl``)
on the tree stage's database and on the finished one with its SPEF, of the build
of runs/spine_balance.rst, at SS:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - parasitics
     - spine root
     - root to u_lane0's tap
     - spine tree from the root
     - spine registers, mean
   * - tree stage (H-tree nets typed as signal nets)
     - 119.0 ps
     - 128.7 ps
     - 384.4 ps
     - 503.4 ps
   * - the same, clock wire on M6 and M7
     - 112.1 ps
     - 128.7 ps
     - 372.2 ps
     - 484.3 ps
   * - H-tree nets typed as clock nets (``HTREE_AS_CLOCK=1``), clock wire on M5
     - 114.1 ps
     - 120.1 ps
     - 383.4 ps
     - 497.5 ps
   * - the same, clock wire on M6 and M7
     - 102.1 ps
     - 114.4 ps
     - 370.3 ps
     - 472.4 ps
   * - routed (``6_final.spef``)
     - 98.4 ps
     - 104.3 ps
     - 381.2 ps
     - 479.6 ps

* ``flow/htree.py`` created the H-tree's nets as signal nets. The placement
  estimate gives a signal net the signal wire's RC (0.0323 kohm/um) and a clock
  net the clock wire's (M5, 0.0193 kohm/um), so the H-tree was estimated with 2.6
  times the resistance of M6 and M7, on which it is routed
  (``flow/htree_guides.tcl``). Changing the clock wire's RC did not move it at
  all (second row).
* The tree stage aimed the spine at u_lane0's tap arrival plus the routed lane's
  latency (247.7 + 255.7 ps). The taps came 45.2 ps earlier once routed, the
  spine's root 20.6 ps earlier, and the spine's own tree from its root 3.2 ps
  earlier: its estimate is close. So the spine sat about 21 ps late against the
  lanes (479.6 against 202.7 + 255.7 = 458.4 ps), which is the hold miss into
  ``source_q`` at FF.
* Typed as clock nets and estimated on the H-tree's own layers, the delay from
  the root to the taps reads 114.4 ps against 104.3 ps routed: 10.1 ps remain,
  most of it on the tap nets, whose extracted wire capacitance (17.1 fF on
  152 um of M7) is below the layer's table value.

What changed in the flow
------------------------

* ``flow/htree.py`` types its nets as clock nets.
* ``flow/cts.tcl``, top: the spine's target is the spine root's arrival (clock
  wire on M5, as for the spine's tree) plus the H-tree's delay from the root to
  u_lane0's tap (clock wire on M6 and M7) plus the lane latency. Both levels'
  tree stage inputs changed, so the lane's tree stage ran again: its database
  came out byte for byte the same (sha256 447f0295...), so nothing after it ran.
* ``flow/route_global_top.tcl``: slew margin 30% (was 15%), and slew repaired
  again after hold repair; setup margin 35 ps (was 25) in both setup repairs.
  At global route the top of runs/spine_balance.rst read +23.4 ps and at sign-off
  -2.9 ps on the ``element_addr`` path (26.3 ps lost, 19.4 ps in the build
  before), and its two slew pins passed the 272 ps target at global route and
  read 363.6 and 329.5 ps at sign-off (the net of ``place8311/A`` came to 51.9 fF
  routed against 28.1 fF on the placement estimate).
* ``make htree-estimate`` (``flow/htree_estimate.tcl``) gives the table above for
  any build.

Tree stage of the top
---------------------

``build/flow/vpu_top/4_cts.log`` (``make LEVEL=vpu_top THREADS=12 cts``)::

    cts: spine root at 114.1 ps, H-tree from the root to the taps 114.4 ps on M6 and M7
      (taps at 216.5 ps), lane latency 255.7 ps, target 484.1 ps

The groups before balancing spread from 339.0 to 455.5 ps (means); after it from
475.1 to 487.9 ps, the registers from 456.2 to 489.8 ps, 478.4 ps on average.
``u_xlane.u_source_icg`` (the ``source_q`` registers) came to 478.4 ps (502.2 ps
against a target of 503.4 ps in the build before). One delay buffer went in
front of the spine's root, three in front of the free tree, 4 to 6 in front of
each gate of ``u_cp_if`` and ``u_dma_if`` and one in front of
``u_xlane.u_perm_icg``.

Global route and detailed route of the top
------------------------------------------

``build/flow/vpu_top/5_1_grt.log``: no overflow (M3 49.7%, M7 6.5%,
775,733 um). Before repair -51.7 ps setup and -17.5 ps hold on the router's
wires (-49.5 and -4.7 ps in the build before). The first slew repair, at 30%,
put 360 buffers on 180 nets and resized 102 cells (141 buffers on 70 nets at 15%
before); setup repair resized 120 cells and inserted 7 buffers; hold repair
inserted 337 buffers; the second slew repair found nothing; the stage ended at
+32.8 ps setup and +7.1 ps hold.

Detailed route (``make LEVEL=vpu_top THREADS=12 route``): 0 violations after 6
passes (27,434, 5,431, 4,717, 218, 5, 0), 101 min, 29.7 GB peak. The lane was
not routed again.

The H-tree and the spine, routed
--------------------------------

``make LEVEL=vpu_top THREADS=6 htree-estimate`` on this build, at SS:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - parasitics
     - spine root
     - root to u_lane0's tap
     - spine tree from the root
     - spine registers, mean
   * - tree stage, clock wire on M5
     - 114.1 ps
     - 120.1 ps
     - 365.7 ps
     - 479.7 ps
   * - tree stage, clock wire on M6 and M7
     - 102.1 ps
     - 114.4 ps
     - 352.6 ps
     - 454.7 ps
   * - routed
     - 98.2 ps
     - 101.9 ps
     - 366.7 ps
     - 464.9 ps

The spine's registers now sit 9.1 ps after the taps plus the lane latency at SS
(464.9 against 200.1 + 255.7 = 455.8 ps), against 21.2 ps in the build before.
What is left is the H-tree's estimate on its own layers, 12.5 ps above its
routed delay from the root to the taps; the spine's own tree came within 1.0 ps
of its estimate.

Sign-off
--------

Recorded runs in the clean clone ``/work/release`` at 6027c3e with this
``build/`` linked; excerpts in runs/excerpts/lane_signoff.txt and
runs/excerpts/top_signoff.txt, figures in runs/signoff.csv.

* Lane (``make signoff-lane SIGNOFF_ARGS=--record SIGNOFF_THREADS=3``, beside
  the top's detailed route, 42 min): **SIGNOFF PASS vpu_lane**, 28 checks; its 18
  figures in runs/signoff.csv are those of runs/spine_balance.rst (setup
  +8.5 ps, hold +2.6 ps).
* Top (``make signoff-top SIGNOFF_ARGS=--record SIGNOFF_THREADS=10``, 57 min,
  13.8 GB peak): **SIGNOFF OPEN vpu_top**, 27 checks pass; slack and electrical
  are open; IR drop 0.47% (0.48% before).

  - Setup now passes at every corner: +11.6 ps at SS (-2.9 ps before on
    ``u_mem.g_agu[0].u_agu.element_addr``).
  - Hold -3.5 ps at FF on 7 of 20,179 endpoints (-4.0 ps on 8 before), again
    all from the lanes' ``xs_data`` into ``u_xlane.source_q``, worst
    ``u_lane1/xs_data[32]`` to ``source_q[96]``. The lane's tap sees ``clk`` at
    106.6 ps and its pin changes 177.3 ps later; ``source_q[96]`` is clocked at
    277.9 ps (288.7 ps for the worst register before). Hold uncertainty (10 ps)
    and hold time (5.9 ps) less the reconvergence credit (6.3 ps) leave 3.5 ps
    missing.
  - Slew at SS over 320 ps on 2 pins: ``_054684_/Y`` 338.4 ps and
    ``_055408_/Y`` 325.7 ps (329.5 ps before). The slew pin on
    ``u_seq.g_pipe[0].u_pipe.ex_valid`` is gone. Both are INVx2 cells in the spine
    (x 189 um, y 115 to 119 um) driving one pin of ``u_lane3``, ``ld_data0[30]``
    and ``ld_data1[26]``, over 142.6 and 145.5 um, 121 to 133 um of it on M7.
    Extraction gives these nets 38.7 and 38.3 fF, 0.27 fF per um, against the
    0.147 fF per um of the layer table that the global-route estimate uses: the
    load bus runs on M7 at the minimum pitch, with a neighbour on each side.
    At a 30% margin, twice, the repair still saw them under its target.

Own checks
----------

``make signoff-own SIGNOFF_THREADS=4`` in the same clone, started once the top's
sign-off run had written its parasitics (49 min; excerpt in
runs/excerpts/own_checks.txt):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - check
     - SS (build before)
     - FF (build before)
   * - tap arrivals, spread
     - 199.9 to 200.1 ps, 0.2 ps (0.4)
     - 121.5 to 121.7 ps, 0.2 ps (0.3)
   * - spine registers
     - 436.1 to 481.5 ps (453.9 to 499.0)
     - 255.9 to 285.1 ps (267.1 to 295.2)
   * - insertion delay, flat skew
     - 511.5 ps, 82.5 ps (514.1, 82.7), pass
     - 317.6 ps, 65.0 ps (319.3, 65.0), pass
   * - flat setup
     - **+10.5 ps** (-2.9), pass
     - +279.6 ps
   * - flat hold, lane to spine
     - +10.7 ps (+15.0)
     - **-5.0 ps** (-5.7), ``u_lane1`` ``xs_data[32]`` to ``u_xlane.source_q[96]``
   * - flat hold, spine to lane
     - +81.2 ps (+93.4)
     - +21.1 ps (+27.5)
   * - SLVT and hold-buffer shares, lane / over the top
     - 16.49% and 4.09% / 14.13% and 3.57%, pass
     -
   * - scan shift, lane and top netlists; four-state reset
     - pass
     -

What would close the rest
-------------------------

None of these was run; each needs the top's tree, global route and detailed
route again (about 2.5 h on this machine).

* Hold into ``source_q``: the spine is still 9.1 ps late at SS against the lanes.
  Aiming it at the routed delay from the root to the taps rather than at the M6
  and M7 estimate would take that out; so would a hold margin at global route
  for the lanes' outputs that covers the difference between the router's taps
  and the routed ones, which was not measured.
* Slew on the load bus to ``u_lane3``: a driver of at least INVx4 or a buffer
  near the lane for the lanes' ``ld_data`` nets longer than about 100 um, or the
  global-route estimate with M7's extracted capacitance for buses at the minimum
  pitch.
