# ============================================================================
# timing.tcl  Yosys mapping of one control unit to ASAP7 LVT SS
# ============================================================================

yosys -import

set top      $::env(UNIT_TOP)
set sources  $::env(UNIT_SOURCES)
set out_dir  $::env(UNIT_OUT)
set lib_dir  $::env(UNIT_LIB_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7

set liberty_args {}
foreach lib [glob $lib_dir/*.lib] {
  lappend liberty_args -liberty $lib
}
set dont_use_args {-dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7* -dont_use SDF* -dont_use ICG*}

read_slang --top $top {*}$sources
hierarchy -check -top $top
chformal -remove
synth -flatten -top $top -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
renames -wire
opt -purge
extract_fa
techmap -map $platform/yoSys/cells_adders_L.v
techmap
opt -fast -purge
dfflibmap -liberty $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib {*}$dont_use_args
opt
set constr [open $out_dir/abc.constr w]
puts $constr "set_driving_cell BUFx2_ASAP7_75t_L"
puts $constr "set_load 3.898"
close $constr
# The &nf mapper and the buffering commands of the installed ABC crash on
# these libraries, so ABC only maps for delay and OpenROAD repairs the rest
abc -script "+strash;dch;map,-D,1176" {*}$liberty_args {*}$dont_use_args -constr $out_dir/abc.constr
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
tee -o $out_dir/$top.stat.txt stat {*}$liberty_args
write_verilog -noattr -noexpr $out_dir/$top.netlist.v
