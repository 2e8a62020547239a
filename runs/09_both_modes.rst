Run 9: Both Modes in the Routed Repair
======================================

1. Run
------

Run 9 takes the frozen RTL (commit fb3fa90, as runs 7 and 8) through the
flow of commit 6d0e290 to GDS (``make place gds``, 8 threads). Four changes
against run 8 follow from its reports.

* Placement. The placed setup repair judged the cursor loop's 300 ps miss
  out of reach at the stock area price and stopped early. At a price of 10%
  of cell area for 1% of the period, and with the ends within reach closed
  too, it came within 8.1 ps, for 1.4% more cell area.
* Scan clock branches. In shift, scan_clk reaches the three register trees
  through their clock muxes, and the core_clk tree is about 100 ps longer
  than the other two. The paths between the domains then missed hold in
  shift by up to 59 ps (run 8 read with the sign-off command's parasitics),
  which the functional repair never sees. The clock tree step now delays
  the scan_clk branches into the mac_clk and dma_clk trees (3 and 5
  buffers), until their scan_clk arrivals lie within 9 ps of the core_clk
  tree's at SS.
* Routed repair in both modes. The repair on extracted wires loads func
  and shift, each at SS and FF, and repairs them together. A repair in
  shift alone, tried on run 8, closed shift hold with 2,384 buffers but
  cost functional setup 31 ps (-33.1 ps, TNS -2.7 ns).
* Power grid. The narrow macros (QP table, page links, egress FIFO) take
  M5 straps of their own at 2.16 um, where the core's straps at 5.4 um met
  their M4 supply pins once or twice for each net.

2. Results
----------

The table gives the flow's figures of each stage at SS, hold over SS and FF
and, after the routed repair, over both modes.

=========================== ========== ========== ===========================
Stage                       WNS (ps)   TNS (ns)   Other
=========================== ========== ========== ===========================
Synthesis                                         105,980 cells (as run 8)
Detailed placement          -8.1       -0.008     1 failing endpoint (the
                                                  cursor loop), SLVT 20.6%,
                                                  126,214 cells
Clock trees                                       timer spread 92.4, 52.0 and
                                                  55.6 ps (core, mac, dma)
Global route                -27.9      -1.9       hold +11.0 ps; 0.6% of the
                                                  die above capacity
Detailed route                                    0 router markers after one
                                                  call
Repair on extracted wires   +0.6       0          hold +13.0 ps in both modes
=========================== ========== ========== ===========================

Before the routed repair the shift mode missed hold by 50.2 ps, at the
refetch FIFO's read pointer into its synchronizer, and by about 20 ps at
``rf_data`` in shift, whose registers lie on the dma_clk tree ahead of
scan_clk's mean. The repair added 4,915 hold buffers (4,399 in run 8's
functional repair alone). ``make equiv LAST_STAGE=10_eco`` proved the
routed netlist equal to the RTL in 64 s, and ``make equiv`` the placed one
in 87 s.

3. Sign-off
-----------

``signoff run signoff/rpb.toml -j 4 --record`` ran on run 9 from 10:55,
with nothing else heavy on the machine, in both modes at the three
corners. A first start at 10:31 was stopped after its crossings check
failed on names that the clock-gated refetch FIFO of commit aee20db had
changed (the FIFO words now stand in ``g_entry[*].value``, and the raw
``dma_rst_n`` reaches the offer and the output gate's enable). The entries
of signoff/rpb.toml were renamed (commit b60a22b, crossings 7 of 7) and the
run started again. The checks are listed below in the order in which they
ended.

============ ======== =========================================================
Check        Verdict  Finding
============ ======== =========================================================
lock         PASS     2 of 2
design       PASS     14 of 14
size         PASS     2 of 2
structure    OPEN     ``rf_data[127:112]`` constant, listed (refetch_number)
crossings    PASS     7 of 7
bench        PASS     15 of 15
equiv        PASS     6 of 6
coverage     PASS     3 of 3; 99.2% of lines, 98.1% of branches
rtl          PASS     6 of 6
gatesim      PASS     18 of 18
lvs          PASS     7 of 7
placement    PASS     4 of 4
grid         PASS     7 of 7
electrical   FAIL     13 of 14; no pin over a limit, and the only miss is the
                      pending row of run 7's failure, under which nothing fails
parasitics   PASS     3 of 3
slack        FAIL     36 of 39; every setup, hold, recovery, removal and
                      output check is met, and the three misses are the
                      pending rows of run 7's failures, under which nothing
                      fails
corners      PASS     11 of 11
power        PASS     5 of 5
drc          FAIL     3 of 5; no marker of a judged rule in the 166 sampled
                      windows, and the two misses are the pending rows of
                      run 6's M6.W.2 and V7.M7.EN.1 markers
mutants      PASS     2 of 2; 28 of 30 and 17 of 20 control mutants caught
ir           OPEN     VDD 2.44% (17.1 mV), VSS 3.53% (24.7 mV at egress FIFO
                      slice 4) against 3%, listed
macros       PASS     19 of 19
exceptions   PASS     3 of 3
constrained  PASS     19 of 19
clocks       PASS     16 of 16, port registers within their window of the
                      clock's mean
sdc          PASS     23 of 23
routing      PASS     6 of 6
goals        PASS     2 of 2
levels       N/A      no hardened block
faults       N/A      no fault is listed in the configuration
record       N/A      the run wrote runs/signoff.csv, so nothing was compared
============ ======== =========================================================

The verdict was ``SIGNOFF FAIL rpb (not signed off): 23 passed; failed:
drc, slack, electrical; open: structure, ir``.

The worst slack of each mode and corner is given in the table below, in ps.

====== ====== ========== ========
Mode   Corner Setup      Hold
====== ====== ========== ========
func   SS     +3.4       +40.4
func   TT     +100.1     +24.4
func   FF     +153.8     +14.1
shift  SS     +372.0     +37.7
shift  TT     +440.5     +24.1
shift  FF     +474.0     +14.1
====== ====== ========== ========

The worst setup path at SS runs from the input ``ack_valid`` into the
ACK skid register (+3.4 ps). The sign-off reading agrees with the flow's
own (+0.6 ps) within 3 ps, where run 7's was 440 ps worse. Slew is at most
274.8 ps against 320 ps (``load_slew134052/A``, shift at SS). The run took
3 h 20 min and 17.5 GB at most, and wrote its figures to runs/signoff.csv.

The six stale rows (three of slack and one of electrical from run 7, and
two DRC rules from run 6) were removed from signoff/pending after the run.
``signoff run signoff/rpb.toml -j 4 --only slack,electrical`` then ran
on run 9 without those rows (46 minutes): slack passed 36 of 36 and
electrical 13 of 13, with the same worst setup (+3.4 ps) and hold
(+14.1 ps). DRC was not run again without its rows, since it takes about
1.5 hours.

4. Own Checks
-------------

``make signoff-scripts`` ran on run 9 with the parasitics of the full run.
The table gives its figures.

=============== =========================================== ===============
Check           Figure                                      Verdict
=============== =========================================== ===============
clock_insertion 395.9 ps at SS, 277.7 ps at FF (380 ps)     open at SS
clock_skew      core 40.4 / 30.6 ps, mac 8.5 / 9.6 ps,      pass
                dma 22.4 / 18.0 ps at SS / FF (60 ps)
sram_offsets    19 of 35 pins miss at SS, 14 of 35 at FF    open
hold_fix_area   5.72% (17,558 hold buffers, 7%)             pass
slvt_share      25.5% (32%)                                 pass
utilization     63.2% at the floorplan, 71.3% routed        pass
scan_shift      16 chains shift 256 bits through            pass
reset_unknowns  every control output known                  pass
=============== =========================================== ===============

Six settings of the tree builder were tried on run 9's placement to bring
the insertion under 380 ps: a buffer distance of 150 um, clusters of 32
sinks, the double-spacing rule on every level, clock gate copies, and skew
limits of 55 and 60 ps. The builder's estimate stayed between 388.2 and
401.9 ps (388.2 ps as built), so none was taken into the flow.

The test command ran from a clean clone of commit 0b686a1 and passed in
1,077 s, with 28 of 30 and 17 of 20 control mutants caught and coverage of
99.2% of lines and 98.1% of branches.

5. IR Drop with Bump Pads
-------------------------

The full run fed each rail at one point a bump, on the M9 strap nearest
the bump, and read 3.53% on VSS at the east egress FIFO stacks. A bump
lands on a pad much wider than one 1.6 um strap, and the M9 mesh has a
sheet resistance of about 1.3 ohm a square for each net, so the spread
from a single point overstates the drop. ``scripts/power_sources.py`` now
takes each bump as a 16 um square pad that feeds the three M9 straps of
its net under it, at five points along each across the pad's height. The
bump grid and the macro powers are unchanged. The check was run again on
run 9 (``signoff run signoff/rpb.toml --only ir -j 4``, 48 minutes).

The table compares the two runs.

======== ================ ================= ===============================
Rail     One point a bump 16 um pads        Worst point (pads)
======== ================ ================= ===============================
VDD      2.44%            1.65% (11.6 mV)   QP table bank 1 tap, 122.7, 70.5
VSS      3.53% (24.7 mV)  2.16% (15.1 mV)   egress FIFO slice 3, 348.4, 117.6
======== ================ ================= ===============================

The ir check passed both items, and failed only because the pending row of
the VSS drop had nothing left under it. The row is removed.

6. Test Command Through Routing
-------------------------------

The test command now takes the flow through the clock trees, routing and
the repair on extracted wires, and checks the routed design
(``make check-routed``): no constraint that matches nothing, no
unconstrained endpoint in either mode, 28 macros legally placed, every
supply pin on its net and both supply nets in one piece, no unrouted net,
no marker of the router's rule check, and no negative setup or hold slack
in either mode at either corner unless signoff/pending lists it. The
routed netlist is then proved equal to the RTL. Each rule is seen to fail
on a bad summary or log under tests/cases.

From a clean clone of commit 56b20ca, with a sign-off check running beside
it, the test command passed in 1,730 s. Its flow rebuilt run 9's routed
DEF byte for byte. The stages after detailed placement took 19 minutes,
the routed report one, and the proof 83 s. The routed check read the
figures below.

=========== ============ =========== ============ ==========
Scene       Setup WNS    Hold WNS    Markers      Unrouted
=========== ============ =========== ============ ==========
func SS     +0.6 ps      +44.6 ps    0            0
func FF     +154.1 ps    +14.1 ps
shift SS    +393.2 ps    +34.4 ps
shift FF    +490.8 ps    +13.0 ps
=========== ============ =========== ============ ==========

7. A Planned core_clk Trunk
---------------------------

The insertion of run 9 was measured pin by pin on its routed database with
the sign-off parasitics at SS. The port buffer and the clock mux take
58.7 ps, the tree 8.1 buffer levels on average (225.6 ps), 0.6 clock gates
(16.7 ps) and 82.7 ps of wire. The mean over the flops is 378.1 ps. The
latest sinks sit behind the 49 large clock gates (store pairs, store read
groups, ingress skid, descriptor banks), whose branches run 209 to 265 um
at slews of 69 to 87 ps.

The trunk of the plan was then built on run 9's placement: three BUFx24
SLVT buffers in a line from the clock mux to the flops' centroid, about
240 um, with double width and spacing on M6 and M7 for its two long nets,
and the tree builder's tree grown from its end. The flow's estimates
favoured it, but its own extraction after routing did not, as the table
shows. The trunk was not taken into the flow.

====================================== ============= =============
Figure at SS (routed, flow extraction) Run 9 tree    With trunk
====================================== ============= =============
core_clk insertion, latest sink        392.4 ps      409.3 ps
core_clk insertion, mean               375.6 ps      373.7 ps
core_clk skew                          40.1 ps       49.7 ps
SRAM pins missing their lead           19            17
Setup WNS at global route              -27.9 ps      -7.3 ps
Routed repair, setup and hold          +0.6, +13.0   +0.5, +15.5
====================================== ============= =============

Plain leaves came about 7 ps earlier, but the branches behind the large
gates came 17 ps later, and the trunk's double-width wire still cost 13
and 16.5 ps on its two segments. Two other structures were tried at the
clock-tree stage and dropped: the builder given the list of tap nets,
which gave every gate a root buffer of its own and 269 ps of skew, and
the large gates fed one level higher, which slowed the upper nets. The
cause of the insertion is the large gates' branches, so the next attempt
is copies of those gates by region or their feed from early nodes, as the
SRAMs are fed.

The same work found a likely cause of the SRAM lead misses. Right after
the tree is built, the timer of the clock-tree session reads the latest
flop at 372.0 ps, and the same database read again reads 400.3 ps. The
SRAM taps are chosen on the first figures.
