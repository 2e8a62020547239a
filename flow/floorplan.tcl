# ----------------------------------------------------------------------------
# floorplan.tcl  Outline, macros, pins, rows and taps
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc snap {value step} { expr {round($value / $step) * $step} }
proc snap_down {value step} { expr {floor($value / $step + 1e-9) * $step} }
proc snap_up {value step} { expr {ceil($value / $step - 1e-9) * $step} }

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# Synthesized cell and macro areas
set cell_area  0.0
set macro_area 0.0
set pairs      0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} { set macro_area [expr {$macro_area + $area}] } else { set cell_area [expr {$cell_area + $area}] }
    if {[string match *u_bank_lo* [$inst getName]]} { incr pairs }
}

# Taps come every 25 um in each row and count towards utilization, so the
# core is sized twice: once without them and once with their share.
set tap [[ord::get_db] findMaster $tap_master]
set tap_area [expr {double([$tap getWidth]) * [$tap getHeight] / $dbu / $dbu}]
set core_area [expr {($cell_area + $macro_area) / $core_utilization}]
for {set pass 0} {$pass < 2} {incr pass} {
    set height [expr {sqrt($core_area / $die_aspect)}]
    set taps [expr {($height / $row_height) * (sqrt($core_area * $die_aspect) / 25.0 + 2)}]
    set core_area [expr {($cell_area + $macro_area + $taps * $tap_area) / $core_utilization}]
}

# The die, margins included, has the aspect ratio. The staging macros stand on
# the macro grid with their tops in the last row, which the halo then cuts.
set margin $core_margin
set bank_height [expr {[[[ord::get_db] findMaster fakeram_256x128] getHeight] / double($dbu)}]
if {$pairs == $frozen_pairs} {
    lassign $frozen_die die_width die_height
    set core_width  [expr {$die_width - 2 * $margin}]
    set core_height [expr {$die_height - 2 * $margin}]
    set taps        [expr {($core_height / $row_height) * ($core_width / 25.0 + 2)}]
} else {
    set core_height [expr {(-2.4 * $margin + sqrt(5.76 * $margin * $margin + 6.4 * $core_area)) / 3.2}]
    set core_height [expr {$bank_height + [snap [expr {$core_height - $bank_height}] $macro_grid_y]}]
    set core_height [snap_up $core_height $row_height]
    set core_width  [snap [expr {$core_area / $core_height}] $site_width]
    set die_width   [expr {$core_width + 2 * $margin}]
    set die_height  [expr {$core_height + 2 * $margin}]
}

initialize_floorplan -site $site_name \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

puts [format "Floorplan: cells %.0f um2, macros %.0f um2, taps %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um, utilization %.1f%%" \
    $cell_area $macro_area [expr {$taps * $tap_area}] $core_width $core_height $die_width $die_height \
    [expr {100 * ($cell_area + $macro_area + $taps * $tap_area) / ($core_width * $core_height)}]]

# ----------------------------------------------------------------------------
# Macros by role
# ----------------------------------------------------------------------------

set staging     {}
set descriptor  {}
set qp_table    {}
set page_link   {}
set egress      {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {u_store\.g_pair\[(\d+)\]\.u_bank_(lo|hi)} $name -> pair side]} {
        dict set staging $pair $side $inst
    } elseif {[regexp {u_desc_table\.g_bank\[(\d+)\]} $name -> bank]} {
        dict set descriptor $bank $inst
    } elseif {[regexp {u_qp_table\.g_bank\[(\d+)\]} $name -> bank]} {
        dict set qp_table $bank $inst
    } elseif {[string match *u_page_link.* $name]} {
        lappend page_link $inst
    } elseif {[regexp {u_egress_fifo\.g_slice\[(\d+)\]} $name -> slice]} {
        dict set egress $slice $inst
    } else {
        error "macro $name has no place in the floorplan"
    }
}

proc width_of {inst}  { expr {[[$inst getMaster] getWidth]  / double($::dbu)} }
proc height_of {inst} { expr {[[$inst getMaster] getHeight] / double($::dbu)} }

# Pins are on the west edge of every macro: R0 faces west, MY faces east.
proc put_macro {inst x y orient} {
    set x [expr {$::margin + [snap_down [expr {$x - $::margin}] $::site_width]}]
    set y [expr {$::margin + [snap_down [expr {$y - $::margin}] $::macro_grid_y]}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    lappend ::placed [list $inst $orient]
}
set placed {}

set core_left   $margin
set core_bottom $margin
set core_right  [expr {$margin + $core_width}]
set core_top    [expr {$margin + $core_height}]

# Staging store: one row along the north edge, pair 0 at the west end. The
# banks of a pair face each other across their pin channel, and neighbouring
# pairs stand back to back. Each pair is centred in an equal share of the row.
set pairs [dict size $staging]
set slot  [expr {$core_width / $pairs}]
set store_bottom [expr {$core_top - $bank_height}]
for {set pair 0} {$pair < $pairs} {incr pair} {
    set low  [dict get $staging $pair lo]
    set high [dict get $staging $pair hi]
    set span [expr {[width_of $low] + $channel_width + [width_of $high]}]
    set left [expr {$core_left + $pair * $slot + ($slot - $span) / 2}]
    put_macro $low $left $store_bottom MY
    put_macro $high [expr {$left + [width_of $low] + $channel_width}] $store_bottom R0
}

# Lookup cluster on the south edge below the middle of the row: the QP table
# stack and the page-link macro face each other on the west, then the two
# descriptor pairs. The descriptor group is centred on the die.
set desc_width [expr {4 * [width_of [dict get $descriptor 0]] + 2 * $channel_width + $group_gap}]
set desc_left  [expr {$core_left + ($core_width - $desc_width) / 2}]
set x $desc_left
foreach {low high} {0 1 2 3} {
    put_macro [dict get $descriptor $low] $x $core_bottom MY
    set x [expr {$x + [width_of [dict get $descriptor $low]] + $channel_width}]
    put_macro [dict get $descriptor $high] $x $core_bottom R0
    set x [expr {$x + [width_of [dict get $descriptor $high]] + $group_gap}]
}
set page [lindex $page_link 0]
set x [expr {$desc_left - $group_gap - [width_of $page]}]
put_macro $page $x $core_bottom R0
set x [expr {$x - $channel_width - [width_of [dict get $qp_table 0]]}]
set qp_step [snap_up [height_of [dict get $qp_table 0]] $macro_grid_y]
foreach bank {0 1} {
    put_macro [dict get $qp_table $bank] $x [expr {$core_bottom + $bank * $qp_step}] MY
}
set cluster_left  $x
set cluster_right [expr {$desc_left + $desc_width}]
set cluster_top   [expr {$core_bottom + [height_of [dict get $descriptor 0]]}]

# Egress FIFO at the east edge below the last pair: slices 0 to 2 face east,
# slices 3 and 4 face west from the edge, across one channel.
set slice_width [width_of [dict get $egress 0]]
set slice_step  [snap_up [height_of [dict get $egress 0]] $macro_grid_y]
set stack_top   [snap_down [expr {$store_bottom - $group_gap - 6 * $row_height - $core_bottom}] $macro_grid_y]
set stack_top   [expr {$core_bottom + $stack_top}]
set east_x [expr {$core_right - $slice_width}]
set west_x [expr {$east_x - $channel_width - $slice_width}]
foreach slice {0 1 2} {
    put_macro [dict get $egress $slice] $west_x [expr {$stack_top - ($slice + 1) * $slice_step}] MY
}
foreach slice {3 4} {
    put_macro [dict get $egress $slice] $east_x [expr {$stack_top - ($slice - 2) * $slice_step}] R0
}
set fifo_left   $west_x
set fifo_bottom [expr {$stack_top - 3 * $slice_step}]

# ----------------------------------------------------------------------------
# Keep-outs on the pin side of each macro
# ----------------------------------------------------------------------------

# A macro that faces a partner across a pin channel keeps the whole channel
# free of logic until hold repair, and a lone one a strip as deep as the
# keep-out. The end caps at the ends of the channel's rows, which may sit a
# site further in, stay outside it.
set end_cap [expr {[[[ord::get_db] findMaster $tap_master] getWidth] / double($dbu)}]
proc keep_out {x1 y1 x2 y2 {far_end_cap 1}} {
    set inset [expr {$::macro_halo + 2 * $::end_cap}]
    set x2 [expr {$far_end_cap ? $x2 - $inset : $x2}]
    odb::dbBlockage_create $::block [expr {round(($x1 + $inset) * $::dbu)}] [expr {round($y1 * $::dbu)}] \
        [expr {round($x2 * $::dbu)}] [expr {round($y2 * $::dbu)}]
}
foreach entry $placed {
    lassign $entry inst orient
    if {$orient ne "MY"} continue
    set box [$inst getBBox]
    set left [expr {[$box xMax] / double($dbu)}]
    set facing {}
    foreach other $placed {
        lassign $other partner partner_orient
        set other_box [$partner getBBox]
        if {$partner_orient ne "R0" || [$other_box xMin] <= [$box xMax]} continue
        if {[$other_box yMin] >= [$box yMax] || [$other_box yMax] <= [$box yMin]} continue
        if {$facing eq "" || [$other_box xMin] < [[$facing getBBox] xMin]} { set facing $partner }
    }
    if {$facing eq ""} {
        keep_out $left [expr {[$box yMin] / double($dbu)}] [expr {$left + $pin_keepout}] [expr {[$box yMax] / double($dbu)}] 0
        continue
    }
    set right  [expr {[[$facing getBBox] xMin] / double($dbu)}]
    set bottom [expr {min([$box yMin], [[$facing getBBox] yMin]) / double($dbu)}]
    set top    [expr {max([$box yMax], [[$facing getBBox] yMax]) / double($dbu)}]
    keep_out $left $bottom $right $top
}

# ----------------------------------------------------------------------------
# Pins along the data flow
# ----------------------------------------------------------------------------

proc ports {patterns} {
    set names {}
    foreach pattern $patterns { foreach port [get_ports $pattern] { lappend names [get_full_name $port] } }
    return $names
}
proc span {from to} { format "%.3f-%.3f" $from $to }

# Clocks and resets at the southwest corner, then scan along the south edge
set clock_end [expr {$core_left + 12}]
set scan_end  [expr {$clock_end + 24}]
set_io_pin_constraint -region bottom:[span 0 $clock_end] \
    -pin_names [ports {core_clk mac_clk dma_clk scan_clk core_rst_n mac_rst_n dma_rst_n}]
set_io_pin_constraint -region bottom:[span $clock_end $scan_end] \
    -pin_names [ports {scan_mode scan_en scan_in[*] scan_out[*]}]

# ACK west of the lookup cluster and refetch east of it, on the south edge
set_io_pin_constraint -region bottom:[span $scan_end [expr {$cluster_left - $pin_keepout}]] \
    -pin_names [ports {ack_*}]
set_io_pin_constraint -region bottom:[span [expr {$cluster_right + $pin_keepout}] [expr {$fifo_left - $pin_keepout}]] \
    -pin_names [ports {rf_*}]

# Ingress on the west edge and egress on the east edge, below the store row.
# At four pairs the FIFO stacks leave only 15 um of edge below them, so the
# egress pins also stand beside the FIFO and reach it over the macros on M6.
set_io_pin_constraint -region left:[span 0 [expr {$store_bottom - $macro_halo}]] \
    -pin_names [ports {in_*}]
set_io_pin_constraint -region right:[span 0 [expr {$store_bottom - $macro_halo}]] \
    -pin_names [ports {eg_*}]

# Pins stand one track apart, since 404 ingress and 293 egress pins share
# the sides.
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
    -min_distance 1 -min_distance_in_tracks

# ----------------------------------------------------------------------------
# Rows and taps
# ----------------------------------------------------------------------------

tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width

save_stage 1_floorplan
