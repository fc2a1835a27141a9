# ============================================================================
# clock_report.tcl
# Clock arrivals across the hierarchy, timed flat
# ============================================================================

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------
# Rising clock arrival at a pin, midway between early and late, as the port
# budgets take it.
proc clock_arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late  [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

proc register_clock_pins {cells} {
  set pins {}
  foreach cell $cells {
    foreach pin [get_pins -quiet -of_objects $cell -filter "is_register_clock"] {
      lappend pins $pin
    }
  }
  return $pins
}

# One line of the table: name, count, mean, minimum and maximum (ps).
proc arrival_line {channel group name pins} {
  set arrivals {}
  foreach pin $pins {
    set time [clock_arrival $pin]
    if {$time ne ""} {
      lappend arrivals $time
    }
  }
  if {![llength $arrivals]} {
    puts $channel [join [list $group $name 0 - - -] \t]
    return
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
  puts $channel [join [list $group $name [llength $arrivals] \
    [format %.1f $mean] [format %.1f [tcl::mathfunc::min {*}$arrivals]] \
    [format %.1f [tcl::mathfunc::max {*}$arrivals]]] \t]
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
proc report_flat_clocks {clock tiles report_dir} {
  set rams [get_cells -hierarchical -filter "ref_name == fakeram7_64x256" *]
  set ram_names {}
  foreach ram $rams {
    lappend ram_names [get_full_name $ram]
  }

  # Registers by level
  set top_pins {}
  set tile_pins [dict create]
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    set owner [lindex [split $name /] 0]
    if {$owner in $tiles} {
      dict lappend tile_pins $owner $pin
    } elseif {[file dirname $name] ni $ram_names} {
      lappend top_pins $pin
    }
  }

  # Registers at the score, A-operand and statistics ports
  set from_ports [get_fanout -from [get_ports {s_valid s_data[*]}] -endpoints_only -only_cells]
  set to_ports   [get_fanin -to [get_ports {s_ready a_valid a_data[*] st_valid st_data[*]}] \
                    -startpoints_only -only_cells]
  set input_pins  [register_clock_pins $from_ports]
  set output_pins [register_clock_pins $to_ports]

  set channel [open $report_dir/clocks.tsv w]
  arrival_line $channel registers top $top_pins
  arrival_line $channel ports inputs $input_pins
  arrival_line $channel ports outputs $output_pins
  arrival_line $channel ports all [concat $input_pins $output_pins]

  # The entry of a tile is the first cell on its clock port's inner net.
  foreach tile $tiles {
    set loads [get_pins -of_objects [get_nets $tile/clk] -filter "direction == input"]
    arrival_line $channel entry $tile $loads
    arrival_line $channel tile $tile [dict get $tile_pins $tile]
  }

  # Each RAM's clock pin against the registers that drive its other inputs
  foreach ram $rams {
    set name [get_full_name $ram]
    set inputs {}
    set clock_pins {}
    foreach pin [get_pins -of_objects $ram -filter "direction == input"] {
      if {[get_property $pin is_register_clock]} {
        lappend clock_pins $pin
      } else {
        lappend inputs $pin
      }
    }
    set drivers {}
    foreach cell [get_fanin -to $inputs -startpoints_only -only_cells] {
      if {[get_full_name $cell] ni $ram_names} {
        lappend drivers $cell
      }
    }
    arrival_line $channel ram $name $clock_pins
    arrival_line $channel drivers $name [register_clock_pins $drivers]
  }
  close $channel

  with_output_to_variable text {
    report_clock_skew -clock $clock -digits 1
    report_clock_latency -clock $clock -digits 1
  }
  set channel [open $report_dir/clock_skew.rpt w]
  puts $channel $text
  close $channel
}
