=====================================
Lindenwood-RPB Useful-Skew Schedule
=====================================

1. Offset Groups
================

Every SRAM clock pin is driven by a tap of two buffers hung on the register
tree: a driver that shares a tree node's input net and stands 15 um from the
node toward the pin (half way where the pin is nearer), and a buffer at the
clock pin. Standing on the node itself, six drivers shared a few rows beside
one node in run 19, and the static drop there reached 3.5%. Every clock pin
loads 25 fF, and the staging macros' pins sit at their north corners, 84 um
above the logic. A single buffer at either end of that wire left edges over
120 ps at the pin. No flop is delayed to make an SRAM offset. The flops
within 30 um of a macro's outline are its local flops, and the lead is their
mean arrival less the arrival at the SRAM's clock pin.

The node of each tap is chosen from measured arrivals. Once every tap
stands, the flow measures each tap's delay from the driver's input to the
pin, keeps the node with the smallest lead error so far, and tries the node
predicted best from that delay and the new node's distance from the pin.
A net of mac_clk or dma_clk carries two taps at most, because five drivers
on one mac_clk net slowed every sink behind it, and a core_clk net six. The taps are timed on the late arrival with the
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
section 7). No register is delayed past the latest core_clk flop that the
tree gave, and no port register is delayed, since the port budgets count
from the clock's mean. Each buffer adds 35 to 54 ps at SS with its wire,
so each round is a trial: a round that puts a register past the cap is
taken back, its registers' nets are left out of later rounds, and those
rounds assume the largest delay measured on the nets that stayed under
the cap. In run 18, before that rule, 48 buffers delayed 124 clock pins,
and the latest register, ``u_ack_nak.una_walked[21]``, arrived behind one
at 438.8 ps at SS. In run 20 the first round was taken back and two
buffers were kept; run 21's routed design met setup before the step, which
found no end to take.

After the Vt swap, a register that captures an end that still misses
takes a later clock from its leaf buffer's slower flavour, of the same
footprint, so no wire changes; every register of that leaf moves with it,
by about 16 ps at SS from SLVT to RVT, and no register may pass the tree's
latest flop. In run 20 eight leaves behind the ACK/NAK walk's capture
registers (``una_walked``, ``remaining``, ``current``) took their RVT
flavour, and hold repair of the ends that then missed followed. Run 21
needed none.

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

The arrivals are those of run 22 (runs/22_eviction_order.rst). They are
nominal (derates off), from the parasitics that the sign-off command
extracted from the layout after the repair on extracted wires, which are
the same at both corners on this kit. They were measured by
``make signoff-scripts`` (build/signoff_checks/clock/leads.tsv), and the
table is written from that file by ``scripts/leads_table.py``. Times are in
ps from the clock's source edge. The last two columns give the planned
lead at SS and FF and whether the lead lies within 15 ps of it at each
corner.

=============================================== ======= ======= ======= ======= ======= ======= ======= =======
SRAM clock pin                                  SS SRAM SS flop SS lead FF SRAM FF flop FF lead Planned Within
=============================================== ======= ======= ======= ======= ======= ======= ======= =======
``u_desc_table.g_bank[0].u_ram.u_macro/clk``      345.6   393.9    48.3   242.8   266.7    23.9   50/35 yes/yes
``u_desc_table.g_bank[1].u_ram.u_macro/clk``      350.4   396.9    46.4   237.9   268.5    30.6   50/35 yes/yes
``u_desc_table.g_bank[2].u_ram.u_macro/clk``      355.5   402.3    46.8   242.6   273.3    30.8   50/35 yes/yes
``u_desc_table.g_bank[3].u_ram.u_macro/clk``      347.0   400.7    53.6   244.7   272.4    27.7   50/35 yes/yes
``u_egress_fifo.g_slice[0].u_ram.u_macro/rclk``   300.3   335.2    35.0   205.7   229.5    23.8   30/20 yes/yes
``u_egress_fifo.g_slice[0].u_ram.u_macro/wclk``   364.4   411.1    46.7   248.3   276.3    27.9   50/35 yes/yes
``u_egress_fifo.g_slice[1].u_ram.u_macro/rclk``   303.9   335.6    31.7   208.4   228.9    20.5   30/20 yes/yes
``u_egress_fifo.g_slice[1].u_ram.u_macro/wclk``   358.6   408.8    50.2   250.3   277.1    26.7   50/35 yes/yes
``u_egress_fifo.g_slice[2].u_ram.u_macro/rclk``   299.6   335.7    36.2   204.7   228.8    24.1   30/20 yes/yes
``u_egress_fifo.g_slice[2].u_ram.u_macro/wclk``   349.6   404.1    54.5   242.8   275.7    32.9   50/35 yes/yes
``u_egress_fifo.g_slice[3].u_ram.u_macro/rclk``   301.8   335.1    33.3   206.8   229.3    22.4   30/20 yes/yes
``u_egress_fifo.g_slice[3].u_ram.u_macro/wclk``   365.6   409.8    44.2   249.6   275.4    25.8   50/35 yes/yes
``u_egress_fifo.g_slice[4].u_ram.u_macro/rclk``   300.4   335.7    35.2   205.9   228.9    23.0   30/20 yes/yes
``u_egress_fifo.g_slice[4].u_ram.u_macro/wclk``   362.1   409.9    47.9   245.4   278.4    33.0   50/35 yes/yes
``u_page_link.u_ram.u_macro/clk``                 330.7   387.8    57.1   236.7   263.2    26.5   50/35 yes/yes
``u_qp_table.g_bank[0].u_ram.u_macro/rclk``       337.8   387.3    49.5   229.4   262.5    33.2   50/35 yes/yes
``u_qp_table.g_bank[0].u_ram.u_macro/wclk``       340.2   387.3    47.1   234.0   262.5    28.5   50/35 yes/yes
``u_qp_table.g_bank[1].u_ram.u_macro/rclk``       335.3   389.4    54.2   230.7   264.4    33.6   50/35 yes/yes
``u_qp_table.g_bank[1].u_ram.u_macro/wclk``       334.9   389.4    54.6   230.3   264.4    34.0   50/35 yes/yes
``u_store.g_pair[0].u_bank_hi.u_macro/clk``       340.7   400.4    59.7   239.4   273.6    34.1   50/35 yes/yes
``u_store.g_pair[0].u_bank_lo.u_macro/clk``       345.0   399.0    54.0   243.5   272.8    29.3   50/35 yes/yes
``u_store.g_pair[1].u_bank_hi.u_macro/clk``       346.5   399.6    53.1   244.2   273.5    29.3   50/35 yes/yes
``u_store.g_pair[1].u_bank_lo.u_macro/clk``       347.9   401.0    53.2   245.5   273.8    28.3   50/35 yes/yes
``u_store.g_pair[2].u_bank_hi.u_macro/clk``       322.1   396.7    74.6   231.1   269.5    38.4   50/35  no/yes
``u_store.g_pair[2].u_bank_lo.u_macro/clk``       337.1   397.1    59.9   237.5   271.2    33.7   50/35 yes/yes
``u_store.g_pair[3].u_bank_hi.u_macro/clk``       326.1   399.7    73.6   232.0   270.2    38.2   50/35  no/yes
``u_store.g_pair[3].u_bank_lo.u_macro/clk``       323.8   399.4    75.6   232.7   269.8    37.1   50/35  no/yes
``u_store.g_pair[4].u_bank_hi.u_macro/clk``       330.6   399.4    68.8   227.6   269.9    42.3   50/35  no/yes
``u_store.g_pair[4].u_bank_lo.u_macro/clk``       327.9   399.4    71.5   225.1   270.0    44.9   50/35  no/yes
``u_store.g_pair[5].u_bank_hi.u_macro/clk``       340.7   400.6    60.0   236.9   270.7    33.8   50/35 yes/yes
``u_store.g_pair[5].u_bank_lo.u_macro/clk``       346.3   398.3    51.9   240.4   269.3    28.9   50/35 yes/yes
``u_store.g_pair[6].u_bank_hi.u_macro/clk``       343.5   409.3    65.8   238.5   275.0    36.5   50/35  no/yes
``u_store.g_pair[6].u_bank_lo.u_macro/clk``       343.2   407.4    64.2   248.0   274.4    26.4   50/35 yes/yes
``u_store.g_pair[7].u_bank_hi.u_macro/clk``       346.8   406.3    59.5   241.9   274.4    32.5   50/35 yes/yes
``u_store.g_pair[7].u_bank_lo.u_macro/clk``       340.9   409.3    68.4   236.4   275.0    38.6   50/35  no/yes
=============================================== ======= ======= ======= ======= ======= ======= ======= =======

3. Status
=========

The schedule is not met. In run 22, 7 of 35 pins miss the 15 ps
tolerance at SS and none at FF (1 and 4 in run 21, 3 and 3 in run 20, 11 and 9 in run 19, 29 and 27 in run 18, 30 and 25 in
run 17, 13 and 14 in run 15, 13 and 13 in run 14, 14 and 11 in run 11, 19
and 14 in run 9). The misses are made where the taps are placed. Only a
few tree nets arrive early enough for a 50 ps lead within reach of the
banks. Up to run 18 each net carried two taps, taken by the pins that
chose first, and the stage's own estimate missed 28 pins at SS. From run
19 a core_clk net takes six, and mac_clk and dma_clk nets two. The worst
pin of run 22 at SS, store pair 3's low bank, leads by 75.6 ps against
50 ps, and the seven pins off at SS are all staging macros that lead by
too much.

The routed lead stage (``make leads``) brought the misses from 17 to 12
in run 13, but it stands outside the chain, because its tap moves cost
the ACK/NAK walk 15 ps of setup. On the staging macros the lead at FF is
0.5 to 0.6 of that at SS, against 0.7 in the schedule. The miss stands in
signoff/pending (sram_offsets). Hold at every SRAM input is met at both
corners by the repair, so the misses cost area rather than timing.
