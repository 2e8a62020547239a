Run 19: Rewind and Ring Mends, Six Taps on a core_clk Net
=========================================================

1. Run
------

Run 19 takes the RTL of commit 8402f70 through the flow of commit 12a495d
to GDS and the hand-off views. Against run 18 (runs/18_walk_split.rst) it
changes the RTL for three faults at the ports and the clock-tree and
routed repair stages for the clock figures:

* Ingress enters no rewind in the cycle in which a first beat of its QP
  leaves the beat register (98e66e7). That beat kept the compare made
  before the entry existed, so it was stored and sent ahead of the host's
  resend.
* The descriptor table counts the free places between the ring's tail and
  the head's lap, and the tail steps over a live descriptor only toward
  one, after taking the retires of the last two cycles off its flag
  (98e66e7, 3d32db2, 8402f70). Stepped-over descriptors that were retired
  later stayed inside the ring behind a head that held pages.
* While the tail is held, free places lie inside the ring, the head holds
  pages and all eight rewind entries are in use, the table asks for the
  head's eviction, one at a time (98e66e7). QPs whose refetches waited for
  an entry held the ring, and the entries free only with resends that
  needed a place in it.
* Clock-tree stage: a core_clk tree net takes up to six SRAM taps instead
  of two (12a495d).
* Routed useful-skew step: each round is a trial, taken back when a
  register ends past the cap, and later rounds assume the largest delay
  measured (12a495d).

Synthesis gives 110,654 cells (107,052 for run 18), over the 110,000 that
the sign-off command is known to fit at this kit. The flow ran on this
machine at eight threads.

2. RTL Versions at Placement
----------------------------

The free-place count needs the live flag of the place that the head
passes. The table gives the three ways it was read, each taken through
synthesis and placement with the flow of run 18 up to placement, with the
placed repair's figures at SS.

========================= =========== ================ =================== =================
Head's live flag          Cells       Before repair    Placed WNS, ends    Worst ends
========================= =========== ================ =================== =================
Words, in the cycle       107,554     -268.9 ps        -70.5 ps, 208       walk, free count
Bit, a cycle later        108,579     -375.8 ps        -290.3 ps, 429      free count, walk
Words, a cycle later      109,784     -227.9 ps        -34.0 ps, 88        walk ``cursor``
As above, tail step        110,654     -296.1 ps        -30.5 ps, 3         walk ``cursor``
========================= =========== ================ =================== =================

The first row read the registered words of the head and the next in the
same cycle as the head's advance, and the path from ``head`` through the
advance into the count missed by 58.8 ps. A bit-wise read of the live
array behind a flop put a 1,024-way selection in front of the count,
which missed by 290 ps, and the placed repair, which works on the ends
within its reach, left the ACK/NAK walk 290 ps short beside it. The
registered words with the pass counted a cycle later took the count off
the list. The last row adds the tail-step mend and is the run.

3. Clock Tree
-------------

The clock-tree stage ended at -6.9 ps (6 ends) against -20.3 ps in run 18.
On routed wires the core_clk tree reached its flops from 358.3 to
462.0 ps with derates. The latest are the hold registers of descriptor
bank 3 (``u_desc_table.g_bank[3].hold_data_inverted``): 99 of its 136
registers lie west of the table by the ingress unit, which writes them,
and 37 by the bank's SRAM, and the gate's tree reaches two leaves 94 and
126 um from its root, with a 276 ps edge at the farther. The builder's
buffer distance of 80 um was not kept there (its warning gives cells up to
128 um apart). In run 18 bank 3 had 5 such registers.

A repair of the clock nets longer than the buffer distance after the tree
(runs/19_clock_nets_trial.patch, on flow/clock_tree.tcl at 12a495d) put 32
buffers on 23 nets and left the clock-tree stage at -114.2 ps, and at
-128.0 ps with four taps on a net, on the ACK/NAK walk from ``cursor`` to
``una_walked``. Both were stopped in the routed repair. The repair's own
length, from which it judges that a buffer pays, was 174 um, and at that
length it changed nothing. The run keeps the tree as built.

4. Result
---------

The table gives the flow's own figures at SS with derates.

================================ ================= =================
Stage                            Run 18 (7f4d2b4)  Run 19 (8402f70)
================================ ================= =================
Placed setup WNS, failing ends   -2.2 ps, 3        -30.5 ps, 3
Clock-tree stage setup WNS       -20.3 ps, 75      -6.9 ps, 6
Global route setup WNS           -68.2 ps, 435     -79.4 ps, 190
Global route overflow (tracks)   7,402             20,756
Router markers                   0                 0
Useful-skew buffers kept         48                0
Routed repair before Vt swap     -9.4 ps, 11       -15.2 ps
Routed repair after Vt swap      +1.2 ps, 0        -6.4 ps
Routed repair hold WNS           +6.3 ps           +7.9 ps
Placed cells / area              130,013 / 21,871  135,639 / 22,450
================================ ================= =================

The useful-skew step found 70 failing ends and 62 clock pins on 15 nets
for them. Its first round put 9 of its 15 buffers' registers past the cap
of 418.3 ps (up to 52.0 ps later), so the round was taken back, and no
other net was left. The Vt swap took 130 cells in four rounds and left
setup at -6.4 ps. The ends that still miss are input-port paths into
ingress (``group_copy``, ``rewind_match_low``) and the ACK/NAK unit
(``ack_head``, ``ack_skid``): their budgets count from the register at the
mean core_clk arrival, a store write-hold flop at 403 ps, and their
capture registers are clocked some 80 ps earlier with derates.

5. Own Checks
-------------

``make signoff-scripts`` ran its checks on run 19, the clock check with the
parasitics of the sign-off run of section 7.

================================ ==================== ====================
Check                            Run 18               Run 19
================================ ==================== ====================
core_clk insertion, SS / FF      438.8 / 303.4 ps     440.2 / 333.3 ps
core_clk skew, SS / FF           74.9 / 48.7 ps       97.1 / 99.6 ps
mac_clk / dma_clk skew, SS       12.8 / 14.9 ps       15.2 / 25.0 ps
SRAM pins off lead, SS / FF      29 / 27 of 35        11 / 9 of 35
Hold-fix area                    5.84%                4.29%
SLVT share                       16.0%                26.5%
Utilization at the floorplan     63.4%                63.9%
Scan shift, 16 chains            pass                 pass
Control outputs after reset      pass                 pass
================================ ==================== ====================

The SRAM leads are nearer the schedule than in any run before, and the
insertion and skew are worse than in run 18 and run 15, from the hold
registers of descriptor bank 3 (section 3) and, at the early end, the
ingress tail registers at 343.1 ps. The flow's own extraction gave the
same figures within 2 ps (440.0 ps, 98.7 ps, 10 and 8 pins).

6. Bench and Proofs
-------------------

The bench's fifteen runs pass at eight and four bank pairs. Three new runs
fail on the RTL before the mends at both sizes: test=rewind_race
(``QP 40 sends PSN 00000b after 000004``, 16 errors), test=pending_ring
(none of the eight resends taken in 20,000 cycles) and test=ring_retire
(1,029 of 1,032 packets taken). The sign-off command's twelve entries run
the fifteen, three of them two scenarios each (tb/README.rst). ``make
equiv`` proved run 19's routed netlist equal to the RTL (33 s).

7. Sign-off
-----------

The sign-off command ran in full on run 19 (``signoff run signoff/rpb.toml
-j 10 --record`` on commit e6c3ef4, 84 minutes on this machine), with the
own checks and the equivalence proof beside it. The table gives the worst
slack of each mode and corner from its timing reports.

====== ====== ============== ============
Mode   Corner Setup WNS      Hold WNS
====== ====== ============== ============
func   SS     -0.9 ps        +20.2 ps
func   TT     +108.4 ps      +13.1 ps
func   FF     +157.3 ps      +7.7 ps
shift  SS     +544.1 ps      +20.2 ps
shift  TT     +564.2 ps      +13.1 ps
shift  FF     +574.9 ps      +7.7 ps
====== ====== ============== ============

The run gives SIGNOFF FAIL, with three checks failing::

    FAIL  slack        35 of 36 items passed, 2098 s
            fail setup/func/SS: -0.000882 ns (at least 0),
            u_ack_nak.cursor[2]$_DFFE_PP_/QN to u_ack_nak.una_walked[21]$_DFFE_PP_/D;
            1 of 68504 endpoints miss
    FAIL  ir           0 of 2 items passed, 2193 s
            fail drop/VDD: 3.3957 % (at most 3), 23.8 mV at
            u_egress_fifo_g_slice_1__u_ram_u_macro_wclk_tap_drive (135.972, 86.67)
            fail drop/VSS: 3.5296 % (at most 3), 24.7 mV at clkbuf_leaf_7__036395_
    FAIL  clocks       13 of 16 items passed, 4200 s
            fail port_skew/func/SS/core_clk: 0.07164 ns (at most 0.03546),
            u_desc_table.g_bank[3].hold_data_inverted[54]$_DFF_P_/CLK at 0.4269,
            mean 0.3552; 2 of 1034 port registers over
    SIGNOFF FAIL rpb (not signed off): 27 passed; failed: ir, slack, clocks;
    not applicable: frozen, antenna, levels, record

Design, bench (the twelve entries, 44 s in all), coverage, mutants,
equivalence, crossings, DRC, LVS, electrical and routing pass. The mutant
draw catches 27 of 30 over all modules and 18 of 20 in control logic,
with the survivors 2, 3, 10, 97 and 101 of run 17's draw. The drop's worst
points are the tap drivers that stand beside one core_clk tree node,
``clkbuf_leaf_7__036395_``, which carries six taps (store pairs 3 and 4
and the write clocks of egress FIFO slices 1 and 4): the six-tap limit
brought them together, where run 18 had two a node and 1.63% and 2.16%.
The port skew comes from the hold registers of descriptor bank 3, the
latest core_clk sinks, two of which are port registers. The three failures
and the own misses stand in signoff/pending.

8. Not Run or Not Shown
-----------------------

* Two trials from the clock-tree stage on run 19's placement were stopped
  in the routed repair after the sign-off run, so neither has routed or
  sign-off figures: four taps on a core_clk net, whose repair stood at
  -35.1 ps before its useful-skew step and took that step's only round
  back, and the builder's option to copy clock gates, which built the
  same tree as run 19 (the same latencies, -6.9 ps at the tree stage), so
  the gate of descriptor bank 3 was not copied.
* IR drop was not measured on any layout with fewer taps on a node than
  six since run 18.
* ``make signoff`` from a clean checkout was not run on this state.
