# ============================================================================
# scan_stitch.tcl
# Scan chains stitched by placed location
# ============================================================================

# SDFH has only QN, so every stage inverts the shifted bit. The shift test
# counts the inversions along each chain.

# ----------------------------------------------------------------------------
# Procedures
# ----------------------------------------------------------------------------
# Flops of the block that are scan flops.
proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst findITerm SI] ne "NULL" && [$inst findITerm SE] ne "NULL"} {
      lappend flops $inst
    }
  }
  return $flops
}

set scan_nets 0

# Net on an instance pin, made if the pin has none.
proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "scan_net_[incr ::scan_nets]"]
    $iterm connect $net
  }
  return $net
}

# Buffers and tie cells that drive nothing, removed until none is left.
proc remove_dangling {} {
  set removed 1
  while {$removed} {
    set removed 0
    foreach inst [[ord::get_db_block] getInsts] {
      set master [[$inst getMaster] getName]
      if {![string match TIE* $master] && ![string match BUF* $master]} {
        continue
      }
      set output [$inst getFirstOutput]
      set net [$output getNet]
      if {$net eq "NULL" || ([$net getITermCount] == 1 && [$net getBTermCount] == 0)} {
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} {
          odb::dbNet_destroy $net
        }
        incr removed
      }
    }
  }
}

# Orders flops for one chain: north along the west half of their band and
# back south along the east half, row by row, so that a chain starts and
# ends at the south edge, where its pins are.
proc chain_order {flops} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set by_x [lsort -integer -index 1 [lmap inst $flops { list $inst [lindex [$inst getLocation] 0] [lindex [$inst getLocation] 1] }]]
  set half [expr {[llength $by_x] / 2}]
  set north [lrange $by_x 0 [expr {$half - 1}]]
  set south [lrange $by_x $half end]

  set row [expr {0.27 * $dbu}]
  set order {}
  foreach part [list $north $south] direction {1 -1} {
    set keyed {}
    foreach entry $part {
      lassign $entry inst x y
      set line [expr {int($y / $row)}]
      set along [expr {($line % 2) ? -$x : $x}]
      lappend keyed [list $inst [expr {$direction * $line}] $along]
    }
    foreach entry [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {
      lappend order [lindex $entry 0]
    }
  }
  return $order
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------
# Splits the flops into one band a chain, west to east by location, and
# stitches each band from its scan_in port to its scan_out port.
proc stitch_chains {flops ports} {
  set block  [ord::get_db_block]
  set chains [llength $ports]
  set by_x   [lsort -integer -index 1 [lmap inst $flops { list $inst [lindex [$inst getLocation] 0] }]]
  set count  [llength $by_x]

  set report {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    lassign [lindex $ports $chain] in_port out_port
    set first [expr {$chain * $count / $chains}]
    set last  [expr {($chain + 1) * $count / $chains - 1}]
    set band  [lmap entry [lrange $by_x $first $last] { lindex $entry 0 }]
    set order [chain_order $band]

    set in_term [$block findBTerm $in_port]
    set source  [$in_term getNet]
    if {$source eq "NULL"} {
      set source [odb::dbNet_create $block "scan_$in_port"]
      $in_term connect $source
    }
    foreach inst $order {
      set scan_in [$inst findITerm SI]
      if {[$scan_in getNet] ne "NULL"} {
        $scan_in disconnect
      }
      $scan_in connect $source
      set source [pin_net $inst QN]
    }

    set out_term [$block findBTerm $out_port]
    $out_term disconnect
    $out_term connect $source
    lappend report [list $in_port $out_port [llength $order]]
  }
  remove_dangling
  return $report
}

# ----------------------------------------------------------------------------
# Trace
# ----------------------------------------------------------------------------
# Repair may put buffers or pairs of inverters into a chain, so a trace
# follows buffers and inverters up to six deep from each QN to the next SI,
# or to the chain's scan_out port. Returns the kind and object reached and
# the inversions on the way.
proc chain_step {net want_port} {
  set frontier [list [list $net 0 0]]
  while {[llength $frontier]} {
    set further {}
    foreach entry $frontier {
      lassign $entry net inverted depth
      if {$want_port ne ""} {
        foreach bterm [$net getBTerms] {
          if {[$bterm getName] eq $want_port} {
            return [list port $bterm $inverted]
          }
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[[$iterm getMTerm] getName] eq "SI"} {
          return [list flop $inst $inverted]
        }
        if {$depth < 6 && ([string match BUF* $master] || [string match INV* $master])} {
          set out [[$inst getFirstOutput] getNet]
          lappend further [list $out [expr {$inverted ^ [string match INV* $master]}] [expr {$depth + 1}]]
        }
      }
    }
    set frontier $further
  }
  return {}
}

# Traces every chain from its scan_in port and stops the run on a chain that
# does not reach its scan_out port, or on a flop that no chain holds.
proc check_chains {ports report_file} {
  set block  [ord::get_db_block]
  set total  0
  set lines  {}
  foreach pair $ports {
    lassign $pair in_port out_port
    set net   [[$block findBTerm $in_port] getNet]
    set count 0
    set step  [chain_step $net ""]
    while {[lindex $step 0] eq "flop"} {
      lassign $step kind inst inverted
      if {$inverted} {
        error "scan chain $in_port: odd inversion before [$inst getName]"
      }
      incr count
      set net  [[$inst findITerm QN] getNet]
      set step [chain_step $net $out_port]
    }
    if {![llength $step]} {
      error "scan chain $in_port: broken after $count flops"
    }
    lappend lines [format "%-12s %-12s %6d flops" $in_port $out_port $count]
    incr total $count
  }
  set flops [llength [scan_flops]]
  if {$total != $flops} {
    error "scan chains hold $total of $flops scan flops"
  }
  set channel [open $report_file w]
  puts $channel [join $lines \n]
  close $channel
}
