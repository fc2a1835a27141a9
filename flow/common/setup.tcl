# ============================================================================
# setup.tcl
# Views, design and constraints of a layout session
# ============================================================================

set design    $::env(DESIGN)
set stage_dir $::env(STAGE_DIR)
set input     $::env(INPUT)

set_thread_count $::env(THREADS)

# ----------------------------------------------------------------------------
# Hooks
# ----------------------------------------------------------------------------
# A stage calls run_hook at fixed points. The tool's own commands live in the
# hook folder, so the stage scripts keep to the common command set.
proc run_hook {name} {
  set path [file join $::env(FLOW_HOOKS) $name.tcl]
  if {[file exists $path]} {
    uplevel #0 [list source $path]
  }
}

# ----------------------------------------------------------------------------
# Libraries and design
# ----------------------------------------------------------------------------
# A stage that repairs hold loads the fast corner beside the slow one
# (TIMING_CORNERS), since hold is judged at both.
if {[info exists ::env(TIMING_CORNERS)] && [llength $::env(TIMING_CORNERS)] > 1} {
  define_corners {*}[string tolower $::env(TIMING_CORNERS)]
  foreach corner $::env(TIMING_CORNERS) {
    foreach lib [concat $::env(LIB_FILES_$corner) $::env(MACRO_LIBS_$corner)] {
      read_liberty -corner [string tolower $corner] $lib
    }
  }
} else {
  foreach lib [concat $::env(LIB_FILES) $::env(MACRO_LIBS)] {
    read_liberty $lib
  }
}

if {[file extension $input] eq ".v"} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
  read_verilog $input
  link_design $design
} else {
  read_db $input
}

# Behind a clock tree, the port budgets count from the mean arrival at the
# registers, which the constraints find only with clock_tree_built set.
if {[info exists ::env(CLOCK_TREE_BUILT)] && $::env(CLOCK_TREE_BUILT)} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC_FILE)
if {[info exists ::clock_tree_built]} {
  set_propagated_clock [all_clocks]
}
source $::env(RC_TCL)
set_dont_use $::env(DONT_USE_CELLS)

run_hook setup
