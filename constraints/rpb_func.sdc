# ----------------------------------------------------------------------------
# rpb_func.sdc  Functional mode constraints
# ----------------------------------------------------------------------------

set here [file dirname [info script]]

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name core_clk -period 709.2 [get_ports core_clk]
set_clock_uncertainty -setup 21   [get_clocks core_clk]
set_clock_uncertainty -hold  8    [get_clocks core_clk]

create_clock -name mac_clk -period 1280 [get_ports mac_clk]
set_clock_uncertainty -setup 38.4 [get_clocks mac_clk]
set_clock_uncertainty -hold  8    [get_clocks mac_clk]

create_clock -name dma_clk -period 1000 [get_ports dma_clk]
set_clock_uncertainty -setup 30   [get_clocks dma_clk]
set_clock_uncertainty -hold  8    [get_clocks dma_clk]

# Test control is held off, so the clock muxes pass the functional clocks.
set_case_analysis 0 [get_ports {scan_mode scan_en}]
# The scan clock is stopped. The clock muxes are glitch-free gates that still
# see it, and a live scan_clk would gate the functional clocks there.
set_case_analysis 0 [get_ports scan_clk]

source $here/rpb_boundary.sdc

# ----------------------------------------------------------------------------
# Port budgets, counted from each clock's mean arrival at its registers
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# core_clk: west ingress
set core [at_mean_arrival core_clk]
set ingress_inputs [get_ports {in_tvalid in_tdata[*] in_tkeep[*] in_tlast in_qp[*] in_psn[*] in_len[*] in_haddr[*] in_cfg}]
set_input_delay  {*}$core -max 285 $ingress_inputs
set_input_delay  {*}$core -min 0   $ingress_inputs
set_output_delay {*}$core -max 285 [get_ports in_tready]
set_output_delay {*}$core -min 0   [get_ports in_tready]

# core_clk: south ACK
set ack_inputs [get_ports {ack_valid ack_data[*]}]
set_input_delay  {*}$core -max 355 $ack_inputs
set_input_delay  {*}$core -min 0   $ack_inputs
set_output_delay {*}$core -max 355 [get_ports ack_ready]
set_output_delay {*}$core -min 0   [get_ports ack_ready]

# dma_clk: south refetch
set dma [at_mean_arrival dma_clk]
set refetch_outputs [get_ports {rf_valid rf_data[*]}]
set_output_delay {*}$dma -max 500 $refetch_outputs
set_output_delay {*}$dma -min 0   $refetch_outputs
set_input_delay  {*}$dma -max 500 [get_ports rf_ready]
set_input_delay  {*}$dma -min 0   [get_ports rf_ready]

# mac_clk: east egress
set mac [at_mean_arrival mac_clk]
set egress_outputs [get_ports {eg_tvalid eg_tdata[*] eg_tkeep[*] eg_tlast eg_mgmt eg_abort}]
set_output_delay {*}$mac -max 575 $egress_outputs
set_output_delay {*}$mac -min 0   $egress_outputs
set_input_delay  {*}$mac -max 575 [get_ports eg_tready]
set_input_delay  {*}$mac -min 0   [get_ports eg_tready]

# Scan ports on the clock of their own chain. Like the other links they take
# 40% of that clock's period: 285 ps on core_clk, 512 on mac_clk, 400 on dma_clk.
source $here/rpb_chains.tcl
set scan_budget [dict create core_clk 285 mac_clk 512 dma_clk 400]
foreach clock {core_clk mac_clk dma_clk} { set reference($clock) [at_mean_arrival $clock] }
for {set chain 0} {$chain < 16} {incr chain} {
    set clock  [lindex $scan_chain_clocks $chain]
    set budget [dict get $scan_budget $clock]
    set_input_delay  {*}$reference($clock) -max $budget [get_ports "scan_in\[$chain\]"]
    set_input_delay  {*}$reference($clock) -min 0       [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$reference($clock) -max $budget [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$reference($clock) -min 0       [get_ports "scan_out\[$chain\]"]
}

# ----------------------------------------------------------------------------
# Exceptions
# ----------------------------------------------------------------------------

# The three functional clocks are asynchronous. Gray pointers, FIFO words and
# reset states cross only into two-flop synchronizers, or into storage that is
# read after a synchronized pointer. Each crossing is bounded to 600 ps, under
# the 709.2 ps core_clk period, and has no hold check.

# Egress FIFO write pointer and core reset state into mac_clk
set_max_delay 600 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks mac_clk]
# Same crossing, no hold check
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks mac_clk]

# Egress FIFO read pointer and mac reset state into core_clk
set_max_delay 600 -ignore_clock_latency -from [get_clocks mac_clk] -to [get_clocks core_clk]
# Same crossing, no hold check
set_false_path -hold -from [get_clocks mac_clk] -to [get_clocks core_clk]

# Refetch FIFO write pointer, words and core reset state into dma_clk
set_max_delay 600 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks dma_clk]
# Same crossing, no hold check
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks dma_clk]

# Refetch FIFO read pointer and dma reset state into core_clk
set_max_delay 600 -ignore_clock_latency -from [get_clocks dma_clk] -to [get_clocks core_clk]
# Same crossing, no hold check
set_false_path -hold -from [get_clocks dma_clk] -to [get_clocks core_clk]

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
