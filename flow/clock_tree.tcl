# ----------------------------------------------------------------------------
# clock_tree.tcl  Register trees, SRAM taps and timing repair
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer

# ----------------------------------------------------------------------------
# SRAM clock pins off the tree
# ----------------------------------------------------------------------------

# The builder would put the SRAMs on a macro tree of their own and clock them
# far ahead of their flops. Their clock pins are taken off here and hung on
# the register tree once it stands.
# Mean arrival at one corner
proc arrival {pin {scene slow}} {
    with_output_to_variable text { report_arrival -scene $scene -digits 3 [get_pins $pin] }
    if {![regexp {\((\w+) \^\) r ([-\d.]+):([-\d.]+)} $text -> clock early late]} { return "" }
    list $clock [expr {($early + $late) / 2}]
}

# The gate, mux or port behind a clock net, through buffers alone. A tap must
# share it with its SRAM's own clock, or the SRAM would take another gate's
# clock.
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

set held {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin {clk wclk rclk} {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        lappend held [list $inst $pin [lindex [arrival [$inst getName]/$pin] 0] [clock_root [$iterm getNet]]]
        $iterm disconnect
    }
}
set held [lsort -decreasing -command {apply {{a b} { string compare [[lindex $a 0] getName] [[lindex $b 0] getName] }}} $held]

# ----------------------------------------------------------------------------
# Clock gates and muxes
# ----------------------------------------------------------------------------

# The RTL names the smallest gate. Behind a dozen flops its output edge is
# near 180 ps and costs some 100 ps of insertion, so every gate takes the
# stronger cell of the same function before the tree is built. The clock
# muxes take the fastest flavour of their cell.
set gate_master [[ord::get_db] findMaster $clock_gate_cell]
set gates 0
foreach inst [$block getInsts] {
    if {[string match ICGx*_ASAP7_75t_* [[$inst getMaster] getName]]} {
        $inst swapMaster $gate_master
        incr gates
    }
}
puts "clock gates resized: $gates to $clock_gate_cell"

# A gate whose registers lie in two groups far apart takes a copy for one of
# them, and each gate stands at its group's centre. The builder keeps one
# tree below a gate: in run 19 the 136 hold registers of descriptor bank 3
# lay 99 west and 37 east of the table, the gate's tree reached leaves 94
# and 126 um from its root with a 276 ps edge, and they were the latest
# core_clk sinks by 50 ps. The groups are two means, seeded at the two ends
# of the wider side of the registers' box.
proc centre {points} {
    set n [llength $points]
    list [expr {[tcl::mathop::+ {*}[lmap p $points { lindex $p 0 }]] / double($n)}] \
         [expr {[tcl::mathop::+ {*}[lmap p $points { lindex $p 1 }]] / double($n)}]
}
proc two_groups {points} {
    set xs [lmap p $points { lindex $p 0 }]
    set ys [lmap p $points { lindex $p 1 }]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set sorted [lsort -real -index $axis $points]
    set a [lrange [lindex $sorted 0] 0 1]
    set b [lrange [lindex $sorted end] 0 1]
    for {set round 0} {$round < 10} {incr round} {
        set group_a {}
        set group_b {}
        foreach point $points {
            lassign $point x y
            set to_a [expr {abs($x - [lindex $a 0]) + abs($y - [lindex $a 1])}]
            set to_b [expr {abs($x - [lindex $b 0]) + abs($y - [lindex $b 1])}]
            if {$to_a <= $to_b} { lappend group_a $point } else { lappend group_b $point }
        }
        if {![llength $group_a] || ![llength $group_b]} break
        set a [centre $group_a]
        set b [centre $group_b]
    }
    list $group_a $group_b $a $b
}

set copies 0
foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $gate_master} continue
    set output [[$inst findITerm GCLK] getNet]
    if {$output eq "NULL"} continue
    set points {}
    foreach iterm [$output getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [$iterm getAvgXY] found x y
        lappend points [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $iterm]
    }
    if {[llength $points] < 2 * $gate_copy_least} continue
    lassign [two_groups $points] group_a group_b a b
    if {[llength $group_a] < $gate_copy_least || [llength $group_b] < $gate_copy_least} continue
    set apart [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
    if {$apart <= $gate_copy_distance} continue

    set copy [odb::dbInst_create $block $gate_master [$inst getName]_copy]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [[$iterm getMTerm] getName] eq "GCLK"} continue
        [$copy findITerm [[$iterm getMTerm] getName]] connect $net
    }
    set copy_net [odb::dbNet_create $block [$output getName]_copy]
    $copy_net setSigType [$output getSigType]
    [$copy findITerm GCLK] connect $copy_net
    foreach point $group_b {
        set iterm [lindex $point 2]
        $iterm disconnect
        $iterm connect $copy_net
    }
    foreach {gate spot} [list $inst $a $copy $b] {
        $gate setLocation [expr {round([lindex $spot 0] * $dbu)}] [expr {round([lindex $spot 1] * $dbu)}]
        $gate setPlacementStatus PLACED
    }
    incr copies
    puts [format "gate copy: %s, %d registers at (%.0f, %.0f) um and %d at (%.0f, %.0f) um" \
        [$inst getName] [llength $group_a] {*}$a [llength $group_b] {*}$b]
}
puts "gate copies: $copies"

set muxes {}
foreach port {core_clk mac_clk dma_clk} {
    foreach iterm [[$block findNet $port] getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regsub {_ASAP7_75t_[A-Z]+$} $master _ASAP7_75t_SL fast] && $fast ne $master} {
            $inst swapMaster [[ord::get_db] findMaster $fast]
        }
        lappend muxes [$inst getName]
    }
}
puts "clock muxes: [lsort -unique $muxes]"
detailed_placement

# ----------------------------------------------------------------------------
# Clock ports
# ----------------------------------------------------------------------------

# Each functional clock port drives its mux through one buffer by the pin,
# and the builder leaves both nets alone. Left to it, the port and the mux
# took a root and a leaf buffer (about 40 ps of insertion) to drive one gate.
set port_nets {}
foreach port {core_clk mac_clk dma_clk} {
    lassign [[$block findBTerm $port] getFirstPinLocation] found x y
    insert_buffer -net $port -buffer_cell $clock_port_buffer \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name ${port}_port -net_name ${port}_port
    set buffer [[lindex [[$block findNet $port] getITerms] 0] getInst]
    lappend port_nets $port [[[$buffer findITerm Y] getNet] getName]
}
set_cts_config -skip_nets $port_nets
detailed_placement

# ----------------------------------------------------------------------------
# Register trees
# ----------------------------------------------------------------------------

# The upper half of the levels take the builder's rule of double spacing. A
# rule of double width on M6 and M7 there left the global router's trunk of
# mac_clk with 490 ps edges.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_size $clock_cluster_size -distance_between_buffers $clock_buffer_distance \
    -max_skew $clock_max_skew -apply_ndr half -sink_clustering_max_diameter $clock_cluster_diameter

# ----------------------------------------------------------------------------
# Clock trunks
# ----------------------------------------------------------------------------

# The builder reaches each tree's first branch from its root, by the clock
# pin, through buffers of one load each, and splits that trunk more finely
# than its distance setting asks. Run 21's core_clk trunk of 258 um took
# three buffers about 65 um apart and reached the branch at 198 ps, run 20's
# one. Each buffer beyond one per trunk step costs more than the wire it
# splits: on run 21's tree a single BUFx12f at the middle reached the
# branch 17.6 ps sooner, three BUFx24 19 ps later. The trunk keeps one
# buffer per step, evenly spaced, and runs on the top clock layers.
proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    return NULL
}
proc net_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    return $loads
}
proc single_buffer_load {net} {
    set loads [net_loads $net]
    if {[llength $loads] != 1} { return NULL }
    set inst [[lindex $loads 0] getInst]
    expr {[regexp {^BUF} [[$inst getMaster] getName]] ? $inst : "NULL"}
}

set trunk_master [[ord::get_db] findMaster $clock_trunk_buffer]
foreach {port net} $port_nets {
    set mux [[lindex [net_loads [$block findNet $net]] 0] getInst]
    set root [single_buffer_load [output_net $mux]]
    if {$root eq "NULL"} {
        puts "trunk of $port: no single root buffer behind [$mux getName]"
        continue
    }
    set chain {}
    set branch $root
    while {[set next [single_buffer_load [output_net $branch]]] ne "NULL"} {
        lappend chain $branch
        set branch $next
    }
    set chain [lrange $chain 1 end]
    lassign [$root getLocation] root_x root_y
    lassign [$branch getLocation] branch_x branch_y
    set length [expr {(abs($branch_x - $root_x) + abs($branch_y - $root_y)) / double($dbu)}]
    set keep [expr {max(0, int(ceil($length / $clock_trunk_step)) - 1)}]
    set removed 0
    while {[llength $chain] > $keep} {
        set buffer [lindex $chain end]
        set chain [lrange $chain 0 end-1]
        set input [[$buffer findITerm A] getNet]
        set output [output_net $buffer]
        foreach load [net_loads $output] {
            $load disconnect
            $load connect $input
        }
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $output
        incr removed
    }
    set nets [list [[output_net $root] getName]]
    set step 0
    foreach buffer $chain {
        incr step
        set part [expr {$step / double([llength $chain] + 1)}]
        $buffer swapMaster $trunk_master
        $buffer setLocation [expr {round($root_x + $part * ($branch_x - $root_x))}] \
                            [expr {round($root_y + $part * ($branch_y - $root_y))}]
        $buffer setPlacementStatus PLACED
        lappend nets [[output_net $buffer] getName]
    }
    set_net_routing -layers $clock_trunk_layers $nets
    puts [format "trunk of %s: %.0f um from %s to %s, %d buffers kept, %d removed" $port $length \
        [$root getName] [$branch getName] [llength $chain] $removed]
}
detailed_placement

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# SRAM taps
# ----------------------------------------------------------------------------

proc distance {box x y} {
    expr {max([$box xMin] - $x, 0, $x - [$box xMax]) + max([$box yMin] - $y, 0, $y - [$box yMax])}
}

# Scheduled lead of a pin at SS; only * is a wildcard in the schedule
set schedule {}
set file [open [file join [file dirname [info script]] sram_schedule.tsv]]
foreach line [lrange [split [read $file] "\n"] 1 end] {
    if {[regexp {^\s*(#|$)} $line]} continue
    lassign [split $line "\t"] pattern corner lead
    if {$corner eq "SS"} {
        lappend schedule "^[join [lmap part [split $pattern *] { regsub -all {\W} $part {\\&} }] .*]\$" $lead
    }
}
close $file
proc scheduled_lead {pin} {
    foreach {pattern lead} $::schedule {
        if {[regexp $pattern $pin]} { return $lead }
    }
    error "no lead scheduled at SS for $pin"
}

# Leads are judged on nominal arrivals, as the clock check takes them
unset_timing_derate

# The taps are timed on the late arrival with the derates off. The placement
# estimate gives early paths lighter wire loads than late ones, so the mean
# of early and late, which the other sections take, reads the latest flops
# about 12 ps early and the leads 2 to 6 ps short of what the check and the
# routed stages measure.
proc late_arrival {pin} {
    with_output_to_variable text { report_arrival -scene slow -digits 3 [get_pins $pin] }
    if {![regexp {\((\w+) \^\) r [-\d.]+:([-\d.]+)} $text -> clock late]} { return "" }
    list $clock $late
}

# Each SRAM is driven by a tap of two buffers: a driver by a tree node, whose
# input it shares, and a buffer at the clock pin. The pin loads 25 fF at the
# end of some 100 um of wire, and a single buffer at either end left edges
# over 120 ps there. The node is chosen by its input arrival so that the pin
# leads its local flops by the scheduled lead. Once the taps stand, each one
# is measured and moved to a better node, with its delay scaled to the new
# node's distance from the pin.
set reach [expr {round($sram_local_reach * $dbu)}]
set node_reach [expr {round($tap_node_reach * $dbu)}]
set taps {}
foreach entry $held {
    lassign $entry inst pin clock root
    set outline [$inst getBBox]
    set sram_pin [$inst getName]/$pin
    lassign [[$inst findITerm $pin] getAvgXY] found pin_x pin_y

    set local {}
    set nodes {}
    foreach tree_inst [$block getInsts] {
        lassign [$tree_inst getLocation] x y
        set master [[$tree_inst getMaster] getName]
        if {[regexp {^(SDFH|DFFHQN)} $master] && [distance $outline $x $y] <= $reach} {
            set time [late_arrival [$tree_inst getName]/CLK]
            if {[lindex $time 0] eq $clock} { lappend local [$tree_inst getName]/CLK }
        } elseif {[regexp {^clkbuf} [$tree_inst getName]]} {
            set gap [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
            if {$gap > $node_reach} continue
            set output [[$tree_inst findITerm Y] getNet]
            if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} continue
            if {[clock_root $output] ne $root} continue
            set time [late_arrival [$tree_inst getName]/A]
            if {[lindex $time 0] eq $clock} {
                lappend nodes [list $tree_inst [expr {$gap / double($dbu)}]]
            }
        }
    }
    if {![llength $local] || ![llength $nodes]} {
        puts "no tap for $sram_pin: [llength $local] local flops, [llength $nodes] nodes"
        lappend taps [list $inst $pin $clock $root {} {} {} {} {} {} {} {}]
        continue
    }
    set name [string map {. _ \\ {} [ _ ] _} [$inst getName]]_$pin
    set driver [odb::dbInst_create $block [[ord::get_db] findMaster $tap_driver] ${name}_tap_drive]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $tap_buffer] ${name}_tap]
    set wire [odb::dbNet_create $block ${name}_tap_wire]
    set net [odb::dbNet_create $block ${name}_clock]
    $wire setSigType CLOCK
    $net setSigType CLOCK
    [$driver findITerm Y] connect $wire
    [$buffer findITerm A] connect $wire
    [$buffer findITerm Y] connect $net
    [$inst findITerm $pin] connect $net
    $buffer setLocation $pin_x $pin_y
    $buffer setPlacementStatus PLACED
    lappend taps [list $inst $pin $clock $root $local $nodes $driver {} $tap_delay 0 {} {}]
}

# Local mean and SRAM arrival of a tap at the slow corner
proc tap_lead {tap} {
    lassign $tap inst pin clock root local
    set times [lmap flop $local { lindex [late_arrival $flop] 1 }]
    set local_mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    list $local_mean [lindex [late_arrival [$inst getName]/$pin] 1]
}

# A driver stands a step from its node toward its SRAM's clock pin, or
# half way where the pin is nearer. Standing on the node itself, the six
# drivers of clkbuf_leaf_7__036395_ in run 19 shared a few rows at the end
# of a row segment, and the static drop there reached 3.40% on VDD and
# 3.53% on VSS against under 1.7% anywhere else.
proc driver_spot {driver tree_inst} {
    lassign [$tree_inst getLocation] node_x node_y
    set buffer ""
    foreach iterm [[[$driver findITerm Y] getNet] getITerms] {
        if {[$iterm getInst] ne $driver} { set buffer [$iterm getInst] }
    }
    if {$buffer eq ""} { return [list $node_x $node_y] }
    lassign [$buffer getLocation] pin_x pin_y
    set gap [expr {hypot($pin_x - $node_x, $pin_y - $node_y)}]
    if {$gap == 0} { return [list $node_x $node_y] }
    set step [expr {min($::tap_driver_step * $::dbu, $gap / 2.0) / $gap}]
    list [expr {round($node_x + $step * ($pin_x - $node_x))}] [expr {round($node_y + $step * ($pin_y - $node_y))}]
}

proc connect_tap {driver tree_inst} {
    set input [$driver findITerm A]
    if {[$input getNet] ne "NULL"} { $input disconnect }
    $input connect [[$tree_inst findITerm A] getNet]
    $driver setLocation {*}[driver_spot $driver $tree_inst]
    $driver setPlacementStatus PLACED
}

# A tap keeps the best node it has stood on. It tries the untried node that
# is predicted best from the delay measured there, scaled by distance, and
# stops once its lead is within a few ps or no node promises a gain. No net
# of mac_clk or dma_clk carries more than two taps, since five tap drivers
# on one net of the mac_clk tree slowed its edge to 490 ps at global route.
# A core_clk net takes six. Only a few of its nets arrive early enough for a
# 50 ps lead within reach of the banks, and at two a net 28 of 35 pins
# missed their leads in run 18. The staging macros, farthest from the early
# nodes, choose first.
proc node_net {tree_inst} { [[$tree_inst findITerm A] getNet] getName }
set tap_net_limit_core 6

proc choose_nodes {} {
    set moved 0
    set chosen {}
    set load [dict create]
    foreach tap $::taps {
        set node [lindex $tap 7]
        if {$node ne ""} { dict incr load [node_net $node] }
    }
    foreach tap $::taps {
        lassign $tap inst pin clock root local nodes driver node delay node_gap best tried
        if {$driver eq ""} { lappend chosen $tap; continue }
        set own [expr {$node eq "" ? "" : [node_net $node]}]
        set lead_target [scheduled_lead [$inst getName]/$pin]
        lassign [tap_lead $tap] local_mean sram_time
        if {$node ne ""} {
            set delay [expr {$sram_time - [lindex [late_arrival [$driver getName]/A] 1]}]
            set miss [expr {abs($local_mean - $sram_time - $lead_target)}]
            if {$best eq "" || $miss < [lindex $best 0]} { set best [list $miss $node $node_gap $delay] }
        }
        set target [expr {$local_mean - $lead_target}]
        set pick ""
        if {$best eq "" || [lindex $best 0] > $::tap_move_gain} {
            lassign [expr {$best eq "" ? [list 1e9 {} 0 $delay] : $best}] best_miss best_node best_gap best_delay
            foreach candidate $nodes {
                lassign $candidate tree_inst gap
                if {[lsearch -exact $tried $tree_inst] >= 0} continue
                set net [node_net $tree_inst]
                set taken [expr {[dict exists $load $net] ? [dict get $load $net] : 0}]
                set limit [expr {$clock eq "core_clk" ? $::tap_net_limit_core : $::tap_net_limit}]
                if {$taken - ($net eq $own) >= $limit} continue
                set predicted [expr {[lindex [late_arrival [$tree_inst getName]/A] 1] + $best_delay \
                    + $::tap_wire_delay * ($gap - $best_gap)}]
                set cost [expr {abs($predicted - $target) + 0.02 * $gap}]
                if {$cost < $best_miss - $::tap_move_gain && ($pick eq "" || $cost < [lindex $pick 0])} {
                    set pick [list $cost $tree_inst $gap]
                }
            }
        }
        if {$pick ne ""} {
            lassign $pick cost tree_inst gap
            connect_tap $driver $tree_inst
            lappend tried $tree_inst
            if {$own ne ""} { dict incr load $own -1 }
            dict incr load [node_net $tree_inst]
            incr moved
            lappend chosen [list $inst $pin $clock $root $local $nodes $driver $tree_inst $delay $gap $best $tried]
        } elseif {$node ne [lindex $best 1]} {
            connect_tap $driver [lindex $best 1]
            incr moved
            lappend chosen [list $inst $pin $clock $root $local $nodes $driver [lindex $best 1] [lindex $best 3] [lindex $best 2] $best $tried]
        } else {
            lappend chosen [list $inst $pin $clock $root $local $nodes $driver $node $delay $node_gap $best $tried]
        }
    }
    set ::taps $chosen
    return $moved
}

proc choose_nodes_back {} {
    set moved 0
    set chosen {}
    foreach tap $::taps {
        lassign $tap inst pin clock root local nodes driver node delay node_gap best tried
        if {$driver ne ""} {
            lassign [tap_lead $tap] local_mean sram_time
            set miss [expr {abs($local_mean - $sram_time - [scheduled_lead [$inst getName]/$pin])}]
            if {$miss > [lindex $best 0] + 1 && $node ne [lindex $best 1]} {
                connect_tap $driver [lindex $best 1]
                set node [lindex $best 1]
                incr moved
            }
        }
        lappend chosen [list $inst $pin $clock $root $local $nodes $driver $node $delay $node_gap $best $tried]
    }
    set ::taps $chosen
    return $moved
}

# Rounds of tap moves, then each tap back to its best node, since the last
# round may leave one on a trial node that missed
proc place_taps {} {
    for {set round 1} {$round <= $::tap_rounds} {incr round} {
        set moved [choose_nodes]
        detailed_placement
        estimate_parasitics -placement
        puts "tap round $round: $moved taps moved"
        if {$moved == 0} break
    }
    if {[choose_nodes_back]} {
        detailed_placement
        estimate_parasitics -placement
    }
}
place_taps

# A gate's registers can end far later than the rest of the tree once the
# taps load its node, because the builder balanced the gate as one sink.
# On run 22's placement the copies of two store pair gates then ended 9 ps
# after any other register. Such a gate takes its clock from one level
# higher, which moved those registers some 38 ps earlier, and the taps are
# placed again for the local registers' new arrivals.
proc gate_registers {gate} {
    set registers {}
    set queue [list [[$gate findITerm GCLK] getNet]]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach load [net_loads $net] {
            set inst [$load getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^BUF} $master]} {
                lappend queue [output_net $inst]
            } elseif {[regexp {^(SDFH|DFFHQN)} $master]} {
                lappend registers [$inst getName]/CLK
            }
        }
    }
    return $registers
}
proc gate_latest {gate} {
    set latest 0
    foreach pin [gate_registers $gate] {
        set latest [expr {max($latest, [lindex [late_arrival $pin] 1])}]
    }
    return $latest
}

set gate_times {}
set lifted_gates 0
set times {}
foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $gate_master} continue
    set latest 0
    foreach pin [gate_registers $inst] {
        lassign [late_arrival $pin] clock time
        if {$clock ne "core_clk"} continue
        lappend times $time
        set latest [expr {max($latest, $time)}]
    }
    lappend gate_times [list $inst $latest]
}
set times [lsort -real $times]
set lift_above [expr {[lindex $times [expr {int(0.99 * [llength $times])}]] + $gate_lift_margin}]
foreach entry [lsort -real -decreasing -index 1 $gate_times] {
    lassign $entry gate latest
    if {$latest <= $lift_above} break
    set clock_pin [$gate findITerm CLK]
    set net [$clock_pin getNet]
    set driver [[lindex [lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set iterm } else continue }] 0] getInst]
    if {![regexp {^BUF} [[$driver getMaster] getName]]} continue
    $clock_pin disconnect
    $clock_pin connect [[$driver findITerm A] getNet]
    estimate_parasitics -placement
    set lifted [gate_latest $gate]
    if {$lifted >= $latest} {
        $clock_pin disconnect
        $clock_pin connect $net
        estimate_parasitics -placement
        set lifted $latest
    } else {
        incr lifted_gates
    }
    puts [format "gate lift: %s, latest register %.1f ps to %.1f ps against %.1f ps" [$gate getName] $latest $lifted $lift_above]
}
if {$lifted_gates} { place_taps }


set report [open $build_dir/sram_taps.txt w]
puts $report "sram\tpin\tlocal_ps\ttarget_ps\ttap_ps\tnode\troot\tsram_ps\tlead_ps\ttap_delay_ps"
foreach tap $taps {
    lassign $tap inst pin clock root local nodes driver node delay
    set sram_pin [$inst getName]/$pin
    if {$driver eq ""} {
        puts $report "[$inst getName]\t$pin\t-\t-\t-\tnone\t$root\t-\t-\t-"
        continue
    }
    set times [lmap flop $local { lindex [late_arrival $flop] 1 }]
    set local_mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set sram_time [lindex [late_arrival $sram_pin] 1]
    puts $report [format "%s\t%s\t%.1f\t%.1f\t%.1f\t%s\t%s\t%.1f\t%.1f\t%.1f" [$inst getName] $pin $local_mean \
        [expr {$local_mean - [scheduled_lead $sram_pin]}] [lindex [late_arrival [$driver getName]/A] 1] \
        [$node getName] $root $sram_time [expr {$local_mean - $sram_time}] $delay]
}
close $report

# ----------------------------------------------------------------------------
# Scan clock branches
# ----------------------------------------------------------------------------

# In shift, scan_clk reaches each register tree through that tree's clock
# mux, and the core_clk tree is some 100 ps longer than the other two. Paths
# between the domains, such as the Gray pointers into their synchronizers,
# then missed hold in shift by up to 59 ps, and repairing them took over
# 6,000 buffers. The scan_clk branch into each shorter tree is delayed
# instead, until the three trees' arrivals from scan_clk agree.

# Mean arrival of each functional clock at a sample of its flops
set sample [dict create]
set count 0
foreach inst [$block getInsts] {
    if {![regexp {^(SDFH|DFFHQN)} [[$inst getMaster] getName]] || [incr count] % 16} continue
    lassign [arrival [$inst getName]/CLK] clock time
    if {$clock ne ""} { dict lappend sample $clock $time }
}

# Each mux's functional and scan clock pins, by their nets
set branch [dict create]
foreach {port net} $port_nets {
    set loads {}
    foreach iterm [[$block findNet $net] getITerms] {
        if {[$iterm isInputSignal]} { lappend loads [[$iterm getInst] getName] }
    }
    set mux [lsort -unique $loads]
    set inst [$block findInst $mux]
    set scan_pins {}
    foreach iterm [$inst getITerms] {
        set pin_net [$iterm getNet]
        if {$pin_net eq "NULL"} continue
        if {[$pin_net getName] eq "scan_clk"} { lappend scan_pins $mux/[[$iterm getMTerm] getName] }
        if {[$pin_net getName] eq $net} { set clock_pin $mux/[[$iterm getMTerm] getName] }
    }
    lassign [arrival $clock_pin] clock functional
    set times [dict get $sample $clock]
    dict set branch $mux [list $clock $scan_pins [expr {[tcl::mathop::+ {*}$times] / [llength $times] - $functional}]]
}

# A probe clock on scan_clk times the branches in this functional session
unset_case_analysis [get_ports scan_clk]
create_clock -name scan_probe -period 5000 [get_ports scan_clk]
set_propagated_clock [get_clocks scan_probe]

proc scan_branch_arrival {entry} {
    lassign $entry clock scan_pins tree
    expr {[lindex [arrival [lindex $scan_pins 0]] 1] + $tree}
}

set latest [tcl::mathfunc::max {*}[lmap {mux entry} $branch { scan_branch_arrival $entry }]]
set step 0
dict for {mux entry} $branch {
    lassign $entry clock scan_pins
    set time [scan_branch_arrival $entry]
    set added 0
    while {$latest - $time > $scan_branch_step / 2 && $added < $scan_branch_limit} {
        set name scan_branch[incr step]
        lassign [[$block findInst $mux] getLocation] x y
        insert_buffer -load_pins $scan_pins -buffer_cell $scan_branch_buffer \
            -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
            -buffer_name $name -net_name ${name}_net
        estimate_parasitics -placement
        set time [scan_branch_arrival $entry]
        incr added
    }
    puts [format "scan_clk branch into %s (%s): %d buffers, %.1f ps against %.1f ps" $mux $clock $added $time $latest]
}

delete_clock [get_clocks scan_probe]
set_case_analysis 0 [get_ports scan_clk]
detailed_placement

# ----------------------------------------------------------------------------
# Timing behind the tree
# ----------------------------------------------------------------------------

# Port budgets now count from the mean arrival at the port registers
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
read_constraints
estimate_parasitics -placement

repair_timing -setup

# Hold buffers may now use the pin channels
foreach blockage [$block getBlockages] { odb::dbBlockage_destroy $blockage }
set_dont_touch [pin_nets]
repair_timing -hold -hold_margin $hold_margin
unset_dont_touch [pin_nets]
detailed_placement
check_placement -verbose

save_stage 7_clock_tree
