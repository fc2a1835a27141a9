# ============================================================================
# tile_clocks.tcl
# Tile clock pins in the port register pull
# ============================================================================

# A tile's clock pin joins the pull's table as a register of core_clk, its
# offset taken from the pin's arrival plus the latency of the tile's timing
# view, as clock.rpt gives it. The pull then brings a tile that lies over
# the aim toward the top's mean as it does a port register.
proc add_tile_clocks {skew} {
  set entry   [dict get $skew core_clk]
  set offsets [dict get $entry offsets]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "smx_tile"} {
      continue
    }
    set name [$inst getName]
    set pin  [get_pins $name/clk]
    foreach corner $::env(TIMING_CORNERS) {
      set scene    [string tolower $corner]
      set tile_lib [lsearch -inline $::env(MACRO_LIBS_$corner) *smx_tile*]
      set latency  [view_latency $tile_lib [get_property $pin slew_max_rise]]
      dict set offsets $name $scene [expr {[clock_arrival $pin $scene] + $latency - [dict get $entry means $scene]}]
    }
  }
  dict set entry offsets $offsets
  dict set skew core_clk $entry
  return $skew
}
