Shift mode: hold from the reset pins and from scan_en into the ring
===================================================================

Mode ``shift`` removed three hold checks on paths that are real in that mode:
the hold false paths on ``rst_n`` and ``ring_rst_n``, whose reason (released
long before the synchronizer uses them) holds only in ``func``, since
``test_mode`` passes both pins past ``vpu_rst_sync`` straight to the registers
that the synchronizers feed; and the hold false path from ``clk`` to
``ring_clk``, which also covered ``scan_en`` into the scan enables of chain 11.
This record gives the constraint change, what sign-off read on the routed top
of runs/release_1_1.rst, the new run that repaired it, and the sign-off runs.

What changed
------------

* ``constraints/vpu_top_shift.sdc`` (cc9ef87): in ``shift``, ``rst_n`` has a
  delay of 0 to 500 ps against ``clk`` and ``ring_rst_n`` 0 to 4000 ps against
  ``ring_clk``, the scan budgets of their clocks, with no exception, so setup and
  hold are checked. ``scan_en`` has, besides its ``clk`` delay, a delay of 0 to
  4000 ps against ``ring_clk`` (``-add_delay``), so that its paths into the
  ``ring_clk`` registers are timed for setup and hold on ``ring_clk``'s edges.
  ``func`` keeps its reset exceptions. signoff/vpu_top.toml gives both resets
  their budget in ``shift``.
* ``flow/shift_paths_top.tcl`` (cc9ef87): the flow times ``func`` only, so the
  top's global-route repair (``flow/route_global_top.tcl``) and the ECO stage
  (``flow/eco.tcl``, ``flow/eco_route.tcl``) now add these paths to its
  constraints: ``test_mode`` is left free, so that the synchronizers' bypass is
  timed; the reset pins keep their hold checks, with the minimum delay of 0 that
  both modes give them; ``scan_en`` gets its minimum delay against ``ring_clk``.
  The file also holds the eight-period limit on ``scan_en`` into ``ring_clk``
  registers that the three scripts each set before. The top's global-route and
  ECO stamps name it; the lane's stamps did not change.
* Documents (256483d): the integration notes' resets and port budgets, the
  plan's scan section, and doc/port_budgets.rst, generated again by
  ``make handoff-budgets``.
* ``scripts/hold_from_ports.py`` (cc9ef87) lists, from sign-off's own timing
  facts (``timing/shift/CORNER/sta.tsv``, one line per endpoint with its worst
  path's slack and startpoint), the hold endpoints whose worst path starts at a
  named port. An endpoint whose worst hold path starts elsewhere is not listed,
  though a path from the port may reach it. ``scripts/check_bad_cases.sh`` sees
  it stop on an unreadable slack.

Before the repair
-----------------

``signoff run signoff/vpu_top.toml --only timing -j 12`` with the new
constraints, on the routed top of runs/release_1_1.rst (``--out
build/signoff_probe/top_timing_before``): ``slack`` failed with one endpoint in
each ``shift`` corner, ``rst_n`` into ``u_reset.u_core_sync.meta_n``, -12.1 ps
at FF, -7.9 ps at SS and -9.4 ps at TT. ``sdc`` failed as well, since ``rst_n``
had no budget in ``shift`` yet; the budget went into signoff/vpu_top.toml.

Hold at FF, from sign-off's report (runs/excerpts/shift_hold_before.txt and
runs/excerpts/shift_hold_after.txt, which give SS and TT too):

.. list-table::
   :header-rows: 1

   * - from
     - endpoint
     - before, FF (ps)
     - after, FF (ps)
   * - ``rst_n``
     - ``u_reset.u_core_sync.meta_n`` ``D``
     - -12.1
     - +13.3
   * - ``rst_n``
     - ``u_reset.rst_request`` ``D``
     - +4.8
     - +5.8
   * - ``rst_n``
     - ``u_reset.port_en`` ``D``
     - +45.8
     - +47.6
   * - ``rst_n``
     - ``u_dma_if.u_fifo.head_valid`` ``D``
     - +64.5
     - +64.8
   * - ``ring_rst_n``
     - ``u_reset.u_ring_sync.meta_n`` ``D``
     - +1.2
     - +12.1
   * - ``scan_en``
     - worst of 139 ``ring_clk`` scan enables (``u_ring.node[4]`` ``SE``)
     - +6.3
     - +18.2

These are the endpoints whose worst hold path starts at the pin. ``ring_rst_n``
also resets every ring register through ``rst_ring``; those endpoints have a
worse path from another register, so sign-off's per-endpoint report does not
name ``ring_rst_n`` at them, and their slack from it is at least the endpoint's.

The repair
----------

The ECO stage's route step does not work with this OpenROAD
(runs/spine_balance.rst, ECO trial on the routed top), so the top was routed
again from its global route, with the paths in the repair there. A scratch
OpenROAD session on the release 1.1 top's ``5_1_grt.odb``, with the func
constraints and ``flow/shift_paths_top.tcl``, read these paths at FF on the
router's wires: ``meta_n`` -20.6 ps, ``rst_request`` -2.8 ps, ``ring_rst_n``'s
``meta_n`` +1.5 ps, the ring's scan enables +7.8 ps, each under the repair's
hold margin of 8 ps. Without the file the session found no hold path from
either reset.

In the clean clone ``/work/release`` at cc9ef87, on the ``build/`` of
runs/release_1_1.rst (lane unchanged)::

    make LEVEL=vpu_top THREADS=12 route       # global route and repair, then detailed route
    make signoff-top SIGNOFF_THREADS=12 SIGNOFF_ARGS=--record   # finish, then sign-off

Global route: no overflow. The repair inserted 760 hold buffers (756 in release
1.1) and read +32.8 ps setup and +5.8 ps hold after it (+32.8 and +6.1 before).
On the reset paths it put ``hold12613`` (BUFx2) between ``rst_n`` and its port
buffer, ``hold12614`` (BUFx2) between that buffer and ``meta_n``, and
``hold12969`` (BUFx2) between ``ring_rst_n`` and its port buffer (read from the
final netlist). Detailed route: 0 violations after 8 passes (27,369, 5,457,
4,798, 178, 11, 1, 1, 0), 44.8 min at 12 threads, 29.8 GB peak.

Sign-off
--------

* Top (``make signoff-top SIGNOFF_ARGS=--record SIGNOFF_THREADS=12`` at
  cc9ef87): **SIGNOFF PASS vpu_top**, 29 checks. Setup +5.6 ps at SS on the
  same endpoint as before (``u_mem.g_agu[0].u_agu.buf_rd[1]`` to
  ``element_addr[32]``, +15.5 ps in release 1.1), hold +4.3 ps at FF
  (``u_mem.u_bank_arb.bank_req_wdata[365]`` into ``bank_req_wdata[360]``
  ``SI``). Every ``shift`` item passes. Excerpt in
  runs/excerpts/top_signoff.txt; runs/signoff.csv rewritten by it.
* Lane (``make signoff-lane SIGNOFF_ARGS=--record SIGNOFF_THREADS=3`` at
  cc9ef87, beside the top's route): **SIGNOFF PASS vpu_lane**, 28 checks,
  every figure as before (setup +8.5 ps, hold +2.6 ps); runs/signoff.csv's lane
  rows unchanged. The lane's ``shift`` constraints have no exception, so no hold
  check was removed there.

runs/signoff.csv changed in the top's rows: setup 0.015532 to 0.00559 ns, hold
0.00492 to 0.004286 ns, cell area 8,701.8 to 8,702.09 um2, wire length 668,484
to 668,691 um, exceptions 19 to 15 (the four reset exceptions of ``shift`` are
gone), and excepted endpoints 1,130 to 18,340. The last comes from ``scan_en``'s
``ring_clk`` delay: it launches paths into the scan enables of the ``clk``
registers too, which the ``ring_clk`` to ``clk`` exceptions cover (sign-off's
``shift`` audit counts 8,894 endpoints under each of them, at SS). Those scan
enables keep their setup and hold checks from ``scan_en``'s ``clk`` delay.

Own checks
----------

``make signoff-own SIGNOFF_THREADS=6`` in the same clone at da61c1d (records
only since cc9ef87), after the top's recorded run, on its extraction; excerpt in
runs/excerpts/own_checks.txt. Every check passes:

* clock tree: tap spread 0.1 ps at SS and FF, insertion 511.5 ps and flat skew
  82.4 ps at SS, 317.8 ps and 64.9 ps at FF (511.1, 82.5, 317.6 and 64.9 ps in
  release 1.1);
* flat timing: setup +5.6 ps at SS, on the spine path that sign-off names
  (+10.5 ps inside a lane in release 1.1, when the spine path read +15.5 ps);
  hold +2.4 ps at FF (``u_lane2/pm_old_q[23]``), inside a lane; spine to lane
  +20.5 ps at FF; no lane-to-lane path;
* SLVT share 14.10% over the top and 16.49% in the lane, hold-buffer share
  3.67% and 4.09%;
* scan shift through every chain of the routed lane and top netlists, and the
  four-state reset simulation.

The own flat timing reads mode ``func`` only; the ``shift`` paths of this record
are read from sign-off's report.

Release runs
------------

Each with its own ``--out`` under ``build/signoff_release``, in the same clone
at da61c1d: ``signoff run signoff/vpu_top.toml --release -j 9`` (beside the own
checks) gave **SIGNOFF PASS vpu_top**, 30 checks, and ``signoff run
signoff/vpu_lane.toml --release -j 6`` gave **SIGNOFF PASS vpu_lane**, 29
checks. The record check passed at both levels against the new
runs/signoff.csv. Excerpts in runs/excerpts/release_top.txt and
runs/excerpts/release_lane.txt.

``make handoff THREADS=8`` at da61c1d, beside the lane's release run, wrote the 22
views of both levels and their manifest. The commits after da61c1d change
documents and records only.

What is left
------------

Both levels give SIGNOFF PASS, also with ``--release``, and the own checks pass.
The setup margin of the top's worst path, ``element_addr[32]`` in the first
address generator, fell from +15.5 to +5.6 ps when the top was routed again.
Sign-off's setup reports at SS of the two layouts (the timing run before the
repair and the recorded run) give the same cells on the path; its data arrive
9.7 ps later, 10.3 ps of it at the stage of ``_070953_`` (OA211x2), which the
32-load net of ``place9057`` feeds: the stage's load and input slew are within
0.1 fF and 2 ps of before, so the difference lies in that net's routed wire. The
repair before the detailed route differed only by the buffers on the reset paths
(four more hold buffers in all), and the detailed route went its own way from
there. The path was not repaired further, since it passes.
Open still: ``drc_full`` in signoff/pending, and the ECO stage's route step,
which crashes on this OpenROAD (this build needed no ECO).
