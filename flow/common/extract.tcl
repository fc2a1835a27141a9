# ============================================================================
# extract.tcl
# Parasitics of a routed DEF for timing
# ============================================================================

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# ----------------------------------------------------------------------------
# Via resistance
# ----------------------------------------------------------------------------
# The technology LEF gives the cut layers no resistance. The RC script sets
# them, and it needs a library for its units.
read_liberty [lindex $::env(LIB_FILES) 0]
source $::env(RC_TCL)

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(EXTRACT_SPEF)
