# ============================================================================
# Makefile : RS(528,514) decoder unit tests
# ============================================================================

REPO    := $(abspath ../../..)
BUILD   := $(if $(UNIT_BUILD),$(UNIT_BUILD),$(REPO)/build)/rs
SIZES   ?= 11 12 13 16
FLOWS   ?= 0 1 2 3 4
VECTORS ?= correctable edges heavy
REPEAT  ?= 2
JOBS    ?= 4

RTL := $(REPO)/rtl/fct_pkg.sv \
       $(REPO)/rtl/fct_gf_pkg.sv \
       $(REPO)/rtl/fct_clock_gate.sv \
       $(REPO)/rtl/fct_checks_arm.sv \
       $(REPO)/rtl/fct_sram_tp_128x64.sv \
       $(REPO)/views/sram/fakeregfile_128x64.v \
       $(REPO)/rtl/fct_symbol_gearbox.sv \
       $(REPO)/rtl/fct_rs_syndrome.sv \
       $(REPO)/rtl/fct_rs_keyeq.sv \
       $(REPO)/rtl/fct_rs_chien.sv \
       $(REPO)/rtl/fct_rs_correct.sv \
       $(REPO)/rtl/fct_rs_decoder.sv

BENCH := icg_model.sv tb_rs_decoder.sv

VERILATOR_FLAGS := --binary --timing --assert -j $(JOBS) --timescale 1ns/1ps \
                   -Wno-fatal -Wno-DECLFILENAME --top-module tb_rs_decoder

.PHONY: all test vectors clean

all: test

# Simulator per symbols-per-cycle value
$(BUILD)/sim%/Vtb_rs_decoder: $(RTL) $(BENCH)
	mkdir -p $(BUILD)
	verilator $(VERILATOR_FLAGS) -GSYMBOLS=$* -Mdir $(BUILD)/sim$* $(RTL) $(BENCH) > $(BUILD)/verilate$*.log 2>&1

# Every size, vector set and flow pattern; one line per run
test: $(foreach n,$(SIZES),$(BUILD)/sim$(n)/Vtb_rs_decoder)
	@pass=0; fail=0; \
	for n in $(SIZES); do for v in $(VECTORS); do for f in $(FLOWS); do \
	  log=$(BUILD)/run_$${n}_$${v}_$${f}.log; \
	  $(BUILD)/sim$$n/Vtb_rs_decoder +vectors=$(REPO)/tests/cases/rs/rs_$$v.hex \
	    +flow=$$f +repeat=$(REPEAT) +seed=$$((n * 10 + f)) > $$log 2>&1; \
	  if grep -q "^1 passed, 0 failed" $$log; then pass=$$((pass + 1)); r=PASS; \
	  else fail=$$((fail + 1)); r=FAIL; fi; \
	  echo "$$r N=$$n $$v flow=$$f $$(grep 'RESULT cycles' $$log | cut -d' ' -f4-)"; \
	done; done; done; \
	echo "$$pass passed, $$fail failed"; \
	test $$fail -eq 0

vectors:
	python3 gen_vectors.py

clean:
	rm -rf $(BUILD)/sim* $(BUILD)/run_*.log $(BUILD)/verilate*.log
