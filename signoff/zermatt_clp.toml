# ============================================================================
# zermatt_clp.toml  Sign-off configuration of the Zermatt-CLP block
# ============================================================================

include = "signoff/zermatt_clp.limits.toml"
design  = "design.json"
patience = 4

# ---------------------------------------------------------------- files
[files]
synth = "build/flow/results/asap7/zermatt_clp/base/1_synth.v"
odb   = "build/flow/results/asap7/zermatt_clp/base/6_final.odb"
gds   = "build/flow/results/asap7/zermatt_clp/base/6_final.gds"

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

# ---------------------------------------------------------------- scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are inserted after synthesis; scan_en only opens the clock gates in the RTL"
