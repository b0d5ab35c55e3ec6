# ============================================================================
# fastroute.tcl  Global routing layers of Zermatt-CLP
# ============================================================================
# Signals route on M2 to M7. Clock nets start at M4, so that the trunk runs
# on the upper signal layers that the tree's wire estimate (M5) assumes.
# Every layer keeps a quarter of its tracks free for the detailed router.

set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  $::env(ROUTING_LAYER_ADJUSTMENT)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
