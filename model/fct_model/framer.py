# ============================================================================
# framer.py : tributary slot calendar, GMP and framer words
# ============================================================================

from dataclasses import dataclass

from .constants import COUNT_SAMPLE, FRAME_LENGTH_MIN, QUARTERS, SLOTS

PORTS = 4


# ============================================================================
# Calendar
# ============================================================================

# A calendar is a list of 100 entries, each a port number or None (disabled).

def calendar_faults(calendar):
    """Groups of slots 4g..4g+3 in which one port owns two enabled slots."""
    if len(calendar) != SLOTS:
        raise ValueError("a calendar has %d slots" % SLOTS)
    faults = []
    for group in range(SLOTS // QUARTERS):
        owners = [port for port in calendar[QUARTERS * group:QUARTERS * (group + 1)] if port is not None]
        if len(owners) != len(set(owners)):
            faults.append(group)
    return faults


def calendar_legal(calendar):
    return not calendar_faults(calendar)


def interleaved_calendar(slots_per_port, ports=range(PORTS)):
    """Slot 4g+q to port q for the first slots_per_port groups: always legal."""
    calendar = [None] * SLOTS
    for group in range(slots_per_port):
        for port in ports:
            calendar[QUARTERS * group + port] = port
    return calendar


def contiguous_calendar(slots_per_port, ports=range(PORTS)):
    """Each port a run of consecutive slots: breaks the rule."""
    calendar = [None] * SLOTS
    slot = 0
    for port in ports:
        for _ in range(slots_per_port):
            calendar[slot] = port
            slot += 1
    return calendar


def slot_of(payload_word, quarter):
    return (QUARTERS * payload_word + quarter) % SLOTS


def owned_slots(calendar, port):
    return {slot for slot, owner in enumerate(calendar) if owner == port}


def calendar_from_registers(values):
    """Calendar from the 13 CAL_r register values."""
    calendar = []
    for slot in range(SLOTS):
        nibble = (values[slot // 8] >> (4 * (slot % 8))) & 0xF
        calendar.append(nibble & 0x3 if nibble & 0x8 else None)
    return calendar


def calendar_to_registers(calendar):
    values = [0] * 13
    for slot, port in enumerate(calendar):
        if port is not None:
            values[slot // 8] |= (0x8 | port) << (4 * (slot % 8))
    return values


# ============================================================================
# Tributary slot mapper
# ============================================================================

@dataclass
class FramerWord:
    fs: bool
    pld: bool
    quarters: list
    dv: int
    count_valid: bool
    counts: list

    @property
    def data(self):
        return sum(q << (128 * i) for i, q in enumerate(self.quarters))

    @property
    def count_bus(self):
        return sum((c & 0x3FFF) << (16 * p) for p, c in enumerate(self.counts))


class TsMapper:
    """Fills the four quarters of each payload word from the owning ports.

    For each port, P is the number of opportunities it had in the previous
    frame and C its count sampled COUNT_SAMPLE cycles after the previous
    frame start, clipped to P. Opportunity i of a frame (i < P) carries data
    when the accumulator, cleared at frame start, reaches P after adding C.
    A calendar set during a frame is used from the next frame start. The
    first frame is all stuff for every port, and so is the frame of a port
    whose owned slots differ from those of the frame before.
    """

    def __init__(self, calendar):
        self.calendar = list(calendar)
        self.frame_calendar = None
        self.sampled_counts = [0] * PORTS
        self.frame_cycles = 0
        self.period = [None] * PORTS
        self.count = [0] * PORTS
        self.accumulator = [0] * PORTS
        self.opportunity = [0] * PORTS
        self.payload_word = 0
        self.in_frame = False
        self.owned = [0] * PORTS

    def set_calendar(self, calendar):
        """A new calendar, used from the next frame start."""
        self.calendar = list(calendar)

    def period_known(self, port):
        if not self.in_frame:
            return False
        return owned_slots(self.frame_calendar, port) == owned_slots(self.calendar, port)

    def frame_start(self):
        if self.in_frame and self.frame_cycles < FRAME_LENGTH_MIN:
            raise ValueError("a frame is at least %d cycles long" % FRAME_LENGTH_MIN)
        for port in range(PORTS):
            if self.period_known(port):
                self.period[port] = self.opportunity[port]
                self.count[port] = min(self.sampled_counts[port], self.period[port])
            else:
                self.period[port] = None
                self.count[port] = 0
        self.frame_calendar = list(self.calendar)
        self.accumulator = [0] * PORTS
        self.opportunity = [0] * PORTS
        self.payload_word = 0
        self.frame_cycles = 0
        self.in_frame = True

    def word(self, fs, pld, ports, counts):
        """One framer word. ports[p].request() supplies port p's data, and
        counts holds the ports' data counts in this cycle."""
        if fs:
            self.frame_start()
        if self.in_frame and self.frame_cycles == COUNT_SAMPLE:
            self.sampled_counts = list(counts)
        self.frame_cycles += 1

        quarters = [0] * QUARTERS
        dv = 0
        if pld and self.in_frame:
            for quarter in range(QUARTERS):
                port = self.frame_calendar[slot_of(self.payload_word, quarter)]
                if port is None:
                    continue
                self.owned[port] += 1
                index = self.opportunity[port]
                self.opportunity[port] += 1
                period = self.period[port]
                if period is None or index >= period:
                    continue
                self.accumulator[port] += self.count[port]
                if self.accumulator[port] < period:
                    continue
                self.accumulator[port] -= period
                data, valid = ports[port].request()
                quarters[quarter] = data
                dv |= int(valid) << quarter
            self.payload_word += 1
        return FramerWord(fs, pld, quarters, dv, fs, list(self.count))


# ============================================================================
# Demapper
# ============================================================================

def demap(framer_words, calendar, changes=()):
    """Each port's quarters as (data, dv) in order, from a framer word list.

    changes holds (word index, calendar) pairs: the calendar in force from
    that framer word on.
    """
    switch = dict(changes)
    active = calendar
    streams = [[] for _ in range(PORTS)]
    started = False
    payload_word = 0
    for index, word in enumerate(framer_words):
        active = switch.get(index, active)
        if word.fs:
            started = True
            payload_word = 0
        if not started or not word.pld:
            continue
        for quarter in range(QUARTERS):
            port = active[slot_of(payload_word, quarter)]
            if port is not None:
                streams[port].append((word.quarters[quarter], bool((word.dv >> quarter) & 1)))
            elif word.quarters[quarter] or (word.dv >> quarter) & 1:
                raise ValueError("unowned quarter carries data in framer word %d" % index)
        payload_word += 1
    return streams
