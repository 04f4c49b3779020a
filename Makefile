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

.PHONY: cases bench synth floorplan place cts route final eco views signoff \
        ci-place early check-floorplan check-layout check-netlist check-loop-latency \
        project-checks unit-sizes clean-flow test picture scan-sim reset-sim power-ratios \
        port-clocks integration-tables units-picture ir-sources check-ir-sources $(addprefix stage-,$(STAGES))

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

# Every stage, the ECO and the views run in this order, each from the saved
# database of the one before. A stage runs again only when the sha256 of its
# inputs differs from the one stored when it last passed (scripts/stage.sh):
# its recipe, the files listed for it, the variables below and the stamp of
# the stage before, whose first link also holds the tools' versions and the
# flow's own scripts. File dates are never used. make stage-NAME runs one
# stage unconditionally and leaves its stamp as it was.
STAGES := synth floorplan place cts route final eco views
STAMPS  = $(RESULTS)/stamps

RTL_SOURCES := $(filter-out rtl/models/%,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))
ECO_SCRIPTS := flow/scripts/eco.tcl flow/scripts/cut_pins.tcl
VIEW_SCRIPTS := flow/scripts/write_views.tcl flow/scripts/write_view_sdc.tcl
FLOW_HOOKS  := $(filter-out $(ECO_SCRIPTS) $(VIEW_SCRIPTS),$(wildcard flow/scripts/*.tcl))
FLOW_VARS    = VARIANT=$(VARIANT) PHASE_BITS=$(PHASE_BITS) CORES=$(CORES) DONT_USE=$(DONT_USE) \
  FLOW_HOME=$(FLOW_HOME) FLOW_ARGS=$(FLOW_ARGS)

synth_INPUTS     := $(RTL_SOURCES) design.json flow/config.mk flow/constraints/outwash_cpr.sdc \
  flow/scripts/check_stage.tcl flow/scripts/check_log.sh
floorplan_INPUTS := $(FLOW_HOOKS)
place_INPUTS     := $(FLOW_HOOKS)
cts_INPUTS       := $(FLOW_HOOKS)
route_INPUTS     := $(FLOW_HOOKS)
final_INPUTS     := $(FLOW_HOOKS)
eco_INPUTS       := $(ECO_SCRIPTS) flow/scripts/connect_fill.tcl flow/scripts/check_stage.tcl
views_INPUTS     := $(VIEW_SCRIPTS) flow/constraints/outwash_cpr.sdc scripts/check_views.tcl scripts/lef_summary.py \
  scripts/view_margins.py scripts/compare_views.tcl doc/integration.rst

# Stage chain
# Each target builds every stage up to its own; a stage whose inputs are
# unchanged is skipped.
synth_PREVIOUS     := -
floorplan_PREVIOUS := synth
place_PREVIOUS     := floorplan
cts_PREVIOUS       := place
route_PREVIOUS     := cts
final_PREVIOUS     := route
eco_PREVIOUS       := final
views_PREVIOUS     := eco

define run_stages
$(shell mkdir -p $(STAMPS))
$(foreach stage,$(1),$(file >$(STAMPS)/$(stage).recipe,$(value stage_$(stage))))
$(foreach stage,$(1),STAGE_MAKE='$(MAKE) --no-print-directory VARIANT=$(VARIANT) FLOW_ARGS="$(FLOW_ARGS)"' \
  STAGE_VARS='$(FLOW_VARS) $(if $(filter eco,$(stage)),$(ECO_VARS))' FLOW_HOME=$(FLOW_HOME) \
  scripts/stage.sh $(stage) $($(stage)_PREVIOUS) $(STAMPS) $(STAMPS)/$(stage).recipe $($(stage)_INPUTS) &&) true
endef

synth:     ; $(call run_stages,synth)
floorplan: ; $(call run_stages,synth floorplan)
place:     ; $(call run_stages,synth floorplan place)
cts:       ; $(call run_stages,synth floorplan place cts)
route:     ; $(call run_stages,synth floorplan place cts route)
final:     ; $(call run_stages,synth floorplan place cts route final)
eco:       ; $(call run_stages,synth floorplan place cts route final eco)
views:     ; $(call run_stages,$(STAGES))

# Each stage ends with a check of its database: unconstrained endpoints,
# constraints that match nothing, illegal macros and unconnected supplies
# fail the stage.
define stage_synth
$(ORFS) clean_synth
$(ORFS) synth
STAGE=synth $(CHECK) flow/scripts/check_stage.tcl 2>&1 | tee $(LOGS)/check_synth.log
flow/scripts/check_log.sh $(LOGS)/check_synth.log
endef

define stage_floorplan
$(ORFS) do-floorplan
STAGE=floorplan $(CHECK) flow/scripts/check_stage.tcl 2>&1 | tee $(LOGS)/check_floorplan.log
flow/scripts/check_log.sh $(LOGS)/check_floorplan.log
endef

define stage_place
$(ORFS) do-place
STAGE=place $(CHECK) flow/scripts/check_stage.tcl 2>&1 | tee $(LOGS)/check_place.log
flow/scripts/check_log.sh $(LOGS)/check_place.log
DATABASE=$(RESULTS)/3_place.odb IMAGE=$(BUILD)/outwash_cpr_placed.png QT_QPA_PLATFORM=offscreen \
  openroad -no_init -no_splash -exit flow/scripts/layout_image.tcl > $(LOGS)/layout_image.log 2>&1
endef

define stage_cts
$(ORFS) do-cts
STAGE=cts $(CHECK) flow/scripts/check_stage.tcl 2>&1 | tee $(LOGS)/check_cts.log
flow/scripts/check_log.sh $(LOGS)/check_cts.log
endef

define stage_route
$(ORFS) do-route
RESULTS_DIR=$(RESULTS) openroad -no_init -exit flow/scripts/connect_fill.tcl > $(LOGS)/connect_fill.log 2>&1
STAGE=route $(CHECK) flow/scripts/check_stage.tcl 2>&1 | tee $(LOGS)/check_route.log
flow/scripts/check_log.sh $(LOGS)/check_route.log
endef

define stage_final
$(ORFS) do-finish do-gds
STAGE=final $(CHECK) flow/scripts/check_stage.tcl 2>&1 | tee $(LOGS)/check_final.log
flow/scripts/check_log.sh $(LOGS)/check_final.log
endef

# The ECO starts from a copy of the routed database and its parasitics that
# it keeps beside the results, so that it can run again from the same point.
# The copies are taken again whenever the detailed route's database differs
# from the one they came from. The stock finish step rebuilds 6_1_fill.odb
# from 5_route.odb, so the ECO writes both.
ECO_INPUT := 6_1_fill_pre_eco

# Margins in ps. Resized nets are timed with their extracted wires, new
# nets without wire, so a setup margin of 20 ps read +5.0 ps before the
# route and +0.2 ps after it in run full4.
ECO_SETUP_MARGIN := 20
ECO_HOLD_MARGIN  := 10
ECO_VARS = ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN)

define stage_eco
cd $(RESULTS) && md5sum 5_2_route.odb > $(ECO_INPUT).check && \
if cmp -s $(ECO_INPUT).check $(ECO_INPUT).source; then \
  rm $(ECO_INPUT).check; \
else \
  cp 6_1_fill.odb $(ECO_INPUT).odb && cp 6_1_fill.sdc $(ECO_INPUT).sdc && \
  cp 6_final.spef $(ECO_INPUT).spef && mv $(ECO_INPUT).check $(ECO_INPUT).source; \
fi
$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=7_eco ECO_NAME=7_eco \
  ECO_INPUT=$(ECO_INPUT) ECO_OUTPUT='5_route 6_1_fill' ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) \
  ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN)
RESULTS_DIR=$(RESULTS) openroad -no_init -exit flow/scripts/connect_fill.tcl > $(LOGS)/connect_fill_eco.log 2>&1
$(ORFS) do-finish do-gds
STAGE=final $(CHECK) flow/scripts/check_stage.tcl 2>&1 | tee $(LOGS)/check_final.log
flow/scripts/check_log.sh $(LOGS)/check_final.log
endef

stage-synth:     ; $(stage_synth)
stage-floorplan: ; $(stage_floorplan)
stage-place:     ; $(stage_place)
stage-cts:       ; $(stage_cts)
stage-route:     ; $(stage_route)
stage-final:     ; $(stage_final)
stage-eco:       ; $(stage_eco)
stage-views:     ; $(stage_views)

# CI stops after global placement, which it may run without timing to stay
# near 20 minutes.
ci-place: VARIANT   = ci
ci-place: FLOW_ARGS = GPL_TIMING_DRIVEN=0 GPL_ROUTABILITY_DRIVEN=0
ci-place: floorplan
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	STAGE=global_place $(CHECK) flow/scripts/check_stage.tcl 2>&1 | tee $(LOGS)/check_global_place.log
	flow/scripts/check_log.sh $(LOGS)/check_global_place.log

#==============================================================================
# Views
#==============================================================================

# Views are written from the final database after the ECO. Parasitics and
# the LEF come first, one corner to a session, then the SDC of each mode,
# which is read back alone with the view netlist. The Liberty of each mode
# and corner is written from that SDC as a late and an early file, and
# every port group is timed through them and flat. A view that reads
# better than flat timing, or a figure on one side only, fails the stage.
# The LEF is held to the floorplan's pin sides.
VIEW_TIMEOUT := timeout 1800

define stage_views
mkdir -p $(VIEWS) $(LOGS)
cp $(RESULTS)/6_final.gds $(VIEWS)/outwash_cpr.gds
cp $(RESULTS)/6_final.v   $(VIEWS)/outwash_cpr.v
rm -f $(VIEWS)/outwash_cpr.sdc $(VIEWS)/outwash_cpr_*.lib $(LOGS)/compare_*.tsv
for corner in slow fast; do \
  VIEW_CORNER=$$corner VIEWS=$(VIEWS) LOGS=$(LOGS) $(CHECK) -threads 4 flow/scripts/write_views.tcl \
    > $(LOGS)/views_$$corner.log 2>&1 || exit 1; \
done
for mode in func shift; do \
  VIEW_MODE=$$mode VIEWS=$(VIEWS) LOGS=$(LOGS) $(CHECK) -threads 4 flow/scripts/write_view_sdc.tcl \
    > $(LOGS)/view_sdc_$$mode.log 2>&1 || exit 1; \
  VIEW_MODE=$$mode VIEWS=$(VIEWS) LOGS=$(LOGS) FLOW_HOME=$(FLOW_HOME) \
    sta -no_splash -threads 4 -exit scripts/check_views.tcl > $(LOGS)/check_views_$$mode.log 2>&1; \
  grep -q "check_views: $$mode: 0 misses" $(LOGS)/check_views_$$mode.log \
    || { grep -E '^(MISS|Error)' $(LOGS)/check_views_$$mode.log; exit 1; }; \
done
jobs=""; \
for mode in func shift; do for corner in slow fast; do \
  { VIEW_MODE=$$mode VIEW_CORNER=$$corner VIEWS=$(VIEWS) LOGS=$(LOGS) \
      $(VIEW_TIMEOUT) env $(CHECK) -threads 1 flow/scripts/write_views.tcl \
    && python3 scripts/view_margins.py $(LOGS)/views_$${mode}_$$corner $$mode $$corner $(VIEWS); \
  } > $(LOGS)/views_$${mode}_$$corner.log 2>&1 & jobs="$$jobs $$!"; \
done; done; \
status=0; for job in $$jobs; do wait $$job || status=1; done; \
[ $$status -eq 0 ] || { tail -n 3 $(LOGS)/views_*_*.log; exit 1; }
jobs=""; \
for mode in func shift; do for corner in slow fast; do \
  for side in flat view; do \
    VIEW_SIDE=$$side VIEW_MODE=$$mode VIEW_CORNER=$$corner VIEWS=$(VIEWS) LOGS=$(LOGS) FLOW_HOME=$(FLOW_HOME) \
      $(VIEW_TIMEOUT) sta -no_splash -threads 1 -exit scripts/compare_views.tcl \
      > $(LOGS)/compare_$${side}_$${mode}_$$corner.log 2>&1 || exit 1; \
    grep -q "^compare_views: $$side $$mode $$corner done" $(LOGS)/compare_$${side}_$${mode}_$$corner.log || exit 1; \
  done & jobs="$$jobs $$!"; \
done; done; \
status=0; for job in $$jobs; do wait $$job || status=1; done; \
VIEW_SIDE=verdict LOGS=$(LOGS) INTEGRATION_NOTES=doc/integration.rst \
  sta -no_splash -exit scripts/compare_views.tcl > $(LOGS)/compare_views.log 2>&1; \
cat $(LOGS)/compare_views.log; \
[ $$status -eq 0 ] || { echo "compare_views: a session failed, see $(LOGS)/compare_*.log"; exit 1; }; \
grep -q "^compare_views: 0 misses$$" $(LOGS)/compare_views.log
python3 scripts/lef_summary.py $(VIEWS)/outwash_cpr.lef > $(LOGS)/lef_summary.log; \
  status=$$?; cat $(LOGS)/lef_summary.log; exit $$status
endef

# Bump feed points of the sign-off IR run, from the M9 straps of the final
# database. ir-sources writes the table into the sign-off configuration and
# check-ir-sources fails when the committed table differs from the layout.
ir-sources check-ir-sources:
	mkdir -p $(LOGS)
	DATABASE=$(FINAL_DB) CONFIG=$(CONFIG) MODE=$(if $(filter ir-sources,$@),write,check) \
	  openroad -no_init -exit scripts/ir_sources.tcl 2>&1 | tee $(LOGS)/$@.log
	grep -q 'ir_sources: 0 misses' $(LOGS)/$@.log

# Clock arrival at the port registers, one corner a session
port-clocks:
	for corner in SS TT FF; do \
	  CORNER=$$corner DATABASE=$(GATE_DB) SPEF=$(GATE_SPEF) $(CHECK) scripts/port_clocks.tcl \
	    > $(BUILD)/port_clocks_$$corner.log 2>&1 || exit 1; \
	  grep 'port_clocks:\|worst slack' $(BUILD)/port_clocks_$$corner.log; \
	done

# Generated tables of the integration notes, from the views and the last
# sign-off run
SIGNOFF_OUT ?= $(BUILD)/signoff/outwash_cpr

integration-tables:
	python3 scripts/pin_table.py $(VIEWS)/outwash_cpr.lef --update doc/integration.rst
	python3 scripts/ir_bumps.py $(CONFIG) $(SIGNOFF_OUT)/ir --update doc/integration.rst

#==============================================================================
# Sign-off and floorplan checks
#==============================================================================

# Every stage whose inputs changed is built first, up to the views. Then the
# sign-off command runs every check in both modes at every corner, and the
# project's own checks run after it even when it fails; either failure fails
# the target. RECORD=1 writes runs/signoff.csv from this run, and RELEASE=1
# applies the release bars, under which an open item fails; the two go in
# runs of their own.
signoff: views
	status=0; \
	signoff run $(CONFIG) -j $(CORES) $(if $(RECORD),--record) $(if $(RELEASE),--release) || status=1; \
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

project-checks: check-netlist check-layout check-ir-sources check-loop-latency scan-sim reset-sim power-ratios

# Standard cells and area of each unit in the final database
unit-sizes:
	mkdir -p $(LOGS)
	DATABASE=$(FINAL_DB) openroad -no_init -threads 1 -exit scripts/unit_sizes.tcl 2>&1 | tee $(LOGS)/$@.log
	grep -q 'unit_sizes: 0 misses' $(LOGS)/$@.log

clean-flow:
	rm -rf $(WORK)/results/asap7/outwash_cpr/$(VARIANT) $(LOGS) $(REPORTS) $(WORK)/objects/asap7/outwash_cpr/$(VARIANT)

#==============================================================================
# Gate-level checks
#==============================================================================

# Each check writes its own netlist from GATE_DB. While the layout is not
# routed, an earlier database can be given with GATE_SPEF empty (parasitics
# then estimated from placement) and CLOCK_TREE=0 before the clock tree.
GATE_DB    ?= $(RESULTS)/6_final.odb
GATE_SPEF  ?= $(RESULTS)/6_final.spef
CLOCK_TREE ?= 1
GATE       := $(BUILD)/gate
RAM_MODELS := rtl/models/fakeregfile_64x64.v rtl/models/fakeregfile_32x46.v
NETLIST     = openroad -no_init -exit scripts/write_netlist.tcl
VERILATOR  := verilator --binary --timing -j 2 --x-initial unique --x-assign unique -Wno-fatal -Wno-lint -Wno-style

# Runs of the bench for power, each with its window in ns. The windows leave
# out reset, pipeline fill and, in idle, the traffic before and after.
POWER_RUNS := workload:180:2660 half_first:180:2300 idle:800:1900

scan-sim:
	rm -rf $(GATE)/scan
	mkdir -p $(GATE)/scan
	DATABASE=$(GATE_DB) NETLIST=$(GATE)/scan/outwash_cpr.v $(NETLIST) > $(GATE)/scan/netlist.log 2>&1
	DATABASE=$(GATE_DB) CHAINS=$(GATE)/scan/chains.hex \
	  openroad -no_init -exit scripts/scan_chains.tcl 2>&1 | tee $(GATE)/scan/chains.log
	grep -q 'scan_chains: 0 failures' $(GATE)/scan/chains.log
	python3 scripts/cell_models.py $(GATE)/scan/outwash_cpr.v $(GATE)/scan/cells.v --sequential project
	iverilog -g2012 -s cpr_scan_tb -o $(GATE)/scan/scan.vvp tb/cpr_scan_tb.sv \
	  $(GATE)/scan/outwash_cpr.v $(GATE)/scan/cells.v $(RAM_MODELS) > $(GATE)/scan/build.log 2>&1
	vvp -n $(GATE)/scan/scan.vvp +chains=$(GATE)/scan/chains.hex 2>&1 | tee $(GATE)/scan/sim.log
	grep -q 'SCAN PASS' $(GATE)/scan/sim.log

reset-sim:
	rm -rf $(GATE)/reset
	mkdir -p $(GATE)/reset
	DATABASE=$(GATE_DB) NETLIST=$(GATE)/reset/outwash_cpr.v $(NETLIST) > $(GATE)/reset/netlist.log 2>&1
	python3 scripts/cell_models.py $(GATE)/reset/outwash_cpr.v $(GATE)/reset/cells.v --sequential kit
	iverilog -g2012 -s cpr_reset_tb -o $(GATE)/reset/reset.vvp tb/cpr_reset_tb.sv \
	  $(GATE)/reset/outwash_cpr.v $(GATE)/reset/cells.v $(RAM_MODELS) > $(GATE)/reset/build.log 2>&1
	for order in both main_first ring_first; do \
	  vvp -n $(GATE)/reset/reset.vvp +order=$$order 2>&1 | tee $(GATE)/reset/sim_$$order.log; \
	  grep -q 'RESET PASS' $(GATE)/reset/sim_$$order.log || { echo "reset-sim: order $$order fails"; exit 1; }; \
	done

# The dumps are large, so each is cut to its window at once and all are
# removed after the power runs. TT judges the ratios and FF gives the same
# figures for the chip's budget.
power-ratios:
	rm -rf $(GATE)/power
	mkdir -p $(GATE)/power
	DATABASE=$(GATE_DB) NETLIST=$(GATE)/power/outwash_cpr.v $(NETLIST) > $(GATE)/power/netlist.log 2>&1
	python3 scripts/cell_models.py $(GATE)/power/outwash_cpr.v $(GATE)/power/cells.v --sequential project
	$(VERILATOR) --trace --trace-underscore --top-module cpr_activity -Mdir $(GATE)/power/obj \
	  tb/cpr_activity.sv tb/cpr_tb.sv $(GATE)/power/outwash_cpr.v $(GATE)/power/cells.v $(RAM_MODELS) \
	  > $(GATE)/power/build.log 2>&1
	for entry in $(POWER_RUNS); do \
	  set -- $$(echo $$entry | tr : ' '); \
	  $(GATE)/power/obj/Vcpr_activity +test=$$1 +period_ns=0.889 +vcd=$(GATE)/power/$$1.full.vcd \
	    +verilator+rand+reset+2 > $(GATE)/power/$$1.log 2>&1; \
	  grep -q 'BENCH PASS' $(GATE)/power/$$1.log || { echo "power-ratios: $$1 fails on the netlist"; exit 1; }; \
	  python3 scripts/vcd_window.py $(GATE)/power/$$1.full.vcd $(GATE)/power/$$1.vcd --from-ns $$2 --to-ns $$3 || exit 1; \
	  rm $(GATE)/power/$$1.full.vcd; \
	done
	for corner in TT FF; do \
	  CORNER=$$corner DATABASE=$(GATE_DB) SPEF=$(GATE_SPEF) CLOCK_TREE=$(CLOCK_TREE) FLOW_HOME=$(FLOW_HOME) \
	    FLOW_SDC=flow/constraints/outwash_cpr.sdc FULL_VCD=$(GATE)/power/workload.vcd \
	    HALF_VCD=$(GATE)/power/half_first.vcd IDLE_VCD=$(GATE)/power/idle.vcd \
	    openroad -no_init -exit scripts/power_ratios.tcl 2>&1 | tee $(GATE)/power/power_$$corner.log; \
	done
	rm -f $(GATE)/power/*.vcd
	grep -q 'POWER PASS' $(GATE)/power/power_TT.log
	grep -q 'POWER PASS' $(GATE)/power/power_FF.log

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

# Final layout coloured by unit, drawn by KLayout's Python module
PYTHON_EXE ?= python3

units-picture:
	$(PYTHON_EXE) scripts/layout_units.py --def $(RESULTS)/6_final.def --netlist $(RESULTS)/6_final.v \
	  --output runs/outwash_cpr_units.png
