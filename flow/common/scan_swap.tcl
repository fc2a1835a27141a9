# ============================================================================
# scan_swap.tcl
# Scan flops in place of plain flops, gates on scan_en
# ============================================================================

# ASAP7's scan flop SDFH has the pins of DFFHQN plus SE and SI, so the master
# cannot be swapped in place. Each flop is rebuilt under its own name, which
# the equivalence and structure checks pair by. SI stays open until the
# chains are stitched after the first global placement.

set block       [ord::get_db_block]
set db          [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set scan_of [dict create]
foreach pair $::env(SCAN_FLOP_MAP) {
  lassign [split $pair :] plain scan
  dict set scan_of $plain $scan
}

# ----------------------------------------------------------------------------
# Flop swap
# ----------------------------------------------------------------------------
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^([^_]+)_(ASAP7_75t_\w+)$} $master_name -> base flavour]} {
    continue
  }
  if {![dict exists $scan_of $base]} {
    continue
  }

  set name   [$inst getName]
  set master [$db findMaster [dict get $scan_of $base]_$flavour]
  set nets   [dict create]
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }

  $inst rename "${name}_plain"
  set scan_inst [odb::dbInst_create $block $master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  incr swapped
}

# ----------------------------------------------------------------------------
# Test enables of inferred clock gates
# ----------------------------------------------------------------------------
# Synthesis ties SE of the gates that it infers to a tie-low cell. In shift
# mode every gate must be open, so SE joins scan_en like the instantiated gates.
set joined 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set test_enable [$inst findITerm SE]
  set net [$test_enable getNet]
  if {$net eq $scan_enable} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [string match TIELO* [[[$driver getInst] getMaster] getName]]} {
    $test_enable disconnect
    $test_enable connect $scan_enable
    incr joined
  }
}

# ----------------------------------------------------------------------------
# Unread tie cells
# ----------------------------------------------------------------------------
set removed 0
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst getFirstOutput] getNet]
  if {$net eq "NULL" || ([$net getITermCount] == 1 && [$net getBTermCount] == 0)} {
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
    incr removed
  }
}

puts "scan swap: $swapped flops, $joined clock gates on scan_en, $removed tie cells removed"
