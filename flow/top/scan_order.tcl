# ============================================================================
# scan_order.tcl
# Scan chains reordered by clock leaf after the tree
# ============================================================================

# The chains are stitched by place before the tree exists, so many hops join
# flops on different branches and need hold delay. Once the tree stands each
# chain keeps its flops, its ports and its tile, and only its order changes:
# flops of one leaf net follow each other, leaves under one parent net follow
# each other, and each group is walked nearest first from where the last one
# ended.

proc inst_point {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc group_point {members} {
  set x 0
  set y 0
  foreach inst $members {
    lassign [inst_point $inst] ix iy
    incr x $ix
    incr y $iy
  }
  set count [llength $members]
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# Items of a dict of groups (key -> list of instances) in nearest-first order
# from a point. Returns the keys in that order.
proc nearest_tour {groups x y} {
  set points {}
  dict for {key members} $groups {
    dict set points $key [group_point $members]
  }
  set order {}
  while {[dict size $points]} {
    set best ""
    set best_distance 0
    dict for {key point} $points {
      lassign $point px py
      set distance [expr {abs($px - $x) + abs($py - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $key
        set best_distance $distance
      }
    }
    lappend order $best
    lassign [dict get $points $best] x y
    dict unset points $best
  }
  return $order
}

proc leaf_net {inst} {
  return [[$inst findITerm CLK] getNet]
}

# Net that drives the leaf net's buffer, or the leaf net itself at a gate.
proc parent_net {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return $net
  }
  set input [[$driver getInst] getFirstInput]
  if {$input eq "NULL" || [$input getNet] eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    return $net
  }
  return [$input getNet]
}

# Flops in the new order, starting nearest the chain's entry point.
proc leaf_order {flops x y} {
  set parents {}
  foreach inst $flops {
    set leaf [leaf_net $inst]
    dict lappend parents [[parent_net $leaf] getName] $inst
  }
  set order {}
  foreach parent [nearest_tour $parents $x $y] {
    set leaves {}
    foreach inst [dict get $parents $parent] {
      dict lappend leaves [[leaf_net $inst] getName] $inst
    }
    foreach leaf [nearest_tour $leaves $x $y] {
      set singles {}
      foreach inst [dict get $leaves $leaf] {
        dict set singles [$inst getName] [list $inst]
      }
      foreach name [nearest_tour $singles $x $y] {
        set inst [lindex [dict get $singles $name] 0]
        lappend order $inst
        lassign [inst_point $inst] x y
      }
    }
  }
  return $order
}

# Top flops of a chain from a net, in their present order.
proc chain_flops {net} {
  set flops {}
  set step [scan_next $net]
  while {[llength $step]} {
    set inst [lindex $step 0]
    lappend flops $inst
    set step [scan_next [[$inst findITerm QN] getNet]]
  }
  return $flops
}

# A synchronizer's first stage must not end a chain, where its output would
# load the scan_out port.
proc first_stage_off_end {order} {
  for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
    set inst [lindex $order $index]
    if {![string match *meta_q* [$inst getName]]} {
      return [concat [lreplace $order $index $index] [list $inst]]
    }
  }
  error "scan chain holds synchronizer first stages only"
}

# Rethreads every top chain by clock leaf.
proc reorder_chains_by_leaf {chains report_file} {
  set block [ord::get_db_block]
  set lines {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    if {$chain == $chains - 1} {
      set start [[$block findBTerm "scan_in\[$chain\]"] getNet]
    } else {
      set tile  [$block findInst "u_tile_[expr {$chain / 2}]"]
      set first [expr {2 * ($chain % 2)}]
      set start [[$tile findITerm "scan_out\[[expr {$first + 1}]\]"] getNet]
    }
    set flops [chain_flops $start]
    if {![llength $flops]} {
      continue
    }
    set before [hops_across_leaves $flops]

    # Buffers at the ports stay, so the chain is cut at the nets on either
    # side of its top flops.
    set source [[[lindex $flops 0] findITerm SI] getNet]
    set sink   [$block findBTerm "scan_out\[$chain\]"]
    set driver [[$sink getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      set sink [[$driver getInst] getFirstInput]
    }

    lassign [inst_point [lindex $flops 0]] x y
    set order [first_stage_off_end [leaf_order $flops $x $y]]
    foreach inst $order {
      set scan_in [$inst findITerm SI]
      if {[$scan_in getNet] ne "NULL"} {
        $scan_in disconnect
      }
      $scan_in connect $source
      set source [pin_net $inst QN]
    }
    $sink disconnect
    $sink connect $source
    lappend lines [format "chain %2d  %6d flops  hops across leaves %5d -> %5d" $chain [llength $order] \
      $before [hops_across_leaves $order]]
  }
  remove_dangling

  set channel [open $report_file w]
  puts $channel [join $lines \n]
  close $channel
}

proc hops_across_leaves {flops} {
  set count 0
  for {set index 1} {$index < [llength $flops]} {incr index} {
    if {[leaf_net [lindex $flops $index]] ne [leaf_net [lindex $flops [expr {$index - 1}]]]} {
      incr count
    }
  }
  return $count
}
