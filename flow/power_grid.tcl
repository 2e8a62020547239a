# ----------------------------------------------------------------------------
# power_grid.tcl  Rails, straps, mesh and SRAM grids
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

proc strap {grid layer shape} {
    add_pdn_stripe -grid $grid -layer $layer -width [dict get $shape width] \
        -spacing [dict get $shape spacing] -pitch [dict get $shape pitch] -offset [dict get $shape offset]
}

# Standard cell grid: M1 and M2 rails, M5 to M7 straps, and an M8 and M9
# mesh that carries power only. The mesh is the grid's outside pins. Every
# layer joins the next one up, so no via stack needs a pad wider than the
# width rules of M6 and M7 allow.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
strap core M5 $strap_m5
strap core M6 $strap_m6
strap core M7 $strap_m7
strap core M8 $mesh_m8
strap core M9 $mesh_m9
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch $cut_pitch_m7_m8
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

# SRAM grids: the core's M5 straps cross each store macro and drop onto its
# M4 supply pins, and the narrow macros take denser M5 straps of their own.
# The grids' own M6 and M7 straps replace the core's above the macros, and
# the narrow M6 keeps most of that layer for signals over the store. A macro
# grid makes every via inside its own area, so it repeats the core's
# connections.
foreach {grid masters} [list store $store_masters small $small_masters] {
    define_pdn_grid -name $grid -macro -cells $masters -voltage_domains CORE -halo $macro_halo
    if {[info exists strap_m5_$grid]} { strap $grid M5 [set strap_m5_$grid] }
    strap $grid M6 [set strap_m6_$grid]
    strap $grid M7 [set strap_m7_$grid]
    add_pdn_connect -grid $grid -layers {M4 M5}
    add_pdn_connect -grid $grid -layers {M5 M6}
    add_pdn_connect -grid $grid -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
    add_pdn_connect -grid $grid -layers {M7 M8} -cut_pitch $cut_pitch_m7_m8
    add_pdn_connect -grid $grid -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9
}

pdngen

# ----------------------------------------------------------------------------
# Partial vias at the ends of the SRAM grid's M7 straps
# ----------------------------------------------------------------------------

# The deck wants every V7 exactly as wide as the M8 strap it lands on. Where
# an SRAM grid's M7 strap ends inside an M8 strap, pdngen fits a shorter via
# array, so those vias are removed. The strap keeps its full vias further in.
set block      [ord::get_db_block]
set mesh_width [expr {round([dict get $mesh_m8 width] * [$block getDefUnits])}]
set partial 0
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia] || [$sbox getBlockVia] eq "NULL"} continue
            if {![regexp {^via7_8_\d+_(\d+)_} [[$sbox getBlockVia] getName] -> height]} continue
            if {$height != $mesh_width} {
                odb::dbSBox_destroy $sbox
                incr partial
            }
        }
    }
}
puts "partial M7 to M8 vias removed: $partial"

check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

save_stage 2_power_grid
