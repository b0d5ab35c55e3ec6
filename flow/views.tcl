# ============================================================================
# views.tcl  Hand-off views of Zermatt-CLP for one corner
# ============================================================================
# One corner a session: with several corners loaded, the fast view takes the
# slow corner's clock-to-output and hides hold misses at the top level.

set corner   $::env(ZCLP_VIEW_CORNER)
set views    $::env(ZCLP_VIEW_DIR)
set results  $::env(RESULTS_DIR)

source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib [concat $::env(${corner}_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}
read_db $results/6_final.odb
read_sdc $results/6_final.sdc
read_spef $results/6_final.spef
set_propagated_clock [all_clocks]

# The model must not carry the SDC's port driver in every arc, so the inputs
# are driven ideally here.
set_drive 0 [all_inputs]

file mkdir $views
write_timing_model -library_name zermatt_clp_$corner $views/zermatt_clp_$corner.lib

if {$corner eq "WC"} {
  write_abstract_lef -bloat_occupied_layers $views/zermatt_clp.lef
  write_verilog $views/zermatt_clp.v
  file copy -force $results/6_final.spef $views/zermatt_clp.spef
  file copy -force $results/6_final.sdc  $views/zermatt_clp.sdc
  file copy -force $results/6_final.gds  $views/zermatt_clp.gds
}
