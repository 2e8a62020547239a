=====================================
Lindenwood-RPB Protocol Models
=====================================

1. Models
=========

The replay rules of the block are checked in two Murphi models before the
ACK/NAK and replay RTL is written. ``make model`` runs them with rumur (the
Debian package of that name) on four threads, each with a limit of 300 s,
and fails on any error, deadlock or time-out. ``make model-variants`` sets
each rule that the models changed back to its first wording, one at a time,
and fails unless each gives its counterexample.

The message model (``model/murphi/rpb_messages.m``) holds the units as
separate actors that move one step at a time: ingress with its tail,
unsent flag and rewind filter, the ACK/NAK unit, the replay engine, the
reclaim and eviction walks of the page-link unit, the age ring, the egress
arbiter, the refetch FIFO with its DMA side and reset, the transport engine
and the receiver. Any interleaving of their steps is explored. A step that
finds a unit in a state where it does not expect that step fails an
assertion.

The age ring follows the descriptor table of the specification. The head
passes every descriptor whose pages are gone, evicted ones included, and
the tail steps over a live descriptor only while a free place lies ahead
before the head's lap. An eviction starts whenever no page is free, and
also while the ring is blocked, free places lie behind a head that holds
pages and the rewind entry is in use.

A QP whose refetch finds the rewind entry in use is trimmed. The replay
engine sets ``STATE`` to rewind and ingress discards every packet of the
QP from then on. At the QP's next packet boundary on ingress, the ACK/NAK
unit retires every descriptor of the QP except its head, whose record holds
the request's fields. The refetch stays pending, and when the entry frees,
the QP is entered with the head's PSN and the head is retired by the
rewind as usual. A QP whose refetch waits only for the refetch FIFO or a
DMA reset is not trimmed, and there an ACK that retires packets turns the
pending refetch into a replay from the new ``una``.

The pipeline model (``model/murphi/rpb_pipeline.m``) advances the ACK/NAK
unit, the replay engine, ingress and the reclaim queue together, one core
cycle per step, with every read taken from the registers and tables as
they were at the start of the cycle. It holds the QP record with its
single-writer fields and a write queue drained one entry a cycle (ACK/NAK
first), the descriptor flags ``live``, ``pages`` and ``next``, the ingress
tail and unsent flag and the reclaim queue. The only stalls and bypasses
are those of the specification and of the rules in section 4.

1.1 Sizes
---------

The sizes are the smallest at which requests meet on a resource. The table
gives each run.

=================== ===== ====== ===== ======== ================ ===========
Run                 QPs   Descr. Pages Packets  PSN              DMA reset
=================== ===== ====== ===== ======== ================ ===========
messages_two_qp     2     3      4     1 + 1    modulo 8, from 6 yes
messages_one_qp     1     3      4     2        modulo 8, from 6 no
messages_waiting    2     2      1     2 + 2    modulo 8, from 6 yes
pipeline            1     3      none  3        modulo 8, from 6 no
=================== ===== ====== ===== ======== ================ ===========

Packets are one or two pages in the message model (one page in the
waiting run) and one or two beats in the pipeline model. The packet count
is the number of PSNs that the transport engine sends on each QP, although
a rewind makes it send some of them again. Starting at PSN 6 makes every run cross the wrap from 7 to 0,
so all comparisons use serial arithmetic modulo 8. The transport engine
keeps at most two PSNs beyond the receiver. The rewind table has one entry
and the refetch FIFO one request, so both fill with two QPs.

Four pages is the smallest store without false deadlocks. With three pages
and two-page packets, a passed packet that holds the egress port and waits
for its second page can meet a replay that has pinned a two-page packet and
waits for the port, with no page left to evict. The block cannot reach
this, because the pinned descriptors hold at most 32 of its 256 pages.

The waiting run is the smallest in which the packets of a QP whose refetch
waits for the rewind entry can hold every ring place while the other QP is
in rewind. The waiting QP must keep an evicted packet and a later one in
the two ring places, so the run has two places and two packets on each
QP. With a single page, every stored packet that is not pinned is evicted
as soon as it is stored, so refetches are frequent and no packet holds the
ring's head for long (section 5). One-page packets cannot meet the false
deadlock of the three-page store.

1.2 Properties
--------------

Both models check the properties below. Each is an assertion at the step
that could break it, an invariant, or the liveness property.

================= ===========================================================
Property          Check
================= ===========================================================
Page ownership    A page is freed only by a walk of its owner, never twice,
                  and never while a replay reads it. A free page has no
                  owner.
Descriptors       An index is allocated only with ``live`` and ``pages``
                  clear, no page in its name and no replay holding it. A
                  retire walk takes only live descriptors of its QP, in PSN
                  order from ``una``.
Data              Every page that a replay reads holds the QP and PSN of the
                  packet being sent.
Order             Each frame of a QP is the PSN after the previous frame or
                  a restart at ``una``. Ingress sees each QP's PSNs in
                  sequence except at the end of a rewind.
Window            ``newest`` never lies more PSNs beyond ``una`` than there
                  are descriptors, and ``una`` never passes the receiver.
Trim              A trimmed QP keeps exactly its head, linked to nothing,
                  with ``STATE`` at rewind and its refetch pending.
Progress          From every state, a state is reachable in which every
                  descriptor is retired, every page free and every rewind
                  ended (liveness, so under fair ACKs and host resends).
================= ===========================================================

2. Results
==========

The table gives the runs of ``make model`` on this machine.

=================== ============ ========= ==========
Run                 States       Time      Result
=================== ============ ========= ==========
messages_two_qp     1,744,910    57 s      no error
messages_one_qp     4,303,204    166 s     no error
messages_waiting    979,950      24 s      no error
pipeline            45,674       4 s       no error
=================== ============ ========= ==========

The two earlier message runs gave 319,746 and 1,974,044 states before the
age ring and the eviction start took the rules of the specification. The
growth comes almost entirely from evictions that now start while ingress
is idle. The waiting run with three
ring places and otherwise the same sizes gives 6,078,766 states in 162 s
and no error, but it cannot reach C15, because each QP would then need
three packets. It is not part of ``make model``.

``make model-variants`` gives a counterexample for every rule in its list,
each in under two seconds except the two liveness cases (about 140 s for
``RULE_REWIND_CLEARS`` and 20 s for ``RULE_WAITING_TRIMS``).

3. Counterexamples
==================

Each counterexample below is a short scenario for the testbench. The rule
named after it is the model constant that selects the rule as first
written.

3.1 Message model
-----------------

C1. Replay of a packet under eviction (``RULE_EVICT_MARKS_FIRST``).
  The store is full, and the eviction walk starts on QP 1 PSN 6, the oldest
  packet, which holds two pages. A timeout of QP 1 makes the replay engine
  read its head, still flagged as holding pages, pin it and stream it while
  the walk frees its pages. Fix: a descriptor under an eviction walk counts
  as evicted from the walk's start. Its ``pages`` flag is still cleared at
  the end, because clearing it at the start lets the ring head pass a
  descriptor that an ACK retires while the walk still frees its pages.

C2. Reclaim of a reused index (``RULE_RETIRE_SKIPS_EVICTED``).
  QP 0 PSN 6 is evicted, and the ring head passes it. An ACK retires it and
  queues it for reclaim, a new packet takes the index, and an ACK of that
  packet queues the index again. The reclaim walk of the first entry would
  free the new packet's pages, and the reclaim queue overflows. Fix: the
  retire walk does not queue a descriptor that is evicted or under an
  eviction walk.

C3. Packet lost after a rewind (``RULE_REWIND_CLEARS``).
  QP 0 has an unsent packet when its rewind retires every descriptor. The
  unsent flag stays set, so the packet that ends the rewind is stored but
  never announced to the replay engine, and the QP stalls for good. Fix:
  when the ACK/NAK unit retires the QP's tail, ingress clears the unsent
  flag with the tail valid bit.

C4. Rewind older than ``una`` (``RULE_REWIND_STATE_FIRST``).
  The replay engine of QP 1 reaches an evicted packet and enters PSN 6, its
  head, in the rewind table. Before the flush walk, an ACK of 6 retires the
  head and ``una`` becomes 7, so the rewind hands back a packet that is
  already acknowledged. Fix: ``STATE`` is set to rewind together with the
  rewind table entry, so the QP's ACKs and NAKs are dropped from then on.

C5. Second delivery after the rewind ended (``RULE_REFETCH_SEQUENCE``).
  The request for QP 1 PSN 6 is delivered, the host resends 6 and the
  rewind ends. ``dma_rst_n`` is then asserted before the core side has seen
  the read pointer move, so the request is offered again. The host rewinds
  to 6 once more while ingress expects 7. Fix: each new request carries a
  request number in ``rf_data[127:112]``, a request offered again keeps its
  number, and the host drops a request whose number it has already taken.

C6. Refetch from the wrong packet (``RULE_REFETCH_FROM_HEAD``).
  QP 0 sends PSN 6 by pass-through and the frame is lost, and 7 is stored
  unsent. A NAK of 6 asks for a replay, and eviction takes 6 first. A
  refetch built from the next packet to send (7) rewinds to 7, and 6 is
  never resent. This confirms the rule of the specification that the
  request is built from the head, which also covers a pinned packet older
  than the evicted one.

Three faults were found with larger sizes (unbounded PSNs, three pages)
and are kept as rules, but the runs of section 2 no longer reach them.

C7. Pass-through during a replay (``RULE_PASS_WAITS_REPLAY``).
  QP 0 sends 6 and 7 by pass-through and 6 is lost. A timeout replays 6,
  and the engine moves to another waiting QP before resending 7. The next
  packet, 8, finds nothing unsent and passes, so the wire carries 6, 7, 6,
  8. Fix: a packet passes only if its QP has no work in the replay engine
  and is not being served.

C8. Resume at a reused index (``RULE_YIELD_REPLAYS``).
  The engine leaves QP 0 in the middle of a replay with its cursor on a sent
  packet. An ACK retires that packet, and its index is reused by a newer
  packet of the same QP. The engine resumes at the newer packet and skips
  the lost one. Fix: the cursor only names unsent descriptors. A replay
  that is left unfinished stays requested and restarts from the head.

C9. End of chain against a new tail (``RULE_END_BY_TAIL_CHECK``).
  The engine ends QP 0's chain at descriptor d and clears its work bit
  while ingress links e behind d. The unsent flag was still set, so e is
  never announced. In a second form, d is retired during its replay, e
  becomes the new head and is announced, and the end of d's chain clears
  the bit. Fix: the end of the chain is decided by the tail check. The bit
  is cleared only when d is still the tail. The RTL takes another fix of the
  same fault: ingress announces every stored packet, so e writes ``CURSOR``
  and the work bit after the chain has ended at d. The testbench's pinned
  run offers e at 16 offsets around that end.

The waiting run gives the counterexample below.

C15. Stored packets of a waiting QP hold the ring (``RULE_WAITING_TRIMS``).
  QP 0 is rewound to PSN 6 once, and its resend is lost and evicted. QP 1
  sends 6, which is lost and evicted as well. NAKs of 6 on both QPs make
  the replay engine find both packets evicted. QP 1 takes the rewind entry,
  and QP 0 keeps its refetch pending. QP 0 then stores 7, which is evicted
  in turn. Both ring places hold a live descriptor of QP 0, so the resend of
  QP 1 PSN 6 is never taken, the entry never frees and no ACK of QP 0 can
  arrive. Fix: the QP is trimmed to its head when its refetch finds every
  rewind entry in use.

3.2 Pipeline model
------------------

C10. Retire against link (``RULE_LINK_INTERLOCK``).
  The retire walk takes the tail in the cycle in which ingress links a new
  packet behind it. This confirms the interlock of the specification.

C11. Head erased by a stale write (``RULE_HEAD_AT_RETIRE``).
  An ACK of ``una - 1`` reads the record of an empty QP at A+1. Ingress
  then links the QP's first packet and its head is written. The walk ends
  with the ``HEAD_VALID`` it read, clear, and erases the head. The replay
  engine then finds the packet evicted and has no head to refetch from. Fix:
  a walk that retires nothing writes nothing. A walk that retires the tail
  writes ``HEAD_VALID`` clear in that cycle and ends with ``UNA`` and
  ``RETRY`` only. Ingress's head request enters the write queue in the
  cycle of the link.

C12. Stale record read (``RULE_QP_FORWARDING``).
  A retire walk queues the new ``HEAD``, and the replay engine reads the
  record in the next cycle, before the write is drained. It builds a
  refetch from a retired descriptor whose index the ring has already
  cleared. Fix: a read of a QP record returns the fields of queued writes
  to it.

C13. Refetch during a retire walk (``RULE_REFETCH_WAITS_WALK``).
  The replay engine reaches an evicted packet while an ACK walk of the QP
  has retired the head but not yet written ``HEAD``. Fix: the engine waits
  to register a refetch until the ACK/NAK unit is not walking the QP.

C14. Request before the flush (``RULE_PUSH_AFTER_FLUSH``).
  The refetch request leaves with the rewind registration. The host resends
  at once, and the resent packet is allocated while the flush walk still
  runs, on an index that the replay engine still holds. Fix: the request is
  pushed into the refetch FIFO only after the flush walk's last write.

4. Decisions
============

The models had to fix these points, which the specification leaves open.

* ``NEXT_LOW`` only moves forward. It takes a sent PSN only when that PSN
  is newer than the current one and less than 1,024 beyond ``una``, so a
  replayed packet that an ACK retired while it was sent cannot lower it.
  An early form of the model lowered it and failed the window check.
* The flush walk of a rewind sets ``UNA`` to the rewind PSN and the replay
  engine sets ``NEXT_LOW`` to the same PSN, so nothing is outstanding. The
  engine also clears ``CURSOR_VALID`` and the QP's work bits.
* The rewind ends in the ACK/NAK unit when the packet that ends it links.
  Its head request also clears ``STATE``. Without this the pipeline model
  leaves the QP dropping ACKs for good.
* The replay engine pins a descriptor when it reads its record, as the
  specification says. At the egress grant it checks ``live`` again and
  continues from the new head if an ACK has retired the packet, so a
  retired packet is never started.
* The replay engine decides the end of a chain one cycle after the last
  beat, from ``next``, so a packet linked in the cycle of the last beat is
  followed.
* A refetch that cannot start (FIFO full, DMA side in reset, rewind table
  full) stays pending and the engine serves other QPs. A replay request
  clears a pending refetch, since the replay finds the eviction again.
* A timeout is a replay request from the head. Its retry count is not
  modeled.
* The trim is decided by the replay engine in the step in which it finds
  the rewind entry in use. ``STATE`` and the discard of ingress take effect
  in that step, as for a rewind, so no ACK can retire packets or turn the
  refetch into a replay between the decision and the retire walk. The walk
  then waits for the QP's packet boundary on ingress, so a packet that was
  coming in is linked and retired with the others.
* A trimmed QP is not trimmed again, and only a free rewind entry, room in
  the refetch FIFO and a DMA side out of reset let it enter the table. The
  trim clears the QP's unsent flag, cursor and work bit, because nothing
  of the QP is sent until its rewind ends.
* Only an ACK that retires packets turns a pending refetch into a replay.
  A NAK does so through its own replay request. A refetch is set only on a
  QP with a valid head, and the ACK that retires the head clears it, so the
  new head of a QP with a pending refetch does not occur in the model.
* The transport engine resends up to as many PSNs behind the receiver as
  its QP has packets. The model first used the packet count of QP 0 for
  both QPs, which stopped QP 1's resends once it had more packets.

5. Open Points
==============

The waiting run with two pages instead of one, and one packet on QP 0,
fails the liveness check with ``RULE_WAITING_TRIMS`` set, in about 50 s.
The trace involves no waiting QP. QP 1 sends 6 and 7, and both are
received. Packet 6 is evicted, a timeout finds it evicted, and QP 1 is
rewound to 6. The resend of 6 ends the rewind and is stored at the ring's
head. QP 0 then stores 6 behind it, and an ACK retires that packet. The
ring is now full with a retired place behind the resent packet, which
holds its page. The receiver acknowledges 7, which lies beyond ``newest``
(6) and is dropped, and the resend of 7 needs a ring place. No rewind
entry is in use, so the blocked ring asks for no eviction.

In the block this is a hold of the whole port, not a loss. It lasts until
QP 1 reaches its retry limit and is flushed, and the flush is left out of
the models. With the ring's eviction not tied to the rewind entries, the
same run gives no error (1,810,528 states). The block reaches this case
only if the ring fills behind a resent packet before the next resend of
its QP is taken.

6. Limits
=========

The models leave out the points below, which the testbench covers.

* The flush at the retry limit, the timeout scan and ``RETRY``. The flush
  walk is the rewind's walk, which is modeled.
* Core and MAC resets. A MAC reset is modeled only as a frame that the
  receiver never gets.
* Configuration and management frames, the staging banks, write-hold
  queues and the page allocator's ready queue. Pages are taken lowest first.
* The 32-packet limit per QP, which is a free choice to move on whenever
  another QP waits.
* The full rewind table and FIFO depth, which are one entry each. The
  refetch request register beside the replay engine is not modeled, so a
  refetch that waits for the FIFO waits at the engine.
* The unsent page backlog and ``BACKLOG_LIMIT``. The waiting run reaches
  C15 through the ring alone.
* The count of discarded packets and of dropped ACKs.
* In the pipeline model: a second QP, pass-through, pages (only the
  ``pages`` flag), and the eviction walk, which is one step that clears the
  flag of the oldest unpinned packet. The cursor is kept in engine flops.
  Its ring head passes only retired descriptors that hold no pages, which
  is stricter than the specification.
* The larger sizes at which C7 to C9 were found, because they run past the
  300 s limit.
