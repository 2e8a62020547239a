Run 12: Port Reference on Loaded Arrivals
=========================================

1. Run
------

Run 11 passed the flow's routed check at +0.5 ps, while sign-off found nine
ACK input paths at -5.2 ps. Both extractions were compared on run 11's
routed database (``make correlation``, each extraction choosing its own
reference register). The table gives the mean clock arrival of the port
registers and the references, midway between early and late.

====== ======================= ===== ======== ==========
Corner Group                   Flow  Sign-off Difference
====== ======================= ===== ======== ==========
SS     core_clk reference      379.8 380.3    +0.5
SS     mac_clk reference       272.9 275.1    +2.2
SS     ingress registers (938) 370.9 371.8    +0.9
SS     ack registers (72)      371.2 371.6    +0.4
SS     egress registers (315)  274.3 276.5    +2.2
FF     core_clk reference      260.0 261.5    +1.5
FF     ack registers (72)      253.1 254.5    +1.4
FF     egress registers (315)  196.4 199.0    +2.6
====== ======================= ===== ======== ==========

Over the 100 worst setup endpoints at SS the flow reads 1.2 to 6.3 ps less
slack than sign-off (mean 3.9 ps). Over the 100 worst hold endpoints at FF
it reads between 1.4 ps less and 1.7 ps more. The extractors differ by
about 13% in signal-net capacitance, the flow's being the higher, and agree
on the clock arrivals.

The cause of the miss was elsewhere. Each constraint file chooses the
register whose arrival is nearest the mean when it is read, and every stage
read the constraints before it estimated or extracted a wire. On arrivals
without wires the mean was 240.7 ps at SS, and the register chosen then
(``u_ack_nak.idle[0][0]``) arrived 11 ps before the extracted mean. Read
again on the routed repair's extraction, the same database reads -4.1 ps
on the ACK paths instead of +0.6 ps.

Run 12 takes the RTL of run 11 with three flow changes:

* Every stage reads the constraints again once its wires are estimated or
  extracted (commit 078fb0b).
* The ACK skid register is held in a band 4.32 um deep by the ACK pins
  (commit 21d918e).
* The die at eight pairs is the frozen outline from the settings, 354.78 x
  222.48 um, at 63.1% starting utilization (commit 45a02b4).

2. Result
---------

The table compares the flow's figures with run 11.

================================= ============= =============
Figure                            Run 11        Run 12
================================= ============= =============
Die                               355.27 x      354.78 x
                                  222.48 um     222.48 um
Placed WNS                        -65.9 ps      -18.6 ps
Placed TNS                        -0.78 ns      -0.05 ns
Placed cells                      126,652       126,433
Global route WNS                  -23.2 ps      -55.6 ps
Global route overflow             0 short       0 short
Router markers                    0             0
Routed repair, setup WNS          +0.5 ps       -24.2 ps
Routed repair, setup TNS          0             -2.67 ns
Routed repair, hold WNS           +14.7 ps      +16.0 ps
Hold buffers, all                 18,599        18,922
================================= ============= =============

The ACK paths no longer fail. The placed walk loop came out at -18.6 ps, so
the placed target of -35 ps is met on this placement. The routed repair
ended short on 231 endpoints, 81 of the worst 100 on the ingress group
registers (``u_ingress.group_copy``). The worst path shows the cause:

::

    in_qp[7] (in)                                  4.4   679.2
    hold180752/Y (BUFx6f_ASAP7_75t_SL)            18.3   697.5
    hold180753/Y (BUFx6f_ASAP7_75t_SL)            15.3   712.8
    hold180754/Y (BUFx6f_ASAP7_75t_SL)            16.1   728.9
    input151/Y (BUFx12f_ASAP7_75t_SL)             17.6   746.5
    ...
    u_ingress.group_copy[7][11]$_DFF_P_/D               1001.4
    slack (VIOLATED)                                     -24.1

The tree's hold repair put three buffers (126 ps at SS as first sized) on
the net between the pin and its port buffer, for the skid register that
takes ``in_qp[7]`` directly, whose clock at FF is 40 ps later than the
reference. Placed there, they delay every load of the pin, and the group
registers behind 250 ps of logic lost their setup slack. With the
reference chosen before any wire in run 11, the skid registers' hold
looked easier and no such buffer was placed.

The fix for the next run keeps hold repair off the nets from the data
input pins to their port buffers in every stage (commit e8a5b3f), so that
hold delay lands on the branch of the register that needs it.

3. Not Run
----------

Sign-off was not run on run 12, since the flow did not close. The routed
check of the test command would fail on the setup miss.
