#==============================================================================
# Makefile  Model, bench, flow and sign-off targets for Outwash-CPR
#==============================================================================

FLOW_HOME  ?= /opt/orfs/flow
VARIANT    ?= base
PHASE_BITS ?= 8
CORES      := 8

BUILD   := $(CURDIR)/build
WORK    := $(BUILD)/flow
RESULTS  = $(WORK)/results/asap7/outwash_cpr/$(VARIANT)
LOGS     = $(WORK)/logs/asap7/outwash_cpr/$(VARIANT)
REPORTS  = $(WORK)/reports/asap7/outwash_cpr/$(VARIANT)
VIEWS   := $(BUILD)/views
CONFIG  := signoff/outwash_cpr.toml

# The platform overwrites DONT_USE_CELLS, so the list goes on the command
# line. DFFHQx4 is barred because it has no scan twin.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(WORK) FLOW_VARIANT=$(VARIANT) \
  NUM_CORES=$(CORES) PHASE_BITS=$(PHASE_BITS) DONT_USE_CELLS='$(DONT_USE)' $(FLOW_ARGS)

CHECK = FLOW_SDC=$(CURDIR)/flow/constraints/outwash_cpr.sdc RESULTS_DIR=$(RESULTS) \
  FLOW_HOME=$(FLOW_HOME) openroad -no_init -exit

.PHONY: cases bench synth floorplan place cts route final views signoff \
        ci-place early check-floorplan check-layout check-netlist check-loop-latency \
        project-checks clean-flow test picture

#==============================================================================
# Model and bench
#==============================================================================

cases:
	python3 model/gen_cases.py

bench:
	signoff run $(CONFIG) --only lock,design,bench -j $(CORES)

#==============================================================================
# Flow stages
#==============================================================================

# RESUME=1 runs a stage from the saved database of the stage before, and
# leaves the earlier stages as they are even where their inputs are newer.
STEP = $(if $(RESUME),do-)

# Each stage ends with a check of its database: unconstrained endpoints,
# constraints that match nothing, illegal macros and unconnected supplies
# fail the target.
synth:
	$(ORFS) synth
	STAGE=synth $(CHECK) flow/scripts/check_stage.tcl 2>&1 | tee $(LOGS)/check_synth.log
	flow/scripts/check_log.sh $(LOGS)/check_synth.log

floorplan: synth
	$(ORFS) floorplan
	STAGE=floorplan $(CHECK) flow/scripts/check_stage.tcl 2>&1 | tee $(LOGS)/check_floorplan.log
	flow/scripts/check_log.sh $(LOGS)/check_floorplan.log

place: floorplan
	$(ORFS) place
	STAGE=place $(CHECK) flow/scripts/check_stage.tcl 2>&1 | tee $(LOGS)/check_place.log
	flow/scripts/check_log.sh $(LOGS)/check_place.log
	DATABASE=$(RESULTS)/3_place.odb IMAGE=$(BUILD)/outwash_cpr_placed.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit flow/scripts/layout_image.tcl > $(LOGS)/layout_image.log 2>&1

cts: $(if $(RESUME),,place)
	$(ORFS) $(STEP)cts
	STAGE=cts $(CHECK) flow/scripts/check_stage.tcl 2>&1 | tee $(LOGS)/check_cts.log
	flow/scripts/check_log.sh $(LOGS)/check_cts.log

route: $(if $(RESUME),,cts)
	$(ORFS) $(STEP)route
	RESULTS_DIR=$(RESULTS) openroad -no_init -exit flow/scripts/connect_fill.tcl > $(LOGS)/connect_fill.log 2>&1
	STAGE=route $(CHECK) flow/scripts/check_stage.tcl 2>&1 | tee $(LOGS)/check_route.log
	flow/scripts/check_log.sh $(LOGS)/check_route.log

final: $(if $(RESUME),,route)
	$(ORFS) $(if $(RESUME),do-finish do-gds,finish)
	STAGE=final $(CHECK) flow/scripts/check_stage.tcl 2>&1 | tee $(LOGS)/check_final.log
	flow/scripts/check_log.sh $(LOGS)/check_final.log

# CI stops after global placement, which it may run without timing to stay
# near 20 minutes.
ci-place: VARIANT   = ci
ci-place: FLOW_ARGS = GPL_TIMING_DRIVEN=0 GPL_ROUTABILITY_DRIVEN=0
ci-place: floorplan
	$(ORFS) $(RESULTS)/3_3_place_gp.odb
	STAGE=global_place $(CHECK) flow/scripts/check_stage.tcl 2>&1 | tee $(LOGS)/check_global_place.log
	flow/scripts/check_log.sh $(LOGS)/check_global_place.log

#==============================================================================
# Views
#==============================================================================

views: final
	mkdir -p $(VIEWS)
	cp $(RESULTS)/6_final.gds $(VIEWS)/outwash_cpr.gds
	cp $(RESULTS)/6_final.v   $(VIEWS)/outwash_cpr.v
	cp flow/constraints/outwash_cpr.sdc $(VIEWS)/outwash_cpr.sdc
	for corner in slow fast; do \
	  VIEW_CORNER=$$corner VIEWS=$(VIEWS) $(CHECK) flow/scripts/write_views.tcl \
	    > $(LOGS)/views_$$corner.log 2>&1 || exit 1; \
	done

#==============================================================================
# Sign-off and floorplan checks
#==============================================================================

# The project's own checks run even when signoff fails, and either failure
# fails the target.
signoff: final
	status=0; \
	signoff run $(CONFIG) -j $(CORES) || status=1; \
	$(MAKE) -k project-checks || status=1; \
	exit $$status

early:
	signoff run $(CONFIG) --early $(RESULTS)/3_3_place_gp.odb -j $(CORES) --out $(BUILD)/signoff/early

FLOORPLAN_DB ?= $(RESULTS)/3_3_place_gp.odb
FINAL_DB     ?= $(RESULTS)/6_final.odb
SETTINGS     := CORE_TARGET_UTILIZATION MIN_ROUTING_LAYER MAX_ROUTING_LAYER MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y

# One script holds the placed design in CI and the final one at sign-off.
check-floorplan: CHECKED_DB = $(FLOORPLAN_DB)
check-layout:    CHECKED_DB = $(FINAL_DB)

check-floorplan check-layout:
	mkdir -p $(LOGS)
	$(ORFS) $(addprefix print-,$(SETTINGS)) > $(LOGS)/$@_settings.txt
	DATABASE=$(CHECKED_DB) SETTINGS=$(LOGS)/$@_settings.txt \
	  openroad -no_init -exit scripts/check_floorplan.tcl 2>&1 | tee $(LOGS)/$@.log
	grep -q 'check_floorplan: 0 misses' $(LOGS)/$@.log

check-netlist:
	mkdir -p $(LOGS)
	DATABASE=$(FINAL_DB) FLOW_HOME=$(FLOW_HOME) \
	  openroad -no_init -exit scripts/check_netlist.tcl 2>&1 | tee $(LOGS)/$@.log
	grep -q 'check_netlist: 0 misses' $(LOGS)/$@.log

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

check-loop-latency:
	mkdir -p $(BUILD)/loop_latency
	iverilog -g2012 -s loop_latency_tb -o $(BUILD)/loop_latency/loop_latency.vvp \
	  $(RTL_FILES) tb/models/ICGx1_ASAP7_75t_L.v tb/loop_latency_tb.v
	vvp -n $(BUILD)/loop_latency/loop_latency.vvp | tee $(BUILD)/loop_latency/loop_latency.log
	grep -q 'loop_latency: 0 misses' $(BUILD)/loop_latency/loop_latency.log

project-checks: check-netlist check-layout check-loop-latency

clean-flow:
	rm -rf $(WORK)/results/asap7/outwash_cpr/$(VARIANT) $(LOGS) $(REPORTS) $(WORK)/objects/asap7/outwash_cpr/$(VARIANT)

#==============================================================================
# Continuous integration
#==============================================================================

# Function checks in signoff and the loop latency, then the flow through
# global placement on its own variant, the early constraint check and the
# floorplan targets.
test:
	python3 model/check_model.py
	python3 model/gen_cases.py --out $(BUILD)/cases_check > /dev/null
	diff -r tests/cases $(BUILD)/cases_check
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants -j $(CORES) --out $(BUILD)/signoff/ci_function
	$(MAKE) check-loop-latency
	$(MAKE) ci-place VARIANT=ci
	$(MAKE) early VARIANT=ci
	$(MAKE) check-floorplan VARIANT=ci

# README picture, halved from the placed layout that the place target draws
picture:
	python3 scripts/png_half.py $(BUILD)/outwash_cpr_placed.png runs/outwash_cpr_placed.png
