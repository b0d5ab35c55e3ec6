// ============================================================================
// lint.vlt  Verilator waivers for the control unit lint
// ============================================================================
`verilator_config
// Package constants used by other units
lint_off -rule UNUSEDPARAM -file "*zclp_pkg.sv"
// Bench helpers named after the module they replace
lint_off -rule DECLFILENAME -file "*fma_timing_stub.sv"
lint_off -rule DECLFILENAME -file "*zclp_fp_fma_standin.sv"
// The FMA is linted by its own unit
lint_off -file "*rtl/zclp_fp_fma.sv"
