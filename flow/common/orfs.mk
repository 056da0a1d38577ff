# ==============================================================================
# orfs.mk : OpenROAD-flow-scripts invocation for every level
# ==============================================================================

export FLOW_HOME ?= /opt/orfs/flow

FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

# Eight threads, fixed, so that placement repeats from run to run
FLOW_THREADS = 8

# The platform assigns DONT_USE_CELLS outright, so the list goes on the command
# line. DFFHQx4 has no scan twin, and the scan swap expects DFFHQN.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# $(call orfs_make,LEVEL): the flow for flow/LEVEL/config.mk, built in build/LEVEL
orfs_make = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_ROOT)/flow/$(1)/config.mk \
  WORK_HOME=$(FLOW_ROOT)/build/$(1) \
  RESULTS_DIR=$(FLOW_ROOT)/build/$(1)/results \
  LOG_DIR=$(FLOW_ROOT)/build/$(1)/logs \
  REPORTS_DIR=$(FLOW_ROOT)/build/$(1)/reports \
  OBJECTS_DIR=$(FLOW_ROOT)/build/$(1)/objects \
  NUM_CORES=$(FLOW_THREADS) \
  DONT_USE_CELLS='$(FLOW_DONT_USE)'
