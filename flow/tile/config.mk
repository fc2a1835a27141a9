# ============================================================================
# config.mk
# Tile layout settings by stage
# ============================================================================

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# With CORE_WIDTH and CORE_HEIGHT empty, the core is sized from the
# synthesized cell area times CELL_GROWTH over CORE_UTILIZATION, with
# CORE_ASPECT as width over height. The size below is that derivation for
# 3,661 um2 of cells, held so that the top's clusters keep their footprint.
tile.floorplan.settings := CORE_UTILIZATION CELL_GROWTH CORE_ASPECT CORE_WIDTH CORE_HEIGHT \
                           CORE_MARGIN PINS_EAST_LAYERS PINS_SOUTH_LAYERS TAP_DISTANCE

tile.CORE_UTILIZATION  := 0.68
tile.CELL_GROWTH       := 1.2
tile.CORE_ASPECT       := 0.7
tile.CORE_WIDTH        := 67.284
tile.CORE_HEIGHT       := 96.120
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
# Clock tree
# ----------------------------------------------------------------------------
tile.cts.settings := MIN_ROUTING_LAYER MAX_ROUTING_LAYER CTS_WIRE_LAYER CTS_ROOT_BUFFER CTS_BUFFERS \
                     CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER SCAN_CHAINS SETUP_SLACK_MARGIN HOLD_SLACK_MARGIN \
                     HOLD_DONT_USE TIMING_CORNERS

tile.CTS_WIRE_LAYER       := M5
tile.CTS_ROOT_BUFFER      := BUFx12_ASAP7_75t_L
tile.CTS_BUFFERS          := BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
tile.CTS_CLUSTER_SIZE     := 20
tile.CTS_CLUSTER_DIAMETER := 20
tile.HOLD_SLACK_MARGIN    := 5
tile.HOLD_DONT_USE        := *_ASAP7_75t_SL
tile.CLOCK_TREE_BUILT     := 1
tile.TIMING_CORNERS       := SS FF

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
tile.route.settings := MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLOCK_ROUTING_LAYER ROUTING_ADJUSTMENT \
                       CTS_WIRE_LAYER SETUP_SLACK_MARGIN HOLD_SLACK_MARGIN HOLD_DONT_USE SCAN_CHAINS \
                       CLOCK_TREE_BUILT TIMING_CORNERS

tile.MIN_CLOCK_ROUTING_LAYER := M4
tile.ROUTING_ADJUSTMENT      := 0.25

# ----------------------------------------------------------------------------
# ECO on extracted wires
# ----------------------------------------------------------------------------
# A port register whose clock arrives over ECO_SKEW_AIM (percent of the
# period) from its clock's mean arrival is pulled toward the mean. The aim
# stays well inside the specification's limit (ECO_SKEW_LIMIT), because the
# flow's extraction read the top's worst port register 7 ps under the
# sign-off's. A clock pin moves at most ECO_SKEW_REACH um, and no move may
# take a clock pin's transition over ECO_CLOCK_SLEW ps at SS, about twice
# that of the tree's own leaves. scan_en is held low in functional mode, so
# it starts no port path there.
tile.eco.settings := MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLOCK_ROUTING_LAYER ROUTING_ADJUSTMENT \
                     CTS_WIRE_LAYER SETUP_SLACK_MARGIN HOLD_SLACK_MARGIN SCAN_CHAINS CLOCK_TREE_BUILT \
                     TIMING_CORNERS ECO_SKEW_LIMIT ECO_SKEW_AIM ECO_SKEW_REACH ECO_SKEW_TRIES ECO_CLOCK_SLEW \
                     ECO_SKEW_BUFFERS ECO_SKEW_ROUNDS ECO_SKEW_HELD_PORTS

tile.ECO_SKEW_LIMIT      := 5
tile.ECO_SKEW_AIM        := 3.5
tile.ECO_SKEW_REACH      := 20
tile.ECO_SKEW_TRIES      := 3
tile.ECO_CLOCK_SLEW      := 40
tile.ECO_SKEW_BUFFERS    := BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L \
                            BUFx12_ASAP7_75t_L
tile.ECO_SKEW_ROUNDS     := 2
tile.ECO_SKEW_HELD_PORTS := scan_en

# ----------------------------------------------------------------------------
# Hand-off
# ----------------------------------------------------------------------------
tile.final.settings := CLOCK_TREE_BUILT TIMING_CORNERS

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------
# Views come from the tile's ECO database with extracted wires; from an
# earlier stage, ABSTRACT_PARASITICS is placement.
tile.abstract.settings := MIN_ROUTING_LAYER MAX_ROUTING_LAYER CLOCK_TREE_BUILT ABSTRACT_PARASITICS

tile.ABSTRACT_PARASITICS := extract

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
tile.views.settings := CLOCK_TREE_BUILT
