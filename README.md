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
description [doc/interface.rst](doc/interface.rst), and the review of the plan
[doc/design_review.rst](doc/design_review.rst). Runs and their records are in
[runs/](runs/runs.rst).

The design is **not signed off**. The RTL is frozen at commit 18a7702 with the
lane outline 112.32 x 144.72 um (16,255 um2) and the die 304.992 x 295.920 um
(doc/plan.rst). Both levels are routed to GDS and have had a whole
`signoff run` (runs/first_signoff.rst). The lane's detailed route does not
converge at this outline: it stops after one pass with 80,268 violations, so its
sign-off shows shorts, DRC, setup and slew misses (runs/lane_congestion.rst
traces them to the lane's forward network and the via stacks under its straps).
After its ECO stage the top misses setup by 2.8 ps at SS, meets hold against the
routed lane's views, and keeps 10 slew pins and 5,671 router violations
(runs/top_eco.rst). Every open item stands in signoff/pending with its figure.

Targets and results
-------------------

Figures are on the frozen RTL (18a7702) unless a row says otherwise, from the
runs named in the last column. Timing at a flow stage is the stage's own report
at the slow corner (hold at the fast corner); it is not sign-off timing.

| target | limit | result | run |
| --- | --- | --- | --- |
| MACs per cycle, VMAC.vx on both multiply pipes | at least 16 | 16 | bench `test=workload` |
| load bits per cycle, unit-stride loads on both LS pipes | at least 256 | 256 | bench `test=workload` |
| load use, any bank to any lane, no conflict | at most 8 cycles | 4 | bench `test=latency` |
| ALU use, forwarded in the lane | at most 1 cycle | 1 | bench `test=latency` |
| DMA wait under a one-bank vector stream | 16 cycles plus a read-modify-write | 17 | bench `test=dma` |
| line and branch coverage | at least 90% each | 100% and 99.85% (one branch needs `test_mode`) | `signoff run --only coverage` |
| mutants caught | 26 of 30, 14 of 20 in control | top 29 of 30 and 20 of 20, lane 30 of 30 and 20 of 20 with the lane bench (commit 1ad8dcb) | `signoff run --only mutants` |
| no control output unknown after reset | none | none in 400 cycles | `scripts/sim_fourstate.sh` |
| cells per lane | about 27,000 planned, at most 54,000 | 40,344 at synthesis, 42,033 routed | `signoff run`, runs/first_signoff.rst |
| cells of the top's own logic | about 18,000 planned, at most 36,000 | 57,123 at synthesis; the size check passes, counting logic cells without buffers | runs/top_place.rst, runs/first_signoff.rst |
| SLVT share of cells | at most 28% | 14.89% over the top with four lanes after the ECO stage (lane 17.24%) | `scripts/cell_shares.py`, runs/top_eco.rst |
| lane starting utilization | 53% | 52.9% | runs/outline_freeze.rst, `scripts/check_floorplan.py` |
| lane outline, height over width | about 1.3 | 112.32 x 144.72 um, 1.29 | runs/outline_freeze.rst |
| channel between partitions | at most 10 um | 6.48 um | runs/outline_freeze.rst |
| lane setup at SS, placed | aim -62 ps | +53.9 ps | runs/lane_timing.rst |
| lane setup at SS after the tree | aim -62 ps | -23.0 ps (placement parasitics) | runs/lane_second_pass.rst |
| lane setup at SS, global route | 0 at sign-off | -582.8 ps with the router's parasitics | runs/lane_second_pass.rst |
| top setup at SS, placed | aim -62 ps | +63.4 ps against the placed lane's views | runs/runs.rst |
| detailed route | no violation | lane 80,268 after one pass, **does not converge**; top 5,671 after the ECO stage's two passes | runs/first_signoff.rst, runs/top_eco.rst |
| setup and hold at sign-off, SS and FF | no violation | lane -743.4 ps and -45.1 ps on its unfinished route; top **-2.8 ps** and +3.0 ps after the ECO stage | `signoff run`, runs/first_signoff.rst, runs/top_eco.rst |
| global route | no overflow | lane 0 at an adjustment of 0.15 (M3 65.6%); top 0 (M3 44.4%, M7 6.3%) | runs/lane_second_pass.rst, runs/second_route.rst |
| H-tree symmetric about the spine axis | taps at the same point in every lane | taps 72.300 um either side of the axis | runs/top_route.rst |
| lane register arrivals (part of the flat skew) | 100 ps flat skew | 285.8 to 414.5 ps at SS on the routed lane, 128.7 ps spread | runs/first_signoff.rst |
| hold buffers | under 10% of cell area | 3.04% over the top with four lanes after the ECO stage (lane 3.42%) | `scripts/cell_shares.py`, runs/top_eco.rst |
| port budgets and modes (`func`, `shift`) | the limits files | early check passes at both levels | `make ci` |
| static IR drop | 1.0% lane, 2.0% top | lane 0.44% VDD, 0.43% VSS (sign-off); top 0.32% (sign-off after the ECO stage, fed at the M9 pin shapes) | `signoff run`, runs/first_signoff.rst, runs/top_eco.rst |
| H-tree tap spread, insertion delay, flat skew | 15 ps, 600 ps, 100 ps | 1.9 ps; **619.5 ps**; **130.6 ps** at SS (FF 1.6, 389.2, 107.5 ps), after the ECO stage | `scripts/clock_tree_report.tcl`, runs/top_eco.rst |
| flat timing at SS and FF with parasitics | no violation | setup **-740.9 ps** (inside the lanes); hold **-45.2 ps** inside a lane, **-3.4 ps** from spine to lane at FF, after the ECO stage | `scripts/flat_sta.tcl`, runs/top_eco.rst |
| scan shift through every chain | every bit after the chain's length | passed on all 12 chains of the routed netlists | `scripts/scan_shift_sim.sh`, runs/first_signoff.rst |
| `signoff run` at every level | SIGNOFF PASS | lane OPEN (routing, DRC, LVS, slack, electrical, clocks, structure); top after the ECO stage: 17 checks pass, slack (-2.8 ps), electrical, macros, routing, DRC and levels open, LVS stopped by the kernel at 46.7 GB (tool row) | signoff/pending, runs/first_signoff.rst, runs/top_eco.rst |

Using it
--------

The test command, which CI runs through `.ci/run`:

    make ci

It runs `signoff run --only lock,design,bench,mutants,coverage` at both levels, the
lane through placement with the floorplan and scan check, `signoff run --early` on
the placed lane and on the top's netlist, the four-state reset simulation, and
every own check against the bad input that it must fail. It passed in 21 minutes
in a clean clone at commit 34ab2ee, with placement buffering 47 of the lane's ports.

The lane bench (`tb/vpu_lane_tb.sv`) drives the lane's own ports and counts for
the lane's mutants and coverage. It checks the multiplier, the cross-lane source
and one reset case only.

The flow, level by level (each stage writes a database under build/flow/LEVEL and
reruns when the content of its inputs changes):

    make LEVEL=vpu_lane place      # synthesis, scan, floorplan, power grid, placement
    make LEVEL=vpu_lane cts        # clock tree and hold repair
    make LEVEL=vpu_lane route      # global route, then detailed route and fill
    make LEVEL=vpu_lane finish     # database, DEF, netlist, SPEF and GDS
    make LEVEL=vpu_lane views      # abstract LEF and Liberty per corner of the routed lane
    make LEVEL=vpu_top eco         # the top with the four lanes, H-tree included, routed and repaired
    make LEVEL=vpu_top finish      # database, DEF, netlist, SPEF and GDS of the top
    make signoff                   # both levels to GDS, signoff run on each, the own scripts

The top is placed against views of the placed lane and clocked and routed against
views of the clocked lane. Its ECO stage (`flow/eco.tcl`) then takes the routed
lane's abstract and views, buffers the ports that meet logic, repairs slew, setup
and hold on extracted wires and routes the top again; sign-off reads the routed
lane's views. `make signoff`
takes hours and runs outside CI.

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
| scripts/ | own checks: floorplan, cell shares, clock tree, flat timing, scan shift, four-state reset |
| signoff/ | sign-off configurations, the locked limits, and the pending list |
| runs/ | the table of runs, their records and pictures |
