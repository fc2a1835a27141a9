# ============================================================================
# common.tcl
# Netlists and abstract outline of the hand-off views
# ============================================================================

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------
# The logical netlist leaves out fillers, decaps and taps. The physical one
# keeps every placed cell with its supply pins, as layout-versus-schematic
# needs it.
proc write_netlists {stage_dir design} {
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master isFiller] || [$master getType] eq "CORE_WELLTAP"} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical [file join $stage_dir $design.v]
  write_verilog -include_pwr_gnd [file join $stage_dir $design.phys.v]
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# The kit's technology LEF has no overlap layer, so an outline other than a
# rectangle is given by the obstructions alone. Each obstruction of the
# abstract loses the part that lies over a hard placement blockage of the
# floorplan, which leaves that area free for the neighbour.
proc blocked_areas {} {
  set block [ord::get_db_block]
  set scale [$block getDbUnitsPerMicron]
  set areas {}
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
      continue
    }
    set box [$blockage getBBox]
    lappend areas [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
      expr {double($value) / $scale}
    }]
  }
  return $areas
}

# Pieces of rectangle a left outside rectangle b: below, above, left, right.
proc rect_minus {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  if {$bx0 >= $ax1 || $bx1 <= $ax0 || $by0 >= $ay1 || $by1 <= $ay0} {
    return [list $a]
  }
  set y0 [expr {max($ay0, $by0)}]
  set y1 [expr {min($ay1, $by1)}]
  set pieces {}
  foreach piece [list \
      [list $ax0 $ay0 $ax1 $y0] \
      [list $ax0 $y1 $ax1 $ay1] \
      [list $ax0 $y0 [expr {min($ax1, $bx0)}] $y1] \
      [list [expr {max($ax0, $bx1)}] $y0 $ax1 $y1]] {
    lassign $piece x0 y0 x1 y1
    if {$x1 > $x0 && $y1 > $y0} {
      lappend pieces $piece
    }
  }
  return $pieces
}

proc cut_obstructions {lef_file areas} {
  set channel [open $lef_file]
  set lines [split [read $channel] \n]
  close $channel

  set result {}
  set in_obstruction 0
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obstruction 1
    } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
      set in_obstruction 0
    }
    if {!$in_obstruction || ![regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1]} {
      lappend result $line
      continue
    }
    set pieces [list [list $x0 $y0 $x1 $y1]]
    foreach area $areas {
      set pieces [concat {*}[lmap piece $pieces { rect_minus $piece $area }]]
    }
    foreach piece $pieces {
      lappend result "${indent}RECT [join [lmap value $piece { format %.3f $value }]] ;"
    }
  }

  set channel [open $lef_file w]
  puts -nonewline $channel [join $result \n]
  close $channel
}
