# ----------------------------------------------------------------------------
# rpb_shift.sdc  Scan shift mode constraints
# ----------------------------------------------------------------------------

set here [file dirname [info script]]

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name scan_clk -period 5000 [get_ports scan_clk]
set_clock_uncertainty -setup 150 [get_clocks scan_clk]
set_clock_uncertainty -hold  8   [get_clocks scan_clk]

# Shift is held on, so every clock mux passes scan_clk and every flop shifts.
set_case_analysis 1 [get_ports {scan_mode scan_en}]
# The functional clocks are stopped. The clock muxes are glitch-free gates
# that still see them, and a live one would gate scan_clk there.
set_case_analysis 0 [get_ports {core_clk mac_clk dma_clk}]

source $here/rpb_boundary.sdc

# ----------------------------------------------------------------------------
# Port budgets, counted from the mean arrival of scan_clk
# ----------------------------------------------------------------------------

# The neighbours shift on the same scan_clk, and their launch and wire delays
# do not scale with the period. The functional ports therefore keep their
# functional budgets in picoseconds. The scan ports take 40% of the period,
# the share that the ingress link takes of core_clk.

source /opt/signoff/sdc.tcl
set scan [at_mean_arrival scan_clk]

# West ingress
set ingress_inputs [get_ports {in_tvalid in_tdata[*] in_tkeep[*] in_tlast in_qp[*] in_psn[*] in_len[*] in_haddr[*] in_cfg}]
set_input_delay  {*}$scan -max 285 $ingress_inputs
set_input_delay  {*}$scan -min 0   $ingress_inputs
set_output_delay {*}$scan -max 285 [get_ports in_tready]
set_output_delay {*}$scan -min 0   [get_ports in_tready]

# South ACK
set ack_inputs [get_ports {ack_valid ack_data[*]}]
set_input_delay  {*}$scan -max 355 $ack_inputs
set_input_delay  {*}$scan -min 0   $ack_inputs
set_output_delay {*}$scan -max 355 [get_ports ack_ready]
set_output_delay {*}$scan -min 0   [get_ports ack_ready]

# South refetch
set refetch_outputs [get_ports {rf_valid rf_data[*]}]
set_output_delay {*}$scan -max 500 $refetch_outputs
set_output_delay {*}$scan -min 0   $refetch_outputs
set_input_delay  {*}$scan -max 500 [get_ports rf_ready]
set_input_delay  {*}$scan -min 0   [get_ports rf_ready]

# East egress
set egress_outputs [get_ports {eg_tvalid eg_tdata[*] eg_tkeep[*] eg_tlast eg_mgmt eg_abort}]
set_output_delay {*}$scan -max 575 $egress_outputs
set_output_delay {*}$scan -min 0   $egress_outputs
set_input_delay  {*}$scan -max 575 [get_ports eg_tready]
set_input_delay  {*}$scan -min 0   [get_ports eg_tready]

# Scan chains
set_input_delay  {*}$scan -max 2000 [get_ports {scan_in[*]}]
set_input_delay  {*}$scan -min 0    [get_ports {scan_in[*]}]
set_output_delay {*}$scan -max 2000 [get_ports {scan_out[*]}]
set_output_delay {*}$scan -min 0    [get_ports {scan_out[*]}]

# ----------------------------------------------------------------------------
# Exceptions
# ----------------------------------------------------------------------------

# Asynchronous resets reach only their own synchronizers, bounded to 600 ps
set_max_delay 600 -ignore_clock_latency -from [get_ports core_rst_n] -to [get_cells u_core_reset_sync.*]
# Same reset, no hold check
set_false_path -hold -from [get_ports core_rst_n]
# Asynchronous reset of the mac_clk domain
set_max_delay 600 -ignore_clock_latency -from [get_ports mac_rst_n] -to [get_cells u_mac_reset_sync.*]
# Same reset, no hold check
set_false_path -hold -from [get_ports mac_rst_n]
# Asynchronous reset of the dma_clk domain
set_max_delay 600 -ignore_clock_latency -from [get_ports dma_rst_n] -to [get_cells u_dma_reset_sync.*]
# Same reset, no hold check
set_false_path -hold -from [get_ports dma_rst_n]
