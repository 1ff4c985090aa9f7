Bellbird-RLC interface
======================

Bellbird-RLC is the transmit side of 5G NR RLC acknowledged mode for one cell group of 256 bearers. It stores SDU payload as it arrives on the ingress stream, cuts RLC AMD PDUs out of it on each MAC grant, and holds every byte until a status PDU from the peer acknowledges it. This document is the behaviour seen at the ports and registers. The plan (doc/plan.rst) gives the implementation.

Byte order is the same on every stream: byte 0 of a beat is ``tdata[7:0]``, and a field of several bytes in a PDU is sent most significant byte first, as in TS 38.322. All ports are synchronous to the clock given in the table, sampled on its rising edge.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 850 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``ul_clk``
     - in
     - 1
     -
     - uplink clock, 491.52 MHz, asynchronous to ``clk``
   * - ``ul_rst_n``
     - in
     - 1
     - async
     - uplink reset, active low
   * - ``in_tvalid``, ``in_tready``, ``in_tlast``
     - in, out, in
     - 1
     - clk
     - ingress AXI4-Stream handshake and packet end
   * - ``in_tdata``, ``in_tkeep``
     - in
     - 128, 16
     - clk
     - ingress beat and byte enables
   * - ``in_credit``
     - out
     - 1
     - clk
     - one block credit for the sender in each cycle it is high (see Block credit); a register output
   * - ``gnt_valid``, ``gnt_ready``
     - in, out
     - 1
     - clk
     - grant handshake; ``gnt_ready`` is a register output
   * - ``gnt_bytes``
     - in
     - 16
     - clk
     - byte budget of the grant
   * - ``gnt_bearer``
     - in
     - 32
     - clk
     - up to four bearers in priority order, bearer i in bits [8i+7:8i]
   * - ``gnt_count``
     - in
     - 3
     - clk
     - number of valid bearers, 0 to 4 (5 to 7 are taken as 4)
   * - ``out_tvalid``, ``out_tready``, ``out_tlast``
     - out, in, out
     - 1
     - clk
     - output AXI4-Stream handshake; ``out_tlast`` ends each PDU
   * - ``out_tdata``, ``out_tkeep``, ``out_tuser``
     - out
     - 128, 16, 16
     - clk
     - output beat, byte enables and side band
   * - ``st_tvalid``, ``st_tready``, ``st_tlast``
     - in, out, in
     - 1
     - ul_clk
     - status stream handshake and packet end
   * - ``st_tdata``
     - in
     - 64
     - ul_clk
     - status stream word
   * - ``tck``, ``tms``, ``tdi``, ``tdo``, ``trst_n``
     - in, in, in, out, in
     - 1
     - tck
     - IEEE 1149.1 test access port; ``trst_n`` is asynchronous
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - clk
     - scan shift enable and test mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16
     - clk
     - scan chain inputs and outputs; chains are stitched in the layout, so ``scan_out`` carries the last flip-flop of each chain and is undefined outside scan shift (the RTL drives it low)

In functional operation ``scan_en`` and ``test_mode`` are low.

Ingress
-------

Every ingress packet starts with a header beat, followed by the payload beats. ``in_tlast`` marks the last beat of the packet. The payload of ``C`` bytes takes ``ceil(C/16)`` beats, byte ``k`` of the payload in byte ``k mod 16`` of beat ``k/16``. ``in_tkeep`` is ignored on the header beat and on all payload beats but the last, whose enabled bytes must be the first ``C mod 16`` (all 16 when that is 0).

.. list-table:: Header beat
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - [1:0]
     - kind
     - 0 SDU, 1 REFILL, 2 CONFIG, 3 reserved
   * - [7:2]
     - reserved
     - ignored
   * - [15:8]
     - bearer
     - bearer number, 0 to 255
   * - [31:16]
     - count
     - payload bytes in this packet; ignored for CONFIG
   * - [47:32]
     - length
     - SDU only: total length of the SDU in bytes, 1 to 9000
   * - [63:48]
     - reserved
     - ignored
   * - [95:64]
     - config
     - CONFIG only: the configuration word
   * - [127:96]
     - reserved
     - ignored

An SDU packet opens a new SDU of ``length`` bytes and carries its first ``count`` bytes. A REFILL packet carries the next ``count`` bytes of the bearer's open SDU. A CONFIG packet has no payload beats (``in_tlast`` is set on its header beat) and writes the bearer's configuration word.

Every SDU or REFILL packet of an SDU but its last carries a multiple of 32 bytes, so an SDU's bytes are stored in 32-byte pieces that start at SO 0, 32, 64 and so on. The packet that completes the SDU may carry any count.

A packet is rejected when any of these holds. A rejected packet is consumed up to ``in_tlast``, stores nothing, and sets the sticky flag ``INGRESS_REJECT`` (see Diagnostic register).

* kind 3;
* SDU or REFILL for a disabled bearer;
* SDU with ``length`` of 0 or over 9000, ``count`` of 0, ``count`` over ``length``, or ``count`` below ``length`` and not a multiple of 32;
* SDU while the bearer already has an open SDU;
* REFILL with no open SDU, ``count`` of 0, ``count`` over the bytes still missing, or ``count`` below the bytes still missing and not a multiple of 32;
* SDU or REFILL whose beat count disagrees with ``count`` (``in_tlast`` early or late); such a packet is consumed to its ``in_tlast`` and any pieces it had already stored are returned to the free list;
* CONFIG without ``in_tlast`` on its header beat.

Each accepted SDU takes the bearer's next SN (the SN of its previous SDU plus one, modulo the SN space; 0 for the first SDU after the bearer is established). Payload occupies one 32-byte block per piece. The block pool holds 512 blocks (16 KiB). A header beat is taken without a look at the pool, so it can follow the last beat of the packet before it in the next cycle. An SDU packet reserves blocks for the whole SDU (``ceil(length/32)``) before its first payload beat is stored, so its REFILLs always find blocks. The sender starts an SDU only with credits for its blocks (see Block credit), so an SDU always finds its blocks, and a full pool holds back no packet and drops nothing. A rejected SDU or a re-establishment returns its unused reservation. A packet's pieces become visible to grants together, once its last beat has been taken, its bank writes have landed and its queue append is done. That is 11 cycles after the edge that took the last beat in an idle block, and the block gives no fixed bound. The append waits for the appends of the packets before it, for a re-establishment before it that waits for a grant, for a release of the same bearer that is running (its batch in progress and that batch's release, which waits while a grant serves the bearer), and for the state and descriptor ports, on which grants go first.

Block credit
~~~~~~~~~~~~

The sender sees the pool through credits. In each cycle with ``in_credit`` high at the rising edge of ``clk``, the block hands it one credit, the right to fill one block, and the sender keeps the count (0 to 512 while it keeps the rule, 10 bits). It may send the header of an SDU packet only while it holds ``ceil(length/32)`` credits, and it spends them with that header. A credit counts from the edge at which it is sampled, so it may be spent on a header presented at that edge. REFILL and CONFIG packets need none, because an SDU's first packet reserves the blocks of all its REFILLs. The sender must never send an SDU header with ``length`` 0 or over 9000, and such a header costs no credit if it is sent.

* The sender holds its count at 0 while ``rst_n`` is low, and counts no credit then. ``in_credit`` is low from the third edge of ``clk`` with ``rst_n`` low, through the sweep and from MBIST start to the next core reset, which must follow MBIST and a TAP reset during it. After each sweep the block hands out 512 credits, one a cycle.
* Credits come back only as blocks become free and unreserved: blocks released after a STATUS PDU or by a re-establishment, the unused reservation of an open SDU that a re-establishment ends, and every block of a rejected SDU. An SDU packet whose header is rejected (a disabled bearer, an open SDU, a bad count) gives its ``ceil(length/32)`` credits back. The block keeps no poll timer, so while the peer sends no status PDU the stored blocks and their credits stay out until a re-establishment of their bearer or a core reset. A sender that waits for credits needs its own timer for that case.
* The block hands out at most one credit a cycle, 3 cycles after a block is released and 4 after a rejected packet frees one. A return of many blocks at once (a rejected header or an open SDU's reservation) leaves one a cycle. The block counts an SDU's credits as spent when the SDU's header leaves its input buffer, and never hands out a credit for which the SDUs sent before it leave no free and unreserved block. An SDU sent with its credits is therefore never held for blocks.
* While an SDU waits at the sender for credits, the sender must go on sending the packets behind it that need none (REFILLs and CONFIGs of other bearers), since the REFILLs of open SDUs and the CONFIGs that free blocks may be the only way to get the credits back. A sender that keeps one queue in order can hold the pool for ever (an open SDU of 9,000 bytes holds 282 blocks, and a second one waits for credits ahead of the first one's REFILLs). Packets of one bearer act in the order received. A CONFIG that re-establishes a bearer discards the bearer's SDUs (TS 38.322, section 5.1.2), so the sender drops that bearer's SDU waiting for credits and sends the CONFIG. A CONFIG that changes only the poll fields waits behind its bearer's SDU.
* A packet that the block takes as the payload of the packet before it (an ``in_tlast`` late or missing) costs the credits spent on its SDU header until the next core reset, since the block never sees that header. An SDU sent without its credits waits for blocks at the head of the ingress. At most four beats after its header are taken, and ``in_tready`` then stays low until enough blocks are released. Nothing behind it moves meanwhile. It is not rejected.
* The block takes an SDU's credits back only out of those it has handed out and not yet taken back. While an SDU sent without its credits waits, the block hands out credits for the blocks that the SDU then reserves. A sender that spends only the credits it holds on such an SDU therefore receives up to the credits it lacked too many. Until the next core reset its count can exceed the free blocks and 512, and an SDU sent with its credits can then wait for blocks. A sender whose count goes below 0 by the SDU's whole cost ends short instead, by up to the credits it lacked.

Within this rule no packet waits for blocks, and open SDUs cannot hold the pool, since their REFILLs need no credit and fill the blocks already reserved for them. The ingress still waits for the block's own work: a re-establishment frees its bearer's pieces and retransmission entries itself, about 3 cycles each, and waits while a grant serves the bearer (see Configuration word), and a packet of a bearer that the block has not seen recently takes about 6 cycles to look up. Packets behind them wait with their credits in hand.

Configuration word
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - [0]
     - enable
     - bearer is established
   * - [1]
     - sn18
     - 0: 12-bit SN, 1: 18-bit SN
   * - [15:8]
     - poll_pdu
     - pollPDU, in PDUs; 0 is infinity
   * - [23:16]
     - poll_byte
     - pollByte, in units of 1024 bytes; 0 is infinity
   * - others
     - reserved
     - stored, no effect

After a core reset every bearer is disabled with all fields 0. A CONFIG that changes ``enable`` or ``sn18`` re-establishes the bearer (TS 38.322, section 5.1.2): its stored pieces, open SDU and retransmission entries are released, its state is cleared (TX_NEXT, TX_NEXT_ACK and the poll counters to 0), and then the new word takes effect. A CONFIG that changes only the poll fields keeps the bearer's data. A re-establishment waits while a grant is serving that bearer, and later packets wait behind it. While ``out_tready`` is low, the grant goes on serving the bearer until at most six of its beats for that bearer remain unsent, because the output holds up to six beats that are already built. Every PDU of a grant therefore carries the bytes that were stored when the grant read the bearer, however long its beats wait. The re-establishment, and the use of its released blocks by new SDUs, can come no earlier than the cycle in which at most six beats of the grants serving the bearer remain to be accepted on the output.

Grant
-----

A grant is taken on a rising edge with ``gnt_valid`` and ``gnt_ready`` both high. While ``gnt_valid`` is high and ``gnt_ready`` low, ``gnt_bytes``, ``gnt_bearer`` and ``gnt_count`` hold their values, as in any valid/ready handshake, so the block may read a waiting grant before it takes it. ``gnt_ready`` is low during reset, during the reset sweep, from MBIST start to the next core reset, and while the block cannot promise the first output beat of a new grant within 12 cycles. It may be low at other times too, and an idle block takes at most one grant in any two cycles. A pause of the status stream, even inside a STATUS PDU, never holds it low.

The grant's bearers are served in order, each until the remaining budget ``R`` (starting at ``gnt_bytes``) is too small for its next PDU or it has nothing left to send. A bearer that is disabled or has nothing to send is skipped. A bearer may appear more than once in a grant; a later appearance finds what is left.

For each bearer, retransmissions come first, in the order their ranges were posted, then new data in SN and SO order.

AMD PDU header
~~~~~~~~~~~~~~

The header is that of TS 38.322, section 6.2.2.4. Its length ``H`` is 2 bytes with 12-bit SNs and 3 with 18-bit SNs, plus 2 for the SO field when the segment does not start at SO 0.

.. list-table::
   :header-rows: 1

   * - SN length
     - byte 0
     - byte 1
     - byte 2
   * - 12
     - D/C=1, P, SI[1:0], SN[11:8]
     - SN[7:0]
     - SO[15:8], SO[7:0] follow when present
   * - 18
     - D/C=1, P, SI[1:0], R=0, R=0, SN[17:16]
     - SN[15:8]
     - SN[7:0], then SO[15:8], SO[7:0] when present

SI is 00 for a complete SDU, 01 for a first segment, 10 for a last segment and 11 for a middle segment.

Segment cut
~~~~~~~~~~~

Let the next bytes to send for a bearer be SO ``S`` to ``E`` (inclusive) of SDU SN with total length ``L``. The PDU carries ``P = min(E - S + 1, R - H)`` bytes, from SO ``S``. No PDU is made when ``R < H + 1``: the bearer is then done for this grant, and the next bearer is tried with the same ``R``. ``R`` falls by ``H + P``.

For a retransmission entry ``S`` to ``E`` is its range. An entry that is not consumed whole keeps its remaining range at the head of the bearer's retransmission queue. An entry whose SN lies below TX_NEXT_ACK when it is served is dropped without sending anything.

For new data ``S`` is the SO of the next unsent byte and ``E`` is the last byte of the SDU that has been stored. When the SDU is still open, sending stops at its stored end, and the bearer is done for this grant. TX_NEXT advances when the PDU that carries an SDU's last byte is made.

Poll bit
~~~~~~~~

Each bearer counts PDU_WITHOUT_POLL and BYTE_WITHOUT_POLL (TS 38.322, section 5.3.3.2). A PDU of new data adds 1 and its payload bytes to them. P is set in a PDU when, after it, the bearer's retransmission queue and its unsent new data are both empty, or when it carries new data and PDU_WITHOUT_POLL has reached poll_pdu or BYTE_WITHOUT_POLL has reached 1024 times poll_byte (a field of 0 never triggers). Setting P clears both counters. Both saturate at their width (8 and 20 bits). Entries whose SN lies below TX_NEXT_ACK may still stand in the queue (see Handling), so P is free while only such entries remain.

The block keeps no t-PollRetransmit timer (TS 38.322, section 5.3.3.4) and never polls again on its own. When a PDU that carried P is lost and the peer sends no status PDU, its bytes are not sent again and stay stored until a status PDU or a re-establishment of the bearer.

Output
------

Every PDU starts on a new beat, with its header in byte 0 onward and the payload straight after it. All beats of a PDU but the last carry 16 bytes, and ``out_tkeep`` of the last enables its first bytes only. ``out_tlast`` is set on the last beat of each PDU.

.. list-table:: ``out_tuser``
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - [7:0]
     - bearer
     - bearer of the PDU; 0 on an empty beat
   * - [8]
     - grant_end
     - last beat of the grant
   * - [9]
     - first
     - first beat of a PDU
   * - [10]
     - retx
     - the PDU is a retransmission
   * - [15:11]
     - reserved
     - 0

Every grant is answered, in the order taken, and its last beat has ``grant_end`` set. ``out_tvalid`` may fall between any two beats, even inside a PDU (a bank write that has waited takes one cycle from the builders, at most once in any 8 cycles), and the other output pins are undefined while it is low. A grant that produces no PDU (no bearer with data, or too few bytes for any header) is answered by one beat with ``out_tkeep`` all zero, ``out_tlast`` and ``grant_end`` set, and ``first`` and ``bearer`` zero. The same empty beat also ends a grant whose first PDU is a retransmission of a single beat, when at least 3 bytes of the grant are left after it and nothing else of the grant follows. That beat carries no ``grant_end``, because it leaves before the bearer's next entry is read, to keep the 12-cycle bound. This happens when the bearer still holds retransmission entries behind that PDU and they turn out stale (their SN was acknowledged after they were posted) or the first live one does not fit the bytes left (a grant of 19 bytes for an 18-bit bearer, a retransmission of 15 bytes, 4 bytes left and a next entry that needs 6). It also happens when that PDU was the bearer's last entry and the bytes left fit the bearer's header without an SO field and one byte, but its next new data continues a partly sent SDU and needs the SO field. A beat can also leave without ``grant_end`` because a later bearer of the grant, not yet read, is to send. When a CONFIG that re-establishes that bearer, or a status PDU of it, takes effect before the grant reads it (see Ordering where requests meet) and the bearer then sends nothing, the empty beat ends the grant after a PDU of either kind. The last beat of every other PDU that ends a grant carries ``grant_end``.

``out_tvalid`` and the beat hold while ``out_tready`` is low. With ``out_tready`` high, the first beat of a grant is presented within 12 cycles of the edge that took the grant.

Inside a PDU the output sends a beat in every cycle. With the data stored, ``out_tready`` high and a grant always waiting, it is idle for 1 cycle between two PDUs of one bearer, up to 5 cycles at a change of bearer inside a grant, and about 7 cycles between the last beat of a grant and the first beat of the next (4 to 6 when the next grant starts with another bearer). The output rate therefore follows the traffic. Taken as output beats accepted per 1,000 cycles from the first output beat to the last, with the SDUs stored before the first grant, ``out_tready`` high and the next grant always waiting, it reaches 950 for grants of 4 KiB or more that each name one bearer and carry SDUs of 1,024 bytes or more, and for a grant that carries one SDU of 9,000 bytes whole. Shorter SDUs, smaller grants and grants that name several bearers can leave it below 950 (``make rate-sweep``, about 15 KB of SDUs of one size, in the simulator on the RTL of release 1.5: 964 and 976 for 4 and 8 KiB grants of 1,024-byte SDUs of one bearer, 975 with four bearers named in turn, 998 for the 9,000-byte SDU, and 926 for 4 KiB grants of 256-byte SDUs, 936 for 2 KiB grants of 1,024-byte SDUs and 891 for 1 KiB grants).

Status stream
-------------

Status PDUs arrive on ``ul_clk``. Each is preceded by a header word: ``st_tdata[7:0]`` is the bearer and ``st_tdata[23:8]`` the PDU's byte count ``N`` (1 or more); other bits are ignored. The PDU's bytes follow in ``ceil(N/8)`` words, byte ``k`` in bits ``[8(k mod 8)+7 : 8(k mod 8)]`` of word ``k/8``. ``st_tlast`` marks the last word of the PDU.

When ``st_tlast`` arrives before ``ceil(N/8)`` words, the PDU is padded with zero bytes to ``N``; when it has not arrived after them, the further words are discarded up to ``st_tlast``. Either sets the sticky flag ``STATUS_FRAMING``. The next word after ``st_tlast`` is always a header.

The STATUS PDU format is that of TS 38.322, section 6.2.2.5, with the bearer's SN length. Its fields are byte aligned: the D/C, CPT, ACK_SN and E1 fields take 3 bytes, each NACK_SN with E1, E2 and E3 takes 2 bytes (12-bit SN) or 3 (18-bit), SOstart and SOend 4 bytes together, and NACK range 1 byte.

A STATUS PDU is discarded whole, with the sticky flag ``STATUS_MALFORMED``, when D/C is 1, CPT is not 000, the bearer is disabled, or a field runs past ``N``. Bytes after the last field (E1 = 0) are ignored.

Handling
~~~~~~~~

Let the highest sent SN be TX_NEXT when the SDU at TX_NEXT has had bytes sent, and TX_NEXT - 1 otherwise. All SN comparisons are modulo the SN space, relative to TX_NEXT_ACK.

* The window is checked first. A STATUS PDU whose ACK_SN lies outside TX_NEXT_ACK to the highest sent SN plus one is ignored whole, with the sticky flag ``STATUS_STALE`` alone, even when a later field runs past ``N``.
* A NACK names SDU bytes SOstart to SOend of NACK_SN (the whole SDU when E2 is 0; SOend 0xFFFF is the SDU's last byte). With a NACK range of ``n`` SNs, as in TS 38.322, SOstart applies to the first SN, SOend to the last, and every SN between is named whole. Each SN is handled alone below. An SN outside TX_NEXT_ACK to the highest sent SN is ignored. The range is cut to the bytes that have been sent, so no unsent byte is ever posted, and a range that is then empty is ignored. The range is posted to the bearer's retransmission queue unless a retransmission of the same SN starting at the same 32-byte piece is already pending (TS 38.322, section 5.3.2). For an entry that a grant has cut, that is the piece in which its remaining range starts.
* When the retransmission list (256 entries in all) is full, the NACK is dropped and the sticky flag ``RETX_FULL`` is set. The peer repeats it in its next report.
* When the whole PDU has been read and found well formed, TX_NEXT_ACK becomes the lowest NACKed SN that lay in the window, an SN whose range was empty after the cut included, or ACK_SN when there was none, but never more than TX_NEXT while the SDU at TX_NEXT is partly sent. Pieces of SDUs below the new TX_NEXT_ACK are then released to the free pool, oldest first. Pieces of SDUs above a NACKed SN are released once that SN is acknowledged. A partly sent SDU is therefore never released.
* An entry whose SN falls below TX_NEXT_ACK gives its place in the list back when the acknowledgement is applied if it heads its bearer's queue, and otherwise when a grant reaches it.

Posting and release wait while a grant is serving the bearer, which under ``out_tready`` low lasts until at most six of its beats remain unsent (see Configuration word). No PDU of a grant carries bytes written into a block after its release.

The block gives no bound on the time from a STATUS PDU's last word to its effect. The parser's reads of the descriptor pool, the state and the retransmission list yield to grants, its walk of a bearer's queue takes a cycle or more for every piece it passes and starts again from the head for a NACK_SN below the one before, and its writes and the releases wait while a grant serves the bearer, for as long as ``out_tready`` holds that grant. Effects come in the order of the status PDUs.

A STATUS PDU that the peer made before a re-establishment of the bearer must not reach the block after it, since its SNs name the old SDUs. The SoC's re-establishment procedure (TS 38.322, section 5.1.2) discards such reports on both sides; the block cannot tell them apart.

Ordering where requests meet
----------------------------

.. list-table::
   :header-rows: 1

   * - resource
     - requests
     - outcome
   * - payload bank
     - builder reads and packer writes in one cycle
     - reads go first; a write waits at most 4 cycles. A piece joins its queue only after its writes, so a grant never reads a block ahead of its write.
   * - state row of a bearer
     - a grant's read and a packer append, status update or re-establishment of the same bearer
     - every update is an atomic read-modify-write of the row. The grant's read goes first and sees every update already applied. An SDU stored after the grant's read is sent by a later grant; the order is then free. A status update waits until no grant holds the bearer, is judged on the row as the parser reads it after the PDU's header word, and is written once the PDU's last word is read. A grant that reads the bearer between the two does not see the update, and the update's window and cut to sent bytes do not see that grant's PDUs. Its duplicate test sees the pending entries as they stand when each NACK is read. The update's writes and releases wait until that grant has finished with the bearer.
   * - descriptor pool
     - grant walk, packer allocate and link, parser walk and release
     - the grant's walk goes first. A released block can be allocated again at once, but never before its bearer's entries below TX_NEXT_ACK stop being served.
   * - retransmission list
     - grant pops, parser posts
     - pops go first. Entries of one bearer are served in posting order.
   * - status FIFO
     - 64 words between ``ul_clk`` and ``clk``
     - ``st_tready`` falls when it is full; words are never lost.
   * - two grants
     - a grant taken while the previous still produces beats
     - grants are answered strictly in order.
   * - a CONFIG and data of the same bearer
     - in ingress order
     - packets act in the order received.

Resets
------

Each clock domain has its own reset. A reset held low for at least two cycles of its clock takes effect; logic leaves reset two cycles after the pin rises.

.. list-table::
   :header-rows: 1

   * - reset
     - effect
   * - ``rst_n`` (core)
     - Clears every core register. The block then sweeps its state and configuration memories and builds its free lists, which takes at most 300 cycles of ``clk``. ``in_tready``, ``in_credit`` and ``gnt_ready`` stay low until the sweep is done, and ``st_tready`` too (synchronized to ``ul_clk``). The sender's credit count starts again from 0. Every bearer is disabled and every byte stored before the reset is lost. Output beats not yet sent are lost. The status FIFO is emptied on both sides, and the uplink side discards words up to the next ``st_tlast``. The uplink side is emptied through a synchronizer on ``ul_clk``, so ``ul_clk`` must run for at least two of its cycles while ``rst_n`` is low. A core reset during which ``ul_clk`` is stopped throughout leaves the uplink side as it was, and is allowed only when an uplink reset came before it with no status word offered since.
   * - ``ul_rst_n`` (uplink)
     - Empties the status FIFO on both sides. The core side drops every STATUS PDU that has not taken effect when the reset reaches it, a few cycles of ``clk`` after ``ul_rst_n`` falls, with no effect on any bearer: the one it was reading, and one read whole that waits while a grant serves its bearer. A PDU takes effect only once its last word is read. ``st_tready`` is low during the reset and for 4 cycles of ``ul_clk`` after it. The uplink side then discards words up to the next ``st_tlast``, so framing restarts on a header.
   * - ``trst_n`` (TAP)
     - Puts the TAP in Test-Logic-Reset with IDCODE selected. A running MBIST stops, and the functional ports stay closed until the next core reset.

No port accepts a transfer while the logic behind it is in reset or sweeping. A PDU may be sent in the first cycle that each ready allows after a reset.

Test access port
----------------

The TAP follows IEEE 1149.1 on ``tck`` with a 4-bit instruction register. Capture-IR loads 0001. Unused codes select BYPASS.

.. list-table::
   :header-rows: 1

   * - code
     - instruction
     - data register
   * - 1111
     - BYPASS
     - 1 bit, captures 0
   * - 0001
     - IDCODE
     - 32 bits, captures the parameter ``IDCODE`` (bit 0 is 1)
   * - 0010
     - MBIST_CTRL
     - 2 bits: [0] start, [1] reserved. Update-DR with bit 0 set starts MBIST
   * - 0011
     - MBIST_STATUS
     - 12 bits: [0] done, [1] running, [11:2] fail flags of the ten macros
   * - 0100
     - DIAG
     - 8 bits of sticky flags, captured; writes are ignored

.. list-table:: MBIST fail flags, MBIST_STATUS bits
   :header-rows: 1

   * - bit
     - instance
     - macro
   * - 2
     - ``u_bank0``
     - fakeram_256x128
   * - 3
     - ``u_bank1``
     - fakeram_256x128
   * - 4
     - ``u_bank2``
     - fakeram_256x128
   * - 5
     - ``u_bank3``
     - fakeram_256x128
   * - 6
     - ``u_desc0``
     - fakeram_256x64
   * - 7
     - ``u_desc1``
     - fakeram_256x64
   * - 8
     - ``u_state_ram``
     - fakeram_256x128
   * - 9
     - ``u_config_ram``
     - fakeram7_256x32
   * - 10
     - ``u_retx_ram``
     - fakeram_256x64
   * - 11
     - ``u_fifo_ram``
     - fakeregfile_64x64

In the netlist each macro is the instance ``u_macro`` inside its wrapper, for example ``u_store.u_bank0.u_macro``.

MBIST runs March C- on all ten macros at the core clock. Starting it closes every functional port (``in_tready``, ``in_credit``, ``gnt_ready``, ``st_tready`` low) until the next core reset sweep is done, because the test leaves March data in every macro. MBIST is meant for an idle block. Output beats that are not yet sent when MBIST starts are lost as in a core reset: they may still be presented, but their data is undefined, since they can be built from the banks after the March elements have written them. ``ul_clk`` must run during MBIST, since the status FIFO is written on ``clk`` through a clock switch that needs both clocks; the FIFO's March elements start once the switch reports ``clk``. Done and the fail flags stay until the next core reset or the next start. A start while MBIST runs is ignored.

Diagnostic register
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bit
     - flag
     - set when
   * - 0
     - ``INGRESS_REJECT``
     - an ingress packet was rejected
   * - 1
     - ``STATUS_FRAMING``
     - a status PDU was padded or cut
   * - 2
     - ``STATUS_MALFORMED``
     - a STATUS PDU was discarded as malformed
   * - 3
     - ``STATUS_STALE``
     - a STATUS PDU's ACK_SN lay outside the window
   * - 4
     - ``RETX_FULL``
     - a NACK was dropped on a full retransmission list
   * - 7:5
     - reserved
     - 0

The flags are set in their own clock domain, read through synchronizers on ``tck``, and cleared by the core reset (bit 1 also by the uplink reset).

Scan
----

With ``test_mode`` high, every ``clk`` and ``ul_clk`` flip-flop is on one of 16 chains from ``scan_in[i]`` to ``scan_out[i]``, shifting on the rising edge while ``scan_en`` is high. Every chain ends on a ``clk`` flip-flop that is not a synchronizer's first stage, and a DLLx1 lockup latch stands wherever a chain passes from one clock or first-level clock branch to another. The TAP's flip-flops are on ``tck`` and on no chain. ``test_mode`` forces the reset synchronizers' outputs to follow ``rst_n`` and ``ul_rst_n``, sets the FIFO clock switch to ``ul_clk``, and holds the TAP's MBIST controls inactive. Chain lengths and order are in the chain definition files handed to the test group.
