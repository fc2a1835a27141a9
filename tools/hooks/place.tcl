# ============================================================================
# place.tcl
# Repair settings of the layout tool for placement
# ============================================================================

# The top's row statistics paths miss by a few percent after the first
# repair, and its core has room, so speed is priced above area there and the
# repair goes on to close every end within reach.
if {$::design eq "smx_top"} {
  set_opt_config -area_per_period 10 -close_reachable 1
}
