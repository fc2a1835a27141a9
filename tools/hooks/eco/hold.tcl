# ============================================================================
# hold.tcl
# Hold repair of the ECO on the sign-off extraction
# ============================================================================

# The routed cells stay where they are: only new delay cells are added, so
# that the routes around them need no more than a local repair. Ends that
# meet the margin get nothing, so that the chains that the hold recovery
# shortened are not padded again.
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -skip_cell_moves -skip_placing_again \
  -hold_missed_only
