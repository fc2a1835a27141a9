# ============================================================================
# report.tcl
# Timing, area and database output of a stage
# ============================================================================

# ----------------------------------------------------------------------------
# Timing and area
# ----------------------------------------------------------------------------
proc report_stage {stage_dir} {
  set summary [file join $stage_dir summary.rpt]
  set paths   [file join $stage_dir paths.rpt]

  with_output_to_variable setup_worst { report_worst_slack -max -digits 1 }
  with_output_to_variable setup_tns   { report_tns -max -digits 1 }
  with_output_to_variable hold_worst  { report_worst_slack -min -digits 1 }
  with_output_to_variable hold_tns    { report_tns -min -digits 1 }
  with_output_to_variable area        { report_design_area }

  set block     [ord::get_db_block]
  set cells     0
  set registers 0
  set flavours  [dict create L 0 R 0 SL 0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller] || [$master getType] eq "CORE_WELLTAP"} {
      continue
    }
    incr cells
    if {[$master isSequential]} {
      incr registers
    }
    if {[regexp {_ASAP7_75t_(\w+)$} [$master getName] -> flavour]} {
      dict incr flavours $flavour
    }
  }

  set channel [open $summary w]
  puts $channel "setup       [string trim $setup_worst]"
  puts $channel "setup       [string trim $setup_tns]"
  puts $channel "hold        [string trim $hold_worst]"
  puts $channel "hold        [string trim $hold_tns]"
  puts $channel "cells       $cells"
  puts $channel "sequential  $registers"
  puts $channel "area        [string trim $area]"
  dict for {flavour count} $flavours {
    puts $channel [format "vt %-8s %6d cells %5.1f %%" $flavour $count [expr {100.0 * $count / $cells}]]
  }
  close $channel

  with_output_to_variable text {
    report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
      -fields {slew cap fanout input_pins} -digits 1
    report_checks -path_delay min -group_path_count 5 -digits 1
  }
  set channel [open $paths w]
  puts $channel $text
  close $channel

  with_output_to_variable text { check_setup -verbose }
  set channel [open [file join $stage_dir check_setup.rpt] w]
  puts $channel $text
  close $channel

  run_hook report

  set channel [open $summary]
  puts [read $channel]
  close $channel
}

# ----------------------------------------------------------------------------
# Extracted parasitics
# ----------------------------------------------------------------------------
# Routed wires are extracted by OpenROAD from a DEF of the design as it
# stands, because sign-off times that extraction. The layout tool's own
# extractor spreads a long wire's coupling along the wire, where OpenROAD
# puts all of it on the wire's far end, and that made a clock leaf of the
# top 7.8 ps early at FF. Timing keeps its estimates until the SPEF is read
# back, once for each corner of the session.
proc read_extracted {stage_dir design} {
  set def  [file join $stage_dir $design.extract.def]
  set spef [file join $stage_dir $design.spef]
  write_def $def
  set ::env(EXTRACT_DEF)  $def
  set ::env(EXTRACT_SPEF) $spef
  exec openroad -no_init -no_splash -threads $::env(THREADS) -exit flow/common/extract.tcl \
    >& [file join $stage_dir $design.extract.log]
  file delete $def

  if {[info exists ::env(TIMING_CORNERS)] && [llength $::env(TIMING_CORNERS)] > 1} {
    foreach corner [string tolower $::env(TIMING_CORNERS)] {
      read_spef -corner $corner $spef
    }
  } else {
    read_spef $spef
  }
  read_constraints_again
}

# The port budgets count from the register nearest the mean clock arrival,
# which the constraints pick when they are read. Read before the parasitics,
# they picked one clocked 66 ps after the mean on the routed top.
proc read_constraints_again {} {
  if {[info exists ::clock_tree_built]} {
    read_sdc $::env(SDC_FILE)
    set_propagated_clock [all_clocks]
  }
}

# ----------------------------------------------------------------------------
# Databases
# ----------------------------------------------------------------------------
# The .odb is written last, since make takes it as the mark of a finished
# stage. The DEF serves the tools that cannot read the database.
proc write_stage {stage_dir design} {
  write_def [file join $stage_dir $design.def]
  write_sdc [file join $stage_dir $design.sdc]
  write_db  [file join $stage_dir $design.odb]
}
