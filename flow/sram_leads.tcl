# ----------------------------------------------------------------------------
# sram_leads.tcl  SRAM clock leads set on extracted routed wires
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
source [file join [file dirname [info script]] load.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers

# Leads are judged on nominal arrivals, as the clock check takes them
unset_timing_derate

set extract_args [list -for_timing -ext_model_file $platform_dir/rcx_patterns.rules]
set scenes {slow SS fast FF}

# ----------------------------------------------------------------------------
# Schedule and arrivals
# ----------------------------------------------------------------------------

# Scheduled lead of a pin at each corner; only * is a wildcard
set schedule {}
set file [open [file join [file dirname [info script]] sram_schedule.tsv]]
foreach line [lrange [split [read $file] "\n"] 1 end] {
    if {[regexp {^\s*(#|$)} $line]} continue
    lassign [split $line "\t"] pattern corner lead
    lappend schedule "^[join [lmap part [split $pattern *] { regsub -all {\W} $part {\\&} }] .*]\$" $corner $lead
}
close $file
proc scheduled_lead {pin corner} {
    foreach {pattern row_corner lead} $::schedule {
        if {$row_corner eq $corner && [regexp $pattern $pin]} { return $lead }
    }
    error "no lead scheduled at $corner for $pin"
}

# Clock and late arrival of a pin in one scene. The extracted wires give
# early and late the same load, so with the derates off this is the nominal
# arrival that the clock check reads.
proc arrival {pin scene} {
    with_output_to_variable text { report_arrival -scene $scene -digits 3 [get_pins $pin] }
    if {![regexp {\((\w+) \^\) r [-\d.]+:([-\d.]+)} $text -> clock late]} { return "" }
    list $clock $late
}

proc distance {box x y} {
    expr {max([$box xMin] - $x, 0, $x - [$box xMax]) + max([$box yMin] - $y, 0, $y - [$box yMax])}
}

# The gate, mux or port behind a clock net, through buffers alone. A tap
# moves only to a node behind the same one, or its SRAM would take another
# gate's clock.
proc clock_root {net} {
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} {
            set bterms [$net getBTerms]
            return [expr {[llength $bterms] ? "port:[[lindex $bterms 0] getName]" : "none"}]
        }
        set inst [$driver getInst]
        if {![regexp {^BUF} [[$inst getMaster] getName]]} {
            return "[$inst getName]/[[$driver getMTerm] getName]"
        }
        set net [[$inst findITerm A] getNet]
    }
}

proc output_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

# ----------------------------------------------------------------------------
# Taps, their local flops and the nodes they may move to
# ----------------------------------------------------------------------------

remove_fillers
eval extract_parasitics $extract_args

set flops {}
set tree {}
foreach inst [$block getInsts] {
    if {[regexp {^(SDFH|DFFHQN)} [[$inst getMaster] getName]]} {
        lappend flops $inst
    } elseif {[regexp {^clkbuf} [$inst getName]]} {
        lappend tree $inst
    }
}

set reach [expr {round($sram_local_reach * $dbu)}]
set node_reach [expr {round($tap_node_reach * $dbu)}]
set taps {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin {clk wclk rclk} {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        set sram_pin [$inst getName]/$pin
        set buffer [output_driver [$iterm getNet]]
        if {$buffer eq "" || ![string match *_tap [$buffer getName]]} {
            error "$sram_pin is not driven by a tap buffer"
        }
        set driver [output_driver [[$buffer findITerm A] getNet]]
        set node_net [[$driver findITerm A] getNet]
        set root [clock_root $node_net]
        set clock [lindex [arrival $sram_pin slow] 0]
        set outline [$inst getBBox]
        lassign [$iterm getAvgXY] found pin_x pin_y

        set local {}
        foreach flop $flops {
            lassign [$flop getLocation] x y
            if {[distance $outline $x $y] > $reach} continue
            if {[lindex [arrival [$flop getName]/CLK slow] 0] eq $clock} { lappend local [$flop getName]/CLK }
        }
        set nodes {}
        set node ""
        foreach tree_inst $tree {
            set input [[$tree_inst findITerm A] getNet]
            if {$input eq "NULL"} continue
            if {$input eq $node_net && $node eq ""} { set node $tree_inst }
            lassign [$tree_inst getLocation] x y
            set gap [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
            if {$gap > $node_reach} continue
            set output [[$tree_inst findITerm Y] getNet]
            if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} continue
            if {[clock_root $input] ne $root} continue
            if {[lindex [arrival [$tree_inst getName]/A slow] 0] eq $clock} {
                lappend nodes [list $tree_inst [expr {$gap / double($dbu)}]]
            }
        }
        if {![llength $local]} { error "$sram_pin has no local flop within $sram_local_reach um" }
        lappend taps [dict create inst $inst pin $pin sram_pin $sram_pin clock $clock root $root \
            buffer $buffer driver $driver node $node local $local nodes $nodes pin_xy [list $pin_x $pin_y] \
            tried {} best {}]
    }
}
puts "taps: [llength $taps], nodes within reach: [tcl::mathop::+ {*}[lmap tap $taps { llength [dict get $tap nodes] }]]"

# ----------------------------------------------------------------------------
# Lead measurement
# ----------------------------------------------------------------------------

# Lead, local mean, SRAM and driver arrival of a tap at each corner, and the
# larger of the two corners' errors
proc measure {tap} {
    set result {}
    set miss 0
    foreach {scene corner} $::scenes {
        set times [lmap flop [dict get $tap local] { lindex [arrival $flop $scene] 1 }]
        set local_mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        set sram_time [lindex [arrival [dict get $tap sram_pin] $scene] 1]
        set driver_time [lindex [arrival [[dict get $tap driver] getName]/A $scene] 1]
        set lead [expr {$local_mean - $sram_time}]
        set miss [expr {max($miss, abs($lead - [scheduled_lead [dict get $tap sram_pin] $corner]))}]
        dict set result $corner [list $lead $local_mean $sram_time $driver_time]
    }
    dict set result miss $miss
    return $result
}

proc driver_gap {tap} {
    lassign [[dict get $tap driver] getLocation] x y
    lassign [dict get $tap pin_xy] pin_x pin_y
    expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($::dbu)}
}

proc measure_all {label} {
    set misses 0
    set ::taps_over_aim 0
    set worst 0
    set measured {}
    foreach tap $::taps {
        set figures [measure $tap]
        dict set tap figures $figures
        set miss [dict get $figures miss]
        set best [dict get $tap best]
        if {$best eq "" || $miss < [lindex $best 0]} {
            dict set tap best [list $miss [dict get $tap node] [[dict get $tap buffer] getMaster] [driver_gap $tap]]
        }
        if {$miss > $::sram_lead_tolerance} { incr misses }
        if {$miss > $::tap_lead_aim} { incr ::taps_over_aim }
        set worst [expr {max($worst, $miss)}]
        lappend measured $tap
    }
    set ::taps $measured
    puts [format "%s: %d of %d SRAM clock pins over %g ps at either corner, worst error %.1f ps" \
        $label $misses [llength $::taps] $::sram_lead_tolerance $worst]
}

# ----------------------------------------------------------------------------
# Tap moves and offset buffer sizes
# ----------------------------------------------------------------------------

proc node_net {tree_inst} { [$tree_inst findITerm A] getNet }

# A tap that misses moves to the untried node predicted best from its
# measured delay, with the wire term of the settings scaled to each corner
# by the tap's own delay, or back to the node and master where it measured
# best. No net carries more than the settings' number of taps.
proc move_taps {} {
    set load [dict create]
    foreach tap $::taps {
        dict incr load [node_net [dict get $tap node]]
    }
    set touched {}
    set moved {}
    set chosen {}
    foreach tap $::taps {
        set figures [dict get $tap figures]
        set miss [dict get $figures miss]
        if {$miss <= $::tap_lead_aim} { lappend chosen $tap; continue }
        set driver [dict get $tap driver]
        set own [node_net [dict get $tap node]]
        set gap [driver_gap $tap]
        lassign [dict get $figures SS] lead_ss local_ss sram_ss driver_ss
        set delay_ss [expr {$sram_ss - $driver_ss}]
        set pick ""
        set best [dict get $tap best]
        if {[lindex $best 1] ne [dict get $tap node] && [lindex $best 0] < $miss - $::tap_move_gain} {
            set pick [list [lindex $best 0] [lindex $best 1] [lindex $best 2]]
        }
        foreach candidate [dict get $tap nodes] {
            lassign $candidate tree_inst candidate_gap
            if {$tree_inst eq [dict get $tap node] || [lsearch -exact [dict get $tap tried] $tree_inst] >= 0} continue
            set net [node_net $tree_inst]
            set taken [expr {[dict exists $load $net] ? [dict get $load $net] : 0}]
            if {$net ne $own && $taken >= $::tap_net_limit} continue
            set cost 0
            foreach {scene corner} $::scenes {
                lassign [dict get $figures $corner] lead local_mean sram_time driver_time
                set delay [expr {$sram_time - $driver_time}]
                set wire [expr {$::tap_wire_delay * $delay / $delay_ss}]
                set predicted [expr {[lindex [arrival [$tree_inst getName]/A $scene] 1] + $delay + $wire * ($candidate_gap - $gap)}]
                set target [scheduled_lead [dict get $tap sram_pin] $corner]
                set cost [expr {max($cost, abs($local_mean - $predicted - $target))}]
            }
            if {$cost < $miss - $::tap_move_gain && ($pick eq "" || $cost < [lindex $pick 0])} {
                set pick [list $cost $tree_inst {}]
            }
        }
        if {$pick eq ""} { lappend chosen $tap; continue }

        lassign $pick cost tree_inst master
        if {$master ne ""} { [dict get $tap buffer] swapMaster $master }
        set input [$driver findITerm A]
        lappend touched $own [node_net $tree_inst] [[$driver findITerm Y] getNet] [[[dict get $tap buffer] findITerm Y] getNet]
        $input disconnect
        $input connect [node_net $tree_inst]
        $driver setLocation {*}[$tree_inst getLocation]
        $driver setPlacementStatus PLACED
        dict incr load $own -1
        dict incr load [node_net $tree_inst]
        dict set tap node $tree_inst
        if {[lsearch -exact [dict get $tap tried] $tree_inst] < 0} { dict lappend tap tried $tree_inst }
        lappend moved $driver [dict get $tap buffer]
        lappend chosen $tap
    }
    set ::taps $chosen
    list $moved $touched
}

# A tap that still misses tries each offset buffer master on the present
# wires and keeps the best. A flavour of the same size leaves the routing as
# it is; another size changes the pin shapes, so its nets are routed again.
proc size_buffers {skip} {
    set touched {}
    set moved {}
    set chosen {}
    foreach tap $::taps {
        set buffer [dict get $tap buffer]
        if {[dict get $tap figures miss] <= $::tap_lead_aim || [lsearch -exact $skip [dict get $tap buffer]] >= 0} {
            lappend chosen $tap
            continue
        }
        set start [$buffer getMaster]
        set keep [list [dict get $tap figures miss] $start [dict get $tap figures]]
        foreach name $::tap_buffer_choices {
            set master [[ord::get_db] findMaster $name]
            if {$master eq "NULL" || $master eq $start} continue
            $buffer swapMaster $master
            set figures [measure $tap]
            if {[dict get $figures miss] < [lindex $keep 0] - 1} { set keep [list [dict get $figures miss] $master $figures] }
        }
        $buffer swapMaster [lindex $keep 1]
        dict set tap figures [lindex $keep 2]
        if {[lindex $keep 1] ne $start} {
            incr ::tap_changes
            if {[[lindex $keep 1] getWidth] != [$start getWidth]} {
                lappend touched [[$buffer findITerm A] getNet] [[$buffer findITerm Y] getNet]
                lappend moved $buffer
            }
            puts [format "  %s: offset buffer %s to %s, error %.1f ps" [dict get $tap sram_pin] \
                [$start getName] [[lindex $keep 1] getName] [lindex $keep 0]]
        }
        lappend chosen $tap
    }
    set ::taps $chosen
    list $moved $touched
}

# Only the moved and resized tap cells are legalized; every other cell is
# locked, so that no other net loses its wires.
proc place_taps {cells} {
    set locked {}
    foreach inst [$::block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $cells $inst] < 0} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
}

proc route_markers {report} {
    set count 0
    set file [open $report]
    while {[gets $file line] >= 0} {
        if {[string match "violation type:*" $line]} { incr count }
    }
    close $file
    return $count
}

# ----------------------------------------------------------------------------
# Rounds of measuring, moving and routing
# ----------------------------------------------------------------------------

file mkdir $build_dir/reports
set route_report $build_dir/reports/route_drc_sram.rpt

measure_all "extracted, before"
for {set round 1} {$round <= $tap_eco_rounds} {incr round} {
    if {!$taps_over_aim} break

    global_route -start_incremental
    set tap_changes 0
    lassign [move_taps] moved touched
    lassign [size_buffers $moved] resized resized_nets
    set cells [concat $moved $resized]
    set touched [lsort -unique [concat $touched $resized_nets]]
    puts "round $round: [expr {[llength $moved] / 2}] taps moved, $tap_changes offset buffers changed"
    if {[llength $cells]} { place_taps $cells }
    foreach net $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    global_route -end_incremental
    if {[llength $touched]} {
        detailed_route -output_drc $route_report -or_seed $route_seed -droute_end_iter $route_iterations -verbose 1
        puts "router markers after round $round: [route_markers $route_report]"
    }
    if {![llength $moved] && !$tap_changes} break
    eval extract_parasitics $extract_args
    measure_all "extracted, round $round"
}

# ----------------------------------------------------------------------------
# Report and hand-over to the routed repair
# ----------------------------------------------------------------------------

# The routed repair may size or rebuild cells that a script placed. The tap
# cells and their nets are kept as they stand.
foreach tap $taps {
    foreach inst [list [dict get $tap driver] [dict get $tap buffer]] {
        $inst setDoNotTouch 1
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} { [$iterm getNet] setDoNotTouch 1 }
        }
    }
}

set report [open $build_dir/sram_leads.txt w]
puts $report "sram\tpin\tnode\troot\tbuffer\tss_lead_ps\tss_target_ps\tff_lead_ps\tff_target_ps"
foreach tap $taps {
    set figures [dict get $tap figures]
    set inst [dict get $tap inst]
    puts $report [format "%s\t%s\t%s\t%s\t%s\t%.1f\t%g\t%.1f\t%g" [$inst getName] [dict get $tap pin] \
        [[dict get $tap node] getName] [dict get $tap root] [[[dict get $tap buffer] getMaster] getName] \
        [lindex [dict get $figures SS] 0] [scheduled_lead [dict get $tap sram_pin] SS] \
        [lindex [dict get $figures FF] 0] [scheduled_lead [dict get $tap sram_pin] FF]]
}
close $report

check_placement -verbose
save_stage 9_sram_leads
