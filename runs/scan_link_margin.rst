Hold margin for scan links into a later clock branch
====================================================

The routed top of runs/hold_margin.rst missed hold at FF at sign-off by 2.0 and
1.0 ps on two scan data inputs inside the spine, ``u_mem.u_bank_arb.bank_req_be[9]``
into ``u_xlane.source_q[190]`` and ``u_xlane.stage_command[2][7]`` into
``u_xlane.pm_data[22]``, after its global-route repair had left every hold path at
+7.1 ps or more on the router's wires. This record gives what was measured, the
flow change, and the build that followed. It is the fourth attempt at the top's
hold (runs/spine_balance.rst, runs/tap_estimate.rst, runs/hold_margin.rst).

The build of runs/hold_margin.rst was not on this machine any more: ``build/``
began empty, and every stage of both levels ran again from the committed files.

What was measured
-----------------

``report_checks -to u_xlane.source_q[190]*/SI -path_delay min
-format full_clock_expanded`` on this build's top tree database
(``build/flow/vpu_top/4_cts.odb``, flow of 5b9a406, whose tree stage is that of
runs/hold_margin.rst; wires from ``estimate_parasitics -placement``), at FF:

* Launch: the clock leaves the spine's root through ``clk_spine_delay_buf_0``
  and the free registers' group buffers, and reaches
  ``u_mem.u_bank_arb.bank_req_be[9]/CLK`` at 239.7 ps (early).
* Capture: it leaves at the same buffer for ``u_xlane.u_source_icg`` and that
  gate's own tree, and reaches ``u_xlane.source_q[190]/CLK`` at 275.7 ps (late),
  36.0 ps after the launch; the reconvergence credit is 11.0 ps, for the common
  part from the pin to ``clk_spine_delay_buf_0`` only.
* The data path is the launching register's ``QN`` wired straight to ``SI``
  (47.7 ps); slack +7.2 ps with the hold time of 5.5 ps and the clock's 10 ps.

The two registers are clocked at nearly the same time in one corner (the
registers' arrivals ``arrival_min_rise`` differ by under 20 ps for every scan data
input of the top), so a selection by the clock pins' arrivals found none. What
sets these paths apart is the late-derated capture against the early launch over
two clock paths that part near the root. The measure taken is the path's
required time less the clock's uncertainty and less the launch clock's arrival,
that is the credited skew plus the hold time. Of the 7,605 scan data inputs with
under 40 ps of hold slack on that database, 6,757 read under 20 ps (most 5 to
15 ps, the hold time and a skew inside one branch); the two misses read 30.5 ps
(``source_q[190]``) and 24.9 ps (``pm_data[22]``), and 504 read over 20 ps.

The loss from global route to sign-off on these two paths was not measured
apart, since the earlier build's databases were gone. It is taken to come as on
the lanes' outputs of runs/hold_margin.rst (12.6 ps measured there), from the
router's wires judging two clock branches by different amounts; the margin below
is that record's 13 ps.

What changed in the flow
------------------------

``flow/route_global_top.tcl`` (commits 5b9a406 and 4aaaff3): scan data inputs with
under 40 ps of hold slack on the router's wires whose measure above reads over
20 ps get, on their registers' clock pins, the hold uncertainty of 23 ps that the
registers capturing the lanes' outputs already had (13 ps above the clock's
10 ps) during the hold repair, and the clock's figure back after it. The stage
stops if none is found. Scan paths shift at an eighth of the core rate and have
setup to spare; the same registers' functional paths get the margin too. The
comment above the repairs now says that GRT-0228 came with the trial tree of
5e51ce6, not with the order of the repairs.

A first start with the selection by the clock pins' arrivals (5b9a406) found no
register and stopped, as it was written to.

Builds
------

Both levels, from an empty ``build/`` (the lane's flow unchanged since fec57a7)::

    make LEVEL=vpu_lane THREADS=12 place                         # 20 min, beside the top's synthesis
    make LEVEL=vpu_lane THREADS=10 cts build/flow/vpu_lane/5_1_grt.odb
    make LEVEL=vpu_lane THREADS=12 route                         # 30 min
    make LEVEL=vpu_lane THREADS=8 finish views
    make LEVEL=vpu_top THREADS=4 place                           # beside the lane's tree
    make LEVEL=vpu_top THREADS=12 cts build/flow/vpu_top/5_1_grt.odb
    make LEVEL=vpu_top THREADS=12 route
    make LEVEL=vpu_top THREADS=8 finish

The lane's tree database came out byte for byte as before (sha256
447f0295...), its detailed route with 0 violations, and its routed clock latency
at 255.7 ps as before.

Global route of the top: no overflow; before repair -51.7 ps setup and -17.5 ps
hold, as in runs/hold_margin.rst. 133 registers capture the lanes' outputs under
40 ps, and 691 scan data inputs are selected as above on the router's wires. The
first slew repair put 360 buffers on 180 nets, setup repair resized 120 cells and
inserted 7 buffers, and hold repair inserted 756 buffers (446 before); the M7 slew
repair put 138 buffers on 69 nets. The stage ended at +32.8 ps setup (as before)
and +6.1 ps hold (+7.1 before) on the router's wires.

Detailed route and finish: ``make LEVEL=vpu_top THREADS=12 route``, 0 violations
after 9 passes (27,174, 5,554, 4,675, 205, 9, 2, 1, 1, 0), 46 min, 29.9 GB peak;
``make LEVEL=vpu_top THREADS=8 finish``. The lane's detailed route: 0 violations
after 8 passes, 30 min at 12 threads. (The top's route took 96 min in
runs/hold_margin.rst, beside other runs; this one ran beside the lane's sign-off
run and a CI run at low priority only.)

Sign-off
--------

Recorded runs in the clean clone ``/work/release`` with this ``build/`` linked;
excerpts in runs/excerpts/lane_signoff.txt and runs/excerpts/top_signoff.txt,
figures in runs/signoff.csv.

* Lane (``make signoff-lane SIGNOFF_ARGS=--record SIGNOFF_THREADS=3`` at
  5b9a406, beside the top's tree and route): **SIGNOFF PASS vpu_lane**, 28
  checks; its 18 figures are those of runs/hold_margin.rst (setup +8.5 ps, hold
  +2.6 ps).
* Top, first run (``make signoff-top SIGNOFF_ARGS=--record SIGNOFF_THREADS=12``
  at 4aaaff3): slack failed only because nothing failed any more under its
  pending row, so the run was stopped there, the row and the flat-timing row were
  taken out of signoff/pending (102bd2d), and the run made again.
* Top, recorded run (the same command at 102bd2d, whose flow is that of 4aaaff3,
  26 min): **SIGNOFF PASS vpu_top**, 29 checks.

  - Setup +15.5 ps at SS (+3.4 ps before), on the same path as before,
    ``u_mem.g_agu[0].u_agu.buf_rd[1]`` to ``element_addr[32]``, against +32.8 ps
    at global route (17.3 ps lost, 29.4 ps before).
  - Hold +4.9 ps at FF (-2.0 ps before), on
    ``u_seq.u_rdarb.rd_row[3]`` into ``u_seq.u_rdarb.rd_opnd[0]`` ``SI``, a scan
    link that read under 20 ps on the measure above and so had the clock's
    margin only; +21.8 ps at SS. The two scan links that missed before are no
    longer the worst; their own slack was not read out.
  - Slew passes at every corner, worst 315.3 ps at SS against 320.
  - IR drop 0.48% on VDD and 0.30% on VSS.
  - Cell area 8,701.8 um2 (8,679.2 before).

Own checks
----------

``make signoff-own SIGNOFF_THREADS=3`` in the same clone at 4aaaff3, started
once the first top run had written its parasitics, so that it read that run's
extraction of the same layout; excerpt in runs/excerpts/own_checks.txt:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - check
     - SS (build before)
     - FF (build before)
   * - tap arrivals, spread
     - 199.5 to 199.7 ps, 0.2 ps (0.1)
     - 121.5 to 121.7 ps, 0.2 ps (0.1)
   * - spine registers
     - 435.5 to 480.7 ps (435.8 to 480.3)
     - 255.5 to 285.4 ps (256.0 to 286.7)
   * - insertion delay, flat skew
     - 511.1 ps, 82.5 ps (511.0, 82.4), pass
     - 317.6 ps, 64.9 ps (317.4, 64.9), pass
   * - flat setup
     - +10.5 ps (+3.4), pass; ``u_lane0`` inside the lane
     - +267.6 ps
   * - flat hold
     - +20.9 ps (+15.9)
     - +2.4 ps (-2.0), pass; ``u_lane2/pm_old_q[23]`` inside the lane
   * - flat hold, spine to lane
     - +80.5 ps (+82.4)
     - +20.4 ps (+21.9)
   * - SLVT and hold-buffer shares, lane / over the top
     - 16.49% and 4.09% / 14.10% and 3.67%, pass
     -
   * - scan shift, lane and top netlists; four-state reset
     - pass
     -

Flat timing's worst setup now lies inside a lane (``u_lane0/lc_ex_mid[10]`` to
``g_pipe[3].u_pipe.x_row[14]``, +10.5 ps) rather than at sign-off's spine path
(+15.5 ps); its worst hold, +2.4 ps, is the lane's own +2.6 ps path less 0.2 ps
in the flat netlist.

Release runs and hand-off
-------------------------

``signoff run signoff/vpu_lane.toml --release -j 3`` and ``signoff run
signoff/vpu_top.toml --release -j 11``, each with its own ``--out`` under
``build/signoff_release``, in the clean clone at 102bd2d on this build (the lane
beside the top's recorded run, the top after it): **SIGNOFF PASS vpu_lane**, 29
checks, and **SIGNOFF PASS vpu_top**, 30 checks, the record check passing at both
levels against runs/signoff.csv (excerpts in runs/excerpts/release_lane.txt and
runs/excerpts/release_top.txt). The commits after 102bd2d change records, and
the hand-off manifest's wording, only.

``make handoff THREADS=8`` in a clean clone on this build wrote the 22 views that
``build/handoff/manifest.txt`` lists. Its header said that the top's tree and
repairs were timed against the globally routed lane's views; the Makefile makes
them from the lane's ``6_final.odb`` (``LANE_VIEW_STAGE``), so the header and
its comment in ``flow/handoff_manifest.py`` now say the routed lane's.

What is left
------------

Both levels give SIGNOFF PASS, also with ``--release``, and the own checks pass.
Open still:
``drc_full`` in signoff/pending (the platform's deck over every window has not run
to an end; sign-off's drc on its sample of windows passes), the ECO stage's route
step, which still crashes on this OpenROAD (the build needed no ECO), and the two
non-default branches of ``flow/views.tcl`` and ``flow/lane_clock_report.tcl`` that
read guides and then estimate from the router, which gives no parasitics
(GRT-0008); the default flow uses neither.
