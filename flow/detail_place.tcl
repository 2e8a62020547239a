# ----------------------------------------------------------------------------
# detail_place.tcl  Electrical repair and legal placement
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# Slew, load and fanout, the scan enable and test mode nets included
repair_design -case_ports
detailed_placement

# Legalizing moves cells off the keep-outs, so the nets are repaired again
# before setup repair under ideal clocks.
estimate_parasitics -placement
repair_design -case_ports
estimate_parasitics -placement
source_hook setup_prices
repair_timing -setup
detailed_placement
optimize_mirroring
check_placement -verbose

save_stage 6_detail_place
