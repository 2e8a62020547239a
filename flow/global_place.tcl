# ----------------------------------------------------------------------------
# global_place.tcl  Port buffers and timing-driven global placement
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

set_routing_layers -signal $signal_layers -clock $clock_layers

# Port buffers. The test controls are under case analysis, which the port
# buffering passes over, so they get theirs by hand.
buffer_ports
foreach port {scan_mode scan_en} {
    set net [get_full_name [get_nets -of_objects [get_ports $port]]]
    insert_buffer -net $net -buffer_cell $port_buffer -buffer_name ${port}_buffer -net_name ${port}_buffered
}

global_placement -timing_driven -routability_driven -density $place_density -random_seed $place_seed

save_stage 4_global_place
