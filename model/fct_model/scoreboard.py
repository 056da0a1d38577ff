# ============================================================================
# scoreboard.py : client word scoreboard, insensitive to fill
# ============================================================================

from dataclasses import dataclass, field

from . import words
from .mapping import stream_words

WINDOW = 8


# ============================================================================
# Received stream
# ============================================================================

def port_segments(quarters, restarts=()):
    """Client words of one port from its (data, dv) quarters.

    Quarters with dv = 0 carry no data and are skipped. Each index in
    restarts starts a new segment (the port restarted its stream at a block
    boundary there); a partial block before it is discarded.
    """
    cuts = sorted(set(restarts) | {0, len(quarters)})
    segments = []
    for begin, end in zip(cuts, cuts[1:]):
        data = [value for value, valid in quarters[begin:end] if valid]
        segments.append(words.decode_stream(stream_words(data)))
    return segments


# ============================================================================
# Expected stream
# ============================================================================

def expected_words(client_words, codewords, uncorrectable=()):
    """Client words carried by the given transmitted codewords, with every
    block of an uncorrectable codeword replaced by four ERROR words."""
    expected = []
    for codeword in codewords:
        start = 4 * codeword.first_block
        if codeword.index in uncorrectable:
            expected.extend([words.ERROR] * (4 * codeword.block_count))
        else:
            expected.extend(client_words[start:start + 4 * codeword.block_count])
    return expected


# ============================================================================
# Comparison
# ============================================================================

@dataclass
class Score:
    matched: int = 0
    start: int = -1
    gaps: list = field(default_factory=list)
    errors: list = field(default_factory=list)

    @property
    def ok(self):
        return not self.errors

    def merge(self, other):
        self.matched += other.matched
        self.gaps.extend(other.gaps)
        self.errors.extend(other.errors)


def _find(expected, received, k, begin):
    """First j >= begin where the next words of received from k match expected from j."""
    length = min(WINDOW, len(received) - k)
    target = [w for _, w in received[k:k + length]]
    for j in range(begin, len(expected) - length + 1):
        if expected[j][1] == target[0] and [w for _, w in expected[j:j + length]] == target:
            return j
    return -1


def compare(expected, received, allow_gaps=False, max_errors=10):
    """Check that the non-FILL words of received follow those of expected in
    order from some starting point, and that each keeps its position modulo
    four (its position inside its block).

    With allow_gaps, runs of expected words may be missing (whole blocks
    dropped on a store overflow); each run is reported in gaps.
    """
    score = Score()
    want = [(i, w) for i, w in enumerate(expected) if not words.is_fill(w)]
    got = [(i, w) for i, w in enumerate(received) if not words.is_fill(w)]
    if not got:
        return score

    # ERROR words of uncorrectable codewords recur, so the start is found
    # from the first other word
    anchor = next((k for k, (_, w) in enumerate(got) if w != words.ERROR), 0)
    j = _find(want, got, anchor, anchor) - anchor
    if j < 0:
        score.errors.append("received stream starts with %s, not found in the expected stream"
                            % words.describe(got[0][1]))
        return score
    score.start = want[j][0]
    k = 0
    while k < len(got) and len(score.errors) < max_errors:
        index, word = got[k]
        if j >= len(want):
            score.errors.append("word %d (%s) beyond the expected stream" % (index, words.describe(word)))
            break
        if want[j][1] != word:
            resync = _find(want, got, k, j + 1) if allow_gaps else -1
            if resync < 0:
                score.errors.append("word %d is %s, expected %s (expected word %d)"
                                    % (index, words.describe(word), words.describe(want[j][1]), want[j][0]))
                j += 1
                k += 1
                continue
            score.gaps.append((want[j][0], want[resync][0]))
            j = resync
        if (want[j][0] - index) % 4:
            score.errors.append("word %d (%s) at position %d of its block, sent at position %d"
                                % (index, words.describe(word), index % 4, want[j][0] % 4))
        score.matched += 1
        j += 1
        k += 1
    return score
