Run 14: Useful Skew on the Routed Walk
======================================

1. Run
------

Run 14 takes the RTL, placement, tree and routes of run 13 without the SRAM
lead stage (commit 1157ec4), so the repair on extracted wires starts from
the same detailed route, and adds a useful-skew step to that stage (commit
6685a39, with its settings in flow/eco.tcl). Where the repair ends short of
setup, the capture register of each failing path takes a delay buffer
(BUFx4) on its clock pin, shared by the registers of one leaf net, if the
paths that it launches keep 20 ps of setup slack at SS and the hold into
its D and SI pins keeps 19 ps at FF after the buffer. Each round places
only the new buffers, routes the touched nets incrementally and extracts
again. The repair then runs once more.

The walk's capture registers had room to spare. Of the 106 failing ends
after the first repair, 105 had over 20 ps of launch slack and 22 ps of
hold; the one refused is the cursor bit whose own launch paths fail.

2. Result
---------

The table follows the stage through its steps. The figures are the flow's,
at SS for setup and over both modes at SS and FF for hold.

================================== ============ ============ ========
Step                               Setup WNS    Setup TNS    Ends
================================== ============ ============ ========
Routed repair, first               -22.7 ps     -0.74 ns     106
Skew round 1 (30 buffers)          -19.3 ps                  54
Skew round 2 (27 buffers)          -12.1 ps                  11
Skew rounds 3 and 4 (2 and 2)      -12.1 ps                  6
Routed repair, second              +2.2 ps      0            0
================================== ============ ============ ========

The routed check of the test command passes: no unconstrained endpoint or
unmatched constraint, 28 legal macros, every supply pin on its net, no
unrouted net and no router marker, and setup and hold met in both modes at
both corners (hold +10.0 ps in shift at FF, +11.6 ps in func at FF). The
routed netlist proved equal to the RTL in 85 s. The die is the frozen
outline, 354.78 x 222.48 um.

The second repair brought setup from -12.1 ps to +2.2 ps, but its hold
pass padded every end under the 10 ps margin again after the skew rounds
had rerouted and extracted the design, and it inserted 4,546 hold buffers
(5,010 in the first). The hold buffers came to 24,368, 7.78% of the
standard-cell area against the 7% limit (6.49% after the first repair).
By path class, 76% of that area is on scan shift paths
(``make check-cell-area``).

================================= ============ ============
Hold buffers                      Run 13, no   Run 14
                                  lead stage
================================= ============ ============
Scan shift                        not split    18,906
Register to register              not split    2,577
Other (enables, mixed ends)       not split    2,214
Port outputs                      not split    670
SRAM inputs                       not split    1
All, share of cell area           19,822,      24,368,
                                  6.49%        7.78%
================================= ============ ============

The need was small. Measured on the full extraction after the skew
rounds, 14 ends were under 3 ps of hold (worst -2.4 ps at FF), against none
before them. Three trials from run 14's detailed route, each of the same
stage with one change to the second repair, found the cause:

===================================== ============ ============ ============
Second repair                         Hold buffers Setup WNS    Hold WNS
                                      added        (flow)       (flow)
===================================== ============ ============ ============
As in run 14 (hold margin 10 ps)      4,546        +2.2 ps      +10.0 ps
Hold margin 3 ps                      4,475        +2.4 ps      +10.4 ps
Setup only, then hold repair at 3 ps  4,471        +2.3 ps      +10.2 ps
Hold repair of missed ends only       56           +2.4 ps      +10.2 ps
===================================== ============ ============ ============

The margin is not the cause. Left to itself, the hold repair also pads
ends that meet the margin narrowly, and after the first repair thousands
of scan shift ends sit just above it. Asked to repair only the ends that
miss (``-hold_args {-hold_missed_only}`` of the routed repair), the second
pass added 56 buffers, and the hold buffers came to 6.51% of the cell area
with setup and hold met. That change is the fix for the next run.

3. Sign-off
-----------

The sign-off command ran in full on run 14 with nothing beside it but
low-priority trials (``signoff run signoff/rpb.toml -j 8 --record``,
started at 00:50). The table gives the worst slack of each mode and
corner from its timing reports.

====== ====== ============== ============
Mode   Corner Setup WNS      Hold WNS
====== ====== ============== ============
func   SS     +6.2 ps        +35.0 ps
func   TT     +109.8 ps      +25.6 ps
func   FF     +159.3 ps      +14.9 ps
shift  SS     +373.7 ps      +28.6 ps
shift  TT     +437.8 ps      +22.2 ps
shift  FF     +472.2 ps      +14.9 ps
====== ====== ============== ============

The slack check passes (36 of 36 items), the first full run to do so
since run 9, and sign-off reads setup 4.0 ps better than the flow, as the
correlation of section 8.2 of the specification predicts. Structure, bench (16 of 16), coverage, crossings, equivalence, RTL, gate
simulation, LVS (7 of 7), mutants, DRC, placement, parasitics, corners,
grid, power and the rebuilt views pass as well.

The electrical check fails on two counts. Fourteen pins exceed the 320 ps
slew limit at SS in both modes (worst 418 ps at ``_128133_/A``). They lie
on the net behind the inverter of ``scan_mode_buffered``, which feeds the
select of the core_clk mux and other test logic. ``scan_mode`` is held by
case analysis in both modes, and the routed repair's electrical pass, run
without the option that includes such nets (``-case_ports``, which the
placed repair uses), left them as routing made them. And ``in_tvalid``
meets logic with no port buffer between: the placed repair of runs 12 to
14 rebuilt the cone of logic behind it and took its port buffer in.

The timing audits took about 96 minutes in shift and 170 in func, alone
on the machine. The clocks check fails on one item, the port skew of
core_clk in func at SS:

::

    fail port_skew/func/SS/core_clk: 0.041006 ns (at most 0.03546),
      u_ingress.group_copy[4][9]$_DFF_P_/CLK at 0.4023, mean 0.3612;
      12 of 1033 port registers over

The ingress group registers were among the useful-skew step's capture
registers, and the step does not leave port registers out. The sdc check
passes. Macros and static IR drop pass (2.28% on VDD, 2.31% on VSS). The
run was stopped for the release in its routing check, so constrained,
exceptions, routing, goals, faults and record were not judged, the run
has no verdict line, and runs/signoff.csv still holds run 11's figures.

4. Own Checks
-------------

``make signoff-scripts`` ran on run 14 with the sign-off command's
parasitics, at low priority while the timing audits ran.

================================ ==================== ====================
Check                            Run 11               Run 14
================================ ==================== ====================
core_clk insertion, SS / FF      411.6 / 290.1 ps     425.2 / 288.7 ps
core_clk skew, SS / FF           45.3 / -             71.7 / 53.1 ps
mac_clk / dma_clk skew, SS       7.2 / 4.5 ps         20.8 / 10.3 ps
SRAM pins off lead, SS / FF      14 / 11 of 35        13 / 13 of 35
Hold-fix area                    6.06%                7.78%
SLVT share                       23.5%                15.9%
Utilization at the floorplan     63.0%                63.2%
Scan shift, 16 chains            pass                 pass
Control outputs after reset      pass                 pass
================================ ==================== ====================

The latest core_clk sink at SS is ``u_desc_table.search_word[21]``, a
register that the useful-skew step delayed (it hangs on
``skew_clock_32``). The step asks for launch and hold room but does not
cap a delay at the tree's latest sink, so it pushed the insertion from
about 411 ps to 425.2 ps and the core_clk skew from about 50 ps to
71.7 ps. The step needs that cap, and the walk would then need the rest
of its gain from elsewhere.

5. Fixes for the Next Run
-------------------------

* The second routed repair asks hold repair only for the ends that miss
  (a trial: 56 hold buffers, 6.51%, setup and hold met).
* The useful-skew step caps each delay at the tree's latest sink and
  leaves port registers out.
* The routed repair's electrical pass takes the nets under case analysis.
* A port buffer taken into a rebuilt cone is put back after the placed
  repair.

None of these was run through the flow and sign-off in this release.
