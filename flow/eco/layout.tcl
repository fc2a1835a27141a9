# ============================================================================
# layout.tcl
# Layout state of an ECO, its changes and mended routes
# ============================================================================

# ----------------------------------------------------------------------------
# State and changes
# ----------------------------------------------------------------------------
# Master, placement and pin connections of every cell but fillers, and a
# signature of every net's wire (length, segment count and box).
proc layout_state {} {
  set block   [ord::get_db_block]
  set masters {}
  set places  {}
  set pins    {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} {
      continue
    }
    set name [$inst getName]
    dict set masters $name [$master getName]
    dict set places $name [list {*}[$inst getLocation] [$inst getOrient]]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set pins $name [[$iterm getMTerm] getName] [$net getName]
      }
    }
  }

  set wires {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      set signature none
    } else {
      set box [$wire getBBox]
      set signature [list [$wire getLength] [$wire count] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    dict set wires [$net getName] $signature
  }
  return [dict create masters $masters places $places pins $pins wires $wires]
}

# Cells added, removed, resized, moved and reconnected, and nets added,
# removed and routed anew, between two states.
proc layout_changes {before after} {
  set changes [dict create added {} removed {} resized {} moved {} reconnected {} \
    nets_added {} nets_removed {} rerouted {}]
  set old_masters [dict get $before masters]
  set new_masters [dict get $after masters]

  dict for {name master} $new_masters {
    if {![dict exists $old_masters $name]} {
      dict lappend changes added [list $name $master]
      continue
    }
    set old [dict get $old_masters $name]
    if {$old ne $master} {
      dict lappend changes resized [list $name $old $master]
    }
    if {[dict get $before places $name] ne [dict get $after places $name]} {
      dict lappend changes moved $name
    }
    set old_pins [expr {[dict exists $before pins $name] ? [dict get $before pins $name] : {}}]
    set new_pins [expr {[dict exists $after pins $name] ? [dict get $after pins $name] : {}}]
    set differences {}
    foreach pin [lsort -unique [concat [dict keys $old_pins] [dict keys $new_pins]]] {
      set from [expr {[dict exists $old_pins $pin] ? [dict get $old_pins $pin] : "-"}]
      set to   [expr {[dict exists $new_pins $pin] ? [dict get $new_pins $pin] : "-"}]
      if {$from ne $to} {
        lappend differences [list $pin $from $to]
      }
    }
    if {[llength $differences]} {
      dict lappend changes reconnected [list $name $differences]
    }
  }
  dict for {name master} $old_masters {
    if {![dict exists $new_masters $name]} {
      dict lappend changes removed [list $name $master]
    }
  }

  set old_wires [dict get $before wires]
  dict for {net signature} [dict get $after wires] {
    if {![dict exists $old_wires $net]} {
      dict lappend changes nets_added $net
    } elseif {[dict get $old_wires $net] ne $signature} {
      dict lappend changes rerouted $net
    }
  }
  dict for {net signature} $old_wires {
    if {![dict exists [dict get $after wires] $net]} {
      dict lappend changes nets_removed $net
    }
  }
  return $changes
}

# ----------------------------------------------------------------------------
# Placement of changed cells
# ----------------------------------------------------------------------------
# Cells that are new or of another master since the given masters are
# placed legally while all others are held, so that only these move. The
# names of the cells that changed or moved are returned.
proc place_changed {masters} {
  set block   [ord::get_db_block]
  set held    {}
  set changed {}
  set places  {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] isFiller]} {
      continue
    }
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
      lappend changed $name
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
    dict set places $name [$inst getLocation]
  }

  detailed_placement

  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $places $name] && [dict get $places $name] ne [$inst getLocation] && $name ni $changed} {
      lappend changed $name
    }
  }
  return $changed
}

# ----------------------------------------------------------------------------
# Routes
# ----------------------------------------------------------------------------
# Wires of the given nets and of every signal net on the given cells are
# taken off, for the router to lay again.
proc unroute {cells touched} {
  set block [ord::get_db_block]
  set nets {}
  foreach net $touched {
    dict set nets [$net getName] $net
  }
  foreach name $cells {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
      }
    }
  }
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  return [dict size $nets]
}

# The router can stop on a pin with no access point (DRT-1231) on a net
# that the edit did not touch. The wires of every signal net then go, the
# global routes stay, and the whole design is routed once more.
proc mend_routes {stage_dir} {
  set options [list \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -output_drc $stage_dir/drc.rpt]
  if {![catch {detailed_route {*}$options} message]} {
    return
  }
  if {![string match *DRT-1231* $message]} {
    error $message
  }
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  detailed_route {*}$options
}
