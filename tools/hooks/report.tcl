# ============================================================================
# report.tcl
# Failing paths by register, from the layout tool
# ============================================================================

report_failing_paths -format tsv -max_count 200 -file [file join $::stage_dir failing_paths.tsv]
