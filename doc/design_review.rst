==================================
Lindenwood-RPB Design Review Table
==================================

1. Scope
========

The plan was reviewed before any design work by reading it against the
requirements, with concrete cases worked through it: area and pin counts
against the floorplan, timing budgets across boundaries and corners, clock
and power plans, and the design's own hazards. A second reading of the plan
added six cases (R1 to R6), each then tried on the design with a directed
test. The designers added the cases marked D while writing the
specification. Each row gives the failing case, its severity,
the fix or the reason for none, and the test or run that covers it. The
covering tests are the testbench runs named in tb/README.rst, the protocol
models of doc/protocol_models.rst and the flow runs recorded in runs/.

2. Findings
===========

The table lists every finding with its status in the design as it stands.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The oldest descriptor is being replayed when the store fills. An
       eviction frees its pages, a new packet reuses one of them, and the
       replay sends the new packet's bytes. An ACK walk and an eviction walk
       on one descriptor free a reused page twice.
     - Serious
     - The streamed and the written descriptor are pinned. Eviction skips a
       pinned descriptor. One walker frees pages, one walk at a time, and a
       page is freed only through an entry that names its descriptor.
     - Message model (ownership); bench run ``test=pinned``
   * - 2
     - Part of a QP's packets are evicted and later ones are already queued
       in the transport engine. A refetch that waits for the old packets
       either blocks every QP or lets a later PSN overtake an earlier one.
     - Serious
     - The refetch is an open-ended rewind. Every descriptor of the QP is
       retired, and later packets are discarded until the rewind PSN
       arrives.
     - Message model (PSN order, deadlock); bench run ``test=refetch``
   * - 3
     - One-beat packets all start in bank pair 0, which then needs a read
       and a write every cycle while the other pairs idle.
     - Serious
     - Each packet starts in the pair after the previous packet's last beat,
       and the start pair is kept in the descriptor.
     - Bench run ``test=throughput`` (one-beat and mixed phases, both 1,000); ``test=ack_edges`` (start pairs); placed timing of the hop to pairs 0 and 7 not reported yet
   * - 4
     - The refetch FIFO is full, or the DMA domain is in reset, and the
       replay engine waits on it while every other QP stalls.
     - Serious
     - The QP keeps its request pending and the engine serves other QPs.
     - Bench run ``test=refetch``
   * - 5
     - A lost ACK and a silent peer leave the oldest ring slot live for
       good, and eviction frees pages but no descriptors.
     - Serious
     - Each QP has a retry limit, after which it is flushed with an event
       to the management agent.
     - Bench run ``test=flush``; message model (deadlock)
   * - 6
     - Five egress FIFO macros in one column are taller than the space below
       the staging row.
     - Serious
     - Two stacks of three and two below pair 7, facing across one channel.
     - Floorplan check script; run 15, routed, with the sign-off command's
       macro and placement checks
   * - 7
     - Offsets made by delaying flops push them past the 380 ps insertion
       cap, and a buffer after the leaf makes the SRAM lag its flops and
       raises its hold need.
     - Serious
     - SRAM clocks are tapped upstream of their local leaves. No flop is
       delayed for an SRAM offset. The routed repair delays only capture
       registers of failing setup paths that have room for it.
     - Insertion, offset and hold-fix checks of ``make signoff-scripts`` on
       run 15 at SS and FF (doc/useful_skew.rst); the misses stand in
       signoff/pending with their figures
   * - 8
     - One-beat packets of even QPs need a QP record read and write every
       cycle, so ACKs and the timeout scan on that bank starve.
     - Moderate
     - Tails and unsent flags live in ingress flops. The timeout scan takes
       the read port at least once in 16 cycles.
     - Bench runs ``test=throughput`` and ``test=flush``
   * - 9
     - A new packet finds the write port free while the last unsent packet
       of its QP is still in the read pipeline, and passes it.
     - Moderate
     - A QP has unsent packets until the last beat of its last unsent
       packet is in the egress FIFO.
     - Scoreboard order check in every run; bench run ``test=pinned``
   * - 10
     - A core reset drops ``eg_tvalid`` mid-frame, and a MAC reset leaves a
       frame without its start.
     - Moderate
     - No read side drops valid before its handshake. A core reset ends the
       frame with ``eg_abort``. A MAC or DMA reset makes the core side drop
       the rest of the packet and resume at a boundary.
     - Bench runs ``test=reset_each`` and ``test=reset_min``
   * - 11
     - An ACK beyond the newest sent PSN retires unsent packets, and a plain
       comparison fails across the 2^24 wrap.
     - Moderate
     - Serial arithmetic and an ACK window from ``una - 1`` to the newest
       sent PSN.
     - Bench run ``test=ack_edges``
   * - 12
     - The lock's cell ceiling exceeds what one sign-off run fits on the
       build machine.
     - Moderate
     - ``BANK_PAIRS`` stays 8 (the 28 macros are those of eight pairs) and
       never gives over 110,000 cells; the specification gives the measured
       count.
     - Cell count at each setting in runs/; 105,939 cells in run 15
   * - 13
     - A 60 ps skew budget lets a port register sit 60 ps from its clock's
       mean, while sign-off holds port registers to 30 ps.
     - Moderate
     - Port registers stay within 30 ps of their clock's mean, outside every
       offset group.
     - Constraints; ``signoff run --early`` in both modes; the sign-off
       command's port-skew items of its clocks check in the full run on
       run 15 (runs/15_capped_skew.rst)
   * - 14
     - Functional outputs in shift and scan outputs in func have no delay.
     - Minor
     - Every port has a delay in both modes.
     - ``signoff run --early`` in both modes; the full sign-off run of
       run 15, which times every port in both modes (runs/15_capped_skew.rst)
   * - 15
     - The plan misstated the macros' write masks and the derate, claimed
       that equal SRAM leads help SRAM-to-SRAM hops, and left clock OCV out
       of the hop budget.
     - Minor
     - Corrected in the specification, section 8.
     - Placed timing of the lookup hops
   * - R1
     - A replay streams PSN 10 of a QP, which is pinned, so eviction takes
       PSN 11 instead. The replay reaches 11 and sends a refetch from 11,
       retiring 10, which is then lost for good.
     - Serious
     - The refetch request is built from the QP's head descriptor and
       rewinds to ``una``.
     - Message model; bench run ``test=pinned``
   * - R2
     - A refetch request is queued when the DMA domain alone is reset, the
       FIFO is cleared, and the QP waits for its rewind PSN for ever.
     - Serious
     - The core side keeps each request until its handshake and offers it
       again after the DMA reset.
     - Message model; bench run ``test=refetch``
   * - R3
     - An ACK retires a packet that a replay is still reading. Its pages
       are freed and reused, and the rest of the replay sends another
       packet's bytes.
     - Serious
     - The reclaim of a pinned descriptor waits until the replay has read
       its last beat.
     - Message model; bench run ``test=pinned``
   * - D1
     - The retire walk finds the tail's ``next`` empty in the cycle in which
       ingress links a new packet behind it, and the new packet is lost.
     - Serious
     - The walk waits one cycle when ingress links on the same QP, and
       ingress alone clears its tail.
     - Pipeline model
   * - D2
     - Two units update one QP record with a read-modify-write, and one
       update is lost.
     - Serious
     - Each record field has one writer and is written through the mask.
     - Pipeline model
   * - D3
     - A ring slot is reused while a walk still frees pages in its name.
     - Serious
     - The ring head advances only past descriptors that hold no pages and
       that no walk holds. The tail steps over one that is still live only
       while a free place lies ahead, and waits for its retirement
       otherwise. While the tail is held, free places lie inside the ring
       and every rewind entry is in use, the head's descriptor is evicted.
     - Message model (ownership); bench runs ``test=ring_retire`` and
       ``test=pending_ring``
   * - D4
     - A refetch is issued while ingress is in the middle of a packet of the
       same QP, and that packet is linked after the flush walk, behind the
       rewind.
     - Moderate
     - The rewind is entered only at an ingress packet boundary of the QP,
       before the flush walk, and not in the cycle in which a first beat of
       the QP leaves the beat register.
     - Pipeline model; bench run ``test=rewind_race``
   * - D5
     - Eight QPs are in rewind and others wait for an entry. The waiting
       QPs keep their stored packets and store new ones, which fill the
       ring or pass ``BACKLOG_LIMIT`` with pages free, so ingress cannot
       take the resends that would end a rewind and free an entry.
     - Serious
     - A QP that finds every entry in use is trimmed: its packets but the
       head are retired, and its packets on ingress, ACKs, NAKs and
       timeouts are handled as in a rewind until its entry is written.
     - Bench runs ``test=waiting_ring``, ``test=waiting_backlog`` and
       ``test=rewind`` (ACKs of waiting QPs)
   * - D6
     - The eviction search steps over a pinned descriptor that holds pages.
       That descriptor later heads a full ring with eight QPs in rewind, and
       the ring's eviction request finds the search at the tail with
       nothing to offer.
     - Serious
     - A search that passed a pinned descriptor with pages starts again
       from the ring's head once a pin is released (D7).
     - Bench run ``test=search_head``
   * - D7
     - The eviction search steps over the pinned head of the store, a 4 KB
       packet whose replay waits at the MAC. The replay ends, and the next
       eviction takes a younger one-page packet beyond it, so the oldest
       packet keeps its pages while a newer one is refetched.
     - Moderate
     - A search that passed a pinned descriptor with pages starts again
       from the ring's head in the cycle after any pin is released, and
       the offer in hand waits for it.
     - Bench run ``test=evict_order``
   * - R4
     - A QP is flushed at its retry limit while ingress is still taking a
       4 KB packet of it. The packet's descriptor is not linked yet, so the
       walk passes it by, and at its last beat it becomes the QP's head
       behind the flush with ``una`` already past it. Nothing acknowledges
       it, and its descriptor and 16 pages stay in use.
     - Serious
     - A walk of the whole QP waits while ingress holds a descriptor of the
       QP, so the packet is linked and retired with the others. A rewind
       already waited for the packet boundary.
     - Bench run ``test=refetch`` (flush and refetch during a slow 4 KB
       packet, FREE_PAGES and LIVE_DESCRIPTORS read back exact)
   * - R5
     - A NAK at the head of QP 12's packets is taken, and the first beat of
       PSN 15 arrives one or two cycles later, while the NAK is still in the
       ACK/NAK unit's input registers. The QP is not yet pending in the
       replay engine, so 15 passes straight through and leaves before the
       replayed 12 to 14.
     - Moderate
     - A NAK or timeout of the QP anywhere in the ACK/NAK unit, or a replay
       request on its way to the engine, blocks pass-through for the QP.
       Packets arriving meanwhile are stored as unsent.
     - Bench run ``test=pinned`` (a new packet at 4 offsets around the NAK)
   * - R6
     - ``core_rst_n`` falls inside the setup window of a core edge. The
       asynchronously asserted reset reaches some synchronous-reset
       registers at that edge and others a cycle later, so the egress frame
       state can clear before the abort logic has seen the reset, and
       ``in_tready`` can stay high in a cycle in which ingress is cleared.
     - Moderate
     - Both edges of each reset pass two flops of the domain's clock before
       any register. The ports are masked by the synchronized reset, which
       changes at the same edge as the registers' reset.
       The minimum reset lengths grow by two cycles of the domain's own
       clock (6.54, 7.68 and 6.00 ns).
     - Assertion in ``rpb_reset_sync`` that the registers' reset falls only
       at a clock edge, in every bench run; ``test=reset_min`` at the new
       lengths
