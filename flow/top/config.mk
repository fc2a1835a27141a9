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
# pitch in x and y. The M9 straps of a net repeat at a fifth of it, so that
# every bump lies on a strap of its own net, and M8 at a tenth. M5 repeats at
# 2.7 um so that no row end in a 10 um channel is more than one pitch from a
# strap. M8 and M9 keep 1.1 um and 3.2 um apart, over the 1.0 um that wide
# straps need.
top.pdn.settings := MACRO_HALO BUMP_PITCH BUMP_PAD PDN_M5_WIDTH PDN_M5_PITCH PDN_M6_WIDTH PDN_M6_PITCH \
                    PDN_M7_WIDTH PDN_M7_PITCH PDN_M8_WIDTH PDN_M8_PITCH PDN_MESH_WIDTH PDN_MESH_PITCH

top.BUMP_PITCH     := 50
top.BUMP_PAD       := 16
top.PDN_M5_WIDTH   := 0.12
top.PDN_M5_PITCH   := 2.7
top.PDN_M6_WIDTH   := 0.288
top.PDN_M6_PITCH   := 5.4
top.PDN_M7_WIDTH   := 0.544
top.PDN_M7_PITCH   := 10.8
top.PDN_M8_WIDTH   := 1.4
top.PDN_M8_PITCH   := 5
top.PDN_MESH_WIDTH := 1.8
top.PDN_MESH_PITCH := 10

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
top.place.settings := PLACE_DENSITY MIN_ROUTING_LAYER MAX_ROUTING_LAYER SCAN_CHAINS \
                      PLACE_SETUP_MARGIN

# The row statistics registers spread over 120 um at a density of 0.60, and
# their paths missed by 40 ps on wire alone. At 0.80 the hub packed closer
# but the RAM pins of column 2 no longer routed clean.
top.PLACE_DENSITY      := 0.75
top.SCAN_CHAINS        := 17
top.PLACE_SETUP_MARGIN := 50
top.SETUP_SLACK_MARGIN := 0

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# RAM_CLOCK_LEAD is how far each RAM's clock runs ahead of the registers that
# drive it, at SS and FF. RAM_GATE_CELL replaces the RAM clock gates of the
# RTL, because an ICGx2 takes about 100 ps at SS into a RAM's 25 fF clock pin
# and an ICGx5 about 50. RAM_TAP_DELAY is the guessed delay of that gate at SS
# and FF, by which the nets are ranked; the best RAM_TAP_TRIES are timed.
top.cts.settings := MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLOCK_ROUTING_LAYER CTS_WIRE_LAYER CTS_ROOT_BUFFER CTS_BUFFERS \
                    CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER CTS_MAX_SKEW RAM_CLOCK_LEAD RAM_GATE_CELL \
                    RAM_TAP_DELAY RAM_TAP_REACH RAM_TAP_TRIES SCAN_CHAINS SETUP_SLACK_MARGIN \
                    HOLD_SLACK_MARGIN HOLD_DONT_USE HOLD_CELLS TIMING_CORNERS

# Trunks, the clock nets that reach no register or macro pin, run on M6 and
# M7, whose resistance is about 60% of M5's. The builder prices them there,
# and the router keeps them there.
top.CTS_WIRE_LAYER       := M5
top.MIN_CLOCK_ROUTING_LAYER := M6
top.CTS_ROOT_BUFFER      := BUFx24_ASAP7_75t_L
top.CTS_BUFFERS          := BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L \
                            BUFx24_ASAP7_75t_L
top.CTS_CLUSTER_SIZE     := 20
top.CTS_CLUSTER_DIAMETER := 20
top.CTS_MAX_SKEW         := 40
top.RAM_CLOCK_LEAD       := 60
top.RAM_GATE_CELL        := ICGx5_ASAP7_75t_L
top.RAM_TAP_DELAY        := 45 28
top.RAM_TAP_TRIES        := 6
top.RAM_TAP_REACH        := 40
top.HOLD_SLACK_MARGIN    := 5
top.HOLD_DONT_USE        := *_ASAP7_75t_SL
# Hold repair may take the kit's delay cells, which the platform bars with the
# other weak cells. At FF one HB4xp67 gives about 35 ps, as much as three
# BUFx2 in the area of one BUFx4.
top.HOLD_CELLS           := HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R
top.CLOCK_TREE_BUILT     := 1
top.TIMING_CORNERS       := SS FF

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
top.route.settings := MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLOCK_ROUTING_LAYER ROUTING_ADJUSTMENT \
                      CTS_WIRE_LAYER SETUP_SLACK_MARGIN HOLD_SLACK_MARGIN HOLD_DONT_USE HOLD_CELLS \
                      SCAN_CHAINS CLOCK_TREE_BUILT TIMING_CORNERS \
                      CLOCK_TRUNK_LAYERS CLOCK_TRUNK_STRETCH CLOCK_TRUNK_ALLOWANCE

top.ROUTING_ADJUSTMENT      := 0.25

# Clock trunks: layers, and the longest wire as a multiple of the pins'
# bounding box plus an allowance in microns (flow/top/route.tcl)
top.CLOCK_TRUNK_LAYERS      := M6-M7
top.CLOCK_TRUNK_STRETCH     := 1.15
top.CLOCK_TRUNK_ALLOWANCE   := 10.0

# The route stage's repair times its own extraction, which reads some long
# wires faster than sign-off's, so it aims 10 ps above the period, as the
# ECO does.
top.route.SETUP_SLACK_MARGIN := 10

# ----------------------------------------------------------------------------
# ECO on extracted wires
# ----------------------------------------------------------------------------
# As for the tile. scan_en and scan_in are held low in functional mode, so
# they start no port path there.
top.eco.settings := MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLOCK_ROUTING_LAYER ROUTING_ADJUSTMENT \
                    CTS_WIRE_LAYER SETUP_SLACK_MARGIN HOLD_SLACK_MARGIN HOLD_CELLS SCAN_CHAINS CLOCK_TREE_BUILT \
                    TIMING_CORNERS ECO_SKEW_LIMIT ECO_SKEW_AIM ECO_SKEW_REACH ECO_SKEW_TRIES ECO_CLOCK_SLEW \
                    ECO_SKEW_BUFFERS ECO_SKEW_ROUNDS ECO_SKEW_HELD_PORTS ECO_SKEW_ABOVE_GATES \
                    HOLD_DONT_USE ECO_HOLD_ROUNDS ECO_HOLD_STRIP

top.ECO_SKEW_LIMIT      := 5
top.ECO_SKEW_AIM        := 3.5
top.ECO_SKEW_REACH      := 20
top.ECO_SKEW_TRIES      := 3
top.ECO_CLOCK_SLEW      := 40
top.ECO_SKEW_BUFFERS    := BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L \
                           BUFx12_ASAP7_75t_L
top.ECO_SKEW_ROUNDS     := 2
top.ECO_SKEW_HELD_PORTS := scan_en scan_in[*]

# A trunk can route far longer than the tree builder's estimate where it
# must pass round a tile, which made a whole branch of port registers about
# 50 ps late. The pull may therefore move clock pins above the clock gates,
# up to the clock's root.
top.ECO_SKEW_ABOVE_GATES := 1

# Sign-off read two scan hops in the row statistics 6.3 ps worse in hold at FF
# than the flow's extraction (-1.1 ps against +5.2 ps), and the score input
# paths at 0 ps of setup where the flow read +1.7 ps. The input paths still
# carry hold cells that the route stage sized for the late trunk, before the
# ECO moved it. The last repair therefore keeps 8 ps of hold and 10 ps of
# setup in hand, and its setup repair shrinks those cells.
top.eco.HOLD_SLACK_MARGIN  := 8
top.eco.SETUP_SLACK_MARGIN := 10

# Hold rounds on the sign-off extraction after the repair, each with its
# placement, routing and extraction. With ECO_HOLD_STRIP the hold cells of
# the earlier stages are taken out ahead of them (flow/top/hold_recovery.tcl),
# so the first round sizes every chain anew; a third round is left for the
# few ends that a round may leave short of the margin.
top.ECO_HOLD_ROUNDS        := 3
top.ECO_HOLD_STRIP         := 1

# ----------------------------------------------------------------------------
# Hand-off and timing by mode
# ----------------------------------------------------------------------------
top.final.settings := CLOCK_TREE_BUILT TIMING_CORNERS

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
top.views.settings := CLOCK_TREE_BUILT
