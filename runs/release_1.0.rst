Release 1.0: ``make signoff`` from a Clean Checkout
===================================================

1. Run
------

Commit 95e15dc, whose RTL, constraints, flow and sign-off configuration
are those of run 15 (runs/15_capped_skew.rst), was cloned into an empty
folder outside the working tree, with ``build/`` linked to an empty folder
of its own, and ``make signoff`` was started there at 10:29:53. Nothing
else ran on the machine for the length of the run, apart from the sign-off
command's lock check in the working tree (``--only lock``, 0 s), for the
reason given in section 3. The flow ran at 8 threads, as it always does,
and the sign-off command at its default core count.

2. Flow
-------

The table gives each stage's end, read from the stage's log, and its
length.

========================== ========== ========
Stage                      Ended      Length
========================== ========== ========
Synthesis                  10:30:48   0.9 min
Floorplan to scan stitch   10:32:10   1.4 min
Detailed placement         10:36:59   4.8 min
Clock tree                 10:47:54   10.9 min
Global route               10:50:00   2.1 min
Detailed route             10:51:01   1.0 min
Repair on extracted wires  11:00:36   9.6 min
GDS                        11:01:27   0.9 min
Hand-off views             11:05:24   4.0 min
========================== ========== ========

The clean build repeats run 15 exactly. The DEF of every stage, from the
floorplan to the repair on extracted wires, and each stage's netlist are
byte for byte those of run 15's build in the working tree. Of the
hand-off views, the LEF abstract, both timing models, both SDCs, the
netlist and the SPEF are equal to run 15's, and the committed LEF and
timing models equal the built ones (the sign-off command's rebuilt check,
3 of 3). The GDS differs from run 15's only in the date stamps of its
library and structure headers (1,794 bytes of 284,455,022). The flow's
last report is that of run 15: setup +2.6 ps and hold +10.2 ps over both
modes and corners, with 34 useful-skew buffers in two rounds.

3. Sign-off
-----------

The sign-off command ran in full from ``make signoff`` (``signoff run
signoff/rpb.toml``, from 11:05 to 14:34, 3 hours 28 minutes), and gave
SIGNOFF PASS with the worst slack of each mode and corner equal to run
15's. The timing audits of the clocks, sdc, constrained and exceptions
checks started at about 12:19 and ended at 14:07, the func audit being the
longer. Its figures line is identical to that of run 15's recorded run.

::

    PASS  design       14 of 14 items passed, 195 s
    PASS  bench        16 of 16 items passed, 183 s
    PASS  mutants      2 of 2 items passed, 615 s
    PASS  equiv        6 of 6 items passed, 631 s
    PASS  drc          3 of 3 items passed, 2036 s
    PASS  lvs          7 of 7 items passed, 3928 s
    PASS  electrical   13 of 13 items passed, 4434 s
    PASS  slack        36 of 36 items passed, 4451 s
    PASS  ir           2 of 2 items passed, 4518 s
    PASS  clocks       16 of 16 items passed, 10929 s
    PASS  sdc          23 of 23 items passed, 10930 s
    PASS  routing      6 of 6 items passed, 12247 s
    PASS  faults       3 of 3 items passed, 246 s
    SIGNOFF PASS rpb: 30 passed; not applicable: lock, frozen, antenna, levels

====== ====== ============== ============
Mode   Corner Setup WNS      Hold WNS
====== ====== ============== ============
func   SS     +6.5 ps        +36.0 ps
func   TT     +110.6 ps      +21.9 ps
func   FF     +159.3 ps      +10.1 ps
shift  SS     +373.6 ps      +30.8 ps
shift  TT     +437.7 ps      +21.9 ps
shift  FF     +472.1 ps      +10.1 ps
====== ====== ============== ============

The lock check reads N/A in the clean checkout, because the checkout
stands outside the working tree, where the sign-off command finds no
reference copy of the limits to compare. It was run on its own in the working tree during the run
(``signoff run signoff/rpb.toml --only lock``), where it passes 2 of 2
items, as in run 15. The mutant draw is run 15's, with survivors 3, 10, 98
and 99 (runs/mutant_survivors.rst, section 6).

4. Own Checks
-------------

``make signoff-scripts`` followed at 14:34 and ended at 14:36 with "no
unlisted target missed". Every figure equals run 15's: core_clk insertion
415.0 ps at SS (OPEN, listed) and 280.8 ps at FF, core_clk skew 61.5 ps at
SS (OPEN, listed) and 45.2 ps at FF, mac_clk and dma_clk skew 20.8 and
10.3 ps at SS, 13 of 35 SRAM clock pins off their lead at SS and 14 at FF
(OPEN, listed), hold-fix area 6.50% (19,855 buffers), SLVT share 16.4%,
utilization 63.2% at the floorplan, scan shift through the 16 chains and
the control outputs known after every reset.

5. Against the README
---------------------

The verdict and every figure of the README's table that these runs make
equal the clean run's. ``make signoff`` took 246.6 minutes in all. Since
three own checks stand open in signoff/pending, the sign-off command's
release bars (``--release``) were not run, and release 1.0 is not signed
off: the sign-off command passes, but three targets of the specification
are missed.
