# ==============================================================================
# fct_port.mk : fct_port partition from synthesis to placement
# ==============================================================================

include $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../common/orfs.mk)

PORT_WORK      = $(FLOW_ROOT)/build/fct_port
PORT_RESULTS   = $(PORT_WORK)/results
PORT_REPORTS   = $(PORT_WORK)/reports
PORT_LOGS      = $(FLOW_ROOT)/build/fct_port/logs
PORT_FLOW      = $(call orfs_make,fct_port)
PORT_SDC_FUNC  = $(FLOW_ROOT)/constraints/fct_port.func.sdc
PORT_SDC_SHIFT = $(FLOW_ROOT)/constraints/fct_port.shift.sdc

.PHONY: fct_port_synth fct_port_floorplan fct_port_place fct_port_cts fct_port_route fct_port_finish fct_port_eco fct_port_eco_swap fct_port_final \
        fct_port_check fct_port_clean

# ==============================================================================
# Synthesis
# ==============================================================================

# Cell counts per unit and the outline come with the netlist
fct_port_synth:
	$(PORT_FLOW) synth $(PORT_WORK)/floorplan/floorplan.tcl
	cat $(PORT_REPORTS)/cells.txt $(PORT_REPORTS)/floorplan.txt

# ==============================================================================
# Floorplan
# ==============================================================================

fct_port_floorplan: fct_port_synth
	$(PORT_FLOW) floorplan
	$(PORT_FLOW) run RUN_SCRIPT=$(FLOW_ROOT)/flow/common/flow_checks.tcl RUN_LOG_NAME_STEM=2_checks_func \
	  CHECK_ODB=2_floorplan.odb CHECK_SDC=$(PORT_SDC_FUNC)

# ==============================================================================
# Placement
# ==============================================================================

# The checks and the report read the placed database only, side by side
fct_port_place: fct_port_floorplan
	$(PORT_FLOW) place
	status=0; \
	$(PORT_FLOW) run RUN_SCRIPT=$(FLOW_ROOT)/flow/common/flow_checks.tcl RUN_LOG_NAME_STEM=3_checks_func \
	  CHECK_ODB=3_place.odb CHECK_SDC=$(PORT_SDC_FUNC) & func=$$!; \
	$(PORT_FLOW) run RUN_SCRIPT=$(FLOW_ROOT)/flow/common/flow_checks.tcl RUN_LOG_NAME_STEM=3_checks_shift \
	  CHECK_ODB=3_place.odb CHECK_SDC=$(PORT_SDC_SHIFT) CHECK_LAYOUT=0 & shift=$$!; \
	$(PORT_FLOW) run RUN_SCRIPT=$(FLOW_ROOT)/flow/common/place_report.tcl RUN_LOG_NAME_STEM=3_place_report & report=$$!; \
	wait $$func || status=1; wait $$shift || status=1; wait $$report || status=1; \
	exit $$status
	$(PORT_FLOW) run RUN_SCRIPT=$(FLOW_ROOT)/scripts/utilization.py RUN_LOG_NAME_STEM=3_utilization \
	  CHECK_ODB=$(PORT_RESULTS)/3_place.odb
	$(PORT_FLOW) run RUN_SCRIPT=$(FLOW_ROOT)/flow/common/save_layout.tcl RUN_LOG_NAME_STEM=3_layout \
	  LAYOUT_ODB=3_place.odb LAYOUT_IMAGE=$(PORT_WORK)/fct_port_place.png LAYOUT_WIDTH=480 QT_QPA_PLATFORM=offscreen

# ==============================================================================
# Clock tree
# ==============================================================================

fct_port_cts: fct_port_place
	$(PORT_FLOW) cts
	$(PORT_FLOW) run RUN_SCRIPT=$(FLOW_ROOT)/flow/common/flow_checks.tcl RUN_LOG_NAME_STEM=4_checks_shift \
	  CHECK_ODB=4_cts.odb CHECK_SDC=$(PORT_SDC_SHIFT) CHECK_LAYOUT=0

# ==============================================================================
# Routing
# ==============================================================================

fct_port_route: fct_port_cts
	$(PORT_FLOW) route

# ==============================================================================
# Fill, final report and GDS
# ==============================================================================

fct_port_finish: fct_port_route
	$(PORT_FLOW) finish

# ==============================================================================
# ECO
# ==============================================================================

# Slew misses left on the routed partition are repaired by swapping their
# drivers to the fastest threshold flavour of the same cell, which keeps the
# footprint, pins and wires, so only the GDS is written again. The result goes
# to build/fct_port/eco and then replaces the final files, whose earlier copies
# are kept as 6_final_pre_eco. The ECO keeps its own objects folder: the
# flow's GDS layer file names the LEFs relative to the DEF's folder, and a
# shared one made the next GDS merge in results/ lose every via.
PORT_ECO         = $(PORT_WORK)/eco
PORT_ECO_RESULTS = $(PORT_ECO)/results
PORT_ECO_FLOW    = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_ROOT)/flow/fct_port/config.mk WORK_HOME=$(PORT_WORK) \
  RESULTS_DIR=$(PORT_ECO_RESULTS) LOG_DIR=$(PORT_ECO)/logs REPORTS_DIR=$(PORT_ECO)/reports \
  OBJECTS_DIR=$(PORT_ECO)/objects NUM_CORES=$(ECO_THREADS) DONT_USE_CELLS='$(FLOW_DONT_USE)'
PORT_FINAL_FILES = odb gds spef v def sdc

# Six threads, fixed, so that the ECO repeats and runs beside the
# top's flow
ECO_THREADS = 6

# The swap's database and script are remembered by their checksums. With both
# unchanged the target does nothing; with the script changed it starts again
# from the copies kept before the swap, so the routed partition is repaired once
PORT_ECO_STAMP = $(PORT_WORK)/eco_final.md5
PORT_ECO_SCRIPT = $(FLOW_ROOT)/flow/common/eco_swap.tcl

fct_port_eco: fct_port_finish
	@if [ -f $(PORT_ECO_STAMP) ] && md5sum --status -c $(PORT_ECO_STAMP); then \
	  echo "fct_port_eco: the final files already carry this swap"; \
	else \
	  $(MAKE) --no-print-directory fct_port_eco_swap; \
	fi

fct_port_eco_swap:
	if [ -f $(PORT_ECO_STAMP) ] && grep 6_final.odb $(PORT_ECO_STAMP) | md5sum --status -c; then \
	  for kind in $(PORT_FINAL_FILES); do \
	    cp -p $(PORT_RESULTS)/6_final_pre_eco.$$kind $(PORT_RESULTS)/6_final.$$kind || exit 1; \
	  done; \
	fi
	rm -rf $(PORT_ECO) $(PORT_ECO_STAMP)
	mkdir -p $(PORT_ECO_RESULTS) $(PORT_ECO)/logs $(PORT_ECO)/reports
	$(PORT_FLOW) run RUN_SCRIPT=$(PORT_ECO_SCRIPT) RUN_LOG_NAME_STEM=6_eco_swap \
	  ECO_RESULTS=$(PORT_ECO_RESULTS) ECO_SPEF=$(PORT_RESULTS)/6_final.spef
	cp -p $(PORT_RESULTS)/6_final.spef $(PORT_RESULTS)/6_final.sdc $(PORT_ECO_RESULTS)/
	$(PORT_ECO_FLOW) do-gds
	for kind in $(PORT_FINAL_FILES); do \
	  cp -p $(PORT_RESULTS)/6_final.$$kind $(PORT_RESULTS)/6_final_pre_eco.$$kind && \
	  cp -p $(PORT_ECO_RESULTS)/6_final.$$kind $(PORT_RESULTS)/6_final.$$kind || exit 1; \
	done
	md5sum $(PORT_RESULTS)/6_final.odb $(PORT_ECO_SCRIPT) > $(PORT_ECO_STAMP)

fct_port_final: fct_port_eco
	$(PORT_FLOW) run RUN_SCRIPT=$(FLOW_ROOT)/scripts/utilization.py RUN_LOG_NAME_STEM=6_utilization \
	  CHECK_ODB=$(PORT_RESULTS)/6_final.odb
	$(PORT_FLOW) run RUN_SCRIPT=$(FLOW_ROOT)/flow/common/layout_pictures.tcl RUN_LOG_NAME_STEM=6_picture_layout \
	  PICTURE=layout PICTURE_FILE=$(PORT_WORK)/fct_port_layout.png PICTURE_WIDTH=720 \
	  "PICTURE_HIDDEN=M1 M2 V1" QT_QPA_PLATFORM=offscreen
	$(PORT_FLOW) run RUN_SCRIPT=$(FLOW_ROOT)/flow/common/layout_pictures.tcl RUN_LOG_NAME_STEM=6_picture_congestion \
	  PICTURE=congestion PICTURE_FILE=$(PORT_WORK)/fct_port_congestion.png PICTURE_WIDTH=720 QT_QPA_PLATFORM=offscreen

# ==============================================================================
# Floorplan and scan targets
# ==============================================================================

fct_port_check:
	$(PORT_FLOW) run RUN_SCRIPT=$(FLOW_ROOT)/scripts/check_floorplan.py RUN_LOG_NAME_STEM=3_check_floorplan \
	  CHECK_ODB=$(PORT_RESULTS)/3_place.odb CHECK_FLOORPLAN=$(PORT_WORK)/floorplan/floorplan.json

fct_port_clean:
	rm -rf $(PORT_WORK)/results $(PORT_WORK)/logs $(PORT_WORK)/reports $(PORT_WORK)/objects $(PORT_WORK)/floorplan
