# ============================================================================
# floorplan.tcl
# L-shaped outline, clusters, notch and pins of the top
# ============================================================================

source flow/common/setup.tcl
source flow/common/report.tcl

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

# ----------------------------------------------------------------------------
# Macro sizes
# ----------------------------------------------------------------------------
set tile_master [[ord::get_db] findMaster smx_tile]
set ram_master  [[ord::get_db] findMaster fakeram7_64x256]

set tile_width  [um [$tile_master getWidth]]
set tile_height [um [$tile_master getHeight]]
set ram_width   [um [$ram_master getWidth]]
set ram_height  [um [$ram_master getHeight]]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# A cluster is a tile, the channel and a column of two RAMs as tall as the
# tile. The south arm holds the strip, the channel and two rows of clusters,
# and its height is half the side of the square box.
set margin        $::env(CORE_MARGIN)
set strip         $::env(SOUTH_STRIP)
set channel       $::env(SOUTH_CHANNEL)
set gap           $::env(MACRO_CHANNEL)
set cluster_width  [expr {$tile_width + $gap + $ram_width}]
set cluster_height [expr {max($tile_height, 2 * $ram_height)}]

set arm_height [expr {$margin + $strip + $channel + 2 * $cluster_height + $gap}]
set side       [snap_up [expr {2 * $arm_height}] $::env(SIZE_STEP)]
set half       [expr {$side / 2}]

set core_llx $margin
set core_lly $margin
set core_urx [expr {$side - $margin}]
set core_ury [expr {$side - $margin}]

initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 $side $side] \
  -core_area [list $core_llx $core_lly $core_urx $core_ury]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

puts [format "outline %.2f x %.2f um, notch %.2f x %.2f um, cluster %.2f x %.2f um" \
  $side $side $half $half $cluster_width $cluster_height]

# ----------------------------------------------------------------------------
# Notch
# ----------------------------------------------------------------------------
# The north-east quarter belongs to the load-store unit. It gets a placement
# blockage, a routing blockage on every routing layer and no rows.
set notch [list $half $half $side $side]
set notch_dbu [lmap value $notch { expr {round($value * $dbu)} }]

create_blockage -region $notch
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    odb::dbObstruction_create $block $layer {*}$notch_dbu
  }
}

# Rows stop one halo short of the notch, so that no rail runs into its
# routing blockage.
set keep_dbu [expr {round($::env(MACRO_HALO) * $dbu)}]
set row_end  [expr {[lindex $notch_dbu 0] - $keep_dbu}]
set row_top  [expr {[lindex $notch_dbu 1] - $keep_dbu}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $row_top || [$box xMax] <= $row_end} {
    continue
  }
  set site   [$row getSite]
  set sites  [expr {($row_end - [$box xMin]) / [$site getWidth]}]
  set name   [$row getName]
  set origin [$row getOrigin]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites [$site getWidth]
}

# ----------------------------------------------------------------------------
# Cluster positions
# ----------------------------------------------------------------------------
# Tile pairs (0, 1), (2, 3) and (4, 5) stand in columns from the east edge of
# the south arm, each column as wide as a cluster and one channel apart. Pair
# (6, 7) stands side by side in the north-west quarter, one channel above the
# south arm, so that tile 7 faces tile 5 across a channel.
set row_y(0) [expr {$core_lly + $strip + $channel}]
set row_y(1) [expr {$row_y(0) + $cluster_height + $gap}]
set row_y(2) [expr {$row_y(1) + $cluster_height + $gap}]

for {set pair 0} {$pair < 3} {incr pair} {
  set column_x($pair) [expr {$core_urx - ($pair + 1) * $cluster_width - $pair * $gap}]
  set cluster_x([expr {2 * $pair}])     $column_x($pair)
  set cluster_y([expr {2 * $pair}])     $row_y(0)
  set cluster_x([expr {2 * $pair + 1}]) $column_x($pair)
  set cluster_y([expr {2 * $pair + 1}]) $row_y(1)
}
set cluster_x(6) $core_llx
set cluster_y(6) $row_y(2)
set cluster_x(7) [expr {$core_llx + $cluster_width + $gap}]
set cluster_y(7) $row_y(2)

set hub_urx [expr {$column_x(2) - $gap}]

# ----------------------------------------------------------------------------
# Tiles and RAMs
# ----------------------------------------------------------------------------
# RAM pins lie on the macro's x = 0 edge, so both RAMs of a column face west
# towards their tile in R0 and MX. The upper RAM is mirrored so that the
# clock and control pins of the pair meet in the middle of the column.
foreach inst [$block getInsts] {
  set name   [$inst getName]
  set master [[$inst getMaster] getName]
  if {$master eq "smx_tile" && [regexp {u_tile_(\d+)$} $name -> tile]} {
    place_macro -macro_name $name -location [list $cluster_x($tile) $cluster_y($tile)] -orientation R0
  } elseif {$master eq "fakeram7_64x256" && [regexp {u_buf_(\d+)_(\d+)} $name -> tile bank]} {
    set x [expr {$cluster_x($tile) + $tile_width + $gap}]
    if {$bank == 0} {
      place_macro -macro_name $name -location [list $x $cluster_y($tile)] -orientation R0
    } else {
      set y [expr {$cluster_y($tile) + $cluster_height - $ram_height}]
      place_macro -macro_name $name -location [list $x $y] -orientation MX
    }
  } else {
    continue
  }
  $inst setPlacementStatus FIRM
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && ![$inst isPlaced]} {
    error "macro [$inst getName] has no place in the floorplan"
  }
}

# ----------------------------------------------------------------------------
# Row gaps
# ----------------------------------------------------------------------------
# The channels between stacked clusters take the upper tiles' pins and the
# maximum broadcast, and little else fits in 12 um. Soft blockages keep the
# global placer's logic out of them, while repair may still put buffers
# there.
proc soft_blockage {llx lly urx ury} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [lmap value [list $llx $lly $urx $ury] { expr {round($value * $dbu)} }]
  set blockage [odb::dbBlockage_create [ord::get_db_block] {*}$box]
  $blockage setSoft
}

soft_blockage $column_x(2) [expr {$row_y(0) + $cluster_height}] $core_urx $row_y(1)
soft_blockage $column_x(2) [expr {$row_y(1) + $cluster_height}] \
  [expr {$cluster_x(7) + $cluster_width}] $row_y(2)

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------
set halo $::env(MACRO_HALO)
tapcell -distance $::env(TAP_DISTANCE) \
  -tapcell_master $::env(TAP_CELL) \
  -endcap_master $::env(TAP_CELL) \
  -halo_width_x $halo \
  -halo_width_y $halo

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Score bits of tile pair p are s_data[512p +: 512]. Each pair enters below
# its own column, and pair (6, 7) below the hub, where it turns north.
proc bits {name low count} {
  set names {}
  for {set i $low} {$i < $low + $count} {incr i} {
    lappend names "$name\[$i\]"
  }
  return $names
}

proc span {low high} {
  return [format "%.3f-%.3f" $low $high]
}

for {set pair 0} {$pair < 3} {incr pair} {
  set_io_pin_constraint -pin_names [bits s_data [expr {512 * $pair}] 512] \
    -region bottom:[span $column_x($pair) [expr {$column_x($pair) + $cluster_width}]]
}
set_io_pin_constraint -pin_names [bits s_data 1536 512] -region bottom:[span $core_llx $hub_urx]

# The clock, reset and handshake enter in the channel between the west and
# middle columns, where the clock trunk climbs north.
set middle_low  [expr {$column_x(2) + $cluster_width}]
set middle_high $column_x(1)
set_io_pin_constraint -pin_names {core_clk core_rst_n s_valid s_ready} \
  -region bottom:[span $middle_low $middle_high]

set results [concat a_valid [bits a_data 0 512] st_valid [bits st_data 0 72]]
set_io_pin_constraint -pin_names $results \
  -region left:[span [expr {$core_lly + $strip}] [expr {$row_y(2) - $gap}]]

set north [concat ring_clk ring_rst_n ring_in_valid [bits ring_in_data 0 32] \
                  ring_out_valid [bits ring_out_data 0 32] \
                  scan_en [bits scan_in 0 17] [bits scan_out 0 17]]
set_io_pin_constraint -pin_names $north -region top:[span $core_llx $half]

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
place_pins -hor_layers $::env(PINS_HOR_LAYERS) -ver_layers $::env(PINS_VER_LAYERS)

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------
source flow/common/scan_swap.tcl

# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------
set report [open [file join $stage_dir floorplan.rpt] w]
puts $report [format "box side                %8.2f um" $side]
puts $report [format "notch side              %8.2f um" $half]
puts $report [format "south arm height        %8.2f um" $arm_height]
puts $report [format "cluster                 %8.2f x %.2f um" $cluster_width $cluster_height]
puts $report [format "hub width               %8.2f um" [expr {$hub_urx - $core_llx}]]
for {set tile 0} {$tile < 8} {incr tile} {
  puts $report [format "cluster %d               %8.2f %8.2f um" $tile $cluster_x($tile) $cluster_y($tile)]
}
close $report

write_stage $stage_dir $design
