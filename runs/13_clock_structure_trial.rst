Trial: Planned core_clk Structure
=================================

1. Run
------

The trial takes run 11's placed database (``6_detail_place.odb``, RTL of
b672f8b) through a clock-tree stage with a planned structure and on through
the repair on extracted wires, each stage script run on its own with 4
threads into a separate build folder. Its scripts were not taken into the
flow, for the reasons of section 5. It tries a planned core_clk structure in
place of the builder's tree, built from run 9's breakdown of the latest
sinks. The flow's own extraction (the rules of the routed report) gives the
routed figures. The sign-off command did not run.

The structure has four parts.

* Clock mux. Synthesis built each clock mux as an OA222 with a consensus
  term, 45 ps at SS. Since ``scan_mode`` is set before the clocks start, the
  mux is rebuilt as one AO22 (23 ps).
* Gate copies. Every clock gate whose registers lie in more than one region,
  or more than 24 registers or 30 um apart, gets copies on the same enable
  and test enable (1,175 copies of the ICGx4 cell). Each copy drives its
  registers itself, so the builder sees its delay and puts it one level
  above the flops.
* Trunk and taps. The core is cut into 5 by 3 regions, 14 of which hold sinks. Each
  region's flops and gates hang on one tap at their centroid. A trunk of
  BUFx24 buffers runs from the mux to the taps on M6 and M7 with double width
  and spacing, split in halves and entered at the nearest corner of each
  half, with repeaters every 200 um.
* Region balance. The builder grows each region's tree below its tap, and
  the tap is then taken out behind the builder's root. Regions whose
  registers arrive early on average take BUFx4 delay buffers ahead of their
  root until they agree with the latest region within half a step.

2. Results
----------

The table compares the latest core_clk sink and its path at SS, nominal, on
the flow's extraction of the routed database. Run 11's path runs through
the builder's tree, the trial's through the trunk, the pads of region 4_2 and
its tree.

============================= ======================== ========================
Part of the latest path (SS)  Run 11                   Trial
============================= ======================== ========================
Port buffer and wire          21.4 ps                  21.1 ps
Clock mux                     44.2 ps (OA222)          23.0 ps (AO22)
Trunk buffers                 none                     3, 104.4 ps
Trunk wire                    none                     105.3 ps
Delay buffers                 none                     2, 59.0 ps
Tree buffers                  8, 222.8 ps              3, 69.0 ps
Tree wire                     87.8 ps                  5.5 ps
Clock gate                    34.6 ps                  21.8 ps
Latest sink                   410.8 ps                 409.1 ps
============================= ======================== ========================

The next table gives the clock figures of ``make check-clock-tree`` and
``make check-cell-area`` on both routed databases, with the flow's
extraction for run 11 too, and the trial at the two earlier stages.

================================= ============ ============ ============ ============
Figure                            Run 11       Trial tree   Trial GRT    Trial routed
================================= ============ ============ ============ ============
core_clk latest, SS               410.8 ps     357.5 ps     393.1 ps     409.1 ps
core_clk mean, SS                 392.6 ps     343.9 ps                  381.4 ps
core_clk latest, FF               287.6 ps                  276.7 ps     300.6 ps
core_clk skew, SS / FF            44.9 / 41.2  32.3 / -     50.9 / 48.0  60.2 / 61.7
mac_clk skew, SS / FF             6.8 / 8.0                              5.9 / 5.0
dma_clk skew, SS / FF             5.8 / 2.8                              8.2 / 4.3
SRAM pins missing lead, SS / FF   14 / 11                                14 / 4
Hold buffers, area share          6.06%                                  2.70%
Routed setup WNS                  +0.5 ps                                -9.2 ps
Routed hold WNS                   +14.7 ps                               +12.8 ps
================================= ============ ============ ============ ============

The tree column is the clock-tree stage's own estimate right after the
regions were balanced, and GRT the global-route estimate. Neither mode sets
a clock-path slew limit, and the worst tree pin reads 163.0 ps at SS in
both runs (an SRAM tap buffer).

3. Diagnosis
------------

The structure took 36 ps off the mux and most of the tree's buffer levels,
and the gate copies ended the long gated branches. The routed latest sink
moved only 1.7 ps, because the trunk's wire came out at 105 ps on three
segments, far above the stage's estimate. The start buffer drives one net to
three branches and two regions, since the halves nearest the mux are
entered within the branch spacing and so share its net. Routed, that net
alone takes 63.7 ps of wire at both corners. The wire does not scale with
the corner, so FF is 13 ps later than in run 11 and the skew check fails
by 0.2 ps at SS and 1.7 ps at FF.

The region balance also judged on the stage's estimate. Region 4_2 (the
northeast store channels) got two delay buffers there, and it holds the
latest routed sink. A balance judged on global-route or extracted wires
would have left them out.

4. Next Attempt
---------------

* Give each trunk buffer at most two long loads, so that no net carries
  more than one branch, and judge the repeater spacing on the extraction.
* Balance the regions after global routing, on its estimate, or in the
  repair on extracted wires.
* Compare the double-width rule with double spacing alone on the trunk,
  which was not measured here.

5. Not Checked
--------------

The equivalence check of the routed netlist against the RTL (the job of
``make equiv``, run by hand on a copy in which a repair buffer's direct
drive of ``scan_out[1]`` is renamed) ended without an answer after its
600 s budget: 1,516 registers have no partner, 1,175 of them the latches of
the gate copies, and 54,479 points were left undecided. Run 11's proof took 79 s.
The structure must not land until the gate copies are proved.

The sign-off command, the SRAM lead schedule against the new arrivals, and
the routed-report and routed checks of the test command were not run on
the trial. The routed repair left setup 9.2 ps short on its own figures.
