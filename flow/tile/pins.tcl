# ============================================================================
# pins.tcl
# Tile pins on the east and south edges
# ============================================================================

# The tile's score buffers stand in a column to its east, so the write and
# read words leave on the east edge, bit by bit in the order of the RAM pins.
# Maxima, sums and bytes run south into the channel of the cluster, with the
# clock in the middle of that edge.

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$tech getDbUnitsPerMicron]

set die        [$block getDieArea]
set die_width  [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]
set core       [$block getCoreArea]
set core_x0    [expr {double([$core xMin]) / $dbu}]
set core_x1    [expr {double([$core xMax]) / $dbu}]
set core_y0    [expr {double([$core yMin]) / $dbu}]
set core_y1    [expr {double([$core yMax]) / $dbu}]

# ----------------------------------------------------------------------------
# Procedures
# ----------------------------------------------------------------------------
# Port names of a bus, lowest bit first, or the scalar port itself.
proc bus_bits {base} {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {$name eq $base} {
      return [list $name]
    }
    if {[regexp {^(\w+)\\?\[(\d+)\\?\]$} $name -> stem index] && $stem eq $base} {
      lappend bits [list $index $name]
    }
  }
  return [lmap bit [lsort -integer -index 0 $bits] { lindex $bit 1 }]
}

# Track of a layer nearest to a coordinate in um, across the layer's direction.
proc on_track {layer_name value} {
  set tech  [ord::get_db_tech]
  set dbu   [$tech getDbUnitsPerMicron]
  set layer [$tech findLayer $layer_name]
  set grid  [[ord::get_db_block] findTrackGrid $layer]
  if {[$layer getDirection] eq "VERTICAL"} {
    set tracks [$grid getGridX]
  } else {
    set tracks [$grid getGridY]
  }
  set origin [lindex $tracks 0]
  set pitch  [expr {[lindex $tracks 1] - $origin}]
  set step   [expr {round(($value * $dbu - $origin) / double($pitch))}]
  return [expr {($origin + $step * $pitch) / double($dbu)}]
}

# Spreads pins evenly from one point of an edge to another, taking the
# layers in turn.
proc spread_pins {names layers edge from to} {
  global die_width
  set count [llength $names]
  set step  [expr {($to - $from) / double($count)}]
  set index 0
  foreach name $names {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    set along [on_track $layer [expr {$from + ($index + 0.5) * $step}]]
    switch $edge {
      south { set location [list $along 0.0] }
      east  { set location [list $die_width $along] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}

# ----------------------------------------------------------------------------
# East edge: score words
# ----------------------------------------------------------------------------
set write_bits [bus_bits wr_data]
set read_bits  [bus_bits rd_data]
set half       [expr {[llength $write_bits] / 2}]

set east_low  {}
set east_high {}
foreach write_bit $write_bits read_bit $read_bits {
  if {[llength $east_low] < 2 * $half} {
    lappend east_low $write_bit $read_bit
  } else {
    lappend east_high $write_bit $read_bit
  }
}

set east_control {}
foreach base {wr_valid wr_beat wr_rows rd_valid rd_beat rd_rows} {
  lappend east_control {*}[bus_bits $base]
}

spread_pins [concat $east_low $east_control $east_high] $::env(PINS_EAST_LAYERS) east \
  [expr {$core_y0 + 1.0}] [expr {$core_y1 - 1.0}]

# ----------------------------------------------------------------------------
# South edge: statistics, clock, reset, scan and bytes
# ----------------------------------------------------------------------------
set south_west {}
foreach base {mx_valid mx_row mx_max mx_scale mx_masked mx_start
              bm_valid bm_row bm_max
              sm_valid sm_row sm_sum sm_scale sm_masked sm_start
              rst_n scan_en} {
  lappend south_west {*}[bus_bits $base]
}
lappend south_west scan_in\[0\] scan_out\[0\] scan_in\[1\] scan_out\[1\]

set south_east [list scan_in\[2\] scan_out\[2\] scan_in\[3\] scan_out\[3\]]
foreach base {p_valid p_data} {
  lappend south_east {*}[bus_bits $base]
}

set middle [expr {($core_x0 + $core_x1) / 2.0}]
set clock_layer [lindex $::env(PINS_SOUTH_LAYERS) 0]
place_pin -pin_name clk -layer $clock_layer -location [list [on_track $clock_layer $middle] 0.0] \
  -force_to_die_boundary

spread_pins $south_west $::env(PINS_SOUTH_LAYERS) south [expr {$core_x0 + 1.0}] [expr {$middle - 0.5}]
spread_pins $south_east $::env(PINS_SOUTH_LAYERS) south [expr {$middle + 0.5}] [expr {$core_x1 - 1.0}]

# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "pins left unplaced: $unplaced"
}
