Where the lane's detailed route fails
=====================================

The lane's router leaves 80,268 violations after its first pass
(runs/first_signoff.rst), and its second and third passes took off only a
quarter (runs/second_route.rst). We read the router's DRC report of that run
against the routed database with ``flow/route_map.py``, which bins the markers
over the block and by distance from the nearest M5 supply strap. The report
lists at most 10,000 markers of a kind, so it holds 45,951 of the 80,268::

    openroad -python flow/route_map.py build/flow/vpu_lane/5_1_grt.odb build/flow/vpu_lane/5_route_drc.rpt

    by kind: Short 10000, Metal Spacing 10000, Lef58EolKeepOut 10000, Lef58SpacingEndOfLine 7578,
             Recheck 5128, Lef58CutSpacingTable 2307, Cut Short 933, Corner Spacing 5
    by layer: M2 19267, M3 17223, M4 5283, V3 1692, V4 844, M5 796, V2 704, M1 142

Two causes stand out.

Via stacks under the straps
---------------------------

The lane's M5 straps stand 1.35 um apart (VDD and VSS alternating), and each
crossing with a rail of its net carries a via stack from M2 up to M5. A third of
the markers lie within 0.1 um of a strap's centre line, where an even spread would
put a seventh, and half of the M3 markers are there::

    distance (um)   count  share  uniform  M2 M3 M4 M5
     0.0-0.10     13982  30.4%   14.8%  3179 8728 1378 1
     0.1-0.20      5613  12.2%   14.8%  3102 1439 668 27
     0.2-0.30      6689  14.6%   14.8%  3148 1752 906 179
     0.3-0.40      5533  12.0%   14.8%  2919 1314 649 163
     0.4-0.50      5765  12.5%   14.8%  2860 1563 710 165
     0.5-0.60      4690  10.2%   14.8%  2281 1332 571 139
     0.6-0.67      3679   8.0%   11.1%  1778 1095 401 122

The stacks account for about 7,000 of the markers in the report, some 15%. The
rest are spread evenly across the strap pitch.

The forward network
-------------------

Per 8 um bin, the markers crowd a block of logic 16 to 56 um from the spine
edge, from the south edge to 72 um (about 1,000 a bin against 100 to 300
elsewhere). The data memory macros, north-east of it, have none. The registers
placed in that block (``3_place.odb``, bin x 16 to 56 um, y 0 to 64 um) are the
operand queues' slots (278 of 768), the hold registers of all four pipes (108 of
128), the result registers (64 of 128), the load data's old rows (64 of 64) and
the read-modify-write data (78 of 128). These are the ends of the lane's forward
network: eleven 32-bit rows (four results, four hold registers, two load rows,
the permute row) feed twelve operand selects and four register-bank write selects,
each 11-way and 32 bits wide, so 352 wires each fan out to 16 places. The
multiplier arrays and the memory interface sit outside the block and show a
third of its density.

Trial: one via column a crossing, padding and port buffers
----------------------------------------------------------

A separate checkout and build folder, from the same scan netlist:

* one via column at each rail and strap crossing instead of two
  (``add_pdn_connect -max_columns 1``), which takes one M3 track out of each
  stack;
* one site of padding on each side of every cell through global and detailed
  placement and the tree's legalization, which spreads the pins;
* a buffer at each port that meets logic (235 in the lane), since sign-off wants
  one at the 45 ``bank_rdata`` outputs.

.. list-table::
   :header-rows: 1

   * - run
     - placed WNS
     - after the tree
     - global route
   * - baseline (runs/first_signoff.rst)
     - +43.8 ps, 53%
     - -23.0 ps, 1,824 hold buffers, 55%
     - 25 extra iterations, no overflow, M3 65.6%, 552,311 um, -582.8 ps
   * - trial
     - +31.7 ps, 54%
     - -56.6 ps, 1,855 hold buffers, 56%
     - 23 extra iterations, no overflow, M3 65.9%, 570,143 um, -633.4 ps

The single via column gave M3 3.3% more capacity at global route (493,366
against 477,479 tracks), and the padding added 3.2% of wire. The router's usage
and the iterations it needed barely moved, so global route shows no relief. The
trial's detailed route was stopped at 10% of its first pass, when it and the
top's ECO route together held 42.5 GB of the machine's 47; its count was not
reached.

What this leaves
----------------

Four attempts have now missed the lane's routing at its frozen outline: the
second pass's hold and via-stack changes (86,522 to 80,268 violations), area
mapping with padding, staggered memory columns, and this one. The via stacks
account for about 15% of the markers, and this trial gave no relief at global
route (its detailed route was not run). The rest of the failure is read here as
the forward network's wire demand on four routing layers at 53% starting
utilization. A lane
that routes needs fewer forward wires, which is a change of the frozen RTL and
of the forwarding that the sequencer issues, or more area per cell than the
specification's starting utilization gives. Until one of them is decided, the
lane's routing, DRC, LVS, slack, electrical and clock items stay open with their
figures, and the hand-off goes on from the best routed database.
