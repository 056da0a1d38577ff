# ============================================================================
# scan.mk : scan shift simulation of each level
# ============================================================================

BUILD        ?= build
SCAN_STAGES  := 6_final 5_route 4_cts 3_place

# Latest complete stage of a level's flow
scan_database = $(firstword $(wildcard $(foreach stage,$(SCAN_STAGES),$(BUILD)/$(1)/results/$(stage).odb)))

SCAN_PORT_DB      ?= $(call scan_database,fct_port)
SCAN_PORT_NETLIST ?=
SCAN_PORT_REPORT  ?= $(BUILD)/fct_port/reports/scan_chains.txt
SCAN_TOP_DB       ?= $(call scan_database,fct_top)
SCAN_TOP_NETLIST  ?=
SCAN_TOP_REPORT   ?= $(BUILD)/fct_top/reports/scan_chains.txt
SCAN_SIM_DIR      ?= $(BUILD)/scan-sim

# A chain number here ties one of its scan inputs low, so the run must fail
SCAN_BREAK ?=

SCAN_PORT_ARGS = --port-report $(SCAN_PORT_REPORT) \
                 $(if $(SCAN_PORT_NETLIST),--port-netlist $(SCAN_PORT_NETLIST),--port-db "$(SCAN_PORT_DB)")
SCAN_TOP_ARGS  = --top-report $(SCAN_TOP_REPORT) \
                 $(if $(SCAN_TOP_NETLIST),--top-netlist $(SCAN_TOP_NETLIST),--top-db "$(SCAN_TOP_DB)")
SCAN_RUN_ARGS  = $(if $(SCAN_BREAK),--break $(SCAN_BREAK))

.PHONY: scan-sim-fct_port scan-sim-fct_top

scan-sim-fct_port:
	bash tests/scan/run.sh fct_port $(SCAN_PORT_ARGS) --out $(SCAN_SIM_DIR)/fct_port $(SCAN_RUN_ARGS)

scan-sim-fct_top:
	bash tests/scan/run.sh fct_top $(SCAN_PORT_ARGS) $(SCAN_TOP_ARGS) --out $(SCAN_SIM_DIR)/fct_top $(SCAN_RUN_ARGS)
