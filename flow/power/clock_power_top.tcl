# ============================================================================
# clock_power_top.tcl
# Power of the top's clock cells at one load
# ============================================================================

read_db $::env(POWER_DB)
foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}

set sdc_mode func
read_sdc $::env(POWER_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(POWER_SPEF)
source [file join $::env(FLOW_HOOKS) net_activity.tcl]

# Tree buffers, port clock delays, clock gates and load cells
set clock_cells [concat [get_cells -quiet clkbuf_*] [get_cells -quiet eco_clock_delay*] \
  [get_cells -quiet -filter "ref_name =~ ICG*" *] [get_cells -quiet clkload*]]
report_power -digits 8 -instances $clock_cells
