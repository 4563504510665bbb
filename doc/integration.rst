Sifnos-VPU integration
======================

``vpu_top`` is a hard block of 301.536 x 295.920 um in ASAP7 for an 800 MHz
``clk``. It holds the spine and four instances of the lane partition
``vpu_lane``, which is hardened once. Every signal pin of the block is on its
south edge, at the spine's foot, where the host core abuts the west half and the
modem's DMA switch the east half. Supply enters from bumps through pins on M9.

This note gives what chip integration needs for release 1.2 of the block. The
views are built by ``make handoff`` from the release commit, tagged ``v1.2``,
whose manifest names it; see the README. Both
levels are signed off: ``signoff run`` gives SIGNOFF PASS for ``vpu_lane`` and
``vpu_top`` (runs/shift_hold.rst). The items that stay open stand in
signoff/pending, and those that touch integration are listed at the end.

The lane has 847 partition signals, an outline of 110.592 x 144.720 um, and one
abstract for every stage of the top. Both levels were last built with it from an
empty ``build/`` in runs/spine_balance.rst (RTL 3f22104), and the top's tree,
global route and detailed route again in runs/tap_estimate.rst (flow of 6027c3e),
and its global route and detailed route on that tree in runs/hold_margin.rst
(flow of fec57a7). Both levels were built again from an empty ``build/`` in
runs/scan_link_margin.rst (flow of 4aaaff3, the same tree stage), and the top's
global route and detailed route again on that build in runs/shift_hold.rst (flow
of cc9ef87); the clock table and the items at the end give the figures of that
last build. Figures that name
runs/first_signoff.rst or runs/top_eco.rst come from the earlier 866-signal lane
of 112.320 x 144.720 um and the top built with it, and were not measured again;
each is marked where it appears.


Views
-----

``make handoff`` builds both levels to GDS through their own make targets (the
lane's ``finish`` and ``views``, the top's ``finish``, both from their detailed
route) and writes the views into ``build/handoff/vpu_lane/`` and
``build/handoff/vpu_top/``. The views are not committed.
``build/handoff/manifest.txt`` names the commit and lists each view with the
SHA-256 of the final database that it was made from. Before it writes the
manifest, ``flow/handoff_manifest.py`` checks that the lane's views come from its final
database, that the top was linked with the one lane abstract, and that the top's
GDS holds the lane's GDS. It stops if either check fails.

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - view
     - files in each level's folder
     - content
   * - layout
     - ``LEVEL.gds``
     - copy of the level's ``6_final.gds``. The top's stream contains the
       lane's. The SRAM cells (fakeram_256x128, fakeregfile_32x46) are empty,
       because the kit has no layout for them.
   * - abstract
     - ``LEVEL.lef``
     - the lane's is written by ``flow/lane_abstract.py`` in ``make views``
       and is the one the top's stages and sign-off read. It holds the outline
       and every pin as placed, and obstructs M1 to M5 and V1 to V4 over the
       whole outline, with a window around each pin on the pin's layer
       (0.036 um clear on M2, 0.072 um on M4 and M5). The top's is written by
       ``write_abstract_lef -bloat_occupied_layers`` on its final database.
   * - timing
     - ``LEVEL_slow.lib``, ``_fast.lib``, ``_typical.lib``
     - ``write_timing_model`` on the final database with its extracted wires,
       one corner per OpenROAD session, in mode ``func``, from the SDC without
       its ``set_driving_cell``. The top's model times each lane by the lane's
       Liberty of the same corner.
   * - netlist
     - ``LEVEL.v``
     - copy of ``6_final.v``, without fill, decap and tap cells. The top
       instantiates ``vpu_lane`` four times.
   * - parasitics
     - ``LEVEL_slow.spef``, ``_fast.spef``, ``_typical.spef``
     - extracted from the final database, one corner per session
       (``flow/handoff_spef.tcl``)
   * - constraints
     - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - the constraint file of the mode, read on the final database with both
       corners' parasitics and written back by ``write_sdc``
       (``flow/handoff_sdc.tcl``)

The kit's extraction rules hold one model, so the three SPEF files of a level
carry the same values.

The lane's abstract depends only on its outline and pins, which are final once
placement has set the clock tap and the power landing sites. The placed, clocked
and routed lane therefore give the same file, byte for byte (runs/top_prep.rst,
on the 866-signal lane). The top is placed, clocked and routed against that file,
and the hand-off manifest (``flow/handoff_manifest.py``) stops if the top was
linked with another abstract, so the lane master inside the top is the hand-off
abstract itself. The top's tree, its global-route repair and its sign-off are timed
against the routed lane's views, so the top's tree and repair wait for the lane's
detailed route. With the globally routed lane's views in their place, the top's
hold repair read a fast clock-to-output on ``xs_data`` 12.5 ps later than the
routed lane's, and missed hold on lane-to-spine paths by 10.6 ps
(runs/lane_closure.rst).

The constraint files source ``/opt/signoff/sdc.tcl`` and give every port delay
from the register nearest the mean clock arrival (``at_mean_arrival``), which
only OpenROAD or OpenSTA can evaluate. The hand-off SDC is that resolution in plain
SDC, with no variable, loop or ``source``. Each port delay names its reference
register by ``-reference_pin``, clocks are propagated, and times are in ps as in
the Liberty. The reference pins are named in the level's own netlist, so a chip
timing run that reads the file below the chip's top must set the current instance
to the block first.

We ran the hand-off recipes with the scripts of commit a4df0bb on the databases
of runs/first_signoff.rst (lane) and runs/top_eco.rst (top), in a separate
checkout with ``make -o handoff-levels handoff THREADS=4``, which leaves the
levels as built. The run took 16 minutes and at most 2.2 GB, wrote all 22 views
and passed the manifest's checks. Each of the six SPEF files equals the finish
stage's ``6_final.spef`` byte for byte after the date line. Read in plain
``sta`` with no other script (the top's netlist, its slow SPEF, its ``func``
SDC and the lane's slow Liberty), the views give the top a worst setup slack of
-2.81 ps and a total of -7.99 ps at SS, the figures of sign-off in
runs/top_eco.rst. That run predates ``flow/lane_abstract.py`` (commit 46222aa),
so its lane abstract was the ``write_abstract_lef`` file of the routed lane, and it
has not been repeated since.


Outline and orientation
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 22 14 30 34

   * - instance
     - orientation
     - lower-left corner (um)
     - spine edge
   * - ``u_lane0``
     - MY
     - (0, 0)
     - east
   * - ``u_lane1``
     - MY
     - (0, 151.200)
     - east
   * - ``u_lane2``
     - R0
     - (190.944, 0)
     - west
   * - ``u_lane3``
     - R0
     - (190.944, 151.200)
     - west

The lane outline is 110.592 x 144.720 um (``LANE_OUTLINE`` in the Makefile). It
was frozen at commit 286b4ea as the outline that the lane's floorplan computes for
53% starting utilization from the netlist of 37,707 cells (runs/lane_floorplan.rst).
From that outline ``flow/floorplan_vpu_top.py`` computes a die of 301.536 x
295.920 um, with a spine of 80.352 um and a channel of 6.480 um between the south
and north lanes, and the corners above follow from those sizes. No top has been
built at this size yet. The top of runs/top_eco.rst has the earlier lane of
112.320 x 144.720 um, a die of 304.992 x 295.920 um and its east lanes at
x = 192.672 um (runs/outline_freeze.rst).

The plan puts the block's pin edge against the host core and the DMA switch. Its
abstract has no ``SYMMETRY`` statement, and neither has the lane's, although the
top places two lanes MY. A tool that takes a missing statement as R0 only must be
given Y symmetry for the lane.


Layers
------

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - level
     - layers owned
     - use
   * - ``vpu_lane``
     - M1 to M5
     - signals on M2 to M5, pins on M2 and M4 on the spine edge, clock tap and
       power pins on M5. No lane metal lies above M5, and the lane's abstract
       obstructs M1 to M5 over the whole outline except at its pins.
   * - ``vpu_top``
     - M1 to M7
     - signals on M2 to M7, pins on M3, M5 and M7, H-tree on M6 and M7. Over a
       lane the top routes on M6 and M7 only.
   * - power
     - M8 and M9
     - the top's mesh over the whole die, with via stacks through M7 and M6 to
       the lanes' and the spine's M5 straps. Each M5-to-M8 stack is held to six
       rows of cuts, so that its M6 pad (0.624 um) stays within M6's maximum
       width of 0.64 um. The supply pins are on M9.

The top's abstract obstructs M1 to M9 over the whole die, so the chip routes
nothing over the block.


Pins
----

Both pin orders are generated from the placed pin shapes by
``flow/handoff_pins.py`` (``make handoff-pins``) and committed as
``doc/pins_vpu_lane.txt`` and ``doc/pins_vpu_top.txt``. Each line gives the port,
its layer, its side, its position along that side and the shape's size, in the
level's unmirrored frame. The lane's file comes from the lane placed with the RTL
of commit 3f22104 (``make LEVEL=vpu_lane place``, written at commit 1ac2657), and
its spine-edge order matches ``flow/pins_vpu_lane.txt`` line for line. The top's
file comes from the final top of runs/top_eco.rst, on the earlier die.

.. list-table::
   :header-rows: 1
   :widths: 16 24 60

   * - level
     - edge
     - pins
   * - ``vpu_top``
     - south, x from 112.716 to 188.892 um (114.444 to 190.620 um on the earlier
       die)
     - 505 signal pins, 168 on M3, 168 on M5 and 169 on M7, each 0.064 x 0.5 um.
       From west to east: coprocessor request and response, the ring input,
       clocks, resets and test, the ring output, DMA request and response.
   * - ``vpu_lane``
     - spine edge (west in the lane's frame), y from 2.172 to 142.605 um
     - 846 signal pins, 423 on M2 (0.5 x 0.018 um) and 423 on M4 (0.5 x 0.024
       um), in one south-to-north order. The ``clk`` pin is inside the outline.

The top's floorplan spreads its pin list over the spine's foot, 2 um in from each
spine edge. With the narrower lanes the spine moves 1.728 um west, which is a
whole number of M3, M5 and M7 track pitches, so every top pin moves west by
exactly 1.728 um and keeps its order. The range above was computed with the pin
placement arithmetic of ``flow/floorplan_vpu_top.py``, which gives the positions
of ``doc/pins_vpu_top.txt`` back for the earlier die. It was not taken from a
built top.

The lane's order follows the data. The two elements of a lane share only their
control, so each element's data take one half of the edge, with the commands
between them. Bank read data sit at the south end and bank requests at the north
end, facing the two ends of the lane's bank channel (doc/plan.rst, Lane outline).

.. list-table::
   :header-rows: 1
   :widths: 22 62 16

   * - y (um), south to north
     - pins
     - count
   * - 2.172 to 23.265
     - bank read data, ``bank_rdata``
     - 128
   * - 23.436 to 42.435
     - element 0 (bits 15:0 of a row): ``ld_data0``, ``ld_data1``, ``pm_data``,
       ``st_data0``, ``st_data1`` bits 15:0, ``xs_data`` bits 15:0 and 47:32,
       bit 0 of ``st_en0``, ``st_en1``, ``xs_en``, ``xs_mask``
     - 116
   * - 42.684 to 98.844
     - reset, test and commands: ``rst_in``, ``lane_id``, ``test_mode``,
       ``scan_*``, ``rd_*``, ``wr_*``, ``hold_ld``, ``ex_*``, ``ldw_*``,
       ``pmw_*``
     - 339
   * - 99.135 to 118.140
     - element 1 (bits 31:16 of a row): the same buses, bits 31:16, 31:16 and
       63:48, and bit 1
     - 116
   * - 118.305 to 142.605
     - bank requests, ``bank_req_*``
     - 147

The lane's order serves both orientations. MY mirrors x only, so the west lanes
keep the same south-to-north order on their east edge, and every lane meets the
spine with the same sequence.

Two RTL changes have shrunk the partition interface since the databases of
runs/first_signoff.rst and runs/top_eco.rst, which still have 866 signals.
Commit 00902e2 removed the 16 ``ex_fwo`` ports (each pipe's forward select for
the old row of a merged beat), and commit 3f22104 removed ``ldw_valid[1:0]`` and
``pmw_valid``, which the lane never read. That leaves 847 signals
(doc/interface.rst, Partition interface). Forwarding the load rows to the
operand selects again (commit 030a680) added no port, since ``ex_fw1`` and
``ex_fw2`` keep their four bits. The top's south-edge pins keep their list.


Power
-----

The block has one supply pair, ``VDD`` and ``VSS``. The top's supply pins are the
pieces of its M9 straps under the bump pads. Pads are 16 um squares on a 50 um
pitch per rail, the rails staggered by half a pitch. On the top of
runs/first_signoff.rst each rail has 30 pads with an M9 strap under them and 90
feed points, three under each pad (``build/flow/vpu_top/bumps.txt`` from
``flow/bump_pins.py``, and the 90 pin shapes per rail in runs/first_signoff.rst).
The chip's bumps must sit on these points, since the IR figures below were
computed with the supply entering there and nowhere else.

Each lane has M1 and M2 rails and M5 straps in VDD-VSS pairs, 0.216 um wide and
1.344 um apart centre to centre. The rails stop at the macro halos, so each run
of rails across the lane (the logic, the bank channel and each macro column) gets
its own evenly spaced pairs, at most 16.2 um apart (doc/plan.rst, Lane grid).
The lane's power pins are the landing sites of the top's via stacks on these
straps, 1.6 um pieces of each strap under the top's M8 straps of its rail, every
5.4 um along the strap. The lane placed at commit 3f22104 has 10 pairs and 530
landing pins, 270 ``VDD`` and 260 ``VSS``, counted on its placed database. The
lane of runs/first_signoff.rst had a strap every 1.35 um and 2,146 landing pins
(1,080 ``VDD`` and 1,066 ``VSS``). The lane's power pins concern the lane inside
the block only.

The static drop limit of 3% per rail is split between the levels, 1.5% for the
lane from its power pins and 1.5% for the top from the bumps (doc/plan.rst,
Power).

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 36

   * - level
     - share
     - static drop
     - run
   * - ``vpu_lane``
     - 1.5%
     - 0.84% VDD, 0.74% VSS
     - the flow's ``ir`` target on the placed lane of RTL 8812209 with pairs
       at 16.2 um, runs/lane_floorplan.rst. Not a sign-off run.
   * - ``vpu_lane``, earlier grid
     - 1.5%
     - 0.44% VDD, 0.43% VSS
     - ``signoff run`` on the routed 866-signal lane, runs/first_signoff.rst
   * - ``vpu_top``
     - 1.5%
     - 0.32% VDD, 0.19% VSS
     - ``signoff run``, runs/first_signoff.rst (VDD 0.32% again after the ECO
       stage, runs/top_eco.rst), earlier die with 14-row via stacks

The sign-off drops were computed on the workload's power, 44.9 mW per lane and
194.9 mW for the block (runs/first_signoff.rst, runs/top_eco.rst), and the lane's
placement run on 31.3 mW at the typical corner. All of them rest on the SRAM
power figures (see `Estimates`_).

The top's via stacks now have six rows of cuts instead of 14, 12 cuts a level
where a full stack had 28. The flow's IR estimate on a top placed with the earlier
lane puts that at 1.68% on VDD and 0.98% on VSS, against 1.60% and 0.98% with
the old stacks (runs/top_prep.rst). The same estimate read 1.24% on the top of
runs/first_signoff.rst, where sign-off read 0.32%, so it runs high, but the top's
share has not been checked by sign-off with the new stacks.


Clock
-----

``clk`` enters on M7 on the south edge, with ``ring_clk`` beside it. A scripted
H-tree runs the trunk on M7 up the spine axis to the H centre at the die's
mid-height (y = 147.960 um), bars on M6 west and east to the x of the lane taps,
and stubs on M7 to the four taps (runs/top_route.rst). A lane's tap is its
``clk`` pin, an M5 shape of 0.096 x 0.400 um at the lane's mid-height
(y = 72.360 um in the lane's frame, so 72.360 um in the south lanes and
223.560 um in the north lanes). A fifth branch at the centre feeds the spine's own
tree.

Placement sets the tap's x at the lane's register centroid, so it moves with
every new lane. The tree script places the bars to the taps that it finds, and
the H stays symmetric about the spine axis. The first column below follows from
the tap in ``doc/pins_vpu_lane.txt`` and the die that ``flow/floorplan_vpu_top.py``
computes, and no top has been built with it. The second is the top of
runs/top_route.rst and runs/top_eco.rst.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - position (um)
     - lane placed at 3f22104
     - 866-signal lane, built
   * - tap from the lane's spine edge
     - 39.084
     - 32.124
   * - ``clk`` pin, x on the south edge
     - 149.264
     - 150.992
   * - ``ring_clk`` pin, x on the south edge
     - 149.136
     - 150.864
   * - spine axis, x
     - 150.768
     - 152.496
   * - west and east taps, x
     - 71.508 and 230.028
     - 80.196 and 224.796
   * - bar from the axis to each tap
     - 79.260
     - 72.300

The plan splits the clock budget into 210 ps from the ``clk`` pin to the lane
taps and 360 ps from a tap to the lane's latest register, with the lane's
registers within 70 ps and the taps within 5 ps, which gives 570 ps of insertion
delay and 80 ps of flat skew (doc/plan.rst, Clock budget). The lane keeps the
tree builder's own tree. On placement estimates of the lane at 3f22104 its 717
port registers lie in a band of 43.1 ps at SS, the worst 23.2 ps from the mean
(runs/lane_clock.rst).

Every figure in the next table is from the routed build of
runs/shift_hold.rst (``scripts/clock_tree_report.tcl`` on sign-off's SPEF).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - figure
     - SS
     - FF
   * - ``clk`` pin to the lane taps
     - 200.1 ps
     - 121.8 to 121.9 ps
   * - spread of the four taps
     - 0.1 ps
     - 0.1 ps
   * - lane tap to the lane's registers
     - 229.0 to 311.4 ps
     - 131.2 to 195.9 ps
   * - ``clk`` pin to the spine's registers
     - 435.6 to 479.6 ps
     - 255.8 to 285.3 ps
   * - insertion delay, ``clk`` pin to the last register
     - 511.5 ps
     - 317.8 ps
   * - skew over every ``clk`` register, flat
     - 82.4 ps
     - 64.9 ps

The specification's limits are 15 ps tap spread, 600 ps insertion delay and
100 ps flat skew; all three hold at both corners. The flat skew is the lanes'
register spread, since the spine's registers lie within the lanes' band.

The port budgets count from the mean clock arrival at the block's registers, not
from the ``clk`` pin. The spine's registers see ``clk`` 435.6 to 479.6 ps after
the pin at SS and 255.8 to 285.3 ps at FF (runs/shift_hold.rst), so the chip must either balance its neighbours' clock to
them or count the difference into the neighbours' budget.

The tree script, ``flow/htree.py``, builds the H-tree on the placed top. It
writes the tree's net names to ``$B/htree_nets.txt`` and takes ``B`` from the
environment that make exports, so it cannot run by itself and stops with a
``KeyError`` before it writes the database. ``flow/handoff_htree.sh`` runs it
outside make::

    flow/handoff_htree.sh build/flow/vpu_top/3_place.odb OUT_DIR/4_1_htree.odb [THREADS]

which is ``B=OUT_DIR openroad -python -exit flow/htree.py PLACED.odb OUT.odb``.
On the placed top of runs/top_eco.rst it printed the centre and the built taps
above and wrote a database identical byte for byte to the flow's
``4_1_htree.odb`` (``flow/handoff_htree.sh``, commit 49c7dbf). It must be given
the placed database, where the lanes' ``clk`` pins are still on the ``clk`` net.
On the final database the tree is already built and the script would build a
second tree over it.


Resets
------

``rst_n`` resets the ``clk`` domain and ``ring_rst_n`` the ``ring_clk`` domain,
each only its own. Both are active low and asynchronous, and each is released
into its domain through a two-flop synchronizer inside the block. In mode
``func`` the constraint files time each from the clock that samples it, bounded
by that clock's period, with no hold check. In mode ``shift`` the synchronizers
are bypassed, and each reset is a tester input with setup and hold checked
(Port budgets below).

* ``rst_n`` must stay low for at least 32 ``clk`` cycles and at least 40 ns, with
  ``clk`` and ``ring_clk`` running (doc/plan.rst, Resets).
* ``ring_rst_n`` must stay low for at least four ``ring_clk`` cycles, with
  ``ring_clk`` running. If a ring reset abandons a core-domain access, ``clk``
  must have run at more than twice the ``ring_clk`` frequency from that access's
  frame until one ``ring_clk`` cycle after ``ring_rst_n`` rises
  (doc/interface.rst, Ring reset).
* Outside these limits either clock may stop or run slow; a core-domain ring
  access then waits for ``clk``.
* ``ring_in_node`` must be stable whenever ``ring_rst_n`` is high.
* ``test_mode`` and ``scan_en`` are 0 in mission mode. ``test_mode`` at 1 opens
  every clock gate and bypasses both reset synchronizers, so the tester drives
  the resets directly. With ``test_mode`` at 1 only scan shift and capture are
  defined.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - port
     - core reset (``rst_n``)
     - ring reset (``ring_rst_n``)
   * - ``cp_req_ready``, ``dma_req_ready``
     - 0 from the fourth ``clk`` edge after ``rst_n`` falls at the latest. They
       rise together within 16 ``clk`` cycles after ``rst_n`` rises, and the
       first cycle with ready at 1 is served normally.
     - not affected
   * - ``cp_rsp_valid``, ``dma_rsp_valid``
     - 0 from the same edge, and pending responses and read data are lost
     - not affected
   * - ``cp_req_*``, ``dma_req_*`` inputs
     - a transfer before the port enable clears may be lost in part or in full
     - not affected
   * - ``ring_out_valid``
     - not affected, frames keep passing
     - 0 from the fourth ``ring_clk`` edge after ``ring_rst_n`` falls at the
       latest
   * - ``ring_in_*``
     - served. A core-domain access answers with data 0 and error 1 while the
       ring sees the core in reset.
     - ignored. After ``ring_rst_n`` rises, frames at the first two edges are
       ignored, a frame at the third may be, and from the fourth they are
       served.
   * - ``scan_out``
     - not affected
     - not affected

The ready and valid outputs change only at ``clk`` edges, and a data output
carries no meaning while its valid is 0. The lanes take a registered copy of the
spine's reset and leave reset behind it, before the port enable sets, so the chip
sees no lane reset at the block's ports. Vector registers and data memory keep
contents that are undefined for software (doc/interface.rst, Resets).


Port budgets
------------

``doc/port_budgets.rst`` lists every clock, port delay and exception of both
levels and both modes. It is generated from ``constraints/*.sdc`` by
``flow/handoff_budgets.py`` (``make handoff-budgets``), which stops on any
constraint that it cannot read (``make handoff-budgets-bad`` shows it fail on
``tests/cases/bad_budgets_vpu_lane_func.sdc``). Delays count from the mean clock
arrival at the block's registers. Minimum delays are 0 at the top, every top
input is driven by a BUFx2_ASAP7_75t_R and every output sees 5 fF.

.. list-table:: ``vpu_top`` in mode ``func`` (ps)
   :header-rows: 1
   :widths: 34 14 13 13 13 13

   * - interface
     - clock
     - input max
     - output max
     - period
     - neighbour
   * - coprocessor port (``cp_*``)
     - ``clk``
     - 500
     - 560
     - 1250
     - host core
   * - DMA port (``dma_*``)
     - ``clk``
     - 625
     - 625
     - 1250
     - DMA switch
   * - register ring (``ring_in_*``, ``ring_out_*``)
     - ``ring_clk``
     - 4000
     - 4000
     - 10000
     - ring
   * - scan, chains 0 to 10 and ``scan_en``
     - ``clk``
     - 500
     - 560
     - 1250
     - tester
   * - scan, chain 11
     - ``ring_clk``
     - 4000
     - 4000
     - 10000
     - tester

In mode ``func``, ``rst_n`` and ``ring_rst_n`` have an input delay of 0 and a
maximum delay of one period of their clock, with no hold check.

In mode ``shift`` the budgets above are the same and ``clk`` has a 10 ns period.
``test_mode`` passes both resets past their synchronizers, so each takes the
scan budget of its clock, with setup and hold checked: ``rst_n`` 0 to 500 ps
against ``clk``, ``ring_rst_n`` 0 to 4000 ps against ``ring_clk``. ``scan_en``
enables chain 11 too, so it also has a delay of 0 to 4000 ps against
``ring_clk``, which times its paths into the ``ring_clk`` registers. At
sign-off (runs/shift_hold.rst) the worst hold slack of these paths at FF is
+5.8 ps from ``rst_n``, +12.1 ps from ``ring_rst_n`` and +18.2 ps from
``scan_en`` into the ``ring_clk`` registers.

In both modes the register crossings between ``clk`` and ``ring_clk`` are
bounded by one ``clk`` period, with no hold check.

The lane's budget is one set for all four instances, against the lane's own mean
register arrival. Inputs arrive between 25 and 750 ps, registered outputs leave
by 625 ps (an output delay of 625 ps), and the unregistered ``bank_rdata`` by
550 ps (an output delay of 700 ps). It concerns the chip only through the
block's own timing.


Corners and derates
-------------------

.. list-table::
   :header-rows: 1
   :widths: 14 26 20 40

   * - corner
     - cells
     - signed off for
     - views
   * - slow
     - SS, 0.63 V, 100 C
     - setup
     - Liberty, SPEF, the SDC's reference pins
   * - fast
     - FF, 0.77 V, 0 C
     - hold
     - Liberty, SPEF, the SDC's reference pins
   * - typical
     - TT, 0.70 V, 25 C
     - nothing
     - Liberty, SPEF

The layout, abstract and netlist have no corner. The Liberty and SPEF views are
written once per corner, and the SDC of each mode chooses its reference pins with
the slow and fast corners loaded together.

Every corner uses the kit's one extraction model. Both levels' Liberty views
were written, and their SDC views set, with a 5% derate, early and late, on cells
and wires, and with 35 ps setup and 10 ps hold uncertainty. The lane's also
carry a 10% derate on both SRAM macros at every corner, since the macros' Liberty
is typical only. The Liberty views are written in mode ``func``, so the ``shift``
constraints are in the SDC only.


Estimates
---------

The SRAM views (fakeram_256x128 and fakeregfile_32x46) have timing at the
typical corner only and no layout. These figures rest on them and are estimates
until the macros have corner views. The measured ones are from the 866-signal
lane and the top built with it:

* every Liberty arc of the lane through a macro, of which ``bank_rdata`` is the
  one at the ports. Its clock-to-output from the lane's ``clk`` pin at the
  smallest load is 703.0 ps at SS, 584.7 ps at TT and 529.9 ps at FF (the lane's
  Liberty from ``make LEVEL=vpu_lane finish views``, runs/first_signoff.rst);
* the lane's ``bank_rdata`` budget, which counts the macro's clock-to-output of
  218 ps as 240 ps with the derate (doc/plan.rst, Timing budgets), and the flat
  margin of the bank read data into the spine, +383.9 ps setup at SS and
  +188.5 ps hold at FF (runs/first_signoff.rst);
* the lane's and the top's slack on every path through a macro, at every
  corner (runs/first_signoff.rst, runs/top_eco.rst);
* power, which takes 6 mW per fakeram_256x128 and 1.5 mW per fakeregfile_32x46
  (40.4 mW of the lane's 44.9 mW, runs/first_signoff.rst), and the IR drops
  computed from it.


Open items at hand-off
----------------------

These stand in signoff/pending, or are weaknesses found in the flow. The figures
are from the build of runs/shift_hold.rst (RTL 3f22104, lane flow of 4aaaff3,
top routed again at cc9ef87);
figures elsewhere in this document that name earlier records were not measured
again on it.

* Both levels are signed off: ``signoff run`` gives SIGNOFF PASS for
  ``vpu_lane`` (setup +8.5 ps, hold +2.6 ps) and for ``vpu_top`` (setup
  +5.6 ps at SS, hold +4.3 ps at FF, slew within its limit, IR drop 0.48% on
  VDD), recorded in runs/signoff.csv.
* Both levels route without a violation; sign-off's routing check passes.
* Flat timing with both levels' parasitics: setup +5.6 ps at SS, on the spine
  path that sign-off names, and hold +2.4 ps at FF on a path inside a lane;
  spine to lane +20.5 ps at FF.
  Hold inside a lane reads 0.2 ps worse flat than in the lane's own sign-off.
* The clock tree holds the specification's limits at SS and FF (see `Clock`_):
  tap spread 0.1 ps, insertion 511.5 ps and flat skew 82.4 ps at SS.
* DRC over every window of the GDS has not been run to an end on either level;
  sign-off's drc checks a sample of windows (README).
