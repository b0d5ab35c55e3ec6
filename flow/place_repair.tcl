# ============================================================================
# place_repair.tcl  Electrical and setup repair of Zermatt-CLP
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(ZCLP_ROOT)/scripts/flow_util.tcl
flow_load 3_3_place_gp.odb

set_dont_use $::env(DONT_USE_CELLS)

# scan_en is held at 0 by the SDC's case analysis, under which its nets have
# no slew to repair. Its tree is built here with the enable free.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
report_floating_nets

# Setup repair at SS by sizing and buffering, and by SLVT only where a path
# still fails
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -skip_last_gasp

# Port and repair buffers join the supply nets
global_connect
flow_check_supply 0

estimate_parasitics -placement
report_worst_slack -max
report_tns

orfs_write_db $::env(RESULTS_DIR)/3_4_place_resized.odb
