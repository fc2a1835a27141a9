# ============================================================================
# routed.tcl
# Timing repair on extracted wires after detailed routing
# ============================================================================

repair_routed_timing \
  -setup_margin $::env(SETUP_SLACK_MARGIN) \
  -hold_margin $::env(HOLD_SLACK_MARGIN) \
  -extract_args [list -ext_model_file $::env(RCX_RULES)] \
  -repair_args [list -skip_vt_swap]
