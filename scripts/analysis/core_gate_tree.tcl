# ============================================================================
# core_gate_tree.tcl  What-if: core-gate clones in place of H3 buffers
# ============================================================================
# An estimate, not a check. On a tree-stage database each H3 buffer's
# unit-gate clock pins move to a new clock gate (GATE_MASTER) at the
# buffer's place; the buffer is removed, or kept and resized (SMALL_MASTER)
# where other sinks remain. Nothing is rebalanced or legalized. The result
# (ZCLP_EST_OUT) is timed by 'make metrics FLOW_METRICS_ODB=...'. Run in the
# ORFS environment of the clock-tree stage, with ZCLP_EST_ODB.

source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(ZCLP_EST_ODB)
set block [ord::get_db_block]

proc master {name} {
  set found [[ord::get_db] findMaster $name]
  if {$found eq "NULL"} {
    error "no master $name"
  }
  return $found
}

set reference [$block findInst u_intake_cg.u_icg]
set clones 0
set kept 0
foreach inst [$block getInsts] {
  if {![string match clkt_h3_* [$inst getName]]} continue
  set output [[$inst findITerm Y] getNet]
  set gate_pins {}
  set other 0
  foreach iterm [$output getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    if {[string match *_cg.u_icg* [[$iterm getInst] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend gate_pins $iterm
    } else {
      incr other
    }
  }
  if {![llength $gate_pins]} continue

  # Clone at the buffer's place, on a unit gate's enable and test enable
  set gate [odb::dbInst_create $block [master $::env(GATE_MASTER)] "est_core_cg_[incr clones]"]
  $gate setLocation {*}[$inst getLocation]
  $gate setPlacementStatus PLACED
  [$gate findITerm CLK] connect [[$inst findITerm A] getNet]
  [$gate findITerm ENA] connect [[$reference findITerm ENA] getNet]
  [$gate findITerm SE] connect [[$reference findITerm SE] getNet]
  set net [odb::dbNet_create $block "est_core_gclk_$clones"]
  $net setSigType CLOCK
  [$gate findITerm GCLK] connect $net
  foreach iterm $gate_pins {
    $iterm disconnect
    $iterm connect $net
  }

  # Buffer left for the tap's other sinks, or removed
  if {$other == 0} {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] eq "SIGNAL"} {
        $iterm disconnect
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
  } else {
    incr kept
    if {$::env(SMALL_MASTER) ne ""} {
      $inst swapMaster [master $::env(SMALL_MASTER)]
    }
  }
}
puts "est: $clones clones $::env(GATE_MASTER), $kept H3 buffers kept as $::env(SMALL_MASTER)"
write_db $::env(ZCLP_EST_OUT)
