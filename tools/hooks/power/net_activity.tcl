# ============================================================================
# net_activity.tcl
# Simulated activity of a dump by net
# ============================================================================

# Each pin without a signal of its own takes the activity of its net.
read_vcd -nets -scope $::env(POWER_SCOPE) $::env(POWER_VCD)
