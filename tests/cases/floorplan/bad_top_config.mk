# ============================================================================
# bad_top_config.mk
# Top settings that break the floorplan targets
# ============================================================================

top.MACRO_CHANNEL     := 14
top.MAX_ROUTING_LAYER := M8
top.TILE_ROUTING_LAYER := M7
top.SCAN_CHAINS       := 16
