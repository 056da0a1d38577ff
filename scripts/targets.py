# ==============================================================================
# targets.py : limits of the targets that sign-off does not measure
# ==============================================================================

import sys

# ==============================================================================
# Limits (hand-off sheet, Targets)
# ==============================================================================

# The decoder arrays are wire-bound, so the partition is sized for 48% of
# routed cells. The outline moves in grid steps of 0.54 um, about 0.2 points
# of utilization each, so the routed figure is held within 0.3 points of it:
# a denser partition takes routing tracks from the XOR arrays, and a sparser
# one costs area.
PARTITION_UTILIZATION_PCT = 48.0
PARTITION_UTILIZATION_BAND_PCT = 0.3
SLVT_SHARE_PCT            = 32.0
PLL_RAIL_DROP_PCT         = 2.0
OUTPUT_LATENCY_CYCLES     = 4

# Exit code of a check that cannot run (a missed target exits with 1)
CANNOT_RUN = 2


def cannot_run(script, text):
    print(f"{script}: cannot run: {text}", file=sys.stderr)
    sys.exit(CANNOT_RUN)


def band(name, value, centre, tolerance, digits=2):
    """Print one TARGET line and return whether the figure is within tolerance of centre."""
    passed = abs(value - centre) <= tolerance
    print(f"TARGET {name} {value:.{digits}f} {centre:g}+/-{tolerance:g} {'PASS' if passed else 'FAIL'}")
    return passed


def target(name, value, limit, at_most=True, digits=1, positive=False):
    """Print one TARGET line and return whether the figure meets its limit."""
    passed = (value <= limit if at_most else value >= limit) and (value > 0 or not positive)
    relation = "<=" if at_most else ">="
    print(f"TARGET {name} {value:.{digits}f} {relation}{limit:g} {'PASS' if passed else 'FAIL'}")
    return passed
