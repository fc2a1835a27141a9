# ============================================================================
# scan_trace.tcl
# Trace of the top scan chains through the tiles
# ============================================================================

# Repair may size a chain's inverters to clock inverters (CKINVDC), so these
# count as inverters too, and hold repair puts delay cells (HB) into chains.
proc repeater_kind {master} {
  if {[string match BUF* $master] || [string match HB* $master]} {
    return buffer
  }
  if {[string match INV* $master] || [string match CKINV* $master]} {
    return inverter
  }
  return ""
}

# Inversions from a net to a given instance pin or port through buffers and
# inverters, up to a given depth, or -1 if the target is not reached.
proc scan_reach {net target depth_limit} {
  set frontier [list [list $net 0]]
  for {set depth 0} {$depth <= $depth_limit && [llength $frontier]} {incr depth} {
    set further {}
    foreach entry $frontier {
      lassign $entry net inverted
      if {$target in [$net getBTerms]} {
        return $inverted
      }
      foreach iterm [$net getITerms] {
        if {$iterm eq $target} {
          return $inverted
        }
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        set kind [repeater_kind $master]
        if {$kind ne ""} {
          set out [[$inst getFirstOutput] getNet]
          lappend further [list $out [expr {$inverted ^ ($kind eq "inverter")}]]
        }
      }
    }
    set frontier $further
  }
  return -1
}

# First scan flop reached from a net through buffers and inverters, with
# the inversions on the way, or an empty list.
proc scan_next {net} {
  set frontier [list [list $net 0]]
  for {set depth 0} {$depth <= 64 && [llength $frontier]} {incr depth} {
    set further {}
    foreach entry $frontier {
      lassign $entry net inverted
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[[$iterm getMTerm] getName] eq "SI"} {
          return [list $inst $inverted]
        }
        set kind [repeater_kind $master]
        if {$kind ne ""} {
          set out [[$inst getFirstOutput] getNet]
          lappend further [list $out [expr {$inverted ^ ($kind eq "inverter")}]]
        }
      }
    }
    set frontier $further
  }
  return {}
}

# Follows the top flops of a chain from a net and returns the count and the
# net after the last flop.
proc scan_walk {net chain} {
  set count 0
  set step [scan_next $net]
  while {[llength $step]} {
    lassign $step inst inverted
    if {$inverted} {
      error "scan chain $chain: odd inversion before [$inst getName]"
    }
    incr count
    set net  [[$inst findITerm QN] getNet]
    set step [scan_next $net]
  }
  return [list $count $net]
}

# Chains 0 to 15 run from their scan_in port into scan_in[0] or scan_in[2] of
# their tile, leave the tile at scan_out[1] or scan_out[3], and run through
# top flops to their scan_out port. Chain 16 runs from port to port.
# The run stops on a broken chain or on a scan flop that no chain holds.
proc check_top_chains {chains report_file} {
  set block [ord::get_db_block]
  set lines {}
  set total 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    set in_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set out_port "scan_out\[$chain\]"

    if {$chain == $chains - 1} {
      lassign [scan_walk $in_net $chain] count net
      if {[scan_reach $net [$block findBTerm $out_port] 64] != 0} {
        error "scan chain $chain: does not reach $out_port after $count flops"
      }
      lappend lines [format "chain %2d  %6d top flops  port to port" $chain $count]
    } else {
      set tile  [$block findInst "u_tile_[expr {$chain / 2}]"]
      set first [expr {2 * ($chain % 2)}]
      set entry [$tile findITerm "scan_in\[$first\]"]
      set exit  [$tile findITerm "scan_out\[[expr {$first + 1}]\]"]
      if {[scan_reach $in_net $entry 64] != 0} {
        set loads [lmap iterm [$in_net getITerms] { expr {"[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"} }]
        error "scan chain $chain: scan_in\[$chain\] does not reach [$tile getName]/scan_in\[$first\], net [$in_net getName] has [join $loads { }]"
      }
      lassign [scan_walk [$exit getNet] $chain] count net
      if {[scan_reach $net [$block findBTerm $out_port] 64] != 0} {
        error "scan chain $chain: does not reach $out_port after [$tile getName] and $count flops"
      }
      lappend lines [format "chain %2d  %6d top flops  through %s" $chain $count [$tile getName]]
    }
    incr total $count
  }

  set flops [llength [scan_flops]]
  if {$total != $flops} {
    error "scan chains hold $total of $flops top scan flops"
  }
  lappend lines [format "total     %6d top flops" $total]
  set channel [open $report_file w]
  puts $channel [join $lines \n]
  close $channel
}
