# ============================================================================
# tile.tcl
# Tile hand-off views at one corner
# ============================================================================

# Make runs this once a corner, each in a session of its own, on the final
# database and the functional constraints read with ideal drivers, so that
# the fast model carries the fast clock to output.

source flow/common/setup.tcl
source flow/common/report.tcl
source flow/views/common.tcl

set corner [string tolower $::env(CORNER)]

read_extracted $stage_dir ${design}_$corner
write_timing_model -library_name ${design}_$corner $stage_dir/${design}_$corner.lib

if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $stage_dir/$design.lef
  write_netlists $stage_dir $design
}
