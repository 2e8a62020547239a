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

The arrivals are those of run 21 (runs/21_waiting_trim.rst). They are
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
``u_desc_table.g_bank[0].u_ram.u_macro/clk``      372.1   415.3    43.2   254.0   278.7    24.8   50/35 yes/yes
``u_desc_table.g_bank[1].u_ram.u_macro/clk``      370.1   413.9    43.7   256.7   277.3    20.6   50/35 yes/yes
``u_desc_table.g_bank[2].u_ram.u_macro/clk``      375.5   413.5    38.0   261.5   278.2    16.7   50/35  yes/no
``u_desc_table.g_bank[3].u_ram.u_macro/clk``      374.9   413.7    38.8   260.9   279.6    18.7   50/35  yes/no
``u_egress_fifo.g_slice[0].u_ram.u_macro/rclk``   341.8   368.5    26.6   237.2   256.1    18.9   30/20 yes/yes
``u_egress_fifo.g_slice[0].u_ram.u_macro/wclk``   372.8   421.5    48.7   259.2   284.4    25.2   50/35 yes/yes
``u_egress_fifo.g_slice[1].u_ram.u_macro/rclk``   355.4   373.6    18.2   253.3   258.5     5.2   30/20 yes/yes
``u_egress_fifo.g_slice[1].u_ram.u_macro/wclk``   377.0   420.2    43.2   258.4   282.5    24.1   50/35 yes/yes
``u_egress_fifo.g_slice[2].u_ram.u_macro/rclk``   349.3   374.1    24.8   244.0   258.8    14.8   30/20 yes/yes
``u_egress_fifo.g_slice[2].u_ram.u_macro/wclk``   364.4   419.9    55.5   251.0   282.8    31.9   50/35 yes/yes
``u_egress_fifo.g_slice[3].u_ram.u_macro/rclk``   344.5   369.0    24.5   239.8   256.6    16.8   30/20 yes/yes
``u_egress_fifo.g_slice[3].u_ram.u_macro/wclk``   367.0   422.3    55.2   254.9   285.7    30.9   50/35 yes/yes
``u_egress_fifo.g_slice[4].u_ram.u_macro/rclk``   335.6   373.6    38.0   236.6   258.5    21.9   30/20 yes/yes
``u_egress_fifo.g_slice[4].u_ram.u_macro/wclk``   371.6   421.2    49.7   259.1   283.9    24.8   50/35 yes/yes
``u_page_link.u_ram.u_macro/clk``                 370.1   418.0    47.9   256.9   282.2    25.3   50/35 yes/yes
``u_qp_table.g_bank[0].u_ram.u_macro/rclk``       373.4   418.1    44.7   259.8   282.1    22.2   50/35 yes/yes
``u_qp_table.g_bank[0].u_ram.u_macro/wclk``       373.5   418.1    44.6   260.0   282.1    22.1   50/35 yes/yes
``u_qp_table.g_bank[1].u_ram.u_macro/rclk``       362.5   417.0    54.5   250.6   280.9    30.3   50/35 yes/yes
``u_qp_table.g_bank[1].u_ram.u_macro/wclk``       363.0   417.0    54.0   251.0   280.9    29.8   50/35 yes/yes
``u_store.g_pair[0].u_bank_hi.u_macro/clk``       367.2   422.4    55.2   255.3   287.8    32.5   50/35 yes/yes
``u_store.g_pair[0].u_bank_lo.u_macro/clk``       371.2   422.3    51.1   259.0   287.7    28.7   50/35 yes/yes
``u_store.g_pair[1].u_bank_hi.u_macro/clk``       370.6   422.1    51.5   258.4   287.8    29.4   50/35 yes/yes
``u_store.g_pair[1].u_bank_lo.u_macro/clk``       378.0   422.7    44.6   264.7   288.4    23.7   50/35 yes/yes
``u_store.g_pair[2].u_bank_hi.u_macro/clk``       351.7   417.8    66.1   250.2   282.0    31.8   50/35  no/yes
``u_store.g_pair[2].u_bank_lo.u_macro/clk``       365.9   419.3    53.3   253.3   284.2    30.9   50/35 yes/yes
``u_store.g_pair[3].u_bank_hi.u_macro/clk``       369.6   417.4    47.8   266.8   280.7    13.9   50/35  yes/no
``u_store.g_pair[3].u_bank_lo.u_macro/clk``       354.4   417.7    63.3   252.8   281.3    28.5   50/35 yes/yes
``u_store.g_pair[4].u_bank_hi.u_macro/clk``       363.3   415.9    52.6   251.7   279.3    27.6   50/35 yes/yes
``u_store.g_pair[4].u_bank_lo.u_macro/clk``       376.8   415.5    38.6   263.8   278.6    14.7   50/35  yes/no
``u_store.g_pair[5].u_bank_hi.u_macro/clk``       354.7   416.6    61.9   244.7   281.4    36.7   50/35 yes/yes
``u_store.g_pair[5].u_bank_lo.u_macro/clk``       361.6   415.8    54.2   250.1   280.1    29.9   50/35 yes/yes
``u_store.g_pair[6].u_bank_hi.u_macro/clk``       360.1   421.9    61.7   249.1   286.0    36.9   50/35 yes/yes
``u_store.g_pair[6].u_bank_lo.u_macro/clk``       355.9   420.5    64.6   245.5   285.0    39.5   50/35 yes/yes
``u_store.g_pair[7].u_bank_hi.u_macro/clk``       368.4   421.2    52.8   256.6   286.1    29.6   50/35 yes/yes
``u_store.g_pair[7].u_bank_lo.u_macro/clk``       375.5   422.3    46.8   262.0   286.5    24.4   50/35 yes/yes
=============================================== ======= ======= ======= ======= ======= ======= ======= =======

3. Status
=========

The schedule is not met. In run 21, 1 of 35 pins misses the 15 ps
tolerance at SS and 4 at FF (3 and 3 in run 20, 11 and 9 in run 19, 29 and 27 in run 18, 30 and 25 in
run 17, 13 and 14 in run 15, 13 and 13 in run 14, 14 and 11 in run 11, 19
and 14 in run 9). The misses are made where the taps are placed. Only a
few tree nets arrive early enough for a 50 ps lead within reach of the
banks. Up to run 18 each net carried two taps, taken by the pins that
chose first, and the stage's own estimate missed 28 pins at SS. From run
19 a core_clk net takes six, and mac_clk and dma_clk nets two. The worst
pin of run 21 at SS, store pair 2's high bank, leads by 66.1 ps against
50 ps, and at FF store pair 3's high bank by 13.9 ps against 35 ps.

The routed lead stage (``make leads``) brought the misses from 17 to 12
in run 13, but it stands outside the chain, because its tap moves cost
the ACK/NAK walk 15 ps of setup. On the staging macros the lead at FF is
0.5 to 0.6 of that at SS, against 0.7 in the schedule. The miss stands in
signoff/pending (sram_offsets). Hold at every SRAM input is met at both
corners by the repair, so the misses cost area rather than timing.
