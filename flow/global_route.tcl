# ----------------------------------------------------------------------------
# global_route.tcl  Global routing and repair on routed parasitics
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

file mkdir $build_dir/reports
global_route -congestion_iterations 30 -congestion_report_file $build_dir/reports/congestion.rpt -verbose

# Setup and hold repair on global-route parasitics, rerouting what it touches
estimate_parasitics -global_routing
read_constraints
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -skip_pin_swap
set_dont_touch [pin_nets]
repair_timing -hold -hold_margin $hold_margin
unset_dont_touch [pin_nets]
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/congestion_repair.rpt

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

save_stage 8_global_route
