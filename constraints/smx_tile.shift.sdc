# ============================================================================
# smx_tile.shift.sdc
# Tile constraints in scan shift mode
# ============================================================================

set sdc_mode shift
source constraints/smx_tile.sdc
