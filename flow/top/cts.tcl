# ============================================================================
# cts.tcl
# Top clock trees, RAM clock taps, then setup and hold repair
# ============================================================================

source flow/common/setup.tcl
source flow/common/report.tcl
source flow/common/scan_stitch.tcl
source flow/top/scan_trace.tcl
source flow/top/clock_report.tcl
source flow/top/hold_cells.tcl
source flow/top/scan_order.tcl

set block [ord::get_db_block]

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)

run_hook cts

# ----------------------------------------------------------------------------
# RAM clock gates off the tree
# ----------------------------------------------------------------------------
# The tree builder would put the RAM gates on its leaves with the registers
# and clock the RAMs far from them. Each gate is moved beside its RAM's clock
# pin and taken off the tree here, and tapped from the register tree once it
# stands. The RTL's gate is sized for a few flops, and the RAM's clock pin is
# 25 fF, so the gate is swapped for a stronger one of the same function.
proc pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set dbu             [$block getDbUnitsPerMicron]
set ram_gate_master [[ord::get_db] findMaster $::env(RAM_GATE_CELL)]
set rams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
    lappend rams $inst
  }
}
foreach ram $rams {
  set gate [[[[$ram findITerm clk] getNet] getFirstOutput] getInst]
  set ::ram_gate($ram) $gate
  $gate swapMaster $ram_gate_master
  [$gate findITerm CLK] disconnect
  lassign [pin_center [$ram findITerm clk]] x y
  set ram_box [$ram getBBox]
  if {$x < ([$ram_box xMin] + [$ram_box xMax]) / 2} {
    set x [expr {$x - 2 * $dbu - [[$gate getMaster] getWidth]}]
  } else {
    set x [expr {$x + 2 * $dbu}]
  }
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
}
detailed_placement

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------
# The tiles are sinks whose timing views carry their own insertion delay,
# which the builder balances against the top's registers.
clock_tree_synthesis \
  -root_buf $::env(CTS_ROOT_BUFFER) \
  -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -max_skew $::env(CTS_MAX_SKEW)

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# RAM clock taps
# ----------------------------------------------------------------------------
# Buffered nets of the ungated core_clk tree, found from the port through
# the tree's buffers.
set core_net [[$block findBTerm core_clk] getNet]
set tree_nets {}
set frontier  [list $core_net]
while {[llength $frontier]} {
  set further {}
  foreach net $frontier {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        set out [[$inst getFirstOutput] getNet]
        lappend tree_nets $out
        lappend further $out
      }
    }
  }
  set frontier $further
}

# Each RAM's gate is fed from a net of the tree. Nets are ranked by their
# driver's arrival plus a nominal gate delay against the lead at each corner,
# with a penalty for distance beyond the reach, and those over twice the reach
# away are left out. The best few
# are then tried in turn and timed, because the wire to a trunk's nearest
# point makes the guess miss by tens of picoseconds.
proc tap_guess {net ram targets} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [pin_center [$ram findITerm clk]] x y
  set distance 1e9
  foreach iterm [$net getITerms] {
    lassign [pin_center $iterm] ix iy
    set distance [expr {min($distance, (abs($ix - $x) + abs($iy - $y)) / double($dbu))}]
  }
  if {$distance > 2 * $::env(RAM_TAP_REACH)} {
    return ""
  }
  set cost [expr {max(0.0, $distance - $::env(RAM_TAP_REACH))}]
  set driver [get_pins [[[$net getFirstOutput] getInst] getName]/Y]
  foreach scene [dict keys $targets] delay $::env(RAM_TAP_DELAY) {
    set arrival [rise_arrival $driver $scene]
    set cost [expr {$cost + abs($arrival + $delay - [dict get $targets $scene])}]
  }
  return $cost
}

proc tap_error {ram targets} {
  set error 0.0
  dict for {scene target} $targets {
    set error [expr {$error + abs([rise_arrival [get_pins [$ram getName]/clk] $scene] - $target)}]
  }
  return $error
}

proc tap_ram {ram targets} {
  set gate $::ram_gate($ram)
  set clock_pin [$gate findITerm CLK]

  set ranked {}
  foreach candidate $::tree_nets {
    set guess [tap_guess $candidate $ram $targets]
    if {$guess ne ""} {
      lappend ranked [list $candidate $guess]
    }
  }
  set best ""
  foreach entry [lrange [lsort -real -index 1 $ranked] 0 [expr {$::env(RAM_TAP_TRIES) - 1}]] {
    set candidate [lindex $entry 0]
    $clock_pin connect $candidate
    estimate_parasitics -placement
    set error [tap_error $ram $targets]
    if {$best eq "" || $error < $best_error} {
      set best $candidate
      set best_error $error
    }
    $clock_pin disconnect
  }
  $clock_pin connect $best
  return $best_error
}

set tap_report {}
foreach ram $rams {
  set drivers [ram_drivers $ram]
  set targets {}
  foreach corner $::env(TIMING_CORNERS) {
    set scene [string tolower $corner]
    dict set targets $scene [expr {[mean_register_arrival $drivers $scene] - $::env(RAM_CLOCK_LEAD)}]
  }
  lappend tap_report [format "%-18s off the lead by %5.1f ps, both corners together" \
    [$ram getName] [tap_ram $ram $targets]]
}
global_connect
estimate_parasitics -placement
puts [join $tap_report \n]

# ----------------------------------------------------------------------------
# Constraints behind the tree
# ----------------------------------------------------------------------------
# Port budgets count from the mean arrival at the registers once the tree
# stands, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Scan chains by clock leaf
# ----------------------------------------------------------------------------
reorder_chains_by_leaf $::env(SCAN_CHAINS) $stage_dir/scan_order.rpt

detailed_placement

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Unlike the tile, setup repair may swap thresholds here, since the top's
# SLVT share leaves room under the specification's 35%.
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)

# Hold buffers are kept off SLVT, which would spend the cell share that the
# specification allows it (35%) on delay that nobody wants.
set_dont_use $::env(HOLD_DONT_USE)
unset_dont_use $::env(HOLD_CELLS)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
unset_dont_use $::env(HOLD_DONT_USE)
set_dont_use $::env(DONT_USE_CELLS)

detailed_placement
check_placement -verbose

# A broken chain stops the stage, with the DEF kept for a look.
if {[catch {check_top_chains $::env(SCAN_CHAINS) $stage_dir/scan_chains.rpt} message]} {
  write_def $stage_dir/$design.broken.def
  error $message
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement
report_stage $stage_dir
report_top_clocks $stage_dir/clock.rpt
report_hold_cells $stage_dir/hold_cells.rpt

write_stage $stage_dir $design
