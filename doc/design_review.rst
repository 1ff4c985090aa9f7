Design review
=============

The plan was reviewed against the requirements before design work began, by reviewers who had no part in it and got only the requirements and the plan. Each finding below has a failing case, and the plan now carries its fix. Every high finding is covered by a run of the top-level testbench (named as its plusargs, see tests/README.rst) or by a layout run. A second reading of the plan added case S1, and sequences of the testbench added S2 and S3. The structural change for the output rate (release engine, packer front end, pool port order, grant overlap) had a review of its own by a reviewer who got the requirements, the plan and the change; its findings are the cases marked T. The protocol models (doc/protocol_models.rst) added the cases marked M, each found as a counterexample, and M6 was found by reasoning about the same model. The area recovery of release 1.2 (two builders, a two-entry payload write buffer, four queued descriptor writes) was reviewed in the same way from the requirements and the changed plan; its findings are the cases marked U. None comes from the builder count itself. The fix of U2 in release 1.3 (hold slots for plans that wait on the output) had a review of its own by a reviewer who got the specification and the change; its findings are the cases marked W. The mends of release 1.4 had a review of the same kind; its findings are the cases marked X. The block credit of release 1.5 had one too, with a probe sender in the simulator (not committed), and so did its status-path mends; their findings are the cases marked Y.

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
     - The block hands the sender a credit for every free unreserved block (``in_credit``), and the sender starts an SDU only with credits for all its blocks, so the second SDU waits at the sender while the first one's REFILLs go in.
     - ``test=ingress`` (the pool-deadlock cases with the sender's credits)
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
     - Fixed in release 1.3. Two more hold slots name the bearer of the plan register and of the held last beat while that plan reads blocks, so the bearer stays held until the output stage takes the plan. A taken plan reads its banks at the next edge and a read wins its bank, so the hold ends at the take. The state pipeline model holds the rule and finds the case without it. Every other path that frees or reuses a block is taken against every reader in rows V1 to V21.
     - ``test=retx``, whose drain sequence (also run alone as ``test=drain``) holds a re-establishment and an acknowledgement of a retransmitted piece against a waiting plan, and a random run, and fails on the RTL of release 1.2 and with the slots tied off (``make drain-hold-fails``); state pipeline model (``FIX_PLAN_HOLD``)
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
   * - W1
     - A grant of 7 beats for bearer 40 under ``out_tready`` low: six beats are in the output stage and the seventh waits in the plan register. The re-establishment passes three cycles after the first beat is accepted, and bearer 42's SDU takes the freed blocks while five of bearer 40's beats are still unsent. The specification said that the re-establishment waits until the output has taken the bearer's last beat, which no port shows, and a check written from that text fails although the data is right.
     - medium
     - The interface specification (Configuration word, Handling) now states the wait at the ports: the re-establishment and the reuse of its blocks come no earlier than the cycle in which at most six beats of the grants serving the bearer remain unsent, and every PDU carries the bytes stored when its grant read the bearer.
     - ``test=retx`` drain sequence: the payload of every held beat, and no reuse of the freed blocks while more than six of the bearer's beats are unsent
   * - W2
     - With hold slots 3 and 4 tied off, all twelve runs of the testbench pass, and the new assertion only checks that slots 0 to 2 hold a bearer when its plan is loaded, which was true before the fix.
     - medium
     - The two directed cases of U2 and a random run under backpressure with re-establishments and status traffic are in the drain sequence at the end of ``test=retx`` (the sign-off bench takes at most twelve runs), also run alone as ``test=drain``, and ``make drain-hold-fails`` shows them failing with the slots tied off. The top level asserts that no block returns to the free list while the plan register holds a beat that reads it (``a_plan_block_live``). The state pipeline model holds the new rule (``FIX_PLAN_HOLD``). Slot 4 alone is not exercised at the ports: with only it tied off the drain sequence passes, since the held beat has always had slot 0 on its bearer as well.
     - ``test=retx``, ``make drain-hold-fails`` (which also sees ``a_plan_block_live`` fail), state pipeline model
   * - W3
     - The README, the integration notes and the U2 row still called U2 open, and the release engine's argument against a loop of waits said that a grant's hold ends with its grant, which a plan slot's hold does not.
     - low
     - Text corrected. A plan slot's hold ends when the output stage takes the plan, which waits only for ``out_tready`` and a write hold, and neither waits on a lock.
     - none (documentation)
   * - W4
     - Sixty grants of 40 to 300 bytes for bearer 50 queued back to back with ``out_tready`` high: where the early read is not allowed, the next row is read at the take while the final operation before still holds the bearer, so no cycle is free, and an acknowledgement of the bearer is refused 135 times until the bearer runs out of data. The plan said that two hold-free cycles are always left. The same counts come from the RTL before the fix.
     - low
     - Plan text corrected. Making a gap at the take would cost a cycle on the retransmission path against the 12-cycle bound, so the RTL is unchanged, and status processing for such a bearer waits for the chain of grants to end.
     - none (a scratch run of the review, not committed)
   * - X1
     - With the pending code exact (row bit 127), the scheduler knows that bearer 126's next header needs the SO field, and the one-beat first PDU of bearer 124 ends the grant with ``grant_end`` where the testbench's table and the Output section still expected the empty beat: ``test=grants`` failed four rounds with ``1 beats, expected 2`` at seeds 1 to 3.
     - high
     - The Output section now states exactly when the empty beat ends a grant (after a single-beat first retransmission whose next entry is stale or too long, or whose bearer's next new data needs the SO field, and after any PDU when a later bearer is changed before the grant reads it), and the table, the monitor and ``make first-held-fails`` follow it.
     - ``test=grants`` (one-beat first PDU ahead of a retransmission with SO, one-beat first retransmission), ``make first-held-fails``
   * - X2
     - A CONFIG re-establishes bearer 117 0 to 15 cycles before a grant of bearers 117 and 48 whose flags still show 117 with data, and bearer 48 holds a retransmission: the row read finds 117 empty, which costs a read, and the first beat comes 13 cycles after the take (grants 15, 45 and 47 of a probe; 15 and 16 on release 1.3). A NACK posted onto bearer 150's empty queue just before a 3-byte grant of bearers 150 and 151 does the same at one offset of 90.
     - high
     - A re-establishing CONFIG and a POST are refused while a grant opens, as a TXACK of a bearer with entries is, and no grant is taken from the request of a CONFIG, POST, TXACK or DROP until its pending flags are written.
     - ``test=grants`` (leading bearers that send nothing: the re-establishment ahead of a retransmission, and a NACK posted 0 to 63 cycles before a 3-byte grant)
   * - X3
     - The purge's last DROP or mark ends ``status_purge`` at its response, one edge before its flags are written, so a grant taken at once could judge a bearer on its old flags.
     - low
     - Not shown by a probe. The DROP's flag update now keeps ``gnt_ready`` low until it is written (the same rule as X2).
     - reading of the RTL
   * - Y1
     - An in-order sender: an open SDU of 9,000 bytes holds 282 blocks, a second one waits at the sender for credits (230 held), and the first one's REFILLs wait behind it, so the pool and the sender stop for ever.
     - high
     - The interface specification (Block credit) and the integration notes now make it the sender's duty to send the packets that need no credit past an SDU waiting for credits, and say that a queue kept in order can hold the pool.
     - ``test=ingress``, whose sender lets REFILLs and CONFIGs pass a waiting SDU; the duty itself is the SoC's
   * - Y2
     - A re-establishing CONFIG behind its own bearer's SDU that waits for credits, where the rule let it wait unless only the CONFIG could free blocks, which the sender cannot see.
     - medium
     - Stated without the condition: the sender drops that bearer's waiting SDU and sends the CONFIG (TS 38.322, section 5.1.2); a CONFIG of poll fields only waits.
     - the testbench's sender drops held packets ahead of such a CONFIG
   * - Y3
     - An SDU header of length 9,001 spent 282 credits by the rule's first sentence and none by the block, so 282 credits were lost and a 9,000-byte SDU could never be sent.
     - medium
     - The rule's first paragraph now says that such a header must not be sent and costs nothing.
     - probe sender (``illegal``)
   * - Y4
     - An SDU with ``in_tlast`` missing takes the next SDU header as payload, and that header's credits never come back.
     - medium
     - Not mendable in the block, which never sees the header. The specification and the integration notes now say that such credits are lost until the next core reset, and what the count becomes when a sender breaks the rule.
     - probe sender (``swallowed``)
   * - Y5
     - A REFILL rejected after it stored pieces gives them back to its SDU's reservation before they reach the free count, so a 9,000-byte SDU sent with its last credits waited one or two cycles for blocks.
     - low
     - The front waits in K_UNLOCK until its last free has reached the unreserved count.
     - probe sender (``refill_late``, ``refill_early``): 1 and 2 waits before, none after
   * - Y6
     - A silent peer: the PDU that carried P is lost, no status PDU comes, and no credit returns, so the sender's SDUs wait for ever.
     - medium
     - Stated: credits return only through status PDUs, rejects, re-establishments and core resets, and the sender needs its own timer (the block keeps no t-PollRetransmit).
     - none (a rule for the SoC)
   * - Y7
     - The lag of a credit behind its free was given as a cycle or two, and the ingress was said to move whenever the SoC offers a packet.
     - low
     - The lag is given as 3 cycles after a release and 4 after a packer free, one a cycle, and the waits that remain (a re-establishment's own frees, a grant holding its bearer, a recent-bearer miss) are listed.
     - reading of the RTL
   * - Y8
     - The sender's count width, a credit sampled at the edge of the header, ``in_credit`` in the cycles after ``rst_n`` falls, and the count after MBIST were not stated.
     - low
     - All four are now in the Block credit section.
     - ``test=resets`` and ``test=mbist`` check ``in_credit`` low in reset, sweep and MBIST
   * - Y9
     - A STATUS PDU without entries, for a bearer that holds retransmission entries, pauses on the uplink after its last field. The parser waits for its last word in T_TXACK with ``status_purge`` high, so ``gnt_ready`` stays low for every bearer for as long as the uplink pauses (a grant of bearer 43 not taken in 5,000 cycles).
     - high
     - ``status_purge`` rises in T_TXACK only once the TXACK is offered.
     - ``test=status`` (``grant_under_paused_status``)
   * - Y10
     - A STATUS PDU with entries pauses after its last field, and a CONFIG re-establishes another bearer. The parser offers its last entry's write in T_COMMIT all the while, the list takes it every other cycle ahead of the packer, and the re-establishment and the ingress behind it wait for the uplink (an SDU beat held 2,345 cycles with its credits in hand).
     - high
     - The T_COMMIT write is offered only once the PDU's last word is read.
     - ``test=status`` (``reestablish_under_paused_status``)
   * - Y11
     - The order table still said that a status update is written after the PDU's last field.
     - low
     - It now says once the PDU's last word is read.
     - reading of the specification

Blocks freed against their readers
----------------------------------

Finding U2 is one case of a wider class, in which a block is freed and written for a new piece while some unit can still read the block or its descriptor. We took every path that frees or reuses a block against every such reader, on the RTL of commit 8ba47c8. Two counts recur below. A taken plan reads its banks at the next edge and a read wins its bank, and a hold refuses an operation in the state unit's apply stage, so a RELEASE or re-establishing CONFIG passes at the earliest at the edge of that read. An engine free reaches the pool's map 3 edges after its RELEASE passes, a re-establishment's first free 5 edges after its CONFIG, and the packer writes a block no earlier than 3 edges after it reaches the map. A monitor bound into the RTL (not committed) ran with the twelve runs of the testbench's Runs table in the simulator (``make sim`` with the monitor in the file list, seed 1, and seed 2 for the second backpressure run). It saw no builder read a block freed since its plan was loaded, no block freed twice, and no plan, bank write, descriptor write or live retransmission entry naming a free block. No run freed a block within 24 cycles of its last read (42 at the closest, in ``test=retx``), so the rows that rest on a cycle count are covered by reading of the RTL alone. On the RTL before the U2 fix the same monitor caught both cases of U2, with a short sequence of its own.

.. list-table::
   :header-rows: 1
   :widths: 4 16 16 46 18

   * - #
     - path that frees or reuses
     - holder that may still read
     - why it is safe or how it is made safe
     - covered by
   * - V1
     - Re-establishment (the packer frees the old queue and the entries after its CONFIG clears the row)
     - plan register and held last beat
     - Made safe by the U2 fix. Slots 3 and 4 name the bearer of a plan or held beat that reads a bank, and the state unit refuses a re-establishing CONFIG of a held bearer. The hold has no gap from the row read to the take, since slots 0 to 2 hold the bearer while its beats are planned (``a_plan_held``), slot 1 through the drain (``a_drain_hold``), and slot 4 passes to slot 3 as the held beat moves on.
     - ``test=retx`` (drain sequence)
   * - V2
     - ACK release (TXACK, the release engine's walk, a RELEASE with its head check, frees one a cycle)
     - plan register and held last beat
     - Made safe by the U2 fix. TXACK and RELEASE are refused while slot 3 or 4 names the bearer, and the engine does not take its lock then. Before the fix the block could be reused while the plan waited on ``out_tready`` (U2).
     - ``test=retx`` (drain sequence)
   * - V3
     - Release after a retransmission (the SN acknowledged while its retransmitted piece is still planned)
     - plan register and held last beat
     - Made safe by the U2 fix, as in V2. A retransmission has no drain, so after its final operation its last beat is held by slots 3 and 4 alone. This case needs no misbehaving peer, since the peer may already hold the original PDU.
     - ``test=retx`` (drain sequence, the acknowledgement of a retransmitted piece)
   * - V4
     - Re-establishment
     - plans taken by the output stage, in a builder's stages or forwarded between builders
     - Safe by cycle count. A taken plan reads its banks at the next edge, and a forwarded beat was read one edge earlier by the plan before it. The CONFIG passes at the earliest at the edge of that read, and the packer must end its walk and take a header before it allocates, so the block's first new write lands at least 8 edges after the read.
     - reading of the RTL
   * - V5
     - ACK release, also after a retransmission
     - plans taken, in a builder's stages or forwarded
     - Safe by cycle count. The RELEASE passes at the earliest at the edge of the read, its first free reaches the map 3 edges later, and the block can be written 3 edges after that, 6 edges after the read.
     - reading of the RTL
   * - V6
     - Any free, and a core reset
     - beat register, skid queue and output register
     - Nothing to protect. The builder copies both stored beats into its crossbar register at the second edge after the take, and the later stages hold the built beat. A core reset clears them, and the interface specification says that beats not yet sent are lost.
     - reading of the RTL
   * - V7
     - ACK release
     - retransmission entries that name a released piece, read by the scheduler
     - Safe by order. TXACK is refused while the scheduler holds the bearer, so the TX_NEXT_ACK it reads covers every piece released or still being freed. An entry below it is dropped on its SN in ``S_RETX_WAIT`` before its piece is read (R5), and a live entry's SN cannot alias a released one within the window (plan, section Status parser). Every free clears the block's NACK flag (T9).
     - ``test=retx`` (R5 and T9; the monitor saw four stale entries naming free blocks dropped there)
   * - V8
     - Re-establishment
     - retransmission entries, and the scheduler's update of a partly sent entry
     - Safe by hold and order. The CONFIG is refused while the scheduler holds the bearer, and the scheduler's UPDATE has landed before its final operation issues (``rx_update_pending``). The packer frees the entries named by the row that its CONFIG cleared, and no status PDU of the bearer is being parsed, since the re-establishment waits on ``status_busy``.
     - ``test=config`` (a bearer with 120 entries disabled, and 163 re-establishing CONFIGs refused by grants)
   * - V9
     - ACK release
     - the scheduler's descriptor walk, its piece queue and the drain's block list
     - Safe by hold and order. The RELEASE is refused while the bearer is held, and one that passed before the row read is seen by it, since the read is given the row waiting in the write stage. The batch lies before the new head and next-new is moved off its last piece (M5), so a walk from next-new or from a live entry never reaches a released piece, even while up to 28 are still being freed. A few walk reads are issued after the hold when a grant ends in mid-queue (7 in ``test=workload``, 20 in ``test=grants``). Their pieces are flushed before any plan uses the queue.
     - pipeline model (Protocol models, Pipeline model); ``test=retx`` (the M5 case)
   * - V10
     - Re-establishment
     - the scheduler's walk
     - Safe by hold. The CONFIG is refused while the bearer is held, and one that passed before the row read leaves the queue-valid bit clear in the row read, so no walk starts.
     - pipeline model; ``test=config``
   * - V11
     - ACK release
     - the release engine's own walk
     - Safe by order. The walk never reads a collected piece again. A follow read takes the next pointer from the macro output, and a read after a refusal uses the pointer kept at arrival. A batch is freed only after its RELEASE has passed the head check, when the walk is already past it, and reads issued past the walk's end are dropped unused.
     - pipeline model (the walk during a RELEASE)
   * - V12
     - Re-establishment
     - the release engine's walk under its lock, the early walk of the next request, and batches kept over a refused RELEASE or a yield
     - Safe by locks. The engine's lock and ``config_lock`` exclude each other through registers (T2). An early walk is used only if neither ``config_lock`` nor ``link_lock`` named the bearer from its PEEK to the lock (``ahead_stale``), kept batches only if neither did while the engine was unlocked (``dirty``), and a request whose PEEK finds another TX_NEXT_ACK ends (T1). A dropped walk may have read a reused block, but no RELEASE goes out from it.
     - pipeline model (``GUARD_CONFIG_LOCK``, ``GUARD_READ_AHEAD``, ``GUARD_RELOCK``, ``GUARD_PEEK_ACK``); ``test=config`` (T1, T2)
   * - V13
     - ACK release and re-establishment
     - the parser's NACK walk and the pieces that its unposted entries name
     - Safe by locks. The parser starts no status PDU for a bearer with a request queued or running, or under ``config_lock``, and a re-establishment waits on ``status_busy``. The parser's own request is queued after its walk, and the frees still in flight from a request that has left the queue lie behind the head that its PEEK returns.
     - pipeline model (the parser waiting behind a request and a re-establishment)
   * - V14
     - ACK release
     - the packer front's tail read after a recent-bearer miss
     - Safe by order. The engine may free the tail between the miss's PEEK and the read, which takes no lock. Only the front allocates blocks, it waits for this read, and the read waits for the descriptor queue to empty, so the block still holds the tail's descriptor. The linker's PEEK then finds the queue empty and writes no tail (T3).
     - reading of the RTL (no run frees a tail in that window)
   * - V15
     - Re-establishment
     - the front's tail read and the linker's tail write
     - Safe by order. The front starts a re-establishment only with the hand-off slot, the linker and the descriptor queue empty, and a miss's PEEK and tail read are steps of the same front.
     - reading of the RTL
   * - V16
     - ACK release
     - the linker's write of the old tail's next pointer
     - Safe by lock. ``link_lock`` is up from the cycle in which the packet is found stored to its append, the engine takes no lock while it is up, and the linker waits on ``release_busy``. A RELEASE that emptied the queue clears queue-valid, so the linker writes no tail, and the engine yields to a waiting linker only after a batch that does not end at the tail.
     - pipeline model (``GUARD_LINK_LOCK``); ``test=retx`` (T3)
   * - V17
     - Reuse from the free list
     - writes of the block's previous owner still in the write buffer or the descriptor queue
     - Safe by order. A piece is linked, and so can be released, only after its bank writes have landed and its descriptor has left the queue (R9). A rejected packet frees its pieces only after the same (``drain_go``), and both queues keep their order. The new owner's side, a grant that reads before the write, is R9.
     - ``test=ingress`` (rejected packets, and SDUs written while the builders stream)
   * - V18
     - A rejected packet's frees
     - any reader
     - Safe, as no reader can name the blocks. The packet never reaches the hand-off slot, so no row, entry, walk or plan names its pieces.
     - ``test=ingress`` (the 16 reject cases and packets cut short)
   * - V19
     - Return of an open SDU's reservation (re-establishment, rejected SDU or REFILL)
     - any reader
     - Nothing to protect. A reservation is a count (``reserved``, ``return_q``, ``back_q``) and names no block. The blocks that the open SDU used are freed by the walk, as in V1 and V4.
     - ``test=config`` (an open SDU re-established and the pool filled exactly); ``test=ingress``
   * - V20
     - Core reset
     - every reader and every free in flight
     - Safe. The reset clears at one edge the plan and held registers, the drain, the builders, the output stage, the write buffer, the descriptor queue, the engine's frees in flight and the pool's registered packer free. The free list is rebuilt and the rows swept, so no reference outlives it and no late free or write follows.
     - ``test=resets`` (a core reset with a grant streaming and a packet half sent, then the pool filled exactly)
   * - V21
     - MBIST start (March data written into every bank and descriptor macro)
     - plan register and builders
     - Not made safe in the RTL, and now stated. MBIST is outside the free list and overwrites every block whatever is planned, so a plan still waiting at the start is later built from March data and sent. A scratch sequence (not committed, seed 1) sent such a beat with a payload byte of 00. The interface specification (Test access port) now says that MBIST is meant for an idle block and that beats not yet sent at its start are lost as in a core reset, with undefined data. The ports are closed from the start, and a core reset must follow before traffic.
     - none (``test=mbist`` starts MBIST only once traffic has settled, as the specification now asks)
