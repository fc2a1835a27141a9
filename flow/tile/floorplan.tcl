# ============================================================================
# floorplan.tcl
# Tile outline, rows, tracks, pins, taps and scan flops
# ============================================================================

source flow/common/setup.tcl
source flow/common/report.tcl

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$tech getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Core size
# ----------------------------------------------------------------------------
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite asap7sc7p5t]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}

set utilization $::env(CORE_UTILIZATION)
set growth      $::env(CELL_GROWTH)
set aspect      $::env(CORE_ASPECT)
set target_area [expr {$cell_area * $growth / $utilization}]

# Height in whole pairs of rows, so that the rails of both supplies end the core.
if {$::env(CORE_WIDTH) ne "" && $::env(CORE_HEIGHT) ne ""} {
  set core_width  $::env(CORE_WIDTH)
  set core_height $::env(CORE_HEIGHT)
} else {
  set core_width  [expr {sqrt($target_area * $aspect)}]
  set core_height [expr {$target_area / $core_width}]
}
set core_width  [expr {ceil($core_width / $site_width - 1e-6) * $site_width}]
set core_height [expr {ceil($core_height / (2 * $row_height) - 1e-6) * 2 * $row_height}]

set margin [expr {ceil($::env(CORE_MARGIN) / $row_height - 1e-6) * $row_height}]
set die_width  [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

initialize_floorplan \
  -site asap7sc7p5t \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

set channel [open $stage_dir/floorplan.rpt w]
puts $channel [format "synthesized cell area  %10.1f um2" $cell_area]
puts $channel [format "growth, utilization    %10.2f %.2f" $growth $utilization]
puts $channel [format "target core area       %10.1f um2" $target_area]
puts $channel [format "core                   %10.3f x %.3f um" $core_width $core_height]
puts $channel [format "die                    %10.3f x %.3f um" $die_width $die_height]
puts $channel [format "utilization at start   %10.1f %%" [expr {100.0 * $cell_area / ($core_width * $core_height)}]]
close $channel

# ----------------------------------------------------------------------------
# Tracks
# ----------------------------------------------------------------------------
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
source flow/tile/pins.tcl

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------
tapcell \
  -distance $::env(TAP_DISTANCE) \
  -tapcell_master $::env(TAP_CELL) \
  -endcap_master $::env(TAP_CELL)

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------
source flow/common/scan_swap.tcl

run_hook floorplan

report_stage $stage_dir
write_stage $stage_dir $design
