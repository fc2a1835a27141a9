# ============================================================================
# record.tcl
# Figures of an ECO at each corner, and its run record
# ============================================================================

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------
# Slack, limit violations and port register skew in each scene, with the
# skew table that the pull works from.
proc eco_figures {registers} {
  set skew    [port_skew $registers]
  set figures {}
  foreach scene [eco_scenes] {
    dict set figures $scene setup_worst [worst_slack -max -scene $scene]
    dict set figures $scene setup_total [total_negative_slack -max -scene $scene]
    dict set figures $scene hold_worst  [worst_slack -min -scene $scene]
    dict set figures $scene hold_total  [total_negative_slack -min -scene $scene]
    foreach check {max_slew max_capacitance max_fanout} {
      with_output_to_variable text { report_check_types -scenes $scene -$check -violators }
      dict set figures $scene $check [regexp -all {\(VIOLATED\)} $text]
    }
    dict for {clock entry} $skew {
      set worst 0.0
      set register ""
      set over_limit 0
      set over_aim 0
      set period [dict get $entry period]
      dict for {name offsets} [dict get $entry offsets] {
        if {![dict exists $offsets $scene]} {
          continue
        }
        set offset [dict get $offsets $scene]
        if {abs($offset) > abs($worst) || $register eq ""} {
          set worst $offset
          set register $name
        }
        if {abs($offset) > $period * $::env(ECO_SKEW_LIMIT) / 100.0} {
          incr over_limit
        }
        if {abs($offset) > $period * $::env(ECO_SKEW_AIM) / 100.0} {
          incr over_aim
        }
      }
      dict set figures $scene skew $clock [dict create worst $worst register $register \
        over_limit $over_limit over_aim $over_aim count [dict size [dict get $entry offsets]] \
        mean [dict get $entry means $scene]]
    }
  }
  return [list $figures $skew]
}

# Port registers over the aim in any scene.
proc skew_outliers {figures} {
  set count 0
  dict for {clock entry} [lindex $figures 1] {
    set aim [expr {[dict get $entry period] * $::env(ECO_SKEW_AIM) / 100.0}]
    dict for {name offsets} [dict get $entry offsets] {
      if {[worst_offset $offsets] > $aim} {
        incr count
      }
    }
  }
  return $count
}

# Setup or hold under the stage's margins, or a limit broken, in any scene.
proc needs_repair {figures} {
  dict for {scene values} [lindex $figures 0] {
    if {[dict get $values setup_worst] < $::env(SETUP_SLACK_MARGIN) ||
        [dict get $values hold_worst] < $::env(HOLD_SLACK_MARGIN) ||
        [dict get $values max_slew] || [dict get $values max_capacitance] || [dict get $values max_fanout]} {
      return 1
    }
  }
  return 0
}

# ----------------------------------------------------------------------------
# Run record
# ----------------------------------------------------------------------------
proc figure_rows {before after} {
  set labels {
    setup_worst     "setup worst slack (ps)"
    setup_total     "setup total negative slack (ps)"
    hold_worst      "hold worst slack (ps)"
    hold_total      "hold total negative slack (ps)"
    max_slew        "slew violations"
    max_capacitance "capacitance violations"
    max_fanout      "fanout violations"
  }
  set lines {}
  foreach scene [eco_scenes] {
    lappend lines "corner $scene"
    set old [dict get [lindex $before 0] $scene]
    set new [dict get [lindex $after 0] $scene]
    foreach {key label} $labels {
      set format [expr {[string match max_* $key] ? "  %-44s %12d %12d" : "  %-44s %12.1f %12.1f"}]
      lappend lines [format $format $label [dict get $old $key] [dict get $new $key]]
    }
    dict for {clock skew} [dict get $new skew] {
      set old_skew [dict get $old skew $clock]
      lappend lines [format "  %-44s %12.1f %12.1f" "$clock mean register arrival (ps)" \
        [dict get $old_skew mean] [dict get $skew mean]]
      lappend lines [format "  %-44s %12.1f %12.1f" "$clock worst port register offset (ps)" \
        [dict get $old_skew worst] [dict get $skew worst]]
      lappend lines [format "  %-44s %12d %12d" "$clock port registers over the limit" \
        [dict get $old_skew over_limit] [dict get $skew over_limit]]
      lappend lines [format "  %-44s %12d %12d" "$clock port registers over the aim" \
        [dict get $old_skew over_aim] [dict get $skew over_aim]]
      lappend lines [format "    worst before %s, after %s" [dict get $old_skew register] [dict get $skew register]]
    }
  }
  return $lines
}

proc write_eco_report {path before after changes pulls repaired} {
  set lines {}
  lappend lines "ECO of $::design on the routed database"
  lappend lines ""
  set registers 0
  dict for {clock skew} [dict get [lindex $before 0] [lindex [eco_scenes] 0] skew] {
    lappend lines [format "Port registers of %s: %d. Limit %.1f%% and aim %.1f%% of the period." \
      $clock [dict get $skew count] $::env(ECO_SKEW_LIMIT) $::env(ECO_SKEW_AIM)]
  }
  lappend lines ""
  lappend lines [format "%-46s %12s %12s" "Figures on extracted wires" before after]
  lappend lines {*}[figure_rows $before $after]
  lappend lines ""

  set counts {
    added        "cells added"
    removed      "cells removed"
    resized      "cells resized"
    reconnected  "cells reconnected"
    moved        "cells moved"
    nets_added   "nets added"
    nets_removed "nets removed"
    rerouted     "nets routed anew"
  }
  set total 0
  lappend lines "Changes"
  foreach {key label} $counts {
    lappend lines [format "  %-44s %12d" $label [llength [dict get $changes $key]]]
    incr total [llength [dict get $changes $key]]
  }
  lappend lines [format "  %-44s %12s" "timing repair on extracted wires" [expr {$repaired ? "run" : "not needed"}]]
  lappend lines ""
  if {!$total} {
    lappend lines "Nothing was changed: the layout is that of the route stage."
    lappend lines ""
  }

  if {[llength $pulls]} {
    lappend lines "Port register clocks (worst offset before, then the change and its estimate)"
    foreach line $pulls {
      lappend lines "  $line"
    }
    lappend lines ""
  }
  foreach {key title} {added "Cells added" removed "Cells removed" resized "Cells resized"} {
    if {[llength [dict get $changes $key]]} {
      lappend lines $title
      foreach entry [dict get $changes $key] {
        lappend lines "  [join $entry {  }]"
      }
      lappend lines ""
    }
  }
  if {[llength [dict get $changes reconnected]]} {
    lappend lines "Cells reconnected (pin, net before, net after)"
    foreach entry [dict get $changes reconnected] {
      lassign $entry name differences
      foreach difference $differences {
        lappend lines "  $name/[join $difference {  }]"
      }
    }
    lappend lines ""
  }
  foreach {key title} {moved "Cells moved" nets_added "Nets added" nets_removed "Nets removed" rerouted "Nets routed anew"} {
    if {[llength [dict get $changes $key]]} {
      lappend lines $title
      foreach entry [dict get $changes $key] {
        lappend lines "  $entry"
      }
      lappend lines ""
    }
  }

  set channel [open $path w]
  puts $channel [join $lines \n]
  close $channel
}
