# Trial analysis of runs/16_skew_step_trials.rst: the delay that each
# useful-skew buffer adds at its registers, at SS late (func_slow), on the
# routed extraction. Environment: TRIAL_SPEF, TRIAL_OUT and the flow's own.
set ::clock_tree_built 1
set stage_modes [list func $::env(FLOW_SDC) shift [file join [file dirname $::env(FLOW_SDC)] rpb_shift.sdc]]
source flow/load.tcl
foreach mode {shift func} { set_mode $mode; set_propagated_clock [all_clocks] }
read_spef $::env(TRIAL_SPEF)
read_constraints
read_spef $::env(TRIAL_SPEF)
set_mode func
set block [ord::get_db_block]
set out [open $::env(TRIAL_OUT) w]
puts $out "buffer\tmaster\tin_ps\tout_ps\tsink_min_ps\tsink_max_ps\tsinks\tdriver_sinks\tdist_um\tslack_worst_ps"
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match skew_* $name]} continue
    set a [get_property [get_pins $name/A] arrival_max_rise]
    set y [get_property [get_pins $name/Y] arrival_max_rise]
    set net [[$inst findITerm Y] getNet]
    set lo 1e9; set hi -1e9; set n 0; set d 0
    lassign [$inst getLocation] bx by
    set worst 1e9
    foreach it [$net getITerms] {
        if {[$it getInst] eq $inst} continue
        set p [get_pins [[$it getInst] getName]/[[$it getMTerm] getName]]
        set t [get_property $p arrival_max_rise]
        set lo [expr {min($lo,$t)}]; set hi [expr {max($hi,$t)}]; incr n
        lassign [[$it getInst] getLocation] x y2
        set d [expr {max($d, (abs($x-$bx)+abs($y2-$by))/1000.0)}]
        foreach data {D SI} {
            set dp [get_pins -quiet [[$it getInst] getName]/$data]
            if {$dp eq ""} continue
            set paths [find_timing_paths -to $dp -path_delay max -scenes func_slow -group_path_count 1]
            foreach path $paths { set worst [expr {min($worst, [get_property $path slack])}] }
        }
    }
    set in_net [[$inst findITerm A] getNet]
    set dn [llength [$in_net getITerms]]
    puts $out [format "%s\t%s\t%.1f\t%.1f\t%.1f\t%.1f\t%d\t%d\t%.1f\t%.1f" $name [[$inst getMaster] getName] $a $y $lo $hi $n $dn $d $worst]
}
close $out
