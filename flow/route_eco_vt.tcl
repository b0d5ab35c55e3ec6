# ============================================================================
# route_eco_vt.tcl  Hold ECO at SRAM clock pins by Vt swap
# ============================================================================
# Reads 5_4_clean.odb and writes 5_5_vt.odb. The leaf clock buffer of each
# SRAM clock pin below becomes its SLVT twin, which has the same footprint,
# pins and metal, so no wire changes and nothing is routed again. The capture
# clock of that SRAM arrives about 4 ps earlier at FF.
#
# Reason: sign-off of the fix pass (RTL of 4dce067) read hold -1.6 and
# -1.5 ps at FF on addr_in[4] of the ring position SRAMs g_pos[3] and g_pos[2],
# which the flow's own view at FF had at +17.8 ps, on its parasitics and
# clock-gate delays (runs/fix_pass.rst, section 5).

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(ZCLP_ROOT)/scripts/flow_util.tcl

set swap_pins {
  u_ring_store.g_pos[2].u_sram.u_macro/clk
  u_ring_store.g_pos[3].u_sram.u_macro/clk
}

flow_load 5_4_clean.odb 0
set block [ord::get_db_block]
set db    [ord::get_db]
set log   [open $::env(REPORTS_DIR)/5_eco.txt a]

foreach pin $swap_pins {
  # The database spells bus brackets in instance names with backslashes
  set iterm [$block findITerm [string map {[ \\[ ] \\]} $pin]]
  if {$iterm eq "NULL"} { flow_fail "Vt swap: pin $pin does not exist" }
  set net [$iterm getNet]
  if {$net eq "NULL"} { flow_fail "Vt swap: pin $pin has no net" }

  set drivers {}
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} { lappend drivers $other }
  }
  if {[llength $drivers] != 1} { flow_fail "Vt swap: net [$net getName] of $pin has [llength $drivers] drivers" }
  set inst   [[lindex $drivers 0] getInst]
  set master [$inst getMaster]
  set name   [$master getName]
  if {![regexp {^(BUF\S+_ASAP7_75t)_L$} $name -> stem]} {
    flow_fail "Vt swap: the driver of $pin is [$inst getName] ($name), not an LVT buffer"
  }

  set twin [$db findMaster ${stem}_SL]
  if {$twin eq "NULL"} { flow_fail "Vt swap: ${stem}_SL is not in the libraries" }
  if {[$twin getWidth] != [$master getWidth] || [$twin getHeight] != [$master getHeight]} {
    flow_fail "Vt swap: ${stem}_SL differs in size from $name"
  }
  set pins_old [lsort [lmap term [$master getMTerms] {$term getName}]]
  set pins_new [lsort [lmap term [$twin getMTerms] {$term getName}]]
  if {$pins_old ne $pins_new} { flow_fail "Vt swap: ${stem}_SL has other pins than $name" }

  if {![$inst swapMaster $twin]} { flow_fail "Vt swap: [$inst getName] could not take ${stem}_SL" }
  puts $log "Vt swap: [$inst getName] driving $pin, $name to ${stem}_SL"
}
close $log

check_placement
flow_check_supply
write_db $::env(RESULTS_DIR)/5_5_vt.odb
