Run 10: Refetch Request Number
==============================

1. Run
------

The sign-off structure check of run 9 found ``rf_data[127:112]`` constant,
because the refetch request number of doc/spec.rst section 11 was not
built. Run 10 tried to build it after the RTL freeze, with that report as
the reason. The refetch FIFO counted the requests that it took, from 0
after a core reset, and kept the 16-bit count in each entry beside the
request, so that a request offered again after a DMA reset kept its
number. The bench model checked the number of every new request, and took
a request offered again after a DMA reset as the same request only if its
number was unchanged. The change was commit a7624be (RTL) with commit
95b9652 (bench model), on the flow of run 9.

Every bench run passed in Verilator and in the four-state simulator with
the change. On the RTL that still sent zeros, test=refetch failed on its
second request with the message below.

::

    BENCH ERROR at 2731.410 ns, core cycle 3853: refetch request of QP 41 carries number 0, expected 1

2. Result
---------

Synthesis gave 105,254 cells and 31,797 registers, 96 registers more than
the frozen RTL. The new placement missed the placed target by far. All 259
failing endpoints lay in the ACK/NAK unit, on the retire walk from the
walk cursor through the descriptor selections to the QP progress flags.
The worst path runs through 30 cells, all SLVT.

::

    Startpoint: u_ack_nak.cursor[1]$_DFFE_PP_
    Endpoint: u_ack_nak.progress[147]$_DFF_P_
    setup_wns_ps    -73.7
    setup_tns_ps    -15722.2

The table compares the stages that the run reached with run 9.

=============================== ============= =============
Figure at SS                    Run 9         Run 10
=============================== ============= =============
Synthesized cells               105,980       105,254
Placed WNS                      -8.1 ps       -73.7 ps
Placed TNS                      -0.008 ns     -15.7 ns
Placed failing endpoints        1             259
Placed cells                    126,214       126,744
SLVT share, placed              20.6%         16.4%
WNS after the tree's repair     -29.5 ps      -109.8 ps
=============================== ============= =============

The RTL change does not touch the ACK/NAK unit. The walk is the same logic
in both runs, and the new netlist only placed it worse: in run 9 its
worst path met the period by 8 ps, by the placed repair's work. The run was
stopped in the clock-tree stage, after the setup repair ended at -109.8 ps,
because the routed repair of run 9 recovered about 28 ps from global route.

3. Decision
-----------

The change was taken back (commit 6872735), so that run 9 stays the layout
of the committed RTL and its sign-off. The request number and the constant
``rf_data[127:112]`` stay open. The walk's margin of 8 ps at placement is
not robust against a change elsewhere in the netlist, so the next attempt
needs the walk shortened in the RTL first, for example with the progress
flag set from a registered retire, and its effect on the timeout rounds
covered by the bench.

The bench check written for the number leaves three cases unexercised,
which the next attempt must add runs for: a request offered again after a
DMA reset (no run produces one), a refetch after a core reset that follows
earlier refetches, and the wrap at 65,536. A copy offered again with a new
number after its QP's rewind has ended would pass as a new request, since
the bench's flag of a DMA reset never clears.
