Run 2: Store Rework and the Bank-Pair Setting
=============================================

1. Run
------

The RTL of commit a1f8d71, which differs from its parent only in the
default of ``BANK_PAIRS``, takes every write of the store, the descriptor records and the page
links through one-entry hold slots, pipelines the lookup units and the
replay engine's flag lookup, and fixes the bench failures of run 1. It was
taken through ``make place``, ``cts`` and ``groute`` at both ends of the
allowed ``BANK_PAIRS`` range.

The table gives the figures. Timing is at SS with scan flops, OCV, the SRAM
derate and uncertainty; placed timing is under ideal clocks, and the global
route figures are after the clock tree and repair on global-route
parasitics.

====================================== ================ ================
Figure                                 BANK_PAIRS 4     BANK_PAIRS 8
====================================== ================ ================
Synthesized cells                      99,908           103,415
Registers                              28,293           29,646
Placed cells                           117,368          122,244
Placed setup WNS (ps)                  -638.5           -538.6
Placed setup TNS (ns)                  -984             -710
SLVT share of placed cells             15.8%            37.3%
core_clk tree latency (ps)             58 to 456        53 to 475
core_clk register spread, timer (ps)   81.2             85.8
Utilization after the tree             70.8%            69.7%
Global route                           failed           complete
Die share over routing capacity        16.9%            12.5%
Gcell edges short of free tracks       1,294            0
Setup WNS at global route (ps)         not reached      -566.5
Hold WNS at global route (ps)          not reached      +1.6
====================================== ================ ================

2. Decision
-----------

The store rework took the two settings to within 4% of each other, both
about 25% over the estimate of 80,000 instances, because the cells now sit
in the control and lookup units, not in the store. At four pairs the staging
and lookup macros take most of the smaller outline and leave the logic in
narrow strips (``bank_pairs_4.png``), and global routing stops with
congestion (GRT-0116), 1,294 gcell edges short of tracks and 3,048 nets
crossing the lower left quarter over 1,907 tracks. At eight pairs the same
logic routes globally with no edge short of free tracks. ``BANK_PAIRS``
therefore stays at 8, against the rule of taking the setting nearest
80,000, which would give 4 by 3,500 cells. The miss of the estimate stays
listed.

3. Open
-------

* Setup misses by about 540 ps; the worst paths start at the ACK/NAK
  walk state (``u_ack_nak.walking``, ``job``) and the replay engine's flag
  lookup (``u_replay.flag_desc``).
* The SLVT share at eight pairs is 37.3%, over the 32% target, because
  setup repair swaps the cells of failing paths.
* core_clk latency reaches 475 ps against 380 ps, in 14 levels.
* No detailed route was started, since setup is far from met.
