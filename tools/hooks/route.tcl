# ============================================================================
# route.tcl
# Repair effort of the layout tool on global routes
# ============================================================================

# The top reaches global routing within a few picoseconds of its period, so
# its repair there runs at the effort that closed the clock tree stage.
if {$::design eq "smx_top"} {
  set_effort high
}

# Global routes are timed with the extraction rules rather than the layer
# table, which brings the top's clock arrivals there within about 7 ps of
# the routed ones.
if {$::design eq "smx_top"} {
  set_extraction_rules_file $::env(RCX_RULES)
}

# Clock trunks of the route stage (flow/top/route.tcl) on their layers and
# within their lengths, which the global and detailed router keep to.
if {[info exists ::clock_trunks]} {
  foreach trunk $::clock_trunks {
    lassign $trunk name length
    set_net_routing -layers $::env(CLOCK_TRUNK_LAYERS) -max_length $length [get_nets $name]
  }
  puts "upper clock nets given layers and lengths: [llength $::clock_trunks]"
}
