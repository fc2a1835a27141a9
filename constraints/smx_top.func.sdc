# ============================================================================
# smx_top.func.sdc
# Top constraints in functional mode
# ============================================================================

set sdc_mode func
source [file join [file dirname [info script]] smx_top.sdc]
