# ==============================================================================
# handoff.mk : subsystem views for chip integration
# ==============================================================================

# Reads the final files of both levels, the top's views and sign-off's
# extraction, and builds none of them
HANDOFF_DIR ?= build/handoff

.PHONY: handoff handoff-eco

handoff:
	HANDOFF_DIR=$(HANDOFF_DIR) bash scripts/handoff.sh

# Release 1.1 hands off the ECO layout, into the same folder by default
HANDOFF_ECO_DIR ?= build/handoff

handoff-eco:
	HANDOFF_DIR=$(HANDOFF_ECO_DIR) HANDOFF_TOP=build/fct_top_eco HANDOFF_PORT=build/fct_port_eco \
	  HANDOFF_TOP_SIGNOFF=build/signoff/fct_top_eco HANDOFF_PORT_SIGNOFF=build/signoff/fct_port_eco \
	  bash scripts/handoff.sh
