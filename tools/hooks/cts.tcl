# ============================================================================
# cts.tcl
# Repair effort of the layout tool behind the clock tree
# ============================================================================

# At normal effort the top's repair behind the tree stopped 3 ps short on
# the row statistics paths, where the tree had spent 40 ps of skew.
if {$::design eq "smx_top"} {
  set_effort high
}
