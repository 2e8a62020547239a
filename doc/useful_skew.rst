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
buffers are kept.

After the Vt swap, a register that captures an end that still misses
takes a later clock from its leaf buffer's slower flavour, of the same
footprint, so no wire changes; every register of that leaf moves with it,
by about 16 ps at SS from SLVT to RVT, and no register may pass the tree's
latest flop. In run 20 eight leaves behind the ACK/NAK walk's capture
registers (``una_walked``, ``remaining``, ``current``) took their RVT
flavour, and hold repair of the ends that then missed followed.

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

The arrivals are those of run 20 (runs/20_gate_copies.rst). They are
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
``u_desc_table.g_bank[0].u_ram.u_macro/clk``      337.3   383.8    46.5   242.1   260.7    18.7   50/35  yes/no
``u_desc_table.g_bank[1].u_ram.u_macro/clk``      342.8   389.4    46.6   235.6   266.0    30.4   50/35 yes/yes
``u_desc_table.g_bank[2].u_ram.u_macro/clk``      352.5   398.3    45.8   244.3   275.9    31.5   50/35 yes/yes
``u_desc_table.g_bank[3].u_ram.u_macro/clk``      356.6   396.5    39.9   248.3   274.8    26.5   50/35 yes/yes
``u_egress_fifo.g_slice[0].u_ram.u_macro/rclk``   303.0   316.3    13.3   210.1   220.8    10.6   30/20  no/yes
``u_egress_fifo.g_slice[0].u_ram.u_macro/wclk``   352.9   398.0    45.1   246.7   270.7    23.9   50/35 yes/yes
``u_egress_fifo.g_slice[1].u_ram.u_macro/rclk``   280.2   315.6    35.4   198.9   220.8    21.9   30/20 yes/yes
``u_egress_fifo.g_slice[1].u_ram.u_macro/wclk``   348.6   400.0    51.4   243.1   273.6    30.6   50/35 yes/yes
``u_egress_fifo.g_slice[2].u_ram.u_macro/rclk``   272.3   315.1    42.8   187.4   220.5    33.1   30/20 yes/yes
``u_egress_fifo.g_slice[2].u_ram.u_macro/wclk``   344.5   398.4    53.8   239.4   272.4    33.0   50/35 yes/yes
``u_egress_fifo.g_slice[3].u_ram.u_macro/rclk``   292.8   316.9    24.0   210.6   221.5    10.9   30/20 yes/yes
``u_egress_fifo.g_slice[3].u_ram.u_macro/wclk``   353.9   398.0    44.1   247.6   270.8    23.1   50/35 yes/yes
``u_egress_fifo.g_slice[4].u_ram.u_macro/rclk``   275.4   315.2    39.8   190.5   220.4    29.9   30/20 yes/yes
``u_egress_fifo.g_slice[4].u_ram.u_macro/wclk``   351.6   399.8    48.2   245.2   273.5    28.3   50/35 yes/yes
``u_page_link.u_ram.u_macro/clk``                 330.3   382.5    52.1   225.0   258.6    33.6   50/35 yes/yes
``u_qp_table.g_bank[0].u_ram.u_macro/rclk``       329.0   381.2    52.2   223.2   257.9    34.7   50/35 yes/yes
``u_qp_table.g_bank[0].u_ram.u_macro/wclk``       320.5   381.2    60.7   231.9   257.9    26.0   50/35 yes/yes
``u_qp_table.g_bank[1].u_ram.u_macro/rclk``       325.2   381.6    56.5   236.3   257.9    21.6   50/35 yes/yes
``u_qp_table.g_bank[1].u_ram.u_macro/wclk``       324.8   381.6    56.8   235.8   257.9    22.1   50/35 yes/yes
``u_store.g_pair[0].u_bank_hi.u_macro/clk``       324.7   381.4    56.7   227.0   259.7    32.7   50/35 yes/yes
``u_store.g_pair[0].u_bank_lo.u_macro/clk``       328.4   381.4    53.0   230.5   260.1    29.6   50/35 yes/yes
``u_store.g_pair[1].u_bank_hi.u_macro/clk``       323.0   382.5    59.5   224.3   260.7    36.5   50/35 yes/yes
``u_store.g_pair[1].u_bank_lo.u_macro/clk``       325.4   381.9    56.5   227.7   259.9    32.2   50/35 yes/yes
``u_store.g_pair[2].u_bank_hi.u_macro/clk``       332.2   383.3    51.1   232.7   261.5    28.8   50/35 yes/yes
``u_store.g_pair[2].u_bank_lo.u_macro/clk``       338.6   382.3    43.7   247.7   260.1    12.4   50/35  yes/no
``u_store.g_pair[3].u_bank_hi.u_macro/clk``       315.1   396.1    80.9   227.4   273.0    45.6   50/35  no/yes
``u_store.g_pair[3].u_bank_lo.u_macro/clk``       353.0   390.2    37.2   252.3   268.2    15.9   50/35  yes/no
``u_store.g_pair[4].u_bank_hi.u_macro/clk``       325.6   399.5    73.8   237.0   274.8    37.7   50/35  no/yes
``u_store.g_pair[4].u_bank_lo.u_macro/clk``       340.4   399.6    59.2   240.7   275.1    34.4   50/35 yes/yes
``u_store.g_pair[5].u_bank_hi.u_macro/clk``       337.8   397.1    59.3   237.8   271.9    34.1   50/35 yes/yes
``u_store.g_pair[5].u_bank_lo.u_macro/clk``       335.8   397.9    62.1   236.3   272.6    36.2   50/35 yes/yes
``u_store.g_pair[6].u_bank_hi.u_macro/clk``       332.8   394.6    61.8   233.5   267.5    33.9   50/35 yes/yes
``u_store.g_pair[6].u_bank_lo.u_macro/clk``       333.0   395.1    62.1   233.6   268.6    35.0   50/35 yes/yes
``u_store.g_pair[7].u_bank_hi.u_macro/clk``       334.8   395.5    60.6   245.5   268.8    23.4   50/35 yes/yes
``u_store.g_pair[7].u_bank_lo.u_macro/clk``       333.2   395.9    62.7   233.9   268.8    34.9   50/35 yes/yes
=============================================== ======= ======= ======= ======= ======= ======= ======= =======

3. Status
=========

The schedule is not met. In run 20, 3 of 35 pins miss the 15 ps tolerance
at SS and 3 at FF (11 and 9 in run 19, 29 and 27 in run 18, 30 and 25 in
run 17, 13 and 14 in run 15, 13 and 13 in run 14, 14 and 11 in run 11, 19
and 14 in run 9). The misses are made where the taps are placed. Only a
few tree nets arrive early enough for a 50 ps lead within reach of the
banks. Up to run 18 each net carried two taps, taken by the pins that
chose first, and the stage's own estimate missed 28 pins at SS. From run
19 a core_clk net takes six, and mac_clk and dma_clk nets two. The worst
pin of run 20, store pair 3's high bank, leads by 80.9 ps at SS from its
tap on ``clkbuf_leaf_1__036395_``, where the tap stage's placement
estimate gave 65.2 ps.

The routed lead stage (``make leads``) brought the misses from 17 to 12
in run 13, but it stands outside the chain, because its tap moves cost
the ACK/NAK walk 15 ps of setup. On the staging macros the lead at FF is
0.5 to 0.6 of that at SS, against 0.7 in the schedule. The miss stands in
signoff/pending (sram_offsets). Hold at every SRAM input is met at both
corners by the repair, so the misses cost area rather than timing.
