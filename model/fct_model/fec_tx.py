# ============================================================================
# fec_tx.py : FEC lane transmitter with skew and error injection
# ============================================================================

from dataclasses import dataclass, field

from . import bits, rs
from .constants import (BLOCK_BITS, BLOCKS_PER_CODEWORD, CODEWORD_SYMBOLS, LANES, LANE_MARKER, LANE_WORD_BITS,
                        MARKER_BITS, MARKER_BLOCKS, MARKER_GROUP_BITS, MARKER_LANE_SYMBOLS, MESSAGE_BITS,
                        SYMBOL_BITS)

LANE_BITS_PER_NS = 28.05


# ============================================================================
# Marker group
# ============================================================================

def marker_symbols():
    """Message symbols c_0..c_127 of a marker codeword."""
    symbols = [0] * (LANES * MARKER_LANE_SYMBOLS)
    for lane in range(LANES):
        lane_bits = bits.from_int(LANE_MARKER[lane], MARKER_BITS)
        lane_bits += "0" * (MARKER_LANE_SYMBOLS * SYMBOL_BITS - MARKER_BITS)
        for i, symbol in enumerate(bits.to_symbols(lane_bits)):
            symbols[LANES * i + lane] = symbol
    return symbols


def marker_group_bits():
    group = bits.from_symbols(marker_symbols())
    return group + "0" * (MARKER_GROUP_BITS - len(group))


# Codeword symbols that carry the 64-bit markers themselves
MARKER_GROUP_SYMBOLS = range(LANES * MARKER_LANE_SYMBOLS)
MARKER_PATTERN_SYMBOLS = range(LANES * ((MARKER_BITS + SYMBOL_BITS - 1) // SYMBOL_BITS))


def is_marker_codeword(index, spacing, phase=0):
    return (index + phase) % spacing == 0


def data_blocks_in(marker):
    return BLOCKS_PER_CODEWORD - MARKER_BLOCKS if marker else BLOCKS_PER_CODEWORD


def blocks_for_codewords(count, spacing, phase=0):
    return sum(data_blocks_in(is_marker_codeword(n, spacing, phase)) for n in range(count))


# ============================================================================
# Codewords
# ============================================================================

@dataclass
class TxCodeword:
    index: int
    marker: bool
    first_block: int
    block_count: int
    symbols: list
    errors: dict = field(default_factory=dict)

    def line_symbols(self):
        symbols = list(self.symbols)
        for position, magnitude in self.errors.items():
            symbols[position] ^= magnitude
        return symbols

    def error_count(self):
        return sum(1 for magnitude in self.errors.values() if magnitude)

    def add_symbol_errors(self, positions, rng):
        """XOR a random nonzero magnitude into each transmission index."""
        for position in positions:
            magnitude = rng.randrange(1, 1 << SYMBOL_BITS)
            while self.errors.get(position, 0) == magnitude:
                magnitude = rng.randrange(1, 1 << SYMBOL_BITS)
            self._toggle(position, magnitude)

    def add_lane_bit_errors(self, lane, lane_bit_positions):
        """Flip bits of this codeword's 1320-bit segment on one lane."""
        for lane_bit in lane_bit_positions:
            position = LANES * (lane_bit // SYMBOL_BITS) + lane
            self._toggle(position, 1 << (lane_bit % SYMBOL_BITS))

    def _toggle(self, position, magnitude):
        value = self.errors.get(position, 0) ^ magnitude
        if value:
            self.errors[position] = value
        else:
            self.errors.pop(position, None)


def build_codewords(blocks, spacing, phase=0):
    """Encode 257b blocks into as many whole codewords as they fill.

    Codeword n is a marker codeword when (n + phase) is a multiple of the
    marker spacing.
    """
    group = marker_group_bits()
    codewords = []
    next_block = 0
    index = 0
    while True:
        marker = is_marker_codeword(index, spacing, phase)
        count = data_blocks_in(marker)
        if next_block + count > len(blocks):
            break
        message = (group if marker else "") + "".join(blocks[next_block:next_block + count])
        if len(message) != MESSAGE_BITS:
            raise ValueError("blocks must be 257 bits")
        symbols = rs.encode(bits.to_symbols(message))
        if len(symbols) != CODEWORD_SYMBOLS:
            raise ValueError("encoder returned %d symbols" % len(symbols))
        codewords.append(TxCodeword(index, marker, next_block, count, list(symbols)))
        next_block += count
        index += 1
    return codewords


def message_blocks(symbols, marker):
    """Data blocks of a codeword (the marker group dropped)."""
    message = bits.from_symbols(symbols[:MESSAGE_BITS // SYMBOL_BITS])
    start = MARKER_BLOCKS if marker else 0
    return [message[BLOCK_BITS * i:BLOCK_BITS * (i + 1)] for i in range(start, BLOCKS_PER_CODEWORD)]


# ============================================================================
# Lanes
# ============================================================================

def lane_streams(codewords):
    """Bit stream of each FEC lane: symbol j of a codeword goes to lane j mod 4."""
    streams = [[] for _ in range(LANES)]
    for codeword in codewords:
        symbols = codeword.line_symbols()
        for lane in range(LANES):
            streams[lane].append(bits.from_symbols(symbols[lane::LANES]))
    return ["".join(parts) for parts in streams]


def skew_bits(nanoseconds):
    return round(nanoseconds * LANE_BITS_PER_NS)


def valid_pattern(kind, phase, cycles):
    """Lane valid per cycle: 'line' spreads 33 of 40, 'burst' gives 33 then 7
    idle, 'full' is always valid."""
    if kind == "full":
        return [True] * cycles
    if kind == "burst":
        return [(cycle + phase) % 40 < 33 for cycle in range(cycles)]
    if kind == "line":
        return [((cycle + phase) * 33) % 40 < 33 for cycle in range(cycles)]
    raise ValueError("unknown valid pattern %r" % kind)


@dataclass
class PortStimulus:
    lane_data: list
    lane_valid: list
    lane_words: list
    delay_bits: tuple

    def cycles(self):
        return len(self.lane_valid)


def serialize(streams, rng, delay_bits=(0, 0, 0, 0), patterns=("line",) * 4, phases=(0, 0, 0, 0),
              tail_bits=2 * LANE_WORD_BITS):
    """Cut each lane stream into 32-bit words (bit 0 earliest) after a prefix of
    delay_bits random bits, and place them on that lane's valid cycles.

    delay_bits carries both skew and bit offset: lane lock sees the stream at
    bit offset delay mod 32. At least tail_bits random bits follow the stream,
    so that its last word also leaves the bit rotation of lane lock. A
    leading lane gets its lead as extra tail, so that the lanes end together
    and none of them times out while a lagging lane still delivers.
    """
    lane_words = []
    for lane in range(LANES):
        stream = bits.random_bits(rng, delay_bits[lane]) + streams[lane]
        lead = max(delay_bits) - delay_bits[lane]
        tail = lead + tail_bits + (-(len(stream) + lead + tail_bits) % LANE_WORD_BITS)
        stream += bits.random_bits(rng, tail)
        lane_words.append(bits.to_words(stream, LANE_WORD_BITS))

    cycles = max(len(w) for w in lane_words) * 40 // 33 + 80
    valids = [valid_pattern(patterns[lane], phases[lane], cycles) for lane in range(LANES)]
    lane_data = []
    lane_valid = []
    arrivals = [[] for _ in range(LANES)]
    next_word = [0] * LANES
    for cycle in range(cycles):
        data = 0
        valid = 0
        for lane in range(LANES):
            if valids[lane][cycle] and next_word[lane] < len(lane_words[lane]):
                word = lane_words[lane][next_word[lane]]
                next_word[lane] += 1
                data |= word << (LANE_WORD_BITS * lane)
                valid |= 1 << lane
                arrivals[lane].append((cycle, word))
        lane_data.append(data)
        lane_valid.append(valid)
        if all(next_word[lane] == len(lane_words[lane]) for lane in range(LANES)):
            break
    return PortStimulus(lane_data, lane_valid, arrivals, tuple(delay_bits))


def stall(stimulus, lane, start, length, lose=True):
    """The stimulus with lane's words lost from cycle start for length
    cycles, as a lane whose signal drops out and comes back, or with
    lose=False delayed by length cycles, as a lane that pauses."""
    arrivals = [list(words) for words in stimulus.lane_words]
    if lose:
        arrivals[lane] = [(cycle, word) for cycle, word in arrivals[lane] if not start <= cycle < start + length]
    else:
        arrivals[lane] = [(cycle + length if cycle >= start else cycle, word) for cycle, word in arrivals[lane]]
    cycles = max(words[-1][0] for words in arrivals if words) + 1
    lane_data = [0] * cycles
    lane_valid = [0] * cycles
    for index, words in enumerate(arrivals):
        for cycle, word in words:
            lane_data[cycle] |= word << (LANE_WORD_BITS * index)
            lane_valid[cycle] |= 1 << index
    return PortStimulus(lane_data, lane_valid, arrivals, stimulus.delay_bits)
