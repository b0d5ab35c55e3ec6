# ============================================================================
# repair_fp.tcl  Stage timing of one FP unit after gate sizing
# ============================================================================

set top      $::env(FP_TOP)
set out_dir  $::env(FP_OUT)
set lib_dir  $::env(FP_LIB_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
foreach lib [lsort [glob $lib_dir/*.lib]] {
  read_liberty $lib
}
read_verilog $out_dir/$top.netlist.v
link_design $top

create_clock -name clk -period 1176 [get_ports clk]
set_clock_uncertainty 35 [get_clocks clk]
set operand_ports [delete_from_list [all_inputs] [get_ports clk]]
set_input_delay 75 -clock clk $operand_ports
set_output_delay 0 -clock clk [all_outputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L $operand_ports
set_load 3.898 [all_outputs]

# Sizing and buffering toward an 800 ps arrival, without wires, as the
# repair steps of the placement stages do
source $platform/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}
repair_design
repair_timing -setup -setup_margin 330 -skip_pin_swap -sequence "unbuffer,sizeup,buffer,clone,split"

source [file join [file dirname [info script]] stage_report.tcl]
report_design_area
