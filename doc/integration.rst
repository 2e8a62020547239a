=====================================
Lindenwood-RPB Integration Notes
=====================================

1. Hand-off Views
=================

The block ``rpb`` is handed to chip integration as one hard macro, placed
four times on the 800G NIC, once for each 200G port. Every view is written
from the routed database of the flow (``build/flow/10_eco.odb``) by
``make views``, into ``build/views/``. ``make signoff`` builds them too, so
one run from a clean checkout gives every deliverable. The views of a run
that is not signed off carry its misses, which signoff/pending lists.

The table lists the views.

============== ==================================== =============================================
View           File                                 Contents
============== ==================================== =============================================
Layout         ``rpb.gds``                          The flow's own GDS (``make gds``,
                                                    scripts/write_gds.py), with the kit's cell
                                                    and SRAM layouts merged in
Abstract       ``rpb.lef``                          Outline, signal pins, supply pins on M9, and
                                                    obstructions over the whole die on M1 to M8
Timing models  ``rpb_SS.lib``, ``rpb_FF.lib``       One cell at each corner, func mode
Netlists       ``rpb.v``, ``rpb_pg.v``              Routed netlist, without and with supply pins
Parasitics     ``rpb_SS.spef``, ``rpb_FF.spef``     The flow's extraction of the routed wires
Constraints    ``rpb_func.sdc``, ``rpb_shift.sdc``  One file for each mode, with every budget as
                                                    a number
============== ==================================== =============================================

The LEF and the two Liberty files are also committed under views/, and the
sign-off command holds them equal to the built ones. ``make update-views``
copies newly built ones there. The other views are rebuilt and are never
committed.

Each view is written in a layout session of its own (flow/views.tcl), with
one corner loaded for each timing model. With both corners loaded, a fast
model would take the slow corner's clock-to-output times, which hides hold
misses at the top. The models are written from the func constraints less
their ``set_driving_cell`` lines, because the model would otherwise count
the clock port's driver into every arc, while the top gives its own
drivers. The model leaves out exceptions that have a ``-to`` list, so a
reset pin is timed against its clock's setup there, rather than against the
bound of section 4. The kit's extraction rules hold a single model, so the
two SPEF files carry the same parasitics, and the corners differ only in
their Liberty.

The abstract blocks M8 as well as the signal layers, because the block's
own supply mesh fills it. The top's grid must reach the block on M9 alone.

The constraint files need nothing but themselves. Every sourced file and
variable of constraints/ is resolved into numbers, and each exception keeps
the reason that constraints/ gives for it. Times are in ps and loads in fF.

2. Pins
=======

Every clock and reset pin sits at the southwest corner, where the NIC's
clock spine drops. Each interface lies on the edge that faces its
neighbour: ingress on the west edge, the ACK input and the refetch output
on the south edge on either side of the lookup cluster, and egress on the
east edge. The scan pins run along the south edge beside the clocks. Pins
on the west and east edges are on M4, and those on the south edge on M5.
Every pin is 0.084 um deep from the die's edge.

.. generated: pins

The table gives each signal port's side, layer and pin centres in run 22. A centre on the
south or north edge is its x, and one on the west or east edge its y, in um from the
southwest corner of the 354.780 x 222.480 um die.

========= =============== ====== ===== ===== ==================
Interface Port            Dir    Side  Layer Centre (um)
========= =============== ====== ===== ===== ==================
Clocks    core_clk        input  south M5    14.124
Clocks    dma_clk         input  south M5    13.932
Clocks    mac_clk         input  south M5    14.028
Clocks    scan_clk        input  south M5    13.836
Resets    core_rst_n      input  south M5    14.076
Resets    dma_rst_n       input  south M5    13.980
Resets    mac_rst_n       input  south M5    13.884
Ingress   in_cfg          input  west  M4    75.996
Ingress   in_haddr[63:0]  input  west  M4    25.020 to 67.596
Ingress   in_len[15:0]    input  west  M4    64.284 to 68.844
Ingress   in_psn[23:0]    input  west  M4    19.548 to 29.148
Ingress   in_qp[7:0]      input  west  M4    78.780 to 79.788
Ingress   in_tdata[255:0] input  west  M4    115.356 to 135.756
Ingress   in_tkeep[31:0]  input  west  M4    95.868 to 115.500
Ingress   in_tlast        input  west  M4    72.060
Ingress   in_tready       output west  M4    29.964
Ingress   in_tvalid       input  west  M4    60.972
ACK       ack_data[63:0]  input  south M5    38.172 to 110.988
ACK       ack_ready       output south M5    77.100
ACK       ack_valid       input  south M5    93.468
Refetch   rf_data[127:0]  output south M5    219.516 to 236.748
Refetch   rf_ready        input  south M5    221.628
Refetch   rf_valid        output south M5    221.676
Egress    eg_abort        output east  M4    70.236
Egress    eg_mgmt         output east  M4    70.764
Egress    eg_tdata[255:0] output east  M4    48.108 to 121.884
Egress    eg_tkeep[31:0]  output east  M4    71.340 to 77.484
Egress    eg_tlast        output east  M4    70.476
Egress    eg_tready       input  east  M4    70.140
Egress    eg_tvalid       output east  M4    70.188
Scan      scan_en         input  south M5    37.932
Scan      scan_in[15:0]   input  south M5    14.172 to 36.876
Scan      scan_mode       input  south M5    21.420
Scan      scan_out[15:0]  output south M5    37.164 to 38.124
========= =============== ====== ===== ===== ==================

The supply pins of run 22 are upright straps over the die's height, as the table gives.

=== ====== ===== ====== ========== ========== ===============
Net Use    Layer Straps Width (um) Pitch (um) First at x (um)
=== ====== ===== ====== ========== ========== ===============
VDD power  M9    67     1.60       5.20       6.06
VSS ground M9    68     1.60       5.20       3.46
=== ====== ===== ====== ========== ========== ===============

.. end generated: pins

3. Clocks
=========

Each functional clock port drives its clock mux through one buffer beside
the pin, and the block's tree starts at the mux. In shift, scan_clk reaches
every register through the same muxes. The top's clock tree must deliver
each clock to the port with its own insertion taken into account, because
the block's latency below is not balanced to any other block. The Liberty
models carry each clock's earliest and latest path to the block's
registers as ``min_clock_tree_path`` and ``max_clock_tree_path``.

The specification limits the core_clk insertion delay to 380 ps at every
sink, SRAM clock pins included (doc/spec.rst, section 7). Where a run
exceeds it, signoff/pending lists the miss.

.. generated: insertion

The table gives the insertion delay of each clock from its port to the clock pins of
run 22, on the views' own parasitics and without derates.

======== ===== ====== ===== ============= ========= =========== ====================
Clock    Mode  Corner Flops Earliest (ps) Mean (ps) Latest (ps) SRAM clock pins (ps)
======== ===== ====== ===== ============= ========= =========== ====================
core_clk func  SS     31777 372.1         400.1     422.0       321.0 to 365.8
core_clk func  FF     31777 249.2         270.5     286.1       222.4 to 249.0
mac_clk  func  SS     327   328.4         336.7     340.1       299.9 to 304.4
mac_clk  func  FF     327   227.3         228.9     231.9       204.1 to 207.9
dma_clk  func  SS     162   225.9         235.5     238.4       none
dma_clk  func  FF     162   146.7         151.8     156.1       none
scan_clk shift SS     32266 359.1         387.7     409.8       308.8 to 353.6
scan_clk shift FF     32266 210.5         261.3     277.3       213.6 to 240.2
======== ===== ====== ===== ============= ========= =========== ====================

.. end generated: insertion

4. Resets
=========

The three resets are active low and asynchronous to every clock. Each pin
reaches only the two-flop synchronizer of its domain. The synchronizer's
output masks the valid or ready of the ports that the domain serves
(``in_tready`` and ``ack_ready`` on core_clk, ``eg_tvalid`` on mac_clk,
``rf_valid`` on dma_clk) from the second edge of that clock after the pin
falls (doc/spec.rst, section 5.2, which also gives each reset's minimum
length). Each minimum holds only while every clock that the reset touches
runs at its rated frequency. These outputs, like every other, change only at
edges of their own clock, within the budgets of section 5. A transfer at the
first two edges is taken as usual, so the DMA side must keep a request that
it takes there, because the block may count it as delivered. The pins have
no hold check.

.. generated: resets

The table gives each reset pin of run 22 with the func mode's bound from the pin to
its synchronizer.

========== ======== ===== ===== =========== ====================
Reset      Domain   Side  Layer Centre (um) To synchronizer (ps)
========== ======== ===== ===== =========== ====================
core_rst_n core_clk south M5    14.076      600
dma_rst_n  dma_clk  south M5    13.980      600
mac_rst_n  mac_clk  south M5    13.884      600
========== ======== ===== ===== =========== ====================

.. end generated: resets

5. Port Budgets
===============

Every data port is timed on one clock. An input's budget is the time that
the neighbour's launch and the wire between the blocks may take after the
clock edge, and an output's budget is the time that the wire and the
neighbour's setup take before the next edge. Each ready takes the budget of its link, reversed. The
minimum delays are 0 ps, so each input is held within the block against a
neighbour that changes its data at the edge.

5.1 Functional mode
-------------------

.. generated: budgets-func

The table gives the port budgets of the func mode in the hand-off constraints of
run 22. Inputs are driven by BUFx4_ASAP7_75t_R, and every output carries 4 fF.

=============== ====== ======== ======== ========
Port            Delay  Clock    Max (ps) Min (ps)
=============== ====== ======== ======== ========
in_cfg          input  core_clk 285      0
in_haddr[63:0]  input  core_clk 285      0
in_len[15:0]    input  core_clk 285      0
in_psn[23:0]    input  core_clk 285      0
in_qp[7:0]      input  core_clk 285      0
in_tdata[255:0] input  core_clk 285      0
in_tkeep[31:0]  input  core_clk 285      0
in_tlast        input  core_clk 285      0
in_tvalid       input  core_clk 285      0
in_tready       output core_clk 285      0
ack_data[63:0]  input  core_clk 355      0
ack_valid       input  core_clk 355      0
ack_ready       output core_clk 355      0
rf_ready        input  dma_clk  500      0
rf_data[127:0]  output dma_clk  500      0
rf_valid        output dma_clk  500      0
eg_tready       input  mac_clk  575      0
eg_abort        output mac_clk  575      0
eg_mgmt         output mac_clk  575      0
eg_tdata[255:0] output mac_clk  575      0
eg_tkeep[31:0]  output mac_clk  575      0
eg_tlast        output mac_clk  575      0
eg_tvalid       output mac_clk  575      0
scan_in[13:0]   input  core_clk 285      0
scan_in[14]     input  mac_clk  512      0
scan_in[15]     input  dma_clk  400      0
scan_out[13:0]  output core_clk 285      0
scan_out[14]    output mac_clk  512      0
scan_out[15]    output dma_clk  400      0
=============== ====== ======== ======== ========

Each budget counts from the clock's arrival at one register, near the clock's mean
arrival at SS and FF alike, which the table names for run 22.

======== ===========================================================
Clock    Reference pin
======== ===========================================================
core_clk ``u_desc_table.g_next[1014].value_inverted[0]$_DFF_P_/CLK``
mac_clk  ``u_egress_fifo.eg_tdata[128]$_DFFE_PP_/CLK``
dma_clk  ``u_refetch_fifo.rf_data[0]$_DFF_P_/CLK``
======== ===========================================================

.. end generated: budgets-func

5.2 Scan shift mode
-------------------

The neighbours shift on the same scan_clk, and their launch and wire
delays do not scale with its period, so the functional ports keep their
functional budgets in shift. The scan ports take 40% of the scan_clk
period.

.. generated: budgets-shift

The table gives the port budgets of the shift mode in the hand-off constraints of
run 22. Inputs are driven by BUFx4_ASAP7_75t_R, and every output carries 4 fF.

=============== ====== ======== ======== ========
Port            Delay  Clock    Max (ps) Min (ps)
=============== ====== ======== ======== ========
in_cfg          input  scan_clk 285      0
in_haddr[63:0]  input  scan_clk 285      0
in_len[15:0]    input  scan_clk 285      0
in_psn[23:0]    input  scan_clk 285      0
in_qp[7:0]      input  scan_clk 285      0
in_tdata[255:0] input  scan_clk 285      0
in_tkeep[31:0]  input  scan_clk 285      0
in_tlast        input  scan_clk 285      0
in_tvalid       input  scan_clk 285      0
in_tready       output scan_clk 285      0
ack_data[63:0]  input  scan_clk 355      0
ack_valid       input  scan_clk 355      0
ack_ready       output scan_clk 355      0
rf_ready        input  scan_clk 500      0
rf_data[127:0]  output scan_clk 500      0
rf_valid        output scan_clk 500      0
eg_tready       input  scan_clk 575      0
eg_abort        output scan_clk 575      0
eg_mgmt         output scan_clk 575      0
eg_tdata[255:0] output scan_clk 575      0
eg_tkeep[31:0]  output scan_clk 575      0
eg_tlast        output scan_clk 575      0
eg_tvalid       output scan_clk 575      0
scan_in[15:0]   input  scan_clk 2000     0
scan_out[15:0]  output scan_clk 2000     0
=============== ====== ======== ======== ========

Each budget counts from the clock's arrival at one register, near the clock's mean
arrival at SS and FF alike, which the table names for run 22.

======== ==========================================================
Clock    Reference pin
======== ==========================================================
scan_clk ``u_desc_table.g_next[109].value_inverted[0]$_DFF_P_/CLK``
======== ==========================================================

.. end generated: budgets-shift

6. Power and Bumps
==================

The block's supply pins are the M9 mesh of VDD and VSS, 1.6 um straps at a
5.2 um pitch over the whole die, and the block has no supply of its own
beside them. The static IR analysis assumed bumps of each rail on a 43.2 um
grid, VSS offset by half a pitch both ways, each landing on a 16 um square
pad over the M9 straps of its net (signoff/power.toml, written by
scripts/power_sources.py from the routed DEF). The chip's bump plan must
give each rail at least that density over the block, or the drop stated in
the README no longer holds.

The block draws about 250 mW at the sign-off power estimate, 70% of it in
the macros. The SRAM powers are estimates, because the kit's macros have
no power views: each staging macro is taken at 2.0 mW and every other
macro at 1.0 mW. The chip's power grid and any later IR analysis must use
the same figures or better ones.

7. Four Slices on the NIC
=========================

The 800G NIC carries four copies of the block, one for each 200G port.
Each copy is a whole slice with its own clocks, resets and ports. No
signal runs between slices, so copies can stand side by side in any
order. Ingress from the transport engine enters on the west edge, egress
to the MAC leaves on the east edge, and the ACK input from the receive
slice and the refetch output to the host DMA engine use the south edge,
where the clock and reset pins also stand. A copy mirrored about the
vertical axis swaps the west and east edges, so the chip floorplan should
use the block unmirrored unless its ingress and egress sources swap sides
too.

The core_clk insertion delay of each copy must match its neighbours', so
that the chip's clock spine can feed the four copies from one tree with
the latency of section 3. The block's limit is 380 ps at SS to every sink.

8. Known Limits of Release 1.0
==============================

The sign-off command passes the block (SIGNOFF PASS on run 15), but three
targets of the specification stay open in the project's own checks: the
core_clk insertion delay, the core_clk skew and the SRAM leads. The README
lists each with its figure and cause. Those that bear on integration are
these:

* The core_clk insertion delay at SS is over the 380 ps limit (section 3
  gives the figure), so the chip's clock spine must allow for the measured
  latency rather than the limit.
* The timing models are written from the func mode's constraints. They
  drop exceptions that end at a pin, so the reset pins are timed in the
  models as setup to their clock rather than against the bounds of
  section 4. Integration must apply the block's SDC to the instance for
  those checks.
* Port budgets count from a reference register inside the block. The
  timing models carry the result, but a check at the top with the
  block's SDC needs the instance path of that register.
* The SRAM timing views are typical only, with a 10% derate each way, and
  the SRAM powers are estimates.
* The timing models at SS and FF are each written in a session with only
  that corner loaded, so the fast model carries the fast clock-to-output
  delays. The views' clock arrivals come from the block's own extraction,
  and a top that balances its spine to them should leave a few picoseconds
  for the difference from the sign-off command's extraction (0.5 ps at
  the latest core_clk flop in run 15).

9. Regenerating the Figures
===========================

The tables of sections 2 to 5 are written by
``make integration-tables RUN=N`` (scripts/integration_tables.py) from the
built views: pins from the LEF, insertion delays from the clock arrivals at
every sink at SS and FF on the views' parasitics (scripts/clock_arrivals.tcl,
one session for each corner and mode), and the budgets and reset bounds from
the hand-off constraints. ``RUN`` names the flow run, which each table's
sentence gives. The target fails if a view is missing or unreadable, or if
a marker of the tables is missing from this file.
