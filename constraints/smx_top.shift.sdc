# ============================================================================
# smx_top.shift.sdc
# Top constraints in scan shift mode
# ============================================================================

set sdc_mode shift
source [file join [file dirname [info script]] smx_top.sdc]
