# ============================================================================
# views_sdc.tcl  Constraints of one mode as read after the clock tree
# ============================================================================

set mode    $::env(ZCLP_VIEW_MODE)
set views   $::env(ZCLP_VIEW_DIR)
set results $::env(RESULTS_DIR)
set root    $::env(ZCLP_ROOT)

# The corners of the flow from the clock tree on, as config_post.mk loads
# them, so that the port budgets take the register nearest the mean arrival
# at both
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
define_corners SS FF
foreach {corner kit_corner} {SS WC FF BC} {
  foreach lib [concat $::env(${kit_corner}_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
    read_liberty -corner $corner $lib
  }
}
read_db $results/6_final.odb
foreach corner {SS FF} {
  read_spef -corner $corner $results/6_final.spef
}

set ::clock_tree_built 1
read_sdc $root/constraints/zermatt_clp_$mode.sdc

file mkdir $views
set sdc_file $views/zermatt_clp_$mode.sdc
write_sdc -no_timestamp $sdc_file
puts "views: $sdc_file"
