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
