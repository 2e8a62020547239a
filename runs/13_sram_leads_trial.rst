Trial: SRAM Leads on Run 11's Routed Wires
==========================================

1. Run
------

Run 11 left 14 of 35 SRAM clock pins more than 15 ps from their scheduled
lead at SS and 11 at FF. This trial adds a stage between detailed routing and
the routed repair (``9_sram_leads``, ``flow/sram_leads.tcl``), which
measures each lead at SS and FF on the routed repair's extraction and moves
the tap or changes its pin buffer until the lead is within 6 ps or no
change helps. It was run on a copy of run 11's routed database
(``9_detail_route.odb``), followed by the routed repair of ``flow/eco.tcl``,
each on 4 threads. The clock-tree stage was not run again, so the taps
start where run 11 put them.

2. Cause of the Early In-Session Arrivals
-----------------------------------------

Run 9 found the clock-tree session reading the latest flop about 28 ps
earlier than a fresh read of the same database. On run 11's placement this
was not reproduced. The tree and the taps were built again, the database
was written, and a new session read it with the same libraries, wire
settings and estimate. All 35 leads agreed with the session's to 0.1 ps.

The difference lies in what is read. The tap code takes the mean of the
early and the late arrival, so that the derates cancel. The layout tool's
placement estimate also gives early paths lighter wire loads than late
ones (2.19 fF against 2.68 fF on the clock port net), so even with the
derates off the mean sits half that spread below the late arrival, which
the clock check reads. The lines below are the latest flop after the tree.

::

    PROBE2 session_estimated_nominal: sample 1590 mean 379.2 latest 400.2
    PROBE  session_estimated_nominal_late: sample 1590 mean 391.6 latest 412.4
    (core_clk ^) r 388.066:412.417

On the leads this costs 2 to 6 ps. The taps are now timed on the late
arrival with the derates off. Chosen again that way on run 11's placement,
13 of 35 leads were more than 15 ps off at SS at the tap stage, against 12
for run 11's taps read the same way, so the change aligns the measure but
does not close the schedule by itself. Most of the misses arise after the
tree, where repair, hold buffers and routing move the arrivals, and at the
tap stage, where no node within reach promises a gain.

3. Result
---------

Leads were read by ``make check-clock-tree`` on parasitics that the flow's
own extraction wrote (``extract_parasitics`` with the kit's rules, one file
for both corners). On run 11, that extraction gives the same counts as
the sign-off command's parasitics (14 and 11) and reads the leads 0 to
6.4 ps longer. The table compares run 11 with the lead stage and routed
repair on its copy.

============================================ ============= ============= =============
Figure                                       Run 11,       Run 11,       Trial
                                             sign-off RC   flow RC       flow RC
============================================ ============= ============= =============
SRAM pins off by over 15 ps at SS            14 of 35      14 of 35      9 of 35
Worst lead error at SS                       +46.0 ps      +52.2 ps      -42.6 ps
SRAM pins off by over 15 ps at FF            11 of 35      11 of 35      9 of 35
Worst lead error at FF                       -39.7 ps      -36.8 ps      -36.8 ps
Setup slack into SRAM inputs, SS                           +13.2 ps      +12.4 ps
Setup slack from SRAM outputs, SS                          +23.7 ps      +25.3 ps
Hold slack into SRAM inputs, FF                            +19.8 ps      +18.4 ps
Hold slack into SRAM inputs, SS                            +91.4 ps      +91.4 ps
Routed repair, setup WNS (flow)              +0.5 ps                     +0.3 ps
Routed repair, hold WNS (flow)               +14.7 ps                    +14.2 ps
Hold buffers of the routed repair            4,864                       4,836
Hold buffers in all, area share              18,599, 6.06%               18,571, 6.06%
Router markers, lead stage and repair        0                           0
core_clk insertion at SS                     411.6 ps      410.8 ps      415.1 ps
core_clk skew at SS                          45.3 ps       44.9 ps       49.2 ps
============================================ ============= ============= =============

The stage took five rounds in 5 minutes, the last of which changed
nothing. It moved 5 taps and left 13 pins on another pin buffer: 10 on the
LVT or RVT flavour of BUFx12f, which keeps the wires as they are, and 3 on
another size. Every round routed without a marker. After the repair, the
check read every lead within 0.4 ps of the stage's own figure.

4. Misses Left
--------------

Eight of the ten pins still off need their clock earlier than any node
within 250 um of them gives, with no more than two taps on a net:
descriptor banks 0 to 2 (7 to 19 ps against 50 ps at SS), both staging
macros of pair 0, the page links, the read clock of QP table bank 0 and
the read clock of egress FIFO slice 0 (-8 ps against 30 ps). A larger pin
buffer gained under 3 ps on each. The upper bank of pair 2 leads by 77 ps
with the slowest pin buffer of the list. The upper bank of pair 1 leads by
43 ps at SS and 18 ps at FF, a ratio of 0.41 against the schedule's 0.7,
so no tap delay meets both corners. The ratio is 0.45 to 0.6 on every
staging macro, so the FF figures of the staging rows are the next thing to
review.

5. Not Checked
--------------

The sign-off command was not run on the result, so the leads and slacks
above rest on the flow's extraction. The clock-tree stage with the late
arrivals was run only as far as the taps. The whole flow was not run from
the clock tree with both changes, and the equivalence check was not run on
the new netlist (the taps keep their roots, as the stage moves a tap only
to a node behind the same mux or gate).

The routed repair's setup result is fragile against the stage. Two earlier
versions of it, one with an RVT BUFx6f and BUFx4f among the pin buffers,
left the repair at -1.4 ps and -1.2 ps on the ACK/NAK walk
(``u_ack_nak.job_count``, ``u_ack_nak.remaining``), where run 11 ended at
+0.5 ps and this version at +0.3 ps. The version with the slower buffers
brought the upper bank of pair 2 to 51.9 ps, but left 9 pins off at SS and
10 at FF, so it was not kept. The stage adds about 5 minutes on 4 threads
to the flow.
