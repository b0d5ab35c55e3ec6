# ============================================================================
# zermatt_clp_func.sdc  Functional-mode constraints of Zermatt-CLP
# ============================================================================
# Times in ps, capacitances in fF.

# ============================================================================
# Clocks
# ============================================================================

create_clock -name clk     -period 1176 [get_ports clk]
create_clock -name cfg_clk -period 5000 [get_ports cfg_clk]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# Scan shift is off in the functional mode
set_case_analysis 0 [get_ports scan_en]

# ============================================================================
# Derates
# ============================================================================

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The SRAM views are typical only, so they carry twice the derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram* */fakeregfile*}]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells {*/fakeram* */fakeregfile*}]

# ============================================================================
# Port environment
# ============================================================================

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# ============================================================================
# Port budgets, from the mean clock arrival at the registers
# ============================================================================

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set cfg_edge  [at_mean_arrival cfg_clk]

# West edge, primitive assembly
set west_in  [get_ports -filter "direction == input"  {vtx_* prim_*}]
set west_out [get_ports -filter "direction == output" {vtx_* prim_*}]
set_input_delay  {*}$core_edge -min 0   $west_in
set_input_delay  {*}$core_edge -max 470 $west_in
set_output_delay {*}$core_edge -min 0   $west_out
set_output_delay {*}$core_edge -max 470 $west_out

# East edge, triangle setup
set east_in  [get_ports -filter "direction == input"  {tri_* rd_*}]
set east_out [get_ports -filter "direction == output" {tri_* rd_*}]
set_input_delay  {*}$core_edge -min 0   $east_in
set_input_delay  {*}$core_edge -max 530 $east_in
set_output_delay {*}$core_edge -min 0   $east_out
set_output_delay {*}$core_edge -max 530 $east_out

# South edge, register port
set reg_in  [get_ports -filter "direction == input"  reg_*]
set reg_out [get_ports -filter "direction == output" reg_*]
set_input_delay  {*}$cfg_edge -min 0    $reg_in
set_input_delay  {*}$cfg_edge -max 2500 $reg_in
set_output_delay {*}$cfg_edge -min 0    $reg_out
set_output_delay {*}$cfg_edge -max 2500 $reg_out

# South edge, scan data, which only needs a bound in this mode
set_input_delay  {*}$core_edge -min 0   [get_ports scan_in*]
set_input_delay  {*}$core_edge -max 588 [get_ports scan_in*]
set_output_delay {*}$core_edge -min 0   [get_ports scan_out*]
set_output_delay {*}$core_edge -max 588 [get_ports scan_out*]

# ============================================================================
# Asynchronous resets
# ============================================================================

# The resets get a zero input delay on their synchronizer's clock only as the
# start of the bounds below, which replace the clocked checks.
set_input_delay -clock clk     0 [get_ports rst_n]
set_input_delay -clock cfg_clk 0 [get_ports cfg_rst_n]

# rst_n is asynchronous and reaches only the first stage of its synchronizer.
# It is bounded to one core period instead of being timed against clk.
set_max_delay 1176 -ignore_clock_latency -from [get_ports rst_n] -to [get_pins u_rst_sync.stage_meta*/D]
# The synchronizer absorbs any arrival time, so rst_n has no hold check.
set_false_path -hold -from [get_ports rst_n]

# cfg_rst_n is asynchronous and reaches the first stage of its synchronizer
# and, on clk, that of the register bridge's reset synchronizer, which the
# level-synchronizer bound below covers.
set_max_delay 1176 -ignore_clock_latency -from [get_ports cfg_rst_n] -to [get_pins u_cfg_rst_sync.stage_meta*/D]
# The synchronizer absorbs any arrival time, so cfg_rst_n has no hold check.
set_false_path -hold -from [get_ports cfg_rst_n]

# ============================================================================
# Register bridge crossings
# ============================================================================

set level_sync    [get_pins u_regs.u_bridge.u_*_sync.sync_meta*/D]
set transfer_word [get_cells u_regs.u_bridge.transfer_*]
set snapshot_word [get_cells u_regs.snapshot_*]

# Handshake and reset levels enter two-flop synchronizers from the other
# clock. Each is bounded to one core period so that it settles in the first
# stage within a cycle of either clock.
set_max_delay 1176 -ignore_clock_latency -to $level_sync
# The synchronizers make the arrival time, and so hold, irrelevant.
set_false_path -hold -to $level_sync

# GUARD and PLANE_EN cross as a transfer word that only a capture changes,
# and the core loads its shadow while the acknowledge holds the word stable.
set_max_delay 1176 -ignore_clock_latency -from $transfer_word -to [get_clocks clk]
# The handshake holds the word for several cycles of both clocks.
set_false_path -hold -from $transfer_word -to [get_clocks clk]

# Counters and status cross as a snapshot that the core loads once per read
# request and holds until the configuration side has taken it.
set_max_delay 1176 -ignore_clock_latency -from $snapshot_word -to [get_clocks cfg_clk]
# The handshake holds the snapshot for several cycles of both clocks.
set_false_path -hold -from $snapshot_word -to [get_clocks cfg_clk]

# ============================================================================
# Scan chain crossings
# ============================================================================

# The chain that holds the cfg_clk flops enters and leaves them through a
# lockup latch on the launching clock. scan_en is 0 in this mode, so the
# scan inputs are not selected, and the paths from the two latches get the
# crossings' bound. They exist from scan stitching on.
set scan_lockups [get_cells -quiet scan_lockup_*]
if {[llength $scan_lockups]} {
  set_max_delay 1176 -ignore_clock_latency -from $scan_lockups
  # Not selected in this mode, so hold does not apply.
  set_false_path -hold -from $scan_lockups
}
