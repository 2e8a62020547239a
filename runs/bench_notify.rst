Bench: Notifications While the Replay Engine Serves the QP
==========================================================

1. Case
-------

Ingress announces every stored packet to the replay engine. When the QP is
being served, the engine keeps the announcement in its own copy of
``CURSOR`` (doc/spec.rst, section 4.5). If that copy is already valid, it
names an older unsent packet, and the new packet is reached through the
chain, so the notification is settled without an update. No bench run was
aimed at this case. The hazard is the cycle in which the engine decides
that its chain has ended: a packet announced then, or one whose earlier
notification was settled, must not be lost.

2. Run
------

test=notify (tb/rpb_tb_notify.svh) drives the case from the ports in three
steps, each with a silent peer on the QP under test:

* A 4 KB packet is sent, and a NAK replays it with ``eg_tready`` held low,
  so the engine stalls inside the packet. Two to five short packets of the
  QP are then taken, 0 to 3 cycles apart, and the MAC is released 64 to 88
  cycles later. The engine can run at most 80 beats ahead of the port, so
  with fewer than 48 replayed beats taken at the port it is still on the
  4 KB packet, and every notification after the first meets a valid cursor.
  The run requires this in all 4 cases.
* A 512-byte packet is replayed, and two packets of the QP are taken at
  every offset from 0 to 39 cycles after the NAK's handshake, 0 to 2 cycles
  apart, across the end of the replay.
* Round-robin turns of QPs with 36 stored packets each, as many QPs as the
  store holds beside the replay (runs/bench_pinned_four_pairs.rst).

Every packet must be sent exactly once on first transmission, and the
model checks payload and PSN order as in every run.

A copy of the build that printed each settled notification in the engine
showed 10 of them in the first step (one fewer than the packets of each
case) and one at each of 17 offsets of the second, all in the stream
state. The count of the first step is therefore a count of the case.

3. Results
----------

The table gives the results on the RTL of commit 0f9f1aa, which the run
does not change.

================================== ============== ============== ==============
Build                              Verdict        Cases counted  Longest turn
================================== ============== ============== ==============
RTL, 8 bank pairs                  pass           4 of 4         32 (4 QPs)
RTL, 4 bank pairs                  pass           4 of 4         32 (3 QPs)
Chain end ignores a notification   FAIL           4 of 4         not reached
================================== ============== ============== ==============

The third row is a copy of ``rpb_replay.sv`` in the build folder in which
the chain-end decision and its cursor clear no longer wait for a
notification of the same cycle, the fault that the case guards against.
It loses the first of the two packets at offset 16 of the second step:

::

    BENCH ERROR at 2926.398 ns, core cycle 4128: QP 48 sends PSN 000008 after 000006; a restart must lie within una 000006 to 000006
    BENCH ERROR at 2943.768 ns, core cycle 4152: expected: QP 48: replay and two new packets at offset 16 and gap 1 sent 2, 0 and 1 times

4. Not Covered
--------------

The count rests on two readings that the specification does not state as
figures: the 80-beat lead of the engine over the port and a notification
within 64 cycles of a packet's last beat. A notification that meets a
cursor loaded at the start of a service (in the cycle after the record
read) is not counted, because the port cannot tell when the engine reads
the QP record.
