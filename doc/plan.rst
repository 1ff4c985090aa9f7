Bellbird-RLC plan
=================

Bellbird-RLC is one slice of the baseband SoC's RLC transmitter. It holds SDU payload for 256 acknowledged-mode bearers, cuts RLC AMD PDUs from it on each MAC grant, and keeps every byte until a status PDU from the peer acknowledges it. The SoC carries four slices, one per cell group. The block is implemented flat as the level ``bellbird`` on ASAP7, with a core clock of 850 MHz at the SS corner (0.63 V, 100 C).

The behaviour at the ports is specified in doc/interface.rst. This plan covers how the block is built: its units, memories, pipelines, clocks, floorplan, clock tree, power grid and test.

Data flow
---------

Ingress packets arrive on the west edge as a 128-bit AXI4-Stream. The packer decodes each header beat, allocates one 32-byte block per piece of an SDU, writes the block's two beats to the payload banks and writes the piece's descriptor. Block ``b`` is stored beats ``2b`` and ``2b+1``, held in banks ``{b[0],0}`` and ``{b[0],1}`` at row ``b[8:1]``. Descriptor ``b`` owns block ``b``, so descriptors and payload come from one free list of 512.

Every SDU or REFILL packet but an SDU's last carries a multiple of 32 bytes. Every piece therefore starts at an SO that is a multiple of 32, and any 16-byte output window spans at most two stored beats, which always lie in different banks.

A grant on the east edge carries a byte budget and up to four bearers. The scheduler serves each bearer's retransmission queue before its new data, cuts segments to fit, and issues one beat plan per output beat. The builders read the one or two stored beats of each plan, rotate them under the header and SO, and the output stage sends the beats in order.

Status PDUs arrive on the north edge on the uplink clock and cross to the core clock through a two-clock FIFO built around the 64x64 register file. The parser decodes them, posts NACKed byte ranges to the retransmission list and advances TX_NEXT_ACK. It hands each acknowledgement to the release engine, which returns the acknowledged pieces to the free list while the parser goes on with the next status PDU.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - clock
     - role
   * - ``ingress_packer``
     - clk
     - header decode and checks, block allocation, bank writes, descriptor write, queue append after the writes retire, CONFIG writes and re-establishment requests
   * - ``payload_store``
     - clk
     - four bank wrappers, write buffer, bank arbiter (reads first, a write waits at most 8 cycles at the buffer's head), one read port per builder
   * - ``descriptor_pool``
     - clk
     - two 256x64 wrappers, the free list of 512 blocks, read and write arbitration with the scheduler first
   * - ``bearer_state``
     - clk
     - state and configuration RAMs and their only writer; atomic read-modify-write of a row, the per-bearer hold, pending bits, reset sweep
   * - ``grant_scheduler``
     - clk
     - grant accept, retransmission first, segment cut, poll bit, beat plans
   * - ``pdu_builder`` (``BUILDERS`` copies)
     - clk
     - stored-beat reads, crossbar register, byte rotator, header and SO merge
   * - ``output_stage``
     - clk
     - beat order across builders, output register, backpressure
   * - ``status_ingress``
     - ul_clk
     - status stream accept and framing, FIFO write
   * - ``status_fifo``
     - ul_clk, clk
     - two-clock FIFO around the 64x64 register file, Gray pointers, reset coupling, write-clock switch
   * - ``status_parser``
     - clk
     - STATUS decode, window checks, NACK posting, TX_NEXT_ACK update, stale entry purge, release requests
   * - ``release_engine``
     - clk
     - queue of release requests, walk of acknowledged pieces, RELEASE operation, frees
   * - ``retx_list``
     - clk
     - 256x64 wrapper, free list of entries, per-bearer linking
   * - ``mbist_ctrl``
     - clk
     - March C- on all ten macros at speed, fail flags, port lock
   * - ``jtag_tap``
     - tck
     - IEEE 1149.1 controller, IR, BYPASS, IDCODE, MBIST and diagnostic registers

The builder count is the top's parameter ``BUILDERS``, and it is 2. Two builders, each producing a beat every other cycle, sustain one output beat per cycle. The first synthesis of the complete RTL had chosen 3, the count whose cell count lay nearest the first estimate of 50,000 (42,036, 46,051 and 48,606 cells for one, two and three builders). Once the output-rate work had grown the core, two builders kept the rate and the builders' slack and saved about 3,200 cells at the same synthesis settings (runs/sizing.rst). With its parameter set as it is, the block is about 57,000 cells after synthesis (56,855 for release 1.2) and ten macros.

Memories
--------

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - size (um)
     - contents
   * - ``u_bank0`` to ``u_bank3``
     - fakeram_256x128
     - 16.72 x 84
     - payload, 1,024 beats of 16 bytes
   * - ``u_desc0``, ``u_desc1``
     - fakeram_256x64
     - 16.72 x 42
     - descriptors; index bit 0 selects the macro
   * - ``u_state_ram``
     - fakeram_256x128
     - 16.72 x 84
     - per-bearer state word
   * - ``u_config_ram``
     - fakeram7_256x32
     - 8.36 x 42
     - per-bearer configuration word
   * - ``u_retx_ram``
     - fakeram_256x64
     - 16.72 x 42
     - retransmission entries
   * - ``u_fifo_ram``
     - fakeregfile_64x64
     - 8.36 x 28
     - status words, written on ``ul_clk`` and read on ``clk``

The fakeram macros are single-port with a 218 ps read and 50 ps of setup and hold. None has a write mask, so every partial update of a state row, descriptor or retransmission entry is a read-modify-write. Their views are typical only, so their timing carries a 10% derate and every figure that rests on them is an estimate. The kit's Verilog models of the fakeram OR a write into the old word, and the fakeregfile model has the wrong ports, so the project keeps its own models in rtl/models/. These also take a faulty cell from plusargs, for the MBIST tests.

Memory words
~~~~~~~~~~~~

.. list-table:: Descriptor, 64 bits
   :header-rows: 1

   * - bits
     - field
   * - [17:0]
     - SN of the SDU
   * - [26:18]
     - next piece of the bearer's queue
   * - [31:27]
     - piece length minus 1
   * - [42:32]
     - SO of the piece's first byte, divided by 32
   * - [58:43]
     - SDU total length
   * - [63:59]
     - 0

A piece is its SDU's last when its SO plus its length equals the total, so neither a last flag nor the SDU's end needs a walk. This answers the first-beat problem of the design review (R1): the first beat of a PDU already knows its SI and P bit.

.. list-table:: Retransmission entry, 64 bits
   :header-rows: 1

   * - bits
     - field
   * - [17:0]
     - SN
   * - [26:18]
     - piece that holds the first byte of the range
   * - [31:27]
     - offset of the first byte in that piece
   * - [47:32]
     - last byte of the range (inclusive, already cut to sent bytes)
   * - [55:48]
     - next entry of the bearer's queue
   * - [56]
     - the range starts past SO 0, so its first PDU carries the SO field
   * - [57]
     - the range starts in a piece whose NACK flag another pending entry set
   * - [63:58]
     - 0

.. list-table:: State word, 128 bits
   :header-rows: 1

   * - bits
     - field
     - owner
   * - [17:0]
     - TX_NEXT, SN of the first SDU with an unsent byte
     - scheduler
   * - [35:18]
     - TX_NEXT_ACK
     - parser
   * - [36]
     - the SDU at TX_NEXT is partly sent
     - scheduler
   * - [37]
     - the piece queue is not empty
     - packer sets, parser clears
   * - [46:38]
     - head, the oldest piece not released
     - parser
   * - [55:47]
     - tail, the newest piece
     - packer
   * - [64:56]
     - next-new, the piece of the next unsent byte
     - scheduler
   * - [80:65]
     - SO of the next unsent byte
     - scheduler
   * - [81]
     - the tail SDU is open (awaits a REFILL)
     - packer
   * - [82]
     - the retransmission queue is not empty
     - parser sets, scheduler clears
   * - [90:83]
     - retransmission queue head
     - scheduler
   * - [98:91]
     - retransmission queue tail
     - parser
   * - [106:99]
     - PDU_WITHOUT_POLL
     - scheduler
   * - [126:107]
     - BYTE_WITHOUT_POLL
     - scheduler
   * - [127]
     - the retransmission head starts past SO 0
     - scheduler, parser

The next SN to assign is the tail descriptor's SN plus one, which the packer knows when it links a new piece, so it needs no field. A re-establishment or the reset sweep clears the whole row.

Per-bearer "retransmission pending" and "new data pending" bits, a combined "anything pending" bit and a two-bit code of the header of the bearer's next PDU (SN length, and the SO field, which a retransmission head starting past SO 0 and new data in a partly sent SDU carry) live in flip-flops, so the scheduler skips an empty bearer, or one whose next PDU cannot fit the remaining budget, without reading its state. The flags follow an operation two cycles after its read stage, so a row read can still find a bearer emptied meanwhile (by a re-establishment, for one); such a row is passed over like a bearer that cannot fit.

A per-piece "NACK pending" bit (512) stops the parser from posting a range that is already waiting. The bit belongs to the entry that set it. The parser tests and sets it in one cycle when it posts a range, and only with a list entry already in hand, so a NACK dropped on a full list leaves the bit alone. When a grant cuts an entry so that its remaining range starts in another piece, the scheduler tests that piece on the same port (its test goes first, and the parser waits a cycle), clears the old piece's bit if the entry owns it, and sets the new one. If the new piece's bit is already set, another pending entry of the SN starts there, so the cut entry is marked (bit 57) and leaves the bit alone when it is sent whole or moves on. Both tests read the bit with the updates still on their way to it. The entries of an aborted STATUS PDU give their bits back, but a grant may have cut the bearer's retransmission head into one of those pieces meanwhile and marked it. The scheduler records such a head while the PDU is open and keeps its bit. The head then owns the bit, so the scheduler clears its mark in its own registers and with an update of the entry.

Atomic updates
~~~~~~~~~~~~~~

Every change to a state row is one operation of the read-modify-write pipeline in ``bearer_state``: read the row, apply the operation, write it back. Operations on one row are serialized, and each sees the writes before it through forwarding. An operation changes only its owner's fields (see the table above), so the scheduler's read never waits for another unit's update in flight, and no update is lost. The operations are APPEND (packer), SCHED (the scheduler's last write for a bearer in a grant), TXACK, POST, RELEASE and DROP (parser), CONFIG (packer, with re-establishment) and PEEK (a read without a change). The retransmission list has its own atomic READ, WRITE, LINK and UPDATE operations on its entries, so a partly sent entry and a parser link on the same entry cannot clobber each other.

The scheduler holds a bearer from its state read to its last operation on it, and after that for as long as a planned beat that reads one of the bearer's blocks waits in the plan register or the held last-beat register, until the output stage takes it (review U2). With ``out_tready`` low that can be any number of cycles. The parser neither reads nor changes a held bearer's row: its PEEK, like its POST, TXACK and DROP, is refused and asked again until the hold ends, so a STATUS PDU is judged on the row that the grant leaves. A re-establishment waits too, so a block is never freed, and never given to a new SDU, while a beat that reads it is still to be built. A taken plan reads its banks at the next edge and a read wins its bank, so the hold ends at the take. The hold has five slots: the bearer being read or served, the bearer of the final operation or of the drain, the row read ahead for the next bearer or grant, and the bearers of the plan register and of the held beat. A piece joins its queue only after both of its bank writes have retired, so no grant can read a block ahead of its write (R9).

Packer front end
~~~~~~~~~~~~~~~~

The ingress inputs go into registers at the pins and then into a four-beat buffer, so ``in_tready`` comes from a register and the stream still moves a beat every cycle. The header beat of the next packet is taken in the cycle after the last beat of the packet before it, with no look at the pool: ``in_tready`` stays high across the packet's end while the buffer has room. The front decodes the header at the buffer's head in one cycle (kind, bearer, counts, the recent-bearer lookup and every header check) and, for an SDU, reserves its blocks at the same edge when the unreserved free count covers them. That count (free blocks less reserved ones) is held in flip-flops. A reservation or a returned one can move it by up to 282 blocks in a cycle, and frees reach it a cycle late, so it never shows more blocks than there are and the decision never looks into the pool. A sender that follows the credit rule never sends an SDU that does not fit. One sent without its credits waits at the buffer's head, the buffer fills, and ``in_tready`` falls until releases make room. The input register and the buffer hold four beats, so at most three payload beats of a waiting SDU are taken (the interface specification allows four).

The credits come from the same count. A 10-bit register holds the credits handed out and not yet taken back. While the unreserved free count exceeds it, ``in_credit`` is set for a cycle and the register counts up, and every SDU header of legal length that leaves the buffer, stored or rejected, takes its ``ceil(length/32)`` back, or as many as the register holds. The decision reads only registers: a reservation lowers both counts alike, a reject, a free or a returned reservation raises the difference, and only a credit handed out lowers it, so no credit is handed out twice and an SDU sent with its credits always fits at the header. A credit therefore leaves 3 cycles after a release frees its block and 4 after the packer does, one a cycle, which is twice the rate at which the ingress can fill blocks. A rejected packet's front waits until its last free has reached the unreserved count before it takes the next header, because a rejected REFILL gives its pieces back to its SDU's reservation at once and the count would otherwise be short for those cycles. The sender thus sees the pool, so no SDU waits for blocks ahead of the packet that would free them (review cases M6 and T4).

The first payload beat follows the header in the next cycle, so a packet costs its header beat and nothing more.

The linker joins each stored packet to its bearer's queue: it reads the row (PEEK), writes the old tail's descriptor with the new next pointer, and appends. It raises its lock in the cycle in which its packet is found stored and lets it go once the append is issued, because the state unit orders operations by issue, so every later operation sees the append. It does not read the old tail first, because the tail is the last piece of the bearer's previous linked packet, whose SN, SDU total and last byte the front already holds, and the descriptor word is built from those. A one-packet slot between the front and the linker lets the front start the next packet while the linker still works on one, so short packets do not wait for the linker.

A packet of a bearer that the recent-bearer table does not hold still needs the row (PEEK) and its tail descriptor, about six cycles, which the buffer cannot hide. The table holds the last 32 bearers seen. Against 16 entries it costs about 900 flip-flops and saves about 380 misses in the workload run.

Scheduler pipeline
~~~~~~~~~~~~~~~~~~

The path from a grant to its first output beat is, in cycles:

.. list-table::
   :header-rows: 1

   * - step
     - new data
     - retransmission
   * - grant register
     - 1
     - 1
   * - state read and register
     - 2
     - 2
   * - retransmission entry read and register
     -
     - 2
   * - descriptor read and register
     - 2
     - 2
   * - segment cut into the plan register
     - 1
     - 1
   * - plan taken by a builder
     - 1
     - 1
   * - bank read into the crossbar register
     - 1
     - 1
   * - rotate and header merge into the beat register
     - 1
     - 1
   * - output register
     - 1
     - 1
   * - total
     - 10
     - 12

The table counts each read in full. In the RTL the first row of a waiting grant is read in the cycle before its take when no bearer of the grant is held, and a retransmission's first plan is then in the plan register 7 cycles after the grant's edge, the new data's worst case. The 12-cycle bound is checked in every bench run.

The bound is 12 cycles. The pending bits skip empty bearers without a state read, and the scheduler goes first on the state, retransmission and descriptor ports, so neither a packer or parser update nor empty leading bearers add cycles (R4). ``gnt_ready`` is a register. The next grant is taken while the current grant's last beats are still on their way to the output. Once a bearer's last PDU is certain (its final operation is out and its tail piece is queued), a small emitter in the scheduler, the drain, plans its remaining beats, and the state machine goes on to the next bearer of the grant or to the next grant, whose state and descriptor reads overlap those beats. The drained bearer stays held until its last beat is taken by the output stage. ``gnt_ready`` rises only while at most 5 plans of the old grant can be ahead of the output at the take, and the output stage honours at most one payload write hold in any 8 cycles, so the old plans leave within 7 edges of the take and the new grant's first plan, ready 6 cycles after the take for new data, still meets the bound. The waiting grant's fields hold while ``gnt_ready`` is low, so its first bearer's row is read in the cycle before the take when neither that bearer nor another of the grant is held, which keeps two hold-free cycles between back-to-back grants of one bearer for the parser's and the engine's operations. When that early read is not allowed, the row is read at the take while the final operation of the grant before still holds the bearer, so a chain of short grants of one bearer can hold it with no free cycle, and the parser's and the engine's operations for it wait until the chain ends (review W4). A cut of new data whose first beat can reach into a short last piece waits until the walk has queued that piece. When the walk has already queued its stop piece, the SDU was open at the row read, and the PDU ends at the stored end without a wait. No grant meets a stale entry at the head of a queue before its first beat: for a bearer with entries, ``gnt_ready`` stays low from the parser's TXACK until its purge has dropped the stale entries at the head and marked a live head that starts past SO 0 (row bit 127), and the TXACK is refused while a grant is between its take and its first plan. After an entry is sent whole the next one is read even with the budget spent, so that the row records whether the new head starts past SO 0. A grant's first beat never waits for the decision whether a later bearer sends: when that is still open it leaves without ``grant_end``, and the empty beat ends the grant if no later bearer sends. A grant change then costs 4 to 7 idle output cycles (7 when the next grant starts with the bearer the grant before ended on, which stays held until its last beat is taken) and a bearer change inside a grant up to 5 (interface specification, Output).

The scheduler follows a queue one piece per cycle. The pool's next pointer goes from the macro's read data through a 2:1 mux straight to the macro's address in the same cycle: 240 ps of read with derate, about 60 ps of mux and wire, and 50 ps of setup, well inside 1,176 ps. One 32-byte piece feeds two output beats, so the walk runs ahead of the plans and the output sustains one beat per cycle within each PDU (R3). The segment cut (a 16-bit subtract, compare and select on the remaining grant) closes in one cycle, so a grant's segments issue back to back.

Builders and banks
~~~~~~~~~~~~~~~~~~

Builder ``i`` takes output beats ``i``, ``i+N``, ``i+2N`` and so on, from plans that the output stage hands out round-robin, one a cycle. A builder reads the banks only in the cycle after it takes a plan, so two builders never read in the same cycle, and the two stored beats of one plan always lie in different banks (their half bits differ). Reads therefore never collide. A stored beat that the previous plan also named is taken from that builder's crossbar register instead of the bank, which removes about 40% of the bank reads of a stream.

A bank read reaches the builder's crossbar register unregistered (218 ps, 240 ps with derate, over at most about 40 um), and rotation and header merge take the next cycle. The payload store keeps the packer's writes in order in a two-entry buffer and lands the oldest one in any cycle in which no read uses its bank. A write that has waited 3 cycles at the buffer's head asks to hold the next plan back for one cycle, and the output stage grants such a hold at most once in any 8 cycles, so that a grant's first beat keeps its bound; the write lands at the latest in the cycle of the hold, and no builder ever stalls mid-beat. The gap this leaves in the output stream may fall inside a PDU.

Status parser
~~~~~~~~~~~~~

The parser reads a header word and the PDU's words from the FIFO and parses its byte-aligned fields. It walks the bearer's queue forward from the head to find the piece of each NACKed range, cuts the range to the bytes that have been sent (TX_NEXT, the partly-sent flag and the next new SO), and posts it. TX_NEXT_ACK moves to the NACKed SN nearest the old TX_NEXT_ACK, whatever the order of the NACKs. Only when the whole PDU is read and well formed does it move TX_NEXT_ACK (TXACK), drop retransmission entries at the head that the new TX_NEXT_ACK made stale, mark a live head that starts past SO 0 (a DROP with a flag, which only sets row bit 127), and post a release request (bearer, new TX_NEXT_ACK, SN length) to the release engine. It then takes the next status PDU without waiting for the release.

The parser reads the row once, after the PDU's header word, and judges the whole PDU on that read. A grant taken after that read and before the parser's writes sees the row without the update, and the writes then wait for that grant's hold to end (interface specification, Ordering where requests meet). Holding such grants off instead would tie the grant port to the uplink stream, which can pause inside a PDU for any time.

The parser's first write to the row (its POST, or the TXACK of a PDU without entries) waits until the PDU's last word is read, bytes after its last field included. Up to that write an uplink reset drops the PDU: its entries go back with their NACK flags and no row changes. The status FIFO's read side holds the flush from the start of its reset, so a grant's hold that ends during a long reset cannot let the PDU write first. When an aborted PDU gives a flag back that a grant's cut head has come to share, the flag stays and the head becomes its owner.

The parser starts no status PDU for a bearer that has a release request queued or running, because its NACK walk reads the pieces that a release frees. A retransmission entry whose SN has fallen below TX_NEXT_ACK is dropped when served, so an entry never names a released piece that it then sends (R5). Between the release of a piece and any new use of that block, the entry cannot alias either: a bearer holds at most 512 SDUs, far less than half the SN space, and the scheduler drains every retransmission entry before it sends new data.

Release engine
~~~~~~~~~~~~~~

The release engine frees the pieces below a bearer's new TX_NEXT_ACK, oldest first. It keeps a queue of four requests and serves them in order. For each it waits while the packer's linker or a re-establishment holds the bearer, raises its own hold (the linker waits on it, as it did on the parser), reads the row (PEEK) for head, tail and the queue-valid bit, and walks the queue from the head through the pool's next pointers, one piece a cycle on its own place in the pool's priority. The walk collects up to 28 pieces whose SN lies below the new TX_NEXT_ACK and stops at the first piece at or above it, or at the tail. One RELEASE operation then checks that the head it reads is the batch's first piece and moves it past the batch (or clears the queue when the batch ends at the tail). Only when that check passes are the pieces freed, one a cycle, while the walk collects the next batch. A failed check drops the request, since only a re-establishment can have moved the head. The scheduler's hold on the bearer makes the RELEASE operation retry, as before.

The engine takes a bearer only in a cycle in which neither the linker, nor a re-establishment, nor a grant holds it, and its hold is a register, so of two sides that reach for one bearer in the same cycle only one goes on. The linker and the packer's re-establishment wait on the engine's hold. A request queued before a re-establishment of its bearer is dropped at its PEEK, because the cleared row no longer holds the request's TX_NEXT_ACK: the new queue's SNs start again from 0, below the old TX_NEXT_ACK, and must not be released. A CONFIG that keeps the SN length and enable keeps the data and the request. The parser holds its bearer until its request is queued, so a re-establishment never falls between its TXACK and its request.

Two things keep the engine ahead of the workload. The next request's PEEK and walk start while the current request's last RELEASE is in flight, before the engine holds that bearer; their result is used only if neither the linker nor a re-establishment named the bearer between the PEEK and the hold, and is otherwise read again under the hold. The walk also goes on while a batch of 20 or more is in its RELEASE. A RELEASE that a grant refuses gives up the hold until the grant ends, so that the linker is never held behind a long grant, and the batches collected so far are kept only if the packer did not touch the bearer meanwhile; otherwise the request starts again from its PEEK.

A request that frees many pieces can run for several hundred cycles, and the in-order linker would wait on the engine's hold for all of that time. So the engine also gives up its hold at a batch boundary, after a RELEASE has moved the head and before the next batch is released, when the linker waits on the same bearer. No operation is in flight there, and the released batch is freed as usual. The engine takes the bearer again under the usual rules once the linker has appended, and because the linker has named the bearer, the request starts again from a new PEEK. A linker therefore waits at most for the batch in progress and its RELEASE.

The workload needs about 0.47 released blocks a cycle at 950 beats a kilocycle. A batch of up to 28 pieces takes a walk cycle a piece when the pool port is free, and the scheduler's walk or an urgent packer write takes the engine's macro in about a fifth of the cycles. In the workload a request frees about 29 pieces in about 46 busy cycles, and the engine is busy about 82% of the window.

Descriptor pool ports
~~~~~~~~~~~~~~~~~~~~~

Each descriptor macro serves one access a cycle. The scheduler's walk goes first, for the 12-cycle bound, and uses at most one macro a cycle. Then come, in order, the packer's urgent accesses (a descriptor write when the packer's queue of four is one short of full or the linker, a drain or a re-establishment waits on it, and the linker's write of the old tail), the release engine's walk, the parser's NACK walk, and the packer's other accesses (fresh descriptor writes, the front's tail read on a recent-bearer miss and the re-establishment's walk of the bearer's pieces). A walk read of the scheduler yields its macro to the engine's follow read while the scheduler already holds three pieces ahead of its plans: three cycles of plans use at most three pieces, so a read issued again in the next cycle still comes before any plan needs it. The first three reads of a walk, and so the reads behind a grant's first beat, never yield. The free list takes two frees a cycle, one from the engine and one from the packer (a rejected packet's pieces or a re-establishment's). The packer keeps four descriptor writes queued and lets them go urgent only when the queue is nearly full, so that the release engine keeps its share of the macros. The stream can still wait on the queue for a cycle or two: with three writes queued and the head urgent, the first three reads of a scheduler walk, which never yield, can all fall on the head's macro while a fourth piece ends. Six slots and a third write-buffer entry bought about one beat per 1,000 cycles and were taken back for area (runs/area-recovery.rst); with two slots every write would go urgent and the workload lost six beats.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - period
     - note
   * - ``clk``
     - ``clk``, southwest corner
     - 1.176 ns
     - core, 850 MHz
   * - ``ul_clk``
     - ``ul_clk``, north edge
     - 2.034 ns
     - uplink, 491.52 MHz, asynchronous
   * - ``tck``
     - ``tck``, south edge
     - 20 ns
     - TAP, asynchronous to both

Setup uncertainty is 3% of each period and hold uncertainty 8 ps. In scan shift ``clk`` and ``ul_clk`` run at 10 ns.

Each clock has its own active-low reset. Core and uplink logic reset synchronously from a two-stage reset synchronizer, because ASAP7's scan flip-flops have no asynchronous reset. The TAP keeps the asynchronous TRST of IEEE 1149.1 and is not scanned.

.. list-table::
   :header-rows: 1

   * - mode
     - ``scan_en``
     - ``test_mode``
     - clocks
     - what it times
   * - ``func``
     - 0
     - 0
     - all at speed
     - function
   * - ``shift``
     - 1
     - 1
     - clk, ul_clk at 10 ns
     - scan chains, hold across tree branches
   * - ``capture``
     - 0
     - 1
     - clk, ul_clk at speed
     - launch and capture at speed
   * - ``mbist``
     - 0
     - 0
     - clk, ul_clk at speed
     - BIST to every macro; the FIFO's write clock is ``clk``

The FIFO macro's write clock comes from a glitch-free clock switch that selects ``clk`` only in MBIST. The switch needs both clocks running, so ``ul_clk`` runs in MBIST, and the FIFO's March elements start on the switch's done flag (R7). From MBIST start until the next core-reset sweep every functional ready stays low, because the macros hold March data.

Crossings
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - from
     - to
     - what
     - scheme
   * - ``ul_clk``
     - ``clk``
     - FIFO write pointer
     - Gray code through two-stage synchronizers
   * - ``clk``
     - ``ul_clk``
     - FIFO read pointer
     - Gray code through two-stage synchronizers
   * - ``clk``
     - ``ul_clk``
     - sweep done and MBIST lock (``st_tready`` gate)
     - two-stage synchronizer
   * - each domain
     - the other
     - reset coupling of the FIFO
     - two-stage synchronizer
   * - ``ul_clk``
     - ``clk``
     - FIFO read data
     - qualified by the synchronized write pointer
   * - ``tck``
     - ``clk``
     - MBIST start
     - two-stage synchronizer
   * - ``clk``, ``ul_clk``
     - ``tck``
     - MBIST done, running, fail flags and diagnostic flags
     - two-stage synchronizers on quasi-static levels

Timing budgets
--------------

* Every macro read but the pool's next pointer is registered before further logic.
* A bank read (218 ps, 240 with derate) reaches the builder's crossbar register over at most about 40 um. The builders sit in the centre channel, between the two bank pairs, for this reason.
* Port delays count from the mean clock arrival at the registers. The ingress inputs have 470 ps, the grant and output-ready inputs 530 ps and the status inputs 910 ps of the uplink period, and every output has 590 ps. That leaves 706, 646, 1,124 and 586 ps of the periods, less the 3% setup uncertainty and derates, for the first or last stage of logic. The ingress and grant inputs go into registers next to their pins (the packer keeps a 4-beat buffer behind them), and ``in_tready``, ``gnt_ready`` and every output come from registers. ``out_tready`` alone steers logic directly, the hold of the output register and its skid queue, within its 646 ps.
* Port registers sit within 25 ps of their clock's mean arrival at SS and FF, inside sign-off's 30 ps (R10).
* Placed timing at SS with scan flip-flops, clock gates, 5% OCV and uncertainty must be within 5% of the period (59 ps) before routing work starts.
* Cells are RVT by default. LVT serves the clock tree and paths that RVT cannot close, and SLVT only where LVT cannot, up to 25% of cells.

Floorplan
---------

The die is about 1.6:1, long east-west, sized for 54% utilization (cells, taps and macros over the core) from the first scan netlist. The macros take 9,714 um2 (five 256x128 at 1,404.5, three 256x64 at 702.2, the 256x32 at 351.1 and the register file at 234.1). With the first estimate of 6,500 um2 of cells, the core is (9,714 + 6,500) / 0.54 = 30,030 um2, or 219 x 137 um at 1.6:1. The flow computes the outline from the synthesized netlist's area by the same formula.

* The banks stand flush with the south edge as two back-to-back pairs with a channel of about 45 um between them. B0 (R0) faces the packer to the west, B1 and B2 (MY and R0) face the centre channel, and B3 (MY) faces east. The builders, crossbar and scheduler fill the centre channel, so B1 and B2 are read straight across and B0 and B3 across one macro.
* The descriptor macros, the retransmission list and the configuration RAM stand along the north edge above the bank pairs, their pins facing the west region, the centre channel or the east region.
* The state RAM stands flush with the north edge in the east region, pins west, beside the scheduler's end of the centre channel. The status FIFO stands at the north edge near the status pins, with the parser south of it.
* The TAP, the MBIST controller and the scan ports sit at the southwest, beside the clock pin. MBIST commands reach each wrapper through one pipeline register per 60 um.
* Every macro is flush with a core edge or has 14 um of rows beside it, so that every row gets taps. Channels that face macro pins keep rows for the hold buffers that fakeram inputs need.

.. list-table:: Pins
   :header-rows: 1

   * - edge
     - pins
   * - west
     - ingress, ``rst_n``
   * - east
     - grant, output
   * - north
     - status, ``ul_clk``, ``ul_rst_n``
   * - south
     - TAP, scan, ``clk`` at the southwest corner

Since release 1.2 the outline and every pin are frozen for the SoC. The floorplan places each signal pin at the layer and position of release 1.2's abstract (flow/pins.tcl, generated from that abstract), and the one pin added since, ``in_credit`` of release 1.5, on the next M4 track above ``in_tready``. ``make release-compare`` checks a new abstract against the release in use and allows only the pins that the release adds.

Clock tree
----------

The SoC's clock spine ends at the southwest corner, so the far sinks lie about 360 um away (the core's width plus its height). A hand-placed trunk of large buffers on M6 and M7, at double spacing, runs from the pin up the west region and along the gap above the banks to a tap in the centre channel. The tree builder works below it with a bounded skew, and no trunk buffer stands over a macro. The kit's width table for M6 and M7 allows no double-width wire, so the trunk keeps the layers' width and takes double spacing against crosstalk.

.. list-table::
   :header-rows: 1

   * - part
     - budget (ps)
   * - trunk, pin to centre tap
     - 120
   * - tree below the taps
     - 200
   * - margin to the 350 ps insertion limit
     - 30
   * - skew limit
     - 80

Port registers at the west and east edges get their leaves trimmed after the tree, ahead of timing repair, so that they sit within 25 ps of the mean arrival. Clock gates (ASAP7 ICG, test enable on ``scan_en``) gate the packer, each builder, the parser, the retransmission list, MBIST and the TAP's data registers.

With three builders the tree had 12,421 sinks, and an LVT trunk and tree took 393 ps at SS, over the limit (13,461 at release 1.2, with two builders and the output-rate work). The trunk, the tree's buffers, the macros' clock buffers and the 533 clock gates are therefore SLVT cells (about 900 cells, under 2% of the design against the 25% SLVT share). The gates matter as much as the buffers, because the builder delays every ungated branch to match a gated one.

Power grid
----------

M1 rails, straps on M2, M5, M6 and M7, and a mesh on M8 and M9 fed from bumps on a 50 um pitch (VDD and VSS in a checkerboard, a 16 um pad each). Each macro gets M5 straps over its M4 pins. Signals use M1 to M7 only.

Bumps of one net stand 100 um apart along each axis, so the mesh carries the current sideways over up to 50 um. Its straps are 1.8 um wide (the widest that one via cut per edge allows, under the 1.805 um at which the kit asks for two) every 6.25 um on both layers, so every bump pad covers two or three straps of its net. With 1.6 um straps every 12.5 um the drop reached 3.0% on VDD and 3.4% on VSS at the status FIFO in the north-east corner.

The limit is 3% static drop per rail at 1.25 times the sustained full-load power, with each 256x128 at 3 mW and the other macros at 2 mW. Static drop scales with current, so sign-off holds the drop at the workload's own power to 3% / 1.25 = 2.4%. We share that out by layer: 1.0% from the bumps through the M9 and M8 mesh, 0.8% through the M7 to M5 straps and vias, and 0.6% in the M2 straps and M1 rails to the cells.

Test
----

* Full scan on the ``clk`` and ``ul_clk`` flip-flops, 16 chains balanced to within 1% and ordered by placement after the first global placement. Scan ports are on the south edge.
* A lockup latch (DLLx1) stands wherever a chain passes between clocks or between the first-level branches of the core tree.
* The TAP is IEEE 1149.1 on ``tck``, with BYPASS, IDCODE, MBIST_CTRL, MBIST_STATUS and DIAG. MBIST starts from MBIST_CTRL through a synchronizer, runs March C- on all ten macros in parallel at 850 MHz, and reports done and ten fail flags through MBIST_STATUS.
* During scan the tester holds ``trst_n`` low and ``test_mode`` high. During MBIST the functional ports are not ready, and a core reset follows before traffic.

Verification
------------

The specification (doc/interface.rst and this plan) and a SystemVerilog reference model come before the RTL. The ARQ message protocol and the state pipeline are model-checked in Murphi (doc/protocol_models.rst). The self-checking top-level testbench is written from the specification, not from the RTL, and its runs are listed in tests/README.rst. Its workload run is the sustained full load: at least 16 bearers with SDUs of 40 to 1,500 bytes, grants of 1,000 to 9,000 bytes, ``out_tready`` high and status reports returning. It prints ``FIGURE out_beats_per_kcycle N``, and every run prints ``FIGURE grant_latency_cycles N``.

RTL freeze
----------

The RTL is frozen. The frozen netlist has 56,606 cells from synthesis, 12,622 of them registers, and 12,537 scan flip-flops after the swap. At 54% utilization (cells, taps and macros over the core) the floorplan gives a core of 237.60 x 149.04 um and a die of 241.92 x 153.36 um (1.59:1), against the first estimate of 219 x 137 um above. Later RTL changes need a reason from a report, a review or a failing test, and are recorded in runs/.
