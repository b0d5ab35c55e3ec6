# ============================================================================
# sta_fp.tcl  Stage timing of one FP unit at ASAP7 SS
# ============================================================================

set top     $::env(FP_TOP)
set out_dir $::env(FP_OUT)
set lib_dir $::env(FP_LIB_DIR)

foreach lib [lsort [glob $lib_dir/*.lib]] {
  read_liberty $lib
}
read_verilog $out_dir/$top.netlist.v
link_design $top

# Clock and operand timing. The operands come straight from the caller's
# registers, so the input delay is a clock-to-Q.
create_clock -name clk -period 1176 [get_ports clk]
set_clock_uncertainty 35 [get_clocks clk]
set operand_ports [delete_from_list [all_inputs] [get_ports clk]]
set_input_delay 75 -clock clk $operand_ports
set_output_delay 0 -clock clk [all_outputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L $operand_ports
set_load 3.898 [all_outputs]

# Worst path of the unit
report_checks -path_delay max -format full -digits 1

source [file join [file dirname [info script]] stage_report.tcl]
report_wns
report_tns
