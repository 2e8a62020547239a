# ----------------------------------------------------------------------------
# eco.tcl  Timing repair on the routed design's extracted wires
# ----------------------------------------------------------------------------

# Both modes are repaired together. In shift every clock mux passes
# scan_clk, so the paths that functional mode times as crossings, such as
# the Gray pointers into their synchronizers, are timed within one clock,
# and the ports count from scan_clk's mean arrival.
set ::clock_tree_built 1
set stage_modes [list func $::env(FLOW_SDC) shift [file join [file dirname $::env(FLOW_SDC)] rpb_shift.sdc]]
source [file join [file dirname [info script]] load.tcl]

foreach mode {shift func} {
    set_mode $mode
    set_propagated_clock [all_clocks]
}
set_routing_layers -signal $signal_layers -clock $clock_layers

# Fillers come out so that repair cells can go anywhere, and back after it
remove_fillers

# The port reference is chosen again on extracted wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/10_eco_start.spef
read_spef $build_dir/10_eco_start.spef
read_constraints
read_spef $build_dir/10_eco_start.spef

# Rounds of setup, hold and electrical repair, each routed and extracted.
# The repair aims 2 ps past zero, since its extraction and the sign-off
# command's differed by up to 3 ps in run 9, and takes any gain, so that a
# miss of under 1 ps still gets the narrow-miss steps (rerouting late nets
# that go round, moving late registers' clocks).
set repair_routed_args {-all_gains -setup_margin 2}
set_dont_touch [pin_nets]
source_hook routed_repair
unset_dont_touch [pin_nets]

filler_placement $eco_filler_cells
global_connect
check_placement -verbose

# Worst over both modes and corners
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

save_stage 10_eco
