# ============================================================================
# config.mk  ORFS design configuration of Zermatt-CLP
# ============================================================================
# ZCLP_ROOT, ZCLP_RTL and ZCLP_SDC come from flow.mk.

export DESIGN_NAME        = zermatt_clp
export DESIGN_NICKNAME    = zermatt_clp
export PLATFORM           = asap7

# ---------------------------------------------------------------- sources
export VERILOG_FILES      = $(ZCLP_RTL)
export SDC_FILE           = $(ZCLP_SDC)
export SYNTH_HDL_FRONTEND = slang

# ---------------------------------------------------------------- macros
ZCLP_MACROS               = fakeram7_256x34 fakeram_256x128 fakeram7_64x256 fakeregfile_64x64
export ADDITIONAL_LEFS    = $(foreach m,$(ZCLP_MACROS),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS    = $(foreach m,$(ZCLP_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)

# ---------------------------------------------------------------- synthesis
export CORNER             = WC
export ASAP7_USE_VT       = LVT SLVT
export SYNTH_SCRIPT       = $(ZCLP_ROOT)/flow/synth.tcl
export SYNTH_HIERARCHICAL = 0
# Generic synthesis skips ABC, and the final mapping uses the ORFS area
# script, which maps for delay. The speed script left three times the TNS
# after placement and repair.
export SYNTH_ARGS         = -noabc
export ABC_AREA           = 1
export ADDER_MAP_FILE     =
export ABC_CLOCK_PERIOD_IN_PS = 1176

# Synthesis maps to LVT only; SLVT stays loaded for repair to swap in.
export ZCLP_SYNTH_DONT_USE = *_ASAP7_75t_SL
export ZCLP_CLOCK_GATE     = ICGx1_ASAP7_75t_L
export ZCLP_CLOCK_GATE_MIN = 4

# ---------------------------------------------------------------- floorplan
export ZCLP_CORE_UTIL     = 0.52
# Frozen at RTL freeze: the square core that 52% gave then, with 2.16 um
# margins a die of 274.32 um (75,251.5 um2)
export ZCLP_CORE_SIDE     = 270.00
export ZCLP_ASPECT        = 1.00
export ZCLP_CORE_MARGIN   = 2.16
export MIN_ROUTING_LAYER  = M2
export MAX_ROUTING_LAYER  = M7
export MIN_CLK_ROUTING_LAYER = M4
export ROUTING_LAYER_ADJUSTMENT = 0.25
export ZCLP_SUPPLY_LAYER  = M9

# ---------------------------------------------------------------- placement
export PLACE_DENSITY      = 0.62
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 0
export GPL_TIMING_DRIVEN  = 1
export GPL_ROUTABILITY_DRIVEN = 1
export SKIP_REPORT_METRICS = 1
export SLEW_MARGIN        = 20
export CAP_MARGIN         = 20
