# ============================================================================
# scan.tcl  Scan flop swap of Zermatt-CLP
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(ZCLP_ROOT)/scripts/flow_util.tcl
flow_load 2_2_floorplan_pdn.odb 0

set db    [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# ============================================================================
# Flops to scan flops
# ============================================================================

# DFFHQNx<n> becomes SDFHx<n> of the same flavour, under the same name. The
# masters differ in their pins, so each flop is rebuilt in place. Until the
# chains are stitched, each scan input takes the flop's own output.
set swapped 0
set refused {}
foreach inst [flow_sort_by_name [$block getInsts]] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} continue
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive flavour]} {
    if {![string match SDFH* [$master getName]]} {
      lappend refused "[$inst getName] ([$master getName])"
    }
    continue
  }

  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour] $name]
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  [$scan_flop findITerm SI] connect [dict get $nets QN]
  incr swapped
}

# ============================================================================
# Clock gates
# ============================================================================

# Synthesis tied the test enable of every inferred clock gate low. In shift
# all gates must pass the clock, so their test enables join scan_en.
set opened 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set test_enable [$inst findITerm SE]
  set net [$test_enable getNet]
  if {$net eq $scan_enable} continue
  $test_enable disconnect
  $test_enable connect $scan_enable
  incr opened
}

# Ties left without a load
foreach inst [$block getInsts] {
  if {![string match TIELO* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm L] getNet]
  if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} continue
  if {$net ne "NULL"} {
    odb::dbNet_destroy $net
  }
  odb::dbInst_destroy $inst
}

global_connect

puts "flow: $swapped flops swapped to scan flops, $opened clock gates opened to scan_en"
if {[llength $refused]} {
  puts [join $refused "\n"]
  flow_fail "[llength $refused] registers have no scan twin"
}

flow_read_constraints $::env(ZCLP_SDC)
flow_check_timing_setup
flow_check_supply 0

orfs_write_db $::env(RESULTS_DIR)/2_floorplan.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/2_floorplan.sdc
