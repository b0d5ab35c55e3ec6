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

# From the clock tree on, the stages load both corners (config_post.mk)
FLOW_ORFS_POST = $(FLOW_ORFS) DESIGN_CONFIG=$(ZCLP_ROOT)/flow/config_post.mk

# Two runs in one build folder take turns stage by stage
FLOW_LOCK = flock $(FLOW_BUILD)/.flow.lock

# An own stage runs in the ORFS environment and must leave its result. Its
# run time goes to times.txt in the log folder. A third argument runs it with
# the settings from the clock tree on.
define flow_stage
	@rm -f $(2)
	@mkdir -p $(FLOW_LOGS)
	@start=$$(date +%s); \
	$(FLOW_LOCK) $(if $(3),$(FLOW_ORFS_POST),$(FLOW_ORFS)) $(4) run RUN_SCRIPT=$(ZCLP_ROOT)/$(1) RUN_LOG_NAME_STEM=$(basename $(notdir $(2))) \
		&& test -f $(2) \
		|| { echo "flow: $(1) failed, see $(FLOW_LOGS)/$(basename $(notdir $(2))).log"; exit 1; }; \
	echo "$(notdir $(2)) $$(( $$(date +%s) - start )) s" >> $(FLOW_LOGS)/times.txt
endef

.PHONY: synth floorplan place cts grt route final gds check-floorplan check-floorplan-fault flow-images flow-images-routed flow-clean FORCE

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
$(eval $(call content_stamp,scan_stitch,$(FLOW_COMMON) $(FLOW_SDC) $(ZCLP_ROOT)/flow/scan_stitch.tcl))
$(eval $(call content_stamp,place_detail,$(FLOW_COMMON) $(ZCLP_ROOT)/flow/place_detail.tcl))
FLOW_POST_COMMON = $(FLOW_COMMON) $(ZCLP_ROOT)/flow/config_post.mk
$(eval $(call content_stamp,cts_tree,$(FLOW_POST_COMMON) $(FLOW_SDC) $(ZCLP_ROOT)/flow/cts_tree.tcl $(ZCLP_ROOT)/flow/clock_build.tcl))
$(eval $(call content_stamp,cts_repair,$(FLOW_POST_COMMON) $(FLOW_SDC) $(ZCLP_ROOT)/flow/cts_repair.tcl))
$(eval $(call content_stamp,grt,$(FLOW_POST_COMMON) $(ZCLP_ROOT)/flow/fastroute.tcl $(ZCLP_ROOT)/flow/grt_layers.tcl $(ZCLP_ROOT)/flow/grt_repair.tcl))
# The detailed router's end iteration (DETAILED_ROUTE_END_ITERATION), part of
# the route stage's stamp. In the full pass of commit 42520a6 the first
# iteration took 80 minutes and 43.7 GB at 8 threads and left 41,374
# violations; with a value of 1 the router then began a second iteration, so
# 1 does not stop it after the first. The default is ORFS's own.
FLOW_ROUTE_ITERATIONS ?= 64
# Detailed routing runs on 12 threads: its first iteration used 7.2 cores
# of 8 for 80 minutes, and its memory (43.7 GB) grew with the routed shapes,
# not with the threads. The count is pinned, since the router's result
# depends on it, and it is part of the stamp.
FLOW_ROUTE_THREADS ?= 12
$(FLOW_STAMPS)/route_iterations.txt: FORCE
	@mkdir -p $(FLOW_STAMPS)
	@echo "$(FLOW_ROUTE_ITERATIONS) $(FLOW_ROUTE_THREADS)" > $@.new; if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi
$(eval $(call content_stamp,route,$(FLOW_POST_COMMON) $(FLOW_STAMPS)/route_iterations.txt))
$(FLOW_STAMPS)/route.md5: $(FLOW_STAMPS)/route_iterations.txt
$(FLOW_STAMPS)/route_eco.md5: $(FLOW_STAMPS)/route_iterations.txt $(FLOW_STAMPS)/route_eco_switch.txt
$(eval $(call content_stamp,route_eco,$(FLOW_POST_COMMON) $(FLOW_SDC) $(FLOW_STAMPS)/route_iterations.txt $(FLOW_STAMPS)/route_eco_switch.txt $(ZCLP_ROOT)/flow/route_eco.tcl $(ZCLP_ROOT)/flow/route_eco_route.tcl $(ZCLP_ROOT)/flow/eco_util.tcl))
$(eval $(call content_stamp,route_clean,$(FLOW_POST_COMMON) $(ZCLP_ROOT)/flow/route_eco_clean.tcl))
$(eval $(call content_stamp,route_vt,$(FLOW_POST_COMMON) $(ZCLP_ROOT)/flow/route_eco_vt.tcl))
$(eval $(call content_stamp,route_clean_fill,$(FLOW_POST_COMMON) $(FLOW_SDC) $(ZCLP_ROOT)/flow/route_eco_clean_fill.tcl $(ZCLP_ROOT)/flow/eco_util.tcl))
$(eval $(call content_stamp,final,$(FLOW_POST_COMMON) $(ZCLP_ROOT)/flow/final_pre.tcl))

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

$(FLOW_RESULTS)/3_5_scan_stitched.odb: $(FLOW_RESULTS)/3_4_place_resized.odb $(FLOW_STAMPS)/scan_stitch.md5
	$(call flow_stage,flow/scan_stitch.tcl,$@)

$(PLACED_ODB): $(FLOW_RESULTS)/3_5_scan_stitched.odb $(FLOW_STAMPS)/place_detail.md5
	$(call flow_stage,flow/place_detail.tcl,$@)

# ---------------------------------------------------------------- clock tree
cts: $(FLOW_RESULTS)/4_cts.odb

$(FLOW_RESULTS)/4_1_cts.odb: $(PLACED_ODB) $(FLOW_STAMPS)/cts_tree.md5
	$(call flow_stage,flow/cts_tree.tcl,$@,post)

$(FLOW_RESULTS)/4_cts.odb: $(FLOW_RESULTS)/4_1_cts.odb $(FLOW_STAMPS)/cts_repair.md5
	$(call flow_stage,flow/cts_repair.tcl,$@,post)

# ---------------------------------------------------------------- routing
# ORFS's own stages, with the settings of config_post.mk
define flow_orfs_stage
	@rm -f $(2)
	@start=$$(date +%s); \
	$(FLOW_LOCK) $(FLOW_ORFS_POST) $(1) && test -f $(2) \
		|| { echo "flow: $(1) failed, see $(FLOW_LOGS)"; exit 1; }; \
	echo "$(notdir $(2)) $$(( $$(date +%s) - start )) s" >> $(FLOW_LOGS)/times.txt
endef

grt: $(FLOW_RESULTS)/5_1_grt.odb
route: $(FLOW_RESULTS)/5_route.odb
final: $(FLOW_RESULTS)/6_final.odb
gds: $(FLOW_RESULTS)/6_final.gds

$(FLOW_RESULTS)/5_1_grt.odb: $(FLOW_RESULTS)/4_cts.odb $(FLOW_STAMPS)/grt.md5
	$(call flow_orfs_stage,do-5_1_grt,$@)

FLOW_ROUTE_SETTINGS = DETAILED_ROUTE_END_ITERATION=$(FLOW_ROUTE_ITERATIONS) NUM_CORES=$(FLOW_ROUTE_THREADS)

# FLOW_ECO=1 repairs the routed timing misses; 0 leaves them in the ECO's
# report (5_eco.txt). Part of the ECO's stamp. It is on by default: the
# gated pass reaches routing with setup met, and the last hold misses are
# mended on the routed database.
FLOW_ECO ?= 1
# The ECO's detailed routing runs on 8 threads in a session of its own. In
# the session of the repair, on 12 threads, it was killed at 47.3 GB in its
# second iteration; the route stage alone peaked at 45.6 GB on 12.
FLOW_ECO_THREADS ?= 8
$(FLOW_STAMPS)/route_eco_switch.txt: FORCE
	@mkdir -p $(FLOW_STAMPS)
	@echo "$(FLOW_ECO) $(FLOW_ECO_THREADS)" > $@.new; if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

$(FLOW_RESULTS)/5_2_route.odb: $(FLOW_RESULTS)/5_1_grt.odb $(FLOW_STAMPS)/route.md5
	$(call flow_orfs_stage,do-5_2_route $(FLOW_ROUTE_SETTINGS),$@)

# The own ECO stages take the place of ORFS's fill-cell step: the repair,
# then detailed routing and fill in a session of their own
$(FLOW_RESULTS)/5_2_eco_grt.odb: $(FLOW_RESULTS)/5_2_route.odb $(FLOW_STAMPS)/route_eco.md5
	@rm -f $(FLOW_RESULTS)/5_2_eco_grt.route
	$(call flow_stage,flow/route_eco.tcl,$@,post,$(FLOW_ROUTE_SETTINGS) ZCLP_ECO=$(FLOW_ECO))

$(FLOW_RESULTS)/5_3_fillcell.odb: $(FLOW_RESULTS)/5_2_eco_grt.odb
	$(call flow_stage,flow/route_eco_route.tcl,$@,post,DETAILED_ROUTE_END_ITERATION=$(FLOW_ROUTE_ITERATIONS) NUM_CORES=$(FLOW_ECO_THREADS))

# The routing violations that the last detailed routing left are routed
# again in a session of its own (flow/route_eco_clean.tcl); the stage fails
# on any violation left
$(FLOW_RESULTS)/5_4_clean_route.odb: $(FLOW_RESULTS)/5_3_fillcell.odb $(FLOW_STAMPS)/route_clean.md5
	$(call flow_stage,flow/route_eco_clean.tcl,$@,post,DETAILED_ROUTE_END_ITERATION=$(FLOW_ROUTE_ITERATIONS) NUM_CORES=$(FLOW_ECO_THREADS))

$(FLOW_RESULTS)/5_4_clean.odb: $(FLOW_RESULTS)/5_4_clean_route.odb $(FLOW_STAMPS)/route_clean_fill.md5
	$(call flow_stage,flow/route_eco_clean_fill.tcl,$@,post)

# Hold at SRAM inputs and the clock targets, by Vt swaps of clock-tree
# buffers and gates picked from timing (flow/route_eco_vt.tcl), with no wire
# changed
$(FLOW_RESULTS)/5_5_vt.odb: $(FLOW_RESULTS)/5_4_clean.odb $(FLOW_STAMPS)/route_vt.md5
	$(call flow_stage,flow/route_eco_vt.tcl,$@,post)

$(FLOW_RESULTS)/5_route.odb: $(FLOW_RESULTS)/5_5_vt.odb
	@rm -f $@
	cp $(FLOW_RESULTS)/5_5_vt.odb $@.tmp && mv $@.tmp $@
	$(call flow_orfs_stage,do-5_route.sdc,$(FLOW_RESULTS)/5_route.sdc)

$(FLOW_RESULTS)/6_final.odb: $(FLOW_RESULTS)/5_route.odb $(FLOW_STAMPS)/final.md5
	$(call flow_orfs_stage,do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report,$@)

$(FLOW_RESULTS)/6_final.gds: $(FLOW_RESULTS)/6_final.odb
	$(call flow_orfs_stage,do-gds,$@)

# ---------------------------------------------------------------- checks
FLOW_CHECK_ODB ?= $(FLOW_RESULTS)/2_floorplan.odb

# The check judges the database as it stands and builds nothing
check-floorplan:
	@test -f $(FLOW_CHECK_ODB) || { echo "flow: $(FLOW_CHECK_ODB) does not exist"; exit 1; }
	$(FLOW_ORFS) run RUN_SCRIPT=$(ZCLP_ROOT)/scripts/check_floorplan.tcl \
		RUN_LOG_NAME_STEM=check_floorplan ZCLP_CHECK_ODB=$(FLOW_CHECK_ODB)

# The check must fail on a copy with one pin moved to the wrong edge, and
# on a placed copy whose chain runs from a first stage into a lockup latch
FLOW_FAULT_ODB      = $(FLOW_BUILD)/check_fault/pin_on_west_edge.odb
FLOW_SCAN_FAULT_ODB = $(FLOW_BUILD)/check_fault/stage_ahead_of_lockup.odb
FLOW_SCAN_FAULT_LOG = $(FLOW_BUILD)/check_fault/stage_ahead_of_lockup.log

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
	ZCLP_FAULT_IN=$(FLOW_CHECK_ODB) ZCLP_FAULT_OUT=$(FLOW_SCAN_FAULT_ODB) \
		openroad -exit -no_init -threads $(FLOW_THREADS) $(ZCLP_ROOT)/scripts/flow_scan_fault.tcl
	@if $(MAKE) --no-print-directory -f $(ZCLP_ROOT)/flow/flow.mk check-floorplan \
			FLOW_CHECK_ODB=$(FLOW_SCAN_FAULT_ODB) > $(FLOW_SCAN_FAULT_LOG) 2>&1; then \
		cat $(FLOW_SCAN_FAULT_LOG); echo "flow: check-floorplan passed a first stage ahead of a lockup"; exit 1; \
	elif ! grep -q '^FAIL .*drives the lockup latch' $(FLOW_SCAN_FAULT_LOG); then \
		cat $(FLOW_SCAN_FAULT_LOG); echo "flow: check-floorplan failed on the scan copy, but not at the lockup"; exit 1; \
	else \
		grep '^FAIL' $(FLOW_SCAN_FAULT_LOG); \
		echo "flow: check-floorplan failed on the first stage ahead of a lockup, as it must"; \
	fi

# Pictures of the floorplan and the placement, drawn by the GUI on a virtual
# display
define flow_image
	ZCLP_IMAGE_ODB=$(FLOW_RESULTS)/$(1) ZCLP_IMAGE_PNG=$(FLOW_REPORTS)/$(2).png \
	ZCLP_IMAGE_VIEW=$(2) ZCLP_IMAGE_RESOLUTION=0.3 ZCLP_ROOT=$(ZCLP_ROOT) \
		xvfb-run -a openroad -no_init -gui $(ZCLP_ROOT)/scripts/flow_images.tcl
endef

flow-images:
	@command -v xvfb-run > /dev/null || { echo "flow: flow-images needs xvfb-run (Debian package xvfb)"; exit 1; }
	$(call flow_image,2_floorplan.odb,floorplan)
	$(call flow_image,3_place.odb,placement)

# The routed layout and the global router's congestion map, with the routing
# layer settings of config.mk
FLOW_CONFIG_VALUE = $(shell sed -n 's/^export $(1) *= *//p' $(ZCLP_ROOT)/flow/config.mk)

flow-images-routed:
	@command -v xvfb-run > /dev/null || { echo "flow: flow-images-routed needs xvfb-run (Debian package xvfb)"; exit 1; }
	$(call flow_image,6_final.odb,routing)
	MIN_ROUTING_LAYER=$(call FLOW_CONFIG_VALUE,MIN_ROUTING_LAYER) \
	MAX_ROUTING_LAYER=$(call FLOW_CONFIG_VALUE,MAX_ROUTING_LAYER) \
	MIN_CLK_ROUTING_LAYER=$(call FLOW_CONFIG_VALUE,MIN_CLK_ROUTING_LAYER) \
	ROUTING_LAYER_ADJUSTMENT=$(call FLOW_CONFIG_VALUE,ROUTING_LAYER_ADJUSTMENT) \
	$(call flow_image,5_1_grt.odb,congestion)

flow-clean:
	rm -rf $(FLOW_BUILD)

# ---------------------------------------------------------------- metrics
# Clock skew and insertion, hold-buffer area, SLVT share and utilization.
# The scripts read the database as it stands and write only under
# FLOW_METRICS_DIR. The limits default to the specification's and can be
# given on the command line (ZCLP_MAX_SKEW, ZCLP_MAX_INSERTION in ps,
# ZCLP_MAX_HOLD_AREA, ZCLP_MAX_SLVT, ZCLP_MAX_UTILIZATION in percent), as can
# a SPEF (ZCLP_METRICS_SPEF).
FLOW_METRICS_ODB     ?= $(FLOW_RESULTS)/6_final.odb
FLOW_METRICS_DIR     ?= $(ZCLP_ROOT)/build/metrics
FLOW_METRICS_THREADS ?= 2
FLOW_METRICS_LOGS     = $(FLOW_METRICS_DIR)/logs/asap7/zermatt_clp/base

.PHONY: metrics metrics-fault

define metrics_run
$(FLOW_ORFS) WORK_HOME=$(FLOW_METRICS_DIR) NUM_CORES=$(FLOW_METRICS_THREADS) \
	run RUN_SCRIPT=$(ZCLP_ROOT)/scripts/$(1).tcl RUN_LOG_NAME_STEM=$(or $(3),$(1)) \
	ZCLP_METRICS_ODB=$(FLOW_METRICS_ODB) $(2)
endef

metrics:
	@mkdir -p $(FLOW_METRICS_DIR)
	@status=0; \
	$(call metrics_run,clock_metrics) || status=1; \
	$(call metrics_run,cell_metrics) || status=1; \
	grep -h '^FIGURE' $(FLOW_METRICS_LOGS)/clock_metrics.log $(FLOW_METRICS_LOGS)/cell_metrics.log \
		> $(FLOW_METRICS_DIR)/metrics.txt; \
	exit $$status

# A bad input must fail, and its log must hold the expected FAIL lines (a
# count, default 1) so that a crash does not pass for a detected fault
define metrics_must_fail
	@$(call metrics_run,$(1),$(2),fault_$(3)) > $(FLOW_METRICS_DIR)/fault_$(3).log 2>&1 \
		&& { echo "metrics: $(1) passed $(3)"; exit 1; } \
		|| test $$(grep -E -c '$(4)' $(FLOW_METRICS_DIR)/fault_$(3).log) -ge $(or $(5),1) \
		|| { tail -20 $(FLOW_METRICS_DIR)/fault_$(3).log; echo "metrics: $(1) failed on $(3), but not as expected"; exit 1; }
	@echo "metrics: $(1) failed on $(3), as it must"
endef

metrics-fault:
	@mkdir -p $(FLOW_METRICS_DIR)
	$(call metrics_must_fail,clock_metrics,ZCLP_METRICS_ODB=$(PLACED_ODB),no_clock_tree,^FIGURE skew_clk .* FAIL  no clock tree)
	$(call metrics_must_fail,clock_metrics,ZCLP_MAX_SKEW=1 ZCLP_MAX_INSERTION=1,tight_clock_limits,^FIGURE (skew|insertion_flop)_clk .* FAIL  limit 1 ps,2)
	$(call metrics_must_fail,clock_metrics,ZCLP_METRICS_SPEF=$(FLOW_METRICS_DIR)/missing.spef,missing_spef,FAIL  SPEF .* does not exist)
	$(call metrics_must_fail,cell_metrics,ZCLP_METRICS_ODB=$(FLOW_METRICS_DIR)/missing.odb,missing_database,FAIL  database .* does not exist)
	$(call metrics_must_fail,cell_metrics,ZCLP_METRICS_FAULT=slvt_hold,slvt_and_hold_cells,^FIGURE (hold_area|slvt_cells) .* FAIL,2)
	$(call metrics_must_fail,cell_metrics,ZCLP_MAX_UTILIZATION=40,utilization_limit_40,^FIGURE utilization .* FAIL  limit 40)

# ---------------------------------------------------------------- hand-off views
# The views are written from the routed database as it stands, and the
# target builds nothing upstream: 'make gds' comes first. The abstract and
# the timing models are committed under views/ ('make views-update' copies
# them there), and sign-off's rebuilt check compares the two.
FLOW_VIEWS         = $(FLOW_BUILD)/views
FLOW_VIEW_INPUTS   = 6_final.odb 6_final.spef 6_final.gds
FLOW_VIEW_THREADS ?= 4
FLOW_VIEW_LOGS     = $(FLOW_VIEWS)/logs

# ASAP7 ships one set of extraction rules, so the one SPEF serves SS, TT and FF
define view_session
	@echo "views: $(1) $(2)"
	@$(FLOW_ORFS_POST) WORK_HOME=$(FLOW_VIEWS)/work NUM_CORES=$(FLOW_VIEW_THREADS) \
		RESULTS_DIR=$(FLOW_RESULTS) run RUN_SCRIPT=$(ZCLP_ROOT)/flow/$(1).tcl \
		RUN_LOG_NAME_STEM=$(1)_$(2) ZCLP_VIEW_DIR=$(FLOW_VIEWS) $(3) > $(FLOW_VIEW_LOGS)/$(1)_$(2).log 2>&1 \
		|| { tail -20 $(FLOW_VIEW_LOGS)/$(1)_$(2).log; echo "views: flow/$(1).tcl failed at $(2)"; exit 1; }
endef

.PHONY: views views-update
views:
	@for input in $(FLOW_VIEW_INPUTS); do \
		test -f $(FLOW_RESULTS)/$$input || { echo "views: $(FLOW_RESULTS)/$$input does not exist"; exit 1; }; \
	done
	@rm -rf $(FLOW_VIEWS)
	@mkdir -p $(FLOW_VIEW_LOGS)
	$(call view_session,views,SS,ZCLP_VIEW_CORNER=SS)
	$(call view_session,views,TT,ZCLP_VIEW_CORNER=TT)
	$(call view_session,views,FF,ZCLP_VIEW_CORNER=FF)
	$(call view_session,views_sdc,func,ZCLP_VIEW_MODE=func)
	$(call view_session,views_sdc,shift,ZCLP_VIEW_MODE=shift)
	cp $(FLOW_RESULTS)/6_final.gds  $(FLOW_VIEWS)/zermatt_clp.gds
	cp $(FLOW_RESULTS)/6_final.spef $(FLOW_VIEWS)/zermatt_clp.spef
	@for view in zermatt_clp.lef zermatt_clp_SS.lib zermatt_clp_TT.lib zermatt_clp_FF.lib \
			zermatt_clp.v zermatt_clp_pg.v zermatt_clp_func.sdc zermatt_clp_shift.sdc; do \
		test -s $(FLOW_VIEWS)/$$view || { echo "views: $$view was not written"; exit 1; }; \
	done
	@ls -l $(FLOW_VIEWS) | grep -v '^total'

views-update:
	@for view in zermatt_clp.lef zermatt_clp_SS.lib zermatt_clp_TT.lib zermatt_clp_FF.lib; do \
		test -s $(FLOW_VIEWS)/$$view || { echo "views-update: $(FLOW_VIEWS)/$$view does not exist, run make views"; exit 1; }; \
		cp $(FLOW_VIEWS)/$$view $(ZCLP_ROOT)/views/$$view; \
	done
	@echo "views-update: views/ holds the abstract and the three timing models of $(FLOW_VIEWS)"

# ---------------------------------------------------------------- view check
# The committed abstract and timing models against the routed database: the
# block's own figures at SS and FF first, then each model linked as a
# one-instance netlist. check-views-fault plants bad views and must see the
# check fail with the expected lines.
VIEWS_CHECK_DIR  ?= $(ZCLP_ROOT)/build/views_check
VIEWS_CHECK_LEF  ?= $(ZCLP_ROOT)/views/zermatt_clp.lef
VIEWS_CHECK_LIBS ?= $(ZCLP_ROOT)/views

define views_check_run
$(FLOW_ORFS_POST) WORK_HOME=$(VIEWS_CHECK_DIR)/work NUM_CORES=$(FLOW_VIEW_THREADS) \
	RESULTS_DIR=$(FLOW_RESULTS) run RUN_SCRIPT=$(ZCLP_ROOT)/scripts/check_views.tcl \
	RUN_LOG_NAME_STEM=check_views_$(1)_$(2) ZCLP_CHECK_STEP=$(1) ZCLP_CHECK_CORNER=$(2) \
	ZCLP_CHECK_DIR=$(VIEWS_CHECK_DIR) ZCLP_VIEWS_BUILT=$(FLOW_VIEWS) $(3)
endef

define views_check_model
$(call views_check_run,model,$(1),ZCLP_CHECK_LEF=$(2) ZCLP_CHECK_LIB=$(3))
endef

.PHONY: check-views check-views-model check-views-fault
check-views:
	@mkdir -p $(VIEWS_CHECK_DIR)
	@for corner in SS FF; do \
		$(call views_check_run,block,$$corner) > $(VIEWS_CHECK_DIR)/block_$$corner.log 2>&1 \
			|| { tail -20 $(VIEWS_CHECK_DIR)/block_$$corner.log; echo "check-views: the block's figures at $$corner failed"; exit 1; }; \
		echo "check-views: block figures at $$corner in $(VIEWS_CHECK_DIR)/block_$$corner.txt"; \
	done
	@$(MAKE) --no-print-directory -f $(ZCLP_ROOT)/flow/flow.mk check-views-model

# The model step alone, on the block tables of an earlier check-views
check-views-model:
	@status=0; \
	for corner in SS FF; do \
		$(call views_check_model,$$corner,$(VIEWS_CHECK_LEF),$(VIEWS_CHECK_LIBS)/zermatt_clp_$$corner.lib) \
			> $(VIEWS_CHECK_DIR)/model_$$corner.log 2>&1 || status=1; \
		grep -E '^(ok|FAIL) |^check_views:' $(VIEWS_CHECK_DIR)/model_$$corner.log; \
	done; \
	exit $$status

# Each bad view must fail with its own FAIL line, so that a crash does not
# pass for a caught fault
VIEWS_FAULT_DIR = $(VIEWS_CHECK_DIR)/fault

define views_must_fail
	@python3 $(ZCLP_ROOT)/scripts/views_fault.py $(1) $(2) $(3)
	@$(call views_check_model,$(4),$(5),$(6)) ZCLP_CHECK_SUMMARY=$(VIEWS_FAULT_DIR)/$(1).txt > $(VIEWS_FAULT_DIR)/$(1).log 2>&1 \
		&& { echo "check-views-fault: the check passed the $(1) fault"; exit 1; } \
		|| grep -qE '$(7)' $(VIEWS_FAULT_DIR)/$(1).log \
		|| { tail -20 $(VIEWS_FAULT_DIR)/$(1).log; echo "check-views-fault: the $(1) run failed, but not as expected"; exit 1; }
	@grep -E '^FAIL ' $(VIEWS_FAULT_DIR)/$(1).log | head -3
	@echo "check-views-fault: the check fails on the $(1) fault, as it must"
endef

check-views-fault:
	@for corner in SS FF; do \
		test -f $(VIEWS_CHECK_DIR)/block_$$corner.txt || { echo "check-views-fault: run make check-views first"; exit 1; }; \
	done
	@mkdir -p $(VIEWS_FAULT_DIR)
	$(call views_must_fail,pin_on_west_edge,$(VIEWS_CHECK_LEF),$(VIEWS_FAULT_DIR)/pin_on_west_edge.lef,SS,$(VIEWS_FAULT_DIR)/pin_on_west_edge.lef,$(VIEWS_CHECK_LIBS)/zermatt_clp_SS.lib,^FAIL  pin rd_data\[0\] is on the west edge)
	$(call views_must_fail,lef_size,$(VIEWS_CHECK_LEF),$(VIEWS_FAULT_DIR)/lef_size.lef,SS,$(VIEWS_FAULT_DIR)/lef_size.lef,$(VIEWS_CHECK_LIBS)/zermatt_clp_SS.lib,^FAIL  LEF size)
	$(call views_must_fail,setup_margin,$(VIEWS_CHECK_LIBS)/zermatt_clp_FF.lib,$(VIEWS_FAULT_DIR)/setup_margin.lib,FF,$(VIEWS_CHECK_LEF),$(VIEWS_FAULT_DIR)/setup_margin.lib,^FAIL  setup at rd_valid is)

# ---------------------------------------------------------------- gate-level checks
# Each check reads a database or netlist, the routed design unless one is
# given, and its -fault target must see the check fail on a bad input
GATE_DB                ?= $(FLOW_RESULTS)/6_final.odb
SCAN_SIM_DB            ?= $(GATE_DB)
RESET_XCHECK_DB        ?= $(GATE_DB)
IDLE_POWER_DB          ?= $(GATE_DB)
IDLE_POWER_LIMIT       ?= 15
IDLE_POWER_FAULT_LIMIT ?= 0.1

GATE_RUN  = FLOW_HOME=$(FLOW_HOME) $(ZCLP_ROOT)/scripts
GATE_LOGS = $(ZCLP_ROOT)/build/gatesim

.PHONY: scan-sim scan-sim-fault reset-xcheck reset-xcheck-fault idle-power idle-power-fault

scan-sim:
	$(GATE_RUN)/scan_shift_sim.sh $(SCAN_SIM_DB)

# Chain 1 must pass alone and fail when the wrong polarity or length is expected
scan-sim-fault:
	@mkdir -p $(GATE_LOGS)
	$(GATE_RUN)/scan_shift_sim.sh --chain 1 $(SCAN_SIM_DB)
	@for fault in polarity length; do \
		log=$(GATE_LOGS)/scan_sim_fault_$$fault.log; \
		if $(GATE_RUN)/scan_shift_sim.sh --fault $$fault $(SCAN_SIM_DB) > $$log 2>&1; then \
			cat $$log; echo "scan-sim-fault: the check passed with the $$fault fault"; exit 1; \
		fi; \
		grep -qE '^1 .* FAIL$$' $$log || { cat $$log; echo "scan-sim-fault: the $$fault run failed before its check"; exit 1; }; \
		echo "scan-sim-fault: chain 1 fails with the $$fault fault, as it must"; \
	done

reset-xcheck:
	$(GATE_RUN)/reset_xcheck.sh $(RESET_XCHECK_DB)

# The joint release must pass, and fail when judged before the release or
# with one flop's reset taken away
reset-xcheck-fault:
	@mkdir -p $(GATE_LOGS)
	$(GATE_RUN)/reset_xcheck.sh --release together $(RESET_XCHECK_DB)
	@for fault in early flop; do \
		log=$(GATE_LOGS)/reset_xcheck_fault_$$fault.log; \
		if $(GATE_RUN)/reset_xcheck.sh --fault $$fault $(RESET_XCHECK_DB) > $$log 2>&1; then \
			cat $$log; echo "reset-xcheck-fault: the check passed with the $$fault fault"; exit 1; \
		fi; \
		grep -q "with fault $$fault: FAIL" $$log || { cat $$log; echo "reset-xcheck-fault: the $$fault run failed before its check"; exit 1; }; \
		echo "reset-xcheck-fault: the check fails with the $$fault fault, as it must"; \
	done

idle-power:
	$(GATE_RUN)/idle_power.sh --limit $(IDLE_POWER_LIMIT) $(IDLE_POWER_DB)

# A limit below the measured ratio must fail
idle-power-fault:
	@mkdir -p $(GATE_LOGS)
	@log=$(GATE_LOGS)/idle_power_fault.log; \
	if $(GATE_RUN)/idle_power.sh --limit $(IDLE_POWER_FAULT_LIMIT) $(IDLE_POWER_DB) > $$log 2>&1; then \
		cat $$log; echo "idle-power-fault: the check passed a limit of $(IDLE_POWER_FAULT_LIMIT)%"; exit 1; \
	fi; \
	grep -E '^FIGURE' $$log; \
	grep -q '^FIGURE idle_power_ratio_pct .* FAIL' $$log || { cat $$log; echo "idle-power-fault: the run failed before its check"; exit 1; }; \
	echo "idle-power-fault: the check fails at a limit of $(IDLE_POWER_FAULT_LIMIT)%, as it must"

# ---------------------------------------------------------------- own checks
# The project's own scripts on the routed database and its SPEF, one after
# the other. Each check's output and exit status go to OWN_CHECKS_DIR, and
# own-checks-run ends with status 0 once all have run: the gate judges them
# against signoff/pending. A SPEF is required, because clock_metrics.tcl and
# idle_power.sh fall back to estimated wires without one.
OWN_CHECKS_DB      ?= $(FLOW_RESULTS)/6_final.odb
OWN_CHECKS_SPEF     = $(basename $(OWN_CHECKS_DB)).spef
OWN_CHECKS_DIR     ?= $(ZCLP_ROOT)/build/own_checks
OWN_CHECKS_PENDING ?= $(ZCLP_ROOT)/signoff/pending
OWN_CHECKS          = metrics scan-sim reset-xcheck idle-power

# Named through a variable, so that make -n prints the loop below rather
# than run it and overwrite the logs of the last run
OWN_CHECKS_MAKE     = $(MAKE) --no-print-directory -f $(ZCLP_ROOT)/flow/flow.mk
SIGNOFF_GATE        = python3 $(ZCLP_ROOT)/scripts/signoff_gate.py $(OWN_CHECKS_DIR) \
	--pending $(OWN_CHECKS_PENDING) --out $(OWN_CHECKS_DIR)/gate.txt

.PHONY: own-checks own-checks-run signoff-gate signoff-gate-fault

own-checks-run:
	@for input in $(OWN_CHECKS_DB) $(OWN_CHECKS_SPEF); do \
		test -f $$input || { echo "own-checks: $$input does not exist"; exit 1; }; \
	done
	@rm -rf $(OWN_CHECKS_DIR)
	@mkdir -p $(OWN_CHECKS_DIR)
	@for check in $(OWN_CHECKS); do \
		echo "own-checks: make $$check, log in $(OWN_CHECKS_DIR)/$$check.log"; \
		$(OWN_CHECKS_MAKE) $$check \
			FLOW_METRICS_ODB=$(OWN_CHECKS_DB) ZCLP_METRICS_SPEF=$(OWN_CHECKS_SPEF) GATE_DB=$(OWN_CHECKS_DB) \
			> $(OWN_CHECKS_DIR)/$$check.log 2>&1; \
		echo $$? > $(OWN_CHECKS_DIR)/$$check.status; \
	done

signoff-gate:
	$(SIGNOFF_GATE)

own-checks: own-checks-run
	$(SIGNOFF_GATE)

# The gate on made-up reports: it must pass where every miss is listed, and
# fail with the expected lines on a miss without a row and a row whose
# figures pass, on reports of checks that did not run or cannot be read, and
# on exit statuses that disagree with the figures or are missing
SIGNOFF_GATE_TESTS = $(ZCLP_ROOT)/tests/signoff_gate
SIGNOFF_GATE_FAULT = $(ZCLP_ROOT)/build/signoff_gate_fault

SIGNOFF_GATE_UNLISTED   = ^clock_skew +skew_clk .* MISS \(not pending\)$$|^hold_buffers +hold_area .* STALE$$|^signoff_gate: FAIL, 1 miss not pending, 1 stale row \(hold_buffers\), 0 errors$$
SIGNOFF_GATE_UNMEASURED = ^(clock|hold|slvt|utilization|scan|reset|idle)[a-z_]* +[a-z_]+ .* ERROR  [a-z]|^- +database .* ERROR  metrics: not a figure of the gate
SIGNOFF_GATE_STATUS     = ERROR  metrics exited with status 0 but a figure failed$$|ERROR  scan-sim exited with status 1 and no figure failed$$|^reset_xcheck +reset_failed_runs .* ERROR  no exit status of reset-xcheck$$

define gate_must_fail
	@python3 $(ZCLP_ROOT)/scripts/signoff_gate.py $(1) --pending $(SIGNOFF_GATE_TESTS)/$(2) \
		> $(SIGNOFF_GATE_FAULT)/$(3).txt 2>&1 \
		&& { cat $(SIGNOFF_GATE_FAULT)/$(3).txt; echo "signoff-gate-fault: the gate passed $(3)"; exit 1; } \
		|| test $$(grep -E -c '$(4)' $(SIGNOFF_GATE_FAULT)/$(3).txt) -ge $(5) \
		|| { cat $(SIGNOFF_GATE_FAULT)/$(3).txt; echo "signoff-gate-fault: the gate failed $(3), but not as expected"; exit 1; }
	@grep -E '$(4)' $(SIGNOFF_GATE_FAULT)/$(3).txt
	@echo "signoff-gate-fault: the gate fails on $(3), as it must"
endef

signoff-gate-fault:
	@rm -rf $(SIGNOFF_GATE_FAULT)
	@mkdir -p $(SIGNOFF_GATE_FAULT)
	@python3 $(ZCLP_ROOT)/scripts/signoff_gate.py $(SIGNOFF_GATE_TESTS)/routed --pending $(SIGNOFF_GATE_TESTS)/pending_listed \
		> $(SIGNOFF_GATE_FAULT)/listed.txt 2>&1 \
		&& grep -q '^signoff_gate: OPEN, misses pending under clock_insertion, clock_skew, idle_power$$' $(SIGNOFF_GATE_FAULT)/listed.txt \
		|| { cat $(SIGNOFF_GATE_FAULT)/listed.txt; echo "signoff-gate-fault: the gate did not pass misses that are all listed"; exit 1; }
	@tail -1 $(SIGNOFF_GATE_FAULT)/listed.txt
	@echo "signoff-gate-fault: the gate passes when every miss is listed"
	$(call gate_must_fail,$(SIGNOFF_GATE_TESTS)/routed,pending_unlisted,unlisted,$(SIGNOFF_GATE_UNLISTED),3)
	$(call gate_must_fail,$(SIGNOFF_GATE_TESTS)/unmeasured,pending_listed,unmeasured,$(SIGNOFF_GATE_UNMEASURED),13)
	@cp -r $(SIGNOFF_GATE_TESTS)/routed $(SIGNOFF_GATE_FAULT)/status
	@echo 0 > $(SIGNOFF_GATE_FAULT)/status/metrics.status
	@echo 1 > $(SIGNOFF_GATE_FAULT)/status/scan-sim.status
	@rm $(SIGNOFF_GATE_FAULT)/status/reset-xcheck.status
	$(call gate_must_fail,$(SIGNOFF_GATE_FAULT)/status,pending_listed,status,$(SIGNOFF_GATE_STATUS),3)
	@! grep -E '  (PASS|MISS|STALE)' $(SIGNOFF_GATE_FAULT)/unmeasured.txt \
		|| { echo "signoff-gate-fault: a figure of a check that did not run was judged"; exit 1; }
