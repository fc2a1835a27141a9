# ============================================================================
# synth.tcl
# Synthesis of one level at the slow corner
# ============================================================================

set design  $env(DESIGN)
set out_dir $env(STAGE_DIR)

set_thread_count $env(THREADS)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# Standard cells come first, since the first library sets the units (ps, fF).
# Macro views follow in their own units.
foreach lib $env(LIB_FILES) {
  read_liberty $lib
}
foreach lib $env(MACRO_LIBS) {
  read_liberty $lib
}
read_lef $env(TECH_LEF)
foreach lef [concat $env(CELL_LEFS) $env(MACRO_LEFS)] {
  read_lef $lef
}
flow_source $env(RC_TCL)

set_dont_use $env(DONT_USE_CELLS)
set_tie_cells -high $env(TIE_HIGH) -low $env(TIE_LOW)

# ----------------------------------------------------------------------------
# Registers and clock gates
# ----------------------------------------------------------------------------
# Every register of the text keeps its own flop with the stored polarity, so
# that the sign-off structure check and the equivalence check can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Fine gates come from register enables. Their test enable is tied low here
# and joined to scan_en by the scan swap after the floorplan.
set_clock_gating -cells $env(CLOCK_GATE_CELL)

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
read_rtl -top $design {*}$env(SYNTH_RTL)
foreach box $env(SYNTH_BLACKBOXES) {
  read_rtl -blackbox $box
}

read_sdc -read_dir /opt/signoff $env(SDC_FILE)

# Port budgets count from the clock at the registers (at_mean_arrival after
# the tree), so the estimated depth of the tree must not move them. A zero
# latency makes every clock arrive as given.
set_clock_latency 0 [all_clocks]

synthesize -effort $env(SYNTH_EFFORT) -stages $out_dir/stages

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
write_netlist $out_dir/$design.v
write_hints $out_dir/hints
write_register_record $out_dir/registers.tsv

report_results               > $out_dir/results.rpt
report_cell_usage -flat      > $out_dir/cells.rpt
report_estimate              > $out_dir/estimate.rpt
report_checks -path_count 20 > $out_dir/paths.rpt
report_self_check            > $out_dir/self_check.rpt
