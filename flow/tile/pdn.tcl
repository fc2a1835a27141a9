# ============================================================================
# pdn.tcl
# Tile power grid on M1, M2, M5 and M6
# ============================================================================

# The grid ends on M6, the tile's top supply layer. Its horizontal M6 straps
# are the supply pins, which the top's vertical M7 straps cross and join.
# Rails on M1 and M2 follow the rows; M5 straps tie the rails to M6.

source flow/common/setup.tcl
source flow/common/report.tcl

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Grid
# ----------------------------------------------------------------------------
define_pdn_grid -name core -voltage_domains CORE -pins M6

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

add_pdn_stripe -grid core -layer M5 -width $::env(PDN_M5_WIDTH) -spacing 0.072 \
  -pitch $::env(PDN_M5_PITCH) -offset 0.300
add_pdn_stripe -grid core -layer M6 -width $::env(PDN_M6_WIDTH) -spacing 0.096 \
  -pitch $::env(PDN_M6_PITCH) -offset 0.513

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

pdngen

run_hook pdn

report_stage $stage_dir
write_stage $stage_dir $design
