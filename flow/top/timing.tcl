# ============================================================================
# timing.tcl
# Top timing of one mode on extracted wires
# ============================================================================

# Make runs this once for each mode, in a session of its own, with the mode's
# constraints as SDC_FILE and the SPEF of the final stage.

source flow/common/setup.tcl
source flow/common/report.tcl

foreach corner [string tolower $::env(TIMING_CORNERS)] {
  read_spef -corner $corner $::env(SPEF_FILE)
}
read_constraints_again
report_stage $stage_dir

set text ""
foreach corner [string tolower $::env(TIMING_CORNERS)] {
  with_output_to_variable corner_text {
    report_check_types -scenes $corner -max_delay -min_delay -format slack_only
    report_check_types -scenes $corner -max_slew -max_capacitance -max_fanout -violators
  }
  append text "corner $corner\n$corner_text\n"
}
set channel [open $stage_dir/corners.rpt w]
puts $channel $text
close $channel
