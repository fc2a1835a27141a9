# ============================================================================
# vt_cones.tcl
# SLVT cells by the registers their fan-out reaches
# ============================================================================

# Each SLVT cell is followed forward through logic, up to 400 cells, to the
# register, gate, RAM and tile pins and output ports that its cone reaches.
# The cell is counted under the set of top-level modules found there, with
# scan inputs apart. Tap, filler and decap cells are left out.

read_db $::env(INPUT)
set block [ord::get_db_block]

proc is_endpoint {master} {
  return [expr {[$master isBlock] || [regexp {^(SDF|DFF|DLL|DHL|ICG|fakeram)} [$master getName]]}]
}

proc module_of {name} {
  set module [lindex [split $name .] 0]
  regsub {\\?\[.*$} $module {} module
  if {[string match {_*} $module] || [string match {*$*} $module]} {
    return top
  }
  return $module
}

proc cone_ends {inst} {
  set seen [dict create]
  set queue [list $inst]
  set ends [dict create]
  set steps 0
  while {[llength $queue] && $steps < 400} {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    incr steps
    foreach iterm [$current getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      if {[llength [$net getBTerms]]} {
        dict set ends port 1
      }
      foreach sink [$net getITerms] {
        if {![$sink isInputSignal]} {
          continue
        }
        set load [$sink getInst]
        if {[is_endpoint [$load getMaster]]} {
          set module [module_of [$load getName]]
          if {[[$sink getMTerm] getName] eq "SI"} {
            append module :SI
          }
          dict set ends $module 1
        } elseif {![dict exists $seen [$load getName]]} {
          dict set seen [$load getName] 1
          lappend queue $load
        }
      }
    }
  }
  return [lsort [dict keys $ends]]
}

set counts [dict create]
set total 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match *_ASAP7_75t_SL $master] || [regexp {^(FILLER|DECAP|TAP)} $master]} {
    continue
  }
  incr total
  set ends [cone_ends $inst]
  if {[llength $ends] > 3} {
    set key many
  } elseif {[llength $ends] == 0} {
    set key none
  } else {
    set key [join $ends +]
  }
  dict incr counts $key
}

set channel [open $::env(REPORT) w]
puts $channel "SLVT cells $total"
foreach {key count} [lsort -stride 2 -index 1 -integer -decreasing $counts] {
  puts $channel [format "%7d  %s" $count $key]
}
close $channel
