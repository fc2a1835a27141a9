# ============================================================================
# route.tcl
# Top global and detailed routing with repair between
# ============================================================================

source flow/common/setup.tcl
source flow/common/report.tcl
source flow/common/scan_stitch.tcl
source flow/top/scan_trace.tcl
source flow/top/clock_report.tcl
source flow/top/hold_cells.tcl
source flow/eco/layout.tcl

set layers $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $layers -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $layers $::env(ROUTING_ADJUSTMENT)
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)

# ----------------------------------------------------------------------------
# Clock trunks
# ----------------------------------------------------------------------------
# The clock nets that drive clock buffers keep to the upper layers and to
# about the length of their pins' bounding box, which the tree builder priced
# them at. Left free, the trunks over tiles 3, 4 and 7 detoured round the
# tiles and clocked tile 4 50 ps late. Some leaf nets also drive a buffer of
# the next level, and one of them left free clocked tile 6 11 ps late. Only
# the trees that start at a clock port are held. With the trees behind the
# clock gates held as well, the ECO's router took 1,560 s against 526 s.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set clock_trunks {}
foreach net [$block getNets] {
  set name [$net getName]
  if {![string match clknet_* $name] || [$net getSigType] ne "CLOCK"} {
    continue
  }
  set from_port 0
  foreach port $clock_ports {
    if {[string match *_$port $name]} {
      set from_port 1
    }
  }
  set drives_buffer 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[get_property [get_cells [[$iterm getInst] getName]] liberty_cell] is_buffer]} {
      set drives_buffer 1
    }
  }
  if {!$from_port || !$drives_buffer} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] < 2} {
    continue
  }
  set span [expr {(([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) +
                   ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])) / double($dbu)}]
  lappend clock_trunks [list $name [expr {$::env(CLOCK_TRUNK_STRETCH) * $span + $::env(CLOCK_TRUNK_ALLOWANCE)}]]
}

run_hook route

# ----------------------------------------------------------------------------
# Global route and repair
# ----------------------------------------------------------------------------
# The route stops here on overflow, with the congestion report written.
global_route -congestion_report_file $stage_dir/congestion.rpt

estimate_parasitics -global_routing
read_constraints_again
repair_design
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_vt_swap

set_dont_use $::env(HOLD_DONT_USE)
unset_dont_use $::env(HOLD_CELLS)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
unset_dont_use $::env(HOLD_DONT_USE)
set_dont_use $::env(DONT_USE_CELLS)

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $stage_dir/congestion_repaired.rpt

check_top_chains $::env(SCAN_CHAINS) $stage_dir/scan_chains.rpt

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
detailed_route \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $stage_dir/drc_first_pass.rpt

# Repair on extracted wires, with the routes mended around each change.
unset_dont_use $::env(HOLD_CELLS)
run_hook routed
set_dont_use $::env(DONT_USE_CELLS)

# ----------------------------------------------------------------------------
# Hold on the sign-off extraction
# ----------------------------------------------------------------------------
# The repair above times the layout tool's own extraction, which reads some
# long clock wires early at FF (13 ps on a row statistics leaf). Ends that
# miss on the extraction of the reports get delay cells in one more round,
# as in the ECO.
read_extracted $stage_dir $design
if {[worst_slack -min -scene ff] < 0} {
  set masters [dict get [layout_state] masters]
  global_route -start_incremental
  set_dont_use $::env(HOLD_DONT_USE)
  unset_dont_use $::env(HOLD_CELLS)
  run_hook eco/hold
  unset_dont_use $::env(HOLD_DONT_USE)
  set_dont_use $::env(DONT_USE_CELLS)
  set placed [place_changed $masters]
  global_route -end_incremental
  unroute $placed {}
  mend_routes $stage_dir
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
check_top_chains $::env(SCAN_CHAINS) $stage_dir/scan_chains.rpt

# The repair after routing routes again, so the markers that the stage gate
# reads are those of the finished wiring, not of the first pass.
drt::check_drc -output_file $stage_dir/drc.rpt

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
# The database is written ahead of extraction, which drops the router's
# patches from it.
write_stage $stage_dir $design

read_extracted $stage_dir $design
report_stage $stage_dir
report_top_clocks $stage_dir/clock.rpt
report_hold_cells $stage_dir/hold_cells.rpt
