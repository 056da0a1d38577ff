# ==============================================================================
# eco_config.mk : fct_port settings with the spacing ECO's RTL
# ==============================================================================

include $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/config.mk

# Every unit comes from the patched copy, so that synthesis reads one tree
ECO_SOURCE_DIR = $(PROJECT_ROOT)/build/eco/source/rtl

export VERILOG_FILES := $(patsubst $(PROJECT_ROOT)/rtl/%,$(ECO_SOURCE_DIR)/%,$(VERILOG_FILES))
