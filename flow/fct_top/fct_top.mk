# ==============================================================================
# fct_top.mk : fct_top spine from synthesis to GDS
# ==============================================================================

include $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../common/orfs.mk)

TOP_WORK      = $(FLOW_ROOT)/build/fct_top
TOP_RESULTS   = $(TOP_WORK)/results
TOP_REPORTS   = $(TOP_WORK)/reports
TOP_PARTITION = $(TOP_WORK)/partition
TOP_FLOW      = $(call orfs_make,fct_top)
TOP_MACROS    = fct_port fct_pll
TOP_SDC_FUNC  = $(FLOW_ROOT)/constraints/fct_top.func.sdc
TOP_SDC_SHIFT = $(FLOW_ROOT)/constraints/fct_top.shift.sdc
TOP_SCRIPTS   = $(FLOW_ROOT)/flow/fct_top

# Views come from the routed partition with its parasitics. CI places the
# partition only, and without a routed database the placed one serves.
PARTITION_RESULTS = $(FLOW_ROOT)/build/fct_port/results
PARTITION_ROUTED  = $(PARTITION_RESULTS)/6_final.odb
PARTITION_ODB     = $(if $(wildcard $(PARTITION_ROUTED)),$(PARTITION_ROUTED),$(PARTITION_RESULTS)/3_place.odb)
PARTITION_SPEF    = $(if $(wildcard $(PARTITION_ROUTED)),$(PARTITION_RESULTS)/6_final.spef)

# Standard-cell areas for the cell count; the corner does not change them
TOP_CELL_LIBERTY = $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_SS_nldm_2*.lib*)

.PHONY: fct_top_synth fct_top_partition fct_top_outline fct_top_floorplan fct_top_place fct_top_cts \
        fct_top_grt fct_top_route fct_top_finish fct_top_eco fct_top_eco_swap fct_top_final \
        fct_top_check fct_top_check_floorplan fct_top_clean

# ==============================================================================
# Synthesis
# ==============================================================================

# Yosys alone: the partition is a black box by its ports, so synthesis needs
# none of its views
fct_top_synth:
	$(TOP_FLOW) $(TOP_RESULTS)/1_2_yosys.v
	cp -p $(TOP_RESULTS)/1_2_yosys.v $(TOP_RESULTS)/1_synth.v
	mkdir -p $(TOP_REPORTS)
	python3 $(FLOW_ROOT)/scripts/cell_count.py $(TOP_RESULTS)/1_2_yosys.v --top fct_top \
	  --liberty $(TOP_CELL_LIBERTY) --macro $(TOP_MACROS) \
	  --json $(TOP_REPORTS)/cells.json > $(TOP_REPORTS)/cells.txt
	cat $(TOP_REPORTS)/cells.txt

# ==============================================================================
# Partition views
# ==============================================================================

# The partition is built by its own flow, which may be running at the same
# time in the same folder, so it is never started from here
$(PARTITION_ODB):
	@echo "fct_top: $@ is missing; build the partition first (make fct_port_place or fct_port_final)" >&2
	@exit 1

# One session per corner, since a session with several corners gives every
# view the slow clock-to-output
$(TOP_PARTITION)/fct_port_%.lib: $(PARTITION_ODB) $(TOP_SCRIPTS)/partition_views.tcl \
                                 $(FLOW_ROOT)/flow/common/view_arcs.tcl \
                                 $(FLOW_ROOT)/constraints/fct_port.func.sdc $(TOP_SDC_FUNC) $(TOP_SDC_SHIFT)
	mkdir -p $(TOP_PARTITION)
	$(TOP_FLOW) run RUN_SCRIPT=$(TOP_SCRIPTS)/partition_views.tcl RUN_LOG_NAME_STEM=partition_$* \
	  VIEW_CORNER=$* VIEW_ODB=$(PARTITION_ODB) VIEW_SPEF=$(PARTITION_SPEF) VIEW_DIR=$(TOP_PARTITION) \
	  VIEW_SDC=$(FLOW_ROOT)/constraints/fct_port.func.sdc

$(TOP_PARTITION)/fct_port.lef $(TOP_PARTITION)/fct_port_slow.latency: $(TOP_PARTITION)/fct_port_slow.lib
$(TOP_PARTITION)/fct_port_fast.latency: $(TOP_PARTITION)/fct_port_fast.lib

fct_top_partition: $(TOP_PARTITION)/fct_port.lef $(TOP_PARTITION)/fct_port_fast.lib \
                   $(TOP_PARTITION)/fct_port_typical.lib

# ==============================================================================
# Floorplan
# ==============================================================================

fct_top_outline: fct_top_synth fct_top_partition
	mkdir -p $(TOP_REPORTS)
	python3 $(TOP_SCRIPTS)/floorplan.py \
	  --settings $(TOP_SCRIPTS)/floorplan.toml \
	  --partition-lef $(TOP_PARTITION)/fct_port.lef \
	  --pll-lef $(FLOW_ROOT)/views/pll/fct_pll.lef \
	  --out $(TOP_WORK)/floorplan > $(TOP_REPORTS)/floorplan.txt
	cat $(TOP_REPORTS)/floorplan.txt
	$(TOP_FLOW) floorplan

fct_top_floorplan: fct_top_outline
	$(TOP_FLOW) run RUN_SCRIPT=$(FLOW_ROOT)/flow/common/flow_checks.tcl RUN_LOG_NAME_STEM=2_checks_func \
	  CHECK_ODB=2_floorplan.odb CHECK_SDC=$(TOP_SDC_FUNC)

# ==============================================================================
# Placement
# ==============================================================================

# The constraint, macro and supply checks come last, so that a failing check
# still leaves the placed database, its timing and its picture
fct_top_place: fct_top_outline
	$(TOP_FLOW) place
	$(TOP_FLOW) run RUN_SCRIPT=$(FLOW_ROOT)/flow/common/place_report.tcl RUN_LOG_NAME_STEM=3_place_report
	$(TOP_FLOW) run RUN_SCRIPT=$(TOP_SCRIPTS)/place_image.tcl RUN_LOG_NAME_STEM=3_place_image \
	  IMAGE_STAGE=3_place IMAGE_FILE=$(TOP_WORK)/fct_top_place.png
	$(TOP_FLOW) run RUN_SCRIPT=$(FLOW_ROOT)/flow/common/flow_checks.tcl RUN_LOG_NAME_STEM=3_checks_func \
	  CHECK_ODB=3_place.odb CHECK_SDC=$(TOP_SDC_FUNC)
	$(TOP_FLOW) run RUN_SCRIPT=$(FLOW_ROOT)/flow/common/flow_checks.tcl RUN_LOG_NAME_STEM=3_checks_shift \
	  CHECK_ODB=3_place.odb CHECK_SDC=$(TOP_SDC_SHIFT)

# ==============================================================================
# Clock tree
# ==============================================================================

# Each stage below starts from the database of the one before, which the
# target before builds when it is missing
$(TOP_RESULTS)/3_place.odb:
	$(MAKE) --no-print-directory fct_top_place

$(TOP_RESULTS)/4_cts.odb:
	$(MAKE) --no-print-directory fct_top_cts

$(TOP_RESULTS)/5_1_grt.odb:
	$(MAKE) --no-print-directory fct_top_grt

$(TOP_RESULTS)/5_route.odb:
	$(MAKE) --no-print-directory fct_top_route

# The tree step repairs hold in the functional mode only, where the crossings
# between the core, reference and APB domains carry no hold check. In shift
# they are paths on one test clock, so the shift mode is repaired in a session
# of its own before global routing. That session loads the fast corner alone,
# as sign-off does: with both corners loaded it read shift hold 9 ps better.
fct_top_cts: $(TOP_RESULTS)/3_place.odb
	$(TOP_FLOW) cts
	$(TOP_FLOW) run RUN_SCRIPT=$(TOP_SCRIPTS)/hold_shift.tcl RUN_LOG_NAME_STEM=4_2_hold_shift CORNERS=fast \
	  ECO_INPUT=$(TOP_RESULTS)/4_cts.odb ECO_SDC=$(TOP_SDC_SHIFT) \
	  ECO_OUTPUT=$(TOP_RESULTS)/4_cts.odb
	$(TOP_FLOW) run RUN_SCRIPT=$(TOP_SCRIPTS)/stage_report.tcl RUN_LOG_NAME_STEM=4_stage_report REPORT_STAGE=4_cts
	$(TOP_FLOW) run RUN_SCRIPT=$(FLOW_ROOT)/flow/common/flow_checks.tcl RUN_LOG_NAME_STEM=4_checks_func \
	  CHECK_ODB=4_cts.odb CHECK_SDC=$(TOP_SDC_FUNC)
	$(TOP_FLOW) run RUN_SCRIPT=$(FLOW_ROOT)/flow/common/flow_checks.tcl RUN_LOG_NAME_STEM=4_checks_shift \
	  CHECK_ODB=4_cts.odb CHECK_SDC=$(TOP_SDC_SHIFT) CHECK_LAYOUT=0

# ==============================================================================
# Routing
# ==============================================================================

# Global routing is judged before the detailed router starts: the flow stops
# on overflow, and the summary gives the slack after its repair
fct_top_grt: $(TOP_RESULTS)/4_cts.odb
	$(TOP_FLOW) grt
	$(TOP_FLOW) run RUN_SCRIPT=$(TOP_SCRIPTS)/stage_report.tcl RUN_LOG_NAME_STEM=5_1_stage_report REPORT_STAGE=5_1_grt

fct_top_route: $(TOP_RESULTS)/5_1_grt.odb
	$(TOP_FLOW) route
	$(TOP_FLOW) run RUN_SCRIPT=$(FLOW_ROOT)/flow/common/flow_checks.tcl RUN_LOG_NAME_STEM=5_checks_func \
	  CHECK_ODB=5_route.odb CHECK_SDC=$(TOP_SDC_FUNC) CHECK_LAYOUT=0

# ==============================================================================
# Fill, final report and GDS
# ==============================================================================

# Fill cells join their supplies in the final report, so the layout checks
# come after it. The GDS merges the routed partition's own.
fct_top_finish: $(TOP_RESULTS)/5_route.odb
	$(TOP_FLOW) finish
	$(TOP_FLOW) run RUN_SCRIPT=$(TOP_SCRIPTS)/stage_report.tcl RUN_LOG_NAME_STEM=6_stage_report REPORT_STAGE=6_final
	$(TOP_FLOW) run RUN_SCRIPT=$(FLOW_ROOT)/flow/common/flow_checks.tcl RUN_LOG_NAME_STEM=6_checks_func \
	  CHECK_ODB=6_final.odb CHECK_SDC=$(TOP_SDC_FUNC)
	$(TOP_FLOW) run RUN_SCRIPT=$(FLOW_ROOT)/flow/common/flow_checks.tcl RUN_LOG_NAME_STEM=6_checks_shift \
	  CHECK_ODB=6_final.odb CHECK_SDC=$(TOP_SDC_SHIFT) CHECK_LAYOUT=0

# ==============================================================================
# ECO
# ==============================================================================

# Hold misses that only flat timing shows, on paths from the top's inputs into
# a partition, are repaired by swapping spine cells on those paths to a slower
# threshold flavour of the same cell, and setup misses that only flat timing
# shows by swapping spine cells to a faster one (scripts/top_hold_swap.sh
# finds both on both levels timed flat). Then the drivers of pins over the slew limit on the
# extracted top take the fastest flavour of the same cell
# (flow/common/eco_swap.tcl, as in the partition). Footprint, pins and wires
# stay, so only the GDS is written again. The result goes to build/fct_top/swap and then replaces the
# final files, whose earlier copies are kept as 6_final_pre_eco. The stamp
# holds the checksums of both levels' final databases and of the scripts: with
# all unchanged the target does nothing; with a script or the partition
# changed it starts again from the copies kept before the swap. The swap keeps
# its own objects folder, whose GDS layer file names the LEFs relative to the
# swap's DEF folder.
TOP_SWAP         = $(TOP_WORK)/swap
TOP_SWAP_RESULTS = $(TOP_SWAP)/results
TOP_SWAP_FLOW    = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_ROOT)/flow/fct_top/config.mk WORK_HOME=$(TOP_WORK) \
  RESULTS_DIR=$(TOP_SWAP_RESULTS) LOG_DIR=$(TOP_SWAP)/logs REPORTS_DIR=$(TOP_SWAP)/reports \
  OBJECTS_DIR=$(TOP_SWAP)/objects NUM_CORES=$(FLOW_THREADS) DONT_USE_CELLS='$(FLOW_DONT_USE)'
TOP_FINAL_FILES  = odb gds spef v def sdc
TOP_SWAP_STAMP   = $(TOP_WORK)/swap_final.md5
SLEW_SWAP_SCRIPT = $(FLOW_ROOT)/flow/common/eco_swap.tcl
TOP_SWAP_INPUTS  = $(PARTITION_RESULTS)/6_final.odb $(TOP_SCRIPTS)/eco_swap.tcl $(SLEW_SWAP_SCRIPT) \
  $(FLOW_ROOT)/scripts/top_hold_swap.sh $(FLOW_ROOT)/scripts/flat_hold_swap.tcl $(FLOW_ROOT)/scripts/flat_load.tcl \
  $(TOP_SDC_FUNC) $(TOP_SDC_SHIFT)

$(TOP_RESULTS)/6_final.odb:
	$(MAKE) --no-print-directory fct_top_finish

fct_top_eco: $(TOP_RESULTS)/6_final.odb
	@if [ -f $(TOP_SWAP_STAMP) ] && md5sum --status -c $(TOP_SWAP_STAMP); then \
	  echo "fct_top_eco: the final files already carry this swap"; \
	else \
	  $(MAKE) --no-print-directory fct_top_eco_swap; \
	fi

fct_top_eco_swap:
	if [ -f $(TOP_SWAP_STAMP) ] && grep 'results/6_final.odb' $(TOP_SWAP_STAMP) | grep fct_top | md5sum --status -c; then \
	  for kind in $(TOP_FINAL_FILES); do \
	    cp -p $(TOP_RESULTS)/6_final_pre_eco.$$kind $(TOP_RESULTS)/6_final.$$kind || exit 1; \
	  done; \
	fi
	rm -rf $(TOP_SWAP) $(TOP_SWAP_STAMP)
	mkdir -p $(TOP_SWAP_RESULTS) $(TOP_SWAP)/logs $(TOP_SWAP)/reports
	bash $(FLOW_ROOT)/scripts/top_hold_swap.sh $(TOP_SWAP)/swaps.txt $(TOP_SWAP)/logs
	$(TOP_FLOW) run RUN_SCRIPT=$(TOP_SCRIPTS)/eco_swap.tcl RUN_LOG_NAME_STEM=6_eco_swap \
	  ECO_RESULTS=$(TOP_SWAP_RESULTS) ECO_SWAP_LIST=$(TOP_SWAP)/swaps.txt
	cp -p $(TOP_RESULTS)/6_final.spef $(TOP_RESULTS)/6_final.sdc $(TOP_SWAP_RESULTS)/
	$(TOP_SWAP_FLOW) run RUN_SCRIPT=$(SLEW_SWAP_SCRIPT) RUN_LOG_NAME_STEM=6_eco_slew \
	  ECO_RESULTS=$(TOP_SWAP_RESULTS) ECO_SPEF=$(TOP_RESULTS)/6_final.spef
	$(TOP_SWAP_FLOW) do-gds
	for kind in $(TOP_FINAL_FILES); do \
	  cp -p $(TOP_RESULTS)/6_final.$$kind $(TOP_RESULTS)/6_final_pre_eco.$$kind && \
	  cp -p $(TOP_SWAP_RESULTS)/6_final.$$kind $(TOP_RESULTS)/6_final.$$kind || exit 1; \
	done
	cp -p $(TOP_SWAP)/swaps.txt $(TOP_REPORTS)/eco_swaps.txt
	md5sum $(TOP_RESULTS)/6_final.odb $(TOP_SWAP_INPUTS) > $(TOP_SWAP_STAMP)

# A plain picture of the routed top and its global-route congestion map. The
# bump mesh above M7 would cover the spine.
fct_top_final: fct_top_eco
	$(TOP_FLOW) run RUN_SCRIPT=$(FLOW_ROOT)/flow/common/layout_pictures.tcl RUN_LOG_NAME_STEM=6_picture_layout \
	  PICTURE=layout PICTURE_FILE=$(TOP_WORK)/fct_top_layout.png PICTURE_WIDTH=720 \
	  "PICTURE_HIDDEN=M1 M2 V1 V7 M8 V8 M9" QT_QPA_PLATFORM=offscreen
	$(TOP_FLOW) run RUN_SCRIPT=$(FLOW_ROOT)/flow/common/layout_pictures.tcl RUN_LOG_NAME_STEM=6_picture_congestion \
	  PICTURE=congestion PICTURE_FILE=$(TOP_WORK)/fct_top_congestion.png PICTURE_WIDTH=720 QT_QPA_PLATFORM=offscreen

# ==============================================================================
# Hand-off views
# ==============================================================================

# The LEF abstract and one Liberty view a corner of the final top, for chip
# integration, each corner in a session of its own. The core-domain ports are
# timed against the PLL's clock, which starts inside the top, so their view
# carries pin capacitance only; their budgets against core_clk_out are in the
# integration notes.
TOP_VIEWS = $(TOP_WORK)/views

# Early factor for the chip's timing of the block's clock-to-output arcs, as
# the integration notes give it; the views fail where it is too high
TOP_VIEW_EARLY_DERATE = 0.85

TOP_VIEWS_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_ROOT)/flow/fct_top/config.mk WORK_HOME=$(TOP_WORK) \
  RESULTS_DIR=$(TOP_RESULTS) LOG_DIR=$(TOP_VIEWS)/logs REPORTS_DIR=$(TOP_VIEWS)/reports \
  OBJECTS_DIR=$(TOP_WORK)/objects NUM_CORES=1 DONT_USE_CELLS='$(FLOW_DONT_USE)'

.PHONY: fct_top_views

fct_top_views: fct_top_final
	rm -rf $(TOP_VIEWS)
	mkdir -p $(TOP_VIEWS)/logs $(TOP_VIEWS)/reports
	for corner in slow typical fast; do \
	  $(TOP_VIEWS_FLOW) run RUN_SCRIPT=$(TOP_SCRIPTS)/top_views.tcl RUN_LOG_NAME_STEM=top_view_$$corner \
	    VIEW_CORNER=$$corner VIEW_DIR=$(TOP_VIEWS) VIEW_EARLY_DERATE=$(TOP_VIEW_EARLY_DERATE) TOP_FLOORPLAN=$(TOP_WORK)/floorplan/floorplan.json > $(TOP_VIEWS)/logs/top_view_$$corner.out 2>&1 || exit 1; \
	done
	ls -l $(TOP_VIEWS)/fct_top.lef $(TOP_VIEWS)/fct_top_slow.lib $(TOP_VIEWS)/fct_top_typical.lib $(TOP_VIEWS)/fct_top_fast.lib

# ==============================================================================
# Floorplan targets
# ==============================================================================

fct_top_check:
	$(TOP_FLOW) run RUN_SCRIPT=$(FLOW_ROOT)/scripts/check_top_floorplan.py RUN_LOG_NAME_STEM=3_check_top_floorplan \
	  CHECK_ODB=$(TOP_RESULTS)/3_place.odb CHECK_FLOORPLAN=$(TOP_WORK)/floorplan/floorplan.json

# The same targets on the floorplan alone, which CI builds from the placed
# partition without placing the top
fct_top_check_floorplan:
	$(TOP_FLOW) run RUN_SCRIPT=$(FLOW_ROOT)/scripts/check_top_floorplan.py RUN_LOG_NAME_STEM=2_check_top_floorplan \
	  CHECK_ODB=$(TOP_RESULTS)/2_floorplan.odb CHECK_FLOORPLAN=$(TOP_WORK)/floorplan/floorplan.json

fct_top_clean:
	rm -rf $(TOP_WORK)/results $(TOP_WORK)/logs $(TOP_WORK)/reports $(TOP_WORK)/objects \
	  $(TOP_WORK)/floorplan $(TOP_WORK)/partition
