# ----------------------------------------------------------------------------
# routed_repair.tcl  laypnr repair rounds on extracted routed wires
# ----------------------------------------------------------------------------

# Sourced at global level by the ECO stages. repair_routed_args may add
# options, such as -skip_design where electrical repair is left to a mode
# of its own.
if {![info exists repair_routed_args]} { set repair_routed_args {} }

repair_routed_timing -rounds $eco_rounds -hold_margin $hold_margin {*}$repair_routed_args \
    -extract_args [list -ext_model_file $platform_dir/rcx_patterns.rules] \
    -route_args [list -or_seed $route_seed]
