# ============================================================================
# hold_cells.tcl
# Hold cells of the top by endpoint class
# ============================================================================

# Hold repair names its cells hold<N>. A chain of them is followed down to the
# first pin that is not a hold cell, and every cell of the chain is counted
# once under that endpoint's class.

proc is_hold_cell {inst} {
  return [string match hold* [$inst getName]]
}

# Registers that capture from the score input port.
proc score_input_registers {} {
  set names {}
  set ports [get_ports -quiet {s_data[*] s_valid}]
  foreach cell [get_fanout -from $ports -endpoints_only -only_cells] {
    dict set names [[sta::sta_to_db_inst $cell] getName] 1
  }
  return $names
}

# First register, macro or port that a hold cell's output reaches, through
# further hold cells and any logic between, breadth first.
proc hold_endpoint {inst} {
  set frontier [list $inst]
  set seen [dict create [$inst getName] 1]
  for {set depth 0} {$depth < 12 && [llength $frontier]} {incr depth} {
    set further {}
    foreach cell $frontier {
      set net [[$cell getFirstOutput] getNet]
      if {$net eq "NULL"} {
        continue
      }
      foreach bterm [$net getBTerms] {
        return [list port [$bterm getName]]
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set load   [$iterm getInst]
        set master [$load getMaster]
        if {[$master isBlock] || [$master isSequential]} {
          return [list $load [[$iterm getMTerm] getName]]
        }
        if {![dict exists $seen [$load getName]]} {
          dict set seen [$load getName] 1
          lappend further $load
        }
      }
    }
    set frontier $further
  }
  return {}
}

proc hold_class {endpoint score_registers} {
  lassign $endpoint inst pin
  if {$inst eq "port"} {
    return "output ports"
  }
  if {$inst eq ""} {
    return "no load"
  }
  set master [$inst getMaster]
  if {[$master getName] eq "fakeram7_64x256"} {
    return "RAM inputs"
  }
  if {[$master isBlock]} {
    return "tile inputs"
  }
  if {$pin eq "SI"} {
    return "scan inputs (SI)"
  }
  if {[dict exists $score_registers [$inst getName]]} {
    return "score input registers (D)"
  }
  if {[string match *g_tile_stage* [$inst getName]]} {
    return "distribution stages (D)"
  }
  set parts [split [$inst getName] .]
  return "other registers ([expr {[llength $parts] > 1 ? [lindex $parts 0] : {top}}])"
}

proc report_hold_cells {report_file} {
  set score_registers [score_input_registers]
  set counts {}
  set masters {}
  set total 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_hold_cell $inst]} {
      continue
    }
    dict incr counts [hold_class [hold_endpoint $inst] $score_registers]
    dict incr masters [[$inst getMaster] getName]
    incr total
  }

  set lines [list [format "%-36s %7s" class cells]]
  set order {"score input registers (D)" "scan inputs (SI)" "distribution stages (D)" "RAM inputs" "tile inputs"}
  foreach class [concat $order [lsort [dict keys $counts]]] {
    if {[dict exists $counts $class]} {
      lappend lines [format "%-36s %7d" $class [dict get $counts $class]]
      dict unset counts $class
    }
  }
  lappend lines [format "%-36s %7d" total $total] ""
  foreach master [lsort [dict keys $masters]] {
    lappend lines [format "%-36s %7d" $master [dict get $masters $master]]
  }
  set channel [open $report_file w]
  puts $channel [join $lines \n]
  close $channel
  return $total
}

# ----------------------------------------------------------------------------
# Run alone on a database
# ----------------------------------------------------------------------------
# With HOLD_CELLS_REPORT set, a session of its own reads INPUT with the
# stage's views and writes the report there.
if {[info exists ::env(HOLD_CELLS_REPORT)] && ![info exists ::stage_dir]} {
  source flow/common/setup.tcl
  puts "hold cells: [report_hold_cells $::env(HOLD_CELLS_REPORT)]"
}
