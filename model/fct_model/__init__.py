# ============================================================================
# __init__.py : Toucan-FCT datapath reference model
# ============================================================================

from . import (bits, constants, fec_rx, fec_tx, framer, gf, mapping, registers, rs, scoreboard, system,
               traffic, words)
