# ============================================================================
# report_paths.tcl  Path reports of a Zermatt-CLP database for the run records
# ============================================================================
# Run in the ORFS environment on one corner, for example:
#   make -C $FLOW_HOME DESIGN_CONFIG=$PWD/flow/config.mk WORK_HOME=build/paths \
#     ZCLP_ROOT=$PWD ZCLP_SDC=$PWD/constraints/zermatt_clp_func.sdc [CORNER=BC] \
#     run RUN_SCRIPT=$PWD/scripts/report_paths.tcl RUN_LOG_NAME_STEM=paths \
#     ZCLP_PATHS_ODB=build/flow/results/asap7/zermatt_clp/base/4_cts.odb
# It prints the worst setup path from the SRAM read-data pins (the
# macro-to-merge stage of design review finding R1) and the failing hold
# endpoints counted by the units of their start and end points, on placement
# estimates with the clock wires on M5, as the tree stage estimates them.

source $::env(ZCLP_ROOT)/scripts/flow_util.tcl
source_env_var_if_exists PLATFORM_TCL
foreach library $::env(LIB_FILES) {
  read_liberty $library
}
if {![file exists $::env(ZCLP_PATHS_ODB)]} {
  flow_fail "report_paths: $::env(ZCLP_PATHS_ODB) does not exist"
}
read_db $::env(ZCLP_PATHS_ODB)
set ::clock_tree_built 1
flow_read_constraints $::env(ZCLP_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement

set outs [get_pins -quiet {u_ring_store.*.u_macro/rd_out* u_clip_store.*.u_macro/rd_out*}]
if {![llength $outs]} {
  flow_fail "report_paths: no SRAM read-data pins"
}
puts "report_paths: [llength $outs] SRAM read-data pins"
report_checks -path_delay max -from $outs -format full -fields {fanout cap slew} -digits 1

# The unit of a pin: SRAM for a macro pin, the top-level unit otherwise, and
# (top) for a flop of the top level
proc path_unit {pin} {
  if {[string match *u_macro* $pin]} {
    return SRAM
  }
  set unit [flow_unit $pin]
  if {[string match *_reg $unit] || [string match {*\[*} $unit]} {
    return (top)
  }
  return $unit
}

report_worst_slack -min
set count {}
set worst {}
foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
  set key "[path_unit [get_full_name [get_property $path startpoint]]] -> [path_unit [get_full_name [get_property $path endpoint]]]"
  dict incr count $key
  set slack [get_property $path slack]
  if {![dict exists $worst $key] || $slack < [dict get $worst $key]} {
    dict set worst $key $slack
  }
}
puts "report_paths: failing hold endpoints by start and end unit"
foreach key [lsort -dictionary [dict keys $count]] {
  puts [format "  %-44s %6d  worst %8.1f ps" $key [dict get $count $key] [dict get $worst $key]]
}
