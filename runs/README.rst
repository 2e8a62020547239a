Flow Runs
=========

Each run of the flow that decided something has a record here. Timing is at
SS with scan flops, 5% OCV, the 10% derate on the SRAMs and setup
uncertainty; before the clock tree, clocks are ideal and hold is not
meaningful. Overflow is that of a global route of the placed design, and DRC
counts the router's markers once the design is routed.

1. Runs
-------

The table lists the runs in order.

=== ================== ========== ============ ========== ======== ===== ============ ======= ==========================
Run Stage reached      WNS (ps)   TNS (ns)     Hold (ps)  Overflow DRC   Area (um2)   Cells   Record
=== ================== ========== ============ ========== ======== ===== ============ ======= ==========================
1   detailed placement -878.6     -7,981       ideal      0        none  23,819       148,892 ``01_first_placement.rst``
=== ================== ========== ============ ========== ======== ===== ============ ======= ==========================

Area and cells are the placed standard cells, taps and macros left out. Run
1 took the RTL of commit 82379b3. Its synthesized count is 124,221 cells at
``BANK_PAIRS = 8`` and 114,577 at 4.

2. Layout
---------

``placed.png`` shows run 1: the staging row along the north edge,
the lookup cluster on the south edge, the egress FIFO stacks at the east
edge, and the pin channels kept free of logic.
