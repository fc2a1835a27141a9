# ============================================================================
# readback.tcl
# LEF and Liberty views loaded into the layout tool
# ============================================================================

# Each line of the summary names one master or one timing cell as the tool
# read it, and the signal pins that the other view lacks.

set lines {}

# ----------------------------------------------------------------------------
# Abstracts
# ----------------------------------------------------------------------------
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(RAM_LEF) $::env(READBACK_LEFS)] {
  read_lef $lef
}

set scale [[ord::get_db_tech] getDbUnitsPerMicron]
set signal_pins [dict create]
foreach lef $::env(READBACK_LEFS) {
  set name   [file rootname [file tail $lef]]
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    lappend lines "master $name absent"
    continue
  }
  set signals {}
  set supplies 0
  foreach term [$master getMTerms] {
    if {[$term getSigType] in {POWER GROUND}} {
      incr supplies
    } else {
      lappend signals [$term getName]
    }
  }
  dict set signal_pins $name $signals
  set layers {}
  foreach box [$master getObstructions] {
    lappend layers [[$box getTechLayer] getName]
  }
  lappend lines [format "master %s width %.3f height %.3f signal %d supply %d obstructions %s" $name \
    [expr {double([$master getWidth]) / $scale}] [expr {double([$master getHeight]) / $scale}] \
    [llength $signals] $supplies [join [lsort -unique $layers] ,]]
}

# ----------------------------------------------------------------------------
# Timing models
# ----------------------------------------------------------------------------
define_corners {*}$::env(READBACK_CORNERS)
foreach {corner lib} $::env(READBACK_LIBS) {
  read_liberty -corner $corner $lib
}

foreach {corner lib} $::env(READBACK_LIBS) {
  set name  [file rootname [file tail $lib]]
  set cells [get_lib_cells -quiet $name/*]
  if {[llength $cells] != 1} {
    lappend lines "cell $corner $name absent"
    continue
  }
  set cell_name [get_name $cells]
  set ports     [lmap pin [get_lib_pins -quiet $name/$cell_name/*] { get_name $pin }]
  set lef_pins  [expr {[dict exists $signal_pins $cell_name] ? [dict get $signal_pins $cell_name] : {}}]
  set only_lib  {}
  foreach port $ports {
    if {$port ni $lef_pins} {
      lappend only_lib $port
    }
  }
  set only_lef {}
  foreach pin $lef_pins {
    if {$pin ni $ports} {
      lappend only_lef $pin
    }
  }
  lappend lines [format "cell %s %s pins %d not_in_lef %d not_in_lib %d %s" $corner $cell_name \
    [llength $ports] [llength $only_lib] [llength $only_lef] [lrange [concat $only_lib $only_lef] 0 4]]
}

set channel [open $::env(READBACK_FILE) w]
puts $channel [join $lines \n]
close $channel
