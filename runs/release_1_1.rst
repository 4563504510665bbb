Release 1.1: the specification's additions, rebuilt and signed off again
========================================================================

Release 1.1 adds to the specification and changes no RTL, constraint or layout
script of the default flow. This record gives what changed, the build of both
levels from an empty ``build/``, and its sign-off runs.

What changed
------------

* doc/interface.rst, doc/plan.rst, doc/integration.rst and doc/design_review.rst
  (a2b4254): a clock limit for a ring reset that abandons a core-domain access
  (``clk`` above twice ``ring_clk`` from the access's frame until one ``ring_clk``
  cycle after ``ring_rst_n`` rises) and, outside it and the resets, that either
  clock may stop; the lane's op codes 0 to 25 with their effect; one rule for
  VBARRIER and DMA writes (review row I5 closed); the load-use bound stated for
  unit-stride loads; and the other gaps that a reading from the ports found.
  The reasons of the two qualified crossings into ``cscratch`` and
  ``core_rdata`` in signoff/vpu_top.toml now say that they hold across a ring
  reset only under that limit; no key or limit changed.
* ``flow/views.tcl`` and ``flow/lane_clock_report.tcl`` (0e17745): the branches
  that time the globally routed lane take the routes stored in ``5_1_grt.odb``
  and stop when there are none. They called ``read_guides`` first, which
  OpenROAD answers with GRT-0008 (no estimate from read guides): on this build's
  lane ``5_1_grt.odb`` a scratch session at SS read worst setup 25.8 ps from the
  stored routes, as the stage reports, and 21.5 ps after ``read_guides``. The
  default flow times the top against the routed lane (``6_final.odb``) and uses
  neither branch; ``flow/lane_clock_report.tcl`` with ``GLOBAL_ROUTE=1`` on the
  lane's ``5_1_grt.odb`` ran (spread 72.4 ps, setup +29.5 ps) and on its
  ``4_cts.odb`` stopped with "holds no global route", as it should.

Builds
------

``build/`` was empty at the start. Both levels, in the clean clone
``/work/release`` (e2b6afa for the lane's placement and the top's synthesis and
placement, 0e17745 from the lane's tree on), with the commands and thread counts
of runs/scan_link_margin.rst::

    make LEVEL=vpu_lane THREADS=12 place                         # 22 min, beside the top's synthesis
    make LEVEL=vpu_lane THREADS=10 cts build/flow/vpu_lane/5_1_grt.odb
    make LEVEL=vpu_top THREADS=4 place                           # beside the lane's tree
    make LEVEL=vpu_lane THREADS=12 route                         # 30 min
    make LEVEL=vpu_lane THREADS=8 finish views
    make LEVEL=vpu_top THREADS=12 cts build/flow/vpu_top/5_1_grt.odb
    make LEVEL=vpu_top THREADS=12 route
    make LEVEL=vpu_top THREADS=8 finish

The lane's views of its placement, written again at 0e17745, came out byte for
byte as at e2b6afa, so the top's placement stood. The build repeated the
signed-off one of runs/scan_link_margin.rst: the lane's tree database byte for
byte (sha256 447f0295...), its routed clock latency 255.7 ps; the top's global
route with no overflow, 756 hold buffers, +32.8 ps setup and +6.1 ps hold on the
router's wires; its detailed route 0 violations after the same 9 passes (27,174,
5,554, 4,675, 205, 9, 2, 1, 1, 0), 45 min at 12 threads, 30.0 GB peak. The lane's
detailed route: 0 violations after 8 passes, 33 min at 12 threads. Global route
left no overflow at either level.

Sign-off
--------

Recorded runs in the clean clone with this ``build/`` linked; excerpts in
runs/excerpts/lane_signoff.txt and runs/excerpts/top_signoff.txt. Both wrote
runs/signoff.csv with ``--record``, and it came out unchanged.

* Lane (``make signoff-lane SIGNOFF_ARGS=--record SIGNOFF_THREADS=3`` at
  0e17745, beside the top's tree and route): **SIGNOFF PASS vpu_lane**, 28
  checks; setup +8.5 ps, hold +2.6 ps, the 18 figures as before.
* Top (``make signoff-top SIGNOFF_ARGS=--record SIGNOFF_THREADS=12`` at
  0e17745, 26 min): **SIGNOFF PASS vpu_top**, 29 checks. Every slack,
  slew and IR item reads as in runs/scan_link_margin.rst: setup +15.5 ps at SS
  (``u_mem.g_agu[0].u_agu.buf_rd[1]`` to ``element_addr[32]``), hold +4.9 ps at
  FF (``u_seq.u_rdarb.rd_row[3]`` into ``rd_opnd[0]`` ``SI``), worst slew
  315.3 ps at SS against 320, IR drop 0.48% on VDD and 0.30% on VSS, cell area
  8,701.8 um2.

Release runs, each with its own ``--out`` under ``build/signoff_release``, in
the same clone at 0e17745: ``signoff run signoff/vpu_lane.toml --release -j 3``
(beside the top's recorded run) gave **SIGNOFF PASS vpu_lane**, 29 checks, and
``signoff run signoff/vpu_top.toml --release -j 9`` (beside the own checks) gave
**SIGNOFF PASS vpu_top**, 30 checks. The record check passed at both levels
against runs/signoff.csv (excerpts in runs/excerpts/release_lane.txt and
runs/excerpts/release_top.txt). The commits after 0e17745 change records only.

Own checks
----------

``make signoff-own SIGNOFF_THREADS=6`` in the same clone at 0e17745, after the
top's recorded run, on its extraction; excerpt in runs/excerpts/own_checks.txt.
Every figure reads as in runs/scan_link_margin.rst, and every check passes:

* clock tree: tap spread 0.2 ps at SS and FF, insertion 511.1 ps and flat skew
  82.5 ps at SS, 317.6 ps and 64.9 ps at FF;
* flat timing: setup +10.5 ps at SS (``u_lane0/lc_ex_mid[10]`` to
  ``g_pipe[3].u_pipe.x_row[14]``), hold +2.4 ps at FF (``u_lane2/pm_old_q[23]``),
  both inside a lane; spine to lane +20.4 ps at FF; no lane-to-lane path;
* SLVT share 14.10% over the top and 16.49% in the lane, hold-buffer share
  3.67% and 4.09%;
* scan shift through every chain of the routed lane and top netlists, and the
  four-state reset simulation.

What is left
------------

Both levels give SIGNOFF PASS, also with ``--release``, and the own checks pass.
Open still: ``drc_full`` in signoff/pending (the platform's deck over every window
has not run to an end; sign-off's drc on its sample of windows passes), and the
ECO stage's route step, which still crashes on this OpenROAD (the build needed no
ECO). The specification's additions are documents only: the limit on ``clk``
during a ring reset, the free window after a barrier's own cycle and the
unbounded strided and indexed load use have no new bench run, and the load-use
latency of strided and indexed loads was not measured.
