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

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

# Every input port meets a buffer or an inverter first. The placed repair may rebuild the
# cone of logic behind a port and take its buffer in (in_tvalid in runs 12
# to 14), so a port whose net reaches other cells gets its buffer again
# here, before the port nets are held for the rest of the stage.
# Buffers, inverters and hold delay cells count as a port's buffer.
proc is_buffer_pin {iterm} {
    set master [[[$iterm getInst] getMaster] getName]
    return [expr {[regexp {^(BUF|INV|HB)} $master] && [[$iterm getMTerm] getName] eq "A"}]
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set unbuffered {}
foreach net [pin_nets] {
    set db_net [$block findNet [get_full_name $net]]
    foreach iterm [$db_net getITerms] {
        if {[$iterm isInputSignal] && ![is_buffer_pin $iterm]} {
            lappend unbuffered $db_net
            break
        }
    }
}
file mkdir $build_dir/reports
puts "port buffers: [llength $unbuffered] input ports meet logic with no buffer"
if {[llength $unbuffered]} {
    global_route -start_incremental
    set added {}
    set touched $unbuffered
    foreach db_net $unbuffered {
        set port [lindex [$db_net getBTerms] 0]
        set name [$port getName]

        # A bus port's brackets would stay in the buffer's name, which the
        # sign-off command's extraction then cannot match to the layout
        regsub -all {[][]} $name _ stem
        set result [insert_buffer -net [get_nets [$db_net getName]] -buffer_cell $port_buffer \
            -buffer_name ${stem}_buffer -net_name ${stem}_buffered]
        if {[catch {set inst [$block findInst [get_full_name $result]]}]} { set inst $result }
        lappend added $inst
        lappend touched [[$inst findITerm Y] getNet]
        puts "port buffers: [$inst getName] on $name"
    }
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $added $inst] < 0} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    foreach net $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    global_route -end_incremental
    detailed_route -output_drc $build_dir/reports/route_drc_ports.rpt -or_seed $route_seed \
        -droute_end_iter $route_iterations -verbose 1
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $build_dir/10_eco_start.spef
    read_spef $build_dir/10_eco_start.spef
}

# Rounds of setup, hold and electrical repair, each routed and extracted.
# The repair aims 2 ps past zero, since its extraction and the sign-off
# command's differed by up to 3 ps in run 9, and takes any gain, so that a
# miss of under 1 ps still gets the narrow-miss steps (rerouting late nets
# that go round, moving late registers' clocks). Its electrical pass takes
# the nets that case analysis holds constant too: the scan_mode net behind
# its port buffer broke the slew limit at 14 pins in run 14 without it.
set repair_routed_args {-all_gains -setup_margin 2 -design_args {-case_ports}}
set_dont_touch [pin_nets]
source_hook routed_repair

# ----------------------------------------------------------------------------
# Test-control nets
# ----------------------------------------------------------------------------

# Case analysis holds scan_mode and scan_en constant in each mode, so the
# timer gives their nets no slew and the repair leaves them as routing made
# them. Sign-off judges their slew all the same: 14 pins behind the inverter
# of scan_mode's port buffer reached 418 ps at SS in run 14, against 320 ps.
# They are repaired once in func with the case analysis lifted, and only
# the cells that the repair adds or resizes move and are routed again.
proc instance_masters {} {
    set masters {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    return $masters
}

set_mode func
unset_case_analysis [get_ports {scan_mode scan_en}]
report_check_types -max_slew -violators -digits 1
set masters_before [instance_masters]
global_route -start_incremental
repair_design -case_ports
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters_before $name] || [dict get $masters_before $name] ne [[$inst getMaster] getName]} {
        lappend changed $inst
    }
}
puts "test-control nets: [llength $changed] cells added or resized"
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $changed $inst] < 0} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
}
global_route -end_incremental
detailed_route -output_drc $build_dir/reports/route_drc_control.rpt -or_seed $route_seed \
    -droute_end_iter $route_iterations -verbose 1
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/10_eco_control.spef
read_spef $build_dir/10_eco_control.spef
report_check_types -max_slew -violators -digits 1
read_constraints
read_spef $build_dir/10_eco_control.spef

# ----------------------------------------------------------------------------
# Useful skew where the repair ends short of setup
# ----------------------------------------------------------------------------

# A capture register of a failing setup path takes a delay buffer on its
# clock pin where the paths that it launches and the hold into it leave
# room for the buffer at both corners. The registers of one clock net share
# a buffer, and a register still short takes another in the next round. In
# run 13 the repair ended at -22.7 ps on 106 ends, most of them captured on
# a subtree 41 ps earlier than the ACK/NAK walk's cursor, and all but one
# had over 25 ps of launch slack and 22 ps of hold. A buffer gained about
# 4 ps at the worst end in a trial on that run, so the rounds are several,
# and the room asked for is that of a buffer at SS and at FF.
set skew_buffer        BUFx4_ASAP7_75t_R
set skew_step_slow     15
set skew_step_fast     9
set skew_launch_margin 5
set skew_rounds        6

proc worst_slack_of {paths} {
    set worst 1e9
    foreach path $paths { set worst [expr {min($worst, [get_property $path slack])}] }
    return $worst
}

proc extract_for_skew {} {
    extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
    write_spef $::build_dir/10_eco_skew.spef
    read_spef $::build_dir/10_eco_skew.spef
}

# A delayed register must stay within the tree: its arrival plus a step may
# not pass the latest core_clk flop that the tree gave, nor the earliest
# flop by more than the skew the tree is allowed (60 ps). The SRAMs are
# left out, since their clocks lead by schedule. In run 14 an
# uncapped step took the insertion from about 411 to 425.2 ps and the skew
# to 71.7 ps. Port registers are left out, since the ports' budgets count
# from their mean arrival and sign-off bounds their spread (run 14 delayed
# u_ingress.group_copy[4][9] 41 ps past the mean against 35.5 ps allowed).
set skew_limit 60
proc tree_span {} {
    set latest -1e9
    set earliest 1e9
    foreach pin [all_registers -clock core_clk -clock_pins] {
        if {[string match fake* [get_property [get_cells -of_objects $pin] ref_name]]} continue
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival]} continue
        set latest   [expr {max($latest, $arrival)}]
        set earliest [expr {min($earliest, $arrival)}]
    }
    return [list $earliest $latest]
}

proc is_port_register {inst} {
    foreach data {D SI} {
        set pin [get_pins -quiet $inst/$data]
        if {$pin eq ""} continue
        if {[llength [find_timing_paths -from [all_inputs -no_clocks] -to $pin -path_delay max \
                -scenes func_slow -group_path_count 1]]} { return 1 }
    }
    set clock_pin [get_pins -quiet $inst/CLK]
    return [expr {[llength [find_timing_paths -from $clock_pin -to [all_outputs] -path_delay max \
        -scenes func_slow -group_path_count 1]] > 0}]
}

# Clock pins to delay, by the net that drives them
proc skew_candidates {} {
    set_mode func
    set ends [find_timing_paths -path_delay max -scenes func_slow -group_path_count 5000 \
        -endpoint_path_count 1 -slack_max 0]
    set nets {}
    set refused 0
    set capped 0
    set ports 0
    foreach end $ends {
        set name [get_full_name [get_property $end endpoint]]
        if {![regexp {^(.*)/(D|SI)$} $name -> inst]} continue
        set clock_pin [get_pins -quiet $inst/CLK]
        if {$clock_pin eq ""} continue
        if {[get_property $clock_pin arrival_max_rise] + $::skew_step_slow > $::skew_ceiling} {
            incr capped
            continue
        }
        if {[is_port_register $inst]} {
            incr ports
            continue
        }
        set launch [worst_slack_of [find_timing_paths -from $clock_pin -path_delay max -scenes func_slow -group_path_count 1]]
        set hold 1e9
        foreach data {D SI} {
            set pin [get_pins -quiet $inst/$data]
            if {$pin eq ""} continue
            set hold [expr {min($hold, [worst_slack_of [find_timing_paths -to $pin -path_delay min \
                -scenes {func_fast shift_fast} -group_path_count 1]])}]
        }
        if {$launch < $::skew_step_slow + $::skew_launch_margin || $hold < $::skew_step_fast + $::hold_margin} {
            incr refused
            continue
        }
        dict lappend nets [get_full_name [get_nets -of_objects $clock_pin]] $clock_pin
    }
    puts [format "useful skew: %d failing ends, %d clock pins on %d nets, %d refused for launch or hold room, %d at the tree's latest arrival, %d port registers" \
        [llength $ends] [llength [concat {*}[dict values $nets]]] [dict size $nets] $refused $capped $ports]
    return $nets
}

set skew_count 0
set skew_refused {}
set_mode func
extract_for_skew
lassign [tree_span] skew_earliest skew_latest
set skew_ceiling [expr {min($skew_latest, $skew_earliest + $skew_limit)}]
puts [format "useful skew: core_clk flops from %.1f to %.1f ps before the step" $skew_earliest $skew_latest]
if {[worst_slack -max -scene func_slow] < 0} {
    for {set round 1} {$round <= $skew_rounds} {incr round} {
        set nets [skew_candidates]
        foreach net $skew_refused { dict unset nets $net }
        if {![dict size $nets]} break

        set before [dict create]
        dict for {net pins} $nets {
            foreach pin $pins { dict set before $pin [get_property $pin arrival_max_rise] }
        }

        # Each round is a trial, taken back if a register ends past the cap
        begin_trial
        global_route -start_incremental
        set added {}
        set touched {}
        dict for {net pins} $nets {
            lappend touched [$block findNet $net]
            # The buffer stands at the centre of its clock pins. Placed by
            # the tool, the buffers of run 20 delayed their registers by
            # 37 to 53 ps, against the 15 ps of a buffer beside them.
            set sum_x 0
            set sum_y 0
            foreach pin $pins {
                lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
            }
            set spot [list [expr {$sum_x / double([llength $pins]) / $dbu}] [expr {$sum_y / double([llength $pins]) / $dbu}]]
            set result [insert_buffer -buffer_cell $skew_buffer -load_pins $pins -location $spot \
                -buffer_name skew_$skew_count -net_name skew_clock_$skew_count]
            incr skew_count
            if {[catch {set inst [$block findInst [get_full_name $result]]}]} { set inst $result }
            lappend added $inst
            lappend touched [[$inst findITerm Y] getNet]
        }

        # Only the new buffers move into legal places
        set locked {}
        foreach inst [$block getInsts] {
            if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $added $inst] < 0} {
                $inst setPlacementStatus LOCKED
                lappend locked $inst
            }
        }
        detailed_placement
        foreach inst $locked { $inst setPlacementStatus PLACED }

        foreach net $touched {
            if {$net eq "NULL"} continue
            set wire [$net getWire]
            if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        }
        global_route -end_incremental
        detailed_route -output_drc $build_dir/reports/route_drc_skew.rpt -or_seed $route_seed \
            -droute_end_iter $route_iterations -verbose 1
        extract_for_skew

        # A buffer with its new wire delays its registers by up to three
        # times the step (48 ps in a trial on run 18's placement), so the
        # later rounds take the largest step measured on the nets that stay
        # under the cap. A round that puts a register past the cap is taken
        # back and tried again without the nets of such registers. In run
        # 19 the late nets' own 52 ps became the step, and every other end
        # was then refused at the cap.
        set measured 0
        set measured_kept 0
        set late {}
        dict for {net pins} $nets {
            set net_step 0
            set net_late 0
            foreach pin $pins {
                set arrival [get_property $pin arrival_max_rise]
                set net_step [expr {max($net_step, $arrival - [dict get $before $pin])}]
                if {$arrival > $skew_ceiling} { set net_late 1 }
            }
            set measured [expr {max($measured, $net_step)}]
            if {$net_late} {
                lappend late $net
            } else {
                set measured_kept [expr {max($measured_kept, $net_step)}]
            }
        }
        if {$measured_kept > $skew_step_slow} {
            set skew_step_fast [expr {$skew_step_fast * $measured_kept / $skew_step_slow}]
            set skew_step_slow $measured_kept
        }
        if {[llength $late]} {
            end_trial -undo
            lappend skew_refused {*}$late
            puts [format "useful skew round %d: %d of %d buffers put registers past %.1f ps (up to %.1f ps later), round taken back" \
                $round [llength $late] [llength $added] $skew_ceiling $measured]
            continue
        }
        end_trial -keep
        puts [format "useful skew round %d: %d buffers, registers up to %.1f ps later, setup WNS %.1f ps" \
            $round [llength $added] $measured [worst_slack -max -scene func_slow]]
    }
    lassign [tree_span] earliest latest
    puts [format "useful skew: core_clk flops from %.1f to %.1f ps after the step" $earliest $latest]

    # The repair again, for hold and what the buffers left. Hold repair
    # takes only the ends that miss: asked to keep the margin everywhere, it
    # padded 4,546 scan shift ends that met it narrowly in run 14 (7.78% of
    # the cell area in hold buffers; 6.51% in a trial with this option).
    set repair_routed_args {-all_gains -setup_margin 2 -design_args {-case_ports} -hold_args {-hold_missed_only}}
    source_hook routed_repair
}
unset_dont_touch [pin_nets]

# ----------------------------------------------------------------------------
# Vt swap on the paths that still miss
# ----------------------------------------------------------------------------

# The repair sizes logic but leaves the registers' flavour, and a regular-Vt
# scan flop takes about 40 ps of setup at SS against 15 to 25 ps for its
# SLVT twin. Every register and cell on the worst path of each end with
# less than the margin in hand takes its SLVT twin, which has the same
# footprint and pins, so no wire changes. A swap on a path that then holds
# less than the floor, at either corner of either mode, goes back and is
# not tried again. The floor is the hold margin's half, or the hold slack
# before the swaps where that is less.
set vt_margin 5.0
set vt_rounds 4

proc vt_twin {master} {
    if {![regexp {^(.*)_ASAP7_75t_(L|R)$} $master -> base]} { return "" }
    return ${base}_ASAP7_75t_SL
}

proc scene_worst {kind scenes} {
    set worst 1e9
    foreach scene $scenes { set worst [expr {min($worst, [worst_slack $kind -scene $scene])}] }
    return $worst
}

# Instance names on a path end: the end's register and each pin's cell
proc path_instances {end} {
    set names {}
    set pins [list [get_property $end endpoint]]
    foreach point [get_property $end points] { lappend pins [get_property $point pin] }
    foreach pin $pins {
        if {[regexp {^(.*)/[^/]+$} [get_full_name $pin] -> inst]} { lappend names $inst }
    }
    return $names
}

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/10_eco_vt.spef
read_spef $build_dir/10_eco_vt.spef
read_constraints
read_spef $build_dir/10_eco_vt.spef

set db          [ord::get_db]
set late_scenes {func_slow shift_slow}
set all_scenes  {func_slow func_fast shift_slow shift_fast}
set vt_floor    [expr {min($hold_margin / 2.0, [scene_worst -min $all_scenes])}]
set vt_tried    {}
puts [format "vt swap: setup %.1f ps, hold %.1f ps before" [scene_worst -max $late_scenes] [scene_worst -min $all_scenes]]
for {set round 1} {$round <= $vt_rounds} {incr round} {
    set swaps {}
    set ends [find_timing_paths -path_delay max -scenes $late_scenes -group_path_count 5000 \
        -endpoint_path_count 1 -slack_max $vt_margin]
    foreach end $ends {
        foreach name [path_instances $end] {
            if {[dict exists $swaps $name] || [lsearch -exact $vt_tried $name] >= 0} continue
            set inst [$block findInst $name]
            if {$inst eq "NULL"} continue
            set from [[$inst getMaster] getName]
            set twin [vt_twin $from]
            if {$twin eq "" || [$db findMaster $twin] eq "NULL"} continue
            dict set swaps $name [list $inst $from]
            lappend vt_tried $name
            $inst swapMaster [$db findMaster $twin]
        }
    }
    if {![dict size $swaps]} break
    set back 0
    foreach end [find_timing_paths -path_delay min -scenes $all_scenes -group_path_count 5000 \
            -endpoint_path_count 1 -slack_max $vt_floor] {
        foreach name [path_instances $end] {
            if {![dict exists $swaps $name]} continue
            lassign [dict get $swaps $name] inst from
            if {[[$inst getMaster] getName] ne $from} {
                $inst swapMaster [$db findMaster $from]
                incr back
            }
        }
    }
    puts [format "vt swap round %d: %d ends under %.1f ps, %d cells swapped, %d back for hold; setup %.1f ps, hold %.1f ps" \
        $round [llength $ends] $vt_margin [dict size $swaps] $back \
        [scene_worst -max $late_scenes] [scene_worst -min $all_scenes]]
}

# ----------------------------------------------------------------------------
# Slower clock leaves for capture registers that still miss
# ----------------------------------------------------------------------------

# A register that captures an end that still misses takes a later clock from
# its leaf buffer's slower flavour, which has the same footprint and pins, so
# no wire changes: SLVT to RVT, then RVT to LVT. That moves the leaf's every
# register, so a swap stays only if the end gains, the worst setup slack of
# the late scenes falls by no more than the tolerance (the new cell's input
# moves its neighbours on the parent net by a tenth of a ps or so), the
# worst hold slack stays above the hold margin's half below zero, and no
# register of the leaf ends past the tree's latest flop. Hold repair of the
# ends that miss then follows, routed. In run 20 the useful-skew step's
# buffers delayed their registers by 37 to 54 ps, which the cap and the hold
# room refused for the ACK/NAK walk's ends, and these missed by 0.4 to
# 1.3 ps in the sign-off command's timing (8 ps in the flow's); an RVT leaf
# gained them 16 ps and took the hold into some of the leaf's registers
# down to -0.8 ps.
set leaf_rounds    2
set leaf_tolerance 0.5

proc leaf_twin {master} {
    if {[regexp {^(.*)_ASAP7_75t_SL$} $master -> base]} { return ${base}_ASAP7_75t_R }
    if {[regexp {^(.*)_ASAP7_75t_R$} $master -> base]} { return ${base}_ASAP7_75t_L }
    return ""
}

proc leaf_sinks_latest {inst} {
    set latest -1e9
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        if {$pin eq ""} continue
        set arrival [get_property $pin arrival_max_rise]
        if {[string is double -strict $arrival]} { set latest [expr {max($latest, $arrival)}] }
    }
    return $latest
}

set_mode func
lassign [tree_span] leaf_earliest leaf_latest
set leaf_kept 0
for {set round 1} {$round <= $leaf_rounds} {incr round} {
    set leaves [dict create]
    foreach end [find_timing_paths -path_delay max -scenes $late_scenes -group_path_count 5000 \
            -endpoint_path_count 1 -slack_max 0] {
        set name [get_full_name [get_property $end endpoint]]
        if {![regexp {^(.*)/(D|SI)$} $name -> register]} continue
        set clock_pin [get_pins -quiet $register/CLK]
        if {$clock_pin eq ""} continue
        set driver ""
        foreach iterm [[[sta::sta_to_db_pin $clock_pin] getNet] getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || ![string match clkbuf* [$driver getName]]} continue
        if {[leaf_twin [[$driver getMaster] getName]] eq ""} continue
        dict lappend leaves [$driver getName] $name
    }
    set tried 0
    set kept 0
    dict for {name ends} $leaves {
        set inst [$block findInst $name]
        set from [$inst getMaster]
        set twin [$db findMaster [leaf_twin [$from getName]]]
        if {$twin eq "NULL"} continue
        set end_before [worst_slack_of [find_timing_paths -to [get_pins [lindex $ends 0]] -path_delay max -scenes $late_scenes]]
        set setup_before [scene_worst -max $late_scenes]
        $inst swapMaster $twin
        incr tried
        set end_after [worst_slack_of [find_timing_paths -to [get_pins [lindex $ends 0]] -path_delay max -scenes $late_scenes]]
        if {$end_after > $end_before && [scene_worst -max $late_scenes] >= $setup_before - $leaf_tolerance
                && [scene_worst -min $all_scenes] >= -$hold_margin / 2.0 && [leaf_sinks_latest $inst] <= $leaf_latest} {
            incr kept
        } else {
            $inst swapMaster $from
        }
    }
    incr leaf_kept $kept
    puts [format "leaf flavour round %d: %d leaves tried, %d kept; setup %.1f ps, hold %.1f ps" \
        $round $tried $kept [scene_worst -max $late_scenes] [scene_worst -min $all_scenes]]
    if {!$kept} break
}
if {$leaf_kept && [scene_worst -min $all_scenes] < $vt_floor} {
    set repair_routed_args {-all_gains -setup_margin 2 -design_args {-case_ports} -hold_args {-hold_missed_only}}
    set_dont_touch [pin_nets]
    source_hook routed_repair
    unset_dont_touch [pin_nets]
    puts [format "leaf flavour: hold repair after %d leaves; setup %.1f ps, hold %.1f ps" \
        $leaf_kept [scene_worst -max $late_scenes] [scene_worst -min $all_scenes]]
}

filler_placement $eco_filler_cells
global_connect
check_placement -verbose

# Worst over both modes and corners
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

save_stage 10_eco
