# ============================================================================
# score_pads.tcl
# Shared hold cells behind the score input buffers
# ============================================================================

# Each score bit reaches two registers, the head register through its
# multiplexer and the skid register directly, and hold repair pads each end
# on its own. One delay cell behind the input buffer serves both ends, so it
# is put in ahead of the repair, which then pads only the ends still short.

proc pin_hold_slack {pin} {
  return [expr {min([get_property $pin slack_min_rise], [get_property $pin slack_min_fall])}]
}

proc pin_setup_slack {pin} {
  return [get_property $pin slack_max]
}

# Net behind a port's input buffer, or the port's own net if it has none.
proc score_bit_net {port_name} {
  set bterm [[ord::get_db_block] findBTerm $port_name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    return "NULL"
  }
  set net   [$bterm getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[is_buffer $inst] && [$inst getFirstOutput] ne "NULL"} {
      return [[$inst getFirstOutput] getNet]
    }
  }
  return $net
}

proc net_load_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins [iterm_pin $iterm]
    }
  }
  return $pins
}

# Worst hold and setup slack over a list of pins.
proc pins_slack {pins} {
  set hold  1e30
  set setup 1e30
  foreach pin $pins {
    set hold  [expr {min($hold, [pin_hold_slack $pin])}]
    set setup [expr {min($setup, [pin_setup_slack $pin])}]
  }
  return [list $hold $setup]
}

# $cells are the delay cells from the shortest to the longest. A bit whose
# ends miss the hold margin gets a cell sized by its shortfall. Two passes
# then step each cell up while hold falls short and down while setup does.
proc pad_score_inputs {hold_margin setup_margin cells report_file} {
  set guesses {12 22 33}
  set pads {}
  foreach port [get_ports {s_data[*]}] {
    set name [get_full_name $port]
    set net  [score_bit_net $name]
    if {$net eq "NULL"} {
      continue
    }
    set pins [net_load_pins $net]
    if {[llength $pins] < 2} {
      continue
    }
    lassign [pins_slack $pins] hold setup
    set need [expr {$hold_margin - $hold}]
    if {$need <= 0} {
      continue
    }
    set size 0
    while {$size < [llength $guesses] && $need > [lindex $guesses $size]} {
      incr size
    }
    set pad [insert_buffer -buffer_cell [lindex $cells $size] -load_pins $pins -buffer_name hold_score]
    dict set pads $name [list $pad $pins $size $hold]
  }

  foreach pass {1 2} {
    dict for {name entry} $pads {
      lassign $entry pad pins size before
      lassign [pins_slack $pins] hold setup
      if {$setup < $setup_margin && $size > 0} {
        incr size -1
      } elseif {$hold < $hold_margin && $setup >= $setup_margin && $size < [llength $cells] - 1} {
        incr size
      } else {
        continue
      }
      replace_cell [get_full_name $pad] [lindex $cells $size]
      dict set pads $name [list $pad $pins $size $before]
    }
  }

  set channel [open $report_file w]
  puts $channel [format "%-16s %-22s %10s %10s %10s" port cell "hold before" "hold after" "setup after"]
  set counts {}
  dict for {name entry} $pads {
    lassign $entry pad pins size before
    lassign [pins_slack $pins] hold setup
    set cell [lindex $cells $size]
    dict incr counts $cell
    puts $channel [format "%-16s %-22s %10.1f %10.1f %10.1f" $name $cell $before $hold $setup]
  }
  puts $channel ""
  dict for {cell count} $counts {
    puts $channel [format "%-22s %6d" $cell $count]
  }
  puts $channel [format "%-22s %6d" total [dict size $pads]]
  close $channel
  return [dict size $pads]
}
