# ============================================================================
# zermatt_clp.toml  Sign-off configuration of the Zermatt-CLP block
# ============================================================================

include = "signoff/zermatt_clp.limits.toml"
design  = "design.json"
patience = 4

# The stage whose database and GDS are judged; -D stage=4_cts judges an
# earlier database while the flow runs.
[vars]
stage = "6_final"

# ---------------------------------------------------------------- files
[files]
synth = "build/flow/results/asap7/zermatt_clp/base/1_synth.v"
odb   = "build/flow/results/asap7/zermatt_clp/base/$stage.odb"
gds   = "build/flow/results/asap7/zermatt_clp/base/$stage.gds"

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["constraints/zermatt_clp_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/zermatt_clp_shift.sdc"]

# ---------------------------------------------------------------- macros
# The kit's fakeram models OR each write into the old word, and two of the
# four macros ship no usable model, so all four use the project's models.
[[macro]]
name  = "fakeram7_256x34"
model = ["sim/models/fakeram7_256x34.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["sim/models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["sim/models/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["sim/models/fakeregfile_64x64.sv"]

# ---------------------------------------------------------------- bench runs
# design.json holds the bench's first twelve runs, the most it may list.
# The runs after idle phases, with the held-store reads, are the same bench
# listed again, and count for coverage and mutants (not at a release).
[[extra_bench]]
top       = "zermatt_clp_tb"
files     = ["tb/zermatt_clp_tb.sv"]
timescale = "1ns/1ps"
plusargs  = ["+test=wake_vertex +seed=12",
             "+test=wake_triangle +seed=13",
             "+test=wake_read +seed=14",
             "+test=wake_reg +seed=15",
             "+test=ring_readback +seed=16",
             "+test=late_triangle +seed=17",
             "+test=credits_gated +seed=18",
             "+test=gate_churn +seed=19",
             "+test=read_pressure +seed=20",
             "+test=signed_zero +seed=21"]

# Power-up from random state in both release orders, the slot counters, and
# the clip-vertex rate at the built lane count. The power-up runs ask for
# Verilator's random initial values themselves.
[[extra_bench]]
top       = "zermatt_clp_tb"
files     = ["tb/zermatt_clp_tb.sv"]
timescale = "1ns/1ps"
plusargs  = ["+test=power_up +order=core_first +seed=23 +verilator+rand+reset+2 +verilator+seed+23",
             "+test=power_up +order=cfg_first +seed=24 +verilator+rand+reset+2 +verilator+seed+24",
             "+test=power_up +order=core_first +seed=25 +verilator+rand+reset+2 +verilator+seed+25",
             "+test=power_up +order=cfg_first +seed=26 +verilator+rand+reset+2 +verilator+seed+26",
             "+test=power_up +order=core_first +seed=27 +verilator+rand+reset+2 +verilator+seed+27",
             "+test=power_up +order=cfg_first +seed=28 +verilator+rand+reset+2 +verilator+seed+28",
             "+test=slot_wait +seed=29",
             "+test=slot_hold +seed=30",
             "+test=clip_rate +kind=one_plane +seed=31",
             "+test=clip_rate +kind=two_planes +seed=32",
             "+test=clip_rate +kind=four_planes +seed=33"]

# ---------------------------------------------------------------- scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are inserted after synthesis; scan_en only opens the clock gates in the RTL"

# ---------------------------------------------------------------- constant registers
# Synthesis removes the register bits that hold one value once loaded: the
# clip engine's constant -1.0 operand (fma_b_b), the exponent sign bit that
# it fixes in that FMA's first two stages, one product bit of that FMA and of
# the weight FMA, and one recurrence bit of each divider stage. The rest of
# those registers stays and is compared, but its next state reads the
# removed bits, so what they feed rests on the random runs.
[[retimed]]
registers = ["u_clip_engine.u_stream.fma_b_b",
             "u_clip_engine.u_stream.u_fma_b.s1_exp[9]", "u_clip_engine.u_stream.u_fma_b.s2_exp[9]",
             "u_clip_engine.u_stream.u_fma_b.s1_product[26]", "u_interp.u_weight.u_fma.s1_product[26]",
             "u_clip_engine.u_stream.u_div.loop_state[0][28]", "u_clip_engine.u_stream.u_div.loop_state[1][31]",
             "u_clip_engine.u_stream.u_div.loop_state[2][34]", "u_clip_engine.u_stream.u_div.loop_state[3][37]",
             "u_clip_engine.u_stream.u_div.loop_state[4][40]", "u_clip_engine.u_stream.u_div.loop_state[5][43]",
             "u_clip_engine.u_stream.u_div.loop_state[6][45]", "u_clip_engine.u_stream.u_div.loop_state[7][47]",
             "u_clip_engine.u_stream.u_div.loop_state[8][49]", "u_clip_engine.u_stream.u_div.loop_state[9][51]"]
reason = "bits that hold one value after their first load, which synthesis removes as constants; they have no partner in the netlist"

# ---------------------------------------------------------------- scan lockups
[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "DLLx1 lockup latches where a scan chain passes between the cfg_clk and clk flops"

# ---------------------------------------------------------------- crossings
# Register names are the synthesized netlist's.
[[crossing]]
scheme = "reset"
from   = ["rst_n", "cfg_rst_n"]
modes  = ["func"]
reason = "each reset input enters its own three-flop synchronizer; cfg_rst_n also enters a two-flop synchronizer on clk that holds the core's copy request while the configuration side is in reset"

[[crossing]]
scheme = "reset"
from   = ["u_rst_sync.stage_last_reg"]
reason = "the configuration side learns of a core reset through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.u_bridge.copy_ack_reg", "u_regs.u_bridge.copy_req_reg", "u_regs.u_bridge.stat_ack_reg",
          "u_regs.u_bridge.stat_req_reg", "u_regs.u_bridge.u_update_sync.d_reg"]
reason = "handshake levels of the register bridge, each into a two-flop synchronizer; the update level keeps the name of the synchronizer input that it drives"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.u_bridge.transfer_*"]
reason = "the transfer word is held stable under the copy handshake while the core loads its shadow"

[[crossing]]
scheme = "other"
from   = ["u_regs.snapshot_*"]
reason = "the status snapshot is loaded once per read request and held until the configuration side has taken it; the read data register takes it only while the synchronized acknowledge is up, which the register and reset runs of the bench check"

# ---------------------------------------------------------------- scan ports in func
# The specification gives the scan ports no budget in the functional mode,
# where scan_en is 0; the SDC bounds them at half the core period.
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 0.588]
output_ns = [0.0, 0.588]

# ---------------------------------------------------------------- shift-mode ports
# The specification's budgets are for the functional mode. In scan shift the
# same edges keep them against the 100 MHz test clock, and the scan ports get
# a fifth of its period.
[[timing.port]]
name      = ["vtx_*", "prim_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name      = ["tri_*", "rd_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.530]
output_ns = [0.0, 0.530]

[[timing.port]]
name      = "reg_*"
modes     = ["shift"]
input_ns  = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]

# ---------------------------------------------------------------- power
# The SRAM models carry no power, so each macro gets the specification's
# estimate for the drop analysis.
[power]
mode = "func"
macro_mw.fakeram_256x128   = 2.0
macro_mw.fakeram7_64x256   = 2.0
macro_mw.fakeram7_256x34   = 0.8
macro_mw.fakeregfile_64x64 = 0.8

# ---------------------------------------------------------------- hand-off views
# 'make views' writes the abstract and the timing models from the routed
# database, and 'make signoff' runs it before sign-off, so that each run
# compares the committed views with fresh ones.
[[rebuilt]]
committed = "views/zermatt_clp.lef"
built     = "build/flow/views/zermatt_clp.lef"

[[rebuilt]]
committed = "views/zermatt_clp_*.lib"
built     = "build/flow/views/zermatt_clp_*.lib"

# ---------------------------------------------------------------- faults
# Each is planted in a copy of the project and must fail the project's own
# check, which passes on the copy without it. An output flop whose next state
# comes from reset logic alone (vtx_ready, prim_ready without their reset)
# settles during reset and is no fault to the four-state check, so the
# register port's acknowledge loses its reset together with its state.
[[fault]]
name    = "scan_flops_swapped"
build   = "openroad -exit -no_init -threads 1 tests/faults/swap_scan_flops.tcl"
command = "make scan-sim SCAN_SIM_THREADS=2"
says    = "order differs from the chain list"
needs   = ["build/flow/results/asap7/zermatt_clp/base/6_final.odb",
           "build/flow/reports/asap7/zermatt_clp/base/scan_chains.txt"]

[[fault]]
name    = "pin_on_wrong_edge"
build   = "ZCLP_FAULT_IN=build/flow/results/asap7/zermatt_clp/base/3_place.odb ZCLP_FAULT_OUT=build/flow/results/asap7/zermatt_clp/base/3_place.moved.odb openroad -exit -no_init -threads 1 scripts/flow_pin_fault.tcl && mv build/flow/results/asap7/zermatt_clp/base/3_place.moved.odb build/flow/results/asap7/zermatt_clp/base/3_place.odb"
command = "make check-floorplan FLOW_THREADS=1 FLOW_CHECK_ODB='$(PLACED_ODB)'"
says    = "pin rd_data[0] is on the west edge, planned east"
needs   = ["build/flow/results/asap7/zermatt_clp/base/3_place.odb"]

[[fault]]
name    = "reg_ack_without_reset"
patch   = "tests/faults/reg_ack_no_reset.patch"
build   = "make synth FLOW_THREADS=4"
command = "make reset-xcheck RESET_XCHECK_DB='$(FLOW_RESULTS)/1_synth.v'"
says    = "reg_ack is x"
needs   = ["build/flow/results/asap7/zermatt_clp/base/1_synth.v"]

# The read port's clock gate opening one cycle after a read request arrives
# must fail the bench's runs after idle (wake_read among them).
[[fault]]
name    = "read_gate_opens_late"
patch   = "tests/faults/read_gate_late.patch"
command = "tb/run_bench.sh"
says    = "FAIL  wake_read"
