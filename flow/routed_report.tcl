# ----------------------------------------------------------------------------
# routed_report.tcl  Routed design's timing, wiring and supply summary
# ----------------------------------------------------------------------------

# Both sign-off modes, each at the slow and the fast corner
set ::clock_tree_built 1
set sdc_dir [file dirname $::env(FLOW_SDC)]
set stage_modes [list func $sdc_dir/rpb_func.sdc shift $sdc_dir/rpb_shift.sdc]
source [file join [file dirname [info script]] load.tcl]
puts "constraints read"

foreach mode {shift func} {
    set_mode $mode
    set_propagated_clock [all_clocks]
}
set_routing_layers -signal $signal_layers -clock $clock_layers

set reports $build_dir/routed
file mkdir $reports
set summary [open $reports/summary.txt w]
proc record {key value} {
    puts $::summary "$key\t$value"
    puts "$key\t$value"
}

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Wiring
# ----------------------------------------------------------------------------

# Signal nets with two or more pins and no wire
set unrouted {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK RESET SCAN}} continue
    if {[$net getITermCount] + [$net getBTermCount] < 2} continue
    if {[$net getWire] eq "NULL"} { lappend unrouted [$net getName] }
}
record unrouted_nets [llength $unrouted]
record first_unrouted [lrange $unrouted 0 4]
record design_is_routed [design_is_routed]

# The router's own rule check on the final wires
drt::check_drc -output_file $reports/route_drc.rpt
set markers 0
set file [open $reports/route_drc.rpt]
while {[gets $file line] >= 0} {
    if {[string match "violation type:*" $line]} { incr markers }
}
close $file
record router_markers $markers

# ----------------------------------------------------------------------------
# Macros and supplies
# ----------------------------------------------------------------------------

# Each macro fixed, inside the core, and clear of the others
set core [$block getCoreArea]
set macros {}
set illegal {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend illegal "[$inst getName] not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend illegal "[$inst getName] outside the core"
    }
    foreach other $macros {
        set obox [$other getBBox]
        if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] &&
            [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
            lappend illegal "[$inst getName] overlaps [$other getName]"
        }
    }
    lappend macros $inst
}
record macros [llength $macros]
record illegal_macros [llength $illegal]
record first_illegal_macros [lrange $illegal 0 4]
check_placement -verbose -report_file_name $reports/placement.txt

# Supply pins of every instance, fillers and macros too, on a supply net
set floating {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
            lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
record unconnected_supply_pins [llength $floating]
record first_unconnected_supply_pins [lrange $floating 0 4]

# Each supply net in one piece
set broken {}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -error_file $reports/grid_$net.rpt} message]} {
        lappend broken $net
        puts "grid of $net: $message"
    }
}
record broken_supply_nets [llength $broken]

# ----------------------------------------------------------------------------
# Timing on extracted wires
# ----------------------------------------------------------------------------

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $reports/rpb.spef
read_spef $reports/rpb.spef
read_constraints
read_spef $reports/rpb.spef

# Endpoints without a check. The reset pins into their synchronizers are
# bounded by set_max_delay alone, which check_setup does not count.
foreach mode {func shift} {
    set_mode $mode
    check_setup -unconstrained_endpoints -verbose > $reports/unconstrained_$mode.txt
    set unbounded {}
    set file [open $reports/unconstrained_$mode.txt]
    while {[gets $file line] >= 0} {
        if {![regexp {^\s+(\S+)$} $line -> name]} continue
        set pin [get_pins -quiet $name]
        if {$pin eq "" } { set pin [get_ports -quiet $name] }
        if {$pin eq "" || [llength [find_timing_paths -to $pin -path_delay max]] == 0} {
            lappend unbounded $name
        }
    }
    close $file
    record unconstrained_endpoints_$mode [llength $unbounded]
    record first_unconstrained_$mode [lrange $unbounded 0 4]
}

# Worst slack of each scene, and the failing endpoints
foreach scene {func_slow func_fast shift_slow shift_fast} {
    record setup_wns_ps_$scene [format %.1f [worst_slack -max -scene $scene]]
    record hold_wns_ps_$scene [format %.1f [worst_slack -min -scene $scene]]
}
report_checks -path_delay max -slack_max 0 -group_path_count 100 -format end -digits 1 > $reports/setup_failing.txt
report_checks -path_delay min -slack_max 0 -group_path_count 100 -format end -digits 1 > $reports/hold_failing.txt
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 > $reports/setup_paths.txt
report_checks -path_delay min -group_path_count 3 -digits 1 > $reports/hold_paths.txt

close $summary
