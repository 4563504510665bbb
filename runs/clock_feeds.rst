Clock feeds, a fanout limit, and the top timed against the routed lane
=====================================================================

A whole new build, from synthesis, on an empty ``build/`` (RTL 3f22104,
unchanged), of the flow of commits dda31e0, 15e9d89 and 450157f. The open items
of runs/lane_closure.rst were the lane's 116-load net and port register skew,
and at the top hold from the lanes into the spine, one clock pin's slew, the M8
and M9 feature-length markers, flat skew and flat timing.

What changed in the flow
------------------------

* ``set_max_fanout 48`` before placement's repair (``flow/place_detail.tcl``)
  and global route's (``repair_slew`` in ``flow/eco_rules.tcl``). The placement
  repair found 74 fanout violations and put 91 buffers on them.
* The lane's clock nets route on M4 and M5 (``flow/route_global.tcl``,
  runs/lane_clock_layers.rst).
* ``feed_far_clock_loads`` (``flow/eco_rules.tcl``, called by
  ``flow/cts.tcl``): see below.
* ``split_wide_leaf_nets`` at the top's tree: registers more than 40 um from
  their leaf net's driver get a leaf buffer of their own. It added 2 (one for
  ``u_dma_if.u_queue.head_data[139]``, whose pin had 65.3 ps of slew at TT).
* The top's tree and global-route repair read the routed lane's views and mean
  latency (``Makefile``), so they wait for the lane's detailed route.
* Via pads are widened on M4 to M7 only (``flow/via_pads.tcl``); see the top's
  DRC below.

Lane
----

Runs, on 15 cores::

    make LEVEL=vpu_lane THREADS=8 place                         # 14 min, beside the top's synthesis
    make LEVEL=vpu_lane THREADS=8 build/flow/vpu_lane/5_1_grt.odb
    make LEVEL=vpu_lane THREADS=12 route

The first routed lane, with clocks on M4 and M5 but without feed buffers,
routed to 0 violations in 9 passes. Its sign-off run (``signoff run``, main
build, not recorded) passed electrical, the fanout limit having split the old
116-load net, and slack (+8.3 ps, hold +2.3 ps), and failed the port register
skew: ``u_bankctl.select`` at 329.3 ps against the mean of 255.8 ps at SS (73.5
ps against 62.5; 67.3 at TT, 63.7 at FF). ``flow/lane_clock_report.tcl`` on the
finish stage's SPEF read a spread of 118.2 ps (214.1 to 332.3 ps).

The cause was one net of the ungated tree, ``clknet_3_3__leaf_clk_regs``: 233.8 um
of wire and 20 loads, 55.7 fF and 64.7 ps of slew at SS at its driver
(``clkbuf_3_3__f_clk_regs`` at (7.6, 51.3) um). Seventeen loads were the
builder's own leaf buffers; the flow had added three after the tree: two SRAM
clock buffers at (53.9, 71.5) um, 66 um away, and the leaf buffer that
``move_branch_sinks`` gave ``u_bankctl.select`` at (82.5, 60.1) um, 84 um away.
The leaf buffers at the far end of that net switched 69 to 107 ps after its
driver.

``feed_far_clock_loads`` moves each buffer that the flow adds (SRAM clock
buffers, new leaf buffers) and lies more than 40 um from its net's driver to a
feed buffer of the driver's kind, placed beside the driver and fed from the
driver's own input net: the load keeps its level in the tree and the long wire
is a net of its own. In the lane it added 3 feed buffers (SRAM buffers 0 and 1,
2 and 3, and the leaf of ``u_bankctl.select``, all from
``clknet_2_1_0_clk_regs``).

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - lane clock, SS (``flow/lane_clock_report.tcl``)
     - tree stage, estimate
     - global route, router's wires
     - routed, finish SPEF
   * - without feed buffers: spread; port band, worst
     - 71.4; 57.0, 33.7 ps
     - 63.4; 60.1, 35.5 ps
     - **118.2**; 93.5, **73.5** ps
   * - with feed buffers
     - 67.0; 42.0, 23.2 ps
     - 61.7; 59.4, 34.4 ps
     - 80.0; 56.2, 37.9 ps
   * - insertion, with feed buffers
     - 312.1 ps
     - 265.3 ps
     - 311.4 ps

The lane with feed buffers routed to 0 violations in 8 passes (27 min, 16.9 GB
peak at 12 threads). Its views give a mean register latency of 255.7 ps at SS.
Its sign-off run, recorded (``make signoff-lane SIGNOFF_ARGS=--record`` in a
clean clone of 450157f with this ``build/``), gave **SIGNOFF PASS vpu_lane**: 28
checks passed, setup +8.5 ps, hold +2.6 ps, DRC on 36 of 180 windows, LVS,
electrical and clocks. runs/signoff.csv holds its figures.

Top
---

The top was placed against the placed lane's views while the lane routed, then::

    make LEVEL=vpu_top THREADS=12 finish        # lane finish and views, top tree, global route, route, finish

The tree stage brought the spine's registers to the tap arrival plus the routed
lane's latency::

    cts: tap arrival 247.7 ps, lane latency 255.7 ps, spine registers at 502.5 ps after 5 delay buffers

and inserted 1,377 hold buffers. Global route had no overflow (M3 49.6%, M7
6.6%); its repair put 136 buffers on 68 nets for slew, repaired 684 setup
endpoints and inserted 600 hold buffers, ending at +19.1 ps setup and +4.4 ps
hold. The detailed route reached 0 violations in 6 passes (39 min, 29.8 GB peak,
12 threads).

Sign-off of the top (``signoff run signoff/vpu_top.toml -j 10`` in the main
checkout, before the via pad fix below) passed 26 checks: clocks (the pin of
65.3 ps is gone), electrical, LVS, IR drop (0.47%), levels (the lane's PASS),
crossings, equivalence and the rest. Open:

* slack: hold -10.5 ps at FF on 26 of 20,179 endpoints and -3.0 ps at TT on 2,
  all from lane outputs into the spine (worst ``u_lane1/xs_data[21]`` to
  ``u_xlane.source_q[85]``); setup -0.3 ps at SS on one spine path
  (``u_seq.g_pipe[3].u_pipe.ex_beat_q[1]`` to ``u_seq.g_pipe[1].u_pipe.cur_i_q[59]``).
  The global-route repair had ended at +4.4 ps hold and +19.1 ps setup on the
  router's wires and the same lane views. On the worst path the lane launches
  from its tap at 106.3 ps at FF (clock-to-output 184.4 ps), while
  ``source_q[85]`` is clocked at 319.6 ps, behind the gated ``u_xlane.source_clk``
  subtree; extraction took about 15 ps of hold from these paths.
* routing: 5 M7 spacing markers between VDD and signal wires (the last build had
  3 with VSS), which the router's own count (0) does not show.
* drc: the 14 M8.L.1 and 33 M9.L.1 markers again, on the sampled windows; their
  cause and fix follow below. No other judged rule had a marker.

The own scripts (``make signoff-own`` in the main checkout on this build):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - check
     - SS
     - FF
   * - tap spread, insertion, flat skew
     - 0.7, 585.4, **162.6** ps
     - 0.7, 342.4, 96.3 ps
   * - registers: spine; lane from its tap
     - 422.8 to 585.4; 229.0 to 311.4 ps
     - 246.1 to 342.4; 131.2 to 195.9 ps
   * - flat setup
     - **-0.3** ps, the spine path that sign-off misses
     - +281.2 ps
   * - flat hold, lane to spine
     - +2.2 ps
     - **-11.7** ps, ``u_lane1`` ``xs_data[21]`` to ``u_xlane.source_q[85]``
   * - flat hold, spine to lane
     - +113.3 ps
     - +37.7 ps
   * - SLVT and hold-buffer shares, lane / over the top
     - 16.49% and 4.09% / 14.14% and 3.52%, pass
     -

The flat setup miss at the clock gate of the last build (-24.7 ps from
``dma_rsp_ready``) is gone: the spine is now balanced to the routed lane's
latency, so the flat mean arrival that the port budgets count from matches the
top's. Flat skew now comes from the spine's own registers, which spread over
162.6 ps at SS around the target of 502.5 ps; the lanes' registers lie within
82.4 ps. Which spine branches are late was not traced in this build.

What would close the rest
-------------------------

* Hold into ``u_xlane.source_q``: an ECO hold repair on the routed top, whose
  route step has not converged with this OpenROAD (runs/lane_eco.rst), or a
  larger hold margin at the top's global route for the lane-to-spine endpoints,
  which costs a new detailed route (39 min). A trial of a 20 ps margin at global
  route, beside the sign-off runs, was stopped in its first setup repair for
  time and gave no figure.
* Flat skew: trace the spine's early and late branches (the gated subtrees and
  the builder's balance of them) and balance them to the lanes' band.

DRC: M8 and M9 feature length
-----------------------------

The 47 M8.L.1 and M9.L.1 markers of the last build lay at the straps' ends. The
finish stage's ``legal_via_pads`` had widened every generated via whose pad was an
even multiple of its layer's minimum width, the M8-to-M9 stacks among them: their
1.6 um pads became 1.64 um, 20 nm wider than the strap on each side, and at the
stack next to each strap's end the strap's side ran only 39 nm from the end (y =
4.600 to 4.639 um on the M9 straps at the south edge) before the wider pad began. The deck's even-width rule (W.3) stands on M4 to M7
only; on M8 and M9 W.3 is a length-dependent minimum width. Edges under 40 nm,
counted with KLayout on the merged layers of the whole die: 263 on M8 and 110 on
M9 in the routed top's GDS; none in a GDS streamed from the power grid stage's
DEF; none in a GDS of the routed top with the widening held to M4 to M7.

The top finished again with the fix (``make LEVEL=vpu_top finish``; the lane's
finish ran again too and gave the same database and views). Its recorded
sign-off run (``make signoff-top SIGNOFF_ARGS=--record`` in a clean clone of
971c094, ``build/`` linked) then passed DRC on its 186 sampled windows and also
the routing check: the 5 M7 spacing markers were gone. The via definitions were
the only change between the two layouts (the finish stage had widened the M8 pads
of the M7-to-M8 stacks too); how the M7 markers followed from them was not
traced. Only slack stayed open. With the routing row taken out of signoff/pending, the top's and
then the lane's runs were recorded again in a clean clone of 85e8af3:
``SIGNOFF OPEN vpu_top``, 28 checks passed and slack open under its pending row
(the same figures: hold -10.5 ps at FF, setup -0.3 ps at SS), and ``SIGNOFF PASS
vpu_lane`` again. runs/signoff.csv holds these two runs' figures, and
runs/excerpts holds their verdict lines.

``make handoff THREADS=4`` in the same clean clone, after the sign-off runs,
built the hand-off views of both levels from these databases (22 views in
``build/handoff/manifest.txt``). ``.ci/run`` passed in a clean clone of 85e8af3
in 14 minutes.
