# ============================================================================
# reset.mk : four-state reset simulation of fct_top
# ============================================================================

.PHONY: reset-sim

reset-sim:
	bash tests/reset/run.sh
