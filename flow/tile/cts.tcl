# ============================================================================
# cts.tcl
# Tile clock tree, then setup and hold repair
# ============================================================================

source flow/common/setup.tcl
source flow/common/report.tcl
source flow/common/scan_stitch.tcl

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# The platform's clock wire (51 ohm/um) is far above M5's, which the tree's
# long runs take.
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)

run_hook cts

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------
clock_tree_synthesis \
  -root_buf $::env(CTS_ROOT_BUFFER) \
  -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_enable \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER)

set_propagated_clock [all_clocks]
repair_clock_nets

# Port budgets count from the mean arrival at the registers once the tree
# stands, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

detailed_placement

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_vt_swap

# Hold buffers are kept off SLVT, which would spend the cell share that the
# specification allows it (35%) on delay that nobody wants.
set_dont_use $::env(HOLD_DONT_USE)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
unset_dont_use $::env(HOLD_DONT_USE)
set_dont_use $::env(DONT_USE_CELLS)

detailed_placement
check_placement -verbose

set ports {}
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
  lappend ports [list "scan_in\[$chain\]" "scan_out\[$chain\]"]
}
check_chains $ports $stage_dir/scan_chains.rpt

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement
report_stage $stage_dir

set text ""
foreach corner [string tolower $::env(TIMING_CORNERS)] {
  with_output_to_variable corner_text {
    report_clock_skew -corner $corner -digits 1
    report_clock_latency -corner $corner -digits 1
  }
  append text "corner $corner\n$corner_text\n"
}
set channel [open $stage_dir/clock.rpt w]
puts $channel $text
close $channel

write_stage $stage_dir $design
