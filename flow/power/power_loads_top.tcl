# ============================================================================
# power_loads_top.tcl
# Power of the top's cells and macros from simulated activity
# ============================================================================

read_db $::env(POWER_DB)

# The tile's typical abstract gives its pin loads to the top's nets. The
# tile's own power comes from a run on its database.
foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}

set sdc_mode func
read_sdc $::env(POWER_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(POWER_SPEF)

# ----------------------------------------------------------------------------
# Activity
# ----------------------------------------------------------------------------
# The top is dumped by net and not by cell pin, so every pin takes the
# activity of its net. Reading it so is the layout tool's own option.
source [file join $::env(FLOW_HOOKS) net_activity.tcl]
report_activity_annotation

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
report_power -digits 6

foreach macro $::env(POWER_MACROS) {
  puts "macro $macro"
  report_power -digits 6 -instances [get_cells -filter "ref_name == $macro"]
}
