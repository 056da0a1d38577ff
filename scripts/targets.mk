# ==============================================================================
# targets.mk : own checks of the targets that sign-off does not measure
# ==============================================================================

TARGETS_OPENROAD ?= openroad -exit -no_init -no_splash -threads 2 -python
TARGETS_WORK     ?= build/targets

.PHONY: targets-fct_port targets-fct_top targets-selftest

# ==============================================================================
# Final databases
# ==============================================================================

TARGETS_PORT_ODB ?= build/fct_port/results/6_final.odb
TARGETS_TOP_ODB  ?= build/fct_top/results/6_final.odb
TARGETS_IR_DIR   ?= build/signoff/fct_top/ir
TARGETS_DRC      ?= build/signoff/fct_top/drc/violations.txt

# Rules whose top-level markers lie over the partitions' register files, which
# sign-off's drc of the top leaves without their pins
TARGETS_NESTED_RULES = --rule M4.W.3
TARGETS_NESTED       = $(TARGETS_OPENROAD) scripts/nested_macro_markers.py

# The reference clock's transition at the PLL, on sign-off's SS extraction of
# the top; the partitions link by their slow view
TARGETS_TOP_NETLIST ?= build/fct_top/results/6_final.v
TARGETS_TOP_SPEF    ?= build/signoff/fct_top/parasitics/SS.spef
TARGETS_PORT_LIB    ?= build/fct_top/partition/fct_port_slow.lib
TARGETS_STA          = sta -no_init -no_splash -threads 1 -exit
TARGETS_REF_CLK      = $(TARGETS_STA) scripts/ref_clk_transition.tcl

# Sign-off's power corner is the typical one
TARGETS_PLL_LIB  ?= views/pll/fct_pll_tt.lib

TARGETS_RAIL_DROP = python3 scripts/pll_rail_drop.py --liberty $(TARGETS_PLL_LIB) --ir-dir

# Every check runs, and the target fails at the end if any of them failed
targets-fct_port:
	@status=0; \
	$(TARGETS_OPENROAD) scripts/utilization.py --target $(TARGETS_PORT_ODB) || status=1; \
	$(TARGETS_OPENROAD) scripts/slvt_share.py $(TARGETS_PORT_ODB) || status=1; \
	exit $$status

targets-fct_top:
	@status=0; \
	$(TARGETS_OPENROAD) scripts/slvt_share.py $(TARGETS_TOP_ODB) || status=1; \
	$(TARGETS_OPENROAD) scripts/output_latency.py $(TARGETS_TOP_ODB) || status=1; \
	$(TARGETS_OPENROAD) scripts/channel_widths.py $(TARGETS_TOP_ODB) || status=1; \
	$(TARGETS_RAIL_DROP) $(TARGETS_IR_DIR) || status=1; \
	$(TARGETS_NESTED) $(TARGETS_DRC) $(TARGETS_TOP_ODB) $(TARGETS_PORT_ODB) $(TARGETS_NESTED_RULES) || status=1; \
	RCT_NETLIST=$(TARGETS_TOP_NETLIST) RCT_SPEF=$(TARGETS_TOP_SPEF) RCT_PORT_LIB=$(TARGETS_PORT_LIB) \
	  $(TARGETS_REF_CLK) 2>&1 | grep -v '^Warning' ; [ $${PIPESTATUS[0]} = 0 ] || status=1; \
	exit $$status

# ==============================================================================
# Self-test on bad inputs
# ==============================================================================

# Databases that CI has built by the time the self-test runs
TARGETS_SELFTEST_PORT_ODB ?= build/fct_port/results/3_place.odb
TARGETS_SELFTEST_TOP_ODB  ?= build/fct_top/results/2_floorplan.odb
TARGETS_SELFTEST_TOP_V    ?= build/fct_top/results/1_synth.v

# Half the target, far outside the band for a partition sized for 48%
TARGETS_SELFTEST_CEILING  ?= 24

TARGETS_SELFTEST  = $(TARGETS_WORK)/selftest
TARGETS_MISSING   = $(TARGETS_SELFTEST)/missing.odb
TARGETS_FAULT     = $(TARGETS_OPENROAD) scripts/target_faults.py
TARGETS_IR_HEADER = Instance,Terminal,Layer,X location,Y location,Voltage
TARGETS_IR_GOOD   = $(TARGETS_SELFTEST)/ir_good

# $(call targets_expect,CODE,NAME,COMMAND): COMMAND must exit with CODE, which
# is 1 for a missed target (with its FAIL line) and 2 for a check that cannot run
targets_expect = set +e; log=$(TARGETS_SELFTEST)/$(2).log; $(3) > $$log 2>&1; code=$$?; \
  if [ $$code -ne $(1) ]; then cat $$log; echo "selftest $(2): exit $$code, $(1) expected"; exit 1; fi; \
  if [ $(1) -eq 1 ] && ! grep -q '^TARGET .* FAIL$$' $$log; then echo "selftest $(2): no FAIL line"; exit 1; fi; \
  echo "selftest $(2): exit $$code as expected"

# $(call targets_voltages,FOLDER,RAIL,VOLTS): a voltage file of one row
targets_voltages = mkdir -p $(1); \
  printf '%s\nu_pll,$(2),M8,218.4800,290.9000,$(3)\n' '$(TARGETS_IR_HEADER)' > $(1)/$(2).voltage.csv

targets-selftest:
	rm -rf $(TARGETS_SELFTEST)
	mkdir -p $(TARGETS_SELFTEST)

# Partition utilization, against a target of half the real one
	@$(call targets_expect,1,utilization_limit,$(TARGETS_OPENROAD) scripts/utilization.py --target \
	  --limit $(TARGETS_SELFTEST_CEILING) $(TARGETS_SELFTEST_PORT_ODB))
	@$(call targets_expect,2,utilization_missing,$(TARGETS_OPENROAD) scripts/utilization.py --target $(TARGETS_MISSING))

# SLVT share, every RVT cell of the top swapped to SLVT
	$(TARGETS_FAULT) slvt $(TARGETS_SELFTEST_TOP_ODB) $(TARGETS_SELFTEST)/slvt.odb
	@$(call targets_expect,1,slvt_swapped,$(TARGETS_OPENROAD) scripts/slvt_share.py $(TARGETS_SELFTEST)/slvt.odb)
	@$(call targets_expect,2,slvt_missing,$(TARGETS_OPENROAD) scripts/slvt_share.py $(TARGETS_MISSING))

# Latency, two registers added before a framer pin
	$(TARGETS_FAULT) latency $(TARGETS_SELFTEST_TOP_ODB) $(TARGETS_SELFTEST)/latency.odb
	@$(call targets_expect,1,latency_stages,$(TARGETS_OPENROAD) scripts/output_latency.py $(TARGETS_SELFTEST)/latency.odb)
	@$(call targets_expect,2,latency_missing,$(TARGETS_OPENROAD) scripts/output_latency.py $(TARGETS_MISSING))

# Channel, the upper left partition raised
	$(TARGETS_FAULT) channel $(TARGETS_SELFTEST_TOP_ODB) $(TARGETS_SELFTEST)/channel.odb
	@$(call targets_expect,1,channel_wide,$(TARGETS_OPENROAD) scripts/channel_widths.py $(TARGETS_SELFTEST)/channel.odb)
	@$(call targets_expect,2,channel_missing,$(TARGETS_OPENROAD) scripts/channel_widths.py $(TARGETS_MISSING))

# PLL rails, on voltage files in sign-off's format: 0.7% and 0.6% drop, then
# 2.3% on VDD_PLL, a file without the voltage column, an unreadable voltage
# and a missing rail
	@$(call targets_voltages,$(TARGETS_IR_GOOD),VDD_PLL,0.695000)
	@$(call targets_voltages,$(TARGETS_IR_GOOD),VSS_PLL,0.004000)
	@$(call targets_expect,0,ir_good,$(TARGETS_RAIL_DROP) $(TARGETS_IR_GOOD))

	@$(call targets_voltages,$(TARGETS_SELFTEST)/ir_drop,VDD_PLL,0.684000)
	cp $(TARGETS_IR_GOOD)/VSS_PLL.voltage.csv $(TARGETS_SELFTEST)/ir_drop/
	@$(call targets_expect,1,ir_drop,$(TARGETS_RAIL_DROP) $(TARGETS_SELFTEST)/ir_drop)

	cp -r $(TARGETS_IR_GOOD) $(TARGETS_SELFTEST)/ir_header
	cut -d, -f1-5 $(TARGETS_IR_GOOD)/VDD_PLL.voltage.csv > $(TARGETS_SELFTEST)/ir_header/VDD_PLL.voltage.csv
	@$(call targets_expect,2,ir_header,$(TARGETS_RAIL_DROP) $(TARGETS_SELFTEST)/ir_header)

	@$(call targets_voltages,$(TARGETS_SELFTEST)/ir_line,VDD_PLL,0.69 V)
	cp $(TARGETS_IR_GOOD)/VSS_PLL.voltage.csv $(TARGETS_SELFTEST)/ir_line/
	@$(call targets_expect,2,ir_line,$(TARGETS_RAIL_DROP) $(TARGETS_SELFTEST)/ir_line)

	cp -r $(TARGETS_IR_GOOD) $(TARGETS_SELFTEST)/ir_missing
	rm $(TARGETS_SELFTEST)/ir_missing/VSS_PLL.voltage.csv
	@$(call targets_expect,2,ir_missing,$(TARGETS_RAIL_DROP) $(TARGETS_SELFTEST)/ir_missing)

# Top-level markers, one of them in the spine
	printf 'M4.W.3 200.000 200.000 200.000 200.096\n' > $(TARGETS_SELFTEST)/markers.txt
	@$(call targets_expect,1,markers_spine,$(TARGETS_NESTED) $(TARGETS_SELFTEST)/markers.txt \
	  $(TARGETS_SELFTEST_TOP_ODB) $(TARGETS_SELFTEST_PORT_ODB) $(TARGETS_NESTED_RULES))
	@$(call targets_expect,2,markers_missing,$(TARGETS_NESTED) $(TARGETS_SELFTEST)/none.txt \
	  $(TARGETS_SELFTEST_TOP_ODB) $(TARGETS_SELFTEST_PORT_ODB) $(TARGETS_NESTED_RULES))

# Reference clock transition on the synthesized top, with the net from the
# port to the PLL extracted by hand at 300 fF, which misses the limit; and a
# missing extraction, which cannot run. The synthesized top has no buffer near
# the PLL, so even a light net misses there (about 40 ps at SS from the port's
# driving cell): the passing case is the routed top's, in targets-fct_top.
	sed '/^\/\//d; s/@CAP@/150/; s/@TOTAL@/301/' tests/targets/ref_clk_load.spef.in > $(TARGETS_SELFTEST)/ref_clk_heavy.spef
	@$(call targets_expect,1,ref_clk_heavy,env RCT_NETLIST=$(TARGETS_SELFTEST_TOP_V) RCT_PORT_LIB=$(TARGETS_PORT_LIB) \
	  RCT_SPEF=$(TARGETS_SELFTEST)/ref_clk_heavy.spef $(TARGETS_REF_CLK))
	@$(call targets_expect,2,ref_clk_missing,env RCT_NETLIST=$(TARGETS_SELFTEST_TOP_V) RCT_PORT_LIB=$(TARGETS_PORT_LIB) \
	  RCT_SPEF=$(TARGETS_SELFTEST)/none.spef $(TARGETS_REF_CLK))

	@echo "targets self-test passed"
