======================================
Lindenwood-RPB Interface Specification
======================================

1. Ports
========

Every port of ``rpb`` is listed below. Data ports are sampled and driven on
the rising edge of their clock. All handshakes follow AXI4-Stream rules: a
transfer happens in a cycle in which valid and ready are both high, and a
valid, once raised, stays high with its data unchanged until that transfer.

============== ===== ====== ========== ======================================
Port           Dir   Width  Clock      Function
============== ===== ====== ========== ======================================
core_clk       in    1                 Core clock, 1.41 GHz
mac_clk        in    1                 MAC clock, 781.25 MHz
dma_clk        in    1                 Host DMA clock, 1.0 GHz
scan_clk       in    1                 Scan shift clock, 200 MHz
core_rst_n     in    1      async      Core reset, active low
mac_rst_n      in    1      async      MAC-side reset, active low
dma_rst_n      in    1      async      DMA-side reset, active low
in_tvalid      in    1      core_clk   Ingress beat valid
in_tready      out   1      core_clk   Ingress beat accepted
in_tdata       in    256    core_clk   Ingress data, byte ``i`` in bits
                                       ``8i+7:8i``
in_tkeep       in    32     core_clk   Ingress byte enables
in_tlast       in    1      core_clk   Last beat of a packet
in_qp          in    8      core_clk   Sideband: queue pair
in_psn         in    24     core_clk   Sideband: packet sequence number
in_len         in    16     core_clk   Sideband: length in bytes
in_haddr       in    64     core_clk   Sideband: host address
in_cfg         in    1      core_clk   Sideband: configuration packet
ack_valid      in    1      core_clk   ACK record valid
ack_ready      out   1      core_clk   ACK record accepted
ack_data       in    64     core_clk   ACK record (section 3)
rf_valid       out   1      dma_clk    Refetch request valid
rf_ready       in    1      dma_clk    Refetch request accepted
rf_data        out   128    dma_clk    Refetch request (section 4)
eg_tvalid      out   1      mac_clk    Egress beat valid
eg_tready      in    1      mac_clk    Egress beat accepted
eg_tdata       out   256    mac_clk    Egress data
eg_tkeep       out   32     mac_clk    Egress byte enables
eg_tlast       out   1      mac_clk    Last beat of a frame
eg_mgmt        out   1      mac_clk    Frame is for the management agent
eg_abort       out   1      mac_clk    Frame was cut, with ``eg_tlast``
scan_mode      in    1                 Selects scan_clk for every register
scan_en        in    1                 Scan shift enable
scan_in        in    16     scan_clk   Scan chain inputs
scan_out       out   16     scan_clk   Scan chain outputs
============== ===== ====== ========== ======================================

In functional use ``scan_mode`` and ``scan_en`` are held low.

2. Ingress
==========

2.1 Data packets
----------------

A packet is one or more beats ending with ``in_tlast``. The sideband
signals are sampled on the first beat of each packet and ignored on the
others. ``in_len`` gives the length in bytes, from 1 to 4,096, and the
packet must have exactly ``ceil(in_len / 32)`` beats. Every beat but the
last has ``in_tkeep`` all ones. The last beat has the low
``in_len - 32 * (beats - 1)`` bits of ``in_tkeep`` set and the rest clear.
A packet that breaks these rules gives undefined egress data for that
packet, and the block recovers at its ``in_tlast``.

The PSNs of one QP must follow one another (``psn + 1`` modulo 2^24) from
packet to packet. The only exception is the packet that ends a rewind
(section 4.2). The first packet of a QP after a core reset may carry any
PSN.

A data packet is always stored. It is also passed straight to egress when
the QP has nothing unsent, the QP is not in rewind, and the egress arbiter
grants the FIFO write port to ingress at the first beat. Otherwise the QP
is queued and the packet is sent from the store. Either way the packets of
one QP appear on egress for the first time in PSN order. A packet whose first beat is taken after the handshake of a NAK of
its QP that is taken leaves after the packets that the NAK sends again.

2.2 Configuration packets
-------------------------

A packet with ``in_cfg`` set on its first beat is a configuration request.
It must be exactly one beat (``in_tlast`` set). Its other sideband signals
and ``in_tkeep`` are ignored, and a rewind never discards it. It is not
stored, and its response leaves on egress as a management frame.

=========== ========= =======================================================
Bits        Field     Meaning
=========== ========= =======================================================
[7:0]       OPCODE    0x01 write, 0x02 read
[15:8]      ADDRESS   Register address (section 5)
[31:16]     TAG       Returned in the response
[63:32]     DATA      Write data
=========== ========= =======================================================

The response is one beat with ``eg_mgmt`` and ``eg_tlast`` set and
``eg_tkeep`` equal to 0x0000_FFFF. Bits above 127 are zero.

=========== ========= =======================================================
Bits        Field     Meaning
=========== ========= =======================================================
[7:0]       OPCODE    Request opcode with bit 7 set (0x81, 0x82)
[15:8]      ADDRESS   Request address
[31:16]     TAG       Request tag
[63:32]     DATA      Register value after the access, zero at an unknown
                      address
[71:64]     STATUS    0 done, 1 unknown address, 2 unknown opcode at any
                      address, 3 register is read-only
[127:72]              Zero
=========== ========= =======================================================

A write to a read-only register or an unknown address changes nothing.
Responses leave in the order of their requests. A request waits in ingress
while an earlier response has not yet been written into the egress FIFO.

2.3 Ingress flow control
------------------------

``in_tready`` is low while the core domain is in reset or clearing. The
other holds stop the beat at the head of a two-beat input buffer, and
``in_tready`` falls once that buffer is full. Ingress is held while the age
ring is full (a descriptor leaves it only after it and every older one hold
no pages and no walk holds them), while the descriptor next in line is
evicted and still in use (for one cycle only where a free place lies beyond
it), while no free page is ready, while the
pages of unsent packets exceed ``BACKLOG_LIMIT``, while a passed packet
waits for room in the egress FIFO and while a configuration response is
waiting. A packet that has started is never refused at a later beat except
by these conditions, so a packet may stall in the middle.

3. ACK Input
============

Each ``ack_data`` record carries one cumulative ACK or one go-back-N NAK.

=========== ========= =======================================================
Bits        Field     Meaning
=========== ========= =======================================================
[23:0]      PSN       ACK: newest PSN received. NAK: PSN expected next
[31:24]     QP        Queue pair
[33:32]     TYPE      0 ACK, 1 NAK, 2 and 3 reserved
[63:34]               Ignored
=========== ========= =======================================================

PSNs are compared in 24-bit serial arithmetic. Let ``una`` be the oldest
unacknowledged PSN of the QP and ``newest`` the newest PSN that has been
written into the egress FIFO for it (``una - 1`` when nothing is
outstanding).

* An ACK of ``p`` is taken when ``p`` lies in the range ``una - 1`` to
  ``newest``. Every packet of the QP up to ``p`` is retired, and ``una``
  becomes ``p + 1``. An ACK of ``una - 1`` changes nothing.
* A NAK of ``p`` is taken when ``p`` lies in the range ``una`` to ``newest``.
  The packets before ``p`` are retired, and the QP is then sent again from
  ``p`` (go-back-N). The packets from ``p`` on leave again in PSN order,
  followed by any packets of the QP not yet sent.
* Any other ACK or NAK is dropped and counted in ``DROPPED_ACKS``. So is a
  record of a reserved type, and a NAK of a QP in rewind.

When a NAK at ``una`` is accepted with the replay engine idle, the egress
FIFO write port free and no bank conflict, the first beat of the replayed
packet is written into the egress FIFO no more than 7 core cycles after the
cycle in which the NAK was accepted.

A retired packet is never sent again. A packet that is being sent when an
ACK retires it is finished with its original bytes.

4. Refetch and Rewind
=====================

4.1 Eviction
------------

When the last free page is taken, the oldest descriptor that still holds
pages loses them and is marked evicted, so a page is normally ready. The
same happens, one descriptor at a time, while the age ring holds ingress,
free places lie behind its oldest descriptor and eight QPs are in rewind.
The packet being written and the packet being sent are never evicted.

4.2 Refetch requests
--------------------

When the QP's transmission reaches an evicted packet, the block sends one
refetch request on the ``rf_`` port and hands the QP back to the host.

=========== ========= =======================================================
Bits        Field     Meaning
=========== ========= =======================================================
[7:0]       QP        Queue pair
[31:8]      PSN       ``una`` of the QP, the rewind PSN
[47:32]     LENGTH    Length of the packet with that PSN
[111:48]    HADDR     Host address of the packet with that PSN
[127:112]   NUMBER    Request number
=========== ========= =======================================================

Requests are numbered in the order in which the block issues them, from 0
after a core reset, modulo 65,536. Each request carries its own number, and
consecutive requests carry consecutive numbers. A request that is offered
again after a DMA reset keeps its number, so the host can drop a request
whose number it has already taken.

The request is an open-ended rewind. Every stored packet of the QP is
retired with it. From then on, packets of the QP on ingress are discarded
and counted in ``DISCARDED_PACKETS`` until the packet whose PSN is the
rewind PSN arrives. That packet and the following ones are handled as
usual. ACKs of the QP other than ``una - 1``, and all its NAKs and
timeouts, are ignored while the rewind lasts.

A request stays in the block until its ``rf_`` handshake. A reset of the
DMA side alone does not lose it: after that reset, every request not yet
delivered is offered again, so a request whose handshake meets the reset
(up to the second dma_clk edge after ``dma_rst_n`` falls) may be delivered
twice. At most eight QPs can be in rewind at once. A
ninth waits with its request pending while other QPs go on, and is
handled as in a rewind from then on: every stored packet of the QP except
the one with the rewind PSN is retired, its packets on ingress are
discarded and counted, and its ACKs, NAKs and timeouts are ignored. Its
request is issued once an entry frees, with the PSN, length and host
address that it had when it began to wait. A request can also wait for
the previous one to enter the refetch path or for a reset of the DMA side
to end. An ACK that retires packets of a QP whose request waits only for
these turns it into a replay from the new ``una``.

5. Timeouts and Flush
=====================

The block sweeps the QPs in turn, one round every ``ROUND_CYCLES`` cycles,
rounded down to a multiple of 256. A QP with packets outstanding that has
had no ACK progress for ``TIMEOUT_ROUNDS`` rounds times out. It is sent
again from ``una``, and its retry count rises by one. When the retry count
has reached ``RETRY_LIMIT`` and the QP times out once more, it is flushed:
every packet of the QP whose first beat was taken is retired, ``una`` moves
past the newest of them, and an event frame goes to the management agent. A
packet that ingress is still taking is retired with the others once its last
beat is in, so its pages are freed as well. ACK progress clears the retry
count, and so does a flush. A timeout starts the count of idle rounds again.
ACK progress is an ACK or a NAK that retires packets.

A timeout never comes sooner than ``TIMEOUT_ROUNDS - 1`` rounds after the
QP's last ACK progress, or after a packet of the QP taken with nothing of the
QP outstanding. The first visit after that point may come at once and counts
a whole round. A core reset clears every idle round.

The event frame is one beat with ``eg_mgmt`` and ``eg_tlast`` set and
``eg_tkeep`` equal to 0x0000_FFFF.

=========== ========= =======================================================
Bits        Field     Meaning
=========== ========= =======================================================
[7:0]       OPCODE    0xE1, QP flushed after its retry limit
[15:8]      QP        Queue pair
[39:16]     PSN       ``una`` before the flush
[127:40]              Zero
=========== ========= =======================================================

6. Egress
=========

Frames leave on the ``eg_`` port one beat per accepted transfer, with
``eg_tkeep`` as the packet's ingress keep (passed packets) or computed from
its length (packets sent from the store, low bytes set). ``eg_mgmt`` is set
on every beat of a management frame. Frames never interleave.

A frame that is cut by a reset of the core domain alone is ended by one
more beat with ``eg_tlast`` and ``eg_abort`` set, zero data and zero keep.
``eg_abort`` is never set otherwise.

7. Configuration Registers
==========================

Registers are 32 bits wide and are reached by configuration packets. Their
reset values are given below.

======= ================== ====== =========== ==================================
Address Name               Access Reset       Meaning
======= ================== ====== =========== ==================================
0x00    ID                 RO     0x5250_4201  Block identifier and version
0x01    BACKLOG_LIMIT      RW     192         Unsent pages above which ingress
                                              is held (9 bits used)
0x02    ROUND_CYCLES       RW     1024        Cycles per timeout round, 256
                                              to 65,535 (16 bits kept, used
                                              rounded down to a multiple of
                                              256; lower values read back as
                                              256)
0x03    TIMEOUT_ROUNDS     RW     4           Idle rounds to a timeout, 1 to
                                              7 (3 bits; 0 reads back as 1)
0x04    RETRY_LIMIT        RW     3           Timeouts before a flush, 0 to 7
0x05    DROPPED_ACKS       RO     0           ACK records dropped
0x06    DISCARDED_PACKETS  RO     0           Packets discarded during rewinds,
                                              waits for a rewind entry included
0x07    EVICTIONS          RO     0           Descriptors evicted
0x08    REFETCHES          RO     0           Refetch requests issued
0x09    FLUSHES            RO     0           QPs flushed
0x0A    FREE_PAGES         RO     see below   Pages free now
0x0B    LIVE_DESCRIPTORS   RO     0           Descriptors not yet retired
======= ================== ====== =========== ==================================

Counters wrap at 2^32. An event is counted two core cycles after it occurs,
because each event is registered before its counter. A write to a
read-only register returns status 3.
``FREE_PAGES`` resets to the number of pages in the store, which is 32 for
each bank pair (256 at the planned eight pairs, 128 at four). It is the only
place at the ports where the store size can be seen.

8. Meeting Requests
===================

Requests can meet on one address or resource inside the block. The table
gives the outcome of each meeting, or states that the order is free.

=========================== ================================================
Meeting                     Outcome
=========================== ================================================
Replay read and ingress     The read is served in that cycle. The write is
write on one staging pair   held and written later. A read of a held row
                            returns the held data.
Two writes queued for one   Written in arrival order. A full queue stalls
staging pair                ingress.
Replay read and record      The read is served. The write is held. A read of
write on one descriptor     a held record returns the held data.
macro
Record write and reclaim    The write goes first. The reclaim walk waits.
read on one descriptor
macro
ACK and replay read of one  The ACK/NAK unit reads first, except for the
QP table macro              timeout scan's slot.
Two writes to one QP record Fields have one writer each, so both take
                            effect. Writes to one bank are done in order,
                            ACK/NAK first.
Replay read, ingress link   Served in that order.
write and reclaim walk on
the page-link macro
ACK retiring the packet     The packet is sent whole with its bytes. Its
that is being sent          pages are freed after its last beat is read.
ACK retire and a new packet The retire waits one cycle, or two when the
linked on one QP            new packet is linked behind the packet that it
                            retires next. The new packet is linked behind
                            the retired one or becomes the new head, never
                            lost.
Eviction and a pinned       The pinned packet is skipped.
packet
Reclaim and eviction of one One walk runs at a time. A descriptor's pages
descriptor                  are freed once.
Egress FIFO write port      Management frame, then replay, then
                            pass-through, each for a whole frame.
Two QPs with work for the   Served round-robin, 32 packets at most before
replay engine               moving on when another QP waits.
Refetch FIFO full           One more request can wait committed beside the
                            FIFO. Further QPs keep their requests pending,
                            and other QPs are served.
Two frames from one QP      Never interleaved. PSN order within a QP is kept
                            on first transmission and on each replay.
Frames of two QPs           Order is free.
=========================== ================================================
