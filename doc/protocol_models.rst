Protocol models
===============

We model-check the ARQ rules and the state row pipeline in Murphi with the rumur checker before the scheduler, parser and state RTL are written. ``make model`` (model/model.mk) generates both verifiers into build/model/, compiles them with ``-O2 -mcx16``, runs each with 2 threads under a 5-minute time-out, and fails on any error, a missing ``rumur`` (``apt-get install rumur``) or a time-out. Each model has switches named ``FIX_...``. A switch adds one rule, and set to false it gives back the counterexample below.

Message model
-------------

model/arq_messages.m runs the transmit queues of two bearers against a peer receiver. Bearer 0 has the full protocol: SDU, REFILL and CONFIG packets through one ingress slot (a full pool stalls it), pieces with SN and SO, head, next-new and tail, TX_NEXT, TX_NEXT_ACK, the retransmission queue with ``nack_pending`` and each entry's shared bit, the free pool, re-establishment, and a peer that loses or receives each PDU and builds TS 38.322 status reports (ACK_SN, NACK_SN with SO ranges, NACK range, cut at two NACK fields). The peer may list its two NACK fields in either order. Reports travel through a channel that delays, repeats or loses them. Bearer 1 stores one-piece SDUs, sends them and has them acknowledged, so that it takes every block that bearer 0 frees.

A grant that sends an entry whole clears the ``nack_pending`` mark of the piece where the entry's remaining range starts. A grant that cuts an entry so that its remainder starts in the next piece marks that piece and clears the mark of the piece it left. When the next piece is already marked, another entry of the same SN starts there and is served later, so the moved entry is marked shared and leaves that mark alone when it moves on or is sent whole.

Size: 3 blocks, 2 retransmission entries, SN space 4 with a window of 2, SDUs of 3 units in two pieces (a unit is 16 bytes, a piece 2 units), one report in flight, two NACK fields per report. The packer takes no SDU whose SN would leave the window. This stands in for the real sizes, where 512 blocks never fill a window of 2048 SNs.

Checked in every state: each block is on exactly one queue or free, owned by that queue's bearer; each retransmission entry is on one queue or free; next-new names a piece of SDU TX_NEXT; TX_NEXT_ACK never passes TX_NEXT; TX_NEXT_ACK never passes the peer's RX_NEXT, so no SDU counts as acknowledged before the peer has all of it; a set ``nack_pending`` has an entry starting in its piece. Checked on each action: every PDU reads blocks that are stored, owned by its bearer and hold the SN and SO of its header; new data leaves in SN and SO order; a served entry is either below TX_NEXT_ACK (dropped) or names sent bytes of a live piece; no release frees a piece with unsent bytes; the parser reads each NACK field as the peer meant it; a NACK is posted exactly when no entry of its SN starts in the piece of its first byte. Deadlock is checked as stuttering. With ``FIX_PENDING_MOVE`` off the invariant on ``nack_pending`` fails first, so the half of the last check that catches a skipped NACK was seen to fail on a copy without that invariant (7,980 states).

Left out: poll bits and counters (the peer reports at any time), reordering between two reports in flight (a repeated report stands for an old one arriving late), malformed and framing errors, the parser's cycles between its test of a mark and its POST (a grant can move an entry in that time, and a malformed PDU then hands the mark to the entry that shares it), SDUs of one piece on bearer 0, re-establishment of bearer 1, and the liveness property "every byte is eventually acknowledged". With that property the run explored its 3.2 million states and then proved liveness constraints at about 8,000 per second, far past 5 minutes, so we replaced it by the ``nack_pending`` invariant above, which is the one liveness gap we found.

Pipeline model
--------------

model/state_pipeline.m is one bearer's state row, cycle by cycle, under the four clients of ``bearer_state``. The row goes through a two-stage read-modify-write pipeline (read, then a full-word write). An operation in the read stage sees the write that retires in the same cycle, which stands for forwarding. The port takes one operation a cycle, in the RTL's client order: the scheduler's read and its final operation, then the packer (the linker's PEEK and APPEND, CONFIG), the parser (PEEK, POST, TXACK, DROP) and the release engine (PEEK, RELEASE). Each unit has at most one operation in flight, and the locks are seen as registered, so a lock taken in a cycle is seen by the other side in the next one.

The scheduler holds the bearer from its read until its final operation retires, and after that while a plan that reads one of the bearer's pieces waits for the output stage. It sends one piece a cycle, and with nothing left to send it may keep the hold for any number of cycles, as a row read ahead does while another bearer is served. A TXACK, POST, DROP, RELEASE or CONFIG that reaches the read stage while the hold is up is refused, and its unit issues it again.

Each send, of new data or of the retransmission entry, leaves a plan that reads the sent piece, and the next send waits until the output stage has taken it. The take is a free choice, because ``out_tready`` can stay low for any number of cycles. The hold still covers the cycle of the take, and the taken plan reads its piece at the next edge, ahead of any free at that edge, with the same checks as every other read. In the RTL a beat that reads blocks enters the held last-beat register only while the plan register is empty or being taken, and leaves it only for a free plan register, so the two registers never hold such beats together and one waiting plan stands for both.

The packer stores one piece at a time. Its bank writes land after a free number of cycles, and then the linker raises ``link_lock``, waits while the engine's ``release_busy`` is up, reads the row (PEEK), writes the old tail's next pointer when the pool port allows, and issues APPEND. A CONFIG packet is taken only while the linker is idle. The re-establishment raises ``config_lock``, waits until neither ``status_busy`` nor ``release_busy`` is up, and issues CONFIG, which clears the row. It then frees the old queue one piece a cycle.

The parser starts a status PDU only when no re-establishment holds the bearer and no request of the bearer is queued or running. It reads the row and takes either an ACK_SN or one NACK. The NACK walk reads the queue from the head to the NACKed piece and posts one entry when none is waiting. TXACK follows, then a DROP of the entry when the new TX_NEXT_ACK made it stale (after a refused DROP the row is read again), and last the request when TXACK found the queue valid. Room in the engine's queue and the request's turn at its head are free choices, because requests of other bearers are not modelled.

The engine takes its lock only in a cycle in which ``link_lock``, ``config_lock`` and the scheduler's hold are all down. It reads the row and ends the request when the queue is empty or TX_NEXT_ACK differs from the request's. Otherwise it walks from the head, one piece a cycle when the pool port allows, and collects the pieces below the request's TX_NEXT_ACK into a batch. A batch ends at the tail, at the batch size or at the first piece not below. Each batch goes out as one RELEASE, which changes nothing unless its first piece is still the head and which moves next-new on when next-new names the batch's last piece. The walk goes on while the RELEASE is out and collects the next batch. The released pieces are freed afterwards in order, at one a cycle or slower.

While the request waits for its lock, another bearer's request runs in the RTL, and the engine may read the row early (a PEEK at the lowest port priority) and, once that row says go, start the walk. Both steps come at free moments in the model, which also lets the early results meet a lock taken at any time, not only as the other request leaves. At the lock the early walk goes on, or the walk starts from the early row, only if neither ``link_lock`` nor ``config_lock`` was seen up from the early PEEK's issue to the lock. Otherwise the row is read again under the lock. A RELEASE refused for a grant's hold gives the lock up. The engine takes it again under the same conditions as the first time, and the walk may go on meanwhile. If neither lock was seen up since the refusal, the RELEASE goes out again with its batch. Otherwise every batch not yet released is dropped and the request starts again from its PEEK. A walk read without the lock that finds a piece off its queue only marks the walk, because the RTL reads whatever the block then holds. Such a walk must be dropped.

``new_pending`` follows the RTL. APPEND sets it, a RELEASE that empties the queue and CONFIG clear it, and the final operation clears it when the grant sent everything up to the tail it read and no append has come since.

Pieces are numbered in append order and a freed piece is never used again, which stands for its block going to another bearer. One piece is one SDU and one send, and the SN of a piece is its number less the first number after the last re-establishment.

Size: 4 pieces, batches of 2 (a batch is handed to its RELEASE when full or when the walk has ended), one retransmission entry, one waiting plan and one taken plan. When every piece is freed and every unit is idle the model starts over at SN 0, so a state with no change left is a deadlock.

Checked:

- the queue names only linked pieces, in order (head, next-new, tail);
- every linked piece lies between head and tail (no lost update, no piece lost or linked twice);
- no read of a freed piece, of a piece taken off its queue or of a piece whose writes have not retired, and no walk across a next pointer that the linker has not written;
- no walk kept at the lock after one of its reads without the lock found a piece off its queue;
- no piece freed twice or while it is still on its queue;
- no piece freed, by the engine or by a re-establishment, while a plan that reads it waits or has been taken and not yet read;
- no piece released by the engine unless it is acknowledged (its SN lies below a TX_NEXT_ACK that TXACK wrote), and none while an unacknowledged piece is still linked ahead of it;
- TX_NEXT_ACK never moves back and never passes the sent data, and only sent pieces are acknowledged;
- a bearer with unsent data at rest has ``new_pending`` set;
- deadlock, as stuttering.

Acknowledgements cover a prefix of the queue and the engine frees from the head in order, so the check on an unacknowledged piece ahead can fail only together with the one before it. It was seen to fail alone only on a scratch copy that acknowledges just the newest piece and takes a batch off from its end.

Left out: SNs modulo 2^n and SO within a piece, more than one retransmission entry (a stale entry left behind a live one by the purge), NACK ranges and more than one NACK per PDU, a CONFIG that changes only the poll fields, the rejected packet's frees, the linker working while the next packet is stored, the scheduler's two overlapping grants and its read of a waiting grant before the take, the release engine's yield of its hold to a waiting linker at a batch boundary (it takes the same path as a hold given up under a grant, with the linker's lock always seen), uplink and core resets, and other bearers except as the waits named above and the free moments of the early PEEK and walk. A freed block is never used again, so a RELEASE whose batch was freed by a re-establishment always fails its head check in the model, and a harm that needs the block to come back (a free of a new SDU) is argued from the trace, not checked. The RTL hands a batch at 20 of its 28 pieces while the walk goes on, and the model only when the batch is full. The RTL's cycle counts are kept only as an order of events. The pending flags, for example, follow an operation two cycles after its read stage in the RTL and one in the model, and the engine's first free comes two cycles after the RELEASE's response in the RTL and one in the model.

The plans are one per piece, not one per beat, and the drain is left out. Its beats pass through the plan register while the final operation waits for the drain to end, so in the RTL too only the bearer's last plan can outlive the grant's hold. Plans of other bearers ahead of it, the output's hold of a plan for a waiting bank write and the builder's reuse of a beat read by the plan before are all left to the free take. That a read wins its bank is assumed, not modelled. A freed block is never written in the model, so the harm of a late read (a new SDU's bytes in the PDU) is argued from the free, not checked.

Guards
~~~~~~

Besides the ``FIX_...`` switches, the model has switches named ``GUARD_...``. Each removes one wait or check of the RTL when set to false, and the first error the run then reports is given below (runs of 2026-12-20 after 16:55 UTC on copies of the model with read-ahead and relock, the one switch changed, 2 threads).

.. list-table::
   :header-rows: 1

   * - switch
     - removes
     - first error
     - states
   * - ``GUARD_PEEK_ACK``
     - the engine's end of a request whose PEEK finds another TX_NEXT_ACK
     - piece freed before its acknowledgement
     - 79,392
   * - ``GUARD_LINK_LOCK``
     - the engine's wait on ``link_lock`` and the linker's wait on ``release_busy``
     - use of a piece taken off its queue
     - 13,597
   * - ``GUARD_CONFIG_LOCK``
     - the engine's wait on ``config_lock`` and the re-establishment's wait on ``release_busy``
     - use of a released piece
     - 2,343
   * - ``GUARD_READ_AHEAD``
     - the check that neither lock named the bearer from the early PEEK to the lock
     - use of a released piece
     - 1,325
   * - ``GUARD_RELOCK``
     - the check that neither lock named the bearer while a refused RELEASE waited for the lock
     - use of a released piece
     - 80,942

``GUARD_PEEK_ACK``: TXACK moves TX_NEXT_ACK to 1 and the request for 1 is queued. A CONFIG re-establishes the bearer and a new SDU (SN 0) is stored and linked. The engine's PEEK finds TX_NEXT_ACK 0 but walks on, and releases the new SDU, which was never sent. This is reviewer case T1 with the request already queued.

``GUARD_LINK_LOCK``: the linker reads the row (tail A) for the next SDU. The engine releases A, which is acknowledged and is the tail, so the queue empties. The linker then writes its next pointer into A, a block on its way back to the pool.

``GUARD_CONFIG_LOCK``: the engine reads the row, CONFIG clears it and frees the queue, and the engine's walk reads the freed head. This is the hazard of reviewer case T2. With the guards in, the registered locks let one side through in any cycle, and the model finds neither a double free nor a deadlock.

``GUARD_READ_AHEAD``: a request for TX_NEXT_ACK 1 waits for its lock, and the engine reads the row early (head and tail piece 0) in the cycle in which a re-establishment of the bearer raises ``config_lock``. CONFIG clears the row and frees piece 0. The engine then takes its lock, walks from the early head and reads the freed block. In the RTL that block can already hold a new SDU of the bearer or of another one, whose SN the walk compares with the old TX_NEXT_ACK. A second run with the switch off and no re-establishment gives the linker's half (31,955 states, "release moves the head past the tail"). The early walk reads piece 0, the tail, before the linker has written its next pointer, the linker appends piece 1, and the engine keeps the early walk at its lock. The RELEASE finds a tail other than its batch's last piece, so it moves the head to the next pointer it read, and piece 1 is lost.

``GUARD_RELOCK``: the engine holds pieces 0 to 3, all acknowledged, and sends the batch of pieces 0 and 1 while a grant holds the bearer. The RELEASE is refused and the engine gives the lock up. A re-establishment takes the bearer, clears the row and frees all four pieces. The engine takes its lock again, sends the RELEASE again and walks on to piece 2, a freed block. In the RTL the retried RELEASE finds the new queue's head, and when a new SDU was stored in the batch's first block the head check passes and the engine frees the new SDU's blocks, which are unacknowledged. The linker's half (an append behind a refused batch that ends at the tail) was not reached. With the switch off and no re-establishment the run found no error (121,592 states), because in the model a grant holds the bearer only with data or an entry to send, and an acknowledged batch that ends at the tail leaves neither.

The other checks were seen to fail on scratch copies of the model before read-ahead and relock came in, and these runs were not repeated. The copies are not kept.

.. list-table::
   :header-rows: 1

   * - change
     - first error
     - states
   * - the engine's frees leave the piece marked to free
     - piece freed twice
     - 9,545
   * - TXACK acknowledges only the newest piece, and a batch is taken off from its end
     - piece freed behind an unacknowledged piece
     - 28,434
   * - the walk also takes the piece at TX_NEXT_ACK
     - piece freed before its acknowledgement
     - 1,068
   * - a refused RELEASE still frees its batch
     - queue names only linked pieces
     - 11,532
   * - the re-establishment does not wait for the parser
     - TX_NEXT_ACK within the sent data
     - 4,172

The check that a walk kept at the lock read no piece off its queue has not been seen to fail, because with either new switch off another error comes first. Before read-ahead and relock, two changes gave no error: taking the engine's lock without the wait on the scheduler's hold (143,043 states), which the RTL has for speed only, and RELEASE without its head check (129,681 states), which agrees with reviewer case T11. With the locks in place a RELEASE always finds its first piece at the head.

We also ran a copy with ``cover`` statements (run of 2026-12-20 on the model before read-ahead and relock, 129,681 states). Read-ahead and relock have no cover run yet. Every wait above occurred (the engine behind the linker, a re-establishment and a hold, the linker and the re-establishment behind the engine, the parser behind a request and a re-establishment), as did a refused RELEASE, TXACK, POST, DROP and CONFIG, a second batch, a batch joining frees still in flight, a request ended at its PEEK after a re-establishment, a request for TX_NEXT_ACK 0 walking a new queue, and a grant dropping a stale entry. Two were never reached, an APPEND while a request runs and a RELEASE whose head check fails, as the locks require.

The plan rule has a cover run of its own (runs of 2026-12-21 on copies of the model with the rule, 692,486 states each). A plan waited after its grant's final operation and on into the next grant's read, a CONFIG, a RELEASE and a TXACK were refused for a plan alone, the engine's lock waited on a plan, a plan read a retransmitted piece, and a CONFIG and a RELEASE reached the read stage at the edge at which a taken plan reads its piece. A piece acknowledged while its plan waits was never reached, because TXACK is refused meanwhile.

Last run
--------

Run of 2026-12-21 18:55 UTC, ``make model`` with rumur 2025.02.02 on commit 771cb90 and the message model as described here (2 threads each, 6 min 0 s in all with generation and compile). Other jobs shared the machine's 15 cores, with a load average between 2 and 11 during the run.

.. list-table::
   :header-rows: 1

   * - model
     - states
     - rules fired
     - time
     - result
   * - arq_messages
     - 3,670,072
     - 28,263,188
     - 177 s
     - no error
   * - state_pipeline
     - 692,486
     - 28,888,971
     - 162 s
     - no error

Each model runs under its own 5-minute time-out. The message model takes 177 s of it (185 s in a run under heavier load), so any growth of its size must be paid for by a cut elsewhere. The peer's choice of NACK order costs 16 % of its states, since a copy whose peer keeps increasing order explores 3,166,392 states in 142 s. Read-ahead, relock and the walk during a RELEASE took the pipeline model from 129,681 states in 9 s to 325,187 states in 46 s, and the linker's lock from its packet's last store to its append brought it to 316,931 states in 45 s. The plan rule took it to 692,486 states in 164 s, more than half of its time-out. The output's choice doubles the rules tried in every state with a waiting plan, and each take adds a state with the plan taken and not yet read. The trial with 5 pieces instead of 4 (40 s for 473,403 states) was run before read-ahead and relock and has not been repeated. From the growth seen then, we expect it to run past the time-out with the plan rule.

Counterexamples
---------------

Each one was found with the switch off and is gone with it on. ``FIX_EMPTY_FINAL`` is the exception, because the RTL still has the behaviour of the switch off. The figures given for the message model are of runs of 2026-12-21 on copies with the named switches off and 1 thread, whose breadth-first search gives the shortest trace. A step is one rule fired.

``FIX_NACK_RANGE`` (message model). SDU 0 (48 bytes) is lost whole, and of SDU 1 only bytes 16-31 arrive. The peer reports NACK_SN 0 with NACK range 2, SOstart 0 and SOend 15 (all of SN 0, the first 16 bytes of SN 1). The specification applies SOstart and SOend to every SN of the range, so it posts bytes 0-15 of SN 0 only, and bytes 16-47 of SN 0 are never resent while the peer keeps this encoding. Rule: SOstart belongs to the first SN of a NACK range and SOend to its last; the SNs between are whole.

``FIX_ACK_CAP`` with ``FIX_FLUSH_STATUS`` (message model). Bearer 0 sends SDU 0 whole, the peer reports ACK_SN 1, and a CONFIG re-establishes the bearer while that report is still on its way. The new SDU 0 is sent in part (TX_NEXT 0, partial), then the old report arrives: ACK_SN 1 lies within TX_NEXT_ACK to the highest sent SN plus one, so the pieces of the new SDU 0 are freed while next-new still names one of them. This is the second review's case reached without any posted unsent range. Rules: TX_NEXT_ACK never passes a partly sent TX_NEXT (the new TX_NEXT_ACK is capped at TX_NEXT); and the system must not deliver a status PDU made before a re-establishment of its bearer ("release of a piece with unsent bytes", 15,757 states, 10 steps). With only ``FIX_FLUSH_STATUS`` off, the cap keeps the block's memory safe, but the new SDU 0 is still lost. It is sent whole and lost, and the old report then moves TX_NEXT_ACK to 1 and releases it ("TX_NEXT_ACK never passes the peer's RX_NEXT", 15,795 states, 10 steps). With only ``FIX_ACK_CAP`` off the run finds no error (3,670,072 states), because only a report made before a re-establishment can acknowledge past a partly sent TX_NEXT.

``FIX_PENDING_MOVE`` (message model). A 48-byte SDU is sent, bytes 16-47 are lost, and the NACK posts one entry for SO 16 to 47 and marks piece 0. The grant resends bytes 16-31 only, so the remainder of the entry starts in piece 1, and piece 0 keeps its mark with no entry starting in it. If that resend is lost too, every later NACK of bytes 16-31 is skipped as a duplicate, and the SDU is never acknowledged ("nack_pending marks a pending entry", 2,584 states, 7 steps). Rule: when an entry's remainder moves to the next piece, that piece is marked and the mark of the piece it left is cleared.

``FIX_SHARED_FLAG`` (message model). SDU 0 (48 bytes) is stored. Bytes 0-15 arrive, and the peer's report (NACK_SN 0, SO 16 to 0xFFFF) waits in the channel while bytes 16-31 arrive and bytes 32-47 are lost. The report then posts entry A (SO 16-47), which marks piece 0. A second report (NACK_SN 0, SO 32 to 0xFFFF) posts entry B, which marks piece 1, and stays in the channel. The grant resends bytes 16-31 of A, so the remainder of A moves into piece 1, and then sends A's bytes 32-47 whole and clears the mark of piece 1, although B still starts there. The second report arrives again, and its NACK is posted a second time ("NACK posted while an entry of its piece is pending", 35,396 states, 12 steps). Bytes 32-47 are then queued twice. Rule: an entry whose remainder moves into a piece that is already marked is shared, and a shared entry leaves the mark alone when it moves on or is sent whole.

``FIX_LOWEST_NACK`` (message model). SDU 0 (48 bytes) and the first piece of SDU 1 are stored. SDU 0 is sent whole and lost, and bytes 0-15 of SDU 1 arrive. The peer reports ACK_SN 2 with NACK_SN 1 (SO 16 to 0xFFFF) ahead of NACK_SN 0 (all of it). The range of SN 1 is empty after the cut, and SN 0 gets an entry. Taken from the first NACK in the window, TX_NEXT_ACK becomes 1, and the pieces of SDU 0 are released although the peer has none of it ("TX_NEXT_ACK never passes the peer's RX_NEXT", 3,973 states, 8 steps). Rule: TX_NEXT_ACK becomes the NACKed SN of least distance from TX_NEXT_ACK, whatever the order of the fields. With the fields in increasing order, as TS 38.322 lists them, the two rules agree.

``FIX_FINAL_MASK`` (pipeline model). The parser releases the last piece while a stale entry keeps ``retx_pending`` set. A grant reads the empty row, drops the entry, and the packer appends a new piece to the empty queue (head, next-new, tail) before the grant's final operation. That operation writes next-new from its read, which named nothing. Rule: the final operation writes next-new and new_so only when the grant sent new data. Since the release engine came in, the parser drops stale entries before it posts its request, and with re-establishment left out this path no longer occurs in the model (run of 2026-12-20 on a copy with ``FIX_FINAL_MASK`` off and no CONFIG, 59,138 states, no error). The counterexample now comes from a re-establishment. A CONFIG clears the row in the cycle after a grant picked the bearer on ``new_pending``, the grant reads the empty row and sends nothing, and its final operation writes next-new from that read.

``FIX_RELEASE_MOVES`` (pipeline model). A grant reads tail A, a second piece B is appended, the grant sends A and stops at its end (next-new A, all of A sent), and the append of B did not move next-new because the scheduler had not caught up when it ran. The peer acknowledges A, the parser frees it, and next-new names a freed block whose next pointer the next grant would follow. Rule: a release of the piece that next-new names moves next-new to the released piece's successor (the parser has the successor from its walk). With the engine the same sequence ends in the engine's RELEASE of A, and the RTL moves next-new when it names the batch's last piece.

``FIX_EMPTY_FINAL`` (pipeline model, open in the RTL). A CONFIG re-establishes a bearer whose SDU is still unsent, and the scheduler picks the bearer on ``new_pending`` before the flag has followed the CONFIG. The scheduler reads the cleared row (queue empty, tail field 0) and holds it. While it holds, a new SDU of the bearer is stored in block 0 and appended to the empty queue, which sets ``new_pending``. The grant sends nothing, and its SCHED operation says that all was sent up to tail 0. The row's tail is now block 0, so ``bearer_state`` clears ``new_pending``, and the SDU waits unseen until another SDU of the bearer is stored. The model stands for the block's index with a free choice at the final operation (``reuse``), since its pieces are never reused. In the RTL (``grant_scheduler`` S_ROW2 and S_FINAL, ``bearer_state`` OP_SCHED) an empty read sets ``all_sent`` and passes the row's tail field as ``aux``. By our reading, a grant's own read reaches S_FINAL within a few cycles, too soon for the packer to store and link an SDU after the CONFIG, but a row read ahead is held while another bearer's grant is served, which gives the packer the time. The pick must come within about two cycles of the CONFIG, before the pending flags follow it, and the SDU's last piece must be in block 0. No simulation of this sequence was run. After an empty read by a RELEASE the tail field names the freed old tail instead, but ``new_pending`` is already clear then and the scheduler does not pick the bearer. This is a third path of reviewer case T3 (the tail field of an emptied queue). Rule (what the switch on models): after a read that found the queue empty, SCHED clears ``new_pending`` only while the queue is still empty. The scheduler would pass the queue-valid bit it read along with the tail.

``FIX_PLAN_HOLD`` (pipeline model, reviewer case U2). Piece 0 is stored and linked, and a grant reads the row in the cycle in which a CONFIG packet of the bearer is found. The CONFIG reaches the read stage while the grant holds the bearer and is refused. The grant sends piece 0, which leaves a plan that reads it, and issues its final operation, and the CONFIG is issued again right behind it. The output stage takes no plan. The final operation retires and the hold ends, so the CONFIG passes, clears the row and takes piece 0 off the queue, and the re-establishment frees it while the plan still waits ("piece freed while a plan reads it", 2,822 states). In the RTL the free list can give the block to a new SDU, whose bank writes land because no plan reads, and the PDU then carries the new SDU's bytes. Two more copies have the switch off. The one with no re-establishment gives the release engine's half (47,535 states). The peer acknowledges piece 0 after the final operation, the engine takes its lock as soon as the hold is down, and it releases piece 0 and frees it while the plan waits. The one without the new check ends at the read instead ("use of a released piece", 201 states), because the plan is taken at the edge at which the re-establishment frees piece 0, and reads the freed block at the next edge. These are runs of 2026-12-21 with 2 threads. Rule (what the switch on models): a plan that reads blocks holds its bearer until the output stage takes it. The RTL has had this rule since the hold grew to five slots.

The pipeline model first failed on two back-to-back releases that both freed the head read by the parser before either had retired. We fixed the model, not the design: a release operation frees the head it reads in the pipeline, as the atomic update requires.

Decisions
---------

- SOstart and SOend of a NACK range follow TS 38.322, not the wording of the Handling section.
- TX_NEXT_ACK is capped at TX_NEXT while the SDU at TX_NEXT is partly sent.
- Status PDUs made before a re-establishment are the system's to discard; the block does not tell them apart.
- ``nack_pending`` follows the start of an entry's remainder.
- An entry whose remainder moves into a piece already marked for another entry leaves that mark to the other entry, which is served after it.
- TX_NEXT_ACK is taken from the NACKed SN of least distance from TX_NEXT_ACK, in whatever order the NACK fields come.
- The scheduler's final operation leaves next-new and new_so alone when it sent no new data.
- A release of the piece that next-new names moves next-new to its successor.
- A plan that reads blocks holds its bearer until the output stage takes it.
- "Below TX_NEXT_ACK" for an entry is ``(TX_NEXT_ACK - SN) mod 2^n`` in 1 to the window size, and the NACK window is ``(SN - TX_NEXT_ACK) mod 2^n`` below the count of SNs with sent bytes, so an empty window accepts nothing.
- The window is never checked at the grant, since 512 blocks cannot hold 2048 SDUs; a change of pool size or SN length must keep the pool below the window.

Bench cases
-----------

The top-level testbench must test each of these:

- a NACK with NACK range 2, SOstart in the first SDU and SOend in the second, both partly received;
- an ACK_SN of TX_NEXT plus one with no NACK while the SDU at TX_NEXT is partly sent (a stale report after a re-establishment);
- a retransmission cut inside its entry so that the remainder starts in the next piece, the retransmission lost, and the same range NACKed again;
- two entries of one SDU, the first cut by a grant so that its remainder starts in the piece where the second starts, the first then sent whole, and the second's range NACKed again (``FIX_SHARED_FLAG``);
- a STATUS PDU with two NACKs in the window in decreasing SN order, the higher one's range empty after the cut (``FIX_LOWEST_NACK``);
- a release of the last piece while a stale entry is pending, then an SDU stored while the next grant drops that entry;
- a grant that ends at the end of the tail piece while a new piece is appended, then an acknowledgement of that piece before the next grant;
- a re-establishment of a bearer with unsent data in each of the cycles around the scheduler's pick of that bearer, with an SDU stored before the grant's final operation;
- a re-establishment of a bearer with unsent data in the two cycles before the scheduler reads its row ahead during another bearer's long grant, then an SDU of the re-established bearer stored in block 0 before that row is taken up, and the SDU must be sent by a later grant (``FIX_EMPTY_FINAL``, expected to fail on the RTL of today);
- a status PDU's request queued behind requests of other bearers, then a re-establishment of its bearer and a new SDU stored before the request reaches the engine (``GUARD_PEEK_ACK``, reviewer case T1);
- a re-establishment timed from 3 cycles before to 3 cycles after the engine takes its lock for the same bearer, and an SDU of that bearer linked in the same window (``GUARD_CONFIG_LOCK`` and ``GUARD_LINK_LOCK``, reviewer case T2);
- a request queued behind another bearer's request, with a re-establishment of its bearer and, in a second run, an SDU of its bearer linked, each timed from the cycle of its early PEEK to the cycle in which it takes the lock as the other request leaves (``GUARD_READ_AHEAD``);
- a RELEASE refused by a grant of its bearer, then a re-establishment of that bearer with a new SDU stored in the first block of the refused batch before the engine takes the lock again (``GUARD_RELOCK``);
- a RELEASE of a batch that ends at the tail refused by a grant, then an SDU of the bearer linked before the engine takes the lock again (``GUARD_RELOCK``, the linker's half, which the model did not reach);
- ``out_tready`` held low while a bearer's last planned beat waits after its final operation, then a re-establishment of that bearer and, in a second run, an acknowledgement of the piece that the beat reads, each followed by new SDUs that would take the freed block, and the beat must carry the bytes stored when its grant read the bearer (``FIX_PLAN_HOLD``, reviewer case U2).
