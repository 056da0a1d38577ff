# ==============================================================================
# ci.mk : CI builds of both levels in build/ci
# ==============================================================================

# CI's flows run in build/ci with their own settings, so that they never touch
# the stages of build/fct_port and build/fct_top that the full flow builds on
CI_WORK = $(FLOW_ROOT)/build/ci

# $(call ci_flow,LEVEL,CONFIG): the flow for flow/LEVEL/CONFIG, built in
# build/ci/LEVEL. No check reads the flow's timing metrics, which take over a
# minute at global placement, so CI's stages skip them.
ci_flow = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_ROOT)/flow/$(1)/$(2) \
  WORK_HOME=$(CI_WORK)/$(1) \
  RESULTS_DIR=$(CI_WORK)/$(1)/results \
  LOG_DIR=$(CI_WORK)/$(1)/logs \
  REPORTS_DIR=$(CI_WORK)/$(1)/reports \
  OBJECTS_DIR=$(CI_WORK)/$(1)/objects \
  NUM_CORES=$(FLOW_THREADS) \
  DONT_USE_CELLS='$(FLOW_DONT_USE)' \
  SKIP_REPORT_METRICS=1

.PHONY: ci-fct_port-place ci-fct_port-checks ci-fct_port-floorplan ci-early-fct_port ci-scan-sim-fct_port \
        ci-fct_top-synth ci-early-fct_top ci-fct_top-floorplan ci-fct_top-checks ci-fct_top-check-floorplan \
        ci-power-sources ci-targets-selftest

# ==============================================================================
# Partition through global placement
# ==============================================================================

CI_PORT_WORK    = $(CI_WORK)/fct_port
CI_PORT_RESULTS = $(CI_PORT_WORK)/results
CI_PORT_FLOW    = $(call ci_flow,fct_port,ci_config.mk)
CI_PORT_PLACED  = $(CI_PORT_RESULTS)/3_3_place_gp.odb
CI_PORT_CHECKS  = $(CI_PORT_FLOW) run RUN_SCRIPT=$(FLOW_ROOT)/flow/common/flow_checks.tcl

# The floorplan's own checks run beside placement. The supply trace and the
# keep-outs need cells on rows, which global placement does not give, so those
# checks read a legalized copy of it. Every other check reads the placement.
ci-fct_port-place:
	$(CI_PORT_FLOW) synth $(CI_PORT_WORK)/floorplan/floorplan.tcl
	cat $(CI_PORT_WORK)/reports/cells.txt $(CI_PORT_WORK)/reports/floorplan.txt
	$(CI_PORT_FLOW) floorplan
	status=0; \
	$(CI_PORT_CHECKS) RUN_LOG_NAME_STEM=2_checks_func CHECK_ODB=2_floorplan.odb CHECK_SDC=$(PORT_SDC_FUNC) & checks=$$!; \
	$(CI_PORT_FLOW) $(CI_PORT_PLACED) && \
	$(CI_PORT_FLOW) run RUN_SCRIPT=$(FLOW_ROOT)/flow/fct_port/ci_legalize.tcl RUN_LOG_NAME_STEM=3_legalize \
	  LEGALIZE_INPUT=3_3_place_gp.odb LEGALIZE_OUTPUT=3_legal.odb || status=1; \
	wait $$checks || status=1; \
	exit $$status

ci-fct_port-checks:
	status=0; \
	$(CI_PORT_CHECKS) RUN_LOG_NAME_STEM=3_checks_func CHECK_ODB=3_legal.odb CHECK_SDC=$(PORT_SDC_FUNC) & func=$$!; \
	$(CI_PORT_CHECKS) RUN_LOG_NAME_STEM=3_checks_shift CHECK_ODB=3_legal.odb CHECK_SDC=$(PORT_SDC_SHIFT) \
	  CHECK_LAYOUT=0 & shift=$$!; \
	wait $$func || status=1; \
	wait $$shift || status=1; \
	exit $$status

ci-fct_port-floorplan:
	$(CI_PORT_FLOW) run RUN_SCRIPT=$(FLOW_ROOT)/scripts/check_floorplan.py RUN_LOG_NAME_STEM=3_check_floorplan \
	  CHECK_ODB=$(CI_PORT_RESULTS)/3_legal.odb CHECK_FLOORPLAN=$(CI_PORT_WORK)/floorplan/floorplan.json

# Sign-off takes every core unless told otherwise
CI_EARLY_CORES = 3

ci-early-fct_port:
	$(SIGNOFF) run signoff/fct_port.toml --early $(CI_PORT_PLACED) -j $(CI_EARLY_CORES) \
	  --out $(CI_WORK)/signoff-early/fct_port

ci-scan-sim-fct_port:
	$(MAKE) --no-print-directory scan-sim-fct_port SCAN_PORT_DB=$(CI_PORT_PLACED) \
	  SCAN_PORT_REPORT=$(CI_PORT_WORK)/reports/scan_chains.txt SCAN_SIM_DIR=$(CI_WORK)/scan-sim

# ==============================================================================
# Top floorplan on views of the placed partition
# ==============================================================================

# The top's targets run with their folders moved to build/ci/fct_top on make's
# command line. Their flow command is set here instead, because the flow
# passes its own command line on and cannot pass a quoted one.
CI_TOP_WORK  = $(CI_WORK)/fct_top
CI_TOP_FLOW  = $(call ci_flow,fct_top,config.mk)
CI_TOP_MAKE  = $(MAKE) --no-print-directory TOP_WORK=$(CI_TOP_WORK) PARTITION_ODB=$(CI_PORT_PLACED) PARTITION_SPEF=
CI_TOP_VIEWS = $(addprefix $(CI_TOP_WORK)/partition/,fct_port.lef fct_port_fast.lib fct_port_typical.lib)

ifeq ($(TOP_WORK),$(CI_TOP_WORK))
TOP_FLOW = $(CI_TOP_FLOW)
endif

ci-fct_top-synth:
	$(CI_TOP_MAKE) fct_top_synth

ci-early-fct_top:
	$(SIGNOFF) run signoff/fct_top.toml --early $(CI_TOP_WORK)/results/1_synth.v -j $(CI_EARLY_CORES) \
	  --out $(CI_WORK)/signoff-early/fct_top

# One view session per corner, side by side. The floorplan's flow checks are
# those of fct_top_floorplan, left to run beside the other checks on it.
ci-fct_top-floorplan:
	$(CI_TOP_MAKE) -j 3 $(CI_TOP_VIEWS)
	$(CI_TOP_MAKE) fct_top_outline

CI_TOP_CHECKS = $(CI_TOP_FLOW) run RUN_SCRIPT=$(FLOW_ROOT)/flow/common/flow_checks.tcl CHECK_ODB=2_floorplan.odb

ci-fct_top-checks:
	status=0; \
	$(CI_TOP_CHECKS) RUN_LOG_NAME_STEM=2_checks_func CHECK_SDC=$(TOP_SDC_FUNC) & func=$$!; \
	$(CI_TOP_CHECKS) RUN_LOG_NAME_STEM=2_checks_shift CHECK_SDC=$(TOP_SDC_SHIFT) CHECK_LAYOUT=0 & shift=$$!; \
	wait $$func || status=1; \
	wait $$shift || status=1; \
	exit $$status

ci-fct_top-check-floorplan:
	$(CI_TOP_MAKE) fct_top_check_floorplan

ci-power-sources:
	$(MAKE) --no-print-directory check-power-sources POWER_SOURCES_BUILT=$(CI_TOP_WORK)/floorplan/power_sources.toml

# The self-test's databases and views are CI's own
ci-targets-selftest:
	$(MAKE) --no-print-directory targets-selftest TARGETS_WORK=$(CI_WORK)/targets \
	  TARGETS_SELFTEST_PORT_ODB=$(CI_PORT_PLACED) \
	  TARGETS_SELFTEST_TOP_ODB=$(CI_TOP_WORK)/results/2_floorplan.odb \
	  TARGETS_SELFTEST_TOP_V=$(CI_TOP_WORK)/results/1_synth.v \
	  TARGETS_PORT_LIB=$(CI_TOP_WORK)/partition/fct_port_slow.lib
