# ============================================================================
# place.tcl
# Top placement, scan stitching, repair and legalisation
# ============================================================================

source flow/common/setup.tcl
source flow/common/report.tcl
source flow/common/scan_stitch.tcl

set block [ord::get_db_block]

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

run_hook place

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
global_placement -timing_driven -density $::env(PLACE_DENSITY)

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# Chains 0 to 15 each run from their scan_in pin through two chains of a tile,
# as the RTL threads them, and then through a band of core_clk flops to their
# scan_out pin. The band follows the tile, so that every tile input stays on
# the connection that the RTL gives it. Chain 16 holds the ring_clk flops
# alone, so that no chain crosses between the asynchronous clocks.

# Clock port behind a register's clock pin, through buffers and clock gates.
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set cell [$driver getInst]
    set input [expr {[string match ICG* [[$cell getMaster] getName]] ? "CLK" : "A"}]
    set iterm [$cell findITerm $input]
    if {$iterm eq "NULL"} {
      break
    }
    set net [$iterm getNet]
  }
  return ""
}

# Snake through rows from the north end of a band to its south end.
proc south_order {flops} {
  set row [expr {round(0.27 * [[ord::get_db_block] getDbUnitsPerMicron])}]
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set line [expr {$y / $row}]
    lappend keyed [list $inst [expr {-$line}] [expr {($line % 2) ? -$x : $x}]]
  }
  return [lmap entry [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] { lindex $entry 0 }]
}

# Threads the flops from the net on an input pin to a sink pin.
proc thread_chain {source flops sink} {
  foreach inst $flops {
    set scan_in [$inst findITerm SI]
    if {[$scan_in getNet] ne "NULL"} {
      $scan_in disconnect
    }
    $scan_in connect $source
    set source [pin_net $inst QN]
  }
  $sink disconnect
  $sink connect $source
}

set core_flops {}
set ring_flops {}
foreach inst [scan_flops] {
  switch [clock_port $inst] {
    core_clk { lappend core_flops $inst }
    ring_clk { lappend ring_flops $inst }
    default  { error "scan flop [$inst getName] has no clock port" }
  }
}

# No chain may end on a synchronizer's first stage, whose output would then
# load the scan_out port beside its second stage. Reversing the order was not
# enough, because chain 16 can hold such a stage at both ends, so the last
# flop that is no first stage moves to the end.
proc keep_first_stage_off_end {order} {
  for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
    set inst [lindex $order $index]
    if {![string match *meta_q* [$inst getName]]} {
      return [concat [lreplace $order $index $index] [list $inst]]
    }
  }
  error "scan chain holds synchronizer first stages only"
}

set ring_order [keep_first_stage_off_end [south_order $ring_flops]]
thread_chain [[$block findBTerm {scan_in[16]}] getNet] $ring_order [$block findBTerm {scan_out[16]}]

# Core bands are cut west to east and go to the chains in the west-to-east
# order of their tiles.
set core_chains [expr {$::env(SCAN_CHAINS) - 1}]
set tiles_by_x {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set tile [$block findInst "u_tile_[expr {$chain / 2}]"]
  lappend tiles_by_x [list $chain [lindex [$tile getLocation] 0]]
}
set chain_order_west_east [lmap entry [lsort -integer -index 1 $tiles_by_x] { lindex $entry 0 }]

set by_x  [lsort -integer -index 1 [lmap inst $core_flops { list $inst [lindex [$inst getLocation] 0] }]]
set count [llength $by_x]
set report {}
for {set band 0} {$band < $core_chains} {incr band} {
  set chain [lindex $chain_order_west_east $band]
  set first [expr {$band * $count / $core_chains}]
  set last  [expr {($band + 1) * $count / $core_chains - 1}]
  set flops [keep_first_stage_off_end [south_order [lmap entry [lrange $by_x $first $last] { lindex $entry 0 }]]]

  set port     [$block findBTerm "scan_out\[$chain\]"]
  set tile_net [$port getNet]
  thread_chain $tile_net $flops $port

  # The tile's net still bears the port's name, which the netlist would then
  # give two drivers, so it takes a name of its own.
  $tile_net rename "scan_tile_out_$chain"
  lappend report [list $chain [llength $flops]]
}
lappend report [list 16 [llength $ring_order]]
remove_dangling

set channel [open $stage_dir/scan_chains.rpt w]
foreach entry [lsort -integer -index 0 $report] {
  puts $channel [format "chain %2d  %6d top flops" {*}$entry]
}
close $channel

global_placement -incremental -timing_driven -density $::env(PLACE_DENSITY)

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
estimate_parasitics -placement

buffer_ports -inputs -outputs
repair_design
repair_tie_fanout [lindex [get_lib_pins */[lindex $::env(TIE_LOW) 0]/[lindex $::env(TIE_LOW) 1]] 0]
repair_tie_fanout [lindex [get_lib_pins */[lindex $::env(TIE_HIGH) 0]/[lindex $::env(TIE_HIGH) 1]] 0]

detailed_placement

# The margin keeps slack in hand for the clock tree, whose skew across the
# row statistics registers came to about 30 ps against them.
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(PLACE_SETUP_MARGIN)

# ----------------------------------------------------------------------------
# Legalisation
# ----------------------------------------------------------------------------
detailed_placement
improve_placement
check_placement -verbose

estimate_parasitics -placement
report_stage $stage_dir
write_stage $stage_dir $design
