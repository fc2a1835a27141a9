# ============================================================================
# abstract.tcl
# Tile LEF and timing view at one corner
# ============================================================================

# Make runs this once for each corner, each in a session of its own: with
# several corners loaded the fast view would take the slow clock to output.
# The constraints are read with ideal drivers (SDC_IDEAL_DRIVERS), so that
# no driving cell on the clock port is counted into the arcs.

source flow/common/setup.tcl
source flow/common/report.tcl

set corner [string tolower $::env(CORNER)]

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
if {$::env(ABSTRACT_PARASITICS) eq "extract"} {
  read_extracted $stage_dir ${design}_$corner
} else {
  estimate_parasitics -placement
}

write_timing_model -library_name ${design}_$corner $stage_dir/${design}_$corner.lib

if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $stage_dir/$design.lef
}
