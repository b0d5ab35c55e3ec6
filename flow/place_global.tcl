# ============================================================================
# place_global.tcl  Timing-driven global placement of Zermatt-CLP
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(ZCLP_ROOT)/scripts/flow_util.tcl
flow_load 2_floorplan.odb

flow_check_timing_setup
flow_check_macros
set_dont_use $::env(DONT_USE_CELLS)

# scan_en reaches every scan flop and clock gate, over 25,000 pins, and the
# functional case analysis hides it from repair. The case analysis is lifted
# in this stage so that placement buffers the net; later stages read the
# SDC afresh.
unset_case_analysis [get_ports scan_en]

# Synthesis buffers go, and every switching port gets its own buffer
remove_buffers
buffer_ports -inputs -outputs

global_placement -timing_driven -routability_driven \
  -density $::env(PLACE_DENSITY) \
  -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
  -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)

estimate_parasitics -placement
report_worst_slack -max
report_tns

orfs_write_db $::env(RESULTS_DIR)/3_3_place_gp.odb
