Mutant Survivors of Run 11's Draw
=================================

1. Draw
-------

The mutant draw of run 11's sign-off left four survivors, two of the 30
mutants drawn over all modules and two of the 20 in control logic. The
draw was run again on the bench with test=notify (``signoff run
signoff/rpb.toml --only mutants -j 2``, 1,210 s). The RTL is unchanged, so
the draw is the same, and the same four survive.

The table gives the figures of both runs.

=========================== ================== ==================
Figure                      Run 11             With test=notify
=========================== ================== ==================
All modules, caught         28 of 30           28 of 30 (93.3%)
Control logic, caught       18 of 20           18 of 20 (90.0%)
Judged equivalent           1 (number 103)     1 (number 103)
Survivors                   3, 10, 98, 99      3, 10, 98, 99
=========================== ================== ==================

Caught counts hung runs too. test=notify is now the first run to catch
mutant 28 (an inverted bit of a descriptor's next pointer). The first
failing run of six other mutants moved between test=pinned and
test=throughput, because the runs are taken in another order.

2. Survivors
------------

Each survivor is typed in as a patch under ``tests/cases/mutants`` for the
equivalence runs of ``make mutant-equiv`` (tools/README.rst, section 5).

2.1 Walk's cleared flag, compare bit 3 (number 3)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Patch ``desc_walk_cleared``. A walk reads the unsent flag of its
descriptor with a pending clear from the replay engine applied. With bit 3
of the walk's descriptor inverted in that compare, the walk of descriptor
D sees a clear meant for D ^ 8 and misses one meant for D. A port
difference exists in principle: an eviction walk of an unsent descriptor D
whose flag is read in the cycle in which the engine's first send of D + 8
(another QP's packet, eight ring places younger) is pending would keep D's
pages in the unsent backlog, and ingress would stay held at the end of the
run (the bench's backlog check). The two events are one cycle wide and
depend on the eviction walk's pace, which the ports do not show. No run was
found that reaches them, so the mutant stays a survivor without a test.

2.2 QP table bank 1 read enable stuck on (number 10)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Patch ``qp_bank1_read_enable``. Bank 1's register file reads in every
cycle. Every user of the QP table (the ACK/NAK unit's record stage, the
timeout scan's visit, the replay engine's decision cycle and its probe)
takes the read data only in the cycle after a granted read of its own,
and the enable is high in every such cycle as before. The reads of the
other cycles reach no register that an output depends on, so no port
difference was found. The sign-off command's analysis did not set it
aside: its check of where the change spreads was asserted in the first
frame (``Output 0 of miter "spread" was asserted in frame 0``). The
equivalence run takes the register files' model in place of their pins
(``MUTANT_MODELS=fakeregfile_128x64``), since the enable pin itself
differs. It ended with no answer after 901 s on 2 threads.

2.3 Cursor valid with the reload term inverted (number 99)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Patch ``replay_cursor_reload``. In the decision cycle the engine loads its
cursor valid flag from the QP record. The mutant clears it on a first
decision and keeps the record's flag after a reload. Either way the
engine walks the QP's chain from its start point, which the mutant does
not change, and a stale cursor is dropped when its packet commits, at a
chain end, at a yield (which writes the next packet) or at a rewind. A
cursor that differs only changes whether a later notification is settled
or written, and the chain reaches the new packet in both cases. No port
difference was found, and test=notify's settled notifications do not
reach it, because they come in replays whose QP record has no valid
cursor. ``make mutant-equiv MUTANT=replay_cursor_reload`` (1 thread)
ended with no answer after 888 s, without naming an open point.

2.4 Lost reset of ``alloc_q`` (number 98)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Patch ``desc_alloc_reset``. Without its reset, ``alloc_q`` takes the
ingress allocation of the last cycle before the synchronized core reset,
which can be high, because the raw pin masks only ``in_tready`` and a
beat already taken is still consumed. At the next edge ingress is in
reset and the allocation is low, so ``alloc_q`` is high for at most one
cycle inside the reset. In that cycle it writes the unsent and link flags
of one descriptor, which have no reset and are written at every
allocation before they are read, and it moves the tail, which the reset
holds. No run of the bench shows a difference at the ports.

``make mutant-equiv MUTANT=desc_alloc_reset`` ended with no answer after
890 s of the 900 s budget on 2 threads. The one point that the checker
could not close was the data of ``alloc_q``:

::

    diagnosis: points that differ, with registers paired by name or behaviour (1): _59933_[0]:data
    diagnosis: suspect: u_desc_table.alloc_q$_DFF_P_ (DFFHQNx1_ASAP7_75t_SL) net at its data, may have to be the complement of the golden's _29470_
    Verdict: INCONCLUSIVE (exit 2): budget-exhausted the search reached the end of its wall budget; no-proof no relation between the registers was found

3. Bad Input
------------

The equivalence target was run on a mutant that the bench catches
(``ingress_sent_clear_caught``, the sent clear of ingress stuck at 0, which
test=ack_edges catches in run 11's draw). It failed with exit 2, no answer
after 900 s on 1 thread, rather than with a difference. The target
therefore fails on a bad input, but it has not been seen to decide at the
size of the block and this budget, in either direction.

The table gives the equivalence runs.

=============================== ========== ======= ========= =============
Patch                           Mutant     Threads Time      Result
=============================== ========== ======= ========= =============
``desc_alloc_reset``            98         2       890 s     no answer
``replay_cursor_reload``        99         1       888 s     no answer
``ingress_sent_clear_caught``   27 (bad)   1       900 s     no answer
``qp_bank1_read_enable``        10         2       901 s     no answer
``desc_walk_cleared``           3          not run
=============================== ========== ======= ========= =============

The record of the flow's netlist proof (tools/README.rst, section 4) took
211 s on 4 threads with the same job, so a budget of 900 s on one or two
threads is short. A longer budget, or a proof of the changed unit with its
neighbours as its environment, is the next step.

4. Not Covered
--------------

No survivor of run 11's draw has a better test, and none is proved
equivalent. The reasons
above are arguments from the RTL, not proofs. The draw and the design are
unchanged.

5. Run 14's Survivor: Unsent Clear Term of Ingress
--------------------------------------------------

Run 14's draw left one survivor that run 11's draw had caught: the
``unsent_clear_select`` term inverted in the next state of an ingress
entry (rtl/rpb_ingress.sv), which feeds the group copy that a first beat
reads its QP's unsent flag from. With the term inverted the copy shows the
flag set only when a clear arrives at the copy's edge. A probe whose first
beat meets the clear of its QP's flag is then stored, and a probe taken a
few cycles earlier, while the flag is still set but the replay engine no
longer wants the QP, passes. test=pinned caught it in run 11 with a check
that a probe taken no earlier than 2 cycles before the stored frame at the
port passes, a window that the interface does not state, and that check
was rewritten to the ordering that the interface promises.

The better test rests on section 2.1 of the interface instead. The
decision to pass changes once, as the QP's last stored packet enters the
egress FIFO, so over trials that differ only in the cycle in which the
probe is taken, the probes that pass must be the later ones. test=notify
now sweeps this on one QP of each of the 32 lookup groups: a NAK replays
the QP's one packet, a one-beat packet is stored behind it, and a 384-byte
probe follows at rising offsets until a probe taken after the stored frame
has left the port has passed. A probe has passed when its frame starts on
egress before its last beat is taken. The step adds about 4.5 s to the run.

The mutation was applied to a copy of the RTL under ``build/``, with the
lookup assertions of the module turned into prints, as the draw reads the
RTL without assertions. The table gives the trials of QP 6, counted from
the first cycle in which the stored frame was seen at the port.

============ ========================== ==========================
Distance     RTL                        Mutant
============ ========================== ==========================
-5           stored                     passed
-4           stored                     passed
-3           passed                     passed
-2           passed                     stored
-1           passed                     passed
0            passed                     passed
============ ========================== ==========================

::

    BENCH ERROR at 6273.941 ns, core cycle 8849: expected: QP 6: probe taken -3 cycles from the stored frame passes, one taken at -2 is stored

The same check fails on every one of the 32 QPs with the term inverted for
all QPs, and on QP 207 alone with it inverted for QP 207 only. The draw
inverts one bit of the operator, which may be one QP's copy of the term,
so a QP outside the 32 is not covered. The other nine runs pass on the
mutant copy, since no frame leaves out of order. The RTL passes at eight
and at four bank pairs, with two probes stored and four passed on each QP.

The sign-off bench check passes with the step (``signoff run
signoff/rpb.toml --only bench -j 2``, 16 of 16 items, 129 s with the
build). The runs' own times add up to 25.6 s, against 20.9 s before, with
test=notify at 4.0 s, under the 40 s that the check allows for all runs.

6. Run 15's Draw
----------------

The sign-off command's full run on run 15 drew the mutants again with the
sweep in test=notify (mutants check, 2 of 2 items). Mutant 2, the
inverted ``unsent_clear_select`` term, is caught. The four survivors of
run 11's draw (3, 10, 98 and 99) survive again.

=========================== ================== ==================
Figure                      Run 14             Run 15
=========================== ================== ==================
All modules, caught         27 of 30           28 of 30
Control logic, caught       18 of 20           18 of 20
Survivors                   2, 3, 10, 98, 99   3, 10, 98, 99
=========================== ================== ==================

7. Survivors of Run 17's Draw
-----------------------------

The mutants check of run 17's sign-off drew new mutants from the mended
RTL. Three survivors are changes of section 2 (numbers 3 and 10, and 97
for the lost reset of ``alloc_q``, which was 98). Two are new, and both
are shown below to give no difference at the ports with legal inputs, so
neither gets a test.

The table gives the figures of the draw, with hung runs counted as caught.

=========================== ==================
Figure                      Run 17
=========================== ==================
All modules, caught         27 of 30
Control logic, caught       18 of 20
Survivors                   2, 3, 10, 97, 101
=========================== ==================

7.1 Rewind compare of a waiting first beat, high half (number 2)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The mutant holds ``rewind_match_high`` at 1 for an entry that is written
while a beat waits in the beat register (rtl/rpb_ingress.sv, the branch
of ``rewind_accept`` without a load). The flag is read only through
``rewind_hit & rewind_match`` and only at a first data beat, and the next
load replaces it. A change therefore needs a first data beat of QP Q that
waits while the rewind of Q is taken, with the low 12 bits of the two PSNs
equal and the high 12 bits different. The replay engine offers a rewind
only from its commit state, with the PSN of Q's head record, after the
check that the record belongs to Q and holds ``UNA``, and only when no
record write of Q came in between. The head is then a live descriptor of
Q. Ingress takes no beat while the first beat waits, and every packet of
Q from the head to the newest one taken has a descriptor in the age ring,
with consecutive PSNs. A packet that ends a rewind is always the head,
because a rewind retires every descriptor of its QP. The waiting beat's
PSN is thus 1 to 1,024 past the rewind PSN, the low halves differ, and the
match is 0 with or without the change.

7.2 Replay read decision, flags term of a fast start (number 101)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The descriptor table makes the replay engine's read decision again for the
macro enables (``replay_issue``), and ``replay_taken`` is looked at only
while the engine's P stage is valid (``issue_open`` low). The mutant
changes the term only in the check cycle after a fast start
(``issue_fast``). A fast start is made in IDLE, a cycle after a probe in
IDLE without a fast start, and P is cleared in every such cycle. F reads
only while streaming, so nothing fills P in the fast start's cycle, and P
is empty in the check cycle. The read decision is then set by
``issue_open`` alone, and ``replay_issue`` equals the original in every
cycle, not only at the ports.

This invariant was proved on a copy of the replay engine under ``build/``
with all its inputs free (``verify && verify_fast`` implies ``!p_valid``,
abc pdr, 9 s). Bounded runs of the same copy reach the check cycle of a
fast start at step 3 and a valid P at step 4, so the proof is not
vacuous.

7.3 Bench Runs on the Mutants
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each mutation was applied to a copy of the RTL under ``build/`` with
counters added, and the twelve runs were made at eight bank pairs with the
RTL's own checks on. These include the compare of the rewind flags with a
full lookup in ingress and the compare of ``replay_issue`` with the
engine's decision. Every run ended in ``BENCH PASS`` with no check failed
on either mutant.

The table gives the cases that reach each change.

=========== ============================================= ==================
Mutant      Case counted                                  Runs, count
=========== ============================================= ==================
2           Rewind taken while a first beat of its QP      notify, 2
            waits
2           PSN distance in those cases                   13 and 1,023
101         Check cycle of a fast start                   9 runs, 581
101         The same, with ``issue_start`` high           3 runs, 250
101         The same, with P valid                        none
=========== ============================================= ==================

Only test=notify's ingress cases take a rewind while a first beat of its
QP waits.
