# ============================================================================
# top.tcl
# Top hand-off views and clock insertion at one corner
# ============================================================================

# Make runs this once a corner, each in a session of its own, on the final
# database and the functional constraints read with ideal drivers, so that
# the fast model carries the fast clock to output and every arrival counts
# from the core_clk pin.

source flow/common/setup.tcl
source flow/common/report.tcl
source flow/top/clock_report.tcl
source flow/views/common.tcl

set corner [string tolower $::env(CORNER)]
set scene  [[lindex [sta::scenes] 0] name]

read_extracted $stage_dir ${design}_$corner
write_timing_model -library_name ${design}_$corner $stage_dir/${design}_$corner.lib

# ----------------------------------------------------------------------------
# Clock insertion
# ----------------------------------------------------------------------------
# Early and late rising arrival at a pin, with the derates of the constraints.
proc rise_window {pin scene} {
  with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
  if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising clock arrival at [get_full_name $pin]"
  }
  return [list $early $late]
}

# Flops among the cells, by their clock pins. Macros and the clock gates on
# enable paths are left out, since the gates sit higher in the tree.
proc flop_clock_pins {cells} {
  set pins {}
  foreach cell $cells {
    set inst [[ord::get_db_block] findInst [get_full_name $cell]]
    if {$inst eq "NULL" || ![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
      continue
    }
    set outputs [get_pins -of_objects $cell -filter "direction == output"]
    if {1 in [lmap output $outputs { sta::is_clock $output }]} {
      continue
    }
    lappend pins [get_pins [$inst getName]/CLK]
  }
  return [lsort -unique $pins]
}

# Registers that the ports' paths start or end at.
proc port_registers {ports} {
  set inputs  [get_ports -quiet $ports -filter "direction == input"]
  set outputs [get_ports -quiet $ports -filter "direction == output"]
  set cells {}
  if {[llength $inputs]} {
    set cells [get_fanout -from $inputs -endpoints_only -only_cells]
  }
  if {[llength $outputs]} {
    set cells [concat $cells [get_fanin -to $outputs -startpoints_only -only_cells]]
  }
  return [flop_clock_pins $cells]
}

proc arrival_line {label pins scene} {
  set arrivals [lmap pin $pins { mean [rise_window $pin $scene] }]
  if {![llength $arrivals]} {
    error "no registers in group $label"
  }
  format "%-12s %9d %9.1f %9.1f %9.1f" $label [llength $arrivals] \
    [tcl::mathfunc::min {*}$arrivals] [mean $arrivals] [tcl::mathfunc::max {*}$arrivals]
}

set lines {}
lappend lines "corner $corner"
lappend lines "rising arrivals in ps from the clock pins of the macro, ideal drivers"
lappend lines ""

# The port budgets count from the register closest to the mean arrival of
# each clock's registers, the reference pin of the constraints.
lappend lines [format "%-12s %-52s %9s %9s" reference pin early late]
foreach clock {core_clk ring_clk} {
  set pin [lindex [at_mean_arrival $clock] end]
  lassign [rise_window $pin $scene] early late
  lappend lines [format "%-12s %-52s %9.1f %9.1f" $clock [get_full_name $pin] $early $late]
}
lappend lines ""

lappend lines "core_clk registers, midway between early and late"
lappend lines [format "%-12s %9s %9s %9s %9s" group registers min mean max]
set registers [all_registers -rise_clock core_clk -edge_triggered -cells]
lappend lines [arrival_line all [flop_clock_pins $registers] $scene]
foreach {label ports} {
  score_in   {s_valid s_data[*]}
  ready_out  {s_ready}
  a_out      {a_valid a_data[*]}
  stats_out  {st_valid st_data[*]}
} {
  lappend lines [arrival_line $label [port_registers $ports] $scene]
}
lappend lines ""

# Each tile's registers sit behind its own tree, whose latency the tile's
# timing view gives at the slew of its clock pin.
set tiles {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "smx_tile"} {
    lappend tiles [$inst getName]
  }
}
set tile_lib [lsearch -inline $::env(MACRO_LIBS) *smx_tile*]
lappend lines "tile clock pins and the tile view's latency to its registers"
lappend lines [format "%-12s %9s %9s %9s" tile pin view flat]
foreach inst [lsort -dictionary $tiles] {
  set pin     [get_pins $inst/clk]
  set arrival [mean [rise_window $pin $scene]]
  set latency [view_latency $tile_lib [get_property $pin slew_max_rise]]
  lappend lines [format "%-12s %9.1f %9.1f %9.1f" $inst $arrival $latency [expr {$arrival + $latency}]]
}

set channel [open $stage_dir/clock_$corner.rpt w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]

# ----------------------------------------------------------------------------
# Abstract and netlists
# ----------------------------------------------------------------------------
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $stage_dir/$design.lef
  cut_obstructions $stage_dir/$design.lef [blocked_areas]
  write_netlists $stage_dir $design
}
