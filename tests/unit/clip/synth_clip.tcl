# ============================================================================
# synth_clip.tcl  Yosys mapping of the clip engine to ASAP7 LVT SS
# ============================================================================

yosys -import

set root    $::env(CLIP_ROOT)
set out_dir $::env(CLIP_OUT)
set lib_dir $out_dir/lib

set liberty_args {}
foreach name {AO OA SIMPLE INVBUF SEQ} {
  lappend liberty_args -liberty $lib_dir/asap7_${name}_LVT_SS.lib
}
set dont_use_args {-dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7* -dont_use SDF* -dont_use ICG*}

# Read and elaborate, the register file macro as a black box
read_liberty -lib $lib_dir/fakeregfile_64x64.lib
read_slang --top zclp_clip_engine \
  $root/rtl/zclp_pkg.sv \
  $root/tests/unit/clip/fp_fma_timing_stub.sv \
  $root/tests/unit/clip/fp_div_timing_stub.sv \
  $root/rtl/zclp_rf_64x64.sv \
  $root/rtl/zclp_clip_fetch.sv \
  $root/rtl/zclp_clip_stream.sv \
  $root/rtl/zclp_clip_output.sv \
  $root/rtl/zclp_clip_engine.sv
hierarchy -check -top zclp_clip_engine
chformal -remove

# Generic synthesis and mapping
synth -flatten -top zclp_clip_engine
dfflibmap -liberty $lib_dir/asap7_SEQ_LVT_SS.lib {*}$dont_use_args
abc -D 1176 {*}$liberty_args {*}$dont_use_args
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L

# Results
tee -o $out_dir/zclp_clip_engine.stat.txt stat {*}$liberty_args
write_verilog -noattr -noexpr $out_dir/zclp_clip_engine.netlist.v
