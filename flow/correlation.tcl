# ----------------------------------------------------------------------------
# correlation.tcl  Port register arrivals and worst slacks on one extraction
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

set corner $::env(CORRELATION_CORNER)
set spef   $::env(CORRELATION_SPEF)
set out    $::env(CORRELATION_OUT)

# ----------------------------------------------------------------------------
# One corner a session, as the sign-off timing runs
# ----------------------------------------------------------------------------

foreach vt $vt_flavours {
    foreach group {AO INVBUF OA SIMPLE} {
        read_liberty [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_*.lib.gz]] 0]
    }
    read_liberty [glob $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_*.lib]
}
foreach master $macro_masters {
    read_liberty $platform_dir/lib/NLDM/$master.lib
}
read_db $::env(FLOW_INPUT_DB)

# The reference register is chosen on this extraction's arrivals
set ::clock_tree_built 1
read_spef $spef
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
read_spef $spef

set file [open $out w]

# ----------------------------------------------------------------------------
# Clock arrivals
# ----------------------------------------------------------------------------

# Midway between the early and the late arrival of the rising edge, in ps
proc arrival {pin} {
    sta::with_output_to_variable text [list report_arrival -digits 3 $pin]
    if {![regexp {\^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} { return "" }
    expr {($early + $late) / 2}
}

proc clock_pin {cell} {
    foreach pin [get_pins -of_objects $cell] {
        if {[sta::is_clock $pin] && [get_property $pin direction] eq "input"} { return $pin }
    }
    return ""
}

foreach clock {core_clk mac_clk dma_clk} {
    set register [lindex [at_mean_arrival $clock] 3]
    puts $file "reference\t$clock\t[get_full_name $register]\t[format %.1f [arrival $register]]"
}

# Registers on each interface's port paths
set interfaces {
    ingress {in_*}
    ack     {ack_*}
    refetch {rf_*}
    egress  {eg_*}
}
foreach {interface pattern} $interfaces {
    set cells {}
    set inputs  [get_ports -quiet $pattern -filter "direction == input"]
    set outputs [get_ports -quiet $pattern -filter "direction == output"]
    if {[llength $inputs]} {
        foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
            if {[get_property $pin is_port]} continue
            lappend cells [get_cells -of_objects $pin]
        }
    }
    if {[llength $outputs]} {
        foreach pin [get_fanin -to $outputs -startpoints_only -flat] {
            if {[get_property $pin is_port]} continue
            lappend cells [get_cells -of_objects $pin]
        }
    }
    set times {}
    foreach cell [lsort -unique $cells] {
        if {[get_property $cell is_macro]} continue
        set pin [clock_pin $cell]
        if {$pin eq ""} continue
        set time [arrival $pin]
        if {$time ne ""} { lappend times $time }
    }
    if {![llength $times]} { error "no port registers found for $interface" }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts $file [format "group\t%s\t%d\t%.1f\t%.1f\t%.1f" $interface [llength $times] $mean \
        [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

# ----------------------------------------------------------------------------
# Worst endpoints
# ----------------------------------------------------------------------------

foreach {side tag} {max setup min hold} {
    sta::with_output_to_variable text [list report_checks -path_delay $side -group_path_count 300 -format end -digits 2]
    set count 0
    foreach line [split $text \n] {
        if {[regexp {^(\S+) .*\s(-?[0-9.]+) \((MET|VIOLATED)\)} $line -> endpoint slack]} {
            puts $file "$tag\t$endpoint\t$slack"
            incr count
        }
    }
    if {!$count} { error "no $tag endpoints read" }
}
close $file
