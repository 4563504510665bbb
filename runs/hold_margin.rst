Hold margin for the lanes' outputs, and slew on M7
==================================================

The routed top of runs/tap_estimate.rst missed hold at FF by 3.5 ps on 7
endpoints from the lanes' ``xs_data``, ``xs_mask`` and ``xs_en`` outputs into
``u_xlane``, and two spine drivers of the load bus into ``u_lane3`` were over the
slew limit at SS. This record gives what was measured on that build, the flow
changes, one change that was tried and taken back, and the build that followed.

What was measured
-----------------

Hold, u_lane1/xs_data[32] to u_xlane.source_q[96], at FF
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``report_checks -path_delay min -corner fast -format full_clock_expanded`` on
the build of runs/tap_estimate.rst, once on its global-route database with the
router's wires (``global_route`` run again with the stage's settings, then
``estimate_parasitics -global_routing``) and once on its finished database with
``6_final.spef`` read for each corner:

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - point on the path
     - global route
     - extracted
     - change
   * - ``clk_tap_buf_west/Y``
     - 118.7 ps
     - 99.5 ps
     - -19.2 ps
   * - ``u_lane1/clk`` (the tap): launch
     - 127.5 ps
     - 106.6 ps
     - -20.9 ps
   * - lane's clock to ``xs_data[32]``
     - 178.0 ps
     - 177.3 ps
     - -0.7 ps
   * - ``source_q[96]/CLK``: capture
     - 287.8 ps
     - 277.9 ps
     - -9.9 ps
   * - reconvergence credit
     - 7.0 ps
     - 6.3 ps
     - -0.7 ps
   * - hold slack
     - **+9.1 ps**
     - **-3.5 ps**
     - -12.6 ps

The router's wires put the H-tree late, the taps by 20.9 ps at FF and the spine's
register by 9.9 ps, so the global-route repair saw these paths 12.6 ps better than
sign-off did and left them alone at its 8 ps margin. The next endpoints read +9.7
to +16.3 ps at global route, all into ``u_xlane``. Setup on every path between
the lanes and the spine has at least 419 ps (``scan`` ports aside) at SS, so a
larger hold margin there costs no setup.

Slew on M7
~~~~~~~~~~

``scripts/layer_capacitance.py`` on the finished database's DEF and SPEF (wire
length of each net by layer, and its total capacitance; given a SPEF without the
nets, it stops with exit 2): of the 267 signal nets longer than 50 um with over 80% of
their wire on M7, extraction gives 0.202 fF per um on average, 0.252 at the 90th
percentile and 0.276 at most, against the layer table's 0.147 (M2 to M6 are
within 0.04 of their table values on average). The two slew pins' nets are at
0.27. At global route, with the table, their drivers read 188.8 and 197.3 ps,
against 338.4 and 325.7 ps at sign-off. The H-tree's tap nets, alone on M7 at
double spacing, extracted 17.1 fF over 151 um (0.113 fF per um) and 2,016 ohm.

What changed in the flow
------------------------

``flow/route_global_top.tcl``:

* Registers that capture a lane's output with less than 40 ps of hold slack on
  the router's wires (133 on this build, found by tracing forward from the lane
  pins through combinational cells) get a hold uncertainty of 23 ps, 13 ps above
  the clock's 10 ps, for the hold repair, and the clock's figure back after it.
  The 13 ps stand for the 12.6 ps measured above.
* After the repairs, which run in one incremental global route as before, a slew
  repair of its own (30% margin) runs with M7's capacitance at 0.252 fF per um,
  the 90th percentile above, and the table is set back before the stage's last
  report. Timing repair keeps the table, so that the H-tree, whose M7 wires
  extracted below it, is not made later than it already is.

``flow/htree_estimate.tcl`` gives a third row, the tree stage's estimate with the
H-tree's extracted RC per um (13.3 ohm and 0.113 fF).

Tried and taken back: the tree stage with the extracted RC
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the H-tree's extracted RC per um in ``flow/cts.tcl`` (commit 5e51ce6), the
tree stage put the delay from the spine's root to the taps at 107.8 ps at SS
(114.4 ps with the M6 and M7 table, 101.9 ps routed) and aimed the spine at
477.6 ps (484.1 ps before). Its registers came to 477.5 ps on average and
``u_xlane.u_source_icg``'s to 478.4 ps, the same as in the build before, which
had stopped 5.7 ps short of its target. So the spine moved by about 1 ps. The
global-route repair on this tree then stopped in its first setup pass on
``[ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (301, 302)
usage=65534``, an underflow in the incremental router, twice: with the slew
repair at M7's extracted capacitance in the same incremental route, and with
each repair in an incremental route of its own. The same repair script ran to its
end on the tree of runs/tap_estimate.rst (a trial at 4 threads, and the build
below at 12). ``flow/cts.tcl`` went back to its state at 6027c3e (commit
fec57a7), and that tree's database, whose stage inputs were again the same, was
kept; the lane's tree stage ran again and came out byte for byte the same
(sha256 447f0295...).

Global route of the top
-----------------------

``build/flow/vpu_top/5_1_grt.log`` (``make LEVEL=vpu_top THREADS=12``, flow of
fec57a7, the tree of runs/tap_estimate.rst): no overflow; before repair
-51.7 ps setup and -17.5 ps hold (as before). The first slew repair put 360
buffers on 180 nets and resized 102 cells; setup repair resized 120 cells and
inserted 7 buffers; hold repair, with the larger margin on the 133 registers,
inserted 446 buffers (337 before). At M7's extracted capacitance 4 pins read over
320 ps (``u_lane3/ld_data1[25]`` 341.9 ps, ``place9223/A`` 326.5 ps,
``u_lane2/xs_data[33]`` 325.1 ps, ``_055407_/Y`` 320.9 ps) and 98 over the
margin; that repair put 138 buffers on 69 nets and resized 51 cells. The stage
ended at +32.8 ps setup and +7.1 ps hold on the router's wires at the table's RC.
