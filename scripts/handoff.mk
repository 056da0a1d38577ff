# ==============================================================================
# handoff.mk : subsystem views for chip integration
# ==============================================================================

# Reads the final files of both levels, the top's views and sign-off's
# extraction, and builds none of them
HANDOFF_DIR ?= build/handoff

.PHONY: handoff

handoff:
	HANDOFF_DIR=$(HANDOFF_DIR) bash scripts/handoff.sh
