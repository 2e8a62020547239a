Flow Runs
=========

Each run of the flow that decided something has a record here. Timing is at
SS with scan flops, 5% OCV, the 10% derate on the SRAMs and setup
uncertainty; before the clock tree, clocks are ideal and hold is not
meaningful. Overflow is that of a global route of the placed design, and DRC
counts the router's markers once the design is routed.

1. Runs
-------

The table lists the runs in order.

=== ================== ========== ============ ========== ======== ===== ============ ======= ==========================
Run Stage reached      WNS (ps)   TNS (ns)     Hold (ps)  Overflow DRC   Area (um2)   Cells   Record
=== ================== ========== ============ ========== ======== ===== ============ ======= ==========================
1   detailed placement -878.6     -7,981       ideal      0        none  23,819       148,892 ``01_first_placement.rst``
2a  placement (4)      -638.5     -984         not routed failed   none  19,441       117,368 ``02_bank_pairs.rst``
2b  global route (8)   -566.5     -1,028       +1.6       0 short  none  20,648       122,244 ``02_bank_pairs.rst``
3   global route       -471.4     -901         -25.1      0 short  none  21,294       126,549 ``03_integrated.rst``
4   routed repair      -210.3     -162         +3.3       1 short  102   21,240       126,915 ``04_routed_flow.rst``
5   GDS, sign-off      -54.8      -16          +8.9       0 short  0     22,077       133,585 ``05_integrated_routed.rst``
6   GDS, sign-off      -81.1      -33          +6.8       0 short  0     22,043       134,546 ``06_full_signoff.rst``
7   GDS, sign-off      -73.8      -20          +12.5      0 short  0     21,268       123,653 ``07_merged_timing.rst``
8   GDS, IR drop       -2.3       -0.01        +14.6      0 short  0     21,130       122,009 ``08_power_grid.rst``
9   GDS, full sign-off +0.6       0            +13.0      0 short  0     21,585       126,214 ``09_both_modes.rst``
10  clock tree, halted -109.8     -31          not judged none     none  21,617       126,744 ``10_request_number.rst``
11  GDS, full sign-off +0.5       0            +14.7      0 short  0     21,580       126,652 ``11_registered_retire.rst``
12  routed repair      -24.2      -2.67        +16.0      0 short  0     21,603       126,433 ``12_port_reference.rst``
13  routed repair      -37.5      -3.52        +16.3      0 short  0     21,603       126,433 ``13_port_hold.rst``
14  GDS, full sign-off +2.2       0            +10.0      0 short  0     21,603       126,433 ``14_useful_skew.rst``
15  GDS, full sign-off +2.6       0            +10.2      0 short  0     21,603       126,433 ``15_capped_skew.rst``
17  GDS, full sign-off -18.4      -0.11        +10.2      0 short  0     21,910       129,909 ``17_port_faults.rst``
18  GDS, full sign-off +1.2       0            +6.3       0 short  0     21,871       130,013 ``18_walk_split.rst``
19  GDS, full sign-off -6.4       -0.04        +7.9       0 short  0     22,450       135,639 ``19_ring_mends.rst``
20  GDS, full sign-off -1.5       -0.002       +10.1      0 short  0     22,450       135,639 ``20_gate_copies.rst``
21  GDS, full sign-off +5.2       0            +14.7      0 short  0     22,745       136,801 ``21_waiting_trim.rst``
22  GDS, full sign-off +4.7       0            +10.3      0 short  0     22,398       132,504 ``22_eviction_order.rst``
=== ================== ========== ============ ========== ======== ===== ============ ======= ==========================

Area and cells are the placed standard cells, taps and macros left out. WNS
and TNS are those of the last stage reached, area and cells those of
detailed placement. Overflow "0 short" means that no gcell edge lacks free
tracks, although some exceed the router's reserve. Run 1 took the RTL of
commit 82379b3, run 2 that of a1f8d71 at four and eight pairs, and run 3
that of 77a22eb, run 4 that of 77a22eb with the flow of b26429c, run 5 that
of 9a5273b, run 6 that of b0dd88a, run 7 that of 947ce34, run 8 that of
947ce34 with the power grid of 3175806, and run 9 the same RTL, frozen at
fb3fa90, with the flow of 6d0e290. Run 10 took that RTL with the refetch
request number built (a7624be) through the flow of run 9 and was stopped in
the clock-tree stage; its WNS and TNS are those of the tree's setup repair.
Run 11 took the RTL of b672f8b, which adds a registered retire into the
timeout flags, through the flow of e0ec79a, and run 12 the same RTL through
the flow of 04864f4 (the port reference chosen on loaded arrivals, the ACK
skid by its pins, the frozen outline), and run 13 the same with hold repair
kept off the pin nets and the SRAM lead stage (e8a5b3f and c797962), and
run 14 the same without the lead stage and with the useful-skew step of
the routed repair (flow of 4e4a692), and run 15 the same detailed route
with that step capped at the tree's latest flop and kept off port
registers, a port buffer put back, the test-control nets repaired and hold
repair of missed ends only (flow of 6d5c2d2). Run 17 took the RTL of 6aab2af, which
mends nine faults at the ports, through the flow of run 15 with the func
constraints of 973df6a (no bound from a reset pin to a port). Run 18 took
the RTL of 7f4d2b4, whose ACK/NAK walk forms each step's decisions for both
values of the next flag, through the flow of c133d67, which starts global
placement from the unit plan and gives the paths that still miss after the
routed repair SLVT twins of their cells. Run 19 took the RTL of 8402f70,
which mends three more faults at the ports in ingress's rewind entry and
the descriptor ring, through the flow of 12a495d, which allows six SRAM
taps on a core_clk tree net and takes back a useful-skew round that puts
a register past its cap. Run 20 took the same RTL and run 19's placement
through the flow of 2d4a407, which copies a clock gate whose registers
lie in two far groups, stands each SRAM tap's driver off its tree node,
and gives the leaf buffers of capture registers that still miss after the
routed repair their slower flavour. Run 21 took the RTL of ed50344, which
trims a QP whose refetch finds every rewind entry in use and brings the
eviction search back for a pinned descriptor that it passed, through the
flow of 9f5a3f6, which starts the retire walk's registers beside the
descriptor table's next flags. Run 22 took the RTL of c9092c3, whose
eviction search starts again from the head once a pin is released, through
the flow of e47a001, which shortens the clock trunks, narrows the sink
clusters and lifts late clock gates a level; its sign-off failed only the
coverage check. The synthesized counts are
124,221 cells (run 1, eight pairs), 114,577 (run 1, four), 99,908 and
103,415 (run 2), 107,299 (runs 3 and 4), 113,627 (run 5), 113,266 (run 6),
105,980 (runs 7 to 9), 105,254 (run 10), 105,939 (runs 11 to 15),
108,767 (run 17), 107,052 (run 18), 110,654 (runs 19 and 20) and
110,355 (run 21) and 108,903 (run 22). From run 4 on,
the figures of the last stage are the flow's own estimate after the repair
on extracted wires, hold over SS and FF (from run 9 over both modes too),
and DRC counts the router's markers after detailed routing.

2. Layout
---------

``routed.png`` shows run 22 after the repair on extracted wires: the staging
row along the north edge, the lookup cluster on the south edge, the egress
FIFO stacks at the east edge. ``placed.png`` shows run 3 after detailed
placement, with the pin channels kept free of logic.

3. Trials and Other Records
---------------------------

Trials that were tried on a copy of a run's database and not taken into
the flow as they stood, and records of testbench and mutant runs that
decided something about the RTL or its tests, are kept beside the flow
runs.

==================================== ==============================================
Record                               Subject
==================================== ==============================================
``13_sram_leads_trial.rst``          SRAM lead stage on run 11's routed copy
``13_clock_structure_trial.rst``     Planned core_clk structure on run 11's
                                     placement: gate copies, trunk and taps
``bench_pinned_four_pairs.rst``      test=pinned at four bank pairs, traced to
                                     evictions in its round-robin step, and fixed
``bench_notify.rst``                 test=notify, new packets while the replay
                                     engine serves their QP
``mutant_survivors.rst``             The four survivors of run 11's draw, and
                                     run 14's unsent clear survivor
``release_1.0.rst``                  ``make signoff`` from a clean checkout, which
                                     rebuilt run 15 and gave its verdict
``16_skew_step_trials.rst``          The useful-skew step's delay element and cap,
                                     seven trials on run 15's detailed route; its
                                     script and patch run at commit a17364a
``18_walk_split.rst``, sections 6    The SRAM taps' net limit, traced and tried on
and 7                                run 18's placement; its two patches run at
                                     commit c133d67
``19_ring_mends.rst``, section 3     A repair of long clock nets after the tree;
                                     its patch runs at commit 12a495d
``20_gate_copies.rst``, section 2    The descriptor banks' hold registers in a
                                     placement region west or east of the table;
                                     the west patch runs at commit 2628f54
``21_waiting_trim.rst``, sections 3  The job ring started with the walk's
and 4                                registers, and a skew limit of 62 ps for the
                                     tree builder; their patches
                                     (``21_job_ring_trial.patch``,
                                     ``21_skew_limit_trial.patch``) run at commit
                                     9f5a3f6
==================================== ==============================================
