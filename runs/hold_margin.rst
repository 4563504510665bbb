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
usage=65534``, an underflow in the incremental router, three times: with the
slew repair at M7's extracted capacitance in the same incremental route (5e51ce6),
with each repair in an incremental route of its own (564ddcb), and with the
repairs at the table's RC first and the M7 slew repair after them (c0d9697). The
repair scripts of 5e51ce6 and c0d9697 ran to their end on the tree of
runs/tap_estimate.rst (the first in a trial at 4 threads, the second in the build
below at 12), so the underflow came with the trial's tree, not with the order of
the repairs; the comment above the repairs in ``flow/route_global_top.tcl``
still blames the order, and is to be corrected with the next change of that
stage (a comment edit there would make the stage run again). ``flow/cts.tcl`` went back to its state at 6027c3e (commit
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

Detailed route and finish
-------------------------

``make LEVEL=vpu_top THREADS=12 route``: 0 violations after 8 passes (27,391,
5,505, 4,923, 188, 14, 1, 1, 0), 96 min, 30.6 GB peak; ``make LEVEL=vpu_top
THREADS=8 finish``, 2 min. The lane was not routed again. (A first start of the
route ran four times at once for about three minutes, from chain scripts of the
failed global routes that were still waiting; all four were stopped and the
route ran again alone.)

Sign-off
--------

Recorded runs in the clean clone ``/work/release`` with this ``build/`` linked;
excerpts in runs/excerpts/lane_signoff.txt and runs/excerpts/top_signoff.txt,
figures in runs/signoff.csv.

* Lane (``make signoff-lane SIGNOFF_ARGS=--record SIGNOFF_THREADS=3`` at fec57a7,
  beside the top's detailed route, 49 min): **SIGNOFF PASS vpu_lane**, 28 checks;
  its 18 figures are unchanged (setup +8.5 ps, hold +2.6 ps).
* Top, first run (``make signoff-top SIGNOFF_ARGS=--record SIGNOFF_THREADS=10``
  at fec57a7, 49 min): SIGNOFF FAIL, 27 checks pass. Electrical failed only
  because nothing failed any more under its pending row (slew passes), so the row
  was taken out of signoff/pending and the run made again at 3599d42, whose flow
  is the same (below).
* Top, recorded run (``make signoff-top SIGNOFF_ARGS=--record
  SIGNOFF_THREADS=12`` at 3599d42, 45 min, 13.8 GB peak): **SIGNOFF OPEN
  vpu_top**, 28 checks pass, slack is open; IR drop 0.47% on VDD and 0.30% on
  VSS. The figures are those of the first run.

  - Slew passes at every corner (338.4 and 325.7 ps on two pins before).
  - Hold at FF: the lanes' outputs into ``u_xlane`` pass, worst +6.6 ps
    (``u_lane3/xs_data[2]`` into ``source_q[194]``; -3.5 ps before).
  - Hold at FF misses by 2.0 ps on 2 of 20,179 endpoints, both scan data inputs
    inside the spine where a free register's output runs straight to a gated
    register's ``SI`` pin: ``u_mem.u_bank_arb.bank_req_be[9]`` into
    ``u_xlane.source_q[190]`` (launch clocked at 235.5 ps, capture at 278.5 ps)
    and ``u_xlane.stage_command[2][7]`` into ``u_xlane.pm_data[22]`` (-1.0 ps;
    239.7 against 283.0 ps). The spine's registers spread from 435.8 to 480.3 ps
    at SS and from 256.0 to 286.7 ps at FF, and these two pairs sit near its
    ends; the
    global-route repair had left every hold path at +7.1 ps or more on the
    router's wires.
  - Setup +3.4 ps at SS (+11.6 ps before) on
    ``u_mem.g_agu[0].u_agu.buf_rd[1]`` to ``element_addr[32]``, against +32.8 ps
    at global route: 29.4 ps lost, near the 26.3 ps of runs/spine_balance.rst.

Own checks
----------

``make signoff-own SIGNOFF_THREADS=4`` in the same clone at fec57a7, started once
the first top run had written its parasitics (43 min; excerpt in
runs/excerpts/own_checks.txt):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - check
     - SS (build before)
     - FF (build before)
   * - tap arrivals, spread
     - 199.6 to 199.7 ps, 0.1 ps (0.2)
     - 121.4 to 121.5 ps, 0.1 ps (0.2)
   * - spine registers
     - 435.8 to 480.3 ps (436.1 to 481.5)
     - 256.0 to 286.7 ps (255.9 to 285.1)
   * - insertion delay, flat skew
     - 511.0 ps, 82.4 ps (511.5, 82.5), pass
     - 317.4 ps, 64.9 ps (317.6, 65.0), pass
   * - flat setup
     - +3.4 ps (+10.5), pass
     - +294.7 ps
   * - flat hold
     - +15.9 ps (+10.7)
     - **-2.0 ps** (-5.0), ``u_mem.u_bank_arb.bank_req_be[9]`` to
       ``u_xlane.source_q[190]`` ``SI``, as at sign-off
   * - flat hold, spine to lane
     - +82.4 ps (+81.2)
     - +21.9 ps (+21.1)
   * - SLVT and hold-buffer shares, lane / over the top
     - 16.49% and 4.09% / 14.12% and 3.59%, pass
     -
   * - scan shift, lane and top netlists; four-state reset
     - pass
     -

What would close the rest
-------------------------

None of these was run. The hold misses are 2.0 and 1.0 ps on two direct scan
connections, each from a free register of the spine to a gated one 43 ps later at
FF. A scan stitch that orders each chain by clock group as well as by place, a
delay cell on scan connections that cross groups, or a hold margin at global
route for scan data inputs between groups like the one for the lanes' outputs,
would take them out; each needs the top's global route and detailed route again
(about 2 h). The scripted ECO stage would serve too once its route step no longer
crashes on this OpenROAD.
