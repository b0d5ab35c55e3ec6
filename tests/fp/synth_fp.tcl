# ============================================================================
# synth_fp.tcl  Yosys mapping of one FP unit as in the block flow
# ============================================================================

yosys -import

# The merged SCL cache in the temp folder has been seen to drop the INVBUF
# cells, which crashes the ABC mapper, so the liberty files are read directly.
libcache -scl -disable

set top      $::env(FP_TOP)
set sources  $::env(FP_SOURCES)
set out_dir  $::env(FP_OUT)
set lib_dir  $::env(FP_LIB_DIR)

set liberty_args {}
foreach lib [lsort [glob $lib_dir/*.lib]] {
  lappend liberty_args -liberty $lib
}
set dont_use_args {-dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7* -dont_use SDF* -dont_use ICG*}

# Read and elaborate
read_slang --top $top {*}$sources
hierarchy -check -top $top

# Generic synthesis with the Kogge-Stone carry map, no ABC pass yet and no
# adder cell extraction, as in flow/synth.tcl
set synth_args [list -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
synth -flatten -run :fine {*}$synth_args
synth -top $top -run fine: {*}$synth_args
opt -purge

# Registers keep their RTL names
splitnets
yosys rename -wire -suffix _reg t:*DFF*

# Load enables become clock gates
clockgate -pos ICGx1_ASAP7_75t_L ENA:CLK:GCLK -tie_lo SE -min_net_size 4

# Flip-flops and combinational mapping with the ORFS speed script
dfflibmap -liberty $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib {*}$dont_use_args
opt
setundef -zero
set constr [open $out_dir/abc.constr w]
puts $constr "set_driving_cell BUFx2_ASAP7_75t_L"
puts $constr "set_load 3.898"
close $constr
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$liberty_args {*}$dont_use_args \
  -constr $out_dir/abc.constr -D 1176
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L

# Results
tee -o $out_dir/$top.stat.txt stat {*}$liberty_args
write_verilog -noattr -noexpr $out_dir/$top.netlist.v
