Run 16 Trials: the Useful-Skew Step's Delay Element and Cap
===========================================================

1. Question
-----------

Run 15 misses the core_clk skew target (61.5 ps at SS against 60 ps)
because the useful-skew step of the routed repair caps a delay at the
tree's latest flop assuming 15 ps a buffer. The trials measure what each
skew buffer adds and try a finer delay element and a cap on the skew
limit, on copies of the stage, to choose the change for the next run.

Each trial runs the repair stage on extracted wires (flow/eco.tcl) on run
14's detailed route, which is also that of run 15 and of the release run,
with the step's settings given by the environment in a scratch copy of
the script. The trials ran two at a time at 7 threads each, where the flow
runs at 8, so their figures may differ slightly from a run of the flow.
Arrivals are the flow's, on its own extraction at SS with derates, about
5% later than those of the own clock check, which reads the sign-off
command's parasitics.

2. Run 15's Skew Buffers
------------------------

A script read run 15's repaired database with its routed extraction and
measured, for each of the 34 skew buffers (``BUFx4_ASAP7_75t_R``), the
arrival at its input and at its registers.

================================ ==================
Figure                           Run 15, SS
================================ ==================
Arrival at the buffers' inputs   384.5 to 396.1 ps
Arrival at the delayed registers 421.1 to 436.3 ps
Delay added by one buffer        35.3 to 51.8 ps
Registers on one buffer          1 to 13, 105 in all
Farthest register                6.0 um
Worst setup slack at them        +4.0 to +48.8 ps
================================ ==================

A buffer with one register 0.4 um away adds 36.6 ps: the delay is the
cell's own at the leaf slew, with the derate, and not the wire. The
registers of 26 of the 34 buffers end with over 20 ps of setup slack, so a
smaller step would have served them.

3. Trials
---------

The table gives the stage's end for each trial. "Cap" is the latest
arrival that a delayed register may reach, "Step" the delay that the cap
assumes, and "measured" the step that the trial measured after its first
round, which later rounds then assume.

=== ===================== ============== ========== =========== ========== =========
Id  Delay element         Step           Cap        Buffers     Setup WNS  Hold WNS
=== ===================== ============== ========== =========== ========== =========
T1  BUFx3_ASAP7_75t_SL    25 ps          411.3 ps   2           -22.5 ps   +10.7 ps
T2  BUFx4_ASAP7_75t_R     45 ps          411.3 ps   0           -25.6 ps   +10.7 ps
T3  BUFx3_ASAP7_75t_SL    18, measured   426.2 ps   23 + 7      -8.6 ps    +10.4 ps
T4  BUFx3_ASAP7_75t_SL    18, measured   411.3 ps   22          -9.1 ps    +10.4 ps
T5  BUFx3_ASAP7_75t_SL    27, measured   426.2 ps   22 + 8 + 3  -14.2 ps   +10.7 ps
T6  BUFx3_ASAP7_75t_SL    18             421.2 ps   23 + 8      -9.4 ps    +10.4 ps
T7  BUFx3_ASAP7_75t_SL    18, measured   431.2 ps   23 + 8      -9.4 ps    +10.4 ps
=== ===================== ============== ========== =========== ========== =========

The cap of T3 and T5 is the earliest flop plus the 60 ps skew limit less
5 ps, that of T6 less 10 ps and that of T7 the limit itself; the others
cap at the tree's latest flop as run 15 does. Run 15 itself
(``BUFx4_ASAP7_75t_R``, 15 ps assumed, cap 411.3 ps) ended at +2.6 ps with
34 buffers, its delayed registers reaching 436.3 ps.

* With no buffer that the cap lets through (T2), the second routed repair
  ends at -25.6 ps, and with two (T1) at -22.5 ps. The step is needed,
  and the repair alone does not close the walk.
* ``BUFx3_ASAP7_75t_SL`` adds 17.1 to 26.7 ps, under half of what
  ``BUFx4_ASAP7_75t_R`` adds, and its first round takes setup from
  -22.5 ps to -9.0 ps (run 15's first round, -19.3 ps). The latest
  delayed register of T3 stands at 415.1 ps, 21 ps earlier than in run 15.
* The finer step did not close setup: the second repair made no progress
  on the last ends. In T3 these are ACK/NAK registers captured from the
  walk's cursor (``u_ack_nak.job_count[2]``, -8.6 ps, and
  ``job_count[1]``, -7.1 ps) and page-link registers
  (``u_page_link.a_valid[0]``, -4.5 ps). ``job_count[2]`` is already on
  the first round's skew buffer. After round 2 the step offered no
  buffer: 7 failing ends were at the cap for the measured step, 18 were
  port registers and one lacked launch or hold room.
* T6 and T7 give the same stage: setup stays at -9.0 ps through the second
  round, which adds 8 buffers, and the second repair ends at -9.4 ps ("8
  ends miss setup" in its last round). After round 2 the 25 failing ends
  are port registers (18), ends at the cap (6) and one without launch or
  hold room, so neither a wider cap nor the assumed step changes the
  worst end.
* Assuming the largest measured step from the start (T5, 27 ps) refuses
  six ends for launch or hold room in the first round, which then ends at
  -17.7 ps, and the stage at -14.2 ps after three rounds.

4. Result
---------

No trial closes setup, so the flow keeps run 15's step and the core_clk
skew row stays open at 61.5 ps. The trials show what the next attempt
needs: a delay element of about 17 ps (``BUFx3_ASAP7_75t_SL`` with few
registers), a cap on the skew limit rather than on the tree's latest flop
(run 15's latest undelayed flop is already over the 380 ps insertion
limit, so that cap protects nothing that is met), and the launch and cap
checks made with each net's own measured step rather than one figure for
all. Run 15's buffers gave the walk's capture registers 35 to 52 ps,
and two fine steps give about 35 ps; whether that closes the walk under a
cap on the skew limit is for the next run to show.

5. Materials
------------

``16_skew_step_trials.patch`` is the scratch change of flow/eco.tcl that
the trials ran: the step's element, assumed step and cap from the
environment (``SKEW_BUFFER``, ``SKEW_STEP_SLOW``, ``SKEW_CAP_MARGIN``),
the step measured after each round, and with ``SKEW_MEASURED`` the
measured step assumed in later rounds. With no setting it is run 15's
stage. ``16_skew_buffers.tcl`` is the script of section 2, run in the
flow's environment on run 15's repaired database and routed extraction.
The figures of T1 to T7 come from the stage's own log lines ("useful
skew", "worst slack") and T3's routed summary (flow/routed_report.tcl).
