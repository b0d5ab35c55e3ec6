# ============================================================================
# place_detail.tcl  Detailed placement and timing of Zermatt-CLP
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(ZCLP_ROOT)/scripts/flow_util.tcl
flow_load 3_5_scan_stitched.odb

# Repair buffers on the macro pins far up a channel start inside its
# blockage, up to 68 um from the mouth where they belong, so the limit (um)
# is far above the default of 100 rows.
detailed_placement -max_displacement {1000 300}
optimize_mirroring

# check_placement stops the stage on any violation
check_placement -verbose
flow_check_macros
global_connect
flow_check_supply

# ============================================================================
# Timing at SS
# ============================================================================

estimate_parasitics -placement
flow_check_timing_setup
flow_report_timing $::env(REPORTS_DIR)/3_place_timing.txt

orfs_write_db $::env(RESULTS_DIR)/3_place.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/3_place.sdc
