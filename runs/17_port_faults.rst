Run 17: Replay, Rewind and Reset Mends
======================================

1. Run
------

Run 17 takes the RTL of commit 6aab2af through the flow of run 15 (commit
6d5c2d2, with the func constraints less the three bounds from the reset
pins to the ports, whose paths no longer exist) to GDS and the hand-off
views. The RTL mends nine faults that could be seen at the ports, each
with a bench test that failed before the mend (tb/README.rst, section 8):

* Ingress takes a rewind while a first beat of its QP waits for a hold that
  only the rewind releases, and discards that beat unless it ends the
  rewind (547e8be).
* A passed packet whose QP is asked to replay while it comes in is
  announced, so it leaves again behind the replay (3845497).
* The rewind commit waits for the ACK/NAK unit's record write of the QP,
  so an ACK that meets the commit is either applied or dropped and counted
  (e5d4956).
* A record write of the ACK/NAK unit turns a pending refetch into a
  replay, so no refetch is issued for a head that an ACK made intact
  (a22ffa5).
* The descriptor ring's head passes evicted descriptors that are still
  live, and the tail steps over them, so pending refetches no longer fill
  the ring (4a08e8a).
* The replay engine makes no start from ``CURSOR`` while a NAK or timeout
  of the QP is in the ACK/NAK unit, keeps a replay request that meets the
  end of a stream, and keeps ``CURSOR`` when a retired chain ends or its
  record is reloaded (8bcab86, 01549e5).
* The ports are masked by the synchronized reset state, and the reset pins
  reach only their synchronizers' first stages (973df6a).

Synthesis gives 108,767 cells (105,939 for run 15's RTL). The flow ran on
this machine at eight threads, and ran twice to the same routed DEF
(sha256 fe52de9b...). For comparison, run 15's RTL of commit b672f8b
through the same flow on this machine rebuilt run 15 (setup +2.6 ps, hold
+10.2 ps), and an earlier state of the RTL (commit 235a558, without the
reload mend) was taken through the same flow as a trial.

2. Result
---------

The table gives the flow's own figures at SS with derates, the placed ones
as the placed repair reports them.

================================ ================= ================= =================
Stage                            Run 15 RTL        235a558 (trial)   Run 17 (6aab2af)
================================ ================= ================= =================
Placed setup WNS, failing ends   -20.1 ps, 4       -12.2 ps, 5       -40.1 ps, 35
Global route setup WNS           -63.0 ps          -78.2 ps          -57.9 ps
Routed repair setup WNS          +2.6 ps           -18.3 ps          -18.4 ps
Routed repair setup TNS          0                 -0.81 ns          -0.11 ns
Routed repair hold WNS           +10.2 ps          +11.0 ps          +10.2 ps
================================ ================= ================= =================

The 14 ends that miss after the routed repair are seven bits of the
ACK/NAK retire walk's ``cursor`` (the worst -18.4 ps), four of ingress's
``group_copy`` registers (-10.5 ps), ``job_count[0]`` and
``request_valid`` of the ACK/NAK unit. The walk is a one-cycle loop from
``cursor`` back to ``cursor``, through about 26 cells, so the useful-skew
step, which delays a capture register's clock, cannot help it: 25 skew
buffers in two rounds took the other ends from 120 to 16, and the last
repair left 14. The ``group_copy`` ends are port registers, which the step
leaves out. The worst path, from the routed summary::

    Startpoint: u_ack_nak.cursor[1]$_DFFE_PP_
    Endpoint: u_ack_nak.cursor[5]$_DFFE_PP_
                          392.5  392.5   clock network delay (propagated)
                                1067.5   data arrival time
                          329.1 1038.3   clock network delay (propagated)
                           56.9 1074.2   clock reconvergence pessimism
                                1049.1   data required time
                                 -18.4   slack (VIOLATED)

The loop's logic is unchanged by the mends. What changed is the netlist
around it, and with it the placement, from which the loop came out at
-40.1 ps where run 15's came out at -20.1 ps. The trial of 235a558 placed
the same loop at -12.2 ps and still ended at -18.3 ps, so the figure
depends on placement more than on the added logic. The miss stands in
signoff/pending as ``rpb:slack:setup/func/*``.

3. Crossings
------------

The crossing entries of the reset pins were first narrowed to the
registers that they named, and the sign-off command's crossing check
(``--only crossings``) was run with them on the routed DEF of commit
a17364a (run 15's layout, rebuilt). It failed on 364 crossings with no
entry: 39 from ``core_rst_n`` (the ingress skid and beat registers and
the ACK skid), 11 from ``dma_rst_n`` (the refetch FIFO's ``delivered``,
``delivered_gray``, ``fetch_pointer``, ``offer_valid`` and output gate)
and 314 from ``mac_rst_n`` (the egress FIFO's output register, pointers
and macro read enables). With the ports masked by the synchronized reset
state, the pins reach only their synchronizers' first stages, and each
pin's entry is of scheme ``reset``, which the check verifies. On the
placed netlist of the mended RTL the check passed 8 of 8 items. The full
sign-off run below judges the routed netlist of run 17.

4. Bench
--------

Every bench run passes on commit 6aab2af at eight and four bank pairs
(``make sim``, ``SIM_BANK_PAIRS=4 make sim``): workload, throughput
(1,000 store writes and reads per 1,000 cycles), config, ack_edges,
refetch, pinned, flush, reset_each, reset_min, notify, and the three new
runs ingress, rewind and restart. The new runs take 4.3 to 5.5 s, 12.2 to
19.9 s and 18.5 to 18.9 s in Verilator on this machine. The sign-off
command's design check allows twelve runs, so commit 474d39c runs the
ingress cases at the end of test=notify (12.7 s at eight pairs, 12.0 s at
four), which fails on the RTL of a17364a on those cases alone.

With the RTL of commit a17364a (run 15's) under the bench of 6aab2af, the
three new runs fail at four bank pairs as they did at eight, each on its
own cases, for example::

    ingress  expected: a refetch of QP 10 within 4000 cycles of its NAK, with a
             first beat held by the backlog
    rewind   expected: QP 114: ACK of the head 6 cycles after the NAK either
             taken (request names 000001) or dropped and counted (request
             names 000000), saw 000000 with DROPPED_ACKS 0 to 0
    rewind   the ring stays full behind the pending refetches
    restart  expected: QP 84, ACK of 0000c5 8 cycles into the replay of
             0000c4, packets 0000c6 and 0000c7 taken 49 cycles later: sent 0
             and 0 times, expected 1 and 1

test=restart stops at its error limit (21 errors) before its NAK-walk and
stream-end cases at four pairs on that RTL. Those cases were shown to fail
at both sizes on bench copies that run them alone.

5. Sign-off
-----------

The sign-off command ran in full on run 17 (``signoff run signoff/rpb.toml
-j 10 --record`` on commit 40eab3b, from 06:37 to 09:06), with bench builds
and the project's own checks beside it. The table gives the worst slack of
each mode and corner from its timing reports.

====== ====== ============== ============
Mode   Corner Setup WNS      Hold WNS
====== ====== ============== ============
func   SS     -14.0 ps       +30.3 ps
func   TT     +97.7 ps       +17.8 ps
func   FF     +146.9 ps      +9.5 ps
shift  SS     +544.5 ps      +30.3 ps
shift  TT     +562.2 ps      +17.8 ps
shift  FF     +572.8 ps      +9.5 ps
====== ====== ============== ============

The run gives SIGNOFF FAIL: 28 checks pass, slack is open on the listed
setup miss, and design fails on the bench's run count::

    FAIL  design       13 of 14 items passed, 131 s
            fail bench/runs: 13 runs (at most 12)
    PASS  crossings    8 of 8 items passed, 477 s
    PASS  mutants      2 of 2 items passed, 1952 s
    OPEN  slack        35 of 36 items passed, 3303 s
            fail setup/func/SS: -0.01404 ns (at least 0), u_ack_nak.cursor[1]$_DFFE_PP_/QN
            to u_ack_nak.cursor[5]$_DFFE_PP_/D; 7 of 68302 endpoints miss, by 0.05511 ns in all
    PASS  electrical   13 of 13 items passed, 3288 s
    PASS  clocks       16 of 16 items passed, 7831 s
    PASS  routing      6 of 6 items passed, 8638 s
    PASS  faults       3 of 3 items passed, 257 s
    SIGNOFF FAIL rpb (not signed off): 28 passed; failed: design; open: slack;
            not applicable: frozen, antenna, levels, record

The design check allows twelve bench runs. With the ingress cases folded
into test=notify (commit 474d39c), ``signoff run signoff/rpb.toml --only
lock,design,bench`` passes 2, 14 and 18 items; no whole run has been made
with that bench. Static IR drop is 1.63% on VDD and 2.16% on VSS. The
mutant draw catches 27 of 30 over all modules and 18 of 20 in control
logic; of its five survivors, two are new with this RTL and give no port
difference with legal inputs (runs/mutant_survivors.rst, section 7).

6. Own Checks
-------------

``make signoff-scripts`` ran its checks on run 17, the clock check with the
sign-off command's parasitics (beside the sign-off run's timing audits).

================================ ==================== ====================
Check                            Run 15               Run 17
================================ ==================== ====================
core_clk insertion, SS / FF      415.0 / 280.8 ps     412.9 / 284.2 ps
core_clk skew, SS / FF           61.5 / 45.2 ps       60.7 / 42.3 ps
mac_clk / dma_clk skew, SS       20.8 / 10.3 ps       12.3 / 6.8 ps
SRAM pins off lead, SS / FF      13 / 14 of 35        30 / 25 of 35
Hold-fix area                    6.50%                5.81%
SLVT share                       16.4%                22.7%
Utilization at the floorplan     63.2%                63.5%
Scan shift, 16 chains            pass                 pass
Control outputs after reset      pass                 pass
================================ ==================== ====================

The SRAM leads are much worse than in run 15. The tree stage's own tap
report already gave them (leads of -14.6 to 102.8 ps, 29 of 35 pins off by
more than 15 ps), and routing moved them by a few picoseconds only. The
cause, the limit of two taps on each early tree net, is traced in
runs/18_walk_split.rst, section 6.

7. Not Run or Not Shown
-----------------------

* A rewind accepted in the very cycle in which a waiting first beat of its
  QP is taken, and the holds by free pages or ACK/NAK room behind a
  waiting first beat, are covered by the ingress mend but not reached by
  a test.
* The ring mend covers evicted descriptors. A QP whose refetch is pending
  and whose later packets still hold pages keeps those descriptors live,
  so the ring's head stops at them until the QP's timeouts flush it.
* A restart with no valid head still drops ``CURSOR``. The only case found
  needs a NAK of a packet still passing through, which the bench's peer
  never sends, so no test reaches it. The failed start check drops it too,
  but needs a descriptor handed to another QP within one service, which
  the ring does not do.
* The fault-4 sweeps of test=restart hit the failure at one offset each on
  the old RTL (96 and 97 cycles), inside sweeps of 84 to 108 and 88 to 112.
* No run takes a refetch request or a core transfer in the two clock edges
  between a reset pin's fall and the synchronized mask.
