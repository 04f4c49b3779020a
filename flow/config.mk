#==============================================================================
# config.mk  ORFS settings for the outwash_cpr macro
#==============================================================================

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
RTL_ROOT     ?= $(PROJECT_ROOT)
PHASE_BITS   ?= 8

export DESIGN_NAME     = outwash_cpr
export DESIGN_NICKNAME = outwash_cpr
export PLATFORM        = asap7

#==============================================================================
# Sources
#==============================================================================

# The macro models in rtl/models are for simulation only, and the register
# files are read as black boxes from their Liberty views.
DESIGN_FILES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(RTL_ROOT)/design.json)

export VERILOG_FILES     = $(addprefix $(RTL_ROOT)/,$(filter-out rtl/models/%,$(DESIGN_FILES)))
export VERILOG_TOP_PARAMS = PHASE_BITS $(PHASE_BITS)
export SDC_FILE          = $(PROJECT_ROOT)/flow/constraints/outwash_cpr.sdc
export FLOW_SDC          = $(SDC_FILE)
export FLOW_SCRIPTS      = $(PROJECT_ROOT)/flow/scripts

#==============================================================================
# Macros
#==============================================================================

MACRO_NAMES = fakeregfile_64x64 fakeregfile_32x46

export ADDITIONAL_LEFS = $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(name).lef)
export ADDITIONAL_LIBS = $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(name).lib)
export GDS_ALLOW_EMPTY = fake.*

#==============================================================================
# Corners
#==============================================================================

# Synthesis maps at the slow corner, and the later stages repair both.
export CORNER          = WC
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export ASAP7_USE_VT    = LVT RVT SLVT

#==============================================================================
# Synthesis
#==============================================================================

export ABC_CLOCK_PERIOD_IN_PS = 889
export ADDER_MAP_FILE         =
export SYNTH_ARGS             = -noabc
export SYNTH_HIERARCHICAL     = 0

#==============================================================================
# Floorplan
#==============================================================================

export CORE_TARGET_UTILIZATION = 0.53
export CORE_TARGET_ASPECT      = 1.6
export CORE_TARGET_MARGIN      = 2.16

# The outline frozen with the RTL (specification, section 13), width and
# height of the core in um; the die adds the margin on each side.
export CORE_OUTLINE           ?= 182.304 113.940

export PRE_FLOORPLAN_TCL   = $(FLOW_SCRIPTS)/size_core.tcl
export FOOTPRINT_TCL       = $(FLOW_SCRIPTS)/place_pins.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_SCRIPTS)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/place_macros.tcl
export PDN_TCL             = $(FLOW_SCRIPTS)/pdn.tcl

export IO_PLACER_H         = M4
export IO_PLACER_V         = M5
export MACRO_PLACE_HALO    = 4 4
export MACRO_ROWS_HALO_X   = 1.08
export MACRO_ROWS_HALO_Y   = 1.08

#==============================================================================
# Placement
#==============================================================================

export LAYER_PARASITICS_FILE  = $(FLOW_SCRIPTS)/wire_rc.tcl
export POST_GLOBAL_PLACE_TCL  = $(FLOW_SCRIPTS)/post_global_place.tcl
export POST_DETAIL_PLACE_TCL  = $(FLOW_SCRIPTS)/connect_supplies.tcl
export GPL_TIMING_DRIVEN      ?= 1
export GPL_ROUTABILITY_DRIVEN ?= 1
export PLACE_DENSITY          ?= 0.62
export SETUP_SLACK_MARGIN     = 0
export HOLD_SLACK_MARGIN      = 10
export TNS_END_PERCENT        = 100

#==============================================================================
# Clock tree and routing
#==============================================================================

export PRE_CTS_TCL            = $(FLOW_SCRIPTS)/pre_cts.tcl
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_L
export CTS_CLUSTER_SIZE       = 20
export CTS_CLUSTER_DIAMETER   = 20
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_SCRIPTS)/post_cts.tcl
export MIN_ROUTING_LAYER      = M2
export MAX_ROUTING_LAYER      = M7
export PRE_FINAL_REPORT_TCL   = $(FLOW_SCRIPTS)/wire_rc.tcl
