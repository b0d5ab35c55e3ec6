# ============================================================================
# flow.mk  Physical flow of Zermatt-CLP through placement
# ============================================================================

ZCLP_ROOT     := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME     ?= /opt/orfs/flow
FLOW_BUILD    ?= $(ZCLP_ROOT)/build/flow
FLOW_RTL      ?= $(sort $(wildcard $(ZCLP_ROOT)/rtl/*.sv))
FLOW_SDC      ?= $(ZCLP_ROOT)/constraints/zermatt_clp_func.sdc
FLOW_THREADS  := 8

FLOW_RESULTS  = $(FLOW_BUILD)/results/asap7/zermatt_clp/base
FLOW_REPORTS  = $(FLOW_BUILD)/reports/asap7/zermatt_clp/base
FLOW_LOGS     = $(FLOW_BUILD)/logs/asap7/zermatt_clp/base
PLACED_ODB    = $(FLOW_RESULTS)/3_place.odb

# The platform overwrites DONT_USE_CELLS, so it goes on the command line.
# DFFHQx4 has no scan twin.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

FLOW_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(ZCLP_ROOT)/flow/config.mk \
	WORK_HOME=$(FLOW_BUILD) \
	ZCLP_ROOT=$(ZCLP_ROOT) \
	ZCLP_RTL="$(FLOW_RTL)" \
	ZCLP_SDC=$(FLOW_SDC) \
	NUM_CORES=$(FLOW_THREADS) \
	DONT_USE_CELLS="$(FLOW_DONT_USE)" \
	OPENROAD_EXE=$(shell command -v openroad) \
	OPENSTA_EXE=$(shell command -v sta) \
	YOSYS_EXE=$(shell command -v yosys) \
	TMPDIR=/tmp

# Two runs in one build folder take turns stage by stage
FLOW_LOCK = flock $(FLOW_BUILD)/.flow.lock

# An own stage runs in the ORFS environment and must leave its result. Its
# run time goes to times.txt in the log folder.
define flow_stage
	@rm -f $(2)
	@mkdir -p $(FLOW_LOGS)
	@start=$$(date +%s); \
	$(FLOW_LOCK) $(FLOW_ORFS) run RUN_SCRIPT=$(ZCLP_ROOT)/$(1) RUN_LOG_NAME_STEM=$(basename $(notdir $(2))) \
		&& test -f $(2) \
		|| { echo "flow: $(1) failed, see $(FLOW_LOGS)/$(basename $(notdir $(2))).log"; exit 1; }; \
	echo "$(notdir $(2)) $$(( $$(date +%s) - start )) s" >> $(FLOW_LOGS)/times.txt
endef

.PHONY: synth floorplan place check-floorplan check-floorplan-fault flow-images flow-clean FORCE

# A stage depends on a stamp of its inputs' content, not on their dates: the
# stamp is rewritten only when the checksum changes, so a checkout laid anew
# over a kept build folder redoes only the stages whose inputs changed.
FLOW_STAMPS = $(FLOW_BUILD)/stamps
FLOW_COMMON = $(ZCLP_ROOT)/flow/config.mk $(ZCLP_ROOT)/scripts/flow_util.tcl

define content_stamp
$(FLOW_STAMPS)/$(1).md5: FORCE
	@mkdir -p $(FLOW_STAMPS)
	@cat $(2) | md5sum > $$@.new; if cmp -s $$@.new $$@; then rm -f $$@.new; else mv $$@.new $$@; fi
endef

$(eval $(call content_stamp,synth,$(FLOW_RTL) $(FLOW_SDC) $(FLOW_COMMON) $(ZCLP_ROOT)/flow/synth.tcl))
$(eval $(call content_stamp,cells,$(FLOW_COMMON) $(ZCLP_ROOT)/scripts/flow_cell_count.tcl))
$(eval $(call content_stamp,floorplan,$(FLOW_COMMON) $(ZCLP_ROOT)/flow/floorplan.tcl))
$(eval $(call content_stamp,pdn,$(FLOW_COMMON) $(ZCLP_ROOT)/flow/pdn.tcl))
$(eval $(call content_stamp,scan,$(FLOW_COMMON) $(FLOW_SDC) $(ZCLP_ROOT)/flow/scan.tcl))
$(eval $(call content_stamp,place_global,$(FLOW_COMMON) $(FLOW_SDC) $(ZCLP_ROOT)/flow/place_global.tcl))
$(eval $(call content_stamp,place_repair,$(FLOW_COMMON) $(ZCLP_ROOT)/flow/place_repair.tcl))
$(eval $(call content_stamp,place_detail,$(FLOW_COMMON) $(ZCLP_ROOT)/flow/place_detail.tcl))

FORCE:

# ---------------------------------------------------------------- synthesis
synth: $(FLOW_RESULTS)/1_synth.odb $(FLOW_REPORTS)/1_synth_cells.txt

$(FLOW_RESULTS)/1_synth.odb: $(FLOW_STAMPS)/synth.md5
	@rm -f $@
	@mkdir -p $(FLOW_LOGS)
	@start=$$(date +%s); \
	$(FLOW_LOCK) $(FLOW_ORFS) do-yosys-canonicalize do-yosys do-1_synth || exit 1; \
	echo "1_synth.odb $$(( $$(date +%s) - start )) s" >> $(FLOW_LOGS)/times.txt

$(FLOW_REPORTS)/1_synth_cells.txt: $(FLOW_RESULTS)/1_synth.odb $(FLOW_STAMPS)/cells.md5
	$(call flow_stage,scripts/flow_cell_count.tcl,$@)

# ---------------------------------------------------------------- floorplan
floorplan: $(FLOW_RESULTS)/2_floorplan.odb

$(FLOW_RESULTS)/2_1_floorplan.odb: $(FLOW_RESULTS)/1_synth.odb $(FLOW_STAMPS)/floorplan.md5
	$(call flow_stage,flow/floorplan.tcl,$@)

$(FLOW_RESULTS)/2_2_floorplan_pdn.odb: $(FLOW_RESULTS)/2_1_floorplan.odb $(FLOW_STAMPS)/pdn.md5
	$(call flow_stage,flow/pdn.tcl,$@)

$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_RESULTS)/2_2_floorplan_pdn.odb $(FLOW_STAMPS)/scan.md5
	$(call flow_stage,flow/scan.tcl,$@)

# ---------------------------------------------------------------- placement
place: $(PLACED_ODB)

$(FLOW_RESULTS)/3_3_place_gp.odb: $(FLOW_RESULTS)/2_floorplan.odb $(FLOW_STAMPS)/place_global.md5
	$(call flow_stage,flow/place_global.tcl,$@)

$(FLOW_RESULTS)/3_4_place_resized.odb: $(FLOW_RESULTS)/3_3_place_gp.odb $(FLOW_STAMPS)/place_repair.md5
	$(call flow_stage,flow/place_repair.tcl,$@)

$(PLACED_ODB): $(FLOW_RESULTS)/3_4_place_resized.odb $(FLOW_STAMPS)/place_detail.md5
	$(call flow_stage,flow/place_detail.tcl,$@)

# ---------------------------------------------------------------- checks
FLOW_CHECK_ODB ?= $(FLOW_RESULTS)/2_floorplan.odb

# The check judges the database as it stands and builds nothing
check-floorplan:
	@test -f $(FLOW_CHECK_ODB) || { echo "flow: $(FLOW_CHECK_ODB) does not exist"; exit 1; }
	$(FLOW_ORFS) run RUN_SCRIPT=$(ZCLP_ROOT)/scripts/check_floorplan.tcl \
		RUN_LOG_NAME_STEM=check_floorplan ZCLP_CHECK_ODB=$(FLOW_CHECK_ODB)

# The check must fail on a copy with one pin moved to the wrong edge
FLOW_FAULT_ODB = $(FLOW_BUILD)/check_fault/pin_on_west_edge.odb

check-floorplan-fault:
	@test -f $(FLOW_CHECK_ODB) || { echo "flow: $(FLOW_CHECK_ODB) does not exist"; exit 1; }
	@mkdir -p $(dir $(FLOW_FAULT_ODB))
	ZCLP_FAULT_IN=$(FLOW_CHECK_ODB) ZCLP_FAULT_OUT=$(FLOW_FAULT_ODB) \
		openroad -exit -no_init -threads $(FLOW_THREADS) $(ZCLP_ROOT)/scripts/flow_pin_fault.tcl
	@if $(MAKE) --no-print-directory -f $(ZCLP_ROOT)/flow/flow.mk check-floorplan \
			FLOW_CHECK_ODB=$(FLOW_FAULT_ODB); then \
		echo "flow: check-floorplan passed a pin on the wrong edge"; exit 1; \
	else \
		echo "flow: check-floorplan failed on the faulty copy, as it must"; \
	fi

# Pictures of the floorplan and the placement, drawn by the GUI on a virtual
# display
define flow_image
	ZCLP_IMAGE_ODB=$(FLOW_RESULTS)/$(1) ZCLP_IMAGE_PNG=$(FLOW_REPORTS)/$(2).png \
	ZCLP_IMAGE_VIEW=$(2) ZCLP_IMAGE_RESOLUTION=0.3 \
		xvfb-run -a openroad -no_init -gui $(ZCLP_ROOT)/scripts/flow_images.tcl
endef

flow-images:
	@command -v xvfb-run > /dev/null || { echo "flow: flow-images needs xvfb-run (Debian package xvfb)"; exit 1; }
	$(call flow_image,2_floorplan.odb,floorplan)
	$(call flow_image,3_place.odb,placement)

flow-clean:
	rm -rf $(FLOW_BUILD)
