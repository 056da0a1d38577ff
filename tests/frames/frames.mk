# ============================================================================
# frames.mk : start-up sweep over the rise phase with ODUC5 frames
# ============================================================================

FRAME_BUILD     ?= build/frame-sweep
FRAME_JOBS      ?= 4

.PHONY: frame-sweep

frame-sweep:
	FRAME_DESIGN=designs/fct_top.json FRAME_BUILD=$(FRAME_BUILD) FRAME_JOBS=$(FRAME_JOBS) \
	  bash tests/frames/run.sh
