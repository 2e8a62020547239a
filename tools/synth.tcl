# ----------------------------------------------------------------------------
# synth.tcl  Synthesis of rpb with gatesyn
# ----------------------------------------------------------------------------

set platform $::env(PLATFORM_DIR)
set out      $::env(SYNTH_DIR)

set_thread_count $::env(THREADS)

# Libraries at the slow corner, cells first, since the first sets the units
foreach vt {L R SL} {
    foreach group {AO INVBUF OA SIMPLE} {
        read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib.gz]
    }
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
}
foreach macro $::env(MACROS) {
    read_liberty $platform/lib/NLDM/$macro.lib
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::env(MACROS) {
    read_lef $platform/lef/$macro.lef
}

# Flops map to DFFHQN, whose scan twin SDFH replaces it after the floorplan.
# Cells without a scan twin, the thinnest cells and the scan cells are barred.
set_dont_use $::env(DONT_USE)

# Registers pair by name with the RTL and keep the stored polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top rpb -parameter BANK_PAIRS=$::env(BANK_PAIRS) {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SDC)

# Instantiated clock gates stay, also those that are always enabled
set gates [get_cells -quiet *.u_icg]
if {[llength $gates]} { set_dont_touch $gates }

synthesize -stages $out/stages
report_results
report_results     > $out/results.txt
report_cell_usage  > $out/cell_usage.txt
report_estimate    > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
write_register_record $out/registers.tsv
write_netlist $out/rpb.v
