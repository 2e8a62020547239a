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

# ACK skid beside the ACK pins. Far from them, its input wire and the hold
# buffers of the 0 ps minimum delay added up against the setup budget.
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set pins_x {}
foreach bterm [$block getBTerms] {
    if {![string match ack_* [$bterm getName]]} continue
    foreach pin [$bterm getBPins] { lappend pins_x [[$pin getBBox] xMin] }
}
set core   [$block getCoreArea]
set region [odb::dbRegion_create $block ack_skid]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [tcl::mathfunc::min {*}$pins_x] [$core yMin] \
    [tcl::mathfunc::max {*}$pins_x] [expr {[$core yMin] + round($skid_band * $dbu)}]
set group [odb::dbGroup_create $region ack_skid]
foreach inst [$block getInsts] {
    if {[string match u_ack_nak.ack_skid* [$inst getName]]} { $group addInst $inst }
}

# The units' registers start at their planned points, fixed while the
# quadratic placement puts the other cells among them, and then move
# freely. From the quadratic placement alone the placer can settle ingress
# at the east edge as well as the west, since ingress feeds the egress FIFO
# and the store as well as taking the in_* ports; at the east edge its port
# paths miss by far.
set seeded {}
foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [$inst isFixed] || [[$inst getMaster] getType] ne "CORE"} continue
    set name [$inst getName]
    foreach {unit x y} $unit_plan {
        if {[string match $unit* $name]} {
            $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
            $inst setPlacementStatus FIRM
            lappend seeded $inst
            break
        }
    }
}
puts "unit plan: [llength $seeded] registers start at their unit's point"
global_placement -skip_nesterov_place
foreach inst $seeded { $inst setPlacementStatus PLACED }

global_placement -initial_place_max_iter 0 -timing_driven -routability_driven -density $place_density -random_seed $place_seed

save_stage 4_global_place
