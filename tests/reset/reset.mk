# ============================================================================
# reset.mk : four-state reset simulation of fct_top
# ============================================================================

.PHONY: reset-sim reset-sim-eco

reset-sim:
	bash tests/reset/run.sh

# The ECO's file list names the patched copy, which eco-source writes
reset-sim-eco: eco-source
	RESET_DESIGN=designs/fct_top_eco.json RESET_DIR=build/reset-sim-eco bash tests/reset/run.sh
