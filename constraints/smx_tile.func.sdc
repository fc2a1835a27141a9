# ============================================================================
# smx_tile.func.sdc
# Tile constraints in functional mode
# ============================================================================

set sdc_mode func
source constraints/smx_tile.sdc
