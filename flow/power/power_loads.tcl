# ============================================================================
# power_loads.tcl
# Standard-cell power of one load from simulated activity
# ============================================================================

read_db $::env(POWER_DB)

foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}

# The functional constraints give the clock and hold scan_en low. The SDC
# written by the router is not used, because it names the slow libraries.
set sdc_mode func
read_sdc $::env(POWER_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(POWER_SPEF)

# ----------------------------------------------------------------------------
# Activity
# ----------------------------------------------------------------------------
read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD)
report_activity_annotation

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
report_power -digits 6
