Run 13: Hold Repair off the Pin Nets
====================================

1. Run
------

Run 13 takes the RTL and placement of run 12 with two flow changes. Hold
repair may no longer buffer the nets from the data input pins to their
port buffers, in the tree's, the global route's and the routed repair
(commit e8a5b3f), because in run 12 three buffers there, for one skid
register, delayed all the loads of ``in_qp[7]``. The SRAM lead stage of
the trial on run 11 (runs/13_sram_leads_trial.rst) ran between detailed
routing and the routed repair, with the taps of the tree stage timed on the
late arrival.

2. Result
---------

The placement is identical to run 12's. The table gives the flow's figures.

================================= ============= ============= =============
Figure                            Run 12        Run 13        Run 13, no
                                                              lead stage
================================= ============= ============= =============
Tree stage, setup WNS             -38.6 ps      -32.7 ps      -32.7 ps
Global route WNS                  -55.6 ps      -63.0 ps      -63.0 ps
Router markers                    0             0             0
SRAM pins over 15 ps, either      not measured  17, then 12   not measured
corner (flow extraction)
Routed repair, setup WNS          -24.2 ps      -37.5 ps      -22.7 ps
Routed repair, setup TNS          -2.67 ns      -3.52 ns      -0.74 ns
Routed repair, hold WNS           +16.0 ps      +16.3 ps      +10.7 ps
Failing setup ends                231           269           106
Hold buffers, area share          6.20%         6.61%         6.49%
================================= ============= ============= =============

The ingress group registers no longer fail: ``in_qp[7]`` keeps no buffer
ahead of its port buffer, and the skid register's hold delay sits on its
own branch. The worst paths are now those of the ACK/NAK retire walk, from
the cursor to the job count, the remaining count and the walked una:

::

    clock network delay (propagated)               410.2   launch, cursor[1]
    u_ack_nak.cursor[1]$_DFFE_PP_/QN                58.8   469.0
    ...                                                    (28 cells)
    u_ack_nak.job_count[2]$_DFF_P_/D                      1048.5
    clock network delay (propagated)               332.0   capture
    clock reconvergence pessimism                   27.7
    slack (VIOLATED)                                       -37.5

The cursor stands beside the descriptor table's selections at x = 263 um,
and the registers that it feeds at x = 84 to 113 um, in another subtree of
the tree that parts from the cursor's at the third level. Their nominal
arrivals differ by 41 ps, against the path.

The SRAM lead stage brought the pins off their lead from 17 to 12, but its
tap moves loaded the tree, and the walk lost 15 ps: the routed repair from
the same detailed route without the stage ended at -22.7 ps. The stage was
taken out of the chain and stays as ``make leads`` (commit 1157ec4).

3. Not Run
----------

Sign-off was not run on run 13, since the flow did not close. The fix that
followed is a useful-skew step in the routed repair stage for the capture
registers of the walk (run 14).
