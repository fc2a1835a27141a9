# ============================================================================
# repair.tcl
# Timing repair of the ECO stage on extracted wires
# ============================================================================

# The ECO is the last repair ahead of hand-off, so it takes the extra rounds
# that the route stage leaves out.
repair_routed_timing \
  -setup_margin $::env(SETUP_SLACK_MARGIN) \
  -hold_margin $::env(HOLD_SLACK_MARGIN) \
  -extract_args [list -ext_model_file $::env(RCX_RULES)] \
  -repair_args [list -skip_vt_swap] \
  -more_rounds

# Router markers of the wiring as it now stands
detailed_route -check_only -output_drc [file join $::stage_dir drc.rpt]
