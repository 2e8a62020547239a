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
1   detailed placement -769.7     -4,811       ideal      0        none  23,968       150,105 ``01_first_placement.rst``
=== ================== ========== ============ ========== ======== ===== ============ ======= ==========================

Area and cells are the placed standard cells, taps and macros left out. The
synthesized count of run 1 is 124,601 cells at ``BANK_PAIRS = 8`` and
118,614 at 4.

2. Layout
---------

``first_placement.png`` shows run 1: the staging row along the north edge,
the lookup cluster on the south edge, the egress FIFO stacks at the east
edge, and the pin channels kept free of logic.
