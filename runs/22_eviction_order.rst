Run 22: Eviction Order after a Replay, Shorter Clock Trunks
============================================================

1. Run
------

Run 22 takes the RTL of commit c9092c3 through the flow of commit e47a001
to GDS and the hand-off views (commit 7494be0). Against run 21
(runs/21_waiting_trim.rst) it changes the RTL for one fault at the ports
and the clock-tree stage for the late core_clk tree:

* The search for a descriptor to evict that stepped over a pinned
  descriptor holding pages starts again from the ring's head in the cycle
  after any pin is released, and the offer in hand waits that cycle
  (c9092c3). It had come back only on reaching the ring's tail.
* The trunk from each clock root to its tree's first branch keeps one
  buffer per 130 um, the builder's sink clusters are at most 60 um wide,
  and a clock gate whose registers end more than 8 ps after the 99th
  percentile of the gated registers takes its clock from one level higher
  once the SRAM taps stand (e47a001).

Synthesis gives 108,903 cells, 32,266 registers and 47,675.6 um2 (110,355,
32,222 and 47,842.6 um2 in run 21). The 44 new registers hold the four pins
of the previous cycle. The flow ran on this machine at eight threads, from
synthesis to the routed repair in about 35 minutes.

2. Fault and Bench Run
----------------------

test=evict_order (ad3bfbc) fills the store behind a 4 KB packet of QP 70
with one-page packets of QP 71, pins the 4 KB packet with a replay held at
the MAC while the last two pages go, and asks for one more page once the
replay has ended. On the RTL of e74edca it fails at both sizes, and on
c9092c3 it passes:

=============== ======================================== ============ ============
Run             Seen on the RTL of e74edca               8 pairs      4 pairs
=============== ======================================== ============ ============
``evict_order`` EVICTIONS 2, FREE_PAGES 1 where 16 are   fail 1.76 s  fail 1.55 s
                due; no refetch after the NAK of the     pass 0.84 s  pass 0.64 s
                4 KB packet, which is sent a third time
=============== ======================================== ============ ============

The failing runs end with::

    BENCH ERROR at 2220.588 ns, core cycle 3132: expected: EVICTIONS 2 and
      FREE_PAGES 16 once the 4 KB packet of QP 70 is evicted, saw 2 and 1
    BENCH ERROR ... a refetch request of QP 70 PSN 000000 after its NAK,
      saw 0 requests
    BENCH ERROR ... the 4 KB packet of QP 70 not sent again from the store
      after the NAK, sent 3 times
    BENCH FAIL: 3 errors in test=evict_order

On c9092c3 all nineteen runs pass at eight and at four pairs in Verilator,
the twelve bench entries pass, and test=evict_order passes in the
four-state simulator at both sizes. The new run is the second scenario of
the entry ``test=throughput,then=evict_order``, which takes 4.0 s.

3. Clock Tree
-------------

Trials on the placement of run 21 (B) and of run 22 (M) ran the clock-tree
stage alone and were judged by ``make check-clock-tree`` on its database
with the placement estimate at SS in func. The figure is the latest
core_clk register.

======= ================================================= =========== ==========
Trial   Clock-tree stage                                  Latest      Skew
======= ================================================= =========== ==========
B0      flow of run 21                                    440.2 ps    38.3 ps
B1      trunks of one buffer per 130 um                   423.8 ps    38.2 ps
B3      B1, gate roots driving registers taken out        426.3 ps    42.7 ps
B4      B3, clusters at most 60 um wide                   412.3 ps    49.2 ps
M1      trunks                                            435.2 ps    56.1 ps
M5      trunks, clusters at most 60 um                    430.8 ps    54.5 ps
M4      M5, gate roots taken out                          429.7 ps    53.4 ps
run 22  M5, late gates lifted a level                     420.6 ps    44.3 ps
======= ================================================= =========== ==========

The builder reaches each tree's first branch through buffers of one load
each, three of them over run 21's 258 um trunk, and each costs more than
the wire it splits. In M5 the copies of the gates of store pairs 6 and 7
ended 9 ps after any other register once the taps loaded their node
(430.8 and 429.5 ps); taking their clock from one level higher moved them
to 391.0 and 392.8 ps. The gate-root trial (runs/22_gate_root_trial.patch)
gained about 1 ps and is not used. After routing, 1,518 of 31,807 core_clk
sinks are later than 415 ps with the flow's extraction, 1,169 of them
registers of the descriptor table's next flags, so the latest sink is set
by the depth of the whole tree and not by one branch.

4. Placement and Routing
------------------------

================================ ================= =================
Stage                            Run 21            Run 22
================================ ================= =================
Utilization at the floorplan     64.035% (miss)    63.817%
Placed setup WNS, SS             -24.6 ps          -34.1 ps
Global route setup WNS           -15.4 ps          -19.3 ps
Global route overflow            0 short           0 short
Router markers                   0                 0
Routed before the repair         +7.6 ps           -7.7 ps
Routed repair setup WNS          +5.2 ps           +4.7 ps
Routed repair hold WNS           +14.7 ps          +10.3 ps
================================ ================= =================

The misses at the tree stage and before the routed repair are in the ACK/NAK walk
(``job_count``, ``remaining`` from ``cursor``). The routed repair's
useful-skew step found five failing ends on three clock nets and took its
round back, since every buffer put registers past the tree's latest
arrival. The Vt swap then took 45 cells and left setup at +4.7 ps.

5. Own Checks
-------------

``make signoff-scripts`` ran its checks on run 22 with the parasitics of
the sign-off run of section 6.

================================ ==================== ====================
Check                            Run 21               Run 22
================================ ==================== ====================
core_clk insertion, SS / FF      432.8 / 297.0 ps     420.6 / 286.8 ps
core_clk skew, SS / FF           26.9 / 28.4 ps       48.7 / 37.4 ps
mac_clk / dma_clk skew, SS       8.6 / 14.7 ps        9.6 / 13.9 ps
SRAM pins off lead, SS / FF      1 / 4 of 35          7 / 0 of 35
Hold-fix area                    5.03%                5.32%
SLVT share                       23.8%                20.6%
Utilization at the floorplan     64.0% (miss)         63.8%
Scan shift, 16 chains            pass                 pass
Control outputs after reset      pass                 pass
================================ ==================== ====================

The insertion is 12.2 ps sooner than run 21's and still 5.6 ps later than
the 415.0 ps of run 15. The latest sink is
``u_desc_table.g_next[952].value_inverted[8]``. The seven SRAM pins off
their lead at SS are staging macros that lead by too much, the worst store
pair 3's low bank by 75.6 ps against 50 ps. The hold repair inserted
16,582 buffers in all stages. ``make check-routed`` and ``make equiv``
(48 s) pass on run 22.

6. Sign-off
-----------

``signoff run signoff/rpb.toml -j 10 --record`` on commit 7494be0 ran every
check in about 135 minutes and gave::

    PASS  bench        18 of 18 items passed, 160 s
    ERROR coverage     1 of 2 items passed, 154 s
            error run: run test=workload,then=search_head of rpb_tb does not
            pass: BENCH FAIL: 1 errors in test=workload, after: BENCH ERROR
            at 6794.540 ns, core cycle 9584: QP 6 timed out 121 cycles after
            its last progress, under 1 rounds of 512 cycles
    PASS  mutants      2 of 2 items passed, 2032 s
    PASS  slack        36 of 36 items passed, 2946 s
    PASS  ir           2 of 2 items passed, 6383 s
    PASS  clocks       16 of 16 items passed, 6918 s
    PASS  routing      6 of 6 items passed, 7700 s
    PASS  faults       3 of 3 items passed, 329 s
    SIGNOFF FAIL rpb (not signed off): 29 passed; failed: coverage;
      not applicable: frozen, antenna, levels, record

The coverage check builds the bench with line coverage and otherwise the
same options as the bench check, whose run of the same entry passes. With
the counters in, the workload takes another course from about cycle 6,000,
and a copy of that build with a probe on the block's internal events (not
kept) shows what the bench saw. QP 6 waited for a rewind entry and was
refetched at 00000b (refetch at 6,497 ns). Its resends 00000b to 00000d
passed straight to egress, and an ACK of 00000c at 6,708 ns retired the
descriptors of 00000b and 00000c. At 6,773 ns the replay engine began a
service of QP 6 at the retired descriptor of 00000b, and egress sent
00000b and then 00000d again. The bench classes the restart as a timeout,
121 cycles after the ACK. On the RTL of e74edca the same build passes the
entry, and no eviction takes place in the 400 cycles before the fault, so
the eviction mend changes the course of the run but not the engine's
start. The cause is not found, the row ``rpb:coverage:run`` of
signoff/pending lists it, and the item stays open. With the row in,
``signoff run signoff/rpb.toml --only coverage`` gives ``OPEN coverage``.

The table gives the worst slack of each mode and corner.

====== ====== ============== ============
Mode   Corner Setup WNS      Hold WNS
====== ====== ============== ============
func   SS     +9.0 ps        +30.3 ps
func   TT     +102.2 ps      +18.8 ps
func   FF     +149.7 ps      +10.4 ps
shift  SS     +551.6 ps      +30.3 ps
shift  TT     +567.2 ps      +18.8 ps
shift  FF     +575.7 ps      +10.4 ps
====== ====== ============== ============

The static drop is 1.67% on VDD and 2.17% on VSS. The core_clk port
registers' skew is 16.5 ps at SS against 35.5 ps. The mutant draw catches
27 of 30 over all modules and 19 of 20 in control logic, with run 21's
survivors 2, 3, 10 and 96, and finds 100 (the fast start's flags term)
equivalent.

7. Not Run
----------

``make model``, ``make formal``, ``make signoff`` from a clean checkout and
``.ci/run`` were not run on run 22's commits. The bench's remaining
seventeen runs were not run in the four-state simulator, and the bench
entries were not run at four pairs.
