# ============================================================================
# place.tcl
# Tile placement, scan stitching, repair and legalisation
# ============================================================================

source flow/common/setup.tcl
source flow/common/report.tcl
source flow/common/scan_stitch.tcl

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

run_hook place

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
global_placement -timing_driven -density $::env(PLACE_DENSITY)

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
set ports {}
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
  lappend ports [list "scan_in\[$chain\]" "scan_out\[$chain\]"]
}
stitch_chains [scan_flops] $ports

global_placement -incremental -timing_driven -density $::env(PLACE_DENSITY)

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
estimate_parasitics -placement

buffer_ports -inputs -outputs
repair_design
repair_tie_fanout [lindex [get_lib_pins */[lindex $::env(TIE_LOW) 0]/[lindex $::env(TIE_LOW) 1]] 0]
repair_tie_fanout [lindex [get_lib_pins */[lindex $::env(TIE_HIGH) 0]/[lindex $::env(TIE_HIGH) 1]] 0]

detailed_placement

estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)

# ----------------------------------------------------------------------------
# Legalisation
# ----------------------------------------------------------------------------
detailed_placement
improve_placement
check_placement -verbose

check_chains $ports $stage_dir/scan_chains.rpt

estimate_parasitics -placement
report_stage $stage_dir
write_stage $stage_dir $design
