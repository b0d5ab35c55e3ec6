# ============================================================================
# sta_clip.tcl  Placed register-to-register timing of the clip engine
# ============================================================================

set_thread_count 4
set out_dir  $::env(CLIP_OUT)
set platform /opt/orfs/flow/platforms/asap7

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/fakeregfile_64x64.lef
foreach lib [glob $out_dir/lib/*.lib] {
  read_liberty $lib
}
read_verilog $out_dir/zclp_clip_engine.netlist.v
link_design zclp_clip_engine

# ---------------------------------------------------------------- clock
# Core clock with the specification's uncertainty and derate
create_clock -name clk -period 1176 [get_ports clk]
set_clock_uncertainty 35 [get_clocks clk]
set_timing_derate -late 1.05
set_input_delay 0 -clock clk [delete_from_list [all_inputs] [get_ports clk]]
set_output_delay 0 -clock clk [all_outputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L [delete_from_list [all_inputs] [get_ports clk]]
set_load 3.898 [all_outputs]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}
source $platform/setRC.tcl

# ---------------------------------------------------------------- placement
# A rough global placement gives wire loads, so that repair can buffer the
# wide enables and size the gates
initialize_floorplan -utilization 35 -aspect_ratio 1 -core_space 2 -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
place_pins -hor_layers M4 -ver_layers M5
global_placement -density 0.6 -skip_io
estimate_parasitics -placement
repair_design
repair_timing -setup

# ---------------------------------------------------------------- reports
report_checks -path_delay max -group_path_count 20 -format end -from [all_registers] -to [all_registers]
report_checks -path_delay max -from [all_registers] -to [all_registers] -fields {fanout}
report_checks -path_delay max -to [get_pins u_poly_*/*_in*]
report_wns
report_tns
