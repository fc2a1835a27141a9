# ============================================================================
# clock_report.tcl
# Clock arrivals at tiles, RAMs and top registers
# ============================================================================

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------
# Rising clock arrival at a pin in one scene, midway between early and late.
proc rise_arrival {pin scene} {
  with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
  if {[regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2}]
  }
  return ""
}

proc mean {values} {
  if {![llength $values]} {
    return 0.0
  }
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Registers whose outputs reach the data and control inputs of a RAM.
proc ram_drivers {ram} {
  set name [$ram getName]
  set inputs [get_pins -of_objects [get_cells $name] -filter "direction == input"]
  set registers {}
  foreach cell [get_fanin -to $inputs -startpoints_only -only_cells] {
    set inst [[ord::get_db_block] findInst [get_full_name $cell]]
    if {$inst ne "NULL" && [[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} {
      lappend registers $inst
    }
  }
  return $registers
}

proc mean_register_arrival {registers scene} {
  set arrivals {}
  foreach inst $registers {
    set time [rise_arrival [get_pins [$inst getName]/CLK] $scene]
    if {$time ne ""} {
      lappend arrivals $time
    }
  }
  return [mean $arrivals]
}

# ----------------------------------------------------------------------------
# Tile view latency
# ----------------------------------------------------------------------------
# The tile's timing view gives its internal clock latency as the
# max_clock_tree_path table of its clk pin, indexed by the slew at the pin.
proc view_latency {lib_file slew} {
  set channel [open $lib_file]
  set text [read $channel]
  close $channel

  set start [string first {pin("clk")} $text]
  set arc   [string first max_clock_tree_path $text $start]
  regexp -start $arc {cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)} $text -> template values
  regexp "lu_table_template\\($template\\)\[^\}\]*index_1\\(\"(\[^\"\]+)\"\\)" $text -> index

  set index  [split $index ,]
  set values [split $values ,]
  for {set i 1} {$i < [llength $index]} {incr i} {
    set low  [lindex $index [expr {$i - 1}]]
    set high [lindex $index $i]
    if {$slew <= $high || $i == [llength $index] - 1} {
      set share [expr {($slew - $low) / ($high - $low)}]
      set first [lindex $values [expr {$i - 1}]]
      return [expr {$first + $share * ([lindex $values $i] - $first)}]
    }
  }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
# For each corner: the mean arrival at the top's registers, each tile's
# pin arrival plus its view latency against that mean, and each RAM's clock
# lead over the registers that drive it.
proc report_top_clocks {report_file} {
  set block [ord::get_db_block]
  set tiles {}
  set rams  {}
  foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
      smx_tile        { lappend tiles $inst }
      fakeram7_64x256 { lappend rams $inst }
    }
  }
  set by_name {apply {{a b} {string compare [$a getName] [$b getName]}}}
  set tiles [lsort -command $by_name $tiles]
  set rams  [lsort -command $by_name $rams]

  set lines {}
  foreach corner $::env(TIMING_CORNERS) {
    set scene     [string tolower $corner]
    set registers [mean_clock_arrival core_clk $scene]
    set tile_lib  [lsearch -inline $::env(MACRO_LIBS_$corner) *smx_tile*]

    lappend lines "corner $scene"
    lappend lines [format "  top registers, mean arrival %7.1f ps" $registers]
    set limit [expr {0.05 * [get_property [get_clocks core_clk] period]}]
    lassign [report_port_offset core_clk $scene $limit] mean worst worst_name over count
    lappend lines [format "  port registers %d, worst offset %.1f ps (%s), %d over %.2f ps" \
      $count $worst $worst_name $over $limit]
    lappend lines [format "  %-18s %9s %9s %9s %9s" tile pin view flat "to mean"]
    foreach tile $tiles {
      set pin     [get_pins [$tile getName]/clk]
      set arrival [rise_arrival $pin $scene]
      set latency [view_latency $tile_lib [get_property $pin slew_max_rise]]
      set flat    [expr {$arrival + $latency}]
      lappend lines [format "  %-18s %9.1f %9.1f %9.1f %+9.1f" [$tile getName] $arrival $latency $flat \
        [expr {$flat - $registers}]]
    }

    lappend lines [format "  %-18s %9s %9s %9s %9s" RAM clock drivers lead registers]
    foreach ram $rams {
      set drivers [ram_drivers $ram]
      set clock   [rise_arrival [get_pins [$ram getName]/clk] $scene]
      set driven  [mean_register_arrival $drivers $scene]
      lappend lines [format "  %-18s %9.1f %9.1f %9.1f %9d" [$ram getName] $clock $driven \
        [expr {$driven - $clock}] [llength $drivers]]
    }
    lappend lines ""

    with_output_to_variable text {
      report_clock_skew -corner $scene -include_internal_latency -digits 1
      report_clock_latency -corner $scene -include_internal_latency -digits 1
    }
    lappend lines $text
  }
  set channel [open $report_file w]
  puts $channel [join $lines \n]
  close $channel
}

# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------
# Registers that capture from an input port or launch to an output port of
# the clock, as the port skew limit counts them.
proc report_port_registers {clock} {
  set found {}
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    if {![string match scan_* [get_name $port]] && ![string match *_rst_n [get_name $port]]} {
      lappend inputs $port
    }
  }
  foreach cell [get_fanout -from $inputs -endpoints_only -only_cells] {
    dict set found [get_full_name $cell] 1
  }
  set outputs {}
  foreach port [all_outputs] {
    if {![string match scan_* [get_name $port]]} {
      lappend outputs $port
    }
  }
  foreach cell [get_fanin -to $outputs -startpoints_only -only_cells] {
    dict set found [get_full_name $cell] 1
  }
  set registers {}
  foreach name [dict keys $found] {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock] || ![[$inst getMaster] isSequential]
        || [string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set pin [get_pins -quiet $name/CLK]
    if {$pin ne "" && [lsearch [get_property $pin clocks] [get_clocks $clock]] >= 0} {
      lappend registers $name
    }
  }
  return $registers
}

# Spread of the port registers' arrivals around the mean of all the clock's
# registers at one corner: the worst offset, its register and the count over
# the limit.
proc report_port_offset {clock scene limit} {
  set mean [mean_clock_arrival $clock $scene]
  set worst 0.0
  set worst_name ""
  set over 0
  set names [report_port_registers $clock]
  foreach name $names {
    set time [rise_arrival [get_pins $name/CLK] $scene]
    if {$time eq ""} {
      continue
    }
    set offset [expr {abs($time - $mean)}]
    if {$offset > $limit} {
      incr over
    }
    if {$offset > $worst} {
      set worst $offset
      set worst_name $name
    }
  }
  return [list $mean $worst $worst_name $over [llength $names]]
}
