Run 1: First Placement of the RTL
=================================

1. Run
------

The first complete RTL, as committed in 82379b3, was synthesized at ``BANK_PAIRS = 8`` and taken through ``make place``:
floorplan, grid, scan swap, global placement, 16 chains, repair and
detailed placement, then timing at SS with scan flops, 5% OCV, the 10% SRAM
derate and setup uncertainty, under ideal clocks. The same RTL was also
synthesized at ``BANK_PAIRS = 4`` to count its cells.

The results are below.

====================================== ============== ==============
Figure                                 BANK_PAIRS 8   BANK_PAIRS 4
====================================== ============== ==============
Synthesized cells                      124,221        114,577
Registers                              31,435         29,055
Synthesized area, macros in (um2)      49,042         36,535
Die (um)                               361.4 x 226.8  315.1 x 194.4
Placed cells                           148,892        not placed
Placed cell area (um2)                 23,819         not placed
Setup WNS at SS (ps)                   -878.6         not placed
Setup TNS at SS (ns)                   -7,981         not placed
Failing endpoints                      19,096         not placed
Global route overflow                  0              not placed
SLVT share of cells                    26.4%          not placed
====================================== ============== ==============

The floorplan and scan check passed every target on the placed design, and
the chains hold 2,209 or 2,210 core flops each, 309 mac_clk flops and 127
dma_clk flops. The early sign-off run on the placed DEF passed lock,
placement, sdc, constrained and exceptions in both modes (SIGNOFF PARTIAL),
and the placed netlist was proved equal to the RTL in functional mode.
The global route leaves no overflow, but 16% of the die asks for more than
detailed routing can fill, 128% at worst near the egress FIFO channel.

2. Size
-------

Both settings exceed the 110,000 synthesized cells that a sign-off run fits
on the build machine, and the estimate of 80,000 instances by 43% and 55%.
``BANK_PAIRS = 4`` saves only 8%, because the store holds 4,517 of the
31,435 registers. The descriptor table holds 15,497, of which 10,240 are
the next-descriptor links (``u_desc_table.g_next[*].value``, 1,024 entries
of 10 bits) kept in flops, each with a 1,280-pin select net.

3. Timing
---------

Synthesis missed core_clk by 771 ps on its own estimate, so it relaxed the
whole clock (note FLOW-042 of the synthesis log), and placement repair then
grew the cell area by 22% and the SLVT share to 26.4%. The worst paths are
logic depth in the RTL, not wire. They are grouped below by start and end,
with the number of endpoints whose worst path they are; the SRAM hop was
timed on its own.

======== ========= ======================================== ==============================================
WNS (ps) Endpoints Startpoint                               Endpoint
======== ========= ======================================== ==============================================
-878.6   18        ``u_replay.pipe_a_valid``                ``u_replay.f_desc[*]``, ``verify_*``, ``p_*``
-872.4   126       ``u_ack_nak.job[*][*]``                  ``u_ack_nak.job[*][*]``
-786.4   261       ``u_ack_nak.job[*][*]``                  ``u_qp_table.g_bank[*].u_ram.u_macro``
-747.4   10        ``u_ack_nak.job[*][*]``                  ``u_ack_nak.request_head[*]``
-698.6   32        ``u_ack_nak.job[*][*]``                  ``u_config.dropped_acks[*]``
-452.3   (hop)     ``u_desc_table.g_bank[3].u_ram.u_macro`` ``u_store.g_pair[7].u_bank_hi.u_macro``
-267.9   (hop)     ``u_qp_table.g_bank[*].u_ram.u_macro``   ``u_desc_table.g_bank[2].u_ram.u_macro/wd_in``
-181.8   1         ``u_replay.f_desc[2]``                   ``scan_out[6]``
-96.0    1         ``u_core_reset_sync.stage2``             ``in_tready``
======== ========= ======================================== ==============================================

The replay lookup's ``pipe_a_valid`` and the ACK walk's ``job`` registers
each pass some 35 cells before their endpoints. The descriptor-to-staging
hop, budgeted at 375 ps of logic and wire, misses by 452 ps after the
SRAM's 240 ps read, and most of that is logic between the read data and the
staging address, not its 250 um of wire. The RTL has to cut these paths
before placement can be judged on wire. The scan output and ``in_tready``
misses are long port wires that repair left behind the worse paths.

4. Not checked
--------------

No clock tree was built, so hold and the SRAM offsets are not judged, and
nothing was routed. The shift mode was timed only by the early sign-off run.
``BANK_PAIRS = 4`` was synthesized and floorplanned, not placed.
