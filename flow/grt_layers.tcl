# ============================================================================
# grt_layers.tcl  Layer adjustments of Zermatt-CLP's global routing
# ============================================================================
# Sourced before global routing (PRE_GLOBAL_ROUTE_TCL), after the routing
# layers of fastroute.tcl, which placement reads too.
#
# In the full pass of commit 4fcf5cd the global route used 34.8% of M2 and
# 38.6% of M3 but under 23% of M4 to M7, and the detailed router's first
# iteration left 41,374 violations, of which 26,935 on M2 and 10,042 on M3:
# end-of-line keep-outs, short and spacing misses among the pin stubs. The
# global router here keeps more of M2 and M3 free, so that their tracks serve
# the pin stubs and the long wires go up. Placement keeps the flat quarter,
# since a placer that reads larger adjustments inflates the cells.

source $::env(ZCLP_ROOT)/flow/fastroute.tcl
set_global_routing_layer_adjustment M2 0.60
set_global_routing_layer_adjustment M3 0.45
