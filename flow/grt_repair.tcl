# ============================================================================
# grt_repair.tcl  Timing repair of Zermatt-CLP on global-route parasitics
# ============================================================================
# Sourced after global routing (POST_GLOBAL_ROUTE_TCL) in place of ORFS's own
# repair, whose hold repair has no buffer bound: on the gated pass it added
# hold buffers for 700 iterations with no gain at -7.6 ps.

set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -global_routing
puts "grt_repair: before repair"
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_checks -path_delay max -format full_clock_expanded -group_path_count 3 -digits 1
report_checks -path_delay min -format full_clock_expanded -group_path_count 3 -digits 1

global_route -start_incremental
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_last_gasp
# Setup misses can remain here, so hold moves may not take more from them
if {[catch {repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent 2} message]} {
  puts "grt_repair: hold repair stopped: $message"
}
# Long-wire buffers can start inside a macro channel's blockage: two of them
# could not be legalized within the default reach (DPL-0036, gated pass)
detailed_placement -max_displacement {1000 300}
global_route -end_incremental
estimate_parasitics -global_routing

puts "grt_repair: after repair"
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
write_guides $::env(RESULTS_DIR)/route.guide
