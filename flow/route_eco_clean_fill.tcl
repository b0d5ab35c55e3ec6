# ============================================================================
# route_eco_clean_fill.tcl  Routed ECO of Zermatt-CLP: timing and fill
# ============================================================================
# Reads 5_4_clean_route.odb from route_eco_clean.tcl and writes
# 5_4_clean.odb and its extracted wires, 5_4_clean.spef, which the Vt
# stage reads. The database is extracted whether or not that stage routed
# nets again. Where it did, the timing is appended to 5_eco.txt and the
# filler cells are placed again. The timing is read in this session, not in
# the router's: in the session that removed the fillers and routed, the same
# database and SPEF read 230 ps of hold too little at 430 endpoints, against
# +4.1 ps here (fix pass, runs/fix_pass.rst, section 4). With no violation
# to route, the clean-checkout layout of the current RTL stopped at the Vt
# stage for want of 5_4_clean.spef (fix-pass run record, section 10).

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(ZCLP_ROOT)/scripts/flow_util.tcl
source $::env(ZCLP_ROOT)/flow/eco_util.tcl

set reports $::env(REPORTS_DIR)
set results $::env(RESULTS_DIR)
set file [open $results/5_4_clean_route.txt]
set state [string trim [read $file]]
close $file

if {$state ne "unchanged" && ![string match "routed:*" $state]} {
  flow_fail "5_4_clean_route.txt not understood: $state"
}
flow_load 5_4_clean_route.odb 0
set ::clock_tree_built 1
flow_read_constraints $::env(ZCLP_SDC)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
file delete -force $results/5_4_clean.spef
eco_extract $results/5_4_clean_route.odb $results/5_4_clean.spef
if {![file exists $results/5_4_clean.spef]} {
  flow_fail "the extraction wrote no $results/5_4_clean.spef"
}

if {$state ne "unchanged"} {
  set log [open $reports/5_eco.txt a]
  puts $log [eco_report "after the clean-up"]
  puts $log [format "max slew after the clean-up: worst slack %.4f of the limit" [sta::max_slew_check_slack_limit]]
  close $log

  filler_placement $::env(FILL_CELLS)
  check_placement
  global_connect
  flow_check_supply
}
puts [exec cat $reports/5_eco.txt]
orfs_write_db $results/5_4_clean.odb
