Run 8: Rebuilt Power Grid
=========================

1. Run
------

Run 8 takes the RTL of run 7 with the power grid of commit 3175806 to GDS
(``make gds THREADS=4``). The grid of runs 5 to 7 joined M5 to the M8 mesh
by stacked vias, whose M6 and M7 pads took the 1.6 um width of the M8
straps and broke rules M6.W.2 and V7.M7.EN.1, and its SRAM grid joined M4
to M5 only, so no via above M5 stood over any macro. The new grid has
0.544 um M7 straps at 10.8 um, an M8 and M9 mesh of 1.6 um straps every
5.2 um, each layer joined to the next one up, and two macro grids: narrow
M6 straps (0.16 um at 10.8 um) over the store and descriptor macros, which
take about 4% of M6 over the staging row where the cut straps of the old
grid took 13%, and M6 and M7 at 5.4 um over the narrow QP-table, page-link
and egress FIFO macros. The bump array of signoff/power.toml now covers
the whole die (45 VDD and 40 VSS bumps).

2. Results
----------

The table gives the flow's figures of each stage at SS, hold over SS and FF.

=========================== ========== ========== ===========================
Stage                       WNS (ps)   TNS (ns)   Other
=========================== ========== ========== ===========================
Synthesis                                         105,980 cells (as run 7)
Detailed placement          -313.8     -50.2      862 failing endpoints,
                                                  SLVT 15.5%, 122,009 cells
Clock trees                                       timer spread 97.1, 64.2 and
                                                  50.0 ps (core, mac, dma)
Global route                -46.9      -14        hold +10.2 ps; 0.5% of the
                                                  die above capacity
Detailed route                                    0 router markers after one
                                                  call
Repair on extracted wires   -2.3       -0.01      hold +14.6 ps
=========================== ========== ========== ===========================

The placed figure moves with placement noise, as between runs 6 and 7 (the
walker's cursor loop is again the worst group, -313.8 ps). From global
route on, setup is better than in run 7 by 35 ps at global route and
71.5 ps after the repair.

The sign-off command's IR step on run 8 read a static drop of 3.86% on VDD
(27 mV, against 30.9% in run 6), with a mean of 4.9 mV (0.7%). The worst
points are the QP-table bank 0 (27.0 mV) and egress FIFO slices 4 and 3
(25.7 and 24.1 mV); the store macros reach 11.8 mV and standard cells
15.7 mV. The rest of the drop lies in the M5 straps and V5 arrays over the
narrow macros. That run was stopped before VSS.

The two DRC rules were counted with the kit's deck, cut down to the rules
from M5 up, on 36 windows of 10 um along the staging row and the band at
y = 88 to 98 um, where run 6 had its markers: 0 of M6.W.2 (32 before) and
0 of V7.M7.EN.1 (4 before). The sign-off command's DRC was not run on run 8.

3. Not run
----------

The sign-off command's slack, electrical and DRC checks and the own checks
of ``make signoff-scripts`` were not run on run 8. ``make equiv
LAST_STAGE=10_eco`` proved run 8's routed netlist equal to the RTL (81 s
on 4 threads). The timing and clock figures of the README are those
of run 7, whose grid differs.

A second run of ``signoff run --only ir,routing`` on run 8 was started at
08:31 and stopped at landing, 40 minutes later, with its routing check at
its second tile and its IR step not begun, so VSS drop and the routing
check have no verdict on run 8.

4. Later Checks
---------------

In the next session the sign-off command was started in full on run 8
(``signoff run signoff/rpb.toml -j 4 --record``) and stopped after 60
minutes to give the machine to run 9, which changed the flow. The checks
that had ended by then are listed below. None of the timing, electrical,
IR, DRC or LVS checks had ended.

============ ======== =========================================================
Check        Verdict  Finding
============ ======== =========================================================
lock         PASS     2 of 2
size         PASS     2 of 2
structure    OPEN     ``rf_data[127:112]`` constant, listed (refetch_number)
design       PASS     14 of 14
bench        PASS     15 of 15
coverage     PASS     3 of 3
grid         PASS     7 of 7
equiv        PASS     6 of 6
placement    PASS     4 of 4
rtl          PASS     6 of 6
power        PASS     5 of 5
gatesim      PASS     18 of 18
============ ======== =========================================================

``make signoff-scripts`` then ran on run 8 with that run's extracted
parasitics. The table gives its figures.

=============== =========================================== ===============
Check           Figure                                      Verdict
=============== =========================================== ===============
clock_insertion 408.9 ps at SS, 298.9 ps at FF (380 ps)     open at SS
clock_skew      core 55.1 / 56.4 ps, mac 25.2 / 22.5 ps,    pass
                dma 11.7 / 12.4 ps at SS / FF (60 ps)
sram_offsets    25 of 35 pins miss at SS, 24 of 35 at FF    open
hold_fix_area   5.82% (17,645 hold buffers, 7%)             pass
slvt_share      15.4% (32%)                                 pass
utilization     63.2% at the floorplan, 70.9% routed        pass
scan_shift      16 chains shift 256 bits through            pass
reset_unknowns  every control output known                  pass
=============== =========================================== ===============
