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
from the clock's mean. In run 18, 48 such buffers delay 124 clock pins.
Each buffer adds 35 to 51 ps at SS (run 15), more than the 15 ps that the
cap assumes, so a delayed register can end up past the latest undelayed
flop (runs/15_capped_skew.rst). In run 18 the latest is
``u_ack_nak.una_walked[21]``, behind such a buffer, at 438.8 ps at SS.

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

The arrivals are those of run 18 (runs/18_walk_split.rst). They are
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
``u_desc_table.g_bank[0].u_ram.u_macro/clk``      376.3   390.0    13.7   267.5   275.2     7.7   50/35   no/no
``u_desc_table.g_bank[1].u_ram.u_macro/clk``      375.7   394.5    18.8   267.0   279.2    12.2   50/35   no/no
``u_desc_table.g_bank[2].u_ram.u_macro/clk``      374.7   392.5    17.8   266.8   278.7    11.9   50/35   no/no
``u_desc_table.g_bank[3].u_ram.u_macro/clk``      378.5   386.7     8.2   267.1   273.8     6.7   50/35   no/no
``u_egress_fifo.g_slice[0].u_ram.u_macro/rclk``   322.6   316.8    -5.9   229.6   226.2    -3.4   30/20   no/no
``u_egress_fifo.g_slice[0].u_ram.u_macro/wclk``   369.5   389.2    19.8   257.5   270.3    12.8   50/35   no/no
``u_egress_fifo.g_slice[1].u_ram.u_macro/rclk``   256.3   315.7    59.4   183.9   224.9    41.1   30/20   no/no
``u_egress_fifo.g_slice[1].u_ram.u_macro/wclk``   368.0   388.6    20.6   256.2   270.0    13.9   50/35   no/no
``u_egress_fifo.g_slice[2].u_ram.u_macro/rclk``   288.1   315.6    27.6   205.5   224.9    19.4   30/20 yes/yes
``u_egress_fifo.g_slice[2].u_ram.u_macro/wclk``   365.4   386.8    21.5   256.2   269.8    13.6   50/35   no/no
``u_egress_fifo.g_slice[3].u_ram.u_macro/rclk``   268.4   316.6    48.2   195.0   226.1    31.1   30/20  no/yes
``u_egress_fifo.g_slice[3].u_ram.u_macro/wclk``   370.8   389.5    18.7   258.6   271.2    12.6   50/35   no/no
``u_egress_fifo.g_slice[4].u_ram.u_macro/rclk``   287.9   315.7    27.9   205.6   225.0    19.4   30/20 yes/yes
``u_egress_fifo.g_slice[4].u_ram.u_macro/wclk``   341.7   387.9    46.2   240.6   270.0    29.5   50/35 yes/yes
``u_page_link.u_ram.u_macro/clk``                 371.0   389.6    18.6   267.6   273.9     6.3   50/35   no/no
``u_qp_table.g_bank[0].u_ram.u_macro/rclk``       382.7   388.7     6.1   278.4   272.6    -5.8   50/35   no/no
``u_qp_table.g_bank[0].u_ram.u_macro/wclk``       368.4   388.7    20.3   256.6   272.6    16.0   50/35   no/no
``u_qp_table.g_bank[1].u_ram.u_macro/rclk``       368.6   388.0    19.3   257.3   272.4    15.0   50/35   no/no
``u_qp_table.g_bank[1].u_ram.u_macro/wclk``       360.6   388.0    27.4   259.5   272.4    12.9   50/35   no/no
``u_store.g_pair[0].u_bank_hi.u_macro/clk``       393.2   388.7    -4.5   281.0   274.3    -6.7   50/35   no/no
``u_store.g_pair[0].u_bank_lo.u_macro/clk``       396.6   388.9    -7.7   284.1   274.6    -9.5   50/35   no/no
``u_store.g_pair[1].u_bank_hi.u_macro/clk``       375.2   387.8    12.6   271.7   274.5     2.8   50/35   no/no
``u_store.g_pair[1].u_bank_lo.u_macro/clk``       387.5   388.4     0.9   283.1   274.4    -8.7   50/35   no/no
``u_store.g_pair[2].u_bank_hi.u_macro/clk``       387.5   388.5     1.0   282.6   274.7    -7.9   50/35   no/no
``u_store.g_pair[2].u_bank_lo.u_macro/clk``       372.8   389.0    16.2   269.0   274.8     5.8   50/35   no/no
``u_store.g_pair[3].u_bank_hi.u_macro/clk``       364.6   394.4    29.8   264.6   280.7    16.2   50/35   no/no
``u_store.g_pair[3].u_bank_lo.u_macro/clk``       380.4   391.1    10.8   278.8   277.7    -1.0   50/35   no/no
``u_store.g_pair[4].u_bank_hi.u_macro/clk``       324.6   394.6    70.0   245.0   281.5    36.5   50/35  no/yes
``u_store.g_pair[4].u_bank_lo.u_macro/clk``       305.7   394.9    89.2   227.6   281.8    54.3   50/35   no/no
``u_store.g_pair[5].u_bank_hi.u_macro/clk``       370.0   388.4    18.5   268.2   274.1     5.9   50/35   no/no
``u_store.g_pair[5].u_bank_lo.u_macro/clk``       341.6   389.4    47.8   251.0   276.3    25.3   50/35 yes/yes
``u_store.g_pair[6].u_bank_hi.u_macro/clk``       358.1   388.2    30.1   256.1   270.8    14.7   50/35   no/no
``u_store.g_pair[6].u_bank_lo.u_macro/clk``       360.8   387.7    26.9   269.1   271.4     2.3   50/35   no/no
``u_store.g_pair[7].u_bank_hi.u_macro/clk``       325.2   388.7    63.5   235.3   272.7    37.4   50/35 yes/yes
``u_store.g_pair[7].u_bank_lo.u_macro/clk``       342.3   389.2    46.9   250.9   271.8    20.9   50/35 yes/yes
=============================================== ======= ======= ======= ======= ======= ======= ======= =======

3. Status
=========

The schedule is not met. In run 18, 29 of 35 pins miss the 15 ps tolerance
at SS and 27 at FF (30 and 25 in run 17, 13 and 14 in run 15, 13 and 13 in
run 14, 14 and 11 in run 11, 19 and 14 in run 9). The misses are made where
the taps are placed: the clock-tree stage's own estimate already misses 28
pins at SS in run 18, and routing moves the leads by -4.3 to +13.0 ps.
Only a few tree nets arrive early enough for a 50 ps lead within reach of
the banks, and each carries two taps at most, taken by the pins that
choose first, so most pins keep a node that arrives too late. The limit
came in because five tap drivers on one mac_clk net slowed its edge to
490 ps. Run alone on run 18's placement, the tap section misses 10 pins
with four taps a net and 2 with eight (runs/18_walk_split.rst, section 6).
What a higher limit costs in slew, insertion and setup after routing is
not yet known.

The routed lead stage (``make leads``) brought the misses from 17 to 12
in run 13, but it stands outside the chain, because its tap moves cost
the ACK/NAK walk 15 ps of setup. On the staging macros the lead at FF is
0.5 to 0.6 of that at SS, against 0.7 in the schedule. The miss stands in
signoff/pending (sram_offsets). Hold at every SRAM input is met at both
corners by the repair, so the misses cost area rather than timing.
