# ============================================================================
# zermatt_clp_shift.sdc  Scan-shift constraints of Zermatt-CLP
# ============================================================================
# Times in ps, capacitances in fF.

# ============================================================================
# Clocks
# ============================================================================

# Both clock ports carry the same 100 MHz test clock. Each port gets a clock
# of its own with that waveform, timed with the other, so that the register
# port counts from the mean arrival at the cfg_clk registers.
create_clock -name test_clk     -period 10000 [get_ports clk]
create_clock -name test_cfg_clk -period 10000 [get_ports cfg_clk]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# Every scan flop takes SI and every clock gate is open
set_case_analysis 1 [get_ports scan_en]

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
# Scan ports, from the mean clock arrival at the registers
# ============================================================================

source /opt/signoff/sdc.tcl
set test_edge [at_mean_arrival test_clk]
set cfg_edge  [at_mean_arrival test_cfg_clk]

set_input_delay  {*}$test_edge -min 0    [get_ports scan_in*]
set_input_delay  {*}$test_edge -max 2000 [get_ports scan_in*]
set_output_delay {*}$test_edge -min 0    [get_ports scan_out*]
set_output_delay {*}$test_edge -max 2000 [get_ports scan_out*]

# ============================================================================
# Functional ports
# ============================================================================

# The functional ports keep their functional budgets, now on the test clock,
# so that every endpoint of this mode is timed.
set west_in  [get_ports -filter "direction == input"  {vtx_* prim_*}]
set west_out [get_ports -filter "direction == output" {vtx_* prim_*}]
set east_in  [get_ports -filter "direction == input"  {tri_* rd_*}]
set east_out [get_ports -filter "direction == output" {tri_* rd_*}]
set reg_in   [get_ports -filter "direction == input"  reg_*]
set reg_out  [get_ports -filter "direction == output" reg_*]

set_input_delay  {*}$test_edge -min 0    [concat $west_in $east_in]
set_output_delay {*}$test_edge -min 0    [concat $west_out $east_out]
set_input_delay  {*}$test_edge -max 470  $west_in
set_output_delay {*}$test_edge -max 470  $west_out
set_input_delay  {*}$test_edge -max 530  $east_in
set_output_delay {*}$test_edge -max 530  $east_out

set_input_delay  {*}$cfg_edge  -min 0    $reg_in
set_output_delay {*}$cfg_edge  -min 0    $reg_out
set_input_delay  {*}$cfg_edge  -max 2500 $reg_in
set_output_delay {*}$cfg_edge  -max 2500 $reg_out

# ============================================================================
# Asynchronous resets
# ============================================================================

# The resets get a zero input delay only as the start of the bounds below,
# which replace the clocked checks.
set_input_delay -clock test_clk     0 [get_ports rst_n]
set_input_delay -clock test_cfg_clk 0 [get_ports cfg_rst_n]

# rst_n is asynchronous and reaches only the first stage of its synchronizer.
set_max_delay 1176 -ignore_clock_latency -from [get_ports rst_n] -to [get_pins u_rst_sync.stage_meta*/D]
# The synchronizer absorbs any arrival time, so rst_n has no hold check.
set_false_path -hold -from [get_ports rst_n]

# cfg_rst_n is asynchronous and reaches only the first stages of its two
# synchronizers, its own on cfg_clk and the core's on clk.
set_max_delay 1176 -ignore_clock_latency -from [get_ports cfg_rst_n] \
  -to [get_pins {u_cfg_rst_sync.stage_meta*/D u_regs.u_bridge.u_cfg_reset_sync.sync_meta*/D}]
# The synchronizer absorbs any arrival time, so cfg_rst_n has no hold check.
set_false_path -hold -from [get_ports cfg_rst_n]

# ============================================================================
# Register bridge crossings
# ============================================================================

# The shadow, snapshot and synchronizer flops take the other clock's words
# only in the functional mode. Here scan_en is 1, so every scan flop
# (SDFHx1, next state SE ? SI : D) captures SI and never D. The cell's
# Liberty still keeps one hold check on D without a condition, which the two
# trees' insertion difference fails. These paths keep the functional bound
# and lose that hold check.
set level_sync    [get_pins u_regs.u_bridge.u_*_sync.sync_meta*/D]
set transfer_word [get_cells u_regs.u_bridge.transfer_*]
set snapshot_word [get_cells u_regs.snapshot_*]

# Handshake levels keep the functional bound of one core period
set_max_delay 1176 -ignore_clock_latency -to $level_sync
# D is not selected in this mode, so hold does not apply
set_false_path -hold -to $level_sync

# The transfer word keeps the functional bound of one core period
set_max_delay 1176 -ignore_clock_latency -from $transfer_word -to [get_clocks test_clk]
# D is not selected in this mode, so hold does not apply
set_false_path -hold -from $transfer_word -to [get_clocks test_clk]

# The snapshot keeps the functional bound of one core period
set_max_delay 1176 -ignore_clock_latency -from $snapshot_word -to [get_clocks test_cfg_clk]
# D is not selected in this mode, so hold does not apply
set_false_path -hold -from $snapshot_word -to [get_clocks test_cfg_clk]
