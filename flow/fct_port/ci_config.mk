# ==============================================================================
# ci_config.mk : fct_port settings for CI, through global placement
# ==============================================================================

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# ==============================================================================
# Placement
# ==============================================================================

# CI stops at global placement and judges no slack or congestion there, so the
# timing- and routability-driven passes are left out. They take most of the
# stage's time, and their slew repair would otherwise fall to the resizer.
export GPL_TIMING_DRIVEN      = 0
export GPL_ROUTABILITY_DRIVEN = 0

# The port buffers of global placement get their supplies here, since the
# detailed placement hook that connects them in the full flow is not reached
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/common/supply_check.tcl
