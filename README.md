Sifnos-VPU
==========

Sifnos-VPU is the vector DSP coprocessor of an LTE handset modem, in ASAP7 at
800 MHz. A host scalar core pushes 32-bit vector instructions with a 32-bit scalar
over a valid/ready port. A sequencer in a central spine splits each vector of 8 to
64 16-bit elements into eight-element beats for two multiply-ALU pipes and two
load-store-ALU pipes. Four lane partitions (`vpu_lane`, hardened once and placed
four times, mirrored on the west side) each hold two elements of every pipe, a
slice of the vector register file in four 32x46 register-file macros, and one bank
of the 32 KB data memory in two 256x128 SRAMs. A 128-bit DMA port and a register
ring on its own clock complete the block.

![routed top, M1 to M7: four lanes with their SRAMs, the spine's wiring in the middle](runs/img/top_routed.png)

The specification is [doc/plan.rst](doc/plan.rst), the port and register
description [doc/interface.rst](doc/interface.rst), the review of the plan and of
each later change of the architecture [doc/design_review.rst](doc/design_review.rst),
and the notes for chip integration [doc/integration.rst](doc/integration.rst).
Runs and their records are in [runs/](runs/runs.rst).

**Both levels are signed off: `signoff run` gives SIGNOFF PASS for `vpu_lane` and
for `vpu_top`** (recorded runs in a clean clone at cc9ef87, runs/shift_hold.rst).
Mode `shift` times hold from `rst_n`, `ring_rst_n` and, into the `ring_clk`
registers, `scan_en`, which bypass or cross the paths that mode `func` excepts;
the top was routed again from its global route with those paths in its repair.
The lane is the build of runs/release_1_1.rst. The own scripts pass on the same
build: flat timing at SS and FF, the clock tree, the cell shares, scan shift and
the four-state reset. `signoff run --release` passes on both levels too, and
release 1.2 is tagged `v1.2` on the commit that carries these records. Release
1.1 (`v1.1`) had the same lane and the top before this repair; 1.0 (`v1.0`) had
the layout of 1.1 and an earlier specification. What stays open is in
signoff/pending: the platform's DRC deck over every window of both GDS files has
not run to an end (sign-off's drc on its sample of windows passes).

The lane did not route at its first RTL freeze (18a7702,
runs/lane_congestion.rst), where 41% of its wire was the forward network
(runs/lane_wire_classes.rst). The RTL was changed for that reason, and frozen
again at commit 3f22104: the operand selects take only the pipe results and the
load rows, and 19 lane ports are gone (doc/plan.rst, doc/design_review.rst rows F1
to F5, L1 and L2). With a new floorplan, power grid and pin order
(runs/lane_floorplan.rst) the lane's outline, computed at 53% from the new
netlist, is 110.592 x 144.72 um. In the signed-off build (flow of commit 4aaaff3,
built from an empty `build/`, with the top routed again from its global route at
cc9ef87) the top's global-route repair gives a 13 ps larger
hold margin to the registers that capture the lanes' outputs and to scan data
inputs whose capture clock comes over 20 ps after their launch
(runs/hold_margin.rst, runs/scan_link_margin.rst), and repairs slew once more with
M7's extracted capacitance; both levels route without a violation. Lane: setup
+8.5 ps, hold +2.6 ps. Top: setup +5.6 ps at SS, hold +4.3 ps at FF, slew
within its limit, IR drop 0.48% (runs/shift_hold.rst). runs/signoff.csv holds the figures of the
recorded runs (`make signoff-lane` and `make signoff-top` with `--record`).

Targets and results
-------------------

Figures name the run and the RTL they come from. Timing at a flow stage is the
stage's own report at the slow corner (hold at the fast corner); it is not
sign-off timing. Routed and sign-off figures of the lane are from the build of
runs/scan_link_margin.rst (RTL 3f22104, flow of 4aaaff3, built from an empty
`build/`; the lane's flow unchanged since fec57a7), which runs/release_1_1.rst
repeated; those of the top are from its route at cc9ef87 on that build
(runs/shift_hold.rst).

| target | limit | result | run |
| --- | --- | --- | --- |
| MACs per cycle, VMAC.vx on both multiply pipes | at least 16 | 16 | bench `test=workload`, 3f22104 |
| load bits per cycle, unit-stride loads on both LS pipes | at least 256 | 256 | bench `test=workload`, 3f22104 |
| load use, any bank to any lane, no conflict | at most 8 cycles | 4 (5 for an unaligned first beat; two masked consumers of one load sharing a write bank reach 9, outside the bound by review row L1); unit-stride loads only, strided and indexed loads are not bounded (doc/plan.rst, Load steps) and were not measured | bench `test=latency`, 3f22104 |
| ALU use, forwarded in the lane | at most 1 cycle | 1 | bench `test=latency`, 3f22104 |
| DMA wait under a one-bank vector stream | 16 cycles plus a read-modify-write | 17 | bench `test=dma`, 3f22104 |
| line and branch coverage | at least 90% each | top 100% and 99.85% (one branch needs `test_mode`), lane 100% and 100% | `signoff run --only coverage`, CI at 405b775 |
| mutants caught | 26 of 30, 14 of 20 in control | top 30 of 30 and 20 of 20, lane 29 of 30 and 20 of 20 (the survivor changes only X0 right after reset, which the interface leaves undefined) | `signoff run --only mutants`, CI at 405b775 |
| no control output unknown after reset | none | none in 400 cycles, every lane command bit watched | `scripts/sim_fourstate.sh`, 3f22104 |
| cells per lane | about 38,000 planned (doc/plan.rst, Size by unit), at most 54,000 | 37,707 at synthesis | `make LEVEL=vpu_lane synth`, 3f22104 |
| cells of the top's own logic | about 56,500 planned, at most 36,000 counted without buffers by the size check | 56,985 at synthesis; the size check passes | `signoff run`, runs/spine_balance.rst |
| SLVT share of cells | at most 28% | lane 16.49%, 14.10% over the top with four lanes, routed | `scripts/cell_shares.py`, runs/shift_hold.rst |
| lane starting utilization | 53% | 52.2% | `scripts/check_floorplan.py`, CI at 405b775 |
| lane outline, area and height over width | at most 16,256 um2, 1.25 to 1.35 | 110.592 x 144.72 um, 16,005 um2, 1.309 | runs/lane_floorplan.rst, Makefile |
| die area | at most 90,254 um2 | 301.536 x 295.920 um, 89,230 um2 (top placed around the rebuilt lane, 3f22104) | runs/top_prep.rst |
| channel between partitions | at most 10 um | 6.48 um | top floorplan, 3f22104 |
| lane global route | no overflow at an adjustment of 0.30 | none; M3 50.6%, 367,861 um (first freeze: 3,046 overflows at 0.25, 603,590 um) | runs/spine_balance.rst |
| lane setup at SS with the router's parasitics | within 62.5 ps of the period | +25.8 ps after the stage's repair | runs/spine_balance.rst |
| lane detailed route | no violation | 0 after 8 passes (first freeze 80,268 after one) | runs/spine_balance.rst |
| top detailed route | no violation | 0 after 8 passes; sign-off's routing check passes | runs/shift_hold.rst |
| shift-mode hold from `rst_n`, `ring_rst_n`, and `scan_en` into `ring_clk` registers, at FF | no violation | +5.8 ps (`u_reset.rst_request`), +12.1 ps, +18.2 ps; -12.1 ps from `rst_n` before the repair | `signoff run`, runs/shift_hold.rst |
| setup and hold at sign-off, SS and FF | no violation | lane +8.5 ps and +2.6 ps; top setup +5.6 ps at SS, hold +4.3 ps at FF | `signoff run`, runs/shift_hold.rst |
| static IR drop | 1.5% lane, 1.5% top | lane 0.85%, top 0.48% at sign-off | `signoff run`, runs/shift_hold.rst |
| H-tree tap spread, insertion delay, flat skew | 15 ps, 600 ps, 100 ps | 0.1 ps, 511.5 ps, 82.4 ps at SS (FF 0.1, 317.8, 64.9 ps) | `scripts/clock_tree_report.tcl`, runs/shift_hold.rst |
| lane port register skew | 62.5 ps | 42.1 ps at sign-off | `signoff run`, runs/spine_balance.rst |
| hold buffers | under 10% of cell area | lane 4.09%, 3.67% over the top with four lanes | `scripts/cell_shares.py`, runs/shift_hold.rst |
| flat timing at SS and FF with parasitics | no violation | setup +5.6 ps at SS (in the spine), hold +2.4 ps at FF (inside a lane), +20.5 ps spine to lane at FF, no lane-to-lane path | `scripts/flat_sta.tcl`, runs/shift_hold.rst |
| scan shift through every chain | every bit after the chain's length | passed on the routed lane and top netlists | `scripts/scan_shift_sim.sh`, runs/shift_hold.rst |
| slew at sign-off | at most 320 ps at SS | passes at both levels (top worst 314.9 ps, lane 278.4 ps) | `signoff run`, runs/shift_hold.rst |
| DRC of the final GDS | no marker in a judged rule | sign-off's sample of windows passes on both levels; the deck over every window was **not run** (`make drc-full`, see below) | `signoff run`, runs/shift_hold.rst |
| `signoff run` at every level | SIGNOFF PASS | **lane PASS** (28 checks), **top PASS** (29 checks); with `--release` 29 and 30 | runs/signoff.csv, runs/shift_hold.rst |

Using it
--------

The test command, which CI runs through `.ci/run`:

    make ci

It runs `signoff run --only lock,design,bench,mutants,coverage` at both levels, the
lane through placement with the floorplan and scan check, `signoff run --early` on
the placed lane and on the top's netlist, the four-state reset simulation, and
every own check against the bad input that it must fail. It passed in a clean
clone at commit 4aaaff3 in 23 minutes, at low priority beside the top's detailed
route (at 645e241 in 19, at 1adb232 in 17).

The lane bench (`tb/vpu_lane_tb.sv`) drives the lane's own ports and counts for
the lane's mutants and coverage. It checks the multiplier, the cross-lane source,
register-bank round trips through every operand, the data memory bank, and the
reset state that doc/interface.rst gives, for all four lane numbers.

The flow, level by level (each stage writes a database under build/flow/LEVEL and
reruns when the content of its inputs changes):

    make LEVEL=vpu_lane place      # synthesis, scan, floorplan, power grid, placement
    make LEVEL=vpu_lane cts        # clock tree and hold repair
    make LEVEL=vpu_lane route      # global route, then detailed route and fill
    make LEVEL=vpu_lane finish     # database, DEF, netlist, SPEF and GDS
    make LEVEL=vpu_lane views      # abstract LEF and Liberty per corner of the routed lane
    make LEVEL=vpu_top route       # the top with the four lanes, H-tree included, repaired and routed
    make LEVEL=vpu_top finish      # database, DEF, netlist, SPEF and GDS of the top
    make signoff                   # both levels to GDS, signoff run on each, the own scripts
    make drc-full                  # the platform's DRC deck over each whole GDS (not run to an end)
    make handoff                   # the hand-off views of both levels under build/handoff

The top is placed against timing views of the placed lane, so that it is placed
while the lane routes, and clocked and routed against those of the routed lane,
always with the one lane abstract that `flow/lane_abstract.py` writes from the
lane's outline and pins; its tree brings the spine's registers to the tap arrival
plus the routed lane's mean register latency (`make LEVEL=vpu_top htree-estimate`
sets the tree stage's estimate of the H-tree beside the routed figures). Port buffers into scan data pins, clock sinks on branch nets and
slew are repaired before the detailed route (`flow/eco_rules.tcl`); at the top the
registers that capture the lanes' outputs, and scan data inputs whose capture
clock comes over 20 ps after their launch, get a 13 ps larger hold margin there,
and slew is repaired once more with M7's extracted capacitance
(`flow/route_global_top.tcl`, `scripts/layer_capacitance.py`,
runs/hold_margin.rst, runs/scan_link_margin.rst), and the top's repair also times
the `shift` paths from the reset pins and from `scan_en` into the `ring_clk`
registers (`flow/shift_paths_top.tcl`, runs/shift_hold.rst). So both levels
finish from their detailed route; the scripted ECO stage (`make eco`,
`flow/eco.tcl`) stands apart, since its route step does not converge with this
OpenROAD (runs/lane_eco.rst; on the top it broke 10,220 nets and crashed,
runs/spine_balance.rst). The stage stays in the tree, outside the default build
and CI; it last ran on the top at 052ef53. Since cc9ef87 its repair also times the
`shift` paths of `flow/shift_paths_top.tcl`; it has not run since. Sign-off reads the routed lane's views. `make signoff`
takes hours and runs outside CI.

Sign-off's drc runs the platform's deck on a sample of 10 um windows (36, or a
fifth of the die). `make drc-full` (`scripts/drc_full.py`) runs the same deck
over the whole GDS; it has not run to an end on either level: on the lane it held
over 75 minutes at the deck's latch-up rule, and one 24 um window took 7.4
minutes. DRC over every window is therefore not checked, and stands open in
signoff/pending.

Tools: the project needs the installed `signoff` command (its sign-off), OpenROAD,
Yosys with read_slang, Verilator 5, Icarus Verilog, KLayout and Python 3, with the
ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME/platforms/asap7`.
`build/` holds every result and is not committed.

| folder | content |
| --- | --- |
| rtl/ | SystemVerilog, one module per file; SRAMs, clock gates and synchronizers behind wrappers |
| tb/ | the self-checking top-level testbench, SRAM and clock-gate models, the four-state bench |
| model/ | the instruction-level reference model and the case generator |
| tests/cases/ | generated programs with expected results, and the bad inputs of the own checks |
| constraints/ | SDC per level and mode (`func`, `shift`) |
| flow/ | synthesis, scan, floorplan, power grid, placement, clock tree, routing and view scripts |
| scripts/ | own checks: floorplan, cell shares, clock tree, flat timing, scan shift, four-state reset; the extracted capacitance per layer |
| signoff/ | sign-off configurations, the locked limits, and the pending list |
| runs/ | the table of runs, their records and pictures |
