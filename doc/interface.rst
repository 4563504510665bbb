Sifnos-VPU interface
====================

``vpu_top`` has a coprocessor port for the host core, a DMA port for the modem's
DMA switch, a register ring on its own clock and the test ports. Every port of
the coprocessor, DMA and ring channels is registered next to its pin. The
instruction set and its results, the response limit, the bank arbitration bound
and the minimum core reset length are given in doc/plan.rst, and this note
refers to them there.


Ports of vpu_top
----------------

.. list-table::
   :header-rows: 1
   :widths: 20 6 7 11 56

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 800 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``ring_clk``
     - in
     - 1
     -
     - ring clock, 100 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - ring reset, active low
   * - ``cp_req_valid``
     - in
     - 1
     - ``clk``
     - instruction offered
   * - ``cp_req_ready``
     - out
     - 1
     - ``clk``
     - block takes an instruction
   * - ``cp_req_instr``
     - in
     - 32
     - ``clk``
     - instruction word
   * - ``cp_req_scalar``
     - in
     - 32
     - ``clk``
     - scalar operand
   * - ``cp_rsp_valid``
     - out
     - 1
     - ``clk``
     - response offered
   * - ``cp_rsp_ready``
     - in
     - 1
     - ``clk``
     - host takes a response
   * - ``cp_rsp_data``
     - out
     - 32
     - ``clk``
     - response value
   * - ``dma_req_valid``
     - in
     - 1
     - ``clk``
     - DMA request offered
   * - ``dma_req_ready``
     - out
     - 1
     - ``clk``
     - block takes a DMA request
   * - ``dma_req_write``
     - in
     - 1
     - ``clk``
     - 1 for a write, 0 for a read
   * - ``dma_req_addr``
     - in
     - 11
     - ``clk``
     - row address, byte address bits 14:4
   * - ``dma_req_wdata``
     - in
     - 128
     - ``clk``
     - row to write
   * - ``dma_rsp_valid``
     - out
     - 1
     - ``clk``
     - read data offered
   * - ``dma_rsp_ready``
     - in
     - 1
     - ``clk``
     - DMA switch takes read data
   * - ``dma_rsp_rdata``
     - out
     - 128
     - ``clk``
     - row read
   * - ``ring_in_valid``
     - in
     - 1
     - ``ring_clk``
     - frame present on ``ring_in_data``
   * - ``ring_in_data``
     - in
     - 48
     - ``ring_clk``
     - incoming frame
   * - ``ring_in_node``
     - in
     - 5
     - static
     - this unit's node number, a strap
   * - ``ring_out_valid``
     - out
     - 1
     - ``ring_clk``
     - frame present on ``ring_out_data``
   * - ``ring_out_data``
     - out
     - 48
     - ``ring_clk``
     - outgoing frame
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 opens every clock gate and bypasses the reset synchronizers. With
       ``test_mode`` at 1 only scan shift and capture are defined.
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable
   * - ``scan_in``
     - in
     - 12
     -
     - scan chain inputs
   * - ``scan_out``
     - out
     - 12
     -
     - scan chain outputs, tied to 0 in the RTL until the flow inserts scan

In mission mode ``test_mode`` and ``scan_en`` are 0. A data output (``cp_rsp_data``,
``dma_rsp_rdata``, ``ring_out_data``) carries no meaning while its valid is 0.

Clocks
~~~~~~

``clk`` runs at up to 800 MHz and ``ring_clk`` at up to 100 MHz, with no phase or
frequency relation between them. ``clk`` must run while ``rst_n`` is low and
``ring_clk`` while either reset is low (`Core reset`_, `Ring reset`_), and a ring
reset that abandons a core-domain access sets a limit on ``clk`` (`Ring reset`_).
Outside these limits either clock may stop or run slow. A core-domain ring access
then waits for ``clk``, and is answered once ``clk`` has run long enough to serve
it.


Transfers
---------

The coprocessor and DMA channels are valid/ready channels on ``clk``. A transfer
happens at a rising edge of ``clk`` at which valid and ready are both 1. The
sender's valid must not depend on ready. A sender may change or withdraw a
request that has not been transferred, since the block acts only on transfers.
The block's ready outputs come from flops and never depend on the same cycle's
valid or data. Once the block raises ``cp_rsp_valid`` or ``dma_rsp_valid``, it
keeps valid and data stable until the transfer, unless a core reset clears valid.


Coprocessor port
----------------

Each transfer on ``cp_req`` delivers one instruction word and its scalar operand.
The block executes instructions with the results of program order, as the
instruction set in doc/plan.rst defines them, and counts every transfer in
INSTR_COUNT. ``cp_req_ready`` falls while the instruction queue is full. The
queue fills when an instruction cannot start, for example behind a barrier, a
hazard or the response limit, and ready rises again once the sequencer takes the
next instruction.

Every response-producing instruction gives exactly one transfer on ``cp_rsp``, in
program order. Responses have no fixed latency. The host sees the effect of a
vector instruction through later responses, through VBARRIER, and through DMA
reads made after a barrier's response.

Illegal instructions and out-of-range operands have these outcomes.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - input
     - outcome
   * - opcode outside the instruction set
     - dropped with no effect and no response, ILLEGAL_COUNT increments
       (saturating at 0xFFFF), INSTR_COUNT increments, later instructions
       are not affected
   * - VSETVL scalar below 8 or above 64 (unsigned)
     - VL clamped to 8 or 64, and the response is the clamped value
   * - base address bits 31:15 of the scalar
     - ignored
   * - odd byte address (``A[0]`` set)
     - ``A[0]`` ignored, the element at the even address below is used
   * - address beyond 32 KB (base plus offset, stride or index)
     - wraps modulo 32 KB
   * - VSETSTRIDE with an odd scalar
     - bit 0 cleared
   * - shift amount above 15
     - only ``op2[3:0]`` is used
   * - VACCRD shift above 39
     - 39 is used
   * - VEXT index at or above VL
     - the element is read anyway, since VEXT ignores VL and masks
   * - unused fields and bits 7:0
     - ignored


DMA port
--------

A DMA request moves one 128-bit row. Byte ``j`` of the row is in bits
``8j+7:8j`` of ``dma_req_wdata`` and ``dma_rsp_rdata``, so element ``k`` is in bits
``16k+15:16k``. Every 11-bit address is valid.

* A write is posted. It has no response and reaches memory some cycles after it
  is accepted.
* A read returns its row on ``dma_rsp``, and read data leave in request order,
  one transfer per read.
* A read is accepted only when room for its response is reserved. The block
  therefore never lets an accepted request wait for ``dma_rsp_ready``, and writes
  accepted behind an unanswered read still reach memory.
* ``dma_req_ready`` falls while the request queue is full, and also while no
  response room is free, for writes as well as reads, because it comes from a
  flop and cannot see ``dma_req_write``. The response room is an implementation
  depth of at least one, and a testbench must not depend on it.
* The wait of a DMA request for its bank is bounded as doc/plan.rst (Bank
  arbitration) states.

The order of a DMA access and a vector access to the same row is free, and
VBARRIER orders them (see `VBARRIER and DMA`_).


Register ring
-------------

The ring runs on ``ring_clk``. A master sends frames around a ring of units and
keeps at most one frame on the ring at a time.

.. list-table:: Frame
   :header-rows: 1
   :widths: 15 20 65

   * - bits
     - field
     - meaning
   * - 47:46
     - kind
     - 0 none, 1 read, 2 write, 3 response
   * - 45
     - error
     - set in a response that failed, ignored in requests
   * - 44:40
     - node
     - addressed unit, and in a response the answering unit
   * - 39:32
     - address
     - register address
   * - 31:0
     - data
     - write data, read data, or in a write response the data written

A frame with ``ring_in_valid`` 1, kind 1 or 2 and a node equal to
``ring_in_node`` is taken by this unit. Every other valid frame, responses of any
node included, is driven unchanged on ``ring_out`` one ``ring_clk`` cycle after it
was on ``ring_in``.

A taken frame is answered by a response frame with kind 3, the same node and
address, the error flag, and as data the read data, the data written, or 0 on
an error. A ring-domain access, and a core-domain access that finds the core in
reset, is answered on ``ring_out`` at most three ``ring_clk`` cycles after its
frame was on ``ring_in``. An access to any other address, and a refused write, is
answered within three ``ring_clk`` cycles as well. A core-domain access is
answered within 12 ``ring_clk`` cycles while ``clk`` runs at full speed. Frames
that meet at the unit are in `Ring frames`_.

.. list-table:: Registers
   :header-rows: 1
   :widths: 7 17 8 13 13 42

   * - addr
     - name
     - domain
     - access
     - reset
     - meaning
   * - 0x00
     - ID
     - ring
     - RO
     - 0x53565055
     - constant
   * - 0x01
     - RSCRATCH
     - ring
     - RW
     - 0
     - scratch, reset by ``ring_rst_n``
   * - 0x02
     - RSTATUS
     - ring
     - RO, W1C
     - 0
     - bit 0 core in reset (live), bit 1 OVERRUN (sticky, write 1 to clear),
       other bits read 0
   * - 0x10
     - CSTATUS
     - core
     - RO
     - 0
     - bit 0 busy, other bits read 0
   * - 0x11
     - CSCRATCH
     - core
     - RW
     - 0
     - scratch, reset by ``rst_n``
   * - 0x12
     - ILLEGAL_COUNT
     - core
     - RO
     - 0
     - illegal instructions dropped, 16 bits saturating, bits 31:16 read 0
   * - 0x13
     - INSTR_COUNT
     - core
     - RO
     - 0
     - transfers accepted on ``cp_req``, 32 bits wrapping

* A read of any other address returns data 0 with error 1.
* A write to any other address, or to ID, CSTATUS, ILLEGAL_COUNT or
  INSTR_COUNT, is dropped and answered with data 0 and error 1.
* A write to RSTATUS clears OVERRUN when bit 1 is 1 and is answered with error 0.
* RSTATUS bit 0 is the core-in-reset flag as the ring sees it. It is 1 from the
  edge at which the port enable clears until the edge at which it sets again,
  delayed by a two-flop synchronizer on ``ring_clk``.
* CSTATUS bit 0 (busy) is 1 while any accepted instruction has not finished or
  its response has not been taken, and while any accepted DMA request has not
  finished, a read counting until its data have been taken. It is 0 only when
  the block is idle with nothing left to transfer.

Ring during a core reset
~~~~~~~~~~~~~~~~~~~~~~~~

* A core-domain access that the ring takes while it sees the core-in-reset flag
  answers with data 0 and error 1, and a write is dropped.
* An access in progress when the core reset asserts answers either with the
  data read and error 0, when the ring saw the core's acknowledge before the
  flag, or with data 0 and error 1. Both are correct. A write in this case is
  done or dropped, and the reset clears CSCRATCH in either case.
* A request raised before or during the core reset is never served after it.
* The first core-domain access that the ring takes after the flag has cleared is
  served normally.
* Ring-domain registers answer normally throughout.


Where requests meet
-------------------

The tables below give the outcome wherever two requests can meet on one row,
bank, register or ring slot. Where a row says that the order is free, a
testbench must accept every outcome that the row allows. Requests that no row
lists give the results of program order.

Data memory
~~~~~~~~~~~

A bank serves one access a cycle. A store that does not write a whole row is a
read-modify-write in the bank (doc/plan.rst, Read-modify-write). It holds its
bank for two cycles, and no other access falls between its read and its write.

.. list-table:: Vector against vector
   :header-rows: 1
   :widths: 38 62

   * - case
     - outcome
   * - LS0 and LS1 request one bank in one cycle
     - one access waits a cycle, and which one is free. Results do not change.
   * - a request for a bank in the cycle after a read-modify-write was granted
       on it
     - it waits a cycle, from either LS pipe or from DMA
   * - LS0 and LS1 load the same row, in one cycle or apart
     - both get the row
   * - vector store, then vector load of an overlapping row, in any pipes
     - the load returns the stored data
   * - vector load, then vector store to an overlapping row, in any pipes
     - the load returns the old data
   * - two vector stores to one element, in any pipes
     - the later store's value remains
   * - one store writing one element twice (strided or indexed)
     - the element with the highest ``i`` wins
   * - indexed access and any store, in either order
     - program order, since an indexed access overlaps the whole memory
   * - read-modify-write and a vector access to the row
     - program order, as for any store

.. list-table:: DMA against vector and DMA
   :header-rows: 1
   :widths: 38 62

   * - case
     - outcome
   * - DMA and vector access to one bank in one cycle
     - the vector access goes first until the DMA request has waited as long as
       doc/plan.rst (Bank arbitration) allows. The DMA request then takes the
       bank's next cycle that is not the second cycle of a read-modify-write,
       and the vector access waits a cycle.
   * - two DMA requests to one row
     - they take effect in the order of acceptance, so a read after a write
       returns the written row
   * - DMA read and a vector load of the row
     - both return the row
   * - DMA write and a vector load of the row, without a barrier
     - free order. A unit-stride beat sees each row entirely old or entirely
       new. Strided and indexed loads read element by element and may see old
       and new elements of one row.
   * - DMA read and a vector store to the row, without a barrier
     - free order. Each row write, read-modify-write included, and each element
       write is seen whole or not at all.
   * - DMA write and a vector store to the row, without a barrier
     - free order. Each row write and each element write of the store falls
       before or after the DMA write, so the row ends as the DMA row with none,
       some or all of the store's writes over it. A unit-stride beat writes each
       of its rows in one access, enabled elements only.

VBARRIER and DMA
~~~~~~~~~~~~~~~~

Software orders DMA and vector accesses with VBARRIER.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - case
     - outcome
   * - DMA write accepted no later than the cycle in which VBARRIER is
       accepted on ``cp_req``
     - in memory before the barrier's response, and seen by every vector
       instruction after the barrier
   * - DMA write accepted after that cycle and before the barrier's response
     - free: it may or may not be in memory before the response, and a
       testbench must accept either
   * - vector store before a barrier, DMA read accepted after the host has
       taken the barrier's response
     - the read returns the stored data
   * - vector access on either side of a barrier, DMA read accepted before the
       host has taken the barrier's response
     - free order, as without a barrier. The barrier does not wait for DMA
       reads.
   * - VBARRIER while the DMA switch holds ``dma_rsp_ready`` low
     - the barrier completes, because accepted writes never wait for read data

Instructions and ports
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - case
     - outcome
   * - instruction reads a register or mask that an older unfinished
       instruction writes
     - it reads the older instruction's result
   * - instruction writes a register or mask that an older unfinished
       instruction writes or reads
     - it waits, so results follow program order
   * - instruction names its destination as a source
     - every element reads the old source values
   * - VSETVL or VSETSTRIDE while older instructions run
     - the older instructions keep the values that they started with
   * - two accumulator operations on one accumulator
     - program order
   * - host holds ``cp_rsp_ready`` low
     - responses wait in order. At the response limit the next
       response-producing instruction does not start, every later instruction
       waits behind it and ``cp_req_ready`` falls.
   * - DMA switch holds ``dma_rsp_ready`` low
     - read data wait in order, ``dma_req_ready`` falls once the response room
       is taken, and accepted writes still complete
   * - transfer on ``cp_req`` or ``dma_req`` and a core reset
     - see `Core reset`_

Ring and core registers
~~~~~~~~~~~~~~~~~~~~~~~

The coprocessor and DMA ports reach no ring register, and the ring reaches no
vector state. A core-domain read returns a value taken in one ``clk`` cycle
between the ``ring_clk`` edge that takes its frame and the edge that drives its
response, so a counter is never torn.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - case
     - outcome
   * - ring read of INSTR_COUNT while instructions arrive on ``cp_req``
     - counts every transfer made before the edge that took the frame and none
       made after the edge that drove the response. A transfer in between may
       be counted or not.
   * - ring read of ILLEGAL_COUNT while instructions arrive
     - counts every illegal instruction older than a response that the host
       took before the frame's edge, and none transferred after the response
       was driven
   * - ring read of CSTATUS while the block works
     - busy reads 1 if the block is busy from the frame's edge until the
       response, 0 if it is idle for all that time, and either value otherwise
   * - ring write of CSCRATCH, then a ring read of it
     - the read returns the written data, since the ring serves one access at a
       time
   * - ring access to a core-domain register during a core reset
     - see `Ring during a core reset`_
   * - core-domain access in progress when the ring resets
     - see `Ring reset`_

Ring frames
~~~~~~~~~~~

An access is in progress from its frame until its response is driven.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - case
     - outcome
   * - frame for this unit while an access is in progress
     - dropped without a response, and OVERRUN is set. Frames for other units
       are still passed.
   * - response due in a cycle in which a frame must be passed
     - the passed frame goes first and the response takes the next free cycle.
       Only a master that breaks the one-frame rule can cause this.
   * - overrun in the cycle in which a write to RSTATUS clears OVERRUN
     - OVERRUN stays set
   * - frame for this unit while a read of RSTATUS is in progress
     - the read does not show the OVERRUN that it sets


Resets
------

Each reset affects only its own clock domain. A core reset leaves the ring
running, and a ring reset leaves instructions and DMA traffic undisturbed.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - port
     - core reset (``rst_n``)
     - ring reset (``ring_rst_n``)
   * - ``cp_req_ready``
     - 0
     - not affected
   * - ``cp_rsp_valid``
     - 0, pending responses are lost
     - not affected
   * - ``dma_req_ready``
     - 0
     - not affected
   * - ``dma_rsp_valid``
     - 0, pending read data are lost
     - not affected
   * - ``ring_out_valid``
     - not affected, frames keep passing
     - 0
   * - ``ring_in_*``
     - served, core-domain accesses as in `Ring during a core reset`_
     - ignored, no frame is taken or passed
   * - ``scan_out``
     - not affected
     - not affected

Core reset
~~~~~~~~~~

``clk`` must run while ``rst_n`` is low, and ``ring_clk`` must run too so that the
ring sees the core in reset. ``rst_n`` must stay low for the minimum length given
in doc/plan.rst (Resets).

The port enable clears at the latest at the fourth ``clk`` edge after ``rst_n``
falls, and from then on ``cp_req_ready``, ``dma_req_ready``, ``cp_rsp_valid`` and
``dma_rsp_valid`` are 0. These outputs change only at ``clk`` edges. An
instruction or DMA request transferred before the port enable clears may be lost
in part or in full. Vector registers and data memory keep contents that are
undefined for software.

After ``rst_n`` rises, ``cp_req_ready`` and ``dma_req_ready`` rise together within
16 ``clk`` cycles. The reset ends in the first cycle in which they are 1, and a
transfer in that cycle is served normally with the reset values of the
programmer's model.

Ring reset
~~~~~~~~~~

``ring_clk`` must run while ``ring_rst_n`` is low, and ``ring_rst_n`` must stay low
for at least four ``ring_clk`` cycles. The reset takes effect at the latest at
the fourth ``ring_clk`` edge after ``ring_rst_n`` falls, and from then on
``ring_out_valid`` is 0 and frames are ignored. After ``ring_rst_n`` rises, frames
at the first two edges are still ignored, a frame at the third edge is either
ignored or served, and a frame at the fourth edge or later is served normally.
The ring reset clears RSCRATCH and OVERRUN.

A core-domain access in progress when the ring reset asserts is abandoned without
a response. Its write may or may not reach CSCRATCH. The next core-domain access
waits until the core has dropped the old acknowledge, so it is never answered by
it.

If a ring reset abandons a core-domain access, ``clk`` must have run at more than
twice the ``ring_clk`` frequency from that access's frame until one ``ring_clk``
cycle after ``ring_rst_n`` rises.

``ring_in_node`` must be stable whenever ``ring_rst_n`` is high.


Partition interface
-------------------

``vpu_lane`` is hardened once and placed four times. All instances have the same
port names, and ``vpu_top`` ties ``lane_id`` to each instance's number. Every
signal pin lies on the lane's spine edge, in one south-to-north order for all
four lanes. The order groups each bus by the spine unit that serves it, and the
pin script writes it down. The ``clk`` pin is the clock tap inside the outline,
and the power pins are the via-stack landing sites on the M5 straps.

Every lane input is captured by a flop next to the spine edge. Every lane output
leaves from a flop inside the lane, except ``bank_rdata``, which leaves from the
macros through the macro select. The spine registers each crossing once, at the
unit that serves it, so each crossing is one register-to-register hop. The port
budgets and the crossing timing are in doc/plan.rst.

.. list-table::
   :header-rows: 1
   :widths: 20 6 50 8 16

   * - group
     - dir
     - signals
     - count
     - lane side
   * - clock
     - in
     - ``clk``
     - 1
     - clock tap, M5 pin at the register centroid
   * - reset and test
     - in, out
     - ``rst_in`` (registered reset from the spine, active high), ``test_mode``,
       ``scan_en``, ``scan_in[1:0]``, ``scan_out[1:0]``
     - 7
     - ``rst_in`` registered, the rest test controls and chain ends
   * - lane number
     - in
     - ``lane_id[1:0]``, a strap tied at the top
     - 2
     - static
   * - bank read commands
     - in
     - per bank port ``k``: ``rd_en``, ``rd_row[4:0]``, ``rd_pipe[1:0]``,
       ``rd_slot[2:0]``, ``rd_opnd[1:0]``
     - 52
     - LC register
   * - bank write commands
     - in
     - per bank port ``k``: ``wr_en``, ``wr_src[3:0]``, ``wr_row[4:0]``
     - 40
     - LC register
   * - execute commands
     - in
     - per pipe ``p``: ``ex_valid``, ``ex_op[4:0]``, ``ex_slot[2:0]``,
       ``ex_fw1[3:0]``, ``ex_fw2[3:0]``, ``ex_vx``, ``ex_scalar[15:0]``,
       ``ex_me``, ``ex_mid[2:0]``, ``ex_md[2:0]``, ``ex_beat[2:0]``,
       ``ex_vlast[2:0]``, ``ex_merge``, and ``hold_ld``. ``hold_ld`` loads
       ``H[p]`` from ``X[p]``. ``ex_vx`` makes the second operand ``ex_scalar``
       in both elements.
     - 196
     - LC register
   * - load write control
     - in
     - per LS pipe ``q``: ``ldw_slot[2:0]``, ``ldw_merge``,
       ``ldw_me``, ``ldw_mid[2:0]``, ``ldw_beat[2:0]``, ``ldw_vlast[2:0]``
     - 28
     - LC register
   * - permute write control
     - in
     - ``pmw_slot[2:0]``, ``pmw_merge``, ``pmw_me``,
       ``pmw_mid[2:0]``, ``pmw_beat[2:0]``, ``pmw_vlast[2:0]``. ``pmw_slot``
       names a slot of MUL1's operand queue, which holds the permute row's
       old row.
     - 14
     - LC register
   * - data memory request
     - in
     - ``bank_req_valid``, ``bank_req_we``, ``bank_req_row[8:0]`` (macro and
       macro row), ``bank_req_be[7:0]`` (element enables, all ones for a plain
       write), ``bank_req_wdata[127:0]``
     - 147
     - bank controller input register
   * - data memory read
     - out
     - ``bank_rdata[127:0]``
     - 128
     - macro outputs through the registered macro select
   * - load data
     - in
     - ``ld_data0[31:0]``, ``ld_data1[31:0]`` (this lane's two elements from LS0
       and LS1)
     - 64
     - partition input register
   * - store and index data
     - out
     - ``st_data0[31:0]``, ``st_en0[1:0]``, ``st_data1[31:0]``, ``st_en1[1:0]``
       (``st_en`` marks enabled elements)
     - 68
     - output flops
   * - cross-lane source
     - out
     - ``xs_data[63:0]`` (the MUL1 beat's ``vs2`` and ``vs1`` rows),
       ``xs_en[1:0]``, ``xs_mask[1:0]`` (bits of ``m[mid]`` for VMCNT)
     - 68
     - output flops
   * - permute data
     - in
     - ``pm_data[31:0]``
     - 32
     - partition input register
   * - total
     -
     -
     - 847
     -

A source code names the row that an operand or a bank write takes. The operand
codes ``ex_fw1`` and ``ex_fw2`` use the queue slot, ``X0`` to ``X3``, ``LD0`` and
``LD1``, and the old row of a merged beat always comes from the queue slot. The
write code ``wr_src`` uses every row but the queue slot.

.. list-table::
   :header-rows: 1
   :widths: 10 40 25 25

   * - code
     - row
     - ``ex_fw1``, ``ex_fw2``
     - ``wr_src``
   * - 0
     - operand queue slot
     - yes
     - no
   * - 1 to 4
     - ``X0`` to ``X3``, result register of each pipe
     - yes
     - yes
   * - 5 to 8
     - ``H0`` to ``H3``, write hold register of each pipe
     - no
     - yes
   * - 9, 10
     - ``LD0``, ``LD1``, merged load row of LS0 and LS1
     - yes
     - yes
   * - 11
     - ``PM``, merged permute row
     - no
     - yes

The lane takes an operand code other than 1 to 4, 9 and 10 as the queue slot.
Codes 12 to 15 are never sent.

A bank read fills one operand of a queue slot, chosen by ``rd_opnd``: 0 the
first source, 1 the second source, 2 the old row, and 3 both sources from the
one row, for a beat whose two sources name the same register.

``scan_in`` and ``scan_out`` are timed in mode ``shift`` only, and ``test_mode``
and ``lane_id`` are constant in every timing mode.

Element ``e`` of the lane's pair (element number ``{lane_id, e}`` of the beat) is
enabled when its number is at most ``vlast``, the beat's last active element,
and, with ``me`` set, when its bit of mask ``m[mid]`` for this beat is set. With
``merge`` set, a disabled element keeps the register's old value. Without it,
every element of the row is written. The ``ex_``, ``ldw_`` and ``pmw_`` groups
use these fields alike.

Lane operations
~~~~~~~~~~~~~~~

A beat executes in the cycle in which its command is in the lane's command
register (LC). Its first operand ``a`` is the row that ``ex_fw1`` names, and its
second source is the row that ``ex_fw2`` names. The second operand ``b`` is the
second source, or ``ex_scalar`` in both elements when ``ex_vx`` is 1. Each
operation acts on the lane's two 16-bit elements, ``e`` = 0 and 1, on their own.
A result row goes to ``X[p]`` under the element enables and ``ex_merge``; a mask
bit (except by code 17) or an accumulator element is written only in an enabled
element. ``ex_scalar`` also carries the select pattern of code 13 and the
read-out shift of code 22. The lane does not use it otherwise: the permute
pattern stays in the spine's permute unit.

.. list-table::
   :header-rows: 1
   :widths: 8 10 12 70

   * - code
     - name
     - pipes
     - effect in element ``e``
   * - 1
     - ADD
     - any
     - ``X = a + b``, wrapping
   * - 2
     - SUB
     - any
     - ``X = a - b``, wrapping
   * - 3
     - ADDS
     - any
     - ``X = sat16(a + b)``
   * - 4
     - SUBS
     - any
     - ``X = sat16(a - b)``
   * - 5, 6, 7
     - AND, OR, XOR
     - any
     - bitwise AND, OR and XOR of ``a`` and ``b``
   * - 8, 9
     - MIN, MAX
     - any
     - signed minimum and maximum of ``a`` and ``b``
   * - 10
     - SLL
     - any
     - ``X = a << b[3:0]``
   * - 11
     - SRA
     - any
     - ``X = a >>> b[3:0]``, arithmetic
   * - 12
     - MV
     - any
     - ``X = b``
   * - 13
     - SEL
     - any
     - with ``c = ex_scalar[4*lane_id+2e+1 : 4*lane_id+2e]``, ``X`` takes
       element ``c[0]`` of the second source if ``c[1]`` is 1, else of ``a``.
       ``ex_vx`` has no effect.
   * - 14, 15, 16
     - CMPEQ, CMPLT, CMPLE
     - any
     - bit ``{ex_beat, e}`` of the lane's 16 bits of ``m[ex_md]`` is
       ``a == b``, ``a < b`` or ``a <= b``, signed
   * - 17
     - MSET
     - any
     - all 16 of the lane's bits of ``m[ex_md]`` set, whatever the enables
       and ``ex_beat``
   * - 18
     - MUL
     - MUL0, MUL1
     - ``X = sat16((a * b + 2**14) >>> 15)``, one cycle later than an ALU
       result
   * - 19
     - MULLO
     - MUL0, MUL1
     - ``X`` = low 16 bits of ``a * b``, one cycle later than an ALU result
   * - 20
     - MAC
     - MUL0, MUL1
     - the pipe's accumulator (``acc0`` in MUL0, ``acc1`` in MUL1), row
       ``ex_beat``: ``acc = sat40(acc + a * b)``, written at the end of the
       cycle after the beat executes
   * - 21
     - MACZ
     - MUL0, MUL1
     - as MAC, with ``acc = a * b`` sign-extended to 40 bits
   * - 22
     - ACCRD
     - MUL0, MUL1
     - with ``sh = min(ex_scalar[5:0], 39)``, ``X = sat16((acc + (sh > 0 ?
       2**(sh-1) : 0)) >>> sh)`` of the pipe's accumulator, row ``ex_beat``,
       one cycle later than an ALU result. It reads the row as every earlier
       MAC and MACZ of the pipe leaves it.
   * - 23
     - store beat
     - LS0, LS1
     - ``st_data`` takes ``a`` and ``st_en`` the element enables, on
       ``st_data0`` and ``st_en0`` for LS0 and ``st_data1`` and ``st_en1`` for
       LS1
   * - 24
     - index beat
     - LS0, LS1
     - as the store beat, with ``st_data`` from the second source. ``ex_vx``
       has no effect.
   * - 25
     - cross-lane source beat
     - MUL1
     - ``xs_data = {second source, a}``, ``xs_en`` takes the element enables
       and ``xs_mask`` bits ``2*ex_beat+1`` and ``2*ex_beat`` of the lane's 16
       bits of ``m[ex_mid]``, whatever ``ex_me``

``sat16`` and ``sat40`` clamp as in doc/plan.rst (Instruction word), and products
are signed 16 by 16 bit products. An ALU result (codes 1 to 13) is in ``X[p]`` in
the cycle after its beat executes. A result of codes 18, 19 and 22 is in ``X[p]``
one cycle later, and in the cycle in which it is written it takes ``X[p]`` ahead
of any beat that the pipe executes then, so the spine sends no ALU beat to the
pipe in the cycle after such a beat. Codes 14 to 17 and 20 to 25 leave ``X[p]``
undefined. The spine never sends code 0, codes 26 to 31, codes 18 to 22 outside
MUL0 and MUL1, codes 23 and 24 outside LS0 and LS1, or code 25 outside MUL1.

``st_data``, ``st_en``, ``xs_data``, ``xs_en`` and ``xs_mask`` leave from flops in
the cycle after their beat executes, and hold their values until the next beat
that loads them.

Lane reset
~~~~~~~~~~

The lane registers ``rst_in`` before use, so its reset acts in the cycle after
each cycle with ``rst_in`` high and leaves reset one cycle after the spine. One
cycle of it reaches the state in the table, whatever the lane was doing. A
command on the ports in a cycle with ``rst_in`` high, or in the first cycle with
``rst_in`` low, is lost. It may change state that the table lists as undefined,
and nothing else. From the second cycle with ``rst_in`` low the lane holds the
state below and takes commands again.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - state
     - after a lane reset
   * - masks ``m0`` to ``m7``, the lane's 16 bits of each
     - 0
   * - ``acc0`` and ``acc1``, the lane's 16 elements of each
     - 0, and no multiply-accumulate that was in flight writes them later
   * - ``st_en0``, ``st_en1``
     - 0 until the next store or index beat of LS0 or LS1
   * - ``xs_en``, ``xs_mask``
     - 0 until the next cross-lane beat
   * - ``X0`` to ``X3``, ``H0`` to ``H3``, ``LD0``, ``LD1``, ``PM``
     - undefined
   * - operand queue entries
     - undefined
   * - register bank rows and data memory rows
     - undefined, and a read-modify-write in progress may be lost
   * - ``st_data0``, ``st_data1``, ``xs_data``, ``bank_rdata``
     - undefined until a beat or a bank read loads them

The spine never uses an undefined row before loading it again. It forwards
``X[p]`` only in the cycle after a beat of pipe ``p``, forwards ``LDq`` and
writes from ``H``, ``LD`` and ``PM`` only in the cycle in which they hold a row
that it sent, and reads a queue slot only after filling it.
