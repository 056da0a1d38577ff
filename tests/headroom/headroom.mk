# ============================================================================
# headroom.mk : store headroom over repeated start-ups at line rate
# ============================================================================

HEADROOM_BUILD ?= build/headroom
HEADROOM_JOBS  ?= 4

.PHONY: store-headroom

store-headroom:
	HEADROOM_DESIGN=designs/fct_top.json HEADROOM_BUILD=$(HEADROOM_BUILD) HEADROOM_JOBS=$(HEADROOM_JOBS) \
	  bash tests/headroom/run.sh
