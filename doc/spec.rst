==========================================
Lindenwood-RPB Transmit Replay Buffer
==========================================

1. Design
=========

Lindenwood-RPB is the transmit replay buffer of one 200G port of an RDMA
NIC. Packets from the transport engine pass straight to the MAC while a copy
is written into a 64 KB staging store. Cumulative ACKs from the receive
slice retire stored packets and free their pages. A go-back-N NAK or a
timeout replays a queue pair (QP) from its oldest unacknowledged packet.
When the store runs out of pages, the oldest packet loses its payload, and a
later replay of it becomes a refetch request to the host DMA engine. The
800G NIC carries four of these slices, one per port.

The block is one flat level, ``rpb``, on ASAP7 at 1.41 GHz. It holds 28
SRAM macros at the planned size of eight bank pairs. The ports, the
configuration registers and every ordering rule that can be seen from
outside are given in the interface specification (doc/interface.rst). This
document gives the organization behind them.

1.1 Main figures
----------------

The table lists the figures that the rest of this document derives or
relies on.

=============================== =============== ===========================
Figure                          Value           Note
=============================== =============== ===========================
core_clk                        1.41 GHz        709.2 ps
mac_clk                         781.25 MHz      1,280 ps, 200 Gb/s / 256 b
dma_clk                         1.0 GHz         1,000 ps
Beat                            32 bytes        256 data bits, 32 keep bits
Store throughput                1 write and     361 Gb/s each way
                                1 read a cycle
Page                            256 bytes       8 beats
Pages                           256             32 per bank pair
Packet length                   1 to 4,096 B    1 to 128 beats, 1 to 16 pages
Descriptors                     1,024           global age ring
QPs                             256
``BANK_PAIRS``                  8 (4 to 8)      sizing parameter
=============================== =============== ===========================

2. Data Flow
============

2.1 Normal operation
--------------------

A data packet arrives on the ingress stream with a sideband record (QP,
24-bit PSN, length, host address). Ingress takes a descriptor from the tail
of the age ring and a page from the allocator, and writes each beat into the
staging store. On the last beat it writes the descriptor record, links the
descriptor behind the QP's previous one and marks the QP as having unsent
packets unless the packet was passed through and no replay of the QP was
requested while it came in.

A packet passes straight through to the egress FIFO when three things hold
at its first beat: the QP has nothing unsent, the QP is not waiting for a
refetch rewind, and the egress arbiter grants the FIFO write port to
ingress. A passed packet is still stored, because it may have to be sent
again. A QP counts as having unsent packets until the last beat of its last
unsent packet has been written into the egress FIFO. Otherwise the packet is
only stored, and the QP is queued for transmission from the store.

The replay engine serves every transmission from the store, first
transmissions and retransmissions alike, so the packets of one QP always
leave in PSN order. It walks the QP's descriptor chain, reads each packet's
beats from the store at one beat a cycle and hands them to the egress
arbiter.

Cumulative ACKs retire every descriptor of their QP up to the ACK's PSN. A
retired descriptor is queued for reclaim, which frees its pages. The ring
head moves past a descriptor once its pages are free.

2.2 Units
---------

Each unit below is one module in its own file.

==================== ==================== ==================================
Unit                 Module               Function
==================== ==================== ==================================
Ingress              ``rpb_ingress``      Stream capture, configuration
                                          decode, pass-through decision,
                                          beat striping, tail and unsent
                                          flag of each QP, rewind filter
Page allocator       ``rpb_page_alloc``   256-bit free bitmap, one pick and
                                          one free a cycle
Staging store        ``rpb_store``        Bank pairs, write-hold queues,
                                          forwarding, read port
Descriptor table     ``rpb_desc_table``   Records, age ring, chain links,
                                          live and page flags
QP table             ``rpb_qp_table``     QP records, read and write
                                          arbitration
Page links           ``rpb_page_link``    Link and owner of each page, the
                                          reclaim and eviction walks
ACK/NAK unit         ``rpb_ack_nak``      ACK window, retire walk, NAK and
                                          timeout triggers, flush
Replay engine        ``rpb_replay``       Transmit queue, replay lookup,
                                          beat streaming, refetch requests
Egress arbiter       ``rpb_egress_arb``   Packet-granular choice of the
                                          FIFO write port
Egress FIFO          ``rpb_egress_fifo``  core_clk to mac_clk, five
                                          two-port macros
Refetch FIFO         ``rpb_refetch_fifo`` core_clk to dma_clk, flop storage
                                          kept until delivery
Configuration        ``rpb_config``       Registers, counters, management
                                          responses
Wrappers             ``rpb_sram_*``,      Macro, clock-gate, clock-mux and
                     ``rpb_clock_gate``,  synchronizer cells
                     ``rpb_clock_mux``,
                     ``rpb_sync``,
                     ``rpb_reset_sync``
==================== ==================== ==================================

3. Memories
===========

3.1 Organization
----------------

The macros are the kit's fake SRAMs. The table gives each store at
``BANK_PAIRS = 8``.

================= ====================== ===== ===============================
Store             Macro                  Count Organization
================= ====================== ===== ===============================
Staging store     ``fakeram_256x128``    16    8 pairs of 2 banks, 256 bits
                                               of a beat per pair row
Descriptor table  ``fakeram_256x128``    4     record ``d`` in macro
                                               ``d mod 4``, row ``d / 4``
QP table          ``fakeregfile_128x64`` 2     record ``q`` in macro
                                               ``q mod 2``, row ``q / 2``
Page links        ``fakeram7_256x32``    1     one entry per page
Egress FIFO       ``fakeregfile_64x64``  5     64 entries of 320 bits
================= ====================== ===== ===============================

Read data leave 218 ps after the clock in the typical view, and every input
needs 50 ps of setup and 50 ps of hold. The single-port macros have no write
mask, so their records are always written whole. The two-port register
files have a 64-bit write mask. The QP table uses it for field updates and
the egress FIFO ties it high. Every macro has a behavioural model of the
project's own in models/, because the register-file models shipped with the
kit have the wrong ports.

3.2 Staging store
-----------------

A page is 256 bytes, or 8 beats, and page ``p`` holds rows
``p * 8 / BANK_PAIRS`` to ``(p + 1) * 8 / BANK_PAIRS - 1`` of every pair.
Each packet starts in the pair after the previous packet's last beat, and
its start pair ``s`` is kept in its descriptor. Beat ``b`` of a packet lies
in page ``b / 8`` of the packet, in pair ``(s + b) mod BANK_PAIRS`` and in
row ``page * 8 / BANK_PAIRS + (b mod 8) / BANK_PAIRS``. The write stream
therefore visits the pairs in turn whatever the packet lengths, and a
replay's read stream does the same.

Each pair is single-ported. Every write first enters a one-entry slot of
its pair and reaches the macro in a later cycle in which the pair has no
read, so a replay read always wins. Two streams that visit the pairs in
turn meet on a pair at most once before they move apart, so one slot is
enough. A read of the row that the slot holds is answered from the slot
(forwarding). When the slot is still full as the next write for its pair
arrives, the write is held in the ingress pipeline, and the ingress stream
stalls.

The store's write ready comes from a flop. It is computed one cycle ahead
for the pair of the next write, and it treats a slot that is full in that
cycle as still full in the next. A slot that drains therefore releases a
stalled write one cycle later than it could. Both streams visit the pairs in
turn, so this does not lower the sustained rate. The read data are
registered once per group of four pairs beside the group's macros, and the
groups are combined in the reader's cycle, so a read still takes two
cycles from its request to registered data.

3.3 Descriptor table
--------------------

Each of the 1,024 descriptors has a 128-bit record, written once, at the
last beat of its packet.

=========== ====== ==========================================================
Bits        Field  Meaning
=========== ====== ==========================================================
[23:0]      PSN    Packet sequence number
[87:24]     HADDR  Host address of the payload
[100:88]    LEN    Length in bytes, 1 to 4,096
[103:101]   START  Start pair ``s``
[111:104]   PAGE   First page
[119:112]   QP     Queue pair
[127:120]          Zero
=========== ====== ==========================================================

Flop state is kept beside the records for every descriptor: ``live`` (set at
allocation, cleared at retirement), ``pages`` (the descriptor still holds
pages), and ``next`` with its valid bit (the QP's following descriptor). A
descriptor with ``live`` set and ``pages`` clear has been evicted.

The ring is allocated at its tail at the first beat of each data packet.
The head advances past a descriptor when its ``pages`` flag is clear and no
walk holds it, so no index is reused while a walk may still free pages in
its name. An evicted descriptor is passed while it is still live, because
its QP may keep it for long (a QP whose refetch waits for a rewind entry
keeps its head until the rewind). When the tail meets a live
descriptor and a free place lies ahead before the head's lap, it steps over
it in one cycle without an allocation and holds ingress for that cycle, so
a live descriptor is never reused and comes round to the head again.
Without a free place ahead, the tail waits until the descriptor is retired,
because one that it stepped over would stay inside the ring after its
retirement. The table counts the free places ahead of the tail exactly.
When the tail would reach the head, the ring is full and ingress is held.
While the tail is held, free places lie inside the ring behind a head that
holds pages, and every rewind entry of ingress is in use, the table asks
for an eviction (4.3), one at a time. Otherwise a descriptor of a QP whose
refetch waits for a rewind entry could hold ingress for good, since the
entries free only with packets from ingress.

Each bank takes one access a cycle. Every record write is first held in a
one-entry slot of its bank. Replay reads have priority, then the held write,
and the reclaim walk reads only while no write is held. The bank is kept for
the replay engine in every cycle in which the engine may read, which its
registers alone decide, so the held write and the walk also wait in a cycle
in which the engine's flags then cancel the read. The table makes the
engine's read decision again from the engine's register terms and its own
flags, so that the macro enables do not wait for the engine. A read of the
held record is answered by forwarding, as in the staging store. The flag
updates of an allocation, a link or a retirement are applied one cycle late,
and every read of a flag takes the pending update into account. The replay
engine's and the sent report's flag reads take two cycles: the 32-descriptor
word is registered first, and the entry is picked in the next cycle with the
updates made in between applied.

3.4 QP table
------------

Each QP has one 64-bit record. Each field has one writer, which writes it
with the write mask and never needs to read it first.

=========== ============ ======== ==============================================
Bits        Field        Writer   Meaning
=========== ============ ======== ==============================================
[9:0]       HEAD         ACK/NAK  Oldest live descriptor
[10]        HEAD_VALID   ACK/NAK  The QP has live descriptors
[34:11]     UNA          ACK/NAK  Oldest unacknowledged PSN, or the rewind PSN
[37:35]     RETRY        ACK/NAK  Timeouts without progress
[39:38]     STATE        ACK/NAK  0 normal, 1 rewind
[49:40]     CURSOR       Replay   Next descriptor to send, when CURSOR_VALID
[50]        CURSOR_VALID Replay   CURSOR names a descriptor not yet sent
[61:51]     NEXT_LOW     Replay   Low 11 bits of the newest sent PSN plus one
[63:62]                           Zero
=========== ============ ======== ==============================================

A QP never has more than 1,024 packets outstanding, so the newest sent PSN
is ``UNA + ((NEXT_LOW - UNA) mod 2048) - 1`` in 24-bit arithmetic. The
replay engine writes ``NEXT_LOW`` and the cursor when it stops serving a QP,
and ingress has it written for a passed packet through the same write
queue. While the replay engine serves a QP, its own copy of ``NEXT_LOW`` is
the current one, and the ACK/NAK unit takes it from the engine.

Each macro has one read and one write port. The ACK/NAK unit's reads have
priority over the replay engine's, except that the engine takes the bank
after waiting three cycles. The timeout scan visits the QPs in pairs and
takes the bank that the unit's chosen read leaves free. Its timer runs on
while a visit waits, and up to 15 owed visits are counted, so the scan keeps
one round every ``ROUND_CYCLES``, rounded down to a multiple of 256,
wherever the ports leave it room. With an ACK record in every cycle and no
replay reads it still makes one visit a cycle while the records change bank
at least every second cycle, because each visit takes the bank that the
record leaves free. With replay reads on both banks as well it reaches about
0.6 visits a cycle, so a round of 256 QPs then takes longer. Writes are
queued per bank in a four-entry queue, ACK/NAK writes ahead of replay
writes.

3.5 Page links
--------------

The link macro holds one 32-bit entry per page: the next page of the same
packet in bits [7:0], the owner descriptor in bits [17:8] and a valid bit in
bit 18. Ingress writes the entry of a page when the packet's next page is
allocated, through a one-entry hold register. The last page of a packet has no entry written, so a walk frees
the first page named by the record and each following page reached through
an entry whose owner field names the walking descriptor. A walk stops at an
entry that names another owner, and counts the event.

The macro has one port. Replay reads have priority, then ingress writes,
then the reclaim walk. A replay reads the entry of each page as it starts
the page, eight cycles before it needs the next page.

3.6 Egress FIFO
---------------

The egress FIFO holds 64 entries of 320 bits in five two-port register
files, written on core_clk and read on mac_clk. An entry holds the 256 data
bits, 32 keep bits, the last and management flags, an abort flag and 29
spare bits. Its pointers cross the clock domains in Gray code through
two-flop synchronizers. The read side prefetches into an output register,
so ``eg_tvalid`` comes from a flop.

The register files write the entry at the write address in every core cycle
in which the FIFO has room, and an accepted beat only moves the address. The
acceptance is registered beside the macros, and the write address is the
pointer plus that flop, so the arbiter's decision ends at one flop. The write
enable comes from a room flag, which is computed a cycle ahead on the
assumption that a beat is accepted in that cycle, so at most 63 of the 64
entries are in use. An entry becomes visible to the MAC side only when the
Gray write pointer passes it, two core edges after its beat was accepted,
so the writes of cycles without a beat are overwritten before they can be
read. The registered acceptance adds one core cycle to the time a beat
takes to reach the MAC, which a replay's first beat has to spare under the
bound of section 4.4.

4. Units in Detail
==================

4.1 Ingress
-----------

Ingress keeps, for each of the 256 QPs, the tail descriptor with its valid
bit and the unsent flag, all in flops. It also keeps a rewind table of eight
entries, each a QP with its rewind PSN. As a first beat enters the beat
register, the tails, valid bits and unsent flags of the eight QPs in its QP's
group are copied into flops, with the updates that reach the arrays at that
edge, and its compares with the rewind table are registered with it. The
beat's own entry is picked from the group copy in its first cycle and then
kept in flops that take every update the arrays take. The decisions of a
beat therefore start from flops rather than from a selection among 256 QPs.

At the first beat of a data packet, ingress checks the rewind table. A QP in
the table accepts only the packet whose PSN is the rewind PSN. That packet
ends the rewind and is handled as below. Any other packet of that QP is
discarded whole and counted. A QP whose refetch waits for an entry (4.5)
has a waiting flag beside its tail, and every packet of it is discarded
and counted until its entry is written. The flag is set at a packet
boundary of the QP, as an entry is, and cleared as the entry is written. A rewind can be entered while a first beat of
its QP waits in the beat register, because that beat may wait for the
backlog or a descriptor that only the rewind frees. The beat is compared
with the new entry as the entry is written. A rewind is not entered while
a packet of its QP is coming in, nor in the cycle in which a first beat of
its QP leaves the beat register, since that beat keeps its earlier compare.

A packet is accepted when a descriptor and a first page are available. Its
beats are written to the store one a cycle, and a new page is taken at every
eighth beat. At the last beat, ingress writes the record and links the
descriptor. If the QP's tail is valid, ``next`` of the tail is set to the
new descriptor. Otherwise the ACK/NAK unit is told to make the descriptor
the QP's head. If the packet was not passed through, the unsent flag is set
and the replay engine is told the QP and the descriptor. The same is done
for a passed packet when a replay request of its QP reaches the engine
after the packet's first beat and before its last, since the replay can
end the QP's chain before the packet is linked, and the packet must then
leave again behind the replayed ones. Every stored packet
is announced, also when the flag was already set, because the engine may be
ending the QP's chain at the tail in the cycle that the new packet is linked
behind it. The announcement then writes ``CURSOR`` and the QP's work bit
(section 4.5), so the new packet is not left behind until a timeout.

The unsent flag is cleared when the replay engine reports that the last
beat of descriptor ``d`` of the QP is in the egress FIFO and ``d`` is still
the QP's tail. The tail valid bit is cleared when the ACK/NAK unit retires
the QP's tail. A retirement of a tail and a link behind it cannot happen in
the same cycle. The retire walk waits one cycle when ingress is linking a
descriptor of the same QP.

``in_tready`` is low during core reset and clearing. The other holds stop
the beat at the head of the two-beat input buffer, and ``in_tready`` falls
once that buffer is full. They are a full age ring, no page ready, an
unsent backlog over the configured page limit, a passed packet waiting for
room in the egress FIFO, and a configuration response still waiting.

4.2 Page allocator
------------------

The free bitmap has one bit per page, kept in two halves of even and odd
pages that take turns. Each half picks the lowest free page above its own
last pick, which is found in one cycle and cleared in the next, and pushes
it into a three-entry ready queue, so ingress always finds a page waiting.
Pages freed by the walks set their bits one a cycle. When the bitmap and
the ready queue are both empty, a registered empty flag asks the page-link
unit to evict.

4.3 Walks and eviction
----------------------

The page-link unit runs one walk at a time, so no page is ever freed twice.
A reclaim walk takes a retired descriptor from the reclaim queue (eight
entries), reads its record for the first page and length, and frees its
pages. An eviction walk takes the oldest descriptor that is live and still
holds pages, skipping the two pinned descriptors, frees its pages and
clears its ``pages`` flag. It starts when the page allocator or the
descriptor table (3.3) asks for it. The search for the oldest such
descriptor moves from the ring's head toward the tail. Once it has stepped
over a pinned descriptor that holds pages, it starts again from the head in
the cycle after any pin is released, and the offer in hand waits for the new
search. Each eviction therefore takes the oldest descriptor that holds pages
and is pinned by nothing at that time.

Two descriptors are pinned: the one that ingress is writing and the one
that the replay engine is streaming. A reclaim walk of a pinned descriptor
waits until it is released, so an ACK never frees pages that a replay is
still reading. An eviction skips a pinned descriptor. The evicted
descriptors of a QP are therefore usually its oldest ones, but one pinned
descriptor can stay whole behind an evicted one.

4.4 ACK/NAK unit
----------------

The unit takes one ACK at a time from the ``ack_`` port. A NAK at the head
of its QP is accepted at edge A, the QP record is read at A+1 and the head
descriptor at A+2. The replay engine registers the first staging read at
A+3, the store reads the beat at A+4 and registers it at A+5, and the beat
is written into the egress FIFO by A+7. The descriptor read at A+2
is issued for every NAK while the replay engine is idle, before the unit has
decided whether the NAK is at the head, so that no decision lies on the
QP-to-descriptor hop.

PSNs are compared in 24-bit serial arithmetic. With ``una`` the oldest
unacknowledged PSN and ``newest`` the newest sent PSN, an ACK of PSN ``p``
is taken when ``p - (una - 1)`` modulo 2^24 is at most ``newest - una + 1``
and retires that many descriptors. A NAK of ``p`` is taken when ``p - una``
is at most ``newest - una``. It retires ``p - una`` descriptors and then
replays the QP from its new head. Any other ACK or NAK, a NAK of a QP in
rewind, and a reserved type are dropped and counted.

The retire walk takes one descriptor a cycle from the head along ``next``,
clears ``live`` and pushes the descriptor into the reclaim queue. At the end
it writes ``HEAD``, ``UNA`` and ``RETRY`` (zero after progress). A walk of
the whole QP (a flush or a rewind) waits while ingress holds a descriptor
of that QP, so a packet that is still coming in is linked and retired with
the others rather than left as a new head behind the flush.

A trim (4.5) walks the whole QP in the same way but steps past its head
without retiring it, and writes ``HEAD`` back unchanged with ``STATE`` set
to rewind. The head's ``next`` flag then names a retired descriptor, so the
later rewind of a trimmed QP retires the head alone.

The walk reads ``next`` from the flag arrays alone, and matches the link
and ``pages`` clear that are still on their way to the arrays against its
own descriptor beside that read. A link that ingress writes behind the
descriptor about to be retired therefore holds the walk for one more cycle,
until the link is in the array.

The walk is a one-cycle loop from its cursor through the 1,024-way
selection of ``next`` back to the cursor. Each step forms its decisions
(retire, end of the job, start of the next job and the cursor's next
value) for both values of the selected next flag, and the flag picks one
at the end, so that the selection's outputs pass two multiplexers to the
cursor.

The timeout scan visits the QPs in turn. A QP with sent packets outstanding
and no ACK progress since the previous visit counts one idle round. When the
count reaches the configured number of rounds the QP times out. A timeout
below the retry limit increments ``RETRY`` and replays the QP from its head.
A timeout at the limit flushes the QP: every descriptor is retired and an
error event goes to the management agent.

4.5 Replay engine
-----------------

The engine serves one QP at a time, chosen round-robin from a bitmap of QPs
that have work: unsent packets, a replay request or a pending refetch. It
walks the chain from the cursor, or from the head for a replay, reading one
record and streaming one packet's beats at a time. Later beats of a packet
follow at one a cycle. The read address moves from pair to pair through a
registered chain. While a packet streams, the engine reads the record of the
descriptor that follows in the ring, as a guess at the next one of the
chain. The guess is issued once the flags of the descriptor just read
confirm the link, and a wrong guess costs a cycle, so one-beat packets
also leave at one a cycle.

A notification from ingress updates the engine's own cursor when its QP is
being served. It is settled without a write when the QP's work bit shows
that ``CURSOR`` already names an older unsent packet, and is written to
``CURSOR`` otherwise, also for a QP that waits only for a replay or a
refetch. The head write of a new packet can still wait in the ACK/NAK unit
when its notification arrives, so a replay that finds ``HEAD_VALID`` clear
starts from a valid ``CURSOR``. At the end of a chain the engine drops its
cursor, unless the chain's last packet is retired. When it reloads the
record past a retired packet, it drops the cursor only if the cursor names
that packet. The cursor can otherwise name a new head announced during the
service, and it is kept and written back.

Every staging read leaves the engine from a register, so the store macros,
the farthest pair included, see only a flop and its wire at their address
pins. The descriptor-to-staging hop therefore takes two cycles, and the
first beat of a replay reaches the egress FIFO two cycles inside the
bound of section 4.4. Three beats are in flight between that register and
the output buffer at full rate, so the buffer holds five beats. The last
read of a packet reaches the store a cycle after the packet's pin is
released. No page can be reused that soon, because a walk takes several
cycles from the release to the first page that it frees.

At each packet boundary the engine checks four things. If a NAK or timeout
of the same QP arrived, it restarts from the head. If one is still in the
ACK/NAK unit, the engine stops as at a yield, because a packet taken after
the NAK must leave after its replay. If the next descriptor is no longer
live, an ACK moved the head past it, and the engine continues from the new
head. If the next descriptor is evicted, it issues a refetch. A service that
would start from ``CURSOR`` while a NAK or timeout of the QP is in the unit
stops at once and keeps ``CURSOR``. A request that arrives as the stream
stops, or before its restart has taken effect, sets the QP's replay bit.

A refetch request is built from the QP's head descriptor (its PSN, host
address and length), not from the evicted descriptor, because a pinned
descriptor older than the evicted one may still be unacknowledged. The
engine enters the QP with the head PSN in the ingress rewind table, waits
until ingress is not in the middle of a packet of that QP, and then has the
ACK/NAK unit retire every descriptor of the QP and set ``STATE`` to rewind.
The commit waits until no operation of the QP is in the ACK/NAK unit,
counting the record write that follows a walk by a cycle.
The request then waits in a register beside the engine until the flush
walk ends and the refetch FIFO has room, so a commit needs no FIFO entry
and the request enters the FIFO as soon as one frees, without waiting for
the engine's next visit to the QP. While that register still holds a
request, the DMA domain is in reset or the rewind table is full, the QP
keeps its refetch pending and the engine serves other QPs. A record write
of the ACK/NAK unit for a QP with a pending refetch (a retire or a new
head) turns the refetch into a replay request, so the QP is sent from its
new head and is refetched only if that reaches an evicted packet again. A
service that sees such a write does not commit. The head record
and its check against the QP and ``UNA`` are registered a cycle before the
commit. The commit's wide effects, the
request load and the clearing of the QP's bits in every work bitmap, take
place a cycle after it, while the QP is still being served, because the
commit waits on the ingress rewind handshake. A replay request that arrives
in the commit cycle keeps its bit.

A QP that finds the rewind table full is trimmed in the same service,
under the same conditions as a commit except the request register and
the DMA reset. Ingress sets its waiting flag at a packet boundary of the
QP, and the ACK/NAK unit retires every descriptor of the QP except the
head, whose record holds the request's fields, and sets ``STATE`` to
rewind. The QP's packets on ingress, ACKs, NAKs and timeouts are then
handled as in a rewind, so its stored packets no longer hold the ring
places, pages and backlog that the resends ending the other rewinds need.
Otherwise the entries, which free only with packets from ingress, could
wait for good behind the waiting QPs' packets. The engine knows a trimmed
QP by its ``STATE``, and the record write of the trim itself does not turn
the refetch into a replay. Its commit retires the kept head and clears the
waiting flag as the entry is written. The waiting flags change only at a
trim or a commit, so they sit behind a clock gate of their own.

After 32 packets of one QP the engine moves on if another QP is waiting, so
one busy QP cannot starve the others. A yield whose next record is still
arriving waits one cycle for it.

4.6 Egress arbiter
------------------

The arbiter gives the FIFO write port to one source for a whole packet.
Management responses come first, then the replay engine, then
pass-through. A grant is held until the packet's last beat is written.

4.7 Refetch FIFO
----------------

The refetch FIFO holds four 128-bit requests in flops on the core side. The
DMA side reads them through Gray pointers. An entry is freed only when the
synchronized DMA read pointer has passed it, which happens after its
``rf_valid`` and ``rf_ready`` handshake. After a reset of the DMA domain
alone, the DMA read pointer restarts from the core side's last freed entry,
so every request that was not delivered is sent again. A request whose
handshake comes less than about three core cycles before the DMA side's
synchronized reset (two dma_clk edges after the pin falls) can be delivered
twice, because the core side has not yet seen its read pointer move. A repeated rewind to
the same PSN is harmless, because the host resends the same packets.

5. Clocks, Resets and Modes
===========================

5.1 Clocks
----------

The table gives the clocks and their uncertainties.

============ ============ ========= ============ =========== =================
Clock        Frequency    Period    Setup unc.   Hold unc.   Domain
============ ============ ========= ============ =========== =================
core_clk     1.41 GHz     709.2 ps  21 ps        8 ps        all but the FIFO
                                                             read sides
mac_clk      781.25 MHz   1,280 ps  38.4 ps      8 ps        egress FIFO read
dma_clk      1.0 GHz      1,000 ps  30 ps        8 ps        refetch FIFO read
scan_clk     200 MHz      5,000 ps  150 ps       8 ps        every register in
                                                             shift
============ ============ ========= ============ =========== =================

The three functional clocks are asynchronous to one another. Each reaches
its registers through ``rpb_clock_mux``, which selects scan_clk when
``scan_mode`` is high. All clock and reset pins sit at the southwest corner.

5.2 Resets
----------

Each domain has an active-low reset (``core_rst_n``, ``mac_rst_n``,
``dma_rst_n``) that may be asserted and released at any time. Both edges
pass two flops of the domain's clock in ``rpb_reset_sync`` before they
reach any register, so every register of a domain enters and leaves reset
at the same edge, two edges after the pin. Registers use synchronous reset
from the synchronized signal, because no ASAP7 scan flop has an
asynchronous reset. An assertion that reached these registers without a
clock would meet some of them inside the setup window of an edge and the
rest a cycle later, for example clearing the egress frame state before the
abort logic had seen the reset. The reset synchronizers are kept off the
scan chains and are held inactive in shift.

Each FIFO side tells the other side whether it is in reset through a
two-flop synchronizer. While one side is in reset, the other side sees the
FIFO as full (writer) or empty (reader). A reset of one domain alone has the
effects below.

=========== =================================================================
Reset       Effect
=========== =================================================================
core_rst_n  Clears every core register, the free bitmap (all pages free),
            the ring and every flag. QP records are cleared by a sweep of
            128 cycles after release, during which ``in_tready`` and
            ``ack_ready`` stay low. Both FIFOs' core sides clear. An egress
            frame in progress on the MAC side is ended with ``eg_tlast``
            and ``eg_abort``, so the MAC discards it. Frames still in the
            egress FIFO are dropped.
mac_rst_n   Clears the egress FIFO, both sides, and the output register. The
            core side drops the rest of the packet that it is writing,
            then sees the FIFO as full until the MAC side is out of reset.
            The cut packet is recovered by go-back-N.
dma_rst_n   Clears the refetch FIFO read side. The core side keeps every
            request that was not delivered and sends it again.
=========== =================================================================

No port accepts a transfer while the logic behind it is in reset, and no
read side drops ``eg_tvalid`` or ``rf_valid`` before its handshake except by
its own reset. ``in_tready``, ``ack_ready``, ``eg_tvalid`` and ``rf_valid``
are masked by the synchronizer's output, which changes at the second edge of
the domain's clock after the pin falls, together with the reset of the
registers behind the port. A transfer can still be taken at the first two
edges, and none is taken at a later edge until those registers have left
reset. Every port output changes only at an edge of its own clock. The
ports are undefined until the first reset of their domain and of the core
domain has ended.

The minimum length of each reset follows from the slowest clock of each
crossing that it must clear. A reset must first pass the two flops of its
own domain, and then be held for four cycles of every clock that it
touches, and the core reset is then followed by the 128-cycle sweep.

=========== ==================================================== ============
Reset       Derivation                                           Minimum
=========== ==================================================== ============
core_rst_n  2 cycles of core_clk to reach the core registers,     6.54 ns
            then 4 cycles of mac_clk, the slowest clock that it
            touches: 2 for the synchronizers and 2 for the MAC
            side to end its frame and clear
mac_rst_n   2 cycles of mac_clk to reach the MAC registers, then  7.68 ns
            4 more
dma_rst_n   2 cycles of dma_clk to reach the DMA registers, then  6.00 ns
            4 more
=========== ==================================================== ============

Each minimum holds only while every clock that the reset touches runs at
its rated frequency. The testbench holds each reset for exactly its
minimum in the minimum-length runs.

5.3 Modes
---------

In ``func``, ``scan_mode`` and ``scan_en`` are held at 0 by case analysis and
the three functional clocks run. In ``shift`` both are held at 1 and only
scan_clk is defined.

6. Floorplan and Power
======================

The die is a rectangle of 1.6 to 1, long side east-west, with a starting
utilization of 63% (cells, taps and macros over the core). The macros take
about 30,200 um2. The outline is fixed at RTL freeze from the synthesized
cell area.

The RTL is frozen at commit fb3fa90. Its synthesis at ``BANK_PAIRS = 8``
gives 105,980 cells of 17,617 um2, and with the macros' 30,173 um2 and the
taps the 63% start gives the outline in the table below, which is a limit
from the freeze on. A later RTL change needs a reason from a report, a
review or a failing test.

Two changes followed the freeze, each with its reason. Commit a7624be builds
the refetch request number of section 11, because the sign-off structure
check of run 9 found ``rf_data[127:112]`` constant. Commit b672f8b registers
the retire of the ACK/NAK walk before it sets its QP's progress flag, because
with the first change the placement of run 10 missed by 73.7 ps on that
flag's fan-out (runs/10_request_number.rst). Together they add 105 registers
(31,806 in all), and synthesis gives 105,939 cells, 41 fewer than at the
freeze. Run 11 still sized the core from the synthesized cell area, and its
die came out 0.49 um wider than the outline. From run 12 on, the floorplan
takes the outline below from its settings at eight pairs, so the starting
utilization is 63.1% (17,681 um2 of cells, 30,173 um2 of macros and about
377 um2 of taps over the core).

=============== ========================= ==============
Outline         Size (um)                 Area (um2)
=============== ========================= ==============
Core            350.46 x 218.16           76,456
Die             354.78 x 222.48           78,932
=============== ========================= ==============


The floorplan follows the data flow from west to east. The staging store
forms one row along the north edge, pair 0 at the west end and pair 7 at the
east end. The two banks of a pair face each other (one mirrored) across a
shared pin channel, and neighbouring pairs stand back to back. The
descriptor table, QP table and page-link macro form the lookup cluster on
the south edge below the middle of the row, so every pair lies within about
250 um of the descriptor read pins. The ACK pins lie west of the cluster and
the refetch pins east of it. The egress FIFO macros stand at the east edge
below pair 7 in two stacks of three and two, facing each other across one
channel, beside the egress pins. Ingress logic lies along the west edge, the
write-hold queues under each pair, the replay datapath along the band below
the store, and the refetch FIFO near its pins. Global placement starts the
registers of each unit with a place in this plan at the unit's point, and
moves them freely from there.

Signal routing uses M2 to M7, because M1 holds the cells' pins and the
rails. M8 and M9 carry power only. Every layer of the grid joins the next
one up, so no via stack needs a pad wider than the 0.64 um that the width
rules of M6 and M7 allow. The table gives the grid's layers, with the pitch
between two straps of one net and the cut pitch of the vias to the layer
above.

========  =============================  ==========  ==========  ========
Layer     Use                            Width um    Pitch um    Cut um
========  =============================  ==========  ==========  ========
M1, M2    Rails on every row             0.018       0.54
M5        Straps, onto SRAM M4 pins      0.12        5.4
M6        Straps                         0.288       5.4         0.078
M6        Straps over 16.72 um macros    0.16        10.8        0.078
M6        Straps over 8.36 um macros     0.16        5.4         0.078
M7        Straps                         0.544       10.8        0.078
M7        Straps over 16.72 um macros    0.544       10.8        0.078
M7        Straps over 8.36 um macros     0.544       5.4         0.078
M8        Mesh                           1.6         5.2         0.114
M9        Mesh, bump landing             1.6         5.2
========  =============================  ==========  ==========  ========

Above each macro and its halo, the SRAM grids' own M6 and M7 straps take
the place of the core's. Over the store macros M6 is the only horizontal
layer that signals can use, and the core's M6 straps would take 13% of it
there. The SRAM grid's M6 straps are narrower and at twice the pitch, so
they take 4%. They join the M5 straps, which cross each macro and drop onto
its M4 supply pins, to the M7 straps, so a store macro's current runs at
most 5.4 um along M5. The M7 straps of the SRAM grids start 1.6 um into the
grid, so that every macro has a strap of each net. The 8.36 um wide macros
(QP table, page links, egress FIFO) draw up to 30 uW/um2, seven times the
density of the store, so their straps are twice as dense.

Static IR drop must stay within 3% (21 mV at 0.7 V) on each rail, fed at
stated bump points on M9. The bumps of each rail stand on a 43.2 um grid,
VSS offset by half a pitch both ways. Each bump lands on a 16 um square pad,
which joins every M9 strap of its net under it (three straps at the 5.2 um
pitch), so the drop is fed at points along those straps across the pad's
height. The pad size is an estimate, since the kit states no bump. For IR
analysis each staging macro draws 2.0 mW and every other macro 1.0 mW. These
are estimates. The staging and descriptor macros share one master, so the
per-master figure takes the larger value, 2.0 mW.

The die draws about 250 mW by the sign-off estimate, 70% of it in the
macros, so each rail carries about 360 mA, or 8 mA a bump. One net of the
mesh has a sheet resistance of 0.40 x 5.2 / 1.6 = 1.3 ohm a square in each
direction, and the spread from a pad into it, (I R / 2 pi) ln(24 / 8),
costs about 2 mV. The rest of the 21 mV is left for the straps and vias
below M8, where the store macros draw the densest current.

7. Clock Structure and Useful Skew
==================================

Each functional clock port drives its clock mux (``rpb_clock_mux``) through
one buffer beside the pin, and the tree of each clock is built from the
mux's output. The core_clk tree starts at the southwest corner and reaches
its 31,500 flops and 1,300 clock gates in at most 13 levels, with up to 24
sinks on a leaf buffer. Before the tree is built, a clock gate whose
registers lie in two groups more than 120 um apart, each of 16 or more,
takes a copy of its cell for one group, and each gate stands at its
group's centre. The upper half of its levels take the tree builder's
rule of double spacing. Clock nets other than the leaves route on M4 to M7,
and the leaves on the signal layers. The insertion delay must be 380 ps or
less to every sink, SRAM clock pins included, and the flow targets 330 ps at
SS to leave room for offsets. The mac_clk and dma_clk trees run from the
same corner along the south edge to their own regions.

SRAM clock pins are taken off the macro tree before clock tree synthesis and
hung on the register tree afterwards. An offset is made by tapping the
SRAM's clock upstream of its local leaves, at a node that arrives earlier by
the offset plus the tap's delay. A tap is a driver that shares its node's
input and stands 15 um from the node toward the pin, and a buffer at the
clock pin, and its node is chosen from measured arrivals
and checked again on the routed wires (doc/useful_skew.rst, section 1). No
flop is delayed to make an SRAM offset. The planned groups are these:

* Staging macros lead their local write-hold queue flops, so each input's
  hold is met by skew rather than by delay cells, and the read data gain the
  same time.
* Lookup SRAMs (QP table, descriptor table, page links) lead their local
  flops in the same way. The QP table leads the descriptor table, and the
  descriptor table leads the staging macros, where an SRAM-to-SRAM hop needs
  time.
* The egress FIFO's read clocks lead their mac_clk flops by less, since the
  mac_clk tree has no early node near the east edge.
* The page-link walk and the free-page allocator are one-cycle loops that
  skew cannot help, so their logic is kept short and local.

The first estimate of each offset is 50 ps at SS. The schedule is computed
from placed timing and reported with the extracted arrivals at SS and FF.
Planned offsets must land within 15 ps of the schedule at each corner. Every
other core flop must lie within 60 ps skew, and so must the mac_clk and
dma_clk flops. Port registers stay within 30 ps of their clock's mean.

One more offset is made after routing. Where the repair on extracted wires
ends short of setup, the capture register of a failing path takes a delay
buffer on its clock pin, if the paths that it launches keep 20 ps of setup
slack at SS and the hold into it keeps 19 ps at FF after the buffer. The
registers of one leaf net share their buffer, a register still short takes
another in the next round, and the repair then runs again. No register is
delayed past the latest core_clk flop that the tree gave, or past the
earliest by more than 60 ps, and port registers are never delayed. The
ACK/NAK retire walk needs the step, because the registers that the cursor
feeds lie in a subtree 41 ps earlier than the cursor's
(runs/13_port_hold.rst). On the paths that still miss setup after that
repair, registers and cells take their SLVT twins, which have the same
footprint, unless a hold path then keeps less than half its margin. A
register that then still captures a failing end takes a later clock from
its leaf buffer's slower flavour, which moves every register of that leaf
and stays only if the worst setup slack falls by 0.5 ps at most and no
register passes the tree's latest flop; hold repair of the ends that then
miss follows.

In shift, scan_clk reaches the three trees through their muxes, and the
core_clk tree is about 100 ps longer than the mac_clk and dma_clk trees. The
paths between the domains (the FIFOs' Gray pointers into their
synchronizers and the refetch words) are then timed within scan_clk, and
the ports count from scan_clk's mean arrival, which the core_clk flops
decide. Delay buffers on the scan_clk branches into the two shorter trees
bring their scan_clk arrivals within 10 ps of the core_clk tree's, so hold
in shift is met with few delay cells. The functional clocks do not pass
them.

8. Budgets
==========

8.1 SRAM hops
-------------

Read data leave 240 ps after the clock at SS (218 ps with the 10% derate on
the typical-only view). Setup takes 55 ps and setup uncertainty 21 ps, so
393 ps of the 709.2 ps period remain for logic and wire at zero skew. Clock
OCV between the lookup cluster and a far pair takes 10 to 18 ps more, which
leaves about 375 ps for a hop of up to 250 um. The descriptor-to-staging hop
is split by the replay engine's staging read register, which is placed
between the lookup cluster and the store. The record has the 393 ps to that
register, and the register has the period less the setup, uncertainty and
OCV to reach the farthest pair.

8.2 Repair margins
------------------

Port budgets count from the register whose clock arrival is nearest the
mean of its clock's registers, and every layout stage chooses that register
once its wires are estimated or extracted. Chosen on arrivals without wires,
it was 11 ps early at SS in run 11, and the routed repair read +6.3 ps on
input paths that sign-off read at -5.2 ps.

With the register chosen on each extraction, the flow's routed extraction
and the sign-off extraction of run 11 compare as follows (``make
correlation``). The mean arrival at every interface's port registers and at
the reference registers agrees within 2.7 ps at both corners, the flow's
being the earlier. Over the 100 worst setup endpoints at SS the flow reads
1.2 to 6.3 ps less slack than sign-off, because its extraction puts about
13% more capacitance on the signal nets. Over the 100 worst hold endpoints at
FF it reads between 1.4 ps less and 1.7 ps more.

Over the 100 worst setup endpoints the flow is never the optimistic one, so
no setup margin follows from the correlation. The routed repair keeps the
2 ps past zero that it aimed at in run 11, which also covers a path whose
two registers see the arrivals' difference of up to 2.2 ps at SS unequally.
Its hold margin of 10 ps covers the 1.7 ps of optimism at FF.

8.3 Hold repair
---------------

Hold repair is held under 7% of the standard-cell area. About 2,960 SRAM
inputs each need 55 ps of hold (2,208 staging, 552 descriptor, 160 QP table,
42 page link), which would take several thousand delay cells without skew.
The SRAM leads of section 7 are the main hold plan.

Hold binds at FF, where the repair adds its delay cells, and the figure is
their area against the standard-cell area of the routed layout (fill,
decap and tap cells left out). The hold repair names each cell that it
inserts ``hold``\ *N*, and ``make check-cell-area`` counts them in the
routed DEF and sorts them by the class of path that each one sits on. In
run 15 they take 6.50% of the standard-cell area, and three quarters of
that sits on scan shift paths, where a chain's next flop is often its
neighbour. The table gives the classes.

=============================== ========= ========== ===========
Class                           Cells     Area (um2) Of cells
=============================== ========= ========== ===========
Scan shift                      14,682    1,125.1    4.73%
Register to register            2,483     202.7      0.85%
Other (enables, mixed ends)     2,097     175.4      0.74%
Port outputs                    592       45.3       0.19%
SRAM inputs                     1         0.1        0.00%
All                             19,855    1,548.6    6.50%
=============================== ========= ========== ===========

The routed repair asks hold repair only for the ends that miss its 10 ps
margin. Asked to keep the margin everywhere after the useful-skew rounds,
it padded thousands of scan shift ends that met it narrowly, and the share
rose to 7.78% in run 14.

8.4 Size
--------

SLVT cells are at most 32% of all cells, and no setting of ``BANK_PAIRS``
may exceed the 110,000 synthesized cells that a sign-off run fits on the
build machine. The first estimate of the block was 80,000 instances. The
measured count at ``BANK_PAIRS = 8`` is 105,939 synthesized cells (run 11),
and about 127,000 placed instances once taps, port buffers and repair are in.
``BANK_PAIRS`` stays 8, because the 28 SRAM macros of the block are those of
eight pairs, and four pairs save only about 3.4% of the cells while they
halve the staging store (runs/02_bank_pairs.rst).

9. Throughput
=============

The store must take one beat written and one beat read in every core cycle,
sustained. The egress port drains only 0.55 beats per core cycle at
781.25 MHz, so the read rate can be sustained only when the MAC is not the
limit. The testbench therefore has a throughput run in which mac_clk runs at
the core_clk period, ingress offers one beat every cycle, and a replay
chases the tail of a QP whose new packets keep arriving. It counts store
writes and reads over a window of at least 4,000 core cycles and prints both
per 1,000 cycles. Both must reach 1,000.

10. Test
========

Scan uses 16 chains (``scan_in[15:0]``, ``scan_out[15:0]``), each within one
clock domain. Chains 0 to 13 hold the core_clk flops, balanced by length;
chain 14 holds the mac_clk flops and chain 15 the dma_clk flops, which are
far fewer. No chain ends on a synchronizer's first stage. Clock gates are
ICG cells whose test enable is tied to ``scan_en``.

11. Rules Settled by the Protocol Models
========================================

The protocol models of doc/protocol_models.rst found faults in the first
wording of the replay rules. The rules below replace that wording where
they differ, and each is checked in the models.

* A descriptor under an eviction walk counts as evicted from the walk's
  start, and its ``pages`` flag is cleared at the walk's end.
* The retire walk does not queue for reclaim a descriptor that is evicted
  or under an eviction walk.
* When the ACK/NAK unit retires the QP's tail, the tail valid bit and the
  unsent flag are cleared.
* ``STATE`` is set to rewind together with the rewind table entry, and
  from then on the QP's ACKs and NAKs are dropped. At a rewind, ``UNA`` and
  ``NEXT_LOW`` go to the rewind PSN, and the cursor and the QP's work bits
  are cleared. The packet that ends a rewind clears ``STATE`` with its head
  write.
* A packet passes through only when its QP also has no work in the replay
  engine, is not being served, and has no NAK or timeout anywhere in the
  ACK/NAK unit (from the NAK's input register on) or replay request on its
  way to the engine.
* ``CURSOR`` names only unsent descriptors. A replay left unfinished after
  32 packets stays requested and restarts from the head.
* A packet linked behind the descriptor at which the engine ends a QP's
  chain must still reach the engine. The models end the chain only when the
  tail check clears the unsent flag. The RTL ends it from the ``next`` flag
  of the last descriptor and the announcement of that cycle, and closes the
  same case by announcing every stored packet (section 4.1).
* A walk that retires nothing writes nothing. A walk that retires the tail
  writes ``HEAD_VALID`` clear in that cycle and ends with ``UNA`` and
  ``RETRY`` only. The head request of ingress enters the write queue in the
  cycle of the link.
* A read of a QP record returns the fields of writes still queued for it.
* ``NEXT_LOW`` only moves forward, and only to a PSN less than 1,024 beyond
  ``UNA``.
* The engine does not register a refetch while the ACK/NAK unit is walking
  the QP, and pushes the refetch request into the FIFO only after the flush
  walk's last write. A pending refetch waits while other QPs are served,
  and a replay request or a record write of the ACK/NAK unit for its QP
  clears it. A refetch that finds every rewind entry in use trims its QP
  to the head, from which point the QP is handled as in a rewind, and only
  an entry's release lets it go on.
* Each refetch request carries a request number in ``rf_data[127:112]``,
  counted from 0 after a core reset as requests enter the refetch FIFO. A
  request offered again after a DMA reset keeps its number, so the host can
  drop a request whose number it has already taken.

The models hold only one to two QPs, two to four descriptors and one to
four pages. They leave out the flush at the retry limit and the timeout scan,
the core reset, configuration and management frames, the staging banks and
the page allocator, and they keep one entry each in the rewind table and the
refetch FIFO.
