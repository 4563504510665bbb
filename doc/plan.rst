Sifnos-VPU plan
===============

Sifnos-VPU is the vector DSP coprocessor of an LTE handset modem, built in ASAP7
for an 800 MHz core clock (``clk``, 1.25 ns). The host scalar core pushes 32-bit
vector instructions, each with a 32-bit scalar operand, and takes 32-bit results
back. A sequencer in a central spine splits every instruction into beats of eight
16-bit elements and sends the beats in program order to four pipes. Four lane
partitions, two on each side of the spine, each hold two elements of every pipe,
a slice of the vector register file and one bank of the data memory. The spine
holds the sequencer, address generation, bank arbitration, the load and store
crossbars, cross-lane reduction and permute, the DMA port and the register ring.

The vector organisation follows the section "This vector processor"
(Specifications and Microarchitecture) of *High-Performance and Low-Power Vector
Processor for LTE Baseband LSI*. We take from it two multiply pipes and two
load-store pipes that all accept ALU work, eight 16-bit elements per beat, vector
lengths of 8 to 64, masks as element write enables and a barrier that lets the
host wait for the vector unit. The 40-bit accumulator format and the select
operation come from the section "Vectra LX DSP engine" of *Using configurable
processor technology to build a multi-transmit vector DSP*.

.. list-table:: Levels
   :header-rows: 1
   :widths: 12 14 40 34

   * - level
     - module
     - instances
     - content
   * - top
     - ``vpu_top``
     - one
     - spine and four lanes, about 18,000 cells of its own
   * - partition
     - ``vpu_lane``
     - ``u_lane0`` west-south, ``u_lane1`` west-north, ``u_lane2`` east-south,
       ``u_lane3`` east-north
     - lane ``l`` holds elements ``2l`` and ``2l+1`` of every beat and data
       memory bank ``l``, about 27,000 cells, two fakeram_256x128 and four
       fakeregfile_32x46

The block has about 126,000 placed cells and 24 SRAM macros. The ports of
``vpu_top``, the register ring and the partition interface are specified in
doc/interface.rst.


Programmer's model
------------------

.. list-table::
   :header-rows: 1
   :widths: 18 30 16 36

   * - state
     - size
     - after core reset
     - notes
   * - ``v0`` to ``v15``
     - 64 elements of 16 bits each
     - kept, undefined for software
     - two's complement elements
   * - ``VL``
     - 8 to 64
     - 64
     - set by VSETVL
   * - ``m0`` to ``m7``
     - 64 bits each
     - all zero
     - bit ``i`` belongs to element ``i``
   * - ``acc0``, ``acc1``
     - 64 elements of 40 bits each
     - all zero
     - ``acc0`` belongs to MUL0, ``acc1`` to MUL1
   * - ``STRIDE``
     - 16 bits, signed byte stride
     - 2
     - bit 0 always 0
   * - data memory
     - 32 KB in four banks
     - kept, undefined for software
     - see `Data memory`_

An instruction covers beats 0 to ``ceil(VL/8) - 1`` of its registers. Element
``i`` is active when ``i < VL``. Elements at or beyond VL are the tail and are
never written, except by VMSET. Element ``i`` is enabled when it is active and
either the instruction's ``me`` bit is 0 or bit ``i`` of ``m[mid]`` is 1. In a
disabled element every destination (vector register, mask, accumulator, memory)
keeps its old value, and a compare under a mask writes only its enabled bits.

VL, STRIDE and the masks an instruction uses are those left by the instructions
before it in program order. A change of VL or STRIDE never affects an older
instruction.


Instruction word
----------------

.. list-table::
   :header-rows: 1
   :widths: 12 10 78

   * - bits
     - field
     - use
   * - 31:26
     - ``op``
     - opcode
   * - 25:22
     - ``vd``
     - destination register. Compares and VMSET take the destination mask
       ``md`` from bits 24:22 and ignore bit 25.
   * - 21:18
     - ``vs1``
     - first source, and the store data of a store
   * - 17:14
     - ``vs2``
     - second source, and the index vector of an indexed access
   * - 13
     - ``me``
     - 1 makes ``m[mid]`` the element write enable
   * - 12:10
     - ``mid``
     - mask used by ``me``, and the mask counted by VMCNT
   * - 9
     - ``vx``
     - 1 replaces ``vs2`` by the scalar's low 16 bits, broadcast to every element
   * - 8
     - ``a``
     - accumulator select of VMAC, VMACZ and VACCRD
   * - 7:0
     -
     - ignored

Operand 2 is ``op2[i] = vx ? scalar[15:0] : vs2[i]``. VLDX, VSTX and VPERM
ignore ``vx``. ``sat16`` clamps to [-32768, 32767] and ``sat40`` clamps to
[-2^39, 2^39 - 1]. Shifts take their amount from ``op2[3:0]``. Products are
signed 16 by 16 bit products of 32 bits. Every memory instruction takes its byte
base address from ``scalar[14:0]``. Fields that an instruction does not use are
ignored.


Instruction set
---------------

Results hold for every enabled element ``i`` unless the table says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 7 12 8 73

   * - op
     - name
     - pipe
     - result or effect
   * - 0x00
     - VSETVL
     - none
     - ``VL = clamp(scalar, 8, 64)``, with the scalar taken as unsigned. The
       response is the new VL.
   * - 0x01
     - VSETSTRIDE
     - none
     - ``STRIDE = scalar[15:0]`` with bit 0 cleared
   * - 0x02
     - VBARRIER
     - none
     - response 0, given once every older instruction has done all its
       register, mask, accumulator and memory writes and every DMA write
       accepted up to the cycle in which the barrier is accepted on
       ``cp_req`` is in memory
   * - 0x03
     - VMSET
     - any
     - all 64 bits of ``m[md]`` set, regardless of VL and ``me``
   * - 0x08
     - VADD
     - any
     - ``vd = vs1 + op2``, wrapping
   * - 0x09
     - VSUB
     - any
     - ``vd = vs1 - op2``, wrapping
   * - 0x0A
     - VADDS
     - any
     - ``vd = sat16(vs1 + op2)``
   * - 0x0B
     - VSUBS
     - any
     - ``vd = sat16(vs1 - op2)``
   * - 0x0C
     - VAND
     - any
     - bitwise AND of ``vs1`` and ``op2``
   * - 0x0D
     - VOR
     - any
     - bitwise OR of ``vs1`` and ``op2``
   * - 0x0E
     - VXOR
     - any
     - bitwise XOR of ``vs1`` and ``op2``
   * - 0x0F
     - VMIN
     - any
     - signed minimum of ``vs1`` and ``op2``
   * - 0x10
     - VMAX
     - any
     - signed maximum of ``vs1`` and ``op2``
   * - 0x11
     - VSLL
     - any
     - ``vd = vs1 << op2[3:0]``
   * - 0x12
     - VSRA
     - any
     - ``vd = vs1 >>> op2[3:0]`` (arithmetic)
   * - 0x13
     - VMV
     - any
     - ``vd = op2``
   * - 0x14
     - VSEL
     - any
     - pair select, see `Select`_
   * - 0x18
     - VCMPEQ
     - any
     - bit ``i`` of ``m[md]`` = ``(vs1 == op2)``
   * - 0x19
     - VCMPLT
     - any
     - bit ``i`` of ``m[md]`` = ``(vs1 < op2)``, signed
   * - 0x1A
     - VCMPLE
     - any
     - bit ``i`` of ``m[md]`` = ``(vs1 <= op2)``, signed
   * - 0x20
     - VMUL
     - MUL
     - ``vd = sat16((vs1 * op2 + 2**14) >>> 15)``, Q15 with rounding half up
   * - 0x21
     - VMULLO
     - MUL
     - ``vd`` = low 16 bits of ``vs1 * op2``
   * - 0x22
     - VMAC
     - MUL ``a``
     - ``acc[a][i] = sat40(acc[a][i] + vs1 * op2)``
   * - 0x23
     - VMACZ
     - MUL ``a``
     - ``acc[a][i] = vs1 * op2``, sign-extended to 40 bits
   * - 0x24
     - VACCRD
     - MUL ``a``
     - accumulator read-out, see `Accumulators`_
   * - 0x28
     - VLD
     - LS
     - ``vd[i] = mem16[base + 2*i]``
   * - 0x29
     - VLDS
     - LS
     - ``vd[i] = mem16[base + i*STRIDE]``
   * - 0x2A
     - VLDX
     - LS
     - ``vd[i] = mem16[base + 2*vs2[i]]``, index unsigned
   * - 0x2B
     - VST
     - LS
     - ``mem16[base + 2*i] = vs1[i]``
   * - 0x2C
     - VSTS
     - LS
     - ``mem16[base + i*STRIDE] = vs1[i]``
   * - 0x2D
     - VSTX
     - LS
     - ``mem16[base + 2*vs2[i]] = vs1[i]``, index unsigned
   * - 0x30
     - VREDSUM
     - MUL1
     - response = sum of the sign-extended ``vs1[i]`` over the enabled
       elements, wrapping at 32 bits, 0 when none is enabled
   * - 0x31
     - VREDMAX
     - MUL1
     - response = largest ``vs1[i]`` over the enabled elements, sign-extended,
       0xFFFF8000 when none is enabled
   * - 0x32
     - VEXT
     - MUL1
     - response = ``vs1[scalar[5:0]]`` sign-extended, regardless of VL and masks
   * - 0x33
     - VMCNT
     - MUL1
     - response = number of set bits of ``m[mid]`` below VL (``me`` ignored)
   * - 0x34
     - VPERM
     - MUL1
     - beat permute, see `Select`_
   * - other
     - illegal
     - none
     - dropped with no effect and no response, ILLEGAL_COUNT counts it

Memory addresses wrap modulo 32 KB. Indexed and strided stores that write one
element more than once keep the value of the highest ``i``.

An instruction may name its destination as a source. Every element then reads
the old source values, because beat ``b`` of every instruction reads only beat
``b`` of its sources. VPERM selects inside the beat, indexed accesses read beat
``b`` of the index vector and VEXT reads a single element, so the rule holds for
them as well.


Responses
---------

Six instructions return a response on ``cp_rsp``: VSETVL, VBARRIER, VREDSUM,
VREDMAX, VEXT and VMCNT. Responses leave in program order.

The block holds at most four responses that the host has not taken, counting
responses still being computed and those in the response buffer. A
response-producing instruction that would make a fifth does not start. Because
instructions start in program order, every later instruction waits behind it,
including those without a response, so the instruction queue fills and
``cp_req_ready`` falls. Software must keep at most four responses uncollected or
keep ``cp_rsp_ready`` high while it pushes instructions. A host that waits on
``cp_req_ready`` while it holds back four responses waits for ever.


Accumulators
------------

Each MUL pipe owns one accumulator of 64 elements, held in flops, 16 elements per
lane. An element has the Vectra LX format, a 32-bit product extended by 8 guard
bits to a 40-bit two's complement number. VMAC adds the product and saturates to
40 bits, and VMACZ starts a new sum.

VACCRD reads the accumulator back into a vector register. With
``sh = min(scalar[5:0], 39)`` it computes
``vd[i] = sat16((acc[a][i] + (sh > 0 ? 2**(sh-1) : 0)) >>> sh)``, so the
read-out rounds half up and saturates. ``vx`` is ignored.

The lane updates an accumulator row at the end of the cycle after the MAC
executes, through a one-cycle 40-bit add loop, so back-to-back MACs on one row
run at full rate. VACCRD must read the row in its second stage, because a MAC
on the same row sent one cycle earlier writes it only then. Accumulator
operations of one accumulator all run in its own pipe, in program order, so the
accumulators need no scoreboard.


Select
------

VSEL selects inside each element pair of a lane. For element ``i`` with
``p = i mod 8`` and the two-bit code ``c = scalar[2p+1:2p]``,
``vd[i] = (c[1] ? vs2 : vs1)[(i & ~1) | c[0]]``. The pair never leaves its lane,
so VSEL runs in any pipe with ALU latency. ``vx`` is ignored.

VPERM is the Vectra LX select across a whole beat, which gathers eight 16-bit
elements from two source registers. For element ``i`` of beat ``b`` with
``p = i mod 8`` and the four-bit code ``n = scalar[4p+3:4p]``,
``vd[i] = n < 8 ? vs1[8b + n] : vs2[8b + n - 8]``. The beat crosses all four
lanes, so VPERM runs in MUL1 through the spine's permute unit.


Pipes and latencies
-------------------

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - pipe
     - instructions
   * - MUL0
     - VMUL, VMULLO, accumulator operations with ``a = 0``, ALU, select,
       compare, VMSET
   * - MUL1
     - VMUL, VMULLO, accumulator operations with ``a = 1``, VREDSUM, VREDMAX,
       VEXT, VMCNT, VPERM, ALU, select, compare, VMSET
   * - LS0, LS1
     - loads, stores, ALU, select, compare, VMSET

The sequencer accepts at most one instruction a cycle and places it, in program
order, in the instruction buffer of the pipe chosen for it. Each pipe holds a
current and a next instruction. Which free pipe takes an ALU, select, compare or
VMSET instruction is an implementation choice and never changes a result.
VSETVL, VSETSTRIDE and VBARRIER take effect in the sequencer.

Latency is counted from the cycle in which the spine sends a beat to the cycle
in which it sends a dependent beat.

.. list-table::
   :header-rows: 1
   :widths: 50 15 35

   * - producer
     - latency
     - condition
   * - ALU, select, compare, VMSET
     - 1
     - forwarded from ``X[p]`` inside the lane
   * - VMUL, VMULLO, VACCRD
     - 2
     - forwarded from ``X[p]``
   * - unit-stride load
     - 4, at most 8
     - forwarded from ``LD0`` or ``LD1`` in the cycle of the load row's write,
       no data memory bank conflict, no other pipe at the dependent beat's
       register bank ports, from any bank to any lane (see `Load steps`_)
   * - VPERM
     - 7
     - read from the register bank after the permute row's write, no older
       read of the same register bank, fixed cross-lane timing (see `Lane
       pipeline`_)

A dependent beat that misses the cycle in which its source is in ``X[p]`` or in
a load row reads the row from the register bank once it is written (see
`Forward sources`_).

With a scalar multiplicand, VMAC on both MUL pipes retires two beats a cycle,
which is 16 MACs a cycle, at every accepted operand queue depth. Unit-stride
loads on both LS pipes move two rows a cycle (256 bits) whenever the two streams
use different banks in each cycle.

The testbench measures these figures at the ports. Each is the extra work over
the extra cycles between a run of N instructions and one of 2N, printed as
``FIGURE macs_per_cycle`` and ``FIGURE load_bits_per_cycle`` by the workload run.
The latency run prints ``FIGURE load_use_cycles`` (worst over every bank and
lane) and ``FIGURE alu_use_cycles``.


Scoreboard, chaining and forwarding
-----------------------------------

An instruction does not start while any of these holds:

* an older unfinished instruction writes a register or mask that it writes
  (WAW), or reads a register or mask that it writes (WAR)
* it is a memory instruction that conflicts with an older unfinished memory
  instruction (see `Memory ordering`_)
* it produces a response and four responses are outstanding
* it is VBARRIER and an older instruction or an earlier DMA write is not done

Read-after-write dependences never stop a start. The spine keeps a scoreboard
entry per vector register and beat, and per mask and beat, and beat ``b`` of a
consumer goes out as soon as beat ``b`` of its producer can be forwarded or has
been written. A mask written by a compare or VMSET is in the lane's mask flops at
the end of the cycle in which it executes, so a masked consumer chains one cycle
behind.

The spine decides every forward, bank read and bank write and sends the same
beat command to all four lanes, which run in lockstep.

Forward sources
~~~~~~~~~~~~~~~

The forward sources are the result registers ``X0`` to ``X3``, one per pipe,
and the merged load rows ``LD0`` and ``LD1``, one per LS pipe. The spine
forwards a row from ``X[p]`` in one cycle only (``c+1`` of an ALU beat, ``c+2``
of a multiply beat), and a row from ``LDq`` only in the cycle in which the lane
merges and writes it, in both cases to a beat that executes in that cycle. The
first and second operands of each pipe select between the operand queue slot,
``X0`` to ``X3``, ``LD0`` and ``LD1``. The old row of a merged beat always comes
from the operand queue. It is never waited for, because an instruction starts
only when no older instruction writes its destination, so its old rows are
already in the bank. Its read still takes a cycle of the bank's read port (see
`Bank reads`_).

The rows that a write hold register ``H[p]`` writes and the merged permute row
``PM`` reach a consumer only through the register bank. The spine marks a beat
written in the cycle in which it registers the beat's bank write command for the
lanes. The consumer's bank read is granted in the next cycle and is in the lane
command register one cycle after the write, the first cycle in which the bank
returns the new row (see `Lane pipeline`_). The consumer's beat is granted one
cycle after its read and executes in the first cycle in which the row is in its
operand queue. A consumer therefore goes out three cycles later than a forward
from the same row would have allowed. A consumer that misses its cycle in
``X[p]`` or ``LDq`` takes the same path.

We removed ``H`` and ``PM`` as forward sources because the lane did not route
at its frozen outline (runs/lane_congestion.rst). Eleven 32-bit rows fed twelve
12-way operand selects and four write selects, so 352 wires each fanned out to
16 places in a block 16 to 56 um from the spine edge, where the router left
about 1,000 markers per 8 um bin against 100 to 300 elsewhere. Now the four
``X`` rows and the two load rows (192 wires) feed eight 7-way operand selects
and the four write selects, and the five other rows (160 wires) feed only the
write selects. The lane has not yet been placed and routed with this network.

The load rows stay forward sources because the load path has no margin
without them. Read from the bank, a load's dependent beat went out at load
grant + 6 (latency run 7 against the bound of 8), the first beat of an
unaligned load took the last cycle, and at ``OPQ_DEPTH`` 2 a merged VL 64
consumer whose destination shares the row's register bank needed two reads of
one bank per beat and reached 10 (doc/design_review.rst, F2 and F3). The two
rows add 64 wires to the operand selects and bring load use back to 4.

The cost of the two removed sources in cycles is counted from the producer
beat's grant.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - source row
     - forwarded before
     - read from the bank now
     - cost
   * - ``H[p]``, ALU result whose write was held
     - producer + 2
     - producer + 5
     - 3 cycles
   * - ``H[p]``, multiply result whose write was held
     - producer + 3
     - producer + 6
     - 3 cycles
   * - ``PM``
     - VPERM + 4
     - VPERM + 7
     - 3 cycles, VPERM use 4 to 7

A consumer one cycle behind an ALU producer (two behind a multiply) still takes
the row from ``X[p]``, whether the row is then written directly or through
``H[p]``. A consumer that misses that cycle goes out at producer + 4 after an
ALU row written directly and at producer + 5 after a multiply row written
directly, as before. Because a missed cycle costs three, a beat that takes a
row from ``X[p]`` or ``LDq`` is served first at the register bank write ports,
ahead of beats that read their queue slot. Among these beats the older
instruction goes first, and the others go in pipe order. A forwarding beat can
still miss its cycle when both its direct and its hold write slot are taken by
load or permute writes already reserved or by an older forwarding beat, or when
its own pipe is held (for example behind a store beat waiting for store queue
space). Two consumers of one row whose destinations share a bank meet at the
write port in every beat, so the younger one misses its cycle and reads the bank
behind the older one.

The figures in this section assume that the consumer's read wins its register
bank's read port in its first cycle. Each cycle that it loses to another pipe's
read of the same bank adds one cycle. Reads of a beat that waits for an
unwritten source go first (see `Bank reads`_), so a consumer that has missed its
cycle can lose reads to a younger pipe as well as to an older one.

Bank reads
~~~~~~~~~~

Every consumer of a row that is not forwarded waits for a bank read, so the
order of the reads sets the use latencies. In each cycle, every register bank
is offered one read from each pipe, that of the oldest queued beat of the pipe
with a written operand to read in that bank, or else one of the beat that is
being given a queue slot. A pipe can therefore read for several beats in one
cycle when their rows lie in different banks. Between pipes, the read of a beat
that also waits for an unwritten source goes first, then the pipe with the
oldest instruction. Within a beat the first source goes first, then the second
and then the old row. A beat whose first and second sources are the same row
reads it once, into both operands (``rd_opnd`` 3).

The old row shares the read port with the sources. At ``OPQ_DEPTH`` 2 a beat
that needs two reads of one bank holds its slot for three cycles, whatever its
producer, so a consumer with two such reads in every beat runs two beats in
three. With a VL 64 producer and a mask, ``vadd v6,v1,v10`` (old row and second
source in one bank) sends its last beat at producer + 8, and ``vadd v5,v1,v9``
(all three rows in one bank) at producer + 10, behind a load as behind an ALU
producer. At depth 3 and above the slots are given early enough that every beat
of either consumer meets ``LDq``.

A merged consumer of a load whose other source is a scalar or lies in another
bank than its old row reads only its old row, in the cycle in which its slot is
given, and takes the source from ``LDq``. At ``OPQ_DEPTH`` 2 the slot for beat
``b`` of a VL 64 consumer is given in the cycle in which beat ``b-2`` leaves
it, one cycle before beat ``b`` must be granted to meet ``LDq``, so the
consumer keeps pace with the load with no cycle to spare. If one of its beats
misses the load row's cycle, that beat and every later one read the source from
the bank as well. A consumer whose destination lies in the same bank as its
source (``vd`` and ``vs1`` equal modulo 4) then needs two reads of one bank for
every beat, and behind a VL 64 load its last beat can go out as late as load
grant + 9 (10 in the latency run). At depth 3 and above the old row is read
before the source is written.


Register file and operand queues
--------------------------------

Each lane holds its two elements of every register in four banks, each a 1R1W
fakeregfile_32x46. Register ``r``, beat ``b`` is row ``2r + (b >> 2)`` of bank
``(r + b) mod 4``. The row holds the beat's two elements in bits 31:0, element
``2l`` in bits 15:0. Bits 45:32 are written as 0 and never read. A lane therefore
reads at most four rows and writes at most four rows a cycle.

A stream that stalls changes its bank phase, so bank ports are scheduled beat by
beat and not per stream. The spine keeps a reservation table of the read port
and the write port of every bank for the next eight cycles and checks it at every
beat grant. A load beat is granted its data bank only if its register write slot
is free.

Each pipe has a one-row write hold register ``H[p]`` in every lane. When a
result's bank write collides with another write, the result moves to ``H[p]`` and
is written one cycle later. ``H[p]`` is a write source only. A chained consumer
one cycle behind its producer takes the row from ``X[p]`` in the cycle before
the hold, so a collision of their writes does not delay it.

Each pipe has an operand queue of ``OPQ_DEPTH`` entries in every lane, filled by
bank reads ahead of execution. ``OPQ_DEPTH`` is a parameter of ``vpu_lane``
(accepted range 2 to 6, set to 2 as ``OPQ_DEPTH_DEFAULT`` in ``vpu_lane_pkg``). It moves the lane's size more than any other
choice, and the MAC rate holds at every accepted depth. An entry holds the first
source row, the second source row and the old destination row.

A beat with any disabled element (every beat of a masked instruction, and the
tail beat) reads the destination's old row as an extra operand, counted in the
read schedule. The old row is always read from the bank into the queue and is
never forwarded. ``X[p]``, ``H[p]``, the load rows and the permute row all hold
the merged row, so a chained consumer sees the old value in masked and tail
elements whether it takes the row from ``X[p]``, from ``LDq`` or from the bank.


Lane pipeline
-------------

Every lane input is registered at the lane's edge. The lane command register
(LC) holds a beat command in the cycle after the spine drives it, and the table
counts in LC cycles, with ``c`` the cycle in which LC holds the command. The
command encoding is given in doc/interface.rst (Lane operations).

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - operation
     - timing in the lane
   * - bank read
     - the macro reads at the end of ``c``, the row enters the operand queue at
       the end of ``c+1`` and can be used from ``c+2``
   * - bank write
     - the macro writes at the end of ``c``, a read in ``c+1`` sees the row
   * - operand select
     - the first and second operands of a beat executing in ``c`` take the
       queue slot or the row in ``X0`` to ``X3``, ``LD0`` or ``LD1`` during
       ``c``, and the old row takes the queue slot
   * - ALU, select, compare, VMSET
     - execute in ``c``, merged result in ``X[p]`` during ``c+1``, masks written
       at the end of ``c``
   * - VMUL, VMULLO, VACCRD
     - first stage in ``c``, second in ``c+1``, merged result in ``X[p]``
       during ``c+2``
   * - VMAC, VMACZ
     - product as a carry-save pair at the end of ``c``, accumulator row at
       the end of ``c+1``
   * - store and index data
     - ``st_data`` and ``st_en`` registered at the end of ``c``
   * - cross-lane source
     - ``xs_*`` registered at the end of ``c``
   * - load write
     - ``ldw_*`` in LC one cycle before the partition input register holds
       the beat, with the element enables and the old row registered at the
       end of that cycle. ``LDq`` is the 2:1 merge of ``ld_data`` and the
       registered old row in the following cycle, and a write and forward
       source in that cycle only
   * - permute write
     - ``pmw_*`` one cycle ahead of ``pm_data``, and ``PM`` merged and written
       in the same way, never forwarded

A cross-lane beat sent by the spine in cycle ``s`` executes in the lanes in
``s+1``. The spine registers ``xs_*`` at the end of ``s+2``, the cross-lane unit
registers its permute result at the end of ``s+3``, the lanes register
``pm_data`` at the end of ``s+4`` and write the permute row at the end of
``s+5``. A dependent beat reads the row in ``s+6``, and the spine sends it in
``s+7``, so it executes in ``s+8`` with the row in its operand queue. VPERM use
is therefore 7 cycles.

Load steps
~~~~~~~~~~

A load without a bank conflict takes these steps. Edge ``n`` ends cycle ``n``,
and the load beat is granted its data bank in cycle 0.

.. list-table::
   :header-rows: 1
   :widths: 10 14 76

   * - edge
     - place
     - event
   * - 0
     - spine
     - address generated, bank granted
   * - 1
     - lane ``b``
     - request registered at the partition input
   * - 2
     - lane ``b``
     - macro reads the row, read data leave the lane through the macro select
       without a register
   * - 3
     - spine
     - read data registered
   * - 3
     - spine
     - dependent beat granted, with ``LDq`` as its forward source
   * - 4
     - spine
     - crossbar and alignment registered, beat marked written and its bank
       write command registered
   * - 5
     - lane ``l``
     - load data, bank write command and dependent beat's command registered
       at the partition input
   * - 6
     - lane ``l``
     - ``LDq`` merged and written to the register bank, dependent beat
       executes on it, its result in ``X[p]``

Every crossing between spine and lane is therefore one register-to-register hop.

The dependent beat is granted three cycles after the load beat. In that cycle
the spine's write reservations hold the load row's write three cycles ahead,
in the dependent beat's execute cycle, so the spine sends the beat with
``LDq`` as its source. This holds at every accepted ``OPQ_DEPTH``, because the
dependent beat's queue slot is given before the load row arrives. The latency
run counts from the cycle in which an ALU beat in the load's place would have
been granted, one cycle before the load beat's bank grant, so it prints
``load_use_cycles`` 4.

The four cycles left within the bound of 8 cover these cases:

* The first beat of an unaligned load is built from two data memory rows and
  is written one cycle later (5 in the latency run).
* A dependent beat that misses the load row's cycle reads the row from the
  bank after its write and is granted at load grant + 6 (7 in the latency run,
  8 after an unaligned first beat). A beat misses when its write slots are
  taken, when one of its other operands or its mask beat is not ready in time,
  or when its pipe is held.
* Each cycle that such a bank read loses to another pipe's read of the same
  register bank adds one. After an unaligned first beat, one lost cycle
  exceeds the bound.

Two consumers of one VL 64 load whose destinations share a bank take the
same write slot in every beat. The older one takes ``LDq`` at load grant + 3
and the younger one reads the bank. It goes out at load grant + 6 (7 in the
latency run) when its reads and its later writes find their bank ports free,
and at load grant + 8 (9) when the older consumer's reads or writes take them,
as for ``vld v1``, then ``vsub v7,v1,v4`` and ``vadd v15,v1,#1``, both under a
mask. Such a pair is outside the bound.

A dependent beat whose first and second sources are both the loaded row
(``vmul v2,v1,v1``) takes both from ``LDq``.

Strided and indexed loads are not bounded. A beat of one reads one row per
access and serves in it the elements of that row that keep one rotation (a
contiguous run, for instance), so its time follows the addresses. The latency
run measures unit-stride loads only.


Data memory
-----------

The data memory has 32 KB in four banks, one per lane. Each bank is two
fakeram_256x128 macros, single port and without a write mask.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - mapping of the byte address ``A[14:0]``
   * - element
     - 16 bits, little-endian, at an even address (``A[0]`` is ignored)
   * - row
     - ``A[14:4]``, 128 bits, element ``k`` in bits ``16k+15:16k``
   * - bank
     - ``A[5:4]``
   * - macro in the bank
     - ``A[6]``
   * - macro row
     - ``A[14:7]``

A unit-stride access moves one row per beat. When the base is not row-aligned,
the spine keeps the previous row of a load stream and builds each beat from two
rows. Strided and indexed accesses generate eight element addresses per beat and
take one element access per bank per cycle. An implementation may serve one
element per LS pipe per cycle.

Read-modify-write
~~~~~~~~~~~~~~~~~

A store that does not write a whole row is a read-modify-write in the lane's bank
controller. This covers tail and masked beats, the edge rows of an unaligned
store and every strided or indexed element store. The controller registers the
request at edge 1, reads the row at edge 2, merges the write data by the element
enables ``bank_req_be`` and writes the row at edge 3. The bank takes no new
request at the spine edge after the grant, so a partial write holds the bank for
two cycles. No other access to the bank can fall between its read and its write.

Bank arbitration
~~~~~~~~~~~~~~~~

A bank serves one access a cycle, because each lane has one request port. The
requesters are LS0, LS1 and DMA. Vector accesses win over DMA, and the order
between LS0 and LS1 is an implementation choice. Once the oldest DMA request for
a bank has waited 16 cycles, it takes the bank's next free cycle, after a
read-modify-write in progress, and the vector access then waits as on any bank
conflict. The oldest DMA request of a bank therefore waits at most 18 cycles.

Memory ordering
~~~~~~~~~~~~~~~

Vector memory instructions give the results of program order. The sequencer
checks this once, when a memory instruction starts, against every older
unfinished memory instruction in either LS pipe. The younger one waits when the
two row ranges overlap and at least one of them is a store, which covers
load-store, store-load and store-store pairs. Loads never wait for loads.

* A unit-stride access covers the rows of bytes ``base`` to ``base + 2*VL - 1``.
* A strided access covers the rows from its first element to its last, in the
  direction of the stride. When ``|STRIDE| * (VL - 1)`` reaches 32 KB it covers
  the whole memory.
* An indexed access covers the whole memory.
* Ranges wrap modulo 32 KB. Masks and the tail never narrow a range.

A store is unfinished until its last row is written in the macro, including the
write of a read-modify-write. A load is unfinished until its last row has been
read from the macro.

Because the check takes the whole range at the start, it covers beats of the
older instruction that have not been sent yet, and a younger access in the
other LS pipe can never overtake an older one to an overlapping row. The check
may be wider than the true overlap, which costs cycles and never changes a
result.

DMA
~~~

DMA moves whole rows. A write is posted and has no response. Reads answer in
request order. DMA accesses to one row take effect in the order in which they
were accepted. The order of a DMA access and a vector access to the same row is
free, and software separates them with VBARRIER.

The DMA interface accepts a read only when it has reserved room for the read's
response. An accepted request therefore never waits for ``dma_rsp_ready``, and a
read whose response the DMA switch does not take cannot hold up a write queued
behind it. Because ``dma_req_ready`` comes from a flop and cannot see the request
on the port, it falls for both kinds of request while no response room is free.

VBARRIER
~~~~~~~~

VBARRIER starts only when every older instruction has completed and every DMA
write accepted up to the cycle in which the barrier is accepted on ``cp_req`` is
in memory. Its response follows at once. A DMA write accepted after that cycle
may or may not be in memory before the response. DMA reads are not waited for.
Since accepted DMA writes never wait for ``dma_rsp_ready``, a barrier completes
while the DMA switch holds read responses back.


Resets
------

Core reset
~~~~~~~~~~

``rst_n`` is asynchronous. It enters the ``clk`` domain through the two-flop
synchronizer ``vpu_rst_sync``, and every flop behind it has a synchronous reset,
because ASAP7 scan flops have no asynchronous one. Assertion runs in this order:

#. At the first ``clk`` edge after the synchronizer output falls, the port
   enable clears. It forces ``cp_req_ready``, ``dma_req_ready``,
   ``cp_rsp_valid`` and ``dma_rsp_valid`` to 0 from a flop.
#. One edge later the spine's synchronous reset asserts and every clock gate is
   forced open.
#. The lanes receive a registered copy of the spine reset (spine flop, lane
   input flop, lane reset).

Release runs the other way. The spine reset releases, the lanes follow through
the same registers, and the port enable sets only after the last lane reset stage
has released. Since the port enable clears from a clk flop one cycle before the
internal reset asserts, every port transfer happens while the logic behind the
port is out of reset, and no port output changes between ``clk`` edges.

A core reset clears the sequencer, instruction and operand queues, pipes, masks,
accumulators, VL, STRIDE, the DMA queues, the response buffers and the
core-domain ring registers. The vector registers and the data memory keep their
contents, which are undefined for software.

``rst_n`` must stay low for at least 32 ``clk`` cycles and at least 40 ns. The
cycle count covers the synchronizer, the reset pipeline into the lanes and the
gated groups. The time makes ``ring_clk`` see the core-in-reset flag for at least
three of its periods, which the ring crossing below depends on.

Ring reset
~~~~~~~~~~

``ring_rst_n`` resets only the ring-domain registers, through its own
synchronizer on ``ring_clk``. The core keeps running, and instructions and DMA
traffic are not disturbed.

Ring crossing
~~~~~~~~~~~~~

Accesses from the ring to the core-domain registers cross by a four-phase
handshake. The ring side holds the address and write data stable and raises a
request level, which the core side synchronizes into ``clk``. The core side does
the access, loads the read data into a hold register and raises an acknowledge
level, which the ring side synchronizes back before it samples the data and drops
the request. The core side drops the acknowledge when it sees the request low,
and the ring side answers the access once the acknowledge is low again.

A core reset must never let the ring finish a read with data that the core did not
sample, or let a stale request or acknowledge complete a later access. We keep
three rules for this.

* The core-in-reset flag is set in the ``clk`` domain from the edge at which the
  port enable clears until the edge at which it sets, and reaches the ring
  through a two-flop synchronizer. While the ring side sees it, a core-domain
  access completes at once with data 0 and error 1, and a pending request is
  withdrawn. A write is then dropped. The minimum reset length guarantees that
  the ring sees the flag, so it never waits for an acknowledge that will not come.
* The read data hold register is loaded only when the core side takes a request
  and is not cleared by the core reset. It is therefore stable whenever the ring
  side may sample it.
* After a core reset the core side takes a request only after it has seen the
  request low, so a request raised before or during the reset is never served
  late. After a ring reset the ring side starts a new access only once it sees the
  acknowledge low.

A request that a ring reset abandons stays in the core side's synchronizer, and
the core side serves it with the address, write flag and data that the ring
side's access registers hold then. A frame that reaches the unit during or after
the reset loads those registers, so doc/interface.rst (Ring reset) requires
``clk`` to run fast enough to serve the request first.

An access in progress when the core reset asserts ends in one of two ways. If the
ring side saw the acknowledge before the flag, it returns the sampled data with
error 0. Otherwise it completes on the flag with data 0 and error 1.


Scan and clock gating
---------------------

The design has full scan on both clocks, with separate chains per clock domain,
stitched by location. Scan shift runs at 100 MHz in mode ``shift``, where ``clk``
has a 10 ns period. ``ring_clk`` has a 10 ns period in every mode.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - chains
     - registers
   * - ``scan_in[2l+1:2l]``
     - lane ``l`` (``vpu_lane`` ports ``scan_in[1:0]``, ``scan_out[1:0]``)
   * - ``scan_in[10:8]``
     - spine ``clk`` registers
   * - ``scan_in[11]``
     - ``ring_clk`` registers

The RTL ties every ``scan_out`` to 0, and the flow replaces the flops and stitches
the chains. No chain ends on the first stage of a synchronizer. ``test_mode``
opens every clock gate and bypasses the reset synchronizers, so the tester drives
the resets directly; mode ``shift`` times each reset, and ``scan_en`` into the
``ring_clk`` registers, against the clock it reaches, with setup and hold. With
``test_mode`` at 1 only scan shift and capture are defined: a register that holds its value only through its clock gate then loads
in every cycle.

Clock gates are ``vpu_icg`` wrappers around ICGx1_ASAP7_75t_R, with ``SE`` driven
by ``test_mode`` or the reset force. There is one gate per pipe and per register
group that is often idle, such as the accumulators and the operand queues of each
pipe. Reset forces every gate open, so that gated groups see the synchronous
reset.


Floorplan
---------

The four lanes sit two per side of a vertical spine. The east lanes are placed R0
with their spine edge on the west, and the west lanes are mirrored (MY), so one
south-to-north pin order serves both sides. The host core and the modem's DMA
switch abut the south edge, and every wide interface of the block leaves there at
the spine's foot.

::

   north  +----------+----------+----------+
          | u_lane1  |          | u_lane3  |
          |   MY     |  spine   |   R0     |
          +----------+          +----------+   channel 10 um
          | u_lane0  |          | u_lane2  |
          |   MY     |          |   R0     |
   south  +----------+--pins----+----------+

Lane outline
~~~~~~~~~~~~

The lane's starting utilization is 53%, counted as synthesized cell area with
scan flops plus macro area, over the core area. We estimate 0.14 um2 per cell.
About a fifth of the cells are scan flops (SDFHx1 is 1.350 x 0.270 um, 0.365 um2)
and the rest average about 0.085 um2 (NAND2xp5 is 0.058 um2, FAx1 0.204 um2).

.. list-table::
   :header-rows: 1
   :widths: 45 35 20

   * - item
     - arithmetic
     - result
   * - logic cells (estimate)
     - 27,000 x 0.14 um2
     - 3,780 um2
   * - fakeram_256x128
     - 2 x 16.72 x 84.0 um
     - 2,809 um2
   * - fakeregfile_32x46
     - 4 x 6.08 x 16.8 um
     - 409 um2
   * - cells and macros
     -
     - 6,998 um2
   * - core area at 53%
     - 6,998 / 0.53
     - 13,204 um2
   * - width at height = 1.3 x width
     - sqrt(13,204 / 1.3)
     - 100.8 um
   * - height
     - 1.3 x 100.8
     - 131.0 um

We take about 100 x 130 um and fix the outline at RTL freeze from the first
synthesis, so that the starting utilization is 53% of the measured area. The
first freeze (18a7702, 112.32 x 144.72 um) did not route, and the wire count by
net class gave the reason to change the forward network. The RTL was frozen
again at 3f22104, once its lane had routed without a violation
(runs/lane_rebuild.rst), and the outline computed from that netlist is
110.592 x 144.72 um (see `Figures from runs`_). From the freeze on, an RTL change
needs a reason from a report, a review or a failing test.

Inside the lane, the macros stand in one block against the east edge, opposite
the spine edge, and the logic has the rest of the core. From the east edge in:

* the outer data memory macro, R0, pins facing west
* the bank channel, 12.96 um wide
* the inner data memory macro, mirrored (MY), pins facing east
* the four register banks in one column (6.08 x 68.6 um), R0, back to back with
  the inner macro, pins facing west

The data memory's data go only to the spine, so both of its macros face the bank
channel, where the macro select, the read-modify-write registers and the merge
are placed. Bit k of one macro's ports lies at the height of bit k of the other's,
and only the wires to the spine leave the channel: read data at its south end,
where the read ports are, and write data and the address at its north end. The
channel is open to cells. Its halos leave 8.64 um for the bank's cells, and the
276 wires to the spine run along it on M3 and M5 at about 24 wires per um. The
register banks feed the operand queues, so their pins face the datapath. The
block is 52.5 um wide and 84 um tall, centred on the lane's height. The logic
takes the 54 um between it and the spine edge and bands of 28 um above and below
it over the full width, where the bank's wires to the spine also run.

Every signal pin of the lane sits on its spine edge, on M2 and M4, in one
south-to-north order that serves the R0 and MY instances (``flow/pin_order.py``).
The partition interface has 847 signals (doc/interface.rst), and 846 of them lie
on this edge. Split over the two layers, that is one pin per 0.31 um on each,
which is 8 M2 tracks or 6 M4 tracks. The order follows the data. The lane's two
elements share only their control, so each element's data take one half of the
edge, with the commands between them.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - edge, south to north
     - pins
   * - bank read data
     - ``bank_rdata``
   * - element 0 (bits 15:0 of a row)
     - ``ld_data0``, ``ld_data1``, ``pm_data``, ``st_data0``, ``st_data1`` bits
       15:0, ``xs_data`` bits 15:0 and 47:32, bit 0 of ``st_en0``, ``st_en1``,
       ``xs_en``, ``xs_mask``
   * - reset, test and commands
     - ``rst_in``, ``lane_id``, ``test_mode``, ``scan_*``, ``rd_*``, ``wr_*``,
       ``hold_ld``, ``ex_*``, ``ldw_*``, ``pmw_*``
   * - element 1 (bits 31:16 of a row)
     - the same buses, bits 31:16, 31:16 and 63:48, and bit 1
   * - bank requests
     - ``bank_req_*``

The lane's ``clk`` pin is the clock tap and its power pins are via-stack landing
sites, both inside the outline (see `Clock tree`_ and `Power`_).

Spine and die
~~~~~~~~~~~~~

The spine is sized by the wires that run north-south past the south lane pair,
which is where the count is highest. The sequencer, crossbars and cross-lane unit
sit at mid-height, equally far from the four lanes, and the coprocessor, DMA,
ring and scan interfaces sit at the spine's foot.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - wires past the south lane pair
     - count
   * - lane commands, broadcast once to both lanes
     - 349
   * - per-lane data buses, two lanes of 507
     - 1,014
   * - coprocessor and DMA buses from the foot to mid-height
     - 372
   * - resets, lane test and scan, status to the ring, about
     - 35
   * - total
     - about 1,800

The vertical layers give these tracks per um at the share that we leave to
through wires. M3 also serves the spine's own cells, M5 loses tracks to power
straps and M7 to the clock trunk and the power via stacks.

.. list-table::
   :header-rows: 1
   :widths: 15 20 25 40

   * - layer
     - pitch
     - share
     - wires per um
   * - M3
     - 0.036 um
     - 25%
     - 6.9
   * - M5
     - 0.048 um
     - 50%
     - 10.4
   * - M7
     - 0.064 um
     - 50%
     - 7.8
   * - total
     -
     -
     - 25.1

The wires need 1,800 / 25.1 = 72 um, and we make the spine about 80 um wide. If
global routing of the first placed top still overflows, the foot buses run north
on M7 over the lanes' spine-side strips, on tracks that the floorplan script
reserves, since the lanes use no metal above M5. The spine's own cells (about
2,520 um2 at 0.14 um2 each) take only 12% of its 80 x 270 um, so the spine is
bound by wires and not by cells.

The die is 100 + 80 + 100 = 280 um wide and 130 + 10 + 130 = 270 um high, with a
10 um channel between the south and north lanes of each side. On the south edge,
within the spine's width, the coprocessor pins take the west half, where the host
core abuts, the DMA pins the east half, and ``clk``, ``ring_clk`` and the resets
the middle, on M3, M5 and M7.


Clock tree
----------

``clk`` is distributed by a scripted H-tree on M6 and M7. The trunk runs on M7
from the ``clk`` pin in the middle of the south edge up the spine axis to the
die's mid-height. There an M6 bar runs west and east along the channels to the
tap x of the lanes, and M7 stubs run north and south to the four taps. Each lane's
``clk`` pin is its tap, an M5 pin at the lane's mid-height and at the x of its
register centroid. Mirroring keeps the H symmetric, so all four taps see the same
wire. A fifth branch at the H centre feeds the spine's own tree.

With the die origin at the south-west corner, the pin is at (140, 0), the H
centre at (140, 135) and the taps at y = 65 and y = 205. The trunk is 135 um, each
bar is 40 um plus the tap's distance from the spine edge (about 30 um, taken from
the placed lane), and each stub is 70 um, so every tap is about 275 um of wire
from the pin. Buffers stand only in the spine and in the channels, since the top
places no cells over a lane, and each stub is driven from the end of its bar.

The tree builder then builds the spine's tree from its branch, and each lane's
tree from its tap. The lanes' SRAM clock pins hang on the register tree (see
`Lane tree and port registers`_).

The spine's registers must be clocked at the tap arrival plus the routed lane's
mean register latency, since the lanes' port budgets count from that mean. The
tree builder builds each clock gate's tree on its own and does not balance the
gated branches against the free one, so the flow balances them by group
(``flow/cts.tcl``): the registers behind one clock gate form a group, and those
with only buffers between them and the spine's root form the free group. Delay
buffers go in front of the spine's root until its latest group is within 10 ps
of the target, then in front of each earlier group's gate (or of the free
tree's roots), one a round, until every group's mean is within 10 ps of it.
Balanced as a whole, the spine's registers had spread over 162.6 ps at SS on the
routed top (runs/clock_feeds.rst); balanced by group they lie within 480.2 to
514.1 ps at the tree stage, against a target of 503.4 ps
(runs/spine_balance.rst).

Clock budget
~~~~~~~~~~~~

Insertion delay and flat skew are judged on late arrivals from the ``clk`` pin
with extracted wires, at SS and at FF. We split them between the H-tree, the
lane's tree and the spine's tree as below. The measured column is the routed top
of runs/scan_link_margin.rst with its routed lane (``scripts/clock_tree_report.tcl``
on sign-off's SPEF).

.. list-table::
   :header-rows: 1
   :widths: 40 22 38

   * - segment
     - budget, SS and FF
     - measured, SS (FF)
   * - pin to lane taps (H-tree)
     - 210 ps
     - 199.5 to 199.7 ps (121.5 to 121.7 ps)
   * - spread of the four tap arrivals
     - 5 ps
     - 0.2 ps (0.2 ps)
   * - lane tap to its latest register
     - 360 ps
     - 311.4 ps (195.9 ps)
   * - spread of the lane's registers
     - 70 ps, centred on their mean
     - 82.4 ps (64.7 ps)
   * - spine registers
     - tap plus the lane's mean, within 35 ps
     - 435.5 to 480.7 ps (255.5 to 285.4 ps)
   * - insertion delay, pin to the last register
     - 570 ps (limit 600 ps)
     - 511.1 ps (317.6 ps)
   * - skew over all ``clk`` registers, flat
     - 80 ps (limit 100 ps)
     - 82.5 ps (64.9 ps)

* Insertion is the H-tree plus the lane's latest register, 210 + 360 = 570 ps,
  which leaves 30 ps for extraction and route detours.
* The lane's registers are kept within 35 ps of their mean and the spine's within
  35 ps of the same latency, so with the taps within 5 ps the flat skew is at
  most 75 ps, 25 ps under the limit.
* FF gets the same figures. Its latencies are about 0.6 of SS.

On the routed build three rows are over their budget and inside the limits: the
lane's registers spread over 82.4 ps at SS against 70; the spine's registers lie
-19.8 to +25.4 ps from the tap arrival plus the routed lane's mean latency
(199.6 + 255.7 ps) against 35; and the flat skew is 82.5 ps against 80 (limit
100). The spine's registers lie within the lanes' band, so the flat skew is the
lanes' spread with the taps' (82.5 ps at SS, 64.9 ps at FF), and the insertion
delay is the latest lane register (511.1 ps against 600). The spine is aimed at its root's
arrival plus the H-tree's delay from the root to the taps, estimated on M6 and
M7, plus the lane's latency (runs/tap_estimate.rst); with the H-tree's extracted
RC per um the spine moved by about 1 ps, and that trial was taken back
(runs/hold_margin.rst). On
placement estimates the lane's tree reads 230.1 to 291.2 ps at SS (61.1 ps of
spread, runs/lane_clock.rst); routed, its clock nets on M4 and M5, it reads 229.0
to 311.4 ps. In the build before the spine was balanced as a whole and its
registers spread from 422.8 to 585.4 ps, which set the flat skew at 162.6 ps
(runs/clock_feeds.rst); balanced by clock gate group they spread over 45.1 ps
(runs/spine_balance.rst).

Lane tree and port registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The lane's port budgets count from the mean clock arrival of its registers
(`Timing budgets`_), so the registers at its ports must sit at a known place
against that mean at every corner. Sign-off holds every port register within
62.5 ps (5% of the period) of the mean. The tree builder's own tree keeps them
there: on placement estimates (RTL 3f22104) the 717 port registers lie in a band
of 43.1 ps at SS and 30.9 ps at FF, the worst 21.6 ps from the mean
(runs/lane_clock.rst).

We also tried trees of their own for the registers behind the inputs, hung on a
ladder of buffers at the spine edge 35 ps ahead of the mean, with the output
registers' gates 10 ps ahead. They moved the input registers as planned but did
not narrow the band (49.6 ps at SS), took only 2% off the hold cells and cost
about 7 ps of setup, so the flow keeps the builder's tree. The lane's global
route then read -109.3 ps with these trees and -102.0 ps with the builder's, on
the bank read-data outputs, which global route now repairs
(runs/lane_rebuild.rst).

Hold at FF on a pin next to its register explains the hold cells behind the
inputs. The
input may change 25 ps after the reference register's early arrival, and the
pin adds about 2 ps (the BUFx2 driver model into a short wire). Against it stand
the capture register's late arrival, 10 ps of hold uncertainty and up to 5.5 ps
of hold time (SDFHx1, falling data). The 5% derates set the early and late
latencies of a register at the mean about 23 ps apart (at a mean of about
175 ps), with no common path to credit. A register clocked at the mean therefore
misses hold by about 11.5 ps, and one clocked 17 ps or more ahead of the mean at
FF (about 35 ps at SS) needs no hold cell at the flow's 5 ps margin. Output
registers need no lead for hold, since their clock-to-output (about 30 ps at FF)
covers the derates. The band is kept near the mean for sign-off's 62.5 ps rather
than at the lead that would clear every input's hold, so the inputs take their
hold cells.

At the spine crossings the same sum holds in flat timing: the spine
flop's own clock-to-output (at least 25 ps at FF into its smallest load) stands
in for the minimum input delay, the spine wire adds to it, and the H-tree's
share of the derates is credited because launch and capture share it. A spine
register that drives a lane input must be clocked no earlier than the tap plus
the lane's mean, and any lead it has comes off the lane's hold margin.

``ring_clk`` drives only the ring slave at the spine's foot and has a small tree
of its own.


Power
-----

Each lane has M1 and M2 rails and vertical M5 straps in VDD-VSS pairs, which
also cross the macros' M4 power stripes. The lane's power pins are the landing
sites of the top's via stacks on those straps, not whole straps, so that the drop
along M5 between stacks is counted in the lane's own analysis. No lane metal lies
above M5.

The top has an M8 and M9 mesh over the whole die, with via stacks through M7 and
M6 down to the lanes' M5 straps and to the spine's own M5 straps. Signals use M1
to M7.

For IR analysis the supply enters through bump pads of 16 um on a 50 um pitch per
rail, staggered between the rails, about 25 pads per rail on this die. Each pad is
fed at the M9 strap points under it, never at one point and never at every strap.
The M9 pitch is chosen so that at least two straps of each rail pass under every
pad.

The static drop limit of 3% per rail is split between the levels, because their
drops add. A lane may lose 1.5% from its power pins, and the top 1.5% from the
bumps. The split was 1.0% and 2.0% until sign-off measured 0.44% in the lane and
0.32% at the top (runs/first_signoff.rst, runs/top_eco.rst). The lane, with M5 as
its top layer, is where straps and via stacks cost routing tracks, so the margin
goes to the lane. The analysis takes 6 mW per fakeram_256x128 and 1.5 mW per
fakeregfile_32x46, which is 18 mW per lane and 72 mW for the die, or 0.95 W/mm2
from the macros alone over 280 x 270 um. The logic's share comes from the activity
of the testbench's workload run. The top grid is checked by an IR run on the first
placed top before the mesh is fixed.

Lane grid
~~~~~~~~~

Every crossing of an M5 strap with a rail of its own net carries an M2-to-M5 via
stack, and each stack takes M3 and M4 tracks beside its cuts. The pitch of the
pairs therefore sets both the rail drop and the tracks lost to power. We size it
from the lane's IR run on its placement (typical corner, 0.7 V, RTL 18a7702).

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - quantity
     - value
   * - lane power, of which the macros
     - 35.0 mW, 18 mW
   * - logic current
     - 17.0 mW / 0.7 V = 24 mA
   * - placed logic (5,190 um2 of cells at the placer's density of 0.62)
     - about 8,400 um2
   * - mean current density J
     - 2.9 uA/um2
   * - rail resistance r, M1 and M2 stitched (70.4 and 46.2 ohm/um)
     - 27.9 ohm/um
   * - rail current at the mean, 0.54 um of rows per rail
     - 0.54 J = 1.6 uA/um
   * - drop midway between pairs P apart
     - i r P\ :sup:`2` / 8

The hottest rows draw about 2.5 times the mean, so i = 3.9 uA/um there. That
figure and the fixed part of the drop (via stacks, straps and the register bank
connections, 3.1 mV) come from IR runs at three pitches on one placement
(runs/lane_floorplan.rst: 4.7, 5.2 and 6.7 mV worst at 10.8, 13.5 and 16.2 um).
For about 1.0% (7 mV), which leaves a third of the lane's 1.5%, the rails may
drop 4 mV, and P = sqrt(8 x 4 mV / (i r)) = 17 um. We take 16.2 um.

The rails stop at the macro halos, so the pairs are laid out per run of rails
across the lane: the logic between the spine edge and the macros, the bank
channel, and each macro column, which needs a pair of its own for its M4
stripes. A run w wide gets ceil(w / 16.2 um) pairs, evenly spaced, so that no
rail end lies more than half a pitch beyond a pair (``flow/pdn_vpu_lane.py``).
The two straps of a pair are 0.216 um wide and 1.344 um apart, on M5 tracks.
Each stack has two cut columns (23 ohm), which holds a hot row's stack to 1.5 mV
at 63 uA.


Timing budgets
--------------

Sign-off uses SS at 0.63 V and 100 C with maximum RC for setup, and FF with
minimum RC for hold, with 5% derate early and late, 35 ps setup uncertainty and
10 ps hold uncertainty. Timing is closed flat across both levels with extracted
parasitics, including hold from spine to lane and from lane to lane through the
spine. Hold buffers stay under 10% of cell area, and SLVT cells at most 28% of all
cells.

Every top port is registered next to its pin. Port delays are given from the mean
clock arrival at the registers, so they do not move with the tree.

.. list-table:: Top ports in mode ``func``
   :header-rows: 1
   :widths: 28 18 18 36

   * - ports
     - input delay
     - output delay
     - clock
   * - ``cp_*``
     - 500 ps
     - 560 ps
     - ``clk``
   * - ``dma_*``
     - 625 ps
     - 625 ps
     - ``clk``
   * - ``ring_in*``, ``ring_out*``
     - 4 ns
     - 4 ns
     - ``ring_clk``

Minimum delays are 0. Inputs are driven by BUFx2_ASAP7_75t_R and outputs see
5 fF.

The lane's ports are budgeted once, for all four instances. Inputs may arrive up
to 60% of the period after the clock (750 ps), and outputs must be at the pin by
50% of the period (625 ps). The minimum input delay is 25 ps, the fastest
clock-to-output of a spine flop into its smallest load at FF (26 ps for DFFHQNx1
and SDFHx1) with no wire, so each lane holds its own hold margin and the top
needs no fix for a single instance. How the lane's registers are clocked for it is
given in `Lane tree and port registers`_.

``bank_rdata`` is the one lane output that leaves without a register. Its path is
the macro's clock-to-output of 218 ps (typical view only, 240 ps with the 10%
derate that we apply to both macros at every corner), the macro select and up
to about 85 um of wire to the spine edge. Like every figure that rests on the
typical-only SRAM timing, the margin on this path is an estimate until flat
timing of the routed top.


Size by unit
------------

We planned about 27,000 cells a lane and 18,000 for the top's own logic.
Synthesis gave 40,344 and 57,118 cells before the forward-source change, and gives
37,947 and 56,491 on the RTL of commit 58708bc, so we now plan with about 38,000
cells a lane and 56,500 for the top's own logic. The macros are not counted: two
fakeram_256x128 and four fakeregfile_32x46 a lane, and the four lanes at the top.

The tables are printed by ``flow/unit_cells.py`` from each level's
``1_synth.odb`` (``make LEVEL=vpu_lane RTL_REV=58708bc B=build/flow/rtl_58708bc/vpu_lane
synth``, then ``openroad -python flow/unit_cells.py
build/flow/rtl_58708bc/vpu_lane/1_synth.odb 'g_pipe[].u_pipe.g_mul'``, and the
same for ``vpu_top`` without the split).
Registers keep their instance path through synthesis. A logic cell loses it and
is counted with the unit whose registers it feeds, so the operand selection in
front of the multiplier counts with the multiplier.

.. list-table:: vpu_lane, synthesized cells by unit
   :header-rows: 1

   * - unit
     - cells
     - cell area (um2)
     - registers
     - share of cells
   * - ``g_pipe[].u_pipe``
     - 16,231
     - 1,737.4
     - 403
     - 42.8%
   * - ``g_pipe[].u_pipe.g_mul``
     - 13,662
     - 1,745.0
     - 1,818
     - 36.0%
   * - ``g_pipe[].u_opq``
     - 3,080
     - 501.0
     - 792
     - 8.1%
   * - ``u_mask``
     - 1,786
     - 211.8
     - 129
     - 4.7%
   * - ``u_bankctl``
     - 1,053
     - 118.2
     - 148
     - 2.8%
   * - ``g_load[]``
     - 710
     - 80.9
     - 68
     - 1.9%
   * - vpu_lane (own)
     - 1,425
     - 254.8
     - 642
     - 3.8%
   * - all
     - 37,947
     - 4,649.1
     - 4,000
     - 100%

.. list-table:: vpu_top, synthesized cells by unit
   :header-rows: 1

   * - unit
     - cells
     - cell area (um2)
     - registers
     - share of cells
   * - ``u_mem``
     - 24,054
     - 2,988.5
     - 3,640
     - 42.6%
   * - ``u_seq``
     - 19,605
     - 2,386.2
     - 2,436
     - 34.7%
   * - ``u_xlane``
     - 5,354
     - 709.0
     - 759
     - 9.5%
   * - ``u_dma_if``
     - 3,932
     - 571.4
     - 1,115
     - 7.0%
   * - ``u_cp_if``
     - 1,093
     - 171.7
     - 379
     - 1.9%
   * - ``u_ring``
     - 697
     - 87.8
     - 135
     - 1.2%
   * - ``u_ring_core``
     - 610
     - 78.6
     - 117
     - 1.1%
   * - ``u_reset``
     - 25
     - 4.1
     - 11
     - 0.0%
   * - vpu_top (own)
     - 1,121
     - 166.0
     - 362
     - 2.0%
   * - all
     - 56,491
     - 7,163.2
     - 8,954
     - 100%

The estimate priced a cell at 0.14 um2 and was low on the number of cells, not on
their size: a synthesized cell averages 0.123 um2 in the lane and 0.127 um2 at
the top. In the lane, the four pipes hold 79% of the cells, and the multipliers
with their operand selection 36% of them and 1,818 of the 4,000 registers. At the
top, the memory unit and the sequencer hold 77% of the cells, with 3,640 and
2,436 registers. An area-oriented mapping took the lane only to 36,494 cells
(runs/first_signoff.rst), so the mapping does not explain the gap.


Figures from runs
-----------------

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - figure
     - value
   * - cells per lane, synthesis at ``OPQ_DEPTH`` 2, 4, 6 (runs/opq_depth.rst)
     - 37,317, 42,475, 44,812
   * - cells of the top's own logic, synthesis (runs/top_place.rst)
     - 57,123
   * - ``OPQ_DEPTH`` chosen
     - 2, the depth nearest the planned lane size
   * - lane outline, first placement (runs/lane_place.rst)
     - 110.59 x 144.72 um
   * - die, first placement (runs/top_place.rst)
     - 301.54 x 295.92 um
   * - RTL freeze commit
     - 18a7702
   * - lane outline at freeze (runs/outline_freeze.rst)
     - 112.32 x 144.72 um, 16,255 um2, 52.9% starting utilization
   * - die outline at freeze (runs/outline_freeze.rst)
     - 304.992 x 295.920 um, 90,253 um2, spine 80.352 um, channel 6.48 um
   * - second RTL freeze commit (runs/lane_rebuild.rst)
     - 3f22104
   * - lane outline at the second freeze (runs/lane_floorplan.rst)
     - 110.592 x 144.72 um, 16,005 um2, 52.2% starting utilization, 37,707 cells
   * - die outline around it, placed top at c3ee3f1 (runs/runs.rst)
     - 301.536 x 295.920 um, 89,230 um2, spine 80.352 um, channel 6.48 um
