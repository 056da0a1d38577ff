# ============================================================================
# Makefile : Toucan-FCT build, test, flow and sign-off targets
# ============================================================================

SHELL    := /bin/bash
PYTHON   ?= python3
BUILD    := build
SIGNOFF  := signoff

export TMPDIR := /tmp

.PHONY: all model-test cases unit-test function early-fct_port early-fct_top ci signoff clean

all: ci

# ============================================================================
# Model and test cases
# ============================================================================

model-test:
	$(PYTHON) -m unittest discover -s model/tests

cases:
	$(PYTHON) model/gen_cases.py
	$(PYTHON) tests/unit/rs/gen_vectors.py

unit-test:
	$(MAKE) -C tests/unit/rs
	bash tests/unit/front/run.sh
	bash tests/unit/back/run_tests.sh
	bash tests/unit/top/run_tests.sh all

# ============================================================================
# Sign-off groups without layout
# ============================================================================

FUNCTION_CHECKS ?= lock,design,bench,mutants
SIGNOFF_CORES   ?= 6

function: function-fct_port function-fct_top

function-%:
	$(SIGNOFF) run signoff/$*.toml --only $(FUNCTION_CHECKS) -j $(SIGNOFF_CORES) --out $(BUILD)/signoff-function/$*

# ============================================================================
# Constraints and taps before routing
# ============================================================================

early-fct_port:
	$(SIGNOFF) run signoff/fct_port.toml --early $(BUILD)/fct_port/results/3_place.odb --out $(BUILD)/signoff-early/fct_port

early-fct_top: fct_top_synth
	$(SIGNOFF) run signoff/fct_top.toml --early $(BUILD)/fct_top/results/1_synth.v --out $(BUILD)/signoff-early/fct_top

# ============================================================================
# Flow of each level
# ============================================================================

-include flow/fct_port/fct_port.mk
-include flow/fct_top/fct_top.mk

# ============================================================================
# Continuous integration and full sign-off
# ============================================================================

ci:
	bash .ci/checks.sh

clean:
	rm -rf $(BUILD)/*
