First GDS and sign-off runs
===========================

Both levels were built again from synthesis in an empty build folder, with the
scripts of commit 132c9aa and the route stage stopped after one router pass in
the lane and two in the top. Every stage repeated the second pass to the digit
(lane placed +43.8 ps, after the tree -23.0 ps and 1,824 hold buffers, global
route -582.8 ps; top after the tree -180.8 ps and 1,238 hold buffers), because
the thread counts are pinned (8 in the lane, 6 in the top). This time both routed
databases reached GDS, and ``signoff run`` was run whole on each.

Lane
----

``make LEVEL=vpu_lane route`` ran one router pass in 45 minutes on 8 threads::

    [INFO DRT-0199]   Number of violations = 80268.
    [INFO DPL-0001] Placed 55114 filler instances.

``make LEVEL=vpu_lane finish views`` wrote the GDS, the netlist, the SPEF and the
abstract LEF with Liberty for each corner, each corner in a session of its own,
in 9 minutes.

``signoff run signoff/vpu_lane.toml -j 8`` took 30 minutes. Its verdict and the
items that failed::

    SIGNOFF FAIL vpu_lane (not signed off): 9 passed; failed: gatesim, equiv, rtl, crossings,
    placement, macros, grid, antenna, power, ir, corners, parasitics; open: structure, routing,
    drc, lvs, slack, clocks, electrical, record

The checks under "failed" failed only because their pending rows, written for both
levels before any level was routed, now covered nothing in the lane. The rows
were split by level afterwards. What the lane itself misses:

.. list-table::
   :header-rows: 1

   * - check
     - lane result
   * - routing
     - 54,209 router violations, 16,856 shorts, no open net
   * - lvs
     - 801 groups of shorted nets, no open, ports and cells match
   * - drc
     - 2,595 violations beyond a stock block's marker classes (M4.AUX.3 752,
       M4.S.2 846, M4.S.1 560)
   * - slack
     - setup -743.4 ps at SS (865 of 8,484 endpoints), -103.3 ps at FF; hold
       -27.7 ps at SS and -45.1 ps at FF (310 endpoints)
   * - electrical
     - 836 pins over the slew limit at SS, 21 over capacitance, 45 output ports
       driven straight from logic (``bank_rdata``)
   * - clocks
     - port register skew 70.9 ps against 62.5, clock slew 99.9 ps against 60
   * - structure
     - ``ldw_valid[1:0]`` and ``pmw_valid`` are not read: the lane writes its
       register banks on ``wr_en``
   * - passed
     - equivalence with the RTL, gate-level bench, crossings, placement,
       macros, power grid, IR drop (0.44% VDD, 0.43% VSS), power (44.9 mW on the
       workload, 40.4 mW of it the SRAM estimates), corners, parasitics, SDC,
       exceptions, coverage and mutants

A second lane run with the rows split by level and ``--record`` gave 20 passed
checks, the seven open ones above, and one failure, the record row that the run
itself made obsolete by writing the lane's figures to runs/signoff.csv; that row
is gone. Its lines are in runs/excerpts/lane_signoff.txt, and those of the top's
runs and the own scripts in runs/excerpts/top_signoff.txt and own_checks.txt.

The routed wire is 464,863 um (M2 97,726, M3 182,905, M4 108,723, M5 75,508).
The setup and slew misses follow from the shorts and detours of an unfinished
route and were not repaired.

Own scripts on the routed lane:

.. list-table::
   :header-rows: 1

   * - script
     - result
   * - ``scripts/clock_tree_report.tcl`` with sign-off's SPEF
     - register arrivals 285.8 to 414.5 ps at SS (128.7 ps), 164.3 to 263.6 ps
       at FF
   * - ``scripts/cell_shares.py``
     - 42,033 cells, SLVT 17.24%, hold buffers 3.42% of cell area
   * - ``scripts/scan_shift_sim.sh``
     - PASS, chains of 1,974 and 1,973 flops

Where the lane's violations sit
-------------------------------

The router's report of the first pass, counted in 8 um bins, puts most of the
violations in the southern half of the logic, 16 to 56 um from the spine edge,
and in the strip south of the data memory columns. The northern half holds 50 to
200 a bin. The cell density in the hot bins is 41 to 54%, below the lane's
average, so the cause is wire passing through, not cells.

Each data memory macro has its 270 signal pins on M4 along its whole west edge,
and obstructs M1 to M4 over its area. The outer macro's pins face the back of
the inner macro across the 10.8 um channel, so their wires can only leave the
channel at its north and south ends and then turn west on M2 or M4 around the
inner macro. With no layer above M5 in the lane, that traffic crowds the logic
south of the memory columns.

Trials judged at placement and global route
-------------------------------------------

Each ran in a separate checkout and build folder, so the main build was untouched.

.. list-table::
   :header-rows: 1

   * - trial
     - cells
     - placed WNS
     - after the tree
     - global route
   * - baseline
     - 40,344
     - +43.8 ps
     - -23.0 ps, -0.4 ns, 1,824 hold buffers
     - no overflow after 25 extra iterations, -582.8 ps
   * - area mapping (ABC ``map -a``) and Brent-Kung adders, one site of padding,
       layer adjustments M2 0.45, M3 0.35, M4 0.2, M5 0.1
     - 36,066
     - +33.9 ps
     - -75.1 ps, -12.7 ns, 1,892 hold buffers
     - overflow after 30 extra iterations, stopped
   * - the same layer adjustments on the baseline tree database
     - 40,344
     - \-
     - \-
     - still in its extra iterations after 70 minutes, stopped
   * - data memory columns staggered (inner macro north, outer macro south)
     - 40,344
     - +31.1 ps
     - -40.5 ps, -0.7 ns, 2,275 hold buffers
     - 10,080 overflow after two rounds of 30 extra iterations (39 min),
       635,408 um of wire against 552,311, -831.8 ps

At synthesis the area mapping alone gave 36,494 cells and 4,369.8 um2, and with
Brent-Kung adders 36,072 cells and 4,320.9 um2, against 40,344 and 4,805.5 um2,
so the mapping is not where the lane's excess cells come from. Raising the lower
layers' adjustment leaves the router short of capacity, which confirms that the
lane's wire demand, not the router's setting, is the limit. Staggering the memory
columns freed the outer macro's southern pins, but the logic then spread around
both macros and the wire grew by 15%, so the trial was dropped. None of the three
was routed in detail.

Top
---

``make LEVEL=vpu_top route`` rebuilt the top against views of the placed lane
(placement) and of the clocked lane (tree and routing). The stage figures
repeated the second pass::

    placed          WNS +63.4 ps   TNS 0        hold -11.5 ps
    after the tree  WNS -180.8 ps  TNS -6.5 ns  hold +3.8 ps   1,238 hold buffers
    global route    WNS -213.0 ps  TNS -8.7 ns  hold -2.3 ps   no overflow
    [INFO DRT-0199]   Number of violations = 28664.
    [INFO DRT-0199]   Number of violations = 6081.
    [INFO DPL-0001] Placed 106980 filler instances.

The second pass took about an hour on 6 threads, beside the lane's sign-off run.
``make LEVEL=vpu_top finish`` merged the routed lane's GDS into the top's.

The first whole ``signoff run signoff/vpu_top.toml --record`` was stopped by the
kernel's out-of-memory killer after 22 minutes: its own process held 23.6 GB
while two flat timing runs were started beside it. The checks it had finished
by then:

.. list-table::
   :header-rows: 1

   * - check
     - top result
   * - slack
     - setup -41.8 ps at SS (88 of 20,154 endpoints, in the address generator
       ``u_mem.g_agu[0]``), hold -1.2 ps at FF (8 endpoints, a DMA FIFO scan
       input), with the routed lane's Liberty views
   * - electrical
     - 16 pins over the slew limit at SS, worst 534 ps on
       ``u_seq.u_resv.ts_q[66]/D``; 55 ports driven straight from logic
   * - macros
     - the lane's abstract differs from the one the top was routed with in its
       implant-layer obstructions (11 differences)
   * - structure
     - instruction bits 7:0 are unread; the instruction set ignores them, and
       they are now listed under ``[[allow]]``
   * - passed
     - placement, size, design, crossings, power grid, equivalence, parasitics,
       corners, coverage, bench, gate-level bench, power, exceptions,
       constraints, clocks and SDC

A second whole run, with nothing else on the machine, repeated those results,
passed the structure check with the ignored bits listed, and passed IR drop
(0.32% VDD and 0.19% VSS, fed at the 90 pin shapes on M9 of each rail). The
kernel stopped it again after 26 minutes, when its own process held 45.7 GB of
the machine's 47::

    Out of memory: Killed process 5606 (python3) total-vm:50633420kB, anon-rss:45673600kB

The remaining checks were then run with ``--only``, each with its own
``--out``. The checks ``rtl`` and ``mutants`` passed. LVS alone
grew past 21 GB in 17 minutes, beside a routing tile of 14 GB, and was stopped
by a watchdog at 41 GB of the machine's memory, before the kernel could stop
anything else. The routing check of the other run counted 5,584 violations at the
top (428 metal shorts, 13 cut shorts, 2,028 M2 end-of-line keep-outs); it passed
4 of its 35 items. The DRC deck had finished 36 of its 186 windows and
the levels check had not started when this pass ended, so the top has no
verdict.

Own scripts on the routed top, with sign-off's SPEF of each level:

.. list-table::
   :header-rows: 1

   * - script
     - SS
     - FF
   * - ``scripts/clock_tree_report.tcl``, tap arrivals
     - 208.1 to 209.3 ps, spread 1.2 ps
     - 127.8 to 128.7 ps, spread 1.0 ps
   * - insertion delay, clk pin to the last register
     - 623.8 ps, **over 600**
     - 392.3 ps
   * - flat skew over every ``clk`` register
     - 129.9 ps, **over 100**
     - 107.7 ps, **over 100**
   * - spine registers
     - 498.2 to 579.0 ps
     - 284.6 to 337.8 ps

The lane's own spread on its unfinished route (285.8 to 414.5 ps at SS from the
tap) sets both the insertion delay and the flat skew; the H-tree itself is
balanced to about a picosecond.

``scripts/cell_shares.py`` on the top with four lanes counts 227,129 cells
(58,997 in the spine), SLVT 14.93% of cells and hold buffers 2.89% of cell area.
``scripts/scan_shift_sim.sh`` shifted every one of the twelve chains (eight of
1,973 or 1,974 flops in the lanes, three of 2,937 or 2,938 and one of 139 in
the spine) and passed.

Flat timing
-----------

``scripts/flat_sta.tcl`` read both final netlists with sign-off's SPEF of the
top and, by ``-path``, of each lane instance, one corner a session, in sta.

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - FF
   * - worst setup
     - -740.9 ps, inside ``u_lane2``
     - -103.4 ps, inside ``u_lane0``
   * - worst hold
     - -2.8 ps, inside ``u_lane0`` (scan input)
     - -45.2 ps, inside ``u_lane0`` (scan input)
   * - hold from spine to lane
     - +82.4 ps
     - -3.2 ps, ``bank_req_wdata[12]`` into ``u_lane0``
   * - hold from lane to lane through the spine
     - no such path
     - no such path
   * - bank request into the lanes, setup and hold
     - +601.1 ps, +82.4 ps
     - +945.1 ps, -3.2 ps (``u_lane0``), -2.2 ps (``u_lane2``)
   * - bank read data into the spine, setup and hold
     - +383.9 ps, +286.4 ps
     - +523.9 ps, +188.5 ps
   * - load data into the lanes, setup and hold
     - +686.4 ps, +87.4 ps
     - +979.7 ps, +4.9 ps

Every lane output is registered in the spine before it reaches another lane, so
no path runs from lane to lane through the spine. The hold misses at the spine
edge are 2 to 3 ps, where the top's tree was balanced to the clocked lane's mean
latency (313.5 ps) and the routed lane's mean is 306.8 ps at SS.

The first attempt at flat timing ran the script in openroad, which reads no
netlist without a technology (ORD-2010), and the second stopped on 232 drivers
without parasitics: the unread instruction bits and the register banks' unused
read bits, which reach no load. The script now tells those apart from loaded
drivers, and a new bad case still fails on a loaded net cut from the SPEF.

What went unchecked
-------------------

* The lane's route is unfinished, so its setup, slew, DRC and LVS figures are
  those of a layout with shorts. No repair or ECO was run on either routed
  database.
* The top's sign-off has no verdict: LVS does not fit the machine's memory, and
  its DRC and levels checks did not finish in this pass. No top row was
  written to runs/signoff.csv.
* The three trials on the lane were judged at placement and global route only, and none was
  routed in detail.
* The SRAM views are typical only, so every figure through them is an estimate.
