# ============================================================================
# mode_sdc.tcl
# Constraints of one mode as read on the final database
# ============================================================================

# The committed constraints find their reference pins through the sign-off
# helper. Written back after reading, they name those pins directly and
# stand alone. The pins are picked on the extracted wires at both corners,
# so the parasitics are read ahead of the constraints.

set design    $::env(DESIGN)
set stage_dir $::env(STAGE_DIR)

set_thread_count $::env(THREADS)

define_corners ss ff
foreach corner {SS FF} {
  foreach lib [concat $::env(LIB_FILES_$corner) $::env(MACRO_LIBS_$corner)] {
    read_liberty -corner [string tolower $corner] $lib
  }
}
read_db $::env(INPUT)
foreach corner {ss ff} {
  read_spef -corner $corner [file join $stage_dir ${design}_$corner.spef]
}

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

set sdc_file [file join $stage_dir $design.$::env(VIEW_MODE).sdc]
write_sdc -digits 4 $sdc_file

# The writer names the library of each driving cell, which is the slow one
# here. Without the name the cell resolves in whatever corner reads the file.
set channel [open $sdc_file]
set text [read $channel]
close $channel
regsub -all -line {^set_driving_cell -library [^ ]+ } $text {set_driving_cell } text
set channel [open $sdc_file w]
puts -nonewline $channel $text
close $channel
