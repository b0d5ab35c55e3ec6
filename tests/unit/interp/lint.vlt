`verilator_config
// ============================================================================
// lint.vlt  Lint waivers for files outside the interpolator
// ============================================================================

// The shared package holds constants for every unit
lint_off -rule UNUSEDPARAM -file "*zclp_pkg.sv"

// The FMA is linted with its own unit
lint_off -file "*fp_fma_standin.sv"
lint_off -file "*zclp_fp_fma.sv"
