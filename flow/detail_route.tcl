# ----------------------------------------------------------------------------
# detail_route.tcl  Detailed routing, antenna repair and filler cells
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers

if {![grt::have_routes]} {
    error "the database holds no global routes"
}

file mkdir $build_dir/reports
detailed_route -output_drc $build_dir/reports/route_drc.rpt -or_seed $route_seed \
    -droute_end_iter $route_iterations -verbose 1

# Antenna diodes, each round followed by another routing pass
for {set round 0} {$round < $antenna_rounds && [check_antennas]} {incr round} {
    repair_antennas
    detailed_route -output_drc $build_dir/reports/route_drc.rpt -or_seed $route_seed \
        -droute_end_iter $route_iterations -verbose 1
}
check_antennas -report_file $build_dir/reports/antennas.txt

filler_placement $filler_cells
global_connect
check_placement -verbose

save_stage 9_detail_route
