Run 18: Split ACK/NAK Walk and Unit Plan
========================================

1. Run
------

Run 18 takes the RTL of commit 7f4d2b4 through the flow of commit c133d67
to GDS and the hand-off views. Against run 17 (runs/17_port_faults.rst) it
changes three things, each for the setup miss that run 17 left on the
ACK/NAK retire walk's loop from ``cursor`` back to ``cursor``:

* RTL (7f4d2b4): each step of the retire walk forms its decisions (retire,
  end of the job, start of the next job, the cursor's next value) for
  both values of the descriptor table's next flag, and the flag picks one
  at the end, so that the flag and the next descriptor from the 1,024-way
  selection pass two multiplexers to the cursor instead of about ten
  cells. Kept nets hold the split through synthesis. The ports see no
  difference: the previous walk, typed in as a patch on the present RTL,
  proves equal to it (``make mutant-equiv MUTANT=walk_before_split``,
  tools/README.rst, section 5), and every bench run passes at eight and
  four bank pairs.
* Placement (d348f5a): the registers of nine units start at the unit
  plan's points (flow/settings.tcl), fixed while the quadratic placement
  puts the other cells among them, and free for the rest of global
  placement.
* Routed repair stage (c133d67): after the useful-skew step and the last
  repair, the registers and cells on the worst path of each end with less
  than 5 ps in hand take their SLVT twins, and a swap that leaves a hold
  path under half the hold margin goes back.

Synthesis gives 107,052 cells (108,767 for run 17's RTL). The flow ran on
this machine at eight threads. Its placement stages ran twice to the same
placed database (the placed repair's figures agree to the digit), once
as a trial and once in the run.

2. Placement Trials
-------------------

The new walk was first taken through run 17's flow unchanged. The table
gives the trials at placement, with the placed repair's figures at SS and
the centre of the ingress registers.

======= ===================================== =========== ============ =================
Trial   Change                                Placed WNS  Ingress x    Worst ends
======= ===================================== =========== ============ =================
17      run 17 (RTL 6aab2af)                  -40.1 ps    37 um        walk ``cursor``
18a     RTL 7f4d2b4, run 17's flow            -241.4 ps   240 um       ingress port paths
18b     18a, ingress in a 140 um west band    failed      --           --
18c     18a, ingress in a 90 um west band     -103.2 ps   60 um        ingress port paths,
                                                                       walk record write
18d     RTL without the kept nets             -99.1 ps    35 um        walk record write,
                                                                       ``cursor``
18      18a with the unit plan (d348f5a)      -2.2 ps     35 um        walk ``remaining``
======= ===================================== =========== ============ =================

In 18a the placer put ingress at the east edge, by the egress FIFO, and
its port paths from ``in_qp`` to the lookup group copies missed by
241.4 ps: they start 285 ps into the cycle, and their wire crossed the
die. Ingress feeds the egress FIFO and the store as well as taking the
in_* ports, and from the quadratic placement alone the placer can settle
it at either edge. A band for ingress as a placement region (18b) stopped
detailed placement (57 cells found no place), since it overlapped the ACK
skid's band. Kept above that band and 90 um wide (18c), it held the
ingress registers against its east edge, the other units moved east (the
ACK/NAK unit's centre from 57 to 173 um), and the placed repair stopped
early with 318 ends missing, as it does when the start is far off. The
RTL without the kept nets (18d) placed ingress at the west edge again,
but synthesis merged the split decisions back into one cone of about ten
cells after the selection, and the walk's record write missed by 99.1 ps.

With the unit plan the registers start where run 17 had them, and the
placement follows the plan: ingress by its pins, the ACK/NAK unit, QP
table and replay engine west of the middle, the descriptor table east of
it. The placed repair left 3 ends short, the worst -2.2 ps, on the walk's
``remaining`` count, from 1,216 ends and -212.4 ps before it (run 17: 35
ends, -40.1 ps, from 719 and -246.7 ps). The placed design has 130,013
cells in 21,871.0 um2 (run 17: 129,909 and 21,910.0), and the placer's
wire length is 1.695 m against 1.661 m for run 17.

3. Result
---------

The table gives the flow's own figures at SS with derates, run 17's
beside them.

================================ ================= =================
Stage                            Run 17 (6aab2af)  Run 18 (7f4d2b4)
================================ ================= =================
Placed setup WNS, failing ends   -40.1 ps, 35      -2.2 ps, 3
Clock-tree stage setup WNS       -32.9 ps, 169     -20.3 ps, 75
Global route setup WNS           -58.0 ps, 235     -68.2 ps, 435
Global route overflow (tracks)   12,351            7,402
Router markers                   0                 0
Routed repair before Vt swap     -18.4 ps, 14      -9.4 ps, 11
Routed repair after Vt swap      --                +1.2 ps, 0
Routed repair hold WNS           +10.2 ps          +6.3 ps
================================ ================= =================

The useful-skew step put 48 buffers on the clocks of capture registers in
three rounds. The 11 ends that the last repair left were the page links'
``reclaim_push`` (-9.4 ps), the descriptor table's ``tail_live[2]``,
the ACK/NAK unit's ``ack_head[20]``, two of the replay engine's
``flag_word`` registers, ``cursor[4]`` (-1.0 ps) and five registers of
the walk's record write and request. Most of their capture registers
were regular-Vt scan flops, which take about 40 ps of setup at SS, and
their paths held regular- and low-Vt cells. The Vt swap took 134 cells in its first round
and 2 in its second, put 4 back for hold, and ended at +1.2 ps; hold fell
from +10.7 ps to +6.3 ps (shift mode at FF). No wire changed, since each
twin has the same footprint and pins.

The sign-off command's slack and electrical checks (``signoff run
signoff/rpb.toml --only slack,electrical``) gave setup +5.7 ps and hold
+6.9 ps on this layout, with the setup row of signoff/pending still in
place, which the check then asked to remove.

4. Own Checks
-------------

``make signoff-scripts`` ran its checks on run 18, the clock check with the
parasitics of that slack run.

================================ ==================== ====================
Check                            Run 17               Run 18
================================ ==================== ====================
core_clk insertion, SS / FF      412.9 / 284.2 ps     438.8 / 303.4 ps
core_clk skew, SS / FF           60.7 / 42.3 ps       74.9 / 48.7 ps
mac_clk / dma_clk skew, SS       12.3 / 6.8 ps        12.8 / 14.9 ps
SRAM pins off lead, SS / FF      30 / 25 of 35        29 / 27 of 35
Hold-fix area                    5.81%                5.84%
SLVT share                       22.7%                16.0%
Utilization at the floorplan     63.5%                63.4%
Scan shift, 16 chains            pass                 pass
Control outputs after reset      pass                 pass
================================ ==================== ====================

The clock figures are worse than run 17's. The routed tree reached its
flops from 381.8 to 429.1 ps before the useful-skew step, against 365.4
to 413.6 ps in run 17, and the step's buffers add more than the 15 ps
that its cap assumes, so the latest register, ``u_ack_nak.una_walked[21]``
behind a skew buffer, arrives at 438.8 ps. These three misses stand in
signoff/pending, as they did for run 17.

5. Bench and Proofs
-------------------

Every bench run passes on commit 7f4d2b4 at eight and four bank pairs
(``make sim``, ``SIM_BANK_PAIRS=4 make sim``): 12 runs in 83.7 s and
72.9 s of Verilator on this machine, with 1,000 store writes and reads per
1,000 cycles in test=throughput at both sizes. ``make mutant-equiv
MUTANT=walk_before_split`` proved the previous walk's netlist equal to
the new RTL (76 s on 2 threads), and ``make equiv`` proved run 18's
routed netlist equal to the RTL (54 s). The sign-off command's mutant
check on the new RTL alone (``--only mutants``) passed, with the same
survivors as run 17's draw (2, 3, 10 and 97). Survivor 101 of that draw
was set aside by the check's own rule and redrawn.

6. SRAM Leads
-------------

The SRAM clock pins miss their leads because of where the clock-tree stage
puts their taps, not because of what happens after it. The stage's own tap
report (build/flow/sram_taps.txt) already gives leads of -11.0 to 80.5 ps
in run 18, with 28 of 35 pins more than 15 ps off the schedule (run 17:
-14.6 to 102.8 ps and 29 of 35). Each pin's arrival and its local flops'
mean arrival were timed at SS, nominal, on the tree stage's estimate, the
global route's estimate, the flow's extraction after detailed routing and
the sign-off parasitics of the final layout, which reproduce the clock
check's figures. The table gives five pins (SRAM arrival, flops' mean and
lead, in ps).

============================== ===================== =====================
SRAM clock pin                 Tree stage            Sign-off parasitics
============================== ===================== =====================
Store pair 0, low bank         399.5, 388.6, -10.9   396.6, 388.9, -7.7
Store pair 4, low bank         309.4, 389.9, 80.5    305.7, 394.9, 89.2
Store pair 7, high bank        332.4, 382.9, 50.5    325.2, 388.7, 63.5
Descriptor bank 3              368.3, 380.8, 12.5    378.5, 386.7, 8.2
Egress FIFO slice 0, read      322.7, 317.1, -5.6    322.6, 316.8, -5.9
============================== ===================== =====================

Between the two, the leads of all 35 pins moved by -4.3 to +13.0 ps (mean
+2.2 ps). No cell was added on a tap chain after the tree stage, the
routed tap wires equal their estimated lengths within 0.5%, and the clock
check's local flops are the tap stage's. The stage's delay model of a tap
(55 ps plus 0.3 ps/um) predicts the measured tap delays within 5 to 8 ps,
and its estimate of the last 18 um to a store bank's pin is about 6 ps
high, so routed store leads come out a little longer.

The cause is the limit of two taps on each tree net (``tap_net_limit``)
together with the order in which pins choose. Only a few nets arrive early
enough for a 50 ps lead within reach of the banks (five leaf nets and one
level-4 net of core_clk, one net of mac_clk for the egress read clocks),
and each holds two taps taken by the pins that chose first. For 34 of the
35 pins, the best net that still had room was the one the pin has. The
tap section of the clock-tree stage was run alone on run 18's placed
database with other limits (runs/18_tap_limit_trial.patch on
flow/clock_tree.tcl at commit c133d67, ``TRIAL_NET_LIMIT=N``).

================= ================================ =========================
Taps on one net   Pins more than 15 ps off         Latest local flops' mean
================= ================================ =========================
2 (the flow's)    28 of 35                         390.7 ps
4                 10 of 35                         396.4 ps
8                 2 of 35                          396.7 ps
40                0 of 35                          400.1 ps
================= ================================ =========================

A higher limit was not taken into the flow. What it costs after repair
and routing was not measured: the slew on the loaded early nets (the limit
came in against slow edges on the mac_clk tree), about 6 ps more insertion
at the latest local flops, hold, and the setup of the ACK/NAK walk. The
next run would raise the limit on the core_clk tree only, let the pins
that need the earliest nets choose first, and aim the store taps about
6 ps short to allow for the pin estimate.

7. Trial: Six Taps on a core_clk Net
------------------------------------

The flow from the clock-tree stage on was run again on run 18's placed
database with up to six taps on a net of the core_clk tree and two on the
other trees (runs/18_core_tap_limit_trial.patch, applied with ``git
apply`` at commit c133d67). The project's own checks ran on it with the
flow's own extraction, not the sign-off command's. The table compares it
with run 18 (run 18's clock figures on the sign-off parasitics).

================================ ==================== ====================
Figure                           Run 18               Trial
================================ ==================== ====================
Pins off lead at the tap stage   28 of 35             7 of 35
Clock-tree stage setup WNS       -20.3 ps, 75 ends    -7.4 ps, 4 ends
Global route setup WNS           -68.2 ps             -32.3 ps
Useful-skew buffers              48                   0
Routed setup before Vt swap      -9.4 ps              +0.4 ps
Cells swapped to SLVT            136                  15
Routed setup / hold WNS          +1.2 / +6.3 ps       +5.0 / +12.3 ps
SRAM pins off lead, SS / FF      29 / 27 of 35        12 / 5 of 35
core_clk insertion, SS           438.8 ps             453.6 ps
core_clk skew, SS / FF           74.9 / 48.7 ps       63.3 / 55.0 ps
Hold-fix area                    5.84%                5.37%
================================ ==================== ====================

With the leads nearer the schedule the SRAM read paths gain time, and the
routed repair needs no useful skew. The latest register, now a write-hold
queue flop of store pair 6, arrives later, since the taps load the tree's
early nets. No router marker was left. The electrical limits were not
checked on the trial, and the sign-off command did not run on it, so the
change is not yet in the flow.

8. Sign-off
-----------

The sign-off command ran in full on run 18 (``signoff run signoff/rpb.toml
-j 10 --record`` on commit cbae65f, from 11:42 to 14:25 on this machine),
with the own checks, a placed early run and the trial of section 7
beside it. The table gives the worst slack of each mode and corner from
its timing reports.

====== ====== ============== ============
Mode   Corner Setup WNS      Hold WNS
====== ====== ============== ============
func   SS     +5.7 ps        +22.4 ps
func   TT     +108.0 ps      +11.8 ps
func   FF     +155.3 ps      +6.9 ps
shift  SS     +555.2 ps      +22.4 ps
shift  TT     +570.1 ps      +11.8 ps
shift  FF     +578.2 ps      +6.9 ps
====== ====== ============== ============

The run gives SIGNOFF PASS, with every check passing::

    PASS  design       14 of 14 items passed, 122 s
    PASS  bench        18 of 18 items passed, 156 s
    PASS  mutants      2 of 2 items passed, 1850 s
    PASS  crossings    8 of 8 items passed, 2988 s
    PASS  slack        36 of 36 items passed, 3139 s
    PASS  ir           2 of 2 items passed, 7630 s
    PASS  clocks       16 of 16 items passed, 8468 s
    PASS  routing      6 of 6 items passed, 9336 s
    PASS  faults       3 of 3 items passed, 267 s
    SIGNOFF PASS rpb: 30 passed; not applicable: frozen, antenna, levels, record

Static IR drop is 1.63% on VDD and 2.16% on VSS. The mutant draw catches 27
of 30 over all modules and 19 of 20 in control logic, with the survivors
2, 3, 10 and 97 of run 17's draw; the check set aside 101 by its own rule.
The port registers' skew at SS is 21.1 ps on core_clk against 35.5 ps.
The early run on the placed DEF (``make early``) passed its 5 checks.
``make signoff-scripts`` ran again with this run's parasitics and gave the
figures of section 4.

9. Not Run or Not Shown
-----------------------

* ``make signoff`` from a clean checkout was not run on this state, and no
  release run was made.
* The electrical limits and the sign-off command were not run on the tap
  trial of section 7.
* The own checks' clock figures of section 4 rest on the sign-off
  parasitics; those of the trial on the flow's extraction.
