=====================================
Lindenwood-RPB Useful-Skew Schedule
=====================================

1. Offset Groups
================

Every SRAM clock pin is driven by a tap of two buffers hung on the register
tree: a driver beside a tree node, which shares the node's input net, and a
buffer at the clock pin. Every clock pin loads 25 fF, and the staging
macros' pins sit at their north corners, 84 um above the logic. A single
buffer at either end of that wire left edges over 120 ps at the pin. No flop is delayed to
make an SRAM offset. The flops within 30 um of a macro's outline are its local
flops, and the lead is their mean arrival less the arrival at the SRAM's
clock pin.

The node of each tap is chosen from measured arrivals. Once every tap
stands, the flow measures each tap's delay from the driver's input to the
pin, keeps the node with the smallest lead error so far, and tries the node
predicted best from that delay and the new node's distance from the pin.
No net carries more than two taps, because the drivers' load on one net
slowed every sink behind it. The taps are timed on the late arrival with the
derates off, as the clock check reads them.

A lead stage on the routed design (``flow/sram_leads.tcl``, ``make
leads``) measures every lead again at SS and FF, on the wires that the
routed repair extracts, moves a tap whose error is over 6 ps to the node
predicted best for both corners, or tries the pin buffers listed in the
settings, and routes only the changed nets. It stands outside the stage
chain. In run 13 it brought the pins off their lead from 17 to 12, but its
tap moves loaded the tree, and the ACK/NAK walk lost 15 ps of routed setup
(runs/13_port_hold.rst).

The routed repair stage also delays a few flops, outside the SRAM groups.
Where the repair ends short of setup, the capture register of a failing
path takes a delay buffer on its clock pin, if the paths that it launches
and the hold into it leave room for the buffer at SS and FF (doc/spec.rst,
section 7). In run 14, 61 such buffers delay 161 clock pins, nearly all of
them registers of the ACK/NAK unit that the walk's cursor feeds.

The groups and their planned leads are listed below. The schedule that the
flow and the clock check read is flow/sram_schedule.tsv, where the first
matching row binds.

=================== ====== ====== ============================================
Group               SS     FF     Reason
=================== ====== ====== ============================================
Staging macros      50 ps  35 ps  The write-hold queue flops feed the macro
                                  inputs in the cycle after their own edge, so
                                  a lead meets the inputs' hold without delay
                                  cells, and the read data gain the same time.
Lookup SRAMs        50 ps  35 ps  QP table, descriptor table and page links
                                  lead their local flops in the same way.
Egress FIFO, write  50 ps  35 ps  The write data's hold from the replay beat
                                  registers.
Egress FIFO, read   30 ps  20 ps  The read side is on the mac_clk tree, which
                                  is eight levels deep and has no node near the
                                  east edge early enough for 50 ps.
=================== ====== ====== ============================================

The figures at FF follow from those at SS, because the tree's delays at FF
are about 0.7 of those at SS. The page-link walk and the free-page allocator
are one-cycle loops, which skew cannot shorten. Their logic is kept short
and local instead. The leads are equal across the lookup SRAMs, so the
QP-table-to-descriptor hop gains nothing from skew.

2. Arrivals
===========

The arrivals are those of run 11 (runs/11_registered_retire.rst). They are
nominal (derates off), from the parasitics that the sign-off command
extracted from the layout after the repair on extracted wires, which are
the same at both corners on this kit. They were measured by
``make signoff-scripts`` (build/signoff_checks/clock/leads.tsv). Times are
in ps from the clock's source edge, and the last column gives the planned
lead at SS and FF.

=============================================== ======= ======= ======= ======= ======= ======= =======
SRAM clock pin                                  SS SRAM SS flop SS lead FF SRAM FF flop FF lead Planned
=============================================== ======= ======= ======= ======= ======= ======= =======
``u_desc_table.g_bank[0].u_ram.u_macro/clk``      386.5   392.3     5.8   269.7   268.5    -1.2   50/35
``u_desc_table.g_bank[1].u_ram.u_macro/clk``      380.0   395.5    15.5   261.8   271.0     9.2   50/35
``u_desc_table.g_bank[2].u_ram.u_macro/clk``      379.1   396.6    17.5   260.8   271.7    10.9   50/35
``u_desc_table.g_bank[3].u_ram.u_macro/clk``      355.6   395.4    39.8   243.2   270.5    27.3   50/35
``u_egress_fifo.g_slice[0].u_ram.u_macro/rclk``   295.8   287.2    -8.5   213.3   207.3    -6.0   30/20
``u_egress_fifo.g_slice[0].u_ram.u_macro/wclk``   364.6   401.9    37.3   255.3   277.2    22.0   50/35
``u_egress_fifo.g_slice[1].u_ram.u_macro/rclk``   257.7   285.0    27.3   186.9   204.6    17.7   30/20
``u_egress_fifo.g_slice[1].u_ram.u_macro/wclk``   360.4   401.7    41.2   250.8   276.7    25.9   50/35
``u_egress_fifo.g_slice[2].u_ram.u_macro/rclk``   252.1   283.9    31.7   182.3   203.3    20.9   30/20
``u_egress_fifo.g_slice[2].u_ram.u_macro/wclk``   339.9   402.0    62.2   240.4   278.1    37.7   50/35
``u_egress_fifo.g_slice[3].u_ram.u_macro/rclk``   255.6   287.1    31.4   190.5   207.1    16.7   30/20
``u_egress_fifo.g_slice[3].u_ram.u_macro/wclk``   365.9   402.3    36.4   253.8   278.3    24.5   50/35
``u_egress_fifo.g_slice[4].u_ram.u_macro/rclk``   241.0   284.5    43.5   176.8   204.0    27.1   30/20
``u_egress_fifo.g_slice[4].u_ram.u_macro/wclk``   346.7   402.7    56.0   246.6   277.5    30.9   50/35
``u_page_link.u_ram.u_macro/clk``                 368.8   390.4    21.6   251.4   268.7    17.3   50/35
``u_qp_table.g_bank[0].u_ram.u_macro/rclk``       366.1   387.5    21.4   251.2   265.9    14.7   50/35
``u_qp_table.g_bank[0].u_ram.u_macro/wclk``       353.4   387.5    34.1   246.3   265.9    19.6   50/35
``u_qp_table.g_bank[1].u_ram.u_macro/rclk``       351.2   389.3    38.1   238.8   267.1    28.4   50/35
``u_qp_table.g_bank[1].u_ram.u_macro/wclk``       326.4   389.3    62.8   224.1   267.1    43.0   50/35
``u_store.g_pair[0].u_bank_hi.u_macro/clk``       369.9   388.6    18.7   260.3   266.6     6.3   50/35
``u_store.g_pair[0].u_bank_lo.u_macro/clk``       377.3   388.6    11.3   271.3   266.7    -4.7   50/35
``u_store.g_pair[1].u_bank_hi.u_macro/clk``       354.6   390.3    35.7   256.6   268.1    11.5   50/35
``u_store.g_pair[1].u_bank_lo.u_macro/clk``       342.6   389.5    46.9   245.5   267.0    21.5   50/35
``u_store.g_pair[2].u_bank_hi.u_macro/clk``       293.2   389.2    96.0   213.5   264.9    51.4   50/35
``u_store.g_pair[2].u_bank_lo.u_macro/clk``       308.8   389.1    80.3   228.3   266.2    37.9   50/35
``u_store.g_pair[3].u_bank_hi.u_macro/clk``       345.6   393.0    47.4   242.0   266.9    24.9   50/35
``u_store.g_pair[3].u_bank_lo.u_macro/clk``       332.4   390.8    58.3   230.1   264.3    34.2   50/35
``u_store.g_pair[4].u_bank_hi.u_macro/clk``       326.0   396.1    70.1   230.4   271.4    41.0   50/35
``u_store.g_pair[4].u_bank_lo.u_macro/clk``       325.7   395.2    69.5   230.1   270.0    39.9   50/35
``u_store.g_pair[5].u_bank_hi.u_macro/clk``       340.1   395.4    55.3   247.4   270.4    23.0   50/35
``u_store.g_pair[5].u_bank_lo.u_macro/clk``       332.2   395.6    63.4   240.7   271.0    30.3   50/35
``u_store.g_pair[6].u_bank_hi.u_macro/clk``       345.6   399.3    53.6   246.1   274.6    28.4   50/35
``u_store.g_pair[6].u_bank_lo.u_macro/clk``       343.4   397.4    54.0   244.0   272.1    28.0   50/35
``u_store.g_pair[7].u_bank_hi.u_macro/clk``       335.2   401.1    65.9   242.6   278.0    35.5   50/35
``u_store.g_pair[7].u_bank_lo.u_macro/clk``       339.2   400.3    61.2   246.1   276.2    30.1   50/35
=============================================== ======= ======= ======= ======= ======= ======= =======

3. Status
=========

The schedule is not met. In run 11, 14 of 35 pins miss the 15 ps tolerance
at SS and 11 of 35 at FF (19 and 14 in run 9, 30 and 22 in run 7). The taps
are placed from tap delays measured on the placed design, before timing
repair, hold buffers and routing move the tree's arrivals. They were also
timed on the mean of the early and the late arrival, which the placement
estimate puts 2 to 6 ps short of the late leads that the check reads. Two
kinds of miss remain.

* Leads too short (9 pins): store pair 0 (11.3 and 18.7 ps against 50 ps
  at SS), descriptor banks 0 to 2 (5.8 to 17.5 ps), the page links
  (21.6 ps), both clocks of QP table bank 0 (21.4 and 34.1 ps) and the read
  clock of egress FIFO slice 0 (-8.5 ps against 30 ps). The early nodes
  near them already carry two taps each, and the flow finds no other node
  that promises a gain.
* Leads too long (5 pins): the staging macros of pairs 2 and 4 and the
  upper bank of pair 7 (65.9 to 96.0 ps). Their tap wires run for 100 um
  and more on M6 and M7, which the placed estimate prices higher than
  extraction finds, so the taps come out earlier than the flow measured
  them.

On a copy of run 11's routed database, the routed lead stage brings the
misses to 9 at SS and 9 at FF (runs/13_sram_leads_trial.rst). Eight of those pins
need an earlier clock than any node within reach gives, and on the staging
macros the lead at FF is 0.45 to 0.6 of that at SS, against 0.7 in the
schedule. The miss stands in signoff/pending (sram_offsets). Hold at every SRAM input
is met at both corners in run 11 by the repair, with 6.06% of the cell area
in hold buffers, so the misses cost area rather than timing.
