Protocol models
===============

We model-check the ARQ rules and the state row pipeline in Murphi with the rumur checker before the scheduler, parser and state RTL are written. ``make model`` (model/model.mk) generates both verifiers into build/model/, compiles them with ``-O2 -mcx16``, runs each with 2 threads under a 5-minute time-out, and fails on any error, a missing ``rumur`` (``apt-get install rumur``) or a time-out. Each model has switches named ``FIX_...``. Set to false, a switch gives the behaviour of the specification text, and the counterexample below comes back.

Message model
-------------

model/arq_messages.m runs the transmit queues of two bearers against a peer receiver. Bearer 0 has the full protocol: SDU, REFILL and CONFIG packets through one ingress slot (a full pool stalls it), pieces with SN and SO, head, next-new and tail, TX_NEXT, TX_NEXT_ACK, the retransmission queue with ``nack_pending``, the free pool, re-establishment, and a peer that loses or receives each PDU and builds TS 38.322 status reports (ACK_SN, NACK_SN with SO ranges, NACK range, cut at two NACK fields). Reports travel through a channel that delays, repeats or loses them. Bearer 1 stores one-piece SDUs, sends them and has them acknowledged, so that it takes every block that bearer 0 frees.

Size: 3 blocks, 2 retransmission entries, SN space 4 with a window of 2, SDUs of 3 units in two pieces (a unit is 16 bytes, a piece 2 units), one report in flight, two NACK fields per report. The packer takes no SDU whose SN would leave the window. This stands in for the real sizes, where 512 blocks never fill a window of 2048 SNs.

Checked in every state: each block is on exactly one queue or free, owned by that queue's bearer; each retransmission entry is on one queue or free; next-new names a piece of SDU TX_NEXT; TX_NEXT_ACK never passes TX_NEXT; a set ``nack_pending`` has an entry starting in its piece. Checked on each action: every PDU reads blocks that are stored, owned by its bearer and hold the SN and SO of its header; new data leaves in SN and SO order; a served entry is either below TX_NEXT_ACK (dropped) or names sent bytes of a live piece; no release frees a piece with unsent bytes; the parser reads each NACK field as the peer meant it. Deadlock is checked as stuttering.

Left out: poll bits and counters (the peer reports at any time), reordering between two reports in flight (a repeated report stands for an old one arriving late), malformed and framing errors, SDUs of one piece on bearer 0, re-establishment of bearer 1, and the liveness property "every byte is eventually acknowledged". With that property the run explored its 3.2 million states and then proved liveness constraints at about 8,000 per second, far past 5 minutes, so we replaced it by the ``nack_pending`` invariant above, which is the one liveness gap we found.

Pipeline model
--------------

model/state_pipeline.m is one bearer's state row, cycle by cycle. The row goes through a two-stage read-modify-write pipeline (read, then a full-word write); an operation in the read stage sees the write that retires in the same cycle, which stands for forwarding. The state port takes, in order: the scheduler's read, its final operation, the packer's append, the parser's release or post. The scheduler holds the bearer from its read until its final operation retires, and the parser issues nothing while it holds. The packer allocates a piece, waits a free number of cycles for both bank writes to retire, then appends. ``new_pending`` is recomputed from the row after every operation. Pieces are numbered in append order and a released piece is never used again, which stands for its block going to another bearer.

Size: 3 pieces, one retransmission entry, one piece per send. When all pieces are released and every unit is idle the model starts over, so a state with no change left is a deadlock.

Checked: the queue names only linked pieces in order (head, next-new, tail); every linked piece lies between head and tail (no lost update, no piece lost or linked twice); no read of a released piece or of a piece whose writes have not retired; a bearer with unsent data at rest has ``new_pending`` set; deadlock as stuttering.

Left out: SNs, SO within a piece, the descriptor RMW of the old tail's next pointer (the append is taken to carry it), the retransmission list's own RAM port, and more than one bearer.

Last run
--------

Run of 2026-12-20 05:42 UTC, ``make model`` with rumur 2025.02.02 (2 threads each, 3 min 14 s in all with generation and compile):

.. list-table::
   :header-rows: 1

   * - model
     - states
     - rules fired
     - time
     - result
   * - arq_messages
     - 3,189,368
     - 22,707,032
     - 167 s
     - no error
   * - state_pipeline
     - 1,653
     - 39,680
     - 1 s
     - no error

The message model takes more than half of the 5-minute budget. Any growth of its size must be paid for by a cut elsewhere.

Counterexamples
---------------

Each one was found with the switch off and is gone with it on.

``FIX_NACK_RANGE`` (message model). SDU 0 (48 bytes) is lost whole, and of SDU 1 only bytes 16-31 arrive. The peer reports NACK_SN 0 with NACK range 2, SOstart 0 and SOend 15 (all of SN 0, the first 16 bytes of SN 1). The specification applies SOstart and SOend to every SN of the range, so it posts bytes 0-15 of SN 0 only, and bytes 16-47 of SN 0 are never resent while the peer keeps this encoding. Rule: SOstart belongs to the first SN of a NACK range and SOend to its last; the SNs between are whole.

``FIX_ACK_CAP`` with ``FIX_FLUSH_STATUS`` (message model). Bearer 0 sends SDU 0 whole, the peer reports ACK_SN 1, and a CONFIG re-establishes the bearer while that report is still on its way. The new SDU 0 is sent in part (TX_NEXT 0, partial), then the old report arrives: ACK_SN 1 lies within TX_NEXT_ACK to the highest sent SN plus one, so the pieces of the new SDU 0 are freed while next-new still names one of them. This is the second review's case reached without any posted unsent range. Rules: TX_NEXT_ACK never passes a partly sent TX_NEXT (the new TX_NEXT_ACK is capped at TX_NEXT); and the system must not deliver a status PDU made before a re-establishment of its bearer. The cap keeps the block's memory safe without the second rule, but a stale acknowledgement still loses the new SDU 0 at the protocol level.

``FIX_PENDING_MOVE`` (message model). A 48-byte SDU is sent, bytes 16-47 are lost, and the NACK posts one entry for SO 16 to 47 and marks piece 0. The grant resends bytes 16-31 only, so the remainder of the entry starts in piece 1, and piece 0 keeps its mark with no entry starting in it. If that resend is lost too, every later NACK of bytes 16-31 is skipped as a duplicate, and the SDU is never acknowledged. Rule: when an entry's remainder moves to the next piece, the mark of the piece it left is cleared.

``FIX_FINAL_MASK`` (pipeline model). The parser releases the last piece while a stale entry keeps ``retx_pending`` set. A grant reads the empty row, drops the entry, and the packer appends a new piece to the empty queue (head, next-new, tail) before the grant's final operation. That operation writes next-new from its read, which named nothing. Rule: the final operation writes next-new and new_so only when the grant sent new data.

``FIX_RELEASE_MOVES`` (pipeline model). A grant reads tail A, a second piece B is appended, the grant sends A and stops at its end (next-new A, all of A sent), and the append of B did not move next-new because the scheduler had not caught up when it ran. The peer acknowledges A, the parser frees it, and next-new names a freed block whose next pointer the next grant would follow. Rule: a release of the piece that next-new names moves next-new to the released piece's successor (the parser has the successor from its walk).

The pipeline model first failed on two back-to-back releases that both freed the head read by the parser before either had retired. We fixed the model, not the design: a release operation frees the head it reads in the pipeline, as the atomic update requires.

Decisions
---------

- SOstart and SOend of a NACK range follow TS 38.322, not the wording of the Handling section.
- TX_NEXT_ACK is capped at TX_NEXT while the SDU at TX_NEXT is partly sent.
- Status PDUs made before a re-establishment are the system's to discard; the block does not tell them apart.
- ``nack_pending`` follows the start of an entry's remainder.
- The scheduler's final operation leaves next-new and new_so alone when it sent no new data.
- A release of the piece that next-new names moves next-new to its successor.
- "Below TX_NEXT_ACK" for an entry is ``(TX_NEXT_ACK - SN) mod 2^n`` in 1 to the window size, and the NACK window is ``(SN - TX_NEXT_ACK) mod 2^n`` below the count of SNs with sent bytes, so an empty window accepts nothing.
- The window is never checked at the grant, since 512 blocks cannot hold 2048 SDUs; a change of pool size or SN length must keep the pool below the window.

Bench cases
-----------

The top-level testbench must test each of these:

- a NACK with NACK range 2, SOstart in the first SDU and SOend in the second, both partly received;
- an ACK_SN of TX_NEXT plus one with no NACK while the SDU at TX_NEXT is partly sent (a stale report after a re-establishment);
- a retransmission cut inside its entry so that the remainder starts in the next piece, the retransmission lost, and the same range NACKed again;
- a release of the last piece while a stale entry is pending, then an SDU stored while the next grant drops that entry;
- a grant that ends at the end of the tail piece while a new piece is appended, then an acknowledgement of that piece before the next grant.
