# ============================================================================
# hold_recovery.tcl
# Hold cells taken out ahead of the ECO's last hold repair
# ============================================================================

# Hold is repaired at the clock tree stage on estimated wires and at the
# route stage on global routes, and the ECO then moves port registers'
# clocks. Each repair pads for the clock arrivals of its own stage, so on
# the routed top most chains of hold cells hold more delay than the margin
# asks: on the final database of commit 027d3d6, 13,800 of the 15,847 hold
# cells had over 20 ps of hold slack at FF against a margin of 8 ps.
#
# A chain's own slack can't be read at each corner cheaply, and the worst
# slack of its end counts paths that do not pass through it (a register's
# scan input beside its data input). The ECO therefore takes every hold
# cell out, each cell's loads moving to its input net, and its hold rounds
# then size the chains anew on the sign-off extraction of the routed
# design, padding only the ends that miss the margin.

proc is_hold_instance {inst} {
  return [regexp {^hold\d+$} [$inst getName]]
}

# Takes out every hold cell and returns the nets that took on their loads,
# for the router. A summary goes to report.
proc strip_hold_cells {report} {
  set block   [ord::get_db_block]
  set removed 0
  set kept    {}
  set touched {}
  foreach inst [$block getInsts] {
    if {![is_hold_instance $inst]} {
      continue
    }
    set in_net  [[$inst findITerm A] getNet]
    set out_net [[$inst getFirstOutput] getNet]
    if {$in_net eq "NULL" || $out_net eq "NULL" || [$out_net getBTermCount]} {
      lappend kept [$inst getName]
      continue
    }
    foreach iterm [$out_net getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $in_net
      }
    }
    dict set touched [$in_net getName] 1
    dict unset touched [$out_net getName]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out_net
    incr removed
  }

  set nets {}
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      lappend nets $net
    }
  }

  set channel [open $report w]
  puts $channel [format "removed %d hold cells; %d nets to route again" $removed [llength $nets]]
  puts $channel [format "kept %d hold cells that drive a port or lack a net: %s" [llength $kept] [join $kept " "]]
  close $channel
  return $nets
}
