# ============================================================================
# config.mk
# Tile layout settings by stage
# ============================================================================

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# With CORE_WIDTH and CORE_HEIGHT empty, the core is sized from the
# synthesized cell area times CELL_GROWTH over CORE_UTILIZATION, with
# CORE_ASPECT as width over height.
tile.floorplan.settings := CORE_UTILIZATION CELL_GROWTH CORE_ASPECT CORE_WIDTH CORE_HEIGHT \
                           CORE_MARGIN PINS_EAST_LAYERS PINS_SOUTH_LAYERS TAP_DISTANCE

tile.CORE_UTILIZATION  := 0.68
tile.CELL_GROWTH       := 1.2
tile.CORE_ASPECT       := 0.7
tile.CORE_WIDTH        :=
tile.CORE_HEIGHT       :=
tile.CORE_MARGIN       := 1.08
tile.PINS_EAST_LAYERS  := M4 M6
tile.PINS_SOUTH_LAYERS := M5 M3
tile.TAP_DISTANCE      := 25

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
tile.pdn.settings := PDN_M5_WIDTH PDN_M5_PITCH PDN_M6_WIDTH PDN_M6_PITCH

tile.PDN_M5_WIDTH := 0.12
tile.PDN_M5_PITCH := 5.4
tile.PDN_M6_WIDTH := 0.288
tile.PDN_M6_PITCH := 5.4

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
tile.place.settings := PLACE_DENSITY MIN_ROUTING_LAYER MAX_ROUTING_LAYER SCAN_CHAINS SETUP_SLACK_MARGIN

tile.PLACE_DENSITY      := 0.70
tile.MIN_ROUTING_LAYER  := M2
tile.MAX_ROUTING_LAYER  := M6
tile.SCAN_CHAINS        := 4
tile.SETUP_SLACK_MARGIN := 0

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------
tile.abstract.settings := MIN_ROUTING_LAYER MAX_ROUTING_LAYER
