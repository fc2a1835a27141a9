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
foreach lib [concat $::env(LIB_FILES) $::env(MACRO_LIBS)] {
  read_liberty $lib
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

read_sdc $::env(SDC_FILE)
source $::env(RC_TCL)
set_dont_use $::env(DONT_USE_CELLS)

run_hook setup
