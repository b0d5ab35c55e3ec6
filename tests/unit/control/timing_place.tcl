# ============================================================================
# timing_place.tcl  Placed timing estimate of one control unit
# ============================================================================

set top      $::env(UNIT_TOP)
set out_dir  $::env(UNIT_OUT)
set platform $::env(FLOW_HOME)/platforms/asap7

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
foreach lib [glob $::env(UNIT_LIB_DIR)/*.lib] {
  read_liberty $lib
}
read_verilog $out_dir/$top.netlist.v
link_design $top
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}

# Core clock with the sign-off uncertainty and a 5% late derate
create_clock -name clk -period 1176 [get_ports clk]
set_clock_uncertainty 35 [get_clocks clk]
set_timing_derate -late 1.05

# West pins arrive 470 ps and east pins 530 ps into the cycle. Ports between
# units are timed from and to the unit boundary.
foreach port [all_inputs] {
  set name [get_name $port]
  if {$name eq "clk"} {
    continue
  } elseif {[string match vtx_* $name] || [string match prim_* $name]} {
    set_input_delay 470 -clock clk $port
  } elseif {[string match tri_* $name]} {
    set_input_delay 530 -clock clk $port
  } else {
    set_input_delay 0 -clock clk $port
  }
}
set_output_delay 0 -clock clk [all_outputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L [all_inputs]
set_load 3.898 [all_outputs]

# Small floorplan and global placement for wire estimates
initialize_floorplan -utilization 40 -aspect_ratio 1 -core_space 1 -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
place_pins -hor_layers M4 -ver_layers M5 -random
global_placement -density 0.6 -skip_io
source $platform/setRC.tcl
estimate_parasitics -placement

# Buffer trees and sizing, as the flow does before clock tree synthesis
buffer_ports
repair_design -buffer_gain 4.0
repair_timing -setup
estimate_parasitics -placement

# Reports
report_checks -path_delay max -group_path_count 4 -format full -fields {net fanout} -digits 0 > $out_dir/$top.paths.txt
report_checks -path_delay max -from [all_registers -clock_pins] -to [all_registers -data_pins] \
  -group_path_count 4 -format full -digits 0 > $out_dir/$top.reg2reg.txt
set pin_paths [get_ports -quiet {vtx_valid prim_valid tri_ready tri_done}]
if {[llength $pin_paths]} {
  report_checks -path_delay max -from $pin_paths -format full -digits 0 > $out_dir/$top.pins.txt
}
report_worst_slack -max -digits 0
