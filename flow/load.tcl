# ----------------------------------------------------------------------------
# load.tcl  Settings, libraries and the previous stage's database
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

# Liberty at the slow and the fast corner, every Vt flavour. Setup is
# repaired at the slow corner, hold at both. The SRAM views are typical only
# and serve both corners, with the constraints' derate.
foreach {corner tag} {slow SS fast FF} {
    set liberty($corner) {}
    foreach vt $vt_flavours {
        foreach group {AO INVBUF OA SIMPLE} {
            # The kit has two releases of one fast library: the older matches the slow one
            lappend liberty($corner) [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${tag}_nldm_*.lib.gz]] 0]
        }
        lappend liberty($corner) [glob $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${tag}_nldm_*.lib]
    }
    foreach master $macro_masters {
        lappend liberty($corner) $platform_dir/lib/NLDM/$master.lib
    }
}

# A stage that repairs both modes at once times each at both corners as a
# scene of its own. The others time one mode at the two corners.
if {[info exists stage_modes]} {
    foreach lib $liberty(slow) { read_liberty $lib }
    foreach lib $liberty(fast) {
        if {$lib ni $liberty(slow)} { read_liberty $lib }
    }
} else {
    define_corners slow fast
    foreach corner {slow fast} {
        foreach lib $liberty($corner) { read_liberty -corner $corner $lib }
    }
}

if {[info exists ::env(FLOW_INPUT_DB)]} {
    read_db $::env(FLOW_INPUT_DB)
} else {
    read_lef $tech_lef
    foreach vt $vt_flavours {
        read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach master $macro_masters {
        read_lef $platform_dir/lef/$master.lef
    }
    read_verilog $::env(FLOW_NETLIST)
    link_design rpb
}

if {[info exists stage_modes]} {
    foreach {mode sdc} $stage_modes { read_sdc -mode $mode $sdc }
    foreach {mode sdc} $stage_modes {
        foreach corner {slow fast} { define_scene ${mode}_$corner -mode $mode -liberty $liberty($corner) }
    }
    set_mode [lindex $stage_modes 0]
} else {
    read_sdc $::env(FLOW_SDC)
}
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

# Port budgets count from the register whose clock arrival is nearest the
# mean, and the constraints choose it when they are read. Read before any
# wire is estimated, they chose one 11 ps earlier than the extracted mean
# (run 11), so each stage reads them again once its wires are estimated or
# extracted, and then estimates or reads the wires again for the loads.
proc read_constraints {} {
    if {[info exists ::stage_modes]} {
        foreach {mode sdc} $::stage_modes { read_sdc -mode $mode $sdc }
        foreach {mode sdc} $::stage_modes {
            set_mode $mode
            set_propagated_clock [all_clocks]
        }
        set_mode [lindex $::stage_modes 0]
    } else {
        read_sdc $::env(FLOW_SDC)
        set_propagated_clock [all_clocks]
    }
}

# Nets from the data input pins to their port buffers. Hold repair may not
# buffer them, because a delay there reaches every load of the pin. In run
# 12 the tree's hold repair put 126 ps on in_qp[7] for its skid register,
# and 81 ingress endpoints then missed setup by up to 24 ps after routing.
proc pin_nets {} {
    set nets {}
    foreach port [all_inputs -no_clocks] {
        if {[string match *_clk [get_full_name $port]]} continue
        lappend nets [get_nets -of_objects $port]
    }
    return $nets
}

# Stage outputs: the database for the next stage, a DEF for open tools and
# the netlist
proc save_stage {name} {
    write_def     $::build_dir/$name.def
    write_verilog $::build_dir/$name.v
    write_db      $::build_dir/$name.odb
}

# Steps that only the layout tool provides are kept with its make include
proc source_hook {name} {
    uplevel #0 [list source [file join $::env(FLOW_HOOKS) $name.tcl]]
}
