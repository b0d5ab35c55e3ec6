# ============================================================================
# config_post.mk  ORFS settings of Zermatt-CLP from the clock tree on
# ============================================================================
# The stages through placement read config.mk alone; from the clock tree on,
# both corners are loaded, so that setup is repaired at SS and hold at FF.
# The SRAM views are typical only and stand in both lists.

include $(ZCLP_ROOT)/flow/config.mk

export CORNERS            = WC BC
export WC_LIB_FILES       = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export BC_LIB_FILES       = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# ---------------------------------------------------------------- clock tree
# Repair margins on placement estimates. On the gated pass's tree, setup
# repaired to 10 ps read -61.4 ps at global route, at the interpolator FMA's
# s2_sum, so setup is repaired to 40 ps and global route's repair takes the
# rest. A hold margin of 25 ps put 25,765 endpoints under it and used up
# the buffer cap (14,464) with hold still at -62.7 ps, so hold stays at
# 10 ps.
export HOLD_SLACK_MARGIN  = 10
export ZCLP_SETUP_REPAIR_MARGIN = 40

# ---------------------------------------------------------------- routing
# The routing layers are set again before global routing, with more of M2
# and M3 kept for the detailed router (grt_layers.tcl)
export PRE_GLOBAL_ROUTE_TCL = $(ZCLP_ROOT)/flow/grt_layers.tcl
# Setup and hold are repaired again on global-route parasitics. On the full
# pass (flow of 828ab77) the worst setup slack read +9.9 ps on placement
# estimates, -22.3 ps on global-route estimates and -22.0 ps extracted; at
# the worst extracted endpoint the three read +9.9, -15.8 and -22.0 ps. The
# 10 ps margin covers the 6 ps that extraction took from global route there.
export SETUP_SLACK_MARGIN = 10
# The flow's own repair takes the place of ORFS's, with a bound on hold
# buffers (grt_repair.tcl)
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(ZCLP_ROOT)/flow/grt_repair.tcl
export SKIP_LAST_GASP     = 1
export OR_SEED            = 1
export GDS_ALLOW_EMPTY    = fake(ram|regfile).*
export RECOVER_POWER      = 0

# ---------------------------------------------------------------- final
export PRE_FINAL_REPORT_TCL = $(ZCLP_ROOT)/flow/final_pre.tcl

