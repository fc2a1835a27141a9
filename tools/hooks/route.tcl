# ============================================================================
# route.tcl
# Repair effort of the layout tool on global routes
# ============================================================================

# The top reaches global routing within a few picoseconds of its period, so
# its repair there runs at the effort that closed the clock tree stage.
if {$::design eq "smx_top"} {
  set_effort high
}
