# ============================================================================
# constants.py : line format and interface constants
# ============================================================================

# ============================================================================
# Line format
# ============================================================================

LANES               = 4
LANE_WORD_BITS      = 32
SYMBOL_BITS         = 10
CODEWORD_SYMBOLS    = 528
MESSAGE_SYMBOLS     = 514
PARITY_SYMBOLS      = 14
MAX_ERRORS          = 7
LANE_SYMBOLS        = CODEWORD_SYMBOLS // LANES
LANE_CODEWORD_BITS  = LANE_SYMBOLS * SYMBOL_BITS
MESSAGE_BITS        = MESSAGE_SYMBOLS * SYMBOL_BITS
BLOCK_BITS          = 257
BLOCKS_PER_CODEWORD = 20
MARKER_BLOCKS       = 5
MARKER_GROUP_BITS   = MARKER_BLOCKS * BLOCK_BITS
MARKER_LANE_SYMBOLS = 32
BEAT_SYMBOLS        = 12
CODEWORD_BEATS      = CODEWORD_SYMBOLS // BEAT_SYMBOLS

# Alignment marker of each FEC lane, bit 0 first on the line
LANE_MARKER = (
    0x00DE973E002168C1,
    0x00718E62008E719D,
    0x0017B4A600E84B59,
    0x00846AB2007B954D,
)

MARKER_BITS         = 64
HUNT_BITS           = 32
MARKER_MATCH_ERRORS = 3

# ============================================================================
# Control words
# ============================================================================

TYPE_FILL  = 0x1E
TYPE_SOF   = 0x78
TYPE_EOF   = 0x87
TYPE_OS    = 0x4B
TYPE_ERROR = 0x55

CODE_OF_TYPE = {
    TYPE_FILL:  0x1,
    TYPE_SOF:   0x2,
    TYPE_EOF:   0x3,
    TYPE_OS:    0x4,
    TYPE_ERROR: 0x5,
}
TYPE_OF_CODE = {code: type_byte for type_byte, code in CODE_OF_TYPE.items()}

# ============================================================================
# Mapping and framer interface
# ============================================================================

REPLACEMENT_WORD   = int("55" * 16, 16)
STORE_ENTRIES      = 64
STORE_WORD_BITS    = 128
COUNT_MAX          = (1 << 14) - 1
SLOTS              = 100
QUARTERS           = 4
ODU_LATENCY        = 4
FRAMER_LATENCY     = 10
COUNT_WINDOW       = 128
COUNT_READY        = 131
COUNT_SAMPLE       = 144
START_LEAD         = 40
DELETE_CEILING     = 40
INSERT_FLOOR       = 24
FRAME_LENGTH_MIN   = 160
FRAME_LENGTH_MAX   = (1 << 14) - 1

# Lane timeout: a free-running tick shared by the lanes of a port
TIMEOUT_TICK       = 64
TIMEOUT_TICKS      = 4

# ============================================================================
# Register reset values
# ============================================================================

RESET_MARKER_SPACING = 4096
RESET_LOCK_GOOD      = 2
RESET_LOCK_BAD       = 4
RESET_STORE_LOW      = 16
RESET_STORE_HIGH     = 48
RESET_FB_DIV         = 34
RESET_REF_DIV        = 5
