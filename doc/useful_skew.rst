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
make an offset. The flops within 30 um of a macro's outline are its local
flops, and the lead is their mean arrival less the arrival at the SRAM's
clock pin.

The node of each tap is chosen from measured arrivals. Once every tap
stands, the flow measures each tap's delay from the driver's input to the
pin, keeps the node with the smallest lead error so far, and tries the node
predicted best from that delay and the new node's distance from the pin.
No net carries more than two taps, because the drivers' load on one net
slowed every sink behind it.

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

The arrivals are those of run 9 (runs/09_both_modes.rst). They are
nominal (derates off), from the parasitics that the sign-off command
extracted from the layout after the repair on extracted wires, which are
the same at both corners on this kit. They were measured by
``make signoff-scripts`` (build/signoff_checks/clock/leads.tsv). Times are
in ps from the clock's source edge, and the last column gives the planned
lead at SS and FF.

=============================================== ======= ======= ======= ======= ======= ======= =======
SRAM clock pin                                  SS SRAM SS flop SS lead FF SRAM FF flop FF lead Planned
=============================================== ======= ======= ======= ======= ======= ======= =======
``u_desc_table.g_bank[0].u_ram.u_macro/clk``      362.1   384.6    22.5   252.2   267.9    15.6   50/35
``u_desc_table.g_bank[1].u_ram.u_macro/clk``      364.3   385.0    20.8   254.9   267.8    13.0   50/35
``u_desc_table.g_bank[2].u_ram.u_macro/clk``      357.1   381.3    24.3   247.8   264.8    17.0   50/35
``u_desc_table.g_bank[3].u_ram.u_macro/clk``      311.1   375.7    64.6   221.6   260.3    38.7   50/35
``u_egress_fifo.g_slice[0].u_ram.u_macro/rclk``   302.6   295.7    -6.9   215.1   210.1    -4.9   30/20
``u_egress_fifo.g_slice[0].u_ram.u_macro/wclk``   356.1   380.3    24.3   248.4   263.3    14.9   50/35
``u_egress_fifo.g_slice[1].u_ram.u_macro/rclk``   262.0   294.6    32.6   186.4   208.4    21.9   30/20
``u_egress_fifo.g_slice[1].u_ram.u_macro/wclk``   360.9   381.3    20.4   251.7   263.9    12.2   50/35
``u_egress_fifo.g_slice[2].u_ram.u_macro/rclk``   259.6   294.2    34.6   184.5   207.8    23.4   30/20
``u_egress_fifo.g_slice[2].u_ram.u_macro/wclk``   330.9   380.2    49.3   236.0   264.2    28.2   50/35
``u_egress_fifo.g_slice[3].u_ram.u_macro/rclk``   268.1   295.7    27.6   196.6   210.0    13.4   30/20
``u_egress_fifo.g_slice[3].u_ram.u_macro/wclk``   349.9   380.4    30.5   253.2   263.9    10.7   50/35
``u_egress_fifo.g_slice[4].u_ram.u_macro/rclk``   247.5   294.5    47.0   177.6   208.3    30.7   30/20
``u_egress_fifo.g_slice[4].u_ram.u_macro/wclk``   327.4   382.0    54.6   228.8   264.5    35.7   50/35
``u_page_link.u_ram.u_macro/clk``                 332.9   381.8    49.0   233.0   266.5    33.4   50/35
``u_qp_table.g_bank[0].u_ram.u_macro/rclk``       316.9   380.2    63.3   222.3   265.5    43.2   50/35
``u_qp_table.g_bank[0].u_ram.u_macro/wclk``       317.1   380.2    63.1   222.4   265.5    43.1   50/35
``u_qp_table.g_bank[1].u_ram.u_macro/rclk``       326.9   382.3    55.4   228.8   266.6    37.8   50/35
``u_qp_table.g_bank[1].u_ram.u_macro/wclk``       327.1   382.3    55.2   229.0   266.6    37.6   50/35
``u_store.g_pair[0].u_bank_hi.u_macro/clk``       374.4   377.0     2.6   260.9   260.1    -0.7   50/35
``u_store.g_pair[0].u_bank_lo.u_macro/clk``       382.4   377.0    -5.4   268.5   260.6    -7.9   50/35
``u_store.g_pair[1].u_bank_hi.u_macro/clk``       361.7   377.4    15.7   259.1   264.5     5.4   50/35
``u_store.g_pair[1].u_bank_lo.u_macro/clk``       342.7   376.8    34.1   241.9   261.2    19.2   50/35
``u_store.g_pair[2].u_bank_hi.u_macro/clk``       336.4   379.0    42.6   244.4   264.1    19.7   50/35
``u_store.g_pair[2].u_bank_lo.u_macro/clk``       311.0   378.5    67.5   222.6   264.9    42.3   50/35
``u_store.g_pair[3].u_bank_hi.u_macro/clk``       318.2   382.5    64.3   235.0   267.7    32.6   50/35
``u_store.g_pair[3].u_bank_lo.u_macro/clk``       308.4   382.0    73.6   225.8   266.9    41.1   50/35
``u_store.g_pair[4].u_bank_hi.u_macro/clk``       343.1   379.2    36.1   242.3   266.2    23.9   50/35
``u_store.g_pair[4].u_bank_lo.u_macro/clk``       340.5   380.5    39.9   250.1   266.9    16.8   50/35
``u_store.g_pair[5].u_bank_hi.u_macro/clk``       331.6   376.9    45.4   244.0   262.8    18.8   50/35
``u_store.g_pair[5].u_bank_lo.u_macro/clk``       309.8   377.2    67.4   224.3   264.1    39.8   50/35
``u_store.g_pair[6].u_bank_hi.u_macro/clk``       312.6   377.8    65.2   226.7   261.7    35.0   50/35
``u_store.g_pair[6].u_bank_lo.u_macro/clk``       298.8   377.4    78.6   214.3   261.3    47.0   50/35
``u_store.g_pair[7].u_bank_hi.u_macro/clk``       300.9   378.5    77.6   224.4   263.7    39.3   50/35
``u_store.g_pair[7].u_bank_lo.u_macro/clk``       299.7   378.6    78.9   222.8   262.6    39.8   50/35
=============================================== ======= ======= ======= ======= ======= ======= =======

3. Status
=========

The schedule is not met. In run 9, 19 of 35 pins miss the 15 ps tolerance
at SS and 14 of 35 at FF (30 and 22 in run 7). The taps are placed from
tap delays measured on the placed design, before timing repair, hold
buffers and routing move the tree's arrivals. Two kinds of miss remain.

* Leads too short (11 pins): store pairs 0 and 1 (-5.4 to 34.1 ps against
  50 ps at SS), descriptor banks 0 to 2 (20.8 to 24.3 ps), the write clocks
  of egress FIFO slices 0, 1 and 3 (20.4 to 30.5 ps) and the read clock of
  slice 0 (-6.9 ps against 30 ps). The early nodes near them already carry
  two taps each, and the flow finds no other node that promises a gain.
* Leads too long (8 pins): the staging macros of pairs 2, 3, 5, 6 and 7
  (65.2 to 78.9 ps) and the read clock of egress FIFO slice 4 (47.0 ps
  against 30 ps). Their tap wires run for 100 um and more on M6 and M7,
  which the placed estimate prices higher than extraction finds, so the
  taps come out earlier than the flow measured them.

The miss stands in signoff/pending (sram_offsets). Hold at every SRAM input
is met at both corners in run 9 by the repair, with 5.72% of the cell area
in hold buffers, so the misses cost area rather than timing.
