Run 1: First Placement of the RTL
=================================

1. Run
------

The first complete RTL (all units of ``rpb.sv``, file set sum d2cf3245c53b)
was synthesized at ``BANK_PAIRS = 8`` and taken through ``make place``:
floorplan, grid, scan swap, global placement, 16 chains, repair and
detailed placement, then timing at SS with scan flops, 5% OCV, the 10% SRAM
derate and setup uncertainty, under ideal clocks. The same RTL was also
synthesized at ``BANK_PAIRS = 4`` to count its cells.

The results are below.

====================================== ============== ==============
Figure                                 BANK_PAIRS 8   BANK_PAIRS 4
====================================== ============== ==============
Synthesized cells                      124,601        118,614
Registers                              31,435         29,055
Synthesized area, macros in (um2)      49,083         36,992
Die (um)                               361.7 x 226.8  315.4 x 196.6
Placed cells                           150,105        not placed
Placed cell area (um2)                 23,968         not placed
Setup WNS at SS (ps)                   -769.7         not placed
Setup TNS at SS (ns)                   -4,811         not placed
Failing endpoints                      18,578         not placed
Global route overflow                  0              not placed
SLVT share of cells                    27.8%          not placed
====================================== ============== ==============

The floorplan and scan check passed every target on the placed design, and
the chains hold 2,209 or 2,210 core flops each, 309 mac_clk flops and 127
dma_clk flops.

2. Size
-------

Both settings exceed the 110,000 synthesized cells that a sign-off run fits
on the build machine, and the estimate of 80,000 instances by half.
``BANK_PAIRS = 4`` saves only 5%, because the store holds 4,517 of the
31,435 registers. The descriptor table holds 15,497, of which 10,240 are
the next-descriptor links (``u_desc_table.g_next[*].value``, 1,024 entries
of 10 bits) kept in flops, each with a 1,280-pin select net.

3. Timing
---------

Synthesis missed core_clk by 640 ps on its own estimate, so it relaxed the
whole clock (note FLOW-042 of the synthesis log), and placement repair then
grew the cell area by 23% and the SLVT share to 27.8%. The worst paths are
logic depth in the RTL, not wire. They are grouped below by start and end,
with the number of endpoints whose worst path they are; the SRAM hop was
timed on its own.

======== ========= ================================== ==================================================
WNS (ps) Endpoints Startpoint                         Endpoint
======== ========= ================================== ==================================================
-769.7   18        ``u_ack_nak.request_qp[*]``        ``u_replay.f_desc[*]``, ``p_unsent``, ``verify_*``
-644.4   115       ``u_ack_nak.walking``              ``u_ack_nak.job[*][*]``
-640.2   11        ``u_ack_nak.cursor[*]``            ``u_ack_nak.job[*][*]``
-570.5   18        ``u_ack_nak.cursor[*]``            ``u_qp_table.g_bank[*].u_ram.u_macro``
-509.7   266       ``u_ack_nak.walking``              ``u_qp_table.g_bank[*].u_ram.u_macro``
-493.9   3         ``u_replay.out_read[*]``           ``u_replay.ctl[*]``
-464.2   251       ``u_replay.out_read[*]``           ``u_ingress.unsent[*]``
-315.7   150       ``u_replay.serving_qp_q[*]``       ``u_store.g_pair[*].u_bank_*.u_macro``
-241.4   (hop)     ``u_desc_table.g_bank[3].u_ram``   ``u_store.g_pair[7].u_bank_hi.u_macro/addr_in``
-136.7   1         ``u_desc_table.g_next[781]``       ``scan_out[10]``
======== ========= ================================== ==================================================

The path from ``u_ack_nak.request_qp`` passes about 40 cells before it
reaches the replay engine. The descriptor-to-staging hop, budgeted at
375 ps of logic and wire, takes 640 ps through 16 cells after the SRAM's
240 ps read, so the hop's logic, not its 250 um, is what misses. The RTL has
to cut these paths before placement can be judged on wire.

4. Not checked
--------------

No clock tree was built, so hold and the SRAM offsets are not judged, and
nothing was routed. The shift mode was timed only by the early sign-off run.
``BANK_PAIRS = 4`` was synthesized and floorplanned, not placed.
