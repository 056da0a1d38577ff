# ==============================================================================
# settings.mk : ORFS settings common to every level
# ==============================================================================

export PLATFORM = asap7

# ==============================================================================
# Libraries and corners
# ==============================================================================

# LVT comes first, so flops and clock buffers are LVT
export ASAP7_USE_VT = LVT RVT SLVT

export CORNER  = WC
export CORNERS = slow fast

export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# ==============================================================================
# Synthesis
# ==============================================================================

export SYNTH_HDL_FRONTEND      = slang
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS              = -noabc

# The stock full and half adder map is slow at SS
export ADDER_MAP_FILE =

# ==============================================================================
# Placement
# ==============================================================================

export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
