# ==============================================================================
# config.mk : ORFS design settings of the fct_top spine
# ==============================================================================

TOP_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(TOP_FLOW_DIR)/../..)

include $(PROJECT_ROOT)/flow/common/settings.mk

export DESIGN_NAME     = fct_top
export DESIGN_NICKNAME = fct_top

# ==============================================================================
# Sources
# ==============================================================================

TOP_PACKAGES = $(sort $(wildcard $(PROJECT_ROOT)/rtl/*_pkg.sv))
TOP_UNITS    = $(filter-out $(TOP_PACKAGES), $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv)))

export VERILOG_FILES = $(TOP_PACKAGES) $(TOP_UNITS)
export SDC_FILE      = $(PROJECT_ROOT)/constraints/fct_top.func.sdc

# The partitions are hardened: only their ports are read here
export SYNTH_BLACKBOXES = fct_port

export ABC_CLOCK_PERIOD_IN_PS = 941

# ==============================================================================
# Hardened partition and PLL
# ==============================================================================

# Partition views are written from its placed database into build/fct_top/partition
PARTITION_DIR = $(WORK_HOME)/partition
PLL_VIEWS     = $(PROJECT_ROOT)/views/pll

export ADDITIONAL_LEFS += $(PLL_VIEWS)/fct_pll.lef $(PARTITION_DIR)/fct_port.lef

# Synthesis reads the partition's register files by their Liberty alone, as
# its RTL is parsed for the ports. The partition's own views join the corners
# only, so that new views do not start synthesis again.
export ADDITIONAL_LIBS = $(PLL_VIEWS)/fct_pll_ss.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib

export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PLL_VIEWS)/fct_pll_ss.lib $(PARTITION_DIR)/fct_port_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PLL_VIEWS)/fct_pll_ff.lib $(PARTITION_DIR)/fct_port_fast.lib

# ==============================================================================
# Floorplan
# ==============================================================================

# Notched outline, partitions, PLL, bump sites and pin windows from floorplan.py
export TOP_FLOORPLAN_TCL = $(WORK_HOME)/floorplan/floorplan.tcl
-include $(WORK_HOME)/floorplan/outline.mk

$(RESULTS_DIR)/2_1_floorplan.odb: $(TOP_FLOORPLAN_TCL)

# Macros and pins are placed in the floorplan step, which also skips the
# flow's own pin placer
export FOOTPRINT_TCL = $(TOP_FLOW_DIR)/footprint.tcl
export TAPCELL_TCL   = $(TOP_FLOW_DIR)/tapcell.tcl
export PDN_TCL       = $(TOP_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL  = $(TOP_FLOW_DIR)/pll_pins.tcl
export FLOW_ROOT_DIR = $(PROJECT_ROOT)

export MACRO_PLACE_HALO  = 1 1
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# ==============================================================================
# Placement
# ==============================================================================

export PLACE_DENSITY = 0.55

export POST_DETAIL_PLACE_TCL = $(TOP_FLOW_DIR)/connect_supplies.tcl

# ==============================================================================
# Scan
# ==============================================================================

# Chain k runs through chain k of every partition, then the spine's own flops.
# The reset synchronizers stay plain, since their first stages clear
# asynchronously.
export SCAN_CHAINS           = 8
export SCAN_PARTITIONS       = u_port0 u_port1 u_port2 u_port3
export SCAN_EXCLUDE          = u_clock_reset/u_*_reset/*
export POST_FLOORPLAN_TCL    = $(PROJECT_ROOT)/flow/common/scan_swap.tcl
export PRE_GLOBAL_PLACE_TCL  = $(TOP_FLOW_DIR)/scan_enable.tcl
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/scan_stitch.tcl
export PRE_RESIZE_TCL        = $(TOP_FLOW_DIR)/scan_mode.tcl

# ==============================================================================
# Clock tree
# ==============================================================================

export CTS_BUF_LIST           = BUFx12_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1

# With the partitions and the notch as obstructions, the tree builder moved
# its branch points onto the channel between the partitions, and left leaf
# buffers up to 75 um from the spine's registers (110 ps of clock slew at
# TT). With obstruction handling off, legalization moved no clock buffer by
# more than 1 um. CTS_ARGS replaces the flow's own flags, which are repeated.
export CTS_CLUSTER_SIZE     = 10
export CTS_CLUSTER_DIAMETER = 20
export CTS_ARGS             = -sink_clustering_enable -repair_clock_nets -no_obstruction_aware \
                              -sink_clustering_size $(CTS_CLUSTER_SIZE) \
                              -sink_clustering_max_diameter $(CTS_CLUSTER_DIAMETER) \
                              -buf_list $(CTS_BUF_LIST)
export PRE_CTS_TCL            = $(TOP_FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL           = $(TOP_FLOW_DIR)/cts_post.tcl
export FLOW_SDC_FUNC          = $(PROJECT_ROOT)/constraints/fct_top.func.sdc

export HOLD_SLACK_MARGIN = 15

# The flow times the partitions by their Liberty views, flat timing by their
# netlists and extraction. In release 1.0's second attempt the flow ended at
# 0.0 ps of setup at SS, and flat timing read -7.3 ps on core_ready into
# u_port0's reset register (+30 to +34 ps into the other three partitions).
# Repair aims 20 ps over zero to cover the difference between the two.
export SETUP_SLACK_MARGIN = 20

# Global-route estimates read long nets in the APB register file under their
# extracted slew: 11% in the second pass, and in the fourth pass ten pins of
# u_apb_regs reached 179.1 ps at SS in sign-off against the 150 ps limit, after
# repair aimed at 120 ps, so the estimate read those nets at least a third
# under the extraction. Repair now aims 35% under the limit (97.5 ps).
export SLEW_MARGIN = 35

# What repair leaves over the limit on the extracted top is swapped to the
# fastest flavour of the same cell on the routed database (fct_top_eco)
export ECO_SLEW_LIMIT = 150

# Read by the tree hooks; the spine itself has no register files
export CTS_MACRO_LEVELS = 1
export CTS_MACRO_BUFFER = BUFx12_ASAP7_75t_L

# Scan enable's earliest arrival in the flow counts from this clock, which
# the test clock follows in shift
export FLOW_SCAN_EN_CLOCK = core_clk

# ==============================================================================
# Final report and GDS
# ==============================================================================

export PRE_FINAL_REPORT_TCL = $(TOP_FLOW_DIR)/final_report_pre.tcl

# The routed partition's own GDS goes into the top's. The PLL has no GDS, and
# the register files inside the partition are abstracts only.
export ADDITIONAL_GDS  = $(PROJECT_ROOT)/build/fct_port/results/6_final.gds
export GDS_ALLOW_EMPTY = fct_pll|fakeregfile_.*
