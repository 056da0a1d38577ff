# ============================================================================
# fec_rx.py : lane lock, deskew, reinterleave and RS decode
# ============================================================================

from dataclasses import dataclass, field

from . import bits, rs, words
from .constants import (BLOCK_BITS, BLOCKS_PER_CODEWORD, LANES, LANE_CODEWORD_BITS, LANE_MARKER,
                        LANE_WORD_BITS, MARKER_BITS, MARKER_BLOCKS, MARKER_MATCH_ERRORS, HUNT_BITS,
                        SYMBOL_BITS, BEAT_SYMBOLS, RESET_LOCK_BAD, RESET_LOCK_GOOD, TIMEOUT_TICK,
                        TIMEOUT_TICKS)
from .fec_tx import message_blocks

ERROR_BLOCK = words.encode_block([words.ERROR] * 4)
BEAT_BITS = BEAT_SYMBOLS * SYMBOL_BITS

# Unread words a lane buffer holds: SRAM, read queue and pin registers
LANE_BUFFER_WORDS = 270


# ============================================================================
# Lane lock
# ============================================================================

@dataclass
class Marker:
    bit: int
    errors: int
    good: bool
    locked: bool
    hunt: bool = False
    lost: bool = False
    rotation: int = 0
    tagged: bool = False
    timeout: bool = False
    cycle: int = -1

    @property
    def rotated_word(self):
        return (self.bit - self.rotation) // LANE_WORD_BITS

    @property
    def offset(self):
        return (self.bit - self.rotation) % LANE_WORD_BITS


def lane_timeouts(arrivals, end_cycle=None, tick_phase=TIMEOUT_TICK - 1):
    """(word index, cycle) of each timeout of a lane.

    Ticks fall on the cycles c with c mod TIMEOUT_TICK = tick_phase. A valid
    word clears the count of ticks, also in a cycle with a tick, and the
    lane times out at the TIMEOUT_TICKS-th tick without a word. The word
    index is that of the first word after the silence, or the number of
    words for a silence that lasts to end_cycle.
    """
    def timeout_after(last, following):
        first = last + 1 + (tick_phase - (last + 1)) % TIMEOUT_TICK
        cycle = first + (TIMEOUT_TICKS - 1) * TIMEOUT_TICK
        return cycle if following is None or cycle < following else None

    timeouts = []
    cycles = [cycle for cycle, _ in arrivals]
    for index in range(1, len(cycles)):
        cycle = timeout_after(cycles[index - 1], cycles[index])
        if cycle is not None:
            timeouts.append((index, cycle))
    if cycles and end_cycle is not None:
        cycle = timeout_after(cycles[-1], end_cycle)
        if cycle is not None:
            timeouts.append((len(cycles), cycle))
    return timeouts


def lane_lock(lane, stream, spacing, lock_good=RESET_LOCK_GOOD, lock_bad=RESET_LOCK_BAD, timeouts=()):
    """Every marker position that lane lock examines, in order.

    Hunting looks for an exact match of the marker's first 32 bits at any bit
    position. Each later marker, spacing x 1320 bits on, is matched over all
    64 bits with at most three bits wrong. After a failed confirmation, or
    after lock_bad bad markers in a row while locked, hunting resumes after
    the bits just examined. A marker is tagged for the deskew when the lane
    was already locked as it arrived, so the hunt hit and the marker that
    completes the lock are never tagged.

    timeouts holds (word index, cycle) pairs from lane_timeouts. A timeout
    that falls after the hunt hit and before the last word of the next
    marker ends the lock, or the confirmation, and is listed as a marker
    entry with timeout set; hunting resumes with the words after the
    silence, so a match never spans it.
    """
    marker_bits = bits.from_int(LANE_MARKER[lane], MARKER_BITS)
    hunt_bits = marker_bits[:HUNT_BITS]
    period = spacing * LANE_CODEWORD_BITS
    pending = sorted(timeouts)
    markers = []
    start = 0

    def timeout_before(hit_word, judged_word):
        while pending and pending[0][0] <= hit_word:
            pending.pop(0)
        if pending and (judged_word is None or pending[0][0] <= judged_word):
            return pending.pop(0)
        return None

    while True:
        position = stream.find(hunt_bits, start)
        if position < 0 or position + MARKER_BITS > len(stream):
            return markers
        rotation = position % LANE_WORD_BITS
        hit_word = position // LANE_WORD_BITS + 1
        errors = bits.distance(stream[position:position + MARKER_BITS], marker_bits)
        good = 1
        bad = 0
        locked = good >= lock_good
        markers.append(Marker(position, errors, True, locked, hunt=True, rotation=rotation))
        while True:
            position += period
            complete = position + MARKER_BITS <= len(stream)
            judged_word = (position + MARKER_BITS - 1) // LANE_WORD_BITS if complete else None
            timeout = timeout_before(hit_word, judged_word)
            if timeout is not None:
                word, cycle = timeout
                markers.append(Marker(word * LANE_WORD_BITS, 0, False, False, lost=locked, rotation=rotation,
                                      timeout=True, cycle=cycle))
                start = word * LANE_WORD_BITS
                break
            if not complete:
                return markers
            tagged = locked
            errors = bits.distance(stream[position:position + MARKER_BITS], marker_bits)
            if errors <= MARKER_MATCH_ERRORS:
                good += 1
                bad = 0
                locked = locked or good >= lock_good
                markers.append(Marker(position, errors, True, locked, rotation=rotation, tagged=tagged))
                continue
            if locked:
                bad += 1
                if bad < lock_bad:
                    markers.append(Marker(position, errors, False, True, rotation=rotation, tagged=tagged))
                    continue
                markers.append(Marker(position, errors, False, False, lost=True, rotation=rotation,
                                      tagged=tagged))
            else:
                markers.append(Marker(position, errors, False, False, rotation=rotation))
            start = position + MARKER_BITS
            break


# ============================================================================
# Deskew
# ============================================================================

@dataclass
class Segment:
    """One alignment. end_cycle is the cycle in which the client stops being
    ok (lock lost, deskew fault, or the end of the stimulus) and aligned_end
    the cycle in which the lockstep read stops at a codeword boundary. limit
    caps the codewords delivered once the stream has been told to stop."""
    start_cycle: int
    marker_bits: list
    offsets: list
    read_cycles: list = field(default_factory=list)
    end_cycle: int = -1
    end_reason: str = "end"
    limit: int = None
    aligned_end: int = -1

    def words_read_codewords(self):
        reads = len(self.read_cycles)
        return min((reads * LANE_WORD_BITS - offset) // LANE_CODEWORD_BITS for offset in self.offsets)

    def codewords_read(self):
        complete = self.words_read_codewords()
        return complete if self.limit is None else min(complete, self.limit)

    def codeword_in_progress(self):
        """Codewords the stream finishes when told to stop now."""
        complete = self.words_read_codewords()
        bits_read = len(self.read_cycles) * LANE_WORD_BITS
        started = any(bits_read > offset + complete * LANE_CODEWORD_BITS for offset in self.offsets)
        return complete + (1 if started else 0)

    def codeword_done_cycle(self, n):
        """Cycle of the lockstep read that completes codeword n on every lane."""
        last = max((offset + LANE_CODEWORD_BITS * (n + 1) - 1) // LANE_WORD_BITS for offset in self.offsets)
        return self.read_cycles[last]


@dataclass
class DeskewResult:
    segments: list
    faults: list
    max_occupancy: int


def _written_counts(arrivals, cycles):
    """Received words on a lane by the end of each cycle."""
    counts = [0] * cycles
    total = 0
    index = 0
    for cycle in range(cycles):
        while index < len(arrivals) and arrivals[index][0] == cycle:
            total += 1
            index += 1
        counts[cycle] = total
    return counts


def deskew(lane_markers, lane_arrivals, spacing, capacity=LANE_BUFFER_WORDS, read_latency=3, word_latency=4,
           judge_latency=4):
    """Cycle model of marker pairing, lockstep reads and the capacity fault.

    The first tagged marker of a lane opens a group and every other lane
    joins it with its next tagged marker; a lane already in the group ignores
    its later markers. The group completes when all four lanes have joined
    within half the marker spacing, counted on the opening lane, and expires
    otherwise. A lane holds every word from its marker word on until it is
    read. The read starts read_latency cycles after the group completes,
    and not before lane lock has judged every paired marker, judge_latency
    cycles after the marker's last word. Words enter the buffer in pairs
    and can be read word_latency cycles after the second word of their pair
    has arrived. A fault is raised when a word arrives while a lane holds
    capacity words (a read in the same cycle makes no room), while reading
    or in a group that then completes. The stream always stops at a
    codeword boundary: on a fault the codeword in progress is finished, on
    lock loss every codeword before the failing marker codeword is
    delivered. A timeout of a locked lane cuts the stream at once, after
    the codewords read in full. The lanes then pair again on later markers.
    """
    arrived = max(arrival[-1][0] for arrival in lane_arrivals if arrival) + 1
    cycles = arrived + word_latency + 1
    written = [_written_counts(arrival, arrived) for arrival in lane_arrivals]
    half_spacing = spacing * LANE_CODEWORD_BITS // 2

    def first_word(marker):
        # a rotated word is complete one received word later when rotation is nonzero
        return marker.rotated_word + (1 if marker.rotation else 0)

    def held(lane, marker, cycle):
        return max(0, written[lane][min(cycle, arrived - 1)] - first_word(marker))

    def judged(lane, marker):
        last = (marker.bit + MARKER_BITS - 1 - marker.rotation) // LANE_WORD_BITS + (1 if marker.rotation else 0)
        return lane_arrivals[lane][min(last, len(lane_arrivals[lane]) - 1)][0] + judge_latency

    def readable(lane, marker, cycle):
        return 2 * (held(lane, marker, max(cycle - word_latency, 0)) // 2)

    arriving = {}
    lost_at = {}
    for lane in range(LANES):
        for marker in lane_markers[lane]:
            if marker.tagged and first_word(marker) < len(lane_arrivals[lane]):
                cycle = lane_arrivals[lane][first_word(marker)][0]
                arriving.setdefault(cycle, []).append((lane, marker))
            if marker.lost and marker.timeout:
                lost_at.setdefault(marker.cycle, []).append((lane, marker))
            elif marker.lost:
                last_word = (marker.bit + MARKER_BITS - 1) // LANE_WORD_BITS
                lost_at.setdefault(lane_arrivals[lane][last_word][0], []).append((lane, marker))

    segments = []
    faults = []
    max_occupancy = 0
    segment = None
    marks = [None] * LANES
    opener = None
    overflow = False
    reads = 0
    read_start = 0

    for cycle in range(cycles):
        lost = lost_at.get(cycle, [])
        if segment is not None and any(marker.timeout for _, marker in lost):
            if segment.limit is None:
                segment.end_cycle = cycle
                segment.end_reason = "timeout"
            read = segment.words_read_codewords()
            segment.limit = read if segment.limit is None else min(segment.limit, read)
            segment.aligned_end = cycle
            segment = None
            marks = [None] * LANES
            opener = None
            overflow = False
            continue
        if segment is not None:
            stopping = segment.limit is not None
            if lost and not stopping:
                segment.end_cycle = cycle
                segment.end_reason = "lock_lost"
                segment.limit = min((marker.bit - segment.marker_bits[lane]) // LANE_CODEWORD_BITS
                                    for lane, marker in lost)
                stopping = True
            occupancy = [held(lane, marks[lane], cycle) - reads for lane in range(LANES)]
            if not stopping:
                max_occupancy = max(max_occupancy, max(occupancy))
                if max(occupancy) > capacity:
                    faults.append(cycle)
                    segment.end_cycle = cycle
                    segment.end_reason = "fault"
                    segment.limit = segment.codeword_in_progress()
                    stopping = True
            if stopping and segment.words_read_codewords() >= segment.limit:
                segment.aligned_end = cycle
                segment = None
                marks = [None] * LANES
                opener = None
                overflow = False
                continue
            if cycle >= read_start and min(readable(lane, marks[lane], cycle) for lane in range(LANES)) > reads:
                reads += 1
                segment.read_cycles.append(cycle)
            continue

        if any(marks[lane] is not None for lane, _ in lost):
            marks = [None] * LANES
            opener = None
            overflow = False
        for lane, marker in sorted(arriving.get(cycle, []), key=lambda item: item[0]):
            if marks[lane] is None:
                marks[lane] = marker
                if opener is None:
                    opener = lane
        if opener is None:
            continue

        counts = [held(lane, marks[lane], cycle) for lane in range(LANES) if marks[lane] is not None]
        max_occupancy = max(max_occupancy, max(counts))
        overflow = overflow or max(counts) > capacity
        complete = all(mark is not None for mark in marks)
        expired = held(opener, marks[opener], cycle) * LANE_WORD_BITS >= half_spacing
        if expired or (complete and overflow):
            if complete and not expired:
                faults.append(cycle)
            marks = [None] * LANES
            opener = None
            overflow = False
        elif complete:
            segment = Segment(cycle, [m.bit for m in marks], [m.offset for m in marks])
            segments.append(segment)
            reads = 0
            read_start = max([cycle + read_latency] + [judged(lane, marks[lane]) for lane in range(LANES)])

    if segment is not None:
        if segment.end_cycle < 0:
            segment.end_cycle = cycles
        segment.aligned_end = cycles
    return DeskewResult(segments, faults, max_occupancy)


# ============================================================================
# Reinterleave and decode
# ============================================================================

@dataclass
class RxCodeword:
    segment: int
    number: int
    marker: bool
    lane_bits: list
    received: list
    corrected: list
    errors: list
    uncorrectable: bool
    done_cycle: int


@dataclass
class RxBlock:
    cycle: int
    bits: str
    codeword: int
    error: bool


def reinterleave(streams, lane_starts):
    """528 symbols of the codeword whose lane segments start at lane_starts."""
    symbols = [0] * (LANES * LANE_CODEWORD_BITS // SYMBOL_BITS)
    for lane in range(LANES):
        lane_bits = streams[lane][lane_starts[lane]:lane_starts[lane] + LANE_CODEWORD_BITS]
        symbols[lane::LANES] = bits.to_symbols(lane_bits)
    return symbols


def codeword_blocks(codeword):
    """Data blocks a decoded codeword delivers."""
    if codeword.uncorrectable:
        count = BLOCKS_PER_CODEWORD - (MARKER_BLOCKS if codeword.marker else 0)
        return [ERROR_BLOCK] * count
    return message_blocks(codeword.corrected, codeword.marker)


def block_delay(index, marker):
    """Beats from a codeword's first corrected beat to the beat ending a block."""
    first = MARKER_BLOCKS if marker else 0
    return ((first + index + 1) * BLOCK_BITS - 1) // BEAT_BITS


@dataclass
class RxResult:
    streams: list
    lane_markers: list
    deskew: DeskewResult
    codewords: list
    blocks: list

    def counters(self):
        corrected = sum(1 for c in self.codewords if c.errors and not c.uncorrectable)
        return {
            "cw_corrected":      corrected,
            "cw_uncorrectable":  sum(1 for c in self.codewords if c.uncorrectable),
            "symbols_corrected": sum(len(c.errors) for c in self.codewords if not c.uncorrectable),
            "lock_lost":         sum(1 for markers in self.lane_markers for m in markers if m.lost),
            "deskew_faults":     len(self.deskew.faults),
        }


def receive(stimulus, spacing, lock_good=RESET_LOCK_GOOD, lock_bad=RESET_LOCK_BAD,
            capacity=LANE_BUFFER_WORDS, read_latency=3, decode_latency=115):
    """Recover codewords and 257b blocks from a port's lane words."""
    streams = [bits.from_words([word for _, word in arrivals], LANE_WORD_BITS)
               for arrivals in stimulus.lane_words]
    lane_markers = [lane_lock(lane, streams[lane], spacing, lock_good, lock_bad,
                              lane_timeouts(stimulus.lane_words[lane], stimulus.cycles()))
                    for lane in range(LANES)]
    aligned = deskew(lane_markers, stimulus.lane_words, spacing, capacity, read_latency)

    # A timeout restarts the decoder, which drops the codewords it has not
    # finished
    codewords = []
    blocks = []
    for segment_index, segment in enumerate(aligned.segments):
        for n in range(segment.codewords_read()):
            if segment.end_reason == "timeout" and segment.codeword_done_cycle(n) + decode_latency > segment.end_cycle:
                break
            starts = [start + LANE_CODEWORD_BITS * n for start in segment.marker_bits]
            received = reinterleave(streams, starts)
            corrected, errors, uncorrectable = rs.decode(received)
            codeword = RxCodeword(segment_index, n, n % spacing == 0, starts, received, list(corrected),
                                  list(errors), bool(uncorrectable), segment.codeword_done_cycle(n))
            codewords.append(codeword)
            for i, block in enumerate(codeword_blocks(codeword)):
                cycle = codeword.done_cycle + decode_latency + block_delay(i, codeword.marker)
                blocks.append(RxBlock(cycle, block, len(codewords) - 1, codeword.uncorrectable))
    return RxResult(streams, lane_markers, aligned, codewords, blocks)
