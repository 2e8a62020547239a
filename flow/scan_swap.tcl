# ----------------------------------------------------------------------------
# scan_swap.tcl  Replace plain flops by their scan twins
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

set db    [ord::get_db]
set block [ord::get_db_block]

# Scan enable net, made if the netlist leaves the port unconnected
set enable_port [$block findBTerm scan_en]
set enable_net  [$enable_port getNet]
if {$enable_net eq "NULL"} {
    set enable_net [odb::dbNet_create $block scan_en]
    $enable_port connect $enable_net
}

# DFFHQNxN becomes SDFHxN of the same Vt, under the same name, so that the
# netlist keeps its register names. Synchronizer flops stay plain.
set swapped 0
set kept    0
foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} continue
    set name [$inst getName]
    set plain [string map {\\ {}} $name]
    set skip 0
    foreach pattern $unscanned_patterns { if {[string match $pattern $plain]} { set skip 1 } }
    if {$skip} { incr kept; continue }

    set nets {}
    foreach pin {D CLK QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
    dict for {pin net} $nets { if {$net ne "NULL"} { [$scan findITerm $pin] connect $net } }
    [$scan findITerm SE] connect $enable_net
    incr swapped
}
global_connect

puts "Scan swap: $swapped flops replaced, $kept synchronizer flops kept plain"

save_stage 3_scan_swap
