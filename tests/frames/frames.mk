# ============================================================================
# frames.mk : start-up sweep over the rise phase with ODUC5 frames
# ============================================================================

FRAME_BUILD     ?= build/frame-sweep
FRAME_ECO_BUILD ?= build/frame-sweep-eco
FRAME_JOBS      ?= 4

.PHONY: frame-sweep frame-sweep-eco

frame-sweep:
	FRAME_DESIGN=designs/fct_top.json FRAME_BUILD=$(FRAME_BUILD) FRAME_JOBS=$(FRAME_JOBS) \
	  bash tests/frames/run.sh

# The same sweep on the copy that the spacing ECO's patch makes
frame-sweep-eco: eco-source
	FRAME_DESIGN=designs/fct_top_eco.json FRAME_BUILD=$(FRAME_ECO_BUILD) FRAME_JOBS=$(FRAME_JOBS) \
	  bash tests/frames/run.sh
