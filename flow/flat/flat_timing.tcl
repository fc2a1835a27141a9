# ============================================================================
# flat_timing.tcl
# Top and tiles timed flat at one corner
# ============================================================================

# One mode and one corner a session. With several corners loaded, the
# propagated clock latencies of one corner leak into the other.

set_thread_count $::env(THREADS)
set report_dir $::env(FLAT_DIR)

# ----------------------------------------------------------------------------
# Views and netlists
# ----------------------------------------------------------------------------
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}

# The tile is linked as a module of the top, not as its timing view. The
# hierarchy is kept because read_spef -path needs it for the nets that leave
# a tile by a port.
read_verilog $::env(TILE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design -hier smx_top

set tiles {}
foreach cell [get_cells -filter "is_hierarchical" *] {
  if {[string match smx_tile* [get_property $cell ref_name]]} {
    lappend tiles [get_full_name $cell]
  }
}
set tiles [lsort -dictionary $tiles]
if {![llength $tiles]} {
  error "no copy of smx_tile is linked in smx_top"
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# A port net of a tile gets the top's part and the tile's part summed.
read_spef $::env(TOP_SPEF)
foreach tile $tiles {
  read_spef -path $tile $::env(TILE_SPEF)
}

# A driver without parasitics whose net has a load is listed, and the check
# then cannot run. Outputs left open (the CON and SN pins of unused adder
# outputs) carry no wire and are only counted.
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
set unannotated {}
set open_outputs 0
foreach line [split $text \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set net [get_nets -quiet -of_objects [get_pins $name]]
  if {$net ne "" && [llength [get_pins -of_objects $net -filter "direction == input"]]} {
    lappend unannotated $name
  } else {
    incr open_outputs
  }
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# The port budgets count from the register that the top's own timing picked
# (flat_reference, from scripts/flat_timing.py), once the tree is marked as
# built and the wires are read.
set ::clock_tree_built 1
array set ::flat_reference $::env(FLAT_REFERENCES)
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Slack and paths
# ----------------------------------------------------------------------------
with_output_to_variable setup_worst { report_worst_slack -max -digits 1 }
with_output_to_variable setup_tns   { report_tns -max -digits 1 }
with_output_to_variable hold_worst  { report_worst_slack -min -digits 1 }
with_output_to_variable hold_tns    { report_tns -min -digits 1 }

# Worst slack at register endpoints inside the tiles
set tile_ends {}
foreach pin [all_registers -data_pins] {
  if {[lindex [split [get_full_name $pin] /] 0] in $tiles} {
    lappend tile_ends $pin
  }
}
foreach {check kind} {setup max hold min} {
  with_output_to_variable text {
    report_checks -path_delay $kind -to $tile_ends -group_path_count 1 -endpoint_path_count 1 \
      -sort_by_slack -format end -digits 1
  }
  set slacks [regexp -all -inline -- {(-?[0-9.]+) \((?:MET|VIOLATED)\)} $text]
  set values [lmap {match value} $slacks { set value }]
  set tile_worst($check) [expr {[llength $values] ? [tcl::mathfunc::min {*}$values] : "none"}]
}

set channel [open $report_dir/summary.rpt w]
puts $channel "tiles        $tiles"
puts $channel "unannotated  [llength $unannotated]"
puts $channel "open_outputs $open_outputs"
puts $channel "setup        [string trim $setup_worst]"
puts $channel "setup        [string trim $setup_tns]"
puts $channel "hold         [string trim $hold_worst]"
puts $channel "hold         [string trim $hold_tns]"
puts $channel "tile_setup   $tile_worst(setup)"
puts $channel "tile_hold    $tile_worst(hold)"
foreach name [lrange $unannotated 0 19] {
  puts $channel "unannotated_pin $name"
}
close $channel

with_output_to_variable text {
  report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -sort_by_slack -digits 1
}
set channel [open $report_dir/setup_paths.rpt w]
puts $channel $text
close $channel

with_output_to_variable text {
  report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -sort_by_slack -digits 1
}
set channel [open $report_dir/hold_paths.rpt w]
puts $channel $text
close $channel

# ----------------------------------------------------------------------------
# Clock arrivals
# ----------------------------------------------------------------------------
if {[info exists ::env(FLAT_CLOCK_REPORT)] && $::env(FLAT_CLOCK_REPORT)} {
  source flow/flat/clock_report.tcl
  report_flat_clocks core_clk $tiles $report_dir
}
