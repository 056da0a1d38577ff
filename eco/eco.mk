# ============================================================================
# eco.mk : insertion spacing ECO on the release 1.0 databases
# ============================================================================

ECO_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
ECO_SOURCE  := $(ECO_ROOT)/build/eco/source
ECO_PATCHES := $(ECO_ROOT)/eco/dr37_insertion_spacing.patch

.PHONY: eco-source

# ============================================================================
# Patched copy of the RTL
# ============================================================================

# The copy is made aside and synchronized by content, so that files the
# patch leaves alone keep their dates and nothing downstream is redone
eco-source:
	rm -rf $(ECO_SOURCE).new
	mkdir -p $(ECO_SOURCE).new $(ECO_SOURCE)
	cp -rp $(ECO_ROOT)/rtl $(ECO_SOURCE).new/
	for patch in $(ECO_PATCHES); do \
	  patch -p1 -s --no-backup-if-mismatch -d $(ECO_SOURCE).new < $$patch || exit 1; \
	done
	rsync -rc --delete $(ECO_SOURCE).new/ $(ECO_SOURCE)/
	rm -rf $(ECO_SOURCE).new

# ============================================================================
# Partition: synthesis of the patched RTL and the ECO on release 1.0
# ============================================================================

DR37_PORT_WORK    = $(ECO_ROOT)/build/fct_port_eco
DR37_PORT_RESULTS = $(DR37_PORT_WORK)/results
DR37_PORT_REPORTS = $(DR37_PORT_WORK)/reports
PORT_RELEASE     = $(ECO_ROOT)/build/fct_port/results
DR37_PORT_FLOW    = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(ECO_ROOT)/flow/fct_port/eco_config.mk WORK_HOME=$(DR37_PORT_WORK) \
  RESULTS_DIR=$(DR37_PORT_RESULTS) LOG_DIR=$(DR37_PORT_WORK)/logs REPORTS_DIR=$(DR37_PORT_REPORTS) \
  OBJECTS_DIR=$(DR37_PORT_WORK)/objects NUM_CORES=$(FLOW_THREADS) DONT_USE_CELLS='$(FLOW_DONT_USE)'

DR37_PORT_SCRIPT = $(ECO_ROOT)/flow/fct_port/eco_dr37.tcl
DR37_PORT_FINISH = $(ECO_ROOT)/flow/fct_port/eco_dr37_finish.tcl
DR37_PORT_CELLS  = $(ECO_ROOT)/eco/dr37_cells.v
DR37_PORT_STAMP  = $(DR37_PORT_WORK)/eco_dr37.md5
DR37_PORT_INPUTS = $(PORT_RELEASE)/6_final.odb $(PORT_RELEASE)/6_final.sdc $(ECO_ROOT)/build/fct_port/reports/scan_chains.txt \
  $(DR37_PORT_SCRIPT) $(DR37_PORT_FINISH) $(DR37_PORT_CELLS)

.PHONY: fct_port_eco_synth fct_port_eco_layout fct_port_eco_run fct_port_eco_final

# The netlist that equivalence compares the ECO with
fct_port_eco_synth: eco-source
	$(DR37_PORT_FLOW) $(DR37_PORT_RESULTS)/1_2_yosys.v

# Redone when the release 1.0 database, the script or the cells change
fct_port_eco_layout: fct_port_final
	@if [ -f $(DR37_PORT_STAMP) ] && md5sum --status -c $(DR37_PORT_STAMP); then \
	  echo "fct_port_eco_layout: the ECO database is current"; \
	else \
	  $(MAKE) --no-print-directory fct_port_eco_run; \
	fi

fct_port_eco_run:
	rm -f $(DR37_PORT_STAMP) $(DR37_PORT_RESULTS)/6_*
	mkdir -p $(DR37_PORT_RESULTS) $(DR37_PORT_WORK)/logs $(DR37_PORT_REPORTS)
	cp -p $(PORT_RELEASE)/6_final.odb $(DR37_PORT_RESULTS)/6_eco_start.odb
	cp -p $(PORT_RELEASE)/6_final.sdc $(DR37_PORT_RESULTS)/6_eco_start.sdc
	$(DR37_PORT_FLOW) run RUN_SCRIPT=$(DR37_PORT_SCRIPT) RUN_LOG_NAME_STEM=6_eco_dr37 \
	  ECO_CELLS=$(DR37_PORT_CELLS)
	$(DR37_PORT_FLOW) run RUN_SCRIPT=$(DR37_PORT_FINISH) RUN_LOG_NAME_STEM=6_eco_dr37_finish \
	  ECO_SCAN_REPORT=$(ECO_ROOT)/build/fct_port/reports/scan_chains.txt
	cp -p $(DR37_PORT_RESULTS)/6_eco_start.sdc $(DR37_PORT_RESULTS)/6_final.sdc
	$(DR37_PORT_FLOW) do-gds
	md5sum $(DR37_PORT_INPUTS) > $(DR37_PORT_STAMP)

fct_port_eco_final: fct_port_eco_layout fct_port_eco_synth
	$(DR37_PORT_FLOW) run RUN_SCRIPT=$(ECO_ROOT)/scripts/utilization.py RUN_LOG_NAME_STEM=6_utilization \
	  CHECK_ODB=$(DR37_PORT_RESULTS)/6_final.odb
	$(DR37_PORT_FLOW) run RUN_SCRIPT=$(ECO_ROOT)/flow/common/layout_pictures.tcl RUN_LOG_NAME_STEM=6_picture_layout \
	  PICTURE=layout PICTURE_FILE=$(DR37_PORT_WORK)/fct_port_layout.png PICTURE_WIDTH=720 \
	  "PICTURE_HIDDEN=M1 M2 V1" QT_QPA_PLATFORM=offscreen

# ============================================================================
# Top: release 1.0 spine around the ECO partition
# ============================================================================

# The spine's database is kept as released. The partition's views are
# written again from the ECO database, and the top's GDS merges the ECO
# partition's GDS.
DR37_TOP_WORK      = $(ECO_ROOT)/build/fct_top_eco
DR37_TOP_RESULTS   = $(DR37_TOP_WORK)/results
DR37_TOP_PARTITION = $(DR37_TOP_WORK)/partition
DR37_TOP_VIEWS     = $(DR37_TOP_WORK)/views
DR37_TOP_STAMP     = $(DR37_TOP_WORK)/eco_dr37.md5
DR37_TOP_FLOW      = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(ECO_ROOT)/flow/fct_top/config.mk WORK_HOME=$(DR37_TOP_WORK) \
  RESULTS_DIR=$(DR37_TOP_RESULTS) LOG_DIR=$(DR37_TOP_WORK)/logs REPORTS_DIR=$(DR37_TOP_WORK)/reports \
  OBJECTS_DIR=$(DR37_TOP_WORK)/objects NUM_CORES=$(FLOW_THREADS) DONT_USE_CELLS='$(FLOW_DONT_USE)' \
  ADDITIONAL_GDS=$(DR37_PORT_RESULTS)/6_final.gds

.PHONY: fct_top_eco_partition fct_top_eco_layout fct_top_eco_run fct_top_eco_final fct_top_eco_views

$(DR37_TOP_PARTITION)/fct_port_%.lib: $(DR37_PORT_STAMP) $(TOP_SCRIPTS)/partition_views.tcl \
                                     $(ECO_ROOT)/flow/common/view_arcs.tcl \
                                     $(ECO_ROOT)/constraints/fct_port.func.sdc $(TOP_SDC_FUNC) $(TOP_SDC_SHIFT)
	mkdir -p $(DR37_TOP_PARTITION) $(DR37_TOP_WORK)/logs
	$(DR37_TOP_FLOW) run RUN_SCRIPT=$(TOP_SCRIPTS)/partition_views.tcl RUN_LOG_NAME_STEM=partition_$* \
	  VIEW_CORNER=$* VIEW_ODB=$(DR37_PORT_RESULTS)/6_final.odb VIEW_SPEF=$(DR37_PORT_RESULTS)/6_final.spef \
	  VIEW_DIR=$(DR37_TOP_PARTITION) VIEW_SDC=$(ECO_ROOT)/constraints/fct_port.func.sdc

$(DR37_TOP_PARTITION)/fct_port.lef: $(DR37_TOP_PARTITION)/fct_port_slow.lib

fct_top_eco_partition: fct_port_eco_layout
	$(MAKE) --no-print-directory $(DR37_TOP_PARTITION)/fct_port.lef $(DR37_TOP_PARTITION)/fct_port_fast.lib \
	  $(DR37_TOP_PARTITION)/fct_port_typical.lib

fct_top_eco_layout: fct_top_final fct_top_eco_partition
	@if [ -f $(DR37_TOP_STAMP) ] && md5sum --status -c $(DR37_TOP_STAMP); then \
	  echo "fct_top_eco_layout: the ECO top is current"; \
	else \
	  $(MAKE) --no-print-directory fct_top_eco_run; \
	fi

fct_top_eco_run:
	rm -rf $(DR37_TOP_RESULTS) $(DR37_TOP_STAMP)
	mkdir -p $(DR37_TOP_RESULTS)
	for kind in odb def v spef sdc; do \
	  cp -p $(TOP_RESULTS)/6_final.$$kind $(DR37_TOP_RESULTS)/ || exit 1; \
	done
	$(DR37_TOP_FLOW) do-gds
	md5sum $(TOP_RESULTS)/6_final.odb $(DR37_PORT_RESULTS)/6_final.gds > $(DR37_TOP_STAMP)

fct_top_eco_final: fct_top_eco_layout
	$(DR37_TOP_FLOW) run RUN_SCRIPT=$(ECO_ROOT)/flow/common/layout_pictures.tcl RUN_LOG_NAME_STEM=6_picture_layout \
	  PICTURE=layout PICTURE_FILE=$(DR37_TOP_WORK)/fct_top_layout.png PICTURE_WIDTH=720 \
	  "PICTURE_HIDDEN=M1 M2 V1 V7 M8 V8 M9" QT_QPA_PLATFORM=offscreen

# Hand-off views of the top, as fct_top_views writes them
fct_top_eco_views: fct_top_eco_final
	rm -rf $(DR37_TOP_VIEWS)
	mkdir -p $(DR37_TOP_VIEWS)/logs $(DR37_TOP_VIEWS)/reports
	for corner in slow typical fast; do \
	  $(DR37_TOP_FLOW) NUM_CORES=1 LOG_DIR=$(DR37_TOP_VIEWS)/logs REPORTS_DIR=$(DR37_TOP_VIEWS)/reports \
	    run RUN_SCRIPT=$(TOP_SCRIPTS)/top_views.tcl RUN_LOG_NAME_STEM=top_view_$$corner \
	    VIEW_CORNER=$$corner VIEW_DIR=$(DR37_TOP_VIEWS) VIEW_EARLY_DERATE=$(TOP_VIEW_EARLY_DERATE) \
	    TOP_FLOORPLAN=$(TOP_WORK)/floorplan/floorplan.json > $(DR37_TOP_VIEWS)/logs/top_view_$$corner.out 2>&1 || exit 1; \
	done
	ls -l $(DR37_TOP_VIEWS)/fct_top.lef $(DR37_TOP_VIEWS)/fct_top_slow.lib $(DR37_TOP_VIEWS)/fct_top_typical.lib \
	  $(DR37_TOP_VIEWS)/fct_top_fast.lib
