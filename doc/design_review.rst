Design review
=============

The plan was reviewed against the requirements before design work began, by reviewers who had no part in it and got only the requirements and the plan. Each finding below has a failing case, and the plan now carries its fix. Every high finding is covered by a run of the top-level testbench (named as its plusargs, see tests/README.rst) or by a layout run. A second reading of the plan added case S1, and sequences of the testbench added S2 and S3. The structural change for the output rate (release engine, packer front end, pool port order, grant overlap) had a review of its own by a reviewer who got the requirements, the plan and the change; its findings are the cases marked T. The protocol models (doc/protocol_models.rst) added the cases marked M, each found as a counterexample, and M6 was found by reasoning about the same model. The area recovery of release 1.2 (two builders, a two-entry payload write buffer, four queued descriptor writes) was reviewed in the same way from the requirements and the changed plan; its findings are the cases marked U. None comes from the builder count itself.

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 33 22

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A 1,500-byte SDU in 47 pieces under a 2,000-byte grant: the first beat's SI and P bit depend on piece 47, or on a REFILL that has not arrived.
     - high
     - The SDU header carries the total length and every descriptor stores it, so each piece knows whether it ends the SDU.
     - ``test=grants``: grants ending at, one byte before and one byte after an SDU's end, and a grant reaching into an SDU that awaits its REFILL
   * - R2
     - An SDU of 100 bytes then a REFILL of 100: one output beat needs three stored blocks, and a builder reads two.
     - high
     - Every packet of an SDU but its last carries a multiple of 32 bytes; others are rejected and flagged.
     - ``test=ingress``: refills at every legal length and an illegal one
   * - R3
     - With every macro read registered, the descriptor chase takes two cycles a piece, so 100-byte SDUs reach only 0.875 beats a cycle.
     - high
     - The pool's next pointer feeds its own address in the same cycle, and the scheduler has first claim on the pool.
     - ``test=workload`` (``out_beats_per_kcycle`` at least 950) and ``test=small`` (reported)
   * - R4
     - A packer update of the same bearer delays the state read by two cycles (13), and three empty leading bearers cost three state reads (14), while ``gnt_ready`` cannot refuse such grants.
     - high
     - Pending bits in flip-flops skip empty bearers; the scheduler's reads go first on the state, retransmission and pool ports; updates are owner-masked and atomic, so its read never waits.
     - ``test=grants``: four-bearer grants with empty leading bearers and grants colliding with packer and parser updates; every run checks 12 cycles
   * - R5
     - Status A NACKs SN 5 (served), B repeats it, C acknowledges SN 12 and frees the piece, which bearer 9 then takes; the next grant of bearer 3 sends bearer 9's bytes.
     - high
     - Entries keep their SN and are dropped when served below TX_NEXT_ACK; out-of-window ACK_SN and NACK_SN are ignored; a pending range is not posted twice; releases wait while the scheduler holds the bearer.
     - ``test=retx``: this sequence, a NACK for an unsent SN, and an ACK while the NACKed piece is served
   * - R6
     - A core reset in mid-PDU leaves the uplink writing, and the new parser takes word 11 as a header; a status PDU right after reset reads an unswept row.
     - high
     - After a coupled reset the uplink side discards to ``st_tlast``; length mismatches are padded or cut and flagged; ``st_tready`` stays low until the sweep is done.
     - ``test=resets``: each reset alone in mid-PDU and an access in the first cycle each ready allows
   * - R7
     - The FIFO's write-clock switch takes cycles, so its first March writes get no edge; with ``ul_clk`` stopped it never completes; after done or a TAP reset the ports reopen over March data.
     - high
     - ``ul_clk`` runs in MBIST; the FIFO's March starts on the switch's done flag; every ready stays low from MBIST start until the next core-reset sweep.
     - ``test=mbist``: MBIST to done with no fails, and a TAP reset in mid-run followed by traffic that waits for a core reset
   * - R8
     - A CONFIG disables a bearer holding 300 pieces and 200 entries, which are lost; a change from 12- to 18-bit SNs turns a wrapped window into 258,059 SNs.
     - high
     - Such a CONFIG re-establishes the bearer, releasing its pieces and entries and clearing its row; a full retransmission list drops the NACK.
     - ``test=config``: disable and re-size under traffic, and a status flood that fills the list
   * - R9
     - A 16-byte SDU waits in the write buffer while builders stream from its bank; its queue append finishes and a grant reads the block before the write lands.
     - high
     - A piece joins its queue only after both bank writes retire, and a write waits at most 4 cycles.
     - ``test=ingress``: an SDU written while builders stream from its banks, then granted at once
   * - R10
     - A tree with west port registers 40 ps early and east ones 40 ps late meets the 80 ps skew budget and fails 363 port paths.
     - medium
     - Port registers are held within 25 ps of the mean arrival, and their leaves are trimmed after the tree.
     - the clock report of runs clock-3 and clock-4 (runs/clock-tree-trial.rst, on an earlier netlist): port registers within 13.6 ps at SS and 9.7 ps at FF
   * - R11
     - Four banks in a 73 um third left 3 um channels, B0 and B1 over 70 um from the builders, and the trunk's end inside a bank.
     - medium
     - Two back-to-back bank pairs with the builders in a 45 um centre channel, and the trunk ending there off every macro.
     - the placement pictures (doc/img, run place-5) and global routing without overflow (run groute-6, runs/route-trial.rst)
   * - R12
     - The plan said the kit ships no Liberty for the 64x64 register file.
     - low
     - It ships one with the LEF's pins; only its Verilog model is wrong, and the project writes its own.
     - the ``macros`` check of the sign-off run
   * - S1
     - Bearer 4, SN 5 of 1,500 bytes: bytes 0-499 and 500-999 go out, the first is lost; the peer sends ACK_SN 6 with NACKs for 0-499 and 1000-65535. Posting both would retransmit unsent bytes, free every piece of SN 5 on the next ACK while the next-new pointer still names one, and send another bearer's payload.
     - high
     - NACK ranges are cut to the bytes that have been sent; ACK_SN may reach the highest sent SN plus one, so a partly sent SDU is never released.
     - ``test=retx``
   * - S2
     - Bearer 24 holds an entry of SN 3 with stale entries of SN 1 and 2 behind it, and a 3,000-byte grant finds no new data after them. The first beat of SN 3's retransmission leaves before the next entry is read, so it cannot carry ``grant_end``, and the grant has no PDU left to end on.
     - low
     - Specification: such a grant ends with the empty beat (``out_tkeep`` zero, ``grant_end``) after its PDUs. Reading the next entry first would break the 12-cycle bound.
     - ``test=retx``
   * - M1
     - NACK_SN 0 with a range of 2 and SO 0 to 15: read as SO 0 to 15 of both SNs, bytes 16 on of SN 0 are never resent.
     - high
     - SOstart applies to the range's first SN and SOend to its last; SNs between are whole (TS 38.322).
     - ``test=retx`` (NACK ranges of 2 and 3 SNs), ``test=wrap``
   * - M2
     - An ACK_SN one past a partly sent SDU releases it while next-new still names one of its pieces.
     - high
     - TX_NEXT_ACK never passes TX_NEXT while that SDU is partly sent; the lowest NACKed SN is taken.
     - ``test=retx`` (ACK_SN past a partly sent SDU, with the pool full)
   * - M3
     - A retransmission cut at a piece end moves its remainder to the next piece, and the old piece's NACK mark stays set with no entry behind it: every later NACK of it is dropped as a duplicate.
     - high
     - The mark moves with the entry's remainder.
     - ``test=retx`` (a cut retransmission lost and NACKed again)
   * - M4
     - A grant reads an empty row, the packer appends to the empty queue, and the grant's last write puts back the old next-new pointer.
     - high
     - The scheduler's last write carries next-new and its SO only when it sent new data.
     - ``test=retx`` (SDUs stored from 12 cycles before to 12 after the grant)
   * - M5
     - A grant stops at the end of the tail piece while a new piece is appended; the old tail is acknowledged and released, and next-new names a freed block.
     - high
     - Releasing the piece that next-new names moves next-new to its successor.
     - ``test=retx`` (an SDU appended 8 cycles either side of the grant's end, then its block reused)
   * - M6
     - Open SDUs of several bearers fill the pool; each REFILL needs a block, none is released, and ``in_tready`` stays low for ever.
     - high
     - An SDU reserves blocks for its whole length at its header, and waits there until they are free.
     - ``test=ingress`` (two open SDUs filled through their reservations with every other block used)
   * - T1
     - A release request waits on a full queue while a CONFIG re-establishes its bearer; six new SDUs (SN 0 to 5) are stored, the request is queued, and the engine frees them as below its old TX_NEXT_ACK.
     - high
     - The parser keeps its bearer held until its request is queued, so the re-establishment waits for it; a queued request whose PEEK finds a TX_NEXT_ACK other than its own is dropped.
     - ``test=config`` (re-establishment while many acknowledgements keep the engine busy, then the bearer stored and granted)
   * - T2
     - The engine's request and a re-establishment reach for one bearer in the same cycle: both go on and 28 blocks are freed twice, or each waits for the other.
     - high
     - The engine's hold is a register and it takes a bearer only when no linker, re-establishment or grant holds it; the others wait on its hold, so only one side goes on and no side waits on a waiting one.
     - state pipeline model with the engine; ``test=config`` (CONFIG at every offset from 0 to 40 cycles after an acknowledgement, then the pool filled exactly)
   * - T3
     - A release empties a queue but the row's tail still names block 100, which another bearer reuses; the next SDU of the first bearer takes its SN or its link from the reused block.
     - high
     - None needed: with the queue-valid bit clear the packer takes the next SN from TX_NEXT and appends without touching the old tail, and the recent-bearer table holds the SN, not the tail.
     - ``test=retx`` (a bearer acknowledged to empty with the pool full, a new SDU at once and after 33 other bearers)
   * - T4
     - An open 9,000-byte SDU holds 282 blocks; a second 9,000-byte SDU then waits at the head for ever, and the first one's REFILL waits behind it (the claim of M6 fails here too).
     - high
     - The interface specification now gives the sender's rule: no SDU may need more than 512 blocks less those reserved by the SDUs still open at its header.
     - none (a rule for the sender; no run breaks it)
   * - T5
     - With grant overlap, a grant for the bearer that ended the previous grant reads its row before that grant's last state write lands, and sends its last bytes again.
     - high
     - The next grant is taken only once the final state operation has been answered, or when it leaves the bearer pending with its flags taken from the operation itself, and its state read comes at least two cycles after that operation.
     - ``test=grants`` (grants naming the previous grant's last bearer first, with acknowledgements timed on the grant ends)
   * - T6
     - With 9 beats still ahead at the take and three write holds in the window, the next grant's first beat comes at 13 cycles.
     - high
     - At most 7 beats lie ahead at the take, and the old grant's last bank read comes by 4 cycles after it even behind a write hold, so the new grant's first plan (7 cycles after the take) meets no hold.
     - ``test=grants`` (back-to-back grants, new data and retransmissions, with full-rate ingress), the latency check on every grant
   * - T7
     - The engine takes its hold on a bearer that a 9,000-byte grant holds and retries RELEASE for about 530 cycles, while the linker and every request behind it wait.
     - medium
     - The engine also waits, before it takes its hold, while a grant holds the bearer. A grant that starts after the hold still makes RELEASE retry, and a request waiting at the queue's head still stops those behind it.
     - ``test=workload`` (rate and stall accounting of ``make rates``)
   * - T8
     - The engine frees about 0.58 blocks a cycle, not 0.8, and under 0.47 when each acknowledgement covers 12 pieces or fewer.
     - medium
     - The plan gives the measured cost (26 pieces in about 51 cycles); the scheduler's spare walk reads yield to the engine.
     - ``make rates`` (release busy per kilocycle) on ``test=workload`` and ``test=small``
   * - T9
     - A stale retransmission entry behind a live one keeps its NACK mark on a freed block; another bearer's NACK of that block is dropped as pending.
     - medium
     - None needed: every free clears the block's NACK mark.
     - ``test=retx`` (the sequence with the block reused and NACKed by another bearer)
   * - T10
     - The unreserved count can move by 282 blocks in a cycle, not "a few".
     - low
     - Plan text corrected.
     - none (documentation)
   * - T11
     - An uplink reset drops a STATUS PDU whose TXACK has already moved the row while its request waits on a full queue.
     - low
     - A PDU past its TXACK keeps its request across an uplink reset; the plan's failed-check case remains as a guard against a re-establishment.
     - ``test=resets`` (uplink reset with acknowledgements in flight, then the pool filled exactly)
   * - T12
     - The pool's order has no place for the re-establishment's walk, the free list's ports are not given, and the change's flip-flops are not estimated.
     - low
     - Plan text completed; the trial synthesis is recorded (59,653 cells and 13,887 registers against 56,606 and 12,622).
     - runs/output-rate.rst
   * - M7
     - A CONFIG re-establishes a bearer with unsent data just as the scheduler picks it; the scheduler reads the cleared row, a new SDU is appended into block 0 meanwhile, and the grant's final operation, which saw tail 0, clears new_pending, so the SDU waits unseen.
     - high
     - The final operation carries the queue-valid bit that the scheduler read; after a read of an empty queue, new_pending is cleared only while the queue is still empty.
     - state pipeline model (``FIX_EMPTY_FINAL``); ``test=config``
   * - S3
     - A grant whose first PDU is one beat of new data and leaves 3 to 5 bytes holds that beat until a later bearer's row is read, and the first beat comes 15 to 19 cycles after the take.
     - high
     - The grant-end decision checks the budget left against each later bearer's smallest next header, and where it still cannot decide in time the first beat leaves without ``grant_end`` and the grant may end with the empty beat, which the interface specification now allows.
     - ``test=grants`` (the held-end case and the one-beat first PDU ahead of a retransmission with SO)
   * - U1
     - A retransmission grant after a write hold and a bubble: the old plans leave at edges 3 to 7, a write to bank 0 waits behind one-beat PDUs that read banks 0 and 1, its hold comes at cycle 8, and the first plan, loaded 8 cycles after the take as the plan's table gives it, is refused at edge 9, so the first beat comes at 13.
     - medium
     - None in the RTL, by reading it: its first plan is loaded by the seventh edge after the grant's edge, so the hold spacing lets it be taken by the eighth, and drained beats alternate halves, so no bank is read three cycles running behind it. A monitor in 24 bench runs (eight tests, seeds 1 to 3, not committed) saw the first plan taken by the eighth edge every time. The plan's table of that path counts every read in full, and a note under it now gives the overlap.
     - every bench run's 12-cycle check (``bench_max_grant_latency_cycles`` 12)
   * - U2
     - A bearer's last drained plan, which reads block b, waits in the plan register while ``out_tready`` is low and the in-flight count is 6. The bearer's hold ends when that plan is loaded, so a CONFIG that re-establishes the bearer (or a RELEASE after an acknowledgement of a retransmitted piece) frees b, the free list gives b to the next SDU, its bank writes land because no plan is taken, and the waiting plan then reads the new SDU's bytes.
     - medium
     - Open. The RTL holds the bearer until its last beat is planned, not taken, and the case holds in it. The fix is a hold slot for the bearer of a plan that carries reads, kept until the output stage takes it (a take is followed by its read in the next cycle, and a read wins its bank). It widens the state pipeline's hold rule, which the protocol model and a bench case must cover first, and the testbench is frozen for release 1.2, so the fix is not in it.
     - none yet. The backpressure run holds plans up to 8 cycles after their bearer's hold ends, but no run re-establishes or acknowledges that bearer meanwhile.
   * - U3
     - Three descriptor writes queued and the head urgent on macro 0; a scheduler walk's first three reads, which never yield, fall on macro 0 while a fourth piece ends, so the next piece end is refused and the ingress waits, which the plan said never happens.
     - low
     - The plan now says that the stream can wait on the queue for a cycle or two. The stall accounting counts it among the cycles that the packer holds the ingress (24 per 1,000 in the workload).
     - ``make rates`` (``stall_ingress_packer_per_kcycle``)
   * - U4
     - A hold lands write W0 in cycle 1, W1 reaches the head in cycle 2 and its bank is read in cycles 2 to 7; W1 asks for a hold from cycle 5, the spacing delays it to cycle 8, and W1 lands in cycle 9, against the plan's "writes wait at most 4 cycles".
     - low
     - The plan now gives a write at most 8 cycles at the buffer's head.
     - ``test=grants`` (SDUs written and granted at once while the builders stream)
