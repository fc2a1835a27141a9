# ============================================================================
# config.mk
# Top layout settings by stage
# ============================================================================

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# The outline is derived from the tile and RAM sizes in floorplan.tcl; these
# are the strips and channels that it adds up. MACRO_CHANNEL stays 0.2 um
# under the 12 um limit, because placing a macro on the routing tracks can
# shift it by up to a track pitch.
top.floorplan.settings := CORE_MARGIN SIZE_STEP SOUTH_STRIP SOUTH_CHANNEL MACRO_CHANNEL \
                          MACRO_HALO TAP_DISTANCE PINS_HOR_LAYERS PINS_VER_LAYERS \
                          MIN_ROUTING_LAYER MAX_ROUTING_LAYER TILE_ROUTING_LAYER

top.CORE_MARGIN        := 2.16
top.SIZE_STEP          := 4.32
top.SOUTH_STRIP        := 12
top.SOUTH_CHANNEL      := 38
top.MACRO_CHANNEL      := 11.8
top.MACRO_HALO         := 1.08
top.TAP_DISTANCE       := 25
top.PINS_HOR_LAYERS    := M4
top.PINS_VER_LAYERS    := M5
top.MIN_ROUTING_LAYER  := M2
top.MAX_ROUTING_LAYER  := M7
top.TILE_ROUTING_LAYER := M6

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
# Bumps of each rail stand at BUMP_PITCH, the two rails offset by half a
# pitch in x and y. The M8 and M9 straps of a net repeat at a fifth of it,
# so that every bump lies on a strap of its own net.
top.pdn.settings := BUMP_PITCH BUMP_PAD PDN_M5_WIDTH PDN_M5_PITCH PDN_M6_WIDTH PDN_M6_PITCH \
                    PDN_M7_WIDTH PDN_M7_PITCH PDN_MESH_WIDTH PDN_MESH_PITCH

top.BUMP_PITCH     := 50
top.BUMP_PAD       := 16
top.PDN_M5_WIDTH   := 0.12
top.PDN_M5_PITCH   := 5.4
top.PDN_M6_WIDTH   := 0.288
top.PDN_M6_PITCH   := 5.4
top.PDN_M7_WIDTH   := 0.544
top.PDN_M7_PITCH   := 10.8
top.PDN_MESH_WIDTH := 1.6
top.PDN_MESH_PITCH := 10

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
top.place.settings := PLACE_DENSITY MIN_ROUTING_LAYER MAX_ROUTING_LAYER SCAN_CHAINS \
                      SETUP_SLACK_MARGIN

top.PLACE_DENSITY      := 0.60
top.SCAN_CHAINS        := 17
top.SETUP_SLACK_MARGIN := 0
