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
section 7). No register is delayed past the latest core_clk flop that the
tree gave, and no port register is delayed, since the port budgets count
from the clock's mean. Each buffer adds 35 to 53 ps at SS with its wire,
so each round is a trial: a round that puts a register past the cap is
taken back, its registers' nets are left out of later rounds, and those
rounds assume the largest delay measured. In run 18, before that rule,
48 buffers delayed 124 clock pins, and the latest register,
``u_ack_nak.una_walked[21]``, arrived behind one at 438.8 ps at SS. In
run 19 the only round was taken back and no buffer is kept.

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

The arrivals are those of run 19 (runs/19_ring_mends.rst). They are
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
``u_desc_table.g_bank[0].u_ram.u_macro/clk``      341.5   377.3    35.8   240.3   267.4    27.1   50/35 yes/yes
``u_desc_table.g_bank[1].u_ram.u_macro/clk``      340.2   379.0    38.7   243.4   268.6    25.2   50/35 yes/yes
``u_desc_table.g_bank[2].u_ram.u_macro/clk``      342.1   377.6    35.5   246.2   266.9    20.7   50/35 yes/yes
``u_desc_table.g_bank[3].u_ram.u_macro/clk``      343.5   370.1    26.6   247.3   258.6    11.3   50/35   no/no
``u_egress_fifo.g_slice[0].u_ram.u_macro/rclk``   303.9   315.9    12.0   211.8   221.1     9.3   30/20  no/yes
``u_egress_fifo.g_slice[0].u_ram.u_macro/wclk``   344.0   375.2    31.2   242.9   259.7    16.8   50/35   no/no
``u_egress_fifo.g_slice[1].u_ram.u_macro/rclk``   286.2   315.1    28.9   204.2   221.1    16.9   30/20 yes/yes
``u_egress_fifo.g_slice[1].u_ram.u_macro/wclk``   336.4   373.8    37.5   249.9   257.9     8.0   50/35  yes/no
``u_egress_fifo.g_slice[2].u_ram.u_macro/rclk``   273.2   314.4    41.2   189.0   220.6    31.7   30/20 yes/yes
``u_egress_fifo.g_slice[2].u_ram.u_macro/wclk``   332.8   374.7    41.9   231.5   259.4    27.9   50/35 yes/yes
``u_egress_fifo.g_slice[3].u_ram.u_macro/rclk``   266.7   316.4    49.8   186.6   221.8    35.2   30/20   no/no
``u_egress_fifo.g_slice[3].u_ram.u_macro/wclk``   345.6   375.5    30.0   244.3   260.2    15.9   50/35   no/no
``u_egress_fifo.g_slice[4].u_ram.u_macro/rclk``   277.0   314.5    37.5   192.5   220.6    28.1   30/20 yes/yes
``u_egress_fifo.g_slice[4].u_ram.u_macro/wclk``   337.7   373.7    36.0   251.0   258.1     7.1   50/35  yes/no
``u_page_link.u_ram.u_macro/clk``                 337.5   375.0    37.5   241.6   265.3    23.7   50/35 yes/yes
``u_qp_table.g_bank[0].u_ram.u_macro/rclk``       319.1   369.4    50.3   230.4   259.1    28.7   50/35 yes/yes
``u_qp_table.g_bank[0].u_ram.u_macro/wclk``       321.3   369.4    48.1   232.2   259.1    26.9   50/35 yes/yes
``u_qp_table.g_bank[1].u_ram.u_macro/rclk``       335.8   370.8    35.0   239.7   261.2    21.5   50/35 yes/yes
``u_qp_table.g_bank[1].u_ram.u_macro/wclk``       336.1   370.8    34.8   240.0   261.2    21.2   50/35  no/yes
``u_store.g_pair[0].u_bank_hi.u_macro/clk``       312.4   362.6    50.1   224.6   250.4    25.9   50/35 yes/yes
``u_store.g_pair[0].u_bank_lo.u_macro/clk``       315.9   361.8    46.0   227.5   249.9    22.4   50/35 yes/yes
``u_store.g_pair[1].u_bank_hi.u_macro/clk``       319.5   367.2    47.6   230.7   256.6    25.9   50/35 yes/yes
``u_store.g_pair[1].u_bank_lo.u_macro/clk``       312.9   363.8    50.9   224.8   251.9    27.1   50/35 yes/yes
``u_store.g_pair[2].u_bank_hi.u_macro/clk``       315.8   372.9    57.1   226.3   261.8    35.5   50/35 yes/yes
``u_store.g_pair[2].u_bank_lo.u_macro/clk``       310.6   371.3    60.6   221.6   260.4    38.8   50/35 yes/yes
``u_store.g_pair[3].u_bank_hi.u_macro/clk``       311.3   378.3    67.0   226.9   267.4    40.5   50/35  no/yes
``u_store.g_pair[3].u_bank_lo.u_macro/clk``       299.3   377.0    77.7   215.8   266.0    50.3   50/35   no/no
``u_store.g_pair[4].u_bank_hi.u_macro/clk``       338.2   382.1    43.9   251.5   271.5    20.0   50/35 yes/yes
``u_store.g_pair[4].u_bank_lo.u_macro/clk``       314.8   381.9    67.1   230.0   271.2    41.2   50/35  no/yes
``u_store.g_pair[5].u_bank_hi.u_macro/clk``       323.2   378.1    54.9   236.4   267.3    30.9   50/35 yes/yes
``u_store.g_pair[5].u_bank_lo.u_macro/clk``       331.0   380.5    49.5   243.2   270.0    26.8   50/35 yes/yes
``u_store.g_pair[6].u_bank_hi.u_macro/clk``       330.6   375.2    44.5   243.0   261.9    18.9   50/35  yes/no
``u_store.g_pair[6].u_bank_lo.u_macro/clk``       323.5   375.0    51.5   236.7   262.9    26.2   50/35 yes/yes
``u_store.g_pair[7].u_bank_hi.u_macro/clk``       303.0   378.0    75.0   226.3   265.4    39.1   50/35  no/yes
``u_store.g_pair[7].u_bank_lo.u_macro/clk``       297.8   376.5    78.7   221.4   262.8    41.3   50/35  no/yes
=============================================== ======= ======= ======= ======= ======= ======= ======= =======

3. Status
=========

The schedule is not met. In run 19, 11 of 35 pins miss the 15 ps tolerance
at SS and 9 at FF (29 and 27 in run 18, 30 and 25 in run 17, 13 and 14 in
run 15, 13 and 13 in run 14, 14 and 11 in run 11, 19 and 14 in run 9).
The misses are made where the taps are placed. Only a few tree nets
arrive early enough for a 50 ps lead within reach of the banks. Up to run
18 each net carried two taps, taken by the pins that chose first, and
the stage's own estimate missed 28 pins at SS. From run 19 a core_clk net
takes six, and mac_clk and dma_clk nets two, since five tap drivers on one
mac_clk net slowed its edge to 490 ps. The worst pin of run 19, store
pair 7's low bank, takes its tap from a level-4 net and leads by 78.7 ps
at SS.

The routed lead stage (``make leads``) brought the misses from 17 to 12
in run 13, but it stands outside the chain, because its tap moves cost
the ACK/NAK walk 15 ps of setup. On the staging macros the lead at FF is
0.5 to 0.6 of that at SS, against 0.7 in the schedule. The miss stands in
signoff/pending (sram_offsets). Hold at every SRAM input is met at both
corners by the repair, so the misses cost area rather than timing.
