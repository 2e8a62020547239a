Run 11: Request Number with a Registered Retire
================================================

1. Run
------

Run 10 showed that the ACK/NAK retire walk met the period in run 9 only
by the placement's luck: with the refetch request number added elsewhere,
the walk's decision missed by 73.7 ps on its fan-out to the 256 QP
progress flags. Run 11 takes the request number (commit a7624be) with
one more RTL change (commit b672f8b). The retire that sets a QP's
progress flag is registered first, and the flags are set a cycle later
from that register. A visit of the timeout scan reads the registered
retire of its own QP as progress, and its clear also drops the registered
set, so the flags that the scan reads are the same in every cycle as
before. Every bench run passed in Verilator with the change.

The flow is that of run 9 with one change found at the end of this run.
The first routed repair ended 0.3 ps short of setup (2 endpoints of the
ACK/NAK job count), and its second round was undone for a loss of 0.1 ps
in total slack. The repair now aims 2 ps past zero and takes any gain
(commit e0ec79a). Only the repair stage ran again, and its third round
closed setup.

2. Result
---------

The table compares the flow's figures with run 9, at SS with scan flops,
clock gates, derates and uncertainty in. Hold is the worst over both modes
at SS and FF.

================================= ============= =============
Figure                            Run 9         Run 11
================================= ============= =============
Synthesized cells                 105,980       105,939
Registers                         31,701        31,806
Placed WNS                        -8.1 ps       -65.9 ps
Placed TNS                        -0.008 ns     -0.78 ns
Placed failing endpoints          1             16
Placed cells                      126,214       126,652
Placed cell area                  21,585 um2    21,580 um2
SLVT share, placed                20.6%         16.7%
WNS after the tree's repair       -13.9 ps      -15.4 ps
Global route WNS                  -27.9 ps      -23.2 ps
Global route overflow             0 short       0 short
Router markers                    0             0
Routed repair, setup WNS          +0.6 ps       +0.5 ps
Routed repair, hold WNS           +13.0 ps      +14.7 ps
Hold buffers, tree and repair     13,192        13,983
Routed equivalence with the RTL   proved 64 s   proved 79 s
================================= ============= =============

The placed miss is the walk's own loop now (the cursor through the
descriptor selections back to the cursor, 16 endpoints), which the tree's
and the routed repairs closed. Run 10's 259 endpoints on the progress
flags are gone. The placed figure misses the target of -35 ps, so the
walk stays the block's weakest path.

The routed check of the test command passed: no unconstrained endpoint,
no unmatched constraint, 28 legal macros, every supply pin on its net, no
unrouted net, no router marker, and no negative slack in either mode.

3. Sign-off
-----------

The sign-off command ran in full on run 11 (``signoff run signoff/rpb.toml
-j 6 --record``). The table gives the worst slack of each mode and corner
from its timing reports.

====== ====== ============== ============
Mode   Corner Setup (ps)     Hold (ps)
====== ====== ============== ============
func   SS     -5.2           +44.8
func   TT     +99.5          +29.3
func   FF     +146.8         +15.6
shift  SS     +340.8         +29.0
shift  TT     +415.2         +25.8
shift  FF     +456.1         +15.6
====== ====== ============== ============

Setup at SS in func misses on nine endpoints, all input paths of the ACK
port into the skid register, by 22.3 ps in all.

::

    fail setup/func/SS: -0.005244 ns (at least 0), ack_data[12] to u_ack_nak.ack_skid[12]$_DFFE_PP_/D;
         9 of 68274 endpoints miss, by 0.02233 ns in all

The flow's routed repair read +6.3 ps on the worst of these paths. Both
count the input budget from the mean clock arrival at the port registers,
which the flow's extraction puts at 400.5 ps and the sign-off command's at
411.8 ps, so the sign-off command leaves 11 ps less for the path. Each path
also carries five hold buffers, which the 0 ps minimum input delay needs at
FF. The miss stands in signoff/pending. Repairing these paths on the
sign-off command's parasitics, or with a setup margin on the port paths
for the difference in the port reference, is the next step.

The clocks, sdc, constrained and exceptions checks ended in an error. They
share one timing audit of each mode at SS, and the audit of func had not
finished after its 120-minute limit, because the test command's dry run
and the project's own checks ran beside it. Run 9's full run passed all
four alone with the same constraints, and the early run on run 11's
placement passed sdc, constrained and exceptions. They stand in
signoff/pending until a run on their own judges them.

The routing check passed 6 of 6 items. In two tiles (17 and 21) the
router's checker first reported markers (69 in tile 17, most of them
end-of-line keep-outs), which the check cleared by smaller windows, as it
does for markers at a tile's edge. The verdict is SIGNOFF FAIL, with 23
checks passed and slack, clocks, sdc, constrained and exceptions failed.
The run wrote runs/signoff.csv.

The die is 355.27 x 222.48 um (79,040 um2), against the outline of
354.78 x 222.48 um frozen at fb3fa90, because the floorplan sizes the core
from the synthesized cell area, which the two RTL changes moved.

Every other check passed: structure (the request number is no longer
constant), crossings, equivalence, RTL, gate-level simulation, placement,
macros, grid, power, IR drop (VDD 1.63%, VSS 2.26%), DRC on the judged
rules of the sampled windows, LVS, corners, parasitics and the electrical
limits.

4. Own Checks
-------------

``make signoff-scripts`` ran on run 11 with the parasitics of the full
run. The table gives its figures against run 9.

=============== ======================================= =====================
Check           Run 11                                  Run 9
=============== ======================================= =====================
clock_insertion 411.6 ps at SS (open), 290.1 ps at FF   395.9 / 277.7 ps
clock_skew      core 45.3 / 43.0, mac 7.2 / 8.4,        40.4 / 30.6, 8.5 /
                dma 4.5 / 2.9 ps at SS / FF             9.6, 22.4 / 18.0 ps
sram_offsets    14 of 35 miss at SS, 11 at FF (open)    19 and 14
hold_fix_area   6.06% (18,599 hold buffers)             5.72% (17,558)
slvt_share      23.5%                                   25.5%
utilization     63.2% at the floorplan, 71.3% routed    63.2%, 71.3%
scan_shift      16 chains shift 256 bits through        pass
reset_unknowns  every control output known              pass
=============== ======================================= =====================

The test command ran from a clean clone of commit 6da2918, with the
sign-off command running beside it, and passed in 1,867 s. Its flow
rebuilt run 11's routed DEF byte for byte, with 28 of 30 and 18 of 20
control mutants caught, coverage of 99.2% of lines and 98.1% of branches,
and the routed netlist proved equal to the RTL in 71 s.
