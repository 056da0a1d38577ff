# ==============================================================================
# config.mk : ORFS design settings of the fct_port partition
# ==============================================================================

PORT_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT  := $(abspath $(PORT_FLOW_DIR)/../..)

include $(PROJECT_ROOT)/flow/common/settings.mk

export DESIGN_NAME     = fct_port
export DESIGN_NICKNAME = fct_port

# ==============================================================================
# Sources
# ==============================================================================

# Spine units stay out of the partition's read
TOP_ONLY_UNITS = fct_top fct_clock_reset fct_clock_mux fct_reset_sync fct_pll \
                 fct_pll_ctrl fct_apb_regs fct_core_config fct_stream_pipe fct_ts_mapper \
                 fct_scan_lockup

PORT_PACKAGES = $(sort $(wildcard $(PROJECT_ROOT)/rtl/*_pkg.sv))
PORT_UNITS    = $(filter-out $(PORT_PACKAGES) $(foreach unit,$(TOP_ONLY_UNITS),$(PROJECT_ROOT)/rtl/$(unit).sv), \
                  $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv)))

export VERILOG_FILES  = $(PORT_PACKAGES) $(PORT_UNITS)
export SDC_FILE       = $(PROJECT_ROOT)/constraints/fct_port.func.sdc

# Register files: platform views, typical Liberty only
REGISTER_FILES = fakeregfile_128x64 fakeregfile_64x64

export ADDITIONAL_LEFS = $(foreach macro,$(REGISTER_FILES),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(REGISTER_FILES),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export GDS_ALLOW_EMPTY = fake.*

# ==============================================================================
# Floorplan
# ==============================================================================

# Outline, stacks and pin windows, derived from each new synthesis
PORT_FLOORPLAN_DIR         = $(WORK_HOME)/floorplan
export PORT_FLOORPLAN_TCL  = $(PORT_FLOORPLAN_DIR)/floorplan.tcl
-include $(PORT_FLOORPLAN_DIR)/outline.mk

$(PORT_FLOORPLAN_TCL): $(RESULTS_DIR)/1_2_yosys.v $(PORT_FLOW_DIR)/floorplan.toml $(PORT_FLOW_DIR)/floorplan.py
	mkdir -p $(REPORTS_DIR)
	python3 $(PROJECT_ROOT)/scripts/cell_count.py $< --top $(DESIGN_NAME) --macro $(REGISTER_FILES) \
	  --liberty $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_SS_nldm_2*.lib*) \
	  --json $(REPORTS_DIR)/cells.json > $(REPORTS_DIR)/cells.txt
	python3 $(PORT_FLOW_DIR)/floorplan.py --settings $(PORT_FLOW_DIR)/floorplan.toml \
	  --cells $(REPORTS_DIR)/cells.json --lef-dir $(PLATFORM_DIR)/lef --out $(PORT_FLOORPLAN_DIR) \
	  > $(REPORTS_DIR)/floorplan.txt
	touch $@

$(RESULTS_DIR)/2_1_floorplan.odb: $(PORT_FLOORPLAN_TCL)

export MACRO_PLACEMENT_TCL = $(PORT_FLOW_DIR)/macro_place.tcl
export IO_CONSTRAINTS      = $(PORT_FLOW_DIR)/pin_place.tcl
export PDN_TCL             = $(PORT_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL        = $(PROJECT_ROOT)/flow/common/supply_check.tcl

export MACRO_PLACE_HALO  = 1 1
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# ==============================================================================
# Placement
# ==============================================================================

export PLACE_DENSITY = 0.60

export POST_DETAIL_PLACE_TCL = $(PROJECT_ROOT)/flow/common/supply_check.tcl

# Slew repair before routing aims 15% under the limit. The routed partition
# has missed the 150 ps limit on pins that this repair had passed on estimated
# wires: seven in the second pass, and three in the third before its threshold
# swap, the last of them scan_out[5] at 165.6 ps, which no swap could mend
export SLEW_MARGIN = 15

# ==============================================================================
# Scan
# ==============================================================================

# Flops are swapped after the floorplan and stitched once globally placed
export SCAN_CHAINS                   = 8
export POST_FLOORPLAN_TCL            = $(PROJECT_ROOT)/flow/common/scan_swap.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_ROOT)/flow/common/scan_stitch.tcl

# Chains are regrouped by clock leaf once the tree is built
export SCAN_REORDER = 1

# ==============================================================================
# Clock tree
# ==============================================================================

export CTS_BUF_LIST           = BUFx12_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(PROJECT_ROOT)/flow/common/cts_pre.tcl
export POST_CTS_TCL           = $(PROJECT_ROOT)/flow/common/cts_post.tcl
export FLOW_SDC_FUNC          = $(PROJECT_ROOT)/constraints/fct_port.func.sdc

# Flat timing reads hold inside a partition a few ps worse than alone
export HOLD_SLACK_MARGIN = 15

# Register files take their clock this many tree levels above their leaf,
# through a buffer of the tree's size
export CTS_MACRO_LEVELS = 1
export CTS_MACRO_BUFFER = BUFx12_ASAP7_75t_L

# Scan enable's earliest arrival in the flow counts from this clock
export FLOW_SCAN_EN_CLOCK = core_clk

# ==============================================================================
# Routing
# ==============================================================================

export FASTROUTE_TCL = $(PORT_FLOW_DIR)/fastroute.tcl

# ==============================================================================
# ECO on the routed database
# ==============================================================================

# Sign-off's slew limit at SS (ps), which the threshold swap works to
export ECO_SLEW_LIMIT = 150

# The routed ECO's slew target under that limit (%) and hold margin (ps)
export ECO_SLEW_MARGIN = 0
export ECO_HOLD_MARGIN = 5
