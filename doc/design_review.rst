Sifnos-VPU design review
========================

Each row is a fault that a reading of the plan showed with a concrete case
before design work. The fix is part of doc/plan.rst and doc/interface.rst. Rows
R1 to R13 come from the first reading, and rows S1 to S5 from a second reading
of the revised plan. Every bench run named below passes at commit 5b439cb
(``signoff run signoff/vpu_top.toml --only lock,design,bench``); the flow runs
are those of the first placed top and lane in runs/.

Rows F1 to F5 come from a reading of the forward-source change (doc/plan.rst,
Forward sources and Bank reads). Their bench runs are those of commit 8812209
(``signoff run signoff/vpu_top.toml --only lock,design,bench``), which builds
``OPQ_DEPTH`` 2. Runs at depths 3 to 6 are scratch builds of the same bench with
the package default changed, which are not committed. F2 and F3 are closed by
forwarding the load rows again, and their runs are those of the commit named in
the row.

Rows L1 and L2 come from a reading of the load-row forward (doc/plan.rst,
Forward sources, Bank reads and Load steps). Their bench runs, and those of F2
and F3, pass at commit c3ee3f1 with the latency and chain runs of a431c28
(``signoff run signoff/vpu_top.toml --only lock,design,bench``, ``OPQ_DEPTH``
2). Grant-level figures come from a scratch build of the same RTL that prints
every grant, which is not committed.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - no.
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - R1
     - ``vst v1`` on LS0 and ``vld v2`` of the same row on LS1 one cycle later.
       The load reads the row at edge 3, before the store writes it, so every
       beat returns old data.
     - high
     - First fixed by tracking store beats already sent, then replaced by the
       row-range check at instruction start of S1.
     - bench run ``test=order``, store then load of one row on every
       LS pipe pairing at VL 8 and 64
   * - R2
     - ``vadd v3,v1,v2`` on MUL0 and a chained ``vadd v4,v3,v5`` on LS0 one
       cycle later write the same register bank at every edge, and delaying the
       consumer makes the ALU forward two cycles.
     - high
     - A one-row write hold register per pipe in every lane delays the colliding
       write by one cycle and is also a forward source.
     - bench run ``test=chain``, chained ALU pairs with destinations
       ``r+1`` to ``r+3``, ``alu_use_cycles`` for each
   * - R3
     - Two load streams start in different bank phases. One stalls a cycle
       behind a read-modify-write, and from then on both write the same
       register bank at every edge, so writes are lost.
     - high
     - The spine reserves every bank's read and write port for the next eight
       cycles and checks the table at every beat grant. A load is granted its
       data bank only with a free write slot.
     - bench run ``test=streams``, two load streams with a forced
       mid-stream conflict from a partial store or a DMA access
   * - R4
     - ``vld v2``, a chained compare into ``m1`` from ``v2``, and a ``vadd``
       under ``m1`` on another pipe. The ``vadd`` reads ``m1`` before the
       compare has written it.
     - high
     - Masks are scoreboarded per mask and beat and take part in chaining.
     - bench run ``test=chain``, mask producer chained to a masked
       consumer on another pipe with a stall in the producer's source
   * - R5
     - LS0 at 0x000 and LS1 at 0x040 both reach bank 0 in one cycle, on
       different macros, but the lane has one request port.
     - medium
     - A bank serves one access a cycle.
     - bench runs ``test=latency`` (same-bank, different-macro pairs)
       and ``test=workload`` (256 bits a cycle)
   * - R6
     - ``rst_n`` falls mid-cycle with ``cp_req_ready`` at 1. The host's transfer
       completes at the next edge, which also clears the logic behind the port.
     - high
     - A port enable clears ahead of the internal reset and sets after the last
       lane reset stage. S2 changed how it clears.
     - bench run ``test=reset_core``, resets at random phases in
       mid-traffic and an access in the first cycle after each
   * - R7
     - The accumulator clock gate of an idle MUL1 stays closed through reset,
       so the first MAC after reset adds to the old value. Masks fail the same
       way.
     - high
     - Reset forces every clock gate open, and the minimum reset length covers
       the lane reset pipeline.
     - bench run ``test=reset_core`` with a MAC and a masked
       instruction right after the reset, and the four-state simulation
   * - R8
     - ``vadd v3`` under a mask with bit 5 clear, then a chained ``vadd`` from
       ``v3``. Element 5 is forwarded as the new sum and not as the old
       ``v3[5]``, and raising VL in flight does the same to tail elements.
     - high
     - A beat with a disabled element reads the destination's old row, and
       both the forward and the write carry the merged row.
     - bench runs ``test=chain`` (chained masked producers, VL raised
       in flight) and ``test=random``
   * - R9
     - ``rst_n`` is held low for 2 us while the ring runs. A handshake read of a
       core register never completes, or a stale acknowledge answers the next
       read.
     - medium
     - A core-in-reset flag, synchronized into ``ring_clk``, ends core-domain
       accesses at once with an error. S4 completed the rules.
     - bench run ``test=ring``, core-domain reads and writes during and
       right after a core reset
   * - R10
     - A stride of 128 bytes keeps every element in bank 0, and alternating LS
       streams hold the bank for 4,096 cycles while ``dma_req_ready`` stays low.
     - medium
     - The oldest DMA request of a bank takes the bank's next free cycle after
       waiting 16 cycles, which bounds its wait at 18 cycles.
     - bench run ``test=dma``, DMA against a one-bank strided stream
       with the wait measured against the bound
   * - R11
     - With one feed point per bump the top's drop exceeds its 2.0% share (the
       sign-off notes for ASAP7 give 2.7% at 1.6 W/mm2), and whole-strap lane
       power pins hide the M5 drop between via stacks.
     - high
     - Each 16 um pad is fed at the M9 strap points under it, and lane power
       pins lie only at the via-stack sites.
     - flow runs, IR estimates of the first placed top (1.40%) and lane
       (0.91% after denser straps; the first grid read 3.41%), runs/top_place.rst
   * - R12
     - Registering both sides of all three crossings moves the load's dependent
       beat to edge 10 or 11, beyond the 8-cycle bound.
     - high
     - Each crossing is one register-to-register hop, bank read data leave
       through the macro select without a register, and each port group has a
       budget.
     - lane port budgets in the lane SDC (early check passes), bench run
       ``test=latency`` (``load_use_cycles`` 4); flat timing of the three hops
       at both corners is not run yet
   * - R13
     - The spine was sized for the lane wires alone, but about 1,300 lane wires
       and 372 coprocessor and DMA wires pass the south lane pair.
     - medium
     - The spine is about 80 um wide, sized by a wire count per layer, and the
       foot buses may use reserved M7 tracks over the lanes' spine-side strips.
     - flow run, global route of the first placed top: no overflow, spine M3
       50.5%, M5 38.9%, M7 9.1% at the south lanes' mid-height,
       runs/top_place.rst
   * - S1
     - An older strided store on LS0 still has beats to send when a younger
       load of one of its rows starts on LS1. A check against the store beats
       already sent lets the load read the row first.
     - high
     - At instruction start, every memory instruction checks its row range
       against every older unfinished memory instruction and waits when they
       overlap and one is a store. An indexed access covers the whole memory.
     - bench run ``test=order``, younger accesses on the other LS pipe
       against older strided, unaligned and indexed stores and loads, in
       load-store, store-load and store-store pairs
   * - S2
     - With the port enable cleared directly by ``rst_n``, ``cp_req_ready`` and
       the valid outputs change between ``clk`` edges, where the host may
       sample them as they change.
     - high
     - Reset assertion is synchronized to ``clk``. The port enable clears from
       a clk flop, and the internal reset asserts one cycle later, so every
       port output changes only at an edge.
     - bench run ``test=reset_core``, checking that port outputs
       change only at ``clk`` edges for resets at random phases
   * - S3
     - With ``cp_rsp_ready`` low and four responses uncollected, a VREDSUM
       cannot start. Every later instruction waits behind it, so a host that
       waits on ``cp_req_ready`` before it takes a response waits for ever.
     - medium
     - None in hardware, because instructions start in program order. The
       block holds at most four uncollected responses, and software keeps
       within that or keeps taking responses.
     - bench run ``test=backpressure``, five response-producing
       instructions and later ones with ``cp_rsp_ready`` low, then released
   * - S4
     - A core reset shorter than a ``ring_clk`` period clears the acknowledge
       while the ring's synchronizer still shows it, so the ring finishes a
       read with data the core never held stable. A request raised before the
       reset can also be served after it.
     - high
     - ``rst_n`` stays low for at least 32 ``clk`` cycles and 40 ns, so the ring
       sees the core-in-reset flag. The read data hold register is not reset,
       the core side serves a request only after it has seen it low, and the
       ring side starts only with the acknowledge low.
     - bench run ``test=ring``, minimum-length core resets at random
       phases against core-domain reads in every handshake phase
   * - S5
     - The DMA switch holds ``dma_rsp_ready`` low after a read and then sends a
       write, and the host waits for a VBARRIER. The write sits behind the read
       that waits for response room, so the barrier never completes.
     - high
     - A read is accepted only with its response room reserved, so accepted
       writes never wait for ``dma_rsp_ready``. VBARRIER waits only for DMA
       writes accepted before it started.
     - bench run ``test=backpressure``, reads and writes queued with
       ``dma_rsp_ready`` low, then a VBARRIER that must complete
   * - I1
     - ``rst_n`` falls in mid-traffic while ``ring_rst_n`` stays high. If the
       core reset reached the ring, frames for other units would be lost and
       RSCRATCH cleared.
     - medium
     - The core reset acts only in the ``clk`` domain, and the ring learns of it
       through the core-in-reset flag (doc/interface.rst, Resets).
     - bench run ``test=reset_core``, six core resets at random phases after
       41 to 1,387 cycles of instructions and DMA, and bench run
       ``test=ring``, a core reset that cuts instructions and DMA while eight
       frames for other units pass and RSCRATCH answers
   * - I2
     - An instruction and a DMA write wait at the closed ports through a core
       reset and go in the first cycle in which ``cp_req_ready`` and
       ``dma_req_ready`` are 1, before the lanes have left reset.
     - high
     - The port enable sets only after the last lane reset stage (R6), and a
       transfer in that cycle is served with the reset values.
     - bench runs ``test=reset_core`` (every round) and ``test=ring`` (after
       the core reset with frames passing), each followed by the reset values
       of VL, STRIDE, masks, accumulators and the core-domain registers
   * - I3
     - ``ring_rst_n`` falls in mid-traffic while ``rst_n`` stays high. A ring
       reset that reached the core would disturb instructions or DMA, and a
       core-domain read cut by it could answer a later access.
     - medium
     - The ring reset acts only in the ``ring_clk`` domain, and the ring side
       starts a new access only with the acknowledge low (S4).
     - bench run ``test=ring``, twelve ring resets at random phases against
       instructions and DMA checked by the model, half of them with OVERRUN
       set and a core-domain read abandoned, one more with the read in flight,
       and 24 with ``clk`` held
   * - I4
     - A frame reaches the unit at the fourth ``ring_clk`` edge after
       ``ring_rst_n`` rises, the first edge at which doc/interface.rst promises
       service.
     - medium
     - The reset synchronizer releases after at most three edges, and the
       third edge is specified as either ignored or served.
     - bench run ``test=ring``, an ID, RSCRATCH, CSCRATCH or INSTR_COUNT read
       at that edge after each of the twelve ring resets in traffic and an ID
       read after the one in mid-traffic, and CSCRATCH reads at the fifth edge
       after the resets with ``clk`` held
   * - I5
     - A DMA write is accepted after the cycle in which VBARRIER is accepted
       on ``cp_req`` and before the barrier starts. doc/plan.rst (VBARRIER)
       makes the barrier wait for it. The RTL counts accepted DMA writes when
       the barrier enters the sequencer's head register (``d_snap_q`` in
       rtl/vpu_seq.sv), so it waits only for writes accepted up to two cycles
       before then.
     - low
     - Closed by one rule in doc/plan.rst (VBARRIER) and doc/interface.rst
       (VBARRIER and DMA): the barrier covers the DMA writes accepted up to the
       cycle in which it is accepted on ``cp_req``, and a write accepted after
       that cycle may or may not be in memory before the response. The RTL
       keeps it, and a steady stream of later DMA writes cannot hold the
       barrier, since the RTL counts the writes once, when the barrier
       reaches the head register.
     - bench runs ``test=backpressure`` and ``test=random`` for writes before
       the barrier; the later window allows either outcome and has no test
   * - I6
     - doc/plan.rst (Memory ordering) keeps a store unfinished until its last
       row is written in the macro. The RTL retires a memory instruction at
       the bank grant of its last access (``mi_done`` in rtl/vpu_mem.sv), two
       or three cycles earlier.
     - low
     - None needed for results. Each lane's bank controller serves its requests
       in grant order and a read-modify-write holds its bank for the next
       grant, so a younger access to the row still meets the written row. The
       plan states a stricter rule than the RTL keeps.
     - bench run ``test=order``, store-load and store-store pairs on both LS
       pipes against strided, unaligned and indexed stores
   * - I7
     - The lane bench could check only that a multiply cut by a reset did not
       reach ``X0``, because no document said what the lane holds after a
       reset, and ``X0`` is not reset.
     - medium
     - doc/interface.rst (Lane reset) lists the state that clears, the rows
       left undefined, and the commands that a reset loses.
     - lane bench ``vpu_lane_tb`` (all four lane numbers), resets of 1, 2 and 3
       cycles with multiply-accumulates, compares, stores and cross-lane beats
       in flight and in the lost cycles, then every mask bit, every
       accumulator row and the store and cross-lane flags read back
   * - F1
     - ``vld v1,0x200`` at VL 64 on LS0, then ``vadd v2,v1,v1`` on LS1. Each
       pipe's reads were offered from its lowest-numbered slot with any read,
       so a younger beat's read passed the head beat's, and a row named by both
       sources took two reads of one bank. The consumer's last beat went out at
       load grant + 11 at depth 2 and + 16 at depth 6 (latency run figures 12
       and 17), and a VL 64 VPERM consumer at VPERM + 11 at depth 6.
     - high
     - Each register bank is offered the oldest slot with a read in it, so a
       pipe reads for several beats in one cycle, and a row named by both
       sources is read once into both operands (``rd_opnd`` 3). doc/plan.rst
       (Bank reads), doc/interface.rst, commit 8812209.
     - bench run ``test=latency``, ``load use, aligned, both operands`` (7) and
       ``load use, VL 64, both operands`` at four slot alignments (7 each);
       depths 3 to 6 by scratch runs (7)
   * - F2
     - ``vld v1,0x200`` at VL 64, then ``vadd v5,v1,#1`` under ``m0``. At
       ``OPQ_DEPTH`` 2 each beat reads its old row and its source from one bank,
       in the cycle in which its slot is given and the next, so each slot is
       held three cycles and the consumer runs two beats in three. Its last beat
       goes out at load grant + 9 (latency run figure 10).
     - high
     - ``LD0`` and ``LD1`` are forward sources again (doc/plan.rst, Forward
       sources and Bank reads). The consumer reads only its old row, in the
       cycle in which its slot is given, and every beat executes on ``LDq`` at
       load grant + 3 (figure 4). A consumer that misses a load row's cycle
       still falls back to two reads of one bank, which the plan states.
     - bench run ``test=latency``, ``load use, VL 64, masked, destination in
       the row's bank`` at four slot alignments (4 each, commit 030a680)
   * - F3
     - ``vld v1,0x206`` at VL 8, then ``vadd v2,v1,v1``. The unaligned first
       beat already takes the cycle left under the bound, and the second read of
       the row made the figure 9.
     - medium
     - The row is read once (F1), and with the load rows forwarded again both
       sources come from ``LDq``, so the unaligned first beat's consumer goes
       out one cycle after an aligned one (figure 5) and leaves three cycles
       under the bound. doc/plan.rst (Load steps).
     - bench run ``test=latency``, ``load use, unaligned, both operands`` and
       ``load use, unaligned`` (5 each, commit 030a680)
   * - F4
     - At ``OPQ_DEPTH`` 6, ``vperm v1,v9,v10`` at VL 64, then ``vadd v2,v1,#1``.
       The VPERM's own read of ``v10`` for a later beat takes bank 1 in the
       cycle in which the consumer's first beat would read ``v1``, so the
       consumer goes out at VPERM + 8.
     - medium
     - The VPERM row takes the same condition as the load row in the latency
       table, no older read of the same register bank.
     - bench run ``test=latency``, ``permute use`` and ``permute use, masked``
       (7 each, VL 8); the depth 6 case by a scratch run only (8)
   * - F5
     - Order run, a load of rows 0x40 above an older store against one 0x140
       above, with a dependent add chain (bound 2). At depths 3 to 6 the figure
       was 3, because a chained consumer after the load missed its cycle in
       ``X[p]``, either to a lower pipe's direct write while a load held its
       hold slot or while its own pipe finished a store, and waited three cycles
       for the bank.
     - low
     - A beat that takes a row from ``X[p]`` is served first at the write ports
       (commit 13fd0cc), and the bank reads of F1 take the rest. A consumer in
       a pipe that is held still pays three cycles (doc/plan.rst, Forward
       sources).
     - bench run ``test=order`` (passes at depth 2); depths 3 to 6 by scratch
       runs, which pass after both commits
   * - L1
     - ``vld v1,0x200`` at VL 64 on LS0, then ``vadd v15,v1,#1`` on LS1 and
       ``vsub v7,v1,v4`` on MUL0, both under ``m0``. Both consumers write bank
       3 in the same slot in every beat, and the write port went to the lower
       pipe, so the younger ``vsub`` took ``LD0`` and the older ``vadd`` missed
       it. Its bank reads then lost to the ``vsub``'s reads of ``v4`` and of its
       old rows, which go first because that beat still waits for ``LD0``. The
       ``vadd`` went out at load grant + 8 (latency run 9), a loss to a younger
       pipe that the plan did not count.
     - medium
     - Among forwarding beats the older instruction now takes the write port
       (commit c3ee3f1), so the ``vadd`` takes ``LD0`` at + 3 and the ``vsub``
       reads the bank at + 6 (+ 8 at depth 6). The plan counts a lost read to
       any pipe, gives the load-use bound the condition that no other pipe
       takes the dependent beat's register bank ports, and states the pair as
       outside it: in the reverse order (``vsub`` first) the younger ``vadd``
       goes out at + 8 at depths 2, 4 and 6.
     - bench run ``test=latency``, ``load use, VL 64, older of two consumers
       with one write slot`` at four slot alignments (7 each, the pair's later
       consumer; 9 at commit 030a680); the reverse order and depth 6 by scratch
       traces only. A scratch sweep of 60 such pairs at depth 2 (``vadd
       vA,v1,#1`` and ``vsub vB,v1,vC`` under ``m0``, ``vA`` and ``vB`` in one
       bank) put one consumer at + 8 or + 9 in every pair at 030a680, and at
       c3ee3f1 keeps the older at + 3 in all 60 and the younger at + 6 in 36
       and + 8 in 24, with the data correct in all
   * - L2
     - ``vld v1,0x200`` at VL 64, then ``vadd v6,v1,v10`` under ``m0``. At
       ``OPQ_DEPTH`` 2 each beat reads ``v10`` and its old row from one bank,
       so its slot is held three cycles and the consumer falls behind
       ``LD0`` from beat 2 on (load grant + 8, latency run 9). With ``v1``,
       ``v5`` and ``v9`` (``vadd v5,v1,v9``) it reaches + 10. The plan said
       that a merged consumer of a load reads only its old row.
     - low
     - The plan (Bank reads) now states the consumer's own read rate for any
       producer: two reads of one bank per beat hold a slot three cycles at
       depth 2, so the same consumer behind an ALU producer ends at producer +
       8 and + 10 as well. The old-row-only case is limited to a second source
       that is a scalar or in another bank. At depths 3 to 6 every beat meets
       ``LDq``.
     - bench run ``test=latency``, ``load use, VL 64, masked, second source in
       the destination's bank`` against an ALU producer (0 extra cycles at four
       alignments); the cycles lost against the same consumer with ``v11`` are
       printed (5)
