# ============================================================================
# synth.tcl  Yosys synthesis of Zermatt-CLP to ASAP7
# ============================================================================

source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# Register arrays become words before generic synthesis. Left to it, arrays
# whose words are all written at constant addresses were widened into one
# word and mapped to flops named by a flat bit index (attr_wdata_q[0][1000]),
# which the RTL comparison cannot pair with attr_wdata_q[4][232].
yosys proc
memory_collect
memory_map
opt_clean

# Coarse and fine generic synthesis, flat
# State machines keep their encoding and register names, which the RTL
# comparison pairs by name
set synth_args [concat $::env(SYNTH_ARGS) -nofsm \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
synth -flatten -run :fine {*}$synth_args
synth -top $::env(DESIGN_NAME) -run fine: {*}$synth_args

chformal -remove
delete t:\$print
opt -purge

# Registers keep their RTL names
splitnets
yosys rename -wire -suffix _reg t:*DFF*

# Load enables become clock gates, except in the clip engines and the
# interpolator. Those sit behind their branch gates, and a second level of
# gates there stacks a second tree under each branch, which sets the
# insertion delay of the whole clock tree. The further engines exist only
# above L = 2.
dffunmap -ce-only $::env(DESIGN_NAME)/u_clip_engine.*_reg $::env(DESIGN_NAME)/u_interp.*_reg \
  $::env(DESIGN_NAME)/g_clip_more.*_reg
clockgate -pos $::env(ZCLP_CLOCK_GATE) ENA:CLK:GCLK -tie_lo SE \
  -min_net_size $::env(ZCLP_CLOCK_GATE_MIN)

# Flip-flops, LVT only
set synth_dont_use $lib_dont_use_args
foreach pattern $::env(ZCLP_SYNTH_DONT_USE) {
  lappend synth_dont_use -dont_use $pattern
}
dfflibmap -liberty [lindex $::env(WC_NLDM_DFF_LIB_FILE) 0] {*}$synth_dont_use
opt
setundef -zero

# Combinational mapping, for delay
set abc_map_args [list -script $abc_script {*}$lib_args {*}$synth_dont_use \
  -constr $::env(OBJECTS_DIR)/abc.constr -D $::env(ABC_CLOCK_PERIOD_IN_PS)]
abc {*}$abc_map_args

splitnets
opt_clean -purge
# One tie cell for each constant pin, so that no tie net spans the die
hilomap \
  -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
  -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# Reports
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped

write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
exec cp $::env(RESULTS_DIR)/1_2_yosys.v $::env(RESULTS_DIR)/1_synth.v
exec cp $::env(SDC_FILE) $::env(RESULTS_DIR)/1_synth.sdc
