# ============================================================================
# pdn.tcl
# M8/M9 bump mesh down to rails, tiles and RAMs
# ============================================================================

source flow/common/setup.tcl
source flow/common/report.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_llx [expr {double([$core xMin]) / $dbu}]
set core_lly [expr {double([$core yMin]) / $dbu}]

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
# M9 straps are laid so that VDD lies at 5 um and VSS at 0 um modulo the
# mesh pitch in die coordinates, which puts every bump on a strap of its net.
# M8 carries no bump, so it repeats at half that pitch to spread the current
# from each bump column to the east edge and the RAMs.
set mesh_pitch $::env(PDN_MESH_PITCH)
set mesh_width $::env(PDN_MESH_WIDTH)
set m8_pitch   $::env(PDN_M8_PITCH)
set m8_width   $::env(PDN_M8_WIDTH)
proc mesh_offset {core_low pitch} {
  set offset [expr {fmod(double($pitch) / 2 - $core_low, $pitch)}]
  return [expr {$offset < 0 ? $offset + $pitch : $offset}]
}

define_pdn_grid -name core -voltage_domains CORE -pins {M9} -starts_with POWER

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $::env(PDN_M5_WIDTH) -pitch $::env(PDN_M5_PITCH) -offset 1.5
add_pdn_stripe -grid core -layer M6 -width $::env(PDN_M6_WIDTH) -pitch $::env(PDN_M6_PITCH) -offset 1.5
add_pdn_stripe -grid core -layer M7 -width $::env(PDN_M7_WIDTH) -pitch $::env(PDN_M7_PITCH) -offset 2.0
add_pdn_stripe -grid core -layer M8 -width $m8_width -pitch $m8_pitch \
  -spacing [expr {double($m8_pitch) / 2 - $m8_width}] \
  -offset [expr {[mesh_offset $core_lly $m8_pitch] - $m8_width / 2}]
add_pdn_stripe -grid core -layer M9 -width $mesh_width -pitch $mesh_pitch \
  -spacing [expr {double($mesh_pitch) / 2 - $mesh_width}] \
  -offset [expr {[mesh_offset $core_llx $mesh_pitch] - $mesh_width / 2}]

# Cut pitches keep the stacked vias apart by the V6 and V8 spacing rules,
# which the default arrays break.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Tiles
# ----------------------------------------------------------------------------
# A tile's supply pins are its M6 straps. M7 straps over the tile join them
# to the mesh, and are the only top metal that the tile's signals share.
# The core's M5 and M6 straps stop a halo short of every macro; without it
# one strap end came within 0.11 um of a tile's east pins, and the router
# left shorts there.
define_pdn_grid -name tile -macro -cells smx_tile -voltage_domains CORE -starts_with POWER \
  -halo $::env(MACRO_HALO)
add_pdn_stripe -grid tile -layer M7 -width $::env(PDN_M7_WIDTH) -pitch $::env(PDN_M7_PITCH) -offset 2.0
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid tile -layers {M7 M8}

# ----------------------------------------------------------------------------
# Score RAMs
# ----------------------------------------------------------------------------
# The RAM's supply pins are M4 rails under its M1 to M4 obstruction, so M5
# straps over the macro pick them up. The core straps keep the halo only on
# the pin side and the far side. Above and below the RAM they run to its
# edge, because a halo there stopped them short of the first placed row,
# whose rail was then fed from 25 um away (3.35% drop beside the notch).
set ram_halo $::env(MACRO_HALO)
define_pdn_grid -name ram -macro -cells fakeram7_64x256 -voltage_domains CORE -starts_with POWER \
  -halo [list $ram_halo 0 $ram_halo 0]
add_pdn_stripe -grid ram -layer M5 -width $::env(PDN_M5_WIDTH) -pitch $::env(PDN_M5_PITCH) -offset 1.0
add_pdn_connect -grid ram -layers {M4 M5}
add_pdn_connect -grid ram -layers {M5 M6}

pdngen

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

# ----------------------------------------------------------------------------
# Bump feed points
# ----------------------------------------------------------------------------
# VDD bumps stand at (25, 25) um plus multiples of the bump pitch and VSS
# bumps half a pitch further in x and y. Each bump feeds its M9 strap at
# three points under the pad. A bump without its strap underneath stops the
# stage.
set pitch    $::env(BUMP_PITCH)
set pad      $::env(BUMP_PAD)
set die      [$block getDieArea]
set side_x   [expr {double([$die xMax]) / $dbu}]
set side_y   [expr {double([$die yMax]) / $dbu}]
set notch_x  [expr {$side_x / 2}]
set notch_y  [expr {$side_y / 2}]
set m9       [[[ord::get_db] getTech] findLayer M9]

proc strap_under {net layer x y} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set px [expr {round($x * $dbu)}]
  set py [expr {round($y * $dbu)}]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] eq $layer && ![$box isVia] &&
          [$box xMin] <= $px && $px <= [$box xMax] && [$box yMin] <= $py && $py <= [$box yMax]} {
        return 1
      }
    }
  }
  return 0
}

set sources [open [file join $stage_dir power_sources.toml] w]
puts $sources "\[power\]"
foreach {net_name start} [list VDD [expr {$pitch / 2}] VSS $pitch] {
  set net    [$block findNet $net_name]
  set points {}
  for {set x $start} {$x + $pad / 2 <= $side_x - $core_llx} {set x [expr {$x + $pitch}]} {
    for {set y $start} {$y + $pad / 2 <= $side_y - $core_lly} {set y [expr {$y + $pitch}]} {
      if {$x + $pad / 2 > $notch_x && $y + $pad / 2 > $notch_y} {
        continue
      }
      foreach dy [list [expr {-$pad * 3 / 8}] 0 [expr {$pad * 3 / 8}]] {
        set feed_y [expr {$y + $dy}]
        if {![strap_under $net $m9 $x $feed_y]} {
          error "no $net_name strap on M9 under the bump at ($x, $y)"
        }
        lappend points [format {["M9", %.3f, %.3f]} $x $feed_y]
      }
    }
  }
  puts $sources "sources.$net_name = \[\n  [join $points ",\n  "]\n\]"
  puts "$net_name: [expr {[llength $points] / 3}] bumps"
}
close $sources

write_stage $stage_dir $design
