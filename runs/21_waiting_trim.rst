Run 21: Trimmed Waiting QPs, Eviction Search Restart, Walk Registers Planned
============================================================================

1. Run
------

Run 21 takes the RTL of commit ed50344 through the flow of commit 7fac32b
to GDS and the hand-off views. Against run 20 (runs/20_gate_copies.rst) it
changes the RTL for three stops of the port with eight QPs in rewind, and
the placement's unit plan for the retire walk:

* A QP whose refetch finds every rewind entry in use is trimmed in the
  same service (8e802b1, ed50344). The ACK/NAK unit retires all of its
  packets but the head, whose record holds the request's fields, and sets
  ``STATE`` to rewind, so its ACKs, NAKs and timeouts are dropped. Ingress
  sets a waiting flag at a packet boundary of the QP and discards and
  counts its packets until its entry is written. The commit that follows,
  once an entry frees, retires the kept head alone.
* A search for the descriptor to evict that stepped over a pinned
  descriptor holding pages starts again from the ring's head when it
  reaches the tail (8e802b1).
* The retire walk's registers start global placement beside the
  descriptor table's next flags (9f5a3f6), not at the ACK/NAK unit's point.
* A port buffer that the routed repair puts back on a bus input takes a
  name without brackets (7fac32b), which the sign-off command's
  extraction can match to the layout (section 7).

Synthesis gives 110,355 cells and 32,222 registers (110,654 and 31,921 in
run 20). The flow ran on this machine at eight threads. Trial 21d of
section 3, made again from the flow of 9f5a3f6, gave a routed DEF equal to
the trial's byte for byte. The flow of 7fac32b changes only the routed
repair's name for one port buffer, and gives the same timing figures.

2. Faults and Bench Runs
------------------------

Three directed bench runs (abdeb79) reach states in which nothing at the
ports can change again. On the RTL of ff4714a each fails at eight and at
four bank pairs, and on the RTL of ed50344 each passes at both sizes:

=================== ===================================== =========== ===========
Run                 Stop on the RTL of ff4714a            8 pairs     4 pairs
=================== ===================================== =========== ===========
``waiting_ring``    ring full of the waiting QPs' packets fail 14.6 s fail 14.0 s
                    (1,022 of 64 bytes taken), no resend  pass 8.8 s  pass 9.8 s
                    taken in 20,000 cycles
``waiting_backlog`` unsent backlog over ``BACKLOG_LIMIT`` fail 12.2 s fail 11.2 s
                    with pages free, no resend taken      pass 8.4 s  pass 8.5 s
``search_head``     full ring behind a 4 KB packet that   fail 13.1 s fail 12.3 s
                    the search passed while pinned        pass 5.9 s  pass 6.6 s
=================== ===================================== =========== ===========

The passing times are from eighteen runs side by side on this machine. The
failing runs end with lines such as::

    BENCH ERROR ... core cycle 24301: expected: the resends of the eight
      rewound QPs taken and their rewinds ended within 20000 cycles, 8 not
    BENCH FAIL: 2 errors in test=waiting_ring

In ``search_head`` a probe bound into the descriptor table (not kept) showed
the search stepping over the pinned descriptor 0 at cycle 1,654, the ring's
eviction request rising at cycle 7,109 with the head at descriptor 0 still
holding pages, and the search standing at the tail from then on.

The first case of ``test=rewind`` checked the rule that the trim replaces:
an ACK of a waiting QP's head turned its refetch into a replay. It failed on
8e802b1 (QP 162 refetched at 000000 after the ACK), and now checks that
both ACKs are dropped and counted and that each QP is refetched from its
first packet, which fails on the RTL of ff4714a (``DROPPED_ACKS`` 0 to 0,
QP 162 not refetched). All eighteen runs pass at eight and four pairs on ed50344,
and the three new runs and ``test=rewind`` pass in the four-state
simulator. The Murphi message model reaches the old stop with the trim
rule off and none with it on (doc/protocol_models.rst).

3. Trials
---------

The first RTL of the mend (trial 21a) held the trimmed QPs in a bitmap of
the replay engine and the waiting flags ungated in ingress. The register
tree then took 19 levels, with leaf buffers in the middle of its chains,
and its latest flop reached 458.9 ps on routed wires. With the bitmap
replaced by ``STATE`` and the flags behind one clock gate (8e802b1, trial
21b) the tree had 13 levels again, but the walk's loop shared cells with
ingress's linking signal, which now passed the waiting flag's lookup, and
it missed by 59.2 ps after the routed repair (``in_packet`` to ``cursor``
-25.5 ps, +6.4 ps in run 20). Trial 21c took the flag off that path
(ed50344) and left the walk's decision cells about 100 um west of the
1,024-way selection. Trial 21d started the walk's registers beside the
next flags, and 21e the job ring with them. The figures are those of each
stage's log, at SS.

========= ============= ========= =========== ========== ============ ============
Trial     RTL, flow     Cells     Placed WNS  Tree       Global route After repair
========= ============= ========= =========== ========== ============ ============
21a       first mend    114,156   -50.1 ps    19, 414.3  -105.9 ps    -37.2 ps
21b       8e802b1       113,297   -155.2 ps   13, 405.8  -97.6 ps     -59.2 ps
21c       ed50344       110,355   -137.3 ps   13, 405.1  -70.3 ps     -23.7 ps
21d       ed50344, plan 110,355   -24.6 ps    16, 416.9  -15.4 ps     +5.2 ps
21e       21d, job ring 110,355   --          16, 417.1  -87.7 ps     -20.5 ps
========= ============= ========= =========== ========== ============ ============

The tree column gives the levels of core_clk and its latest sink at the
tree stage. All of 21c's 63 failing ends after the repair were in the walk
(``cursor``, ``remaining``, ``job_count``, ``una_walked`` and the record
write). In 21d the routed design met setup by 7.6 ps before the repair.

4. Clock Tree
-------------

Run 21's tree reaches its sinks later than run 20's. The ungated registers
sit 13 buffers below the root against 10, and the trunk from the root by
the clock pin (17, 4 um) reaches the die's centre in four buffers about
50 um apart (61, 28; 99, 58; 138, 87; 174, 106 um) where run 20's took two
about 85 um apart. The builder's distance setting (80 um) is the same, and
the tree as a whole is balanced closely: core_clk skew is 25.9 ps with the
flow's parasitics against 52.4 ps in run 20, and its latest flop 430.5 ps
against 408.8 ps. A limit of 62 ps on the builder's skew, which its
message proposed as leaving room, took the latest sink to 442.1 ps at the
tree stage on 21d's placement (15 levels), and was stopped at global route.
The 8 clock gates copied are the four refetch FIFO entries and its output
gate, ingress's beat and skid gates and store group 1's read gate.

5. Routed Repair
----------------

The routed design met setup by 7.6 ps before the repair, with hold at
-48.3 ps. The useful-skew step found no failing end. The hold repair
inserted 4,850 buffers and left hold at +14.7 ps, the Vt swap took 7
cells for one end under 5 ps, and the slower-leaf step found nothing to
do. Setup ends at +5.2 ps at SS in func.

================================ ================= =================
Stage                            Run 20            Run 21
================================ ================= =================
Placed setup WNS, failing ends   -30.5 ps, 3       -24.6 ps, 4
Global route setup WNS           -72.0 ps          -15.4 ps
Router markers                   0                 0
Routed before the repair         -48.8 ps          +7.6 ps
Useful-skew buffers kept         2                 0
Routed repair setup WNS          -1.5 ps           +5.2 ps
Routed repair hold WNS           +10.1 ps          +14.7 ps
================================ ================= =================

Run 20's figures are those of its record.

6. Own Checks
-------------

``make signoff-scripts`` ran its checks on run 21 with the parasitics of
the sign-off run of section 7. The flow's own extraction (``make views``)
gave 430.5 ps, 25.9 ps and 2 and 4 pins.

================================ ==================== ====================
Check                            Run 20               Run 21
================================ ==================== ====================
core_clk insertion, SS / FF      410.2 / 289.1 ps     432.8 / 297.0 ps
core_clk skew, SS / FF           52.2 / 42.2 ps       26.9 / 28.4 ps
mac_clk / dma_clk skew, SS       14.0 / 6.8 ps        8.6 / 14.7 ps
SRAM pins off lead, SS / FF      3 / 3 of 35          1 / 4 of 35
Hold-fix area                    3.60%                5.03%
SLVT share                       28.6%                23.8%
Utilization at the floorplan     63.9%                64.0% (miss)
Scan shift, 16 chains            pass                 pass
Control outputs after reset      pass                 pass
================================ ==================== ====================

Against run 20 the insertion is 22.6 ps later (section 4), the core_clk
skew is halved, the dma_clk skew is 7.9 ps wider, and one SRAM pin more is
off its lead at FF and two fewer at SS. The worst SRAM pin at SS, store
pair 2's high bank, leads by 66.1 ps against 50 ps, and at FF store pair
3's high bank by 13.9 ps against 35 ps. The floorplan holds 64.035% of the
frozen outline against 63% within one point: synthesis gives 92 um2 more
than run 20 (47,842.6 against 47,750.1 um2) for the waiting flags and the
trim, and run 20 held 63.914%. The hold repair inserted 15,997 buffers in
all stages (5.03% of the standard-cell area).

7. Sign-off
-----------

The sign-off command ran in full three times on run 21's layout. The first
(``signoff run signoff/rpb.toml -j 10 --record`` on commit ec1f1d9) failed
its parasitics check on the two nets of the port buffer put back on
``scan_in[10]``, whose name kept the port's brackets, and could not run its
power and IR checks; it was stopped after 35 minutes. The second, on commit
7fac32b with the renamed buffer, ran every check in 97 minutes and gave::

    PASS  slack        36 of 36 items passed, 1775 s
    PASS  ir           2 of 2 items passed, 5164 s
    PASS  clocks       16 of 16 items passed, 5222 s
    PASS  routing      6 of 6 items passed, 5814 s
    FAIL  faults       2 of 3 items passed, 221 s
            fail ack_retires_past_una: no item of bench:run/test=ack_edges
            went from pass to fail
    SIGNOFF FAIL rpb (not signed off): 29 passed; failed: faults

The planted fault did fail the bench, but the item that signoff/rpb.toml
names for it, ``test=ack_edges``, had become ``test=config,then=ack_edges``
in the new pairing of the bench entries. Commit 295a0d5 makes
``test=ack_edges`` an entry of its own again, and the faults check alone
(``--only faults``) then passes 3 of 3. The third full run, on 295a0d5
(104 minutes), gives::

    PASS  faults       3 of 3 items passed, 225 s
    SIGNOFF PASS rpb: 30 passed; not applicable: frozen, antenna, levels, record

with the same slack, IR and mutant figures as the second and the
core_clk port registers' skew at 10.0 ps at SS against 35.5 ps.

The table gives the worst slack of each mode and corner from the second
run's timing reports.

====== ====== ============== ============
Mode   Corner Setup WNS      Hold WNS
====== ====== ============== ============
func   SS     +7.7 ps        +44.3 ps
func   TT     +104.7 ps      +27.2 ps
func   FF     +154.7 ps      +14.9 ps
shift  SS     +531.4 ps      +35.3 ps
shift  TT     +555.6 ps      +27.2 ps
shift  FF     +567.2 ps      +14.9 ps
====== ====== ============== ============

The static drop is 1.63% on VDD and 2.16% on VSS (1.96% and 2.16% in run
20). The mutant draw catches 27 of 30 over all modules and 19 of 20 in
control logic, with survivors 2, 3 and 10 (all modules) and 96 (control,
the lost reset of ``alloc_q``, run 20's 97); run 20's survivor 101, the
inverted flags term of a fast start, was found equivalent and is not
counted. DRC ran on 166 of the die's 828 windows. The bench's eighteen
runs took 55 s in all.

8. Proofs and Other Checks
--------------------------

``make equiv`` proved run 21's routed netlist equal to the RTL in 33 s,
with the 8 gate copies folded into their originals. ``make model`` passes
its four runs (messages_two_qp 1,744,910 states in 58 s, messages_one_qp
4,303,204 in 171 s, messages_waiting 979,950 in 25 s, pipeline 45,674 in
4 s), and with the trim rule off messages_waiting gives a liveness
counterexample in which one QP's resend never finds a ring place while the
other, waiting QP holds both. ``make check-routed`` passes on run 21 with
the pending list of commit 295a0d5. In the four-state simulator 17 of the
18 bench runs pass; test=reset_each sees 18 frames after the MAC reset
against its bar of 20, the process-order dependence that the README lists.

9. Not Run or Not Shown
-----------------------

* The trials ran at eight threads each, two side by side. Trial 21e's and
  the skew-limit trial's databases were not kept.
* ``make check`` (the test command) was not run on this machine on the
  final state; CI runs it on the landing. ``make signoff`` from a clean
  checkout and ``--release`` were not run.
* flow/settings.tcl still says that 40 ps builds the same tree as any
  looser skew limit, which held on the placement where it was found; on
  run 21's the skew-limit trial built a later tree.
