Run 20: Gate Copies, Tap Drivers off Their Nodes, Slower Leaves
===============================================================

1. Run
------

Run 20 takes the RTL of commit 8402f70, the RTL of run 19, through the
flow of commit 2d4a407 to GDS and the hand-off views. Against run 19
(runs/19_ring_mends.rst) it changes the clock-tree and routed repair
stages only, for the clock figures, the IR drop and the last setup misses:

* A clock gate whose registers form two groups more than 120 um apart,
  each of 16 registers or more, takes a copy of the same cell for one
  group, and each gate stands at its group's centre (73c9b4c). In run 19
  the hold registers of descriptor bank 3 lay on both sides of the table
  behind one gate, and were the latest core_clk sinks by 50 ps.
* An SRAM tap's driver stands 15 um from its tree node toward the SRAM's
  clock pin (73c9b4c). In run 19 six drivers stood beside one node, where
  the static drop reached 3.40% on VDD and 3.53% on VSS.
* The routed useful-skew step takes its step from the nets that stay under
  its cap (73c9b4c), and stands each buffer at the centre of its clock pins
  (2d4a407).
* After the Vt swap, a register that captures an end that still misses
  takes a later clock from its leaf buffer's slower flavour, then hold
  repair of the ends that miss follows, routed (2d4a407).
* The equivalence job folds each gate copy into its original before the
  proof, once the copy is shown to have its original's cell and inputs
  (1ddc5da).

The placement is run 19's: stages 1 to 6 gave the same DEF byte for byte,
since their scripts did not change what they do. Synthesis gives the same
110,654 cells. The flow ran on this machine at eight threads.

2. Trials at Placement
----------------------

Two trials kept the descriptor banks' hold registers and their gates in a
placement region, 40 um deep, beside the table
(runs/20_hold_region_trial.patch applies the west one to the flow of
2628f54). Both were stopped, and the flow keeps the free placement of run
19 and copies the gate instead.

========================= ================== ================ ===============
Region                    Placed WNS, ends   Worst ends       Stopped at
========================= ================== ================ ===============
none (run 19)             -30.5 ps, 3        walk ``cursor``  (the run)
west of the table         -73.9 ps, 262      walk ``cursor``  global route
east of the table         -197.3 ps, 677     ingress to hold  placement
========================= ================== ================ ===============

West of the table the hold registers stood where most of them were in run
19, but ingress settled south and the ACK/NAK unit north, and the walk
from ``cursor`` missed by 73.9 ps at placement, 84.8 ps after the tree and
87.2 ps at global route. East of the table the paths from ingress into
the hold registers missed by up to 146.8 ps. The east trial ran at four
threads and the west one at eight.

3. Clock Tree
-------------

On run 19's placement the gate copy rule copies 8 gates: descriptor bank
3's hold gate (107 and 29 registers, 131.5 um apart), the four refetch
FIFO entries and its output gate, store group 0's read gate and store pair
7's gate. A limit of 80 um copied 17 gates, and the tree then reached its
latest register 25.7 ps later at global route. The table gives the
core_clk arrivals on global-route wires at SS (the clock check's script on
the stage's database; these read some 30 to 50 ps later than on routed
wires).

================================ ============= ============= =============
Core_clk at global route, SS     Run 19        Run 20 (120)  Trial (80)
================================ ============= ============= =============
Gates copied                     0             8             17
Levels of the tree               11            13            13
Earliest flop                    372.9 ps      388.6 ps      424.5 ps
Latest flop                      487.9 ps      468.0 ps      493.7 ps
Skew                             115.0 ps      79.5 ps       69.2 ps
Latest registers                 bank 3 hold   store slots   store groups
================================ ============= ============= =============

With the copies the builder takes two more levels and the median flop
comes about 40 ps later, but the latest flop comes 19.9 ps earlier, and
the bank-3 outlier is gone. The tree stage ended at -10.3 ps (51 ends),
against -6.9 ps (6 ends) in run 19. No core_clk node carries more than
four taps, and each tap driver stands 15 um off its node.

4. Routed Repair
----------------

The useful-skew step found 136 failing ends and 101 clock pins on 21
nets. Its first round put 18 of its 21 buffers' registers past the cap of
429.4 ps (up to 53.8 ps later) and was taken back; the second kept two
buffers, whose registers came 37.5 ps later, and the third found no room.
Its buffers stood at their clock pins' centre and still delayed their
registers by 37 to 54 ps, so the cap and the hold room refused the ACK/NAK
walk's capture registers, which arrive at some 397 ps.

The Vt swap took 261 cells and left setup at -8.0 ps on the walk's ends
into ``una_walked``, ``remaining`` and ``current``. The slower-leaf step
then gave 8 of the 10 leaves behind those registers their RVT flavour,
which gained each end about 16 ps and took the hold into some of their
registers to 0.5 ps; the hold repair after it brought hold back to
10.1 ps and setup to -1.5 ps on one end.

================================ ================= =================
Stage                            Run 19 (12a495d)  Run 20
================================ ================= =================
Placed setup WNS, failing ends   -30.5 ps, 3       -30.5 ps, 3
Clock-tree stage setup WNS       -6.9 ps, 6        -10.3 ps, 51
Global route setup WNS           -79.4 ps, 190     -72.0 ps, 548
Global route overflow (tracks)   20,756            20,955
Router markers                   0                 0
Useful-skew buffers kept         0                 2
Routed repair before Vt swap     -15.2 ps          -16.9 ps
Routed repair after Vt swap      -6.4 ps           -8.0 ps
Slower leaves, then hold repair  (none)            -1.5 ps, 8 leaves
Routed repair hold WNS           +7.9 ps           +10.1 ps
Placed cells / area              135,639 / 22,450  135,639 / 22,450
================================ ================= =================

5. Own Checks
-------------

``make signoff-scripts`` ran its checks on run 20 with the parasitics of
the sign-off run of section 7. The flow's own extraction (``make views``)
gave 408.8 ps, 52.4 ps and 5 and 2 pins.

================================ ==================== ====================
Check                            Run 19               Run 20
================================ ==================== ====================
core_clk insertion, SS / FF      440.2 / 333.3 ps     410.2 / 289.1 ps
core_clk skew, SS / FF           97.1 / 99.6 ps       52.2 / 42.2 ps
mac_clk / dma_clk skew, SS       15.2 / 25.0 ps       14.0 / 6.8 ps
SRAM pins off lead, SS / FF      11 / 9 of 35         3 / 3 of 35
Hold-fix area                    4.29%                3.60%
SLVT share                       26.5%                28.6%
Utilization at the floorplan     63.9%                63.9%
Scan shift, 16 chains            pass                 pass
Control outputs after reset      pass                 pass
================================ ==================== ====================

Against run 15 (415.0 ps, 61.5 ps, 13 and 14 pins) each of the three clock
figures is better. The skew now meets its 60 ps, and the insertion still
misses 380 ps: the latest sinks are the store pairs' lookup and slot
registers at 410.2 ps, and 23,386 of 31,462 sinks are over 380 ps, so the
miss is the depth of the tree (13 levels) rather than one branch. The
worst SRAM pin, store pair 3's high bank, leads by 80.9 ps against 50 ps.

6. Bench and Proofs
-------------------

The RTL is run 19's, and the sign-off command's twelve bench entries pass
again in its full run (section 7). ``make equiv`` proved run 20's routed
netlist equal to the RTL in 33 s, with each of the 8 gate copies folded
into its original once the fold had found the copy's cell and the sources
of its three inputs equal to the original's (through buffers and pairs of
inverters). With the copies in, the checker found no relation between the
registers within its 600 s budget, nor with a job setting that lets it
take copied gates (600 s) or one that reads gates as enables (300 s). ``make test-equiv-netlist``
runs the fold on a good copy and on two bad ones (an enable through one
inverter, another cell), which it refuses. The sign-off command's own
equivalence check passes with the copies in.

7. Sign-off
-----------

The sign-off command ran in full on run 20 (``signoff run signoff/rpb.toml
-j 10 --record`` on commit 4ec8a87, 93 minutes on this machine), with the
own checks and the equivalence proof beside it. The table gives the worst
slack of each mode and corner from its timing reports.

====== ====== ============== ============
Mode   Corner Setup WNS      Hold WNS
====== ====== ============== ============
func   SS     +2.6 ps        +27.0 ps
func   TT     +109.4 ps      +16.0 ps
func   FF     +143.2 ps      +8.5 ps
shift  SS     +544.1 ps      +27.0 ps
shift  TT     +564.3 ps      +16.0 ps
shift  FF     +575.1 ps      +8.5 ps
====== ====== ============== ============

The run gives SIGNOFF PASS::

    PASS  slack        36 of 36 items passed, 2056 s
    PASS  ir           2 of 2 items passed, 4526 s
    PASS  clocks       16 of 16 items passed, 4706 s
    PASS  routing      6 of 6 items passed, 5373 s
    SIGNOFF PASS rpb: 30 passed; not applicable: frozen, antenna, levels, record

The static drop is 1.96% on VDD, at the pin buffer of QP table bank 1's
write clock, and 2.16% on VSS, at egress FIFO slice 3's macro (3.40% and
3.53% at tap drivers in run 19). The core_clk port registers' skew is
21.8 ps at SS against 35.5 ps (71.6 ps in run 19). The mutant draw catches
27 of 30 over all modules and 18 of 20 in control logic, with the
survivors 2, 3, 10, 97 and 101 of run 19's draw. DRC ran on 166 of the
die's 828 windows.

A run of the slack and IR checks alone on the layout before the
slower-leaf step (the same tree and taps) read setup -1.3 ps at SS on five
ends of the ACK/NAK walk (``cursor`` to ``una_walked`` and ``remaining``),
where the flow read -5.3 to -7.0 ps, and IR drop 1.96% and 2.16%. The
slower-leaf step was written for those ends.

The flow's own timing reads -1.5 ps at SS on ``u_ack_nak.job_count[2]``,
which the sign-off command reads as met, so the routed check's pending
row ``slack:setup/func/SS`` stands for the flow's figure alone.

8. Not Run or Not Shown
-----------------------

* The east region trial ran at four threads, the others at eight, so its
  figure is not one that the flow at eight threads would repeat.
* A run of the sign-off command's clock checks alone on the layout before
  the slower-leaf step was stopped after 44 minutes, before it gave a
  verdict, so that the full run had the machine's memory.
* ``make check`` (the test command) was not run on this machine on the
  final state; CI runs it on the landing.
* ``make signoff`` from a clean checkout and ``--release`` were not run.
