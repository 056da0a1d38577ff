# ============================================================================
# system.py : ports, mapper and framer run together by cycle
# ============================================================================

from dataclasses import dataclass, field

from .constants import BLOCKS_PER_CODEWORD, MARKER_BLOCKS, RESET_STORE_HIGH, RESET_STORE_LOW
from .fec_rx import block_delay
from .framer import PORTS, TsMapper
from .mapping import BlockDecoder, GmpMapper

CODEWORD_CYCLES = 50
DECODE_LATENCY  = 115


# ============================================================================
# Framer timing
# ============================================================================

def framer_timing(cycles, frame_length, overhead=1, start=0, rows=1):
    """(frm_fs, frm_pld) per cycle: frames of frame_length words from cycle
    start. The frame is split into rows of equal length, and the overhead
    words without payload open the rows, spread as evenly as they go.
    frame_length and overhead may also be sequences, taken frame by frame
    in turn."""
    lengths = tuple(frame_length) if isinstance(frame_length, (list, tuple)) else (frame_length,)
    overheads = tuple(overhead) if isinstance(overhead, (list, tuple)) else (overhead,)
    timing = [(False, False)] * min(start, cycles)
    frame = 0
    while len(timing) < cycles:
        length = lengths[frame % len(lengths)]
        words = overheads[frame % len(overheads)]
        row_length = length // rows
        row_overhead = [words // rows + (1 if row < words % rows else 0) for row in range(rows)]
        for position in range(length):
            row = min(position // row_length, rows - 1)
            timing.append((position == 0, position - row * row_length >= row_overhead[row]))
        frame += 1
    return timing[:cycles]


# ============================================================================
# Port
# ============================================================================

class PortModel:
    """Block decode and GMP mapper of one port, fed with timed blocks.

    blocks holds (cycle, 257-bit block, first block of its codeword) in cycle
    order, and ok_intervals the [start, end) cycles in which the client is ok.
    """

    def __init__(self, blocks=(), ok_intervals=(), low=RESET_STORE_LOW, high=RESET_STORE_HIGH, enable=True):
        self.blocks = list(blocks)
        self.ok_intervals = list(ok_intervals) if enable else []
        self.decoder = BlockDecoder(low, high)
        self.mapper = GmpMapper(low, high)
        self.next_block = 0
        self.rises = []

    def client_ok_at(self, cycle):
        return any(start <= cycle < end for start, end in self.ok_intervals)

    def step(self, cycle):
        """Advance to cycle; True when a start-up began since the last step,
        on a rise of the client's ok or on an empty-store request."""
        ok = self.client_ok_at(cycle)
        if ok and not self.mapper.client_ok:
            self.decoder.restart()
            self.rises.append(cycle)
        self.mapper.set_client_ok(ok)
        self.mapper.clock(cycle)
        while self.next_block < len(self.blocks) and self.blocks[self.next_block][0] <= cycle:
            _, block, codeword_start = self.blocks[self.next_block]
            self.next_block += 1
            if ok:
                deleted, inserted = self.decoder.deleted, self.decoder.inserted
                for edited in self.decoder.push(block, self.mapper.fill, codeword_start):
                    self.mapper.write_block(edited)
                self.mapper.count_fill_groups(self.decoder.deleted - deleted,
                                              self.decoder.inserted - inserted)
        began = self.mapper.began
        self.mapper.began = False
        return began


def line_rate_blocks(blocks, spacing, first_cycle, pauses=(), latency=DECODE_LATENCY):
    """(cycle, block, codeword start) at line rate, as the decoder delivers
    them: a codeword every 50 cycles, 15 blocks in a marker codeword and 20
    in any other, each block after the beat that completes it. Codeword 0
    is a marker codeword. pauses holds (codeword, cycles) pairs that delay
    every later codeword, as a client whose lanes stall would."""
    timed = []
    index = 0
    codeword = 0
    done = first_cycle
    delays = dict(pauses)
    while index < len(blocks):
        done += CODEWORD_CYCLES + delays.get(codeword, 0)
        marker = codeword % spacing == 0
        count = BLOCKS_PER_CODEWORD - MARKER_BLOCKS if marker else BLOCKS_PER_CODEWORD
        for i in range(min(count, len(blocks) - index)):
            timed.append((done + latency + block_delay(i, marker), blocks[index], i == 0))
            index += 1
        codeword += 1
    return timed


def client_ok_intervals(rx_result):
    """Cycles in which a port's client is ok: from each alignment to its loss.

    An alignment that lasts to the end of the lane stimulus stays ok, so that
    the blocks still in the decoder are delivered.
    """
    intervals = []
    for segment in rx_result.deskew.segments:
        end = segment.end_cycle if segment.end_reason != "end" else float("inf")
        intervals.append((segment.start_cycle, end))
    return intervals


def port_from_receiver(rx_result, low=RESET_STORE_LOW, high=RESET_STORE_HIGH):
    """A port fed with the blocks and alignments of a receiver result."""
    blocks = []
    previous = None
    for block in rx_result.blocks:
        blocks.append((block.cycle, block.bits, block.codeword != previous))
        previous = block.codeword
    return PortModel(blocks, client_ok_intervals(rx_result), low, high)


@dataclass
class TopResult:
    framer_words: list
    restarts: list
    ports: list
    fill_trace: list = field(default_factory=list)
    event_log: list = field(default_factory=list)
    calendar_log: list = field(default_factory=list)

    def first_event_cycle(self, port):
        cycles = [cycle for cycle, index, _ in self.event_log if index == port]
        return min(cycles) if cycles else None


def run_top(ports, calendar, timing, calendar_changes=()):
    """Run the ports and the slot mapper over the framer timing.

    ports holds a PortModel or None per port. calendar_changes holds
    (cycle, calendar) pairs, each taking effect at the next frame start. The
    result's calendar_log gives the framer word from which each calendar was
    in force, for the demapper.
    """
    ports = [port if port is not None else PortModel(enable=False) for port in ports]
    mapper = TsMapper(calendar)
    changes = dict(calendar_changes)
    framer_words = []
    restarts = [[] for _ in range(PORTS)]
    fill_trace = []
    event_log = []
    calendar_log = []
    events = [0] * PORTS
    for cycle, (fs, pld) in enumerate(timing):
        if cycle in changes:
            mapper.set_calendar(changes[cycle])
        in_force = mapper.frame_calendar
        if fs or in_force is None:
            in_force = mapper.calendar
        for index, port in enumerate(ports):
            if port.step(cycle):
                restarts[index].append(mapper.owned[index])
        if fs:
            for port in ports:
                port.mapper.frame_start(cycle)
        counts = [port.mapper.count for port in ports]
        framer_words.append(mapper.word(fs, pld, [port.mapper for port in ports], counts))
        for port in ports:
            port.mapper.sample(cycle)
        if not calendar_log or calendar_log[-1][1] != in_force:
            calendar_log.append((cycle, list(in_force)))
        fill_trace.append([port.mapper.fill for port in ports])
        for index, port in enumerate(ports):
            if port.mapper.events != events[index]:
                event_log.append((cycle, index, port.mapper.events & ~events[index]))
                events[index] = port.mapper.events
    return TopResult(framer_words, restarts, ports, fill_trace, event_log, calendar_log)
