# ----------------------------------------------------------------------------
# scan_stitch.tcl  Scan chains by location after global placement
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] .. constraints rpb_chains.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Scan flops of each functional clock, with their places
set domains {}
foreach clock {core_clk mac_clk dma_clk} {
    set flops {}
    foreach cell [all_registers -clock $clock -cells] {
        set inst [$block findInst [get_full_name $cell]]
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        set box [$inst getBBox]
        lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    dict set domains $clock $flops
}

# Chains of each domain share its flops equally. The domain is cut into
# vertical stripes of equal count, one a chain. In its stripe a chain rises
# through the west half and comes back down the east half, snaking through
# bands of rows, so it starts and ends near the south edge and its pins.
set band [expr {round(5.4 * $dbu)}]

proc snake {flops rising} {
    set ordered {}
    set bands [dict create]
    foreach flop $flops { dict lappend bands [expr {[lindex $flop 2] / $::band}] $flop }
    set keys [lsort -integer [dict keys $bands]]
    if {!$rising} { set keys [lreverse $keys] }
    set eastward 1
    foreach key $keys {
        set row [lsort -integer -index 1 [dict get $bands $key]]
        if {!$eastward} { set row [lreverse $row] }
        lappend ordered {*}$row
        set eastward [expr {!$eastward}]
    }
    return $ordered
}

# Scan ports were idle when the port buffers went in, so each gets its own
# buffer at the pin. The scan output first leaves its tie cell. The input's
# buffer drives the returned net, and the output's buffer is returned for the
# chain to drive.
proc port_buffer {port direction name} {
    set block $::block
    set net   [$port getNet]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::port_buffer] ${name}_buffer]
    if {$direction eq "input"} {
        [$buffer findITerm A] connect $net
        set inner [odb::dbNet_create $block ${name}_buffered]
        [$buffer findITerm Y] connect $inner
    } else {
        $port disconnect
        if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
            odb::dbInst_destroy [[lindex [$net getITerms] 0] getInst]
            odb::dbNet_destroy $net
        }
        set outer [odb::dbNet_create $block ${name}_port]
        $port connect $outer
        [$buffer findITerm Y] connect $outer
        set inner $buffer
    }
    set pin  [[lindex [$port getBPins] 0] getBBox]
    set core [$block getCoreArea]
    $buffer setLocation [expr {max([$pin xMin], [$core xMin])}] [expr {max([$pin yMin], [$core yMin])}]
    $buffer setPlacementStatus PLACED
    return $inner
}

set report [open $build_dir/scan_chains.txt w]
puts $report "chain\tclock\tlength\tfirst\tlast"
dict for {clock flops} $domains {
    set chains [lsearch -all $scan_chain_clocks $clock]
    set count  [llength $chains]
    set flops  [lsort -integer -index 1 $flops]
    set total  [llength $flops]
    for {set stripe 0} {$stripe < $count} {incr stripe} {
        set first [expr {$stripe * $total / $count}]
        set last  [expr {($stripe + 1) * $total / $count - 1}]
        set members [lrange $flops $first $last]
        set half [expr {[llength $members] / 2}]
        set order [concat [snake [lrange $members 0 [expr {$half - 1}]] 1] [snake [lrange $members $half end] 0]]

        set chain [lindex $chains $stripe]
        set net [port_buffer [$block findBTerm "scan_in\[$chain\]"] input scan_in_$chain]
        foreach flop $order {
            set inst [lindex $flop 0]
            [$inst findITerm SI] connect $net
            set net [[$inst findITerm QN] getNet]
        }
        [[port_buffer [$block findBTerm "scan_out\[$chain\]"] output scan_out_$chain] findITerm A] connect $net
        puts $report [format "%d\t%s\t%d\t%s\t%s" $chain $clock [llength $order] \
            [string map {\\ {}} [[lindex $order 0 0] getName]] [string map {\\ {}} [[lindex $order end 0] getName]]]
    }
}
close $report
global_connect

save_stage 5_scan_stitch
