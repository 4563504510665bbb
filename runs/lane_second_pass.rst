Lane second pass
================

The first detailed route of the frozen lane stopped with 86,522 violations
after its first pass (runs/lane_route.rst). Before routing again we counted
where the cells and the hold buffers sit, changed what the counts pointed at,
and rebuilt the lane from its floorplan. RTL and outline are unchanged
(18a7702, 112.32 x 144.72 um).

Where the lane was crowded
--------------------------

``scripts/cell_density.py`` counts cell area and hold buffers in 8 um bins.
On the session-2 tree database (the same count, run from a scratch copy of the
script before it was committed) the column of bins along the spine edge held
68 to 75% cells and 99 or more hold buffers per bin in 15 of its 19 rows. Of
the 3,666 hold buffers, about 1,400 sat within 8 um of the spine pins and most
of the rest in front of the register-bank column. The input ports have a
minimum delay of 25 ps after the registers' mean clock arrival, so every
register clocked later than the mean needed its input delayed, four or five
BUFx2 cells an input at the fast corner.

Changes
-------

* Hold repair may use the kit's delay cells (HB1xp67 to HB4xp67, 18 to 34 ps
  at FF against 13 ps for a BUFx2). The general exclusion of ``*xp*`` cells had
  barred them (``flow/cts.tcl``).
* The M2-to-M5 power via stacks use two cut columns instead of the full strap
  width (``add_pdn_connect -max_columns 2``). The global router's M3 capacity
  in the lane rose from 540,853 to 584,557 (resource table, before derating).
* The lane's M2 pins are 0.018 um tall, the M2 wire width.
* Global route of the lane at an adjustment of 0.15 instead of 0.10.

The IR estimate on the new placement (``make LEVEL=vpu_lane ir``, typical
corner, 39.8 mW) reads 0.44% on VDD and 0.43% on VSS, inside the lane's 1.0%.

Results
-------

Same tree script apart from the delay cells, slow corner, placement parasitics:

.. list-table::
   :header-rows: 1

   * - lane after the tree
     - session 2
     - this pass
   * - hold buffers
     - 3,666
     - 1,824
   * - WNS / TNS
     - -26.5 ps / -1.6 ns
     - -23.0 ps / -0.4 ns
   * - hold
     - +3.3 ps
     - +3.4 ps
   * - register arrivals (``scripts/clock_tree_report.tcl``)
     - 245.5 to 362.2 ps
     - 276.6 to 366.7 ps
   * - mean register arrival
     - 298.0 ps
     - 313.5 ps
   * - design area
     - 8,799 um2, 56%
     - 8,716 um2, 55%

The spine-edge column now holds 61 to 70% cells and 35 to 63 hold buffers a
bin. Global route at 0.15 ended without overflow after 25 extra iterations
(15 min 18 s), with M3 at 65.6%, and read -582.8 ps of setup with the router's
parasitics (-219.4 ns TNS) and -49.0 ps of hold.

The register spread of 90.1 ps no longer breaks the 100 ps skew target inside
the lane. It is a figure of this placement and tree, not a result of a change
made for it.

Tried and dropped
-----------------

* Routability-driven global placement with the router's own estimate
  (``-routability_use_grt``, layer adjustment 0.35) at densities 0.50, 0.55
  and 0.60, four runs. Each could not reach its congestion target and then
  stopped in timing-driven buffering::

      [INFO GPL-0089] Routability finished. Reverting to minimal observed routing congestion, could not reach target.
      2# dpl::Opendp::pointOffMacro(dpl::Node const&) in /usr/local/bin/openroad.bin
      Floating point exception

  The same runs showed the via-column change lowering the placer's first
  congestion figure from 1.47 to 1.39.
* Placement density 0.55 instead of 0.62. It filled the empty corners north
  and south of the outer data memory, but after the tree read -57.1 ps and
  -4.5 ns against -23.0 ps and -0.4 ns, with 1,744 hold buffers.
* A buffer in front of every leaf net whose registers were clocked more than
  25 ps ahead of the mean (78 buffers). By a scratch arrival count on both
  databases the spread grew from 78.3 to 84.1 ps and hold buffers from 1,824
  to 1,886.
* Global route of the session-2 placement at 0.40 stopped after 30 minutes
  with ``GRT-0229 Vertical edge usage exceeds the maximum allowed``.

Not measured: the density runs and the leaf-buffer run were not routed, so
their effect on detailed routing is unknown.
