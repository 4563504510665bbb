ECO stage of the top
====================

The top's sign-off on its routed database (runs/first_signoff.rst) left setup at
-41.8 ps (SS, 88 endpoints in ``u_mem.g_agu[0]``), hold at -1.2 ps (FF), 16 pins
over the slew limit and 55 ports wired to logic with no buffer, and flat timing
found -3.2 ps of hold from the spine into ``u_lane0``. The new stage
``make LEVEL=vpu_top eco`` (``flow/eco.tcl``) works on ``5_route.odb`` with the
routed lane's timing views and this order:

1. the routed lane's abstract obstructions are added to the lane master, since
   the placed lane's abstract, which the top was routed against, leaves a 1 um
   strip open along the lane's edges where the routed lane has wires (1,573
   wire points in ``6_final.odb`` of the lane);
2. fill is removed and the wires are extracted (``rcx_patterns.rules``), read at
   both corners;
3. a buffer goes at each port that meets logic other than buffers, inverters and
   registers (``flow/port_buffers.tcl``);
4. ``repair_design``, ``repair_timing -setup`` with a 15 ps margin and
   ``repair_timing -hold`` with an 8 ps margin, for the gap to sign-off's
   extraction and flat timing's few picoseconds at the lane inputs;
5. the new and resized cells are legalized with all others locked;
6. the top is routed again.

Repairs
-------

Before the repairs, with the flow's SDC (scan enable free)::

    eco: before
    worst slack max -177.5
    tns max -6775.7
    worst slack min -1.2
    tns min -5.1

The setup figure is the flow's own path from ``scan_en`` into the first stage of
a ``ring_clk`` synchronizer, which sign-off holds by case analysis. The stage
added 211 port buffers (``cp_req_ready``, ``cp_rsp_data``, ``dma_rsp_ready``,
``ring_in_data`` and others), resized 59 cells and cloned 12 for setup, and added
633 hold buffers::

    [INFO RSZ-0038] Inserted 2 buffers in 9 nets.
    [INFO RSZ-0051] Resized 59 instances: 22 up, 0 up match, 0 down, 37 VT
    [WARNING RSZ-0062] Unable to repair all setup violations.
    [INFO RSZ-0032] Inserted 633 hold buffers.

Legalization moved 897 cells by at most 4.7 um.

Routing again
-------------

The first version of the stage rerouted only the 1,782 nets whose cells were
added, resized or moved (``odb::dbWire_destroy``, then ``detailed_route`` over the
others' wires, without a new global route). The router then counted::

    Completing 20% with 1058742 violations.

A check with the routed database alone (fill removed, no edit, the same
``detailed_route``) counted 2,082 at the same point, so the edits caused it, not
the merged obstructions, which an earlier attempt had also carried. The stage now
destroys every signal wire, routes globally with the route stage's settings
(adjustment 0.25 on M2 to M7), replaces the H-tree's guides as the route stage
does, and runs two router passes.

Result
------

``make LEVEL=vpu_top THREADS=6 eco`` (commit f63b833) took 2 hours 10 minutes,
1 hour 50 of them in the router::

    [INFO GRT-0018] Total wirelength: 763285 um
    htree_guides: 8 H-tree nets guided on M6 and M7
    [INFO DRT-0199]   Number of violations = 27607.
    [INFO DRT-0199]   Number of violations = 5671.
    [INFO DPL-0001] Placed 107042 filler instances.

The route stage had ended at 28,664 and 6,081 after the same two passes, on
756,441 um of global wire. With the stage's own extraction, after routing::

    eco: after
    worst slack max -41.2
    tns max -375.4
    worst slack min 3.0
    tns min 0.0

The stage's report does not name its worst setup path; sign-off, which holds the
scan enable at 0, found -2.8 ps (below). Slew was not repaired: ``repair_design`` found 10 nets over the limit before the
reroute and buffered 9, but after the reroute the stage's report still lists 10
pins, worst ``u_seq.u_resv.ts_q[66]$_DFF_P_/D`` at 646.6 ps against 320 and the
``test_mode`` port itself at 488.4 ps.

Sign-off after the ECO stage
----------------------------

``make LEVEL=vpu_top finish`` wrote the GDS in 2 minutes. Then
``signoff run signoff/vpu_top.toml --only lock,placement,size,structure,crossings,grid,equiv,rtl,gatesim,macros,parasitics,electrical,slack,corners,power,ir,exceptions,constrained,clocks,sdc -j 6 --record``
took 20 minutes and held under 20 GB beside the routing check::

    OPEN  electrical   6 of 13 items passed, 462 s
          fail slew/func/SS: 10 pins over; worst u_seq.u_resv.ts_q[66]$_DFF_P_/D 0.6135 ns (at most 0.32)
          fail port_buffers: 7 ports meet logic with no buffer or pad between: scan_en, scan_in[0], scan_in[4], scan_out[0], scan_out[1] and 2 more
    OPEN  slack        29 of 30 items passed, 467 s
          fail setup/func/SS: -0.002811 ns (at least 0), u_mem.g_agu[1].u_agu.buf_rd[1]$_SDFFE_PP0P_/QN to
               u_mem.g_agu[1].u_agu.element_addr[81]$_DFFE_PP_/D; 5 of 20154 endpoints miss, by 0.007993 ns in all
    PASS  ir           2 of 2 items passed, 900 s
    PASS  clocks       16 of 16 items passed, 1084 s
    figures: synth_cells=57118 die_area_um2=90253 core_area_um2=88960 cell_area_um2=8418.1 power_mw=194.93
             period_ns=1.25 setup_slack_ns=-0.002811 hold_slack_ns=0.003035 timed_endpoints=49690

.. list-table::
   :header-rows: 1

   * - item
     - before (runs/first_signoff.rst)
     - after the ECO stage
   * - setup at SS
     - -41.8 ps, 88 endpoints
     - -2.8 ps, 5 endpoints
   * - hold at FF
     - -1.2 ps, 8 endpoints
     - +3.0 ps
   * - pins over the slew limit at SS
     - 16
     - 10
   * - ports meeting logic without a buffer
     - 55
     - 7 (scan ports)
   * - router violations after two passes
     - 6,081
     - 5,671
   * - IR drop, VDD
     - 0.32%
     - 0.32%
   * - power on the workload
     - not reached
     - 194.9 mW (179.7 mW of it in the macros and lanes)

The run wrote the top's first 12 figures to ``runs/signoff.csv``. Its record
check failed only because the pending row for the missing top row now covered
nothing; the row was removed. Equivalence, the RTL match, gate-level simulation,
crossings, structure, placement, grid, IR drop, power, clocks and the SDC
checks passed on the new netlist.

The remaining slew pins are the inputs of ``u_seq.u_resv.ts_q[66]``, ``[70]``,
``[74]`` and ``[78]`` and the ``test_mode`` net, whose driver the repair does not
buffer. The seven ports are scan ports wired to flops' scan pins or straight to
the lanes' scan pins, which sign-off counts as logic and this version of
``flow/port_buffers.tcl`` took as a register and a block. Both, and a setup
margin above 15 ps, are for the next round of the stage.

Own scripts on the new top
--------------------------

``make SIGNOFF_THREADS=6 signoff-own``, with sign-off's netlist and SPEF of the
top from the run above and those of the lane from its last whole run:

.. list-table::
   :header-rows: 1

   * - script
     - SS
     - FF
   * - ``scripts/flat_sta.tcl``, setup
     - -740.9 ps, inside ``u_lane2``
     - -103.4 ps, inside ``u_lane0``
   * - hold, worst
     - -2.8 ps, inside ``u_lane0``
     - -45.2 ps, inside ``u_lane0``
   * - hold, spine to lane
     - +81.5 ps
     - -3.4 ps (``bank_req_wdata[12]`` into ``u_lane0``)
   * - ``scripts/clock_tree_report.tcl``, tap spread
     - 1.9 ps
     - 1.6 ps
   * - insertion delay
     - 619.5 ps, over 600
     - 389.2 ps
   * - flat skew
     - 130.6 ps, over 100
     - 107.5 ps, over 100

``scripts/cell_shares.py`` counts 14.89% SLVT cells and 3.04% of cell area in
hold buffers over the top with four lanes (both pass), and
``scripts/scan_shift_sim.sh`` passes on the new top netlist. The stage's 8 ps hold
margin at the top did not reach the spine-to-lane path that flat timing finds
3.4 ps short, since the top times the lane by its view, whose input hold
requirement is a few picoseconds easier than the lane's flat paths.

LVS and the routing check
-------------------------

``signoff run signoff/vpu_top.toml --only routing -j 4`` ran beside the run
above and was stopped after 10 of its tiles, to give LVS the memory. Its count on
the new layout is not known; the router's own count is 5,671. LVS
(``--only lvs -j 4``) was tried twice on the new GDS. The first try, beside the
routing check and the own scripts, was stopped by a watchdog when the machine
held 45.8 GB. The second, with only the CI run and a scan simulation beside it,
was stopped by the kernel::

    Out of memory: Killed process 4135 (python3) total-vm:48925236kB, anon-rss:46713104kB

so sign-off's own process held 46.7 GB of the machine's 47. The top's LVS stays
a tool row.

The picture ``runs/img/top_routed.png`` is drawn from the new GDS with
``flow/picture_gds.py`` (metal up to M7), run by hand with the arguments of
``make picture-routed``, since make would first have run the changed ECO stage
again.

What went unchecked
-------------------

* The DRC deck ran on the GDS before the ECO stage only (the figures in
  signoff/pending); the final GDS was not run through it.
* Sign-off's routing count and LVS of the final top, as above.
* ``bench``, ``coverage`` and ``mutants`` were not run again, since the RTL did
  not change; CI runs them.
* The four-state reset simulation was not run in this pass outside CI.

After these runs, ``flow/port_buffers.tcl`` was changed to judge ports as
sign-off does: an output by its driver alone, an input by its loads, with flops'
scan pins and the lanes' pins counted as logic. On the top's new database it
then finds 8 ports (the 7 that sign-off lists and ``test_mode``, which sign-off
leaves out as it never switches). Placement now runs it at both levels, and the
ECO stage's setup margin is 30 ps. Neither level has been built with these
changes.
