# ============================================================================
# mapping.py : fill deletion, elastic store and data count
# ============================================================================

from collections import deque

from . import bits, words
from .constants import (BLOCK_BITS, COUNT_MAX, FRAME_LENGTH_MAX, REPLACEMENT_WORD, RESET_STORE_HIGH,
                        RESET_STORE_LOW, START_LEAD, STORE_ENTRIES, STORE_WORD_BITS)

EVENT_LOCK_LOST     = 0
EVENT_DESKEW_FAULT  = 1
EVENT_UNDERFLOW     = 2
EVENT_OVERFLOW      = 3
EVENT_UNCORRECTABLE = 4
EVENT_CW_OVERFLOW   = 5


# ============================================================================
# Block decode and fill editing
# ============================================================================

class BlockDecoder:
    """Splits blocks into words, deletes or inserts groups of four FILL words
    between frames against the store marks, and re-encodes the result.

    Each block is decided when the next one arrives, with the store fill
    registered at that time. Above the high mark the first group of four
    FILL words between frames that starts in the block, and may run into the
    next one, is deleted, so at most one group starts in a block. Below the
    low mark, when no word of the block is deleted, four FILL words are
    inserted after the block's last FILL word between frames, at most once
    per codeword: the allowance is renewed by the first block each codeword
    delivers. When both are due, only the deletion is made. SOF sets the
    frame state and EOF clears it.
    """

    def __init__(self, low=RESET_STORE_LOW, high=RESET_STORE_HIGH):
        self.low = low
        self.high = high
        self.deleted = 0
        self.inserted = 0
        self.restart()

    def restart(self):
        self.held = None
        self.held_between = []
        self.held_start = False
        self.carried = 0
        self.token = False
        self.in_frame = False
        self.edited = []

    def _between(self, block_words):
        """FILL words between frames, and the frame state after the block."""
        between = []
        in_frame = self.in_frame
        for word in block_words:
            between.append(words.is_fill(word) and not in_frame)
            if words.is_sof(word):
                in_frame = True
            elif words.is_eof(word):
                in_frame = False
        return between, in_frame

    def push(self, block, fill, codeword_start=True):
        """One block in; the re-encoded blocks that are complete come out.

        fill is the store fill registered when this block arrives, which
        decides the block held before it.
        """
        incoming = words.decode_block(block)
        between, self.in_frame = self._between(incoming)

        if self.held is not None:
            self._decide(between, fill)
        self.held = incoming
        self.held_between = between
        self.held_start = codeword_start

        blocks = []
        while len(self.edited) >= 4:
            blocks.append(words.encode_block(self.edited[:4]))
            del self.edited[:4]
        return blocks

    def _decide(self, next_between, fill):
        start = None
        if fill > self.high:
            for lane in range(self.carried, 4):
                if all(self.held_between[lane:]) and all(next_between[:lane]):
                    start = lane
                    break

        token = self.token or self.held_start
        insert = (fill < self.low and token and self.carried == 0 and start is None
                  and any(self.held_between))
        self.token = token and not insert

        kept = range(self.carried, 4 if start is None else start)
        self.carried = start or 0
        if start is not None:
            self.deleted += 1
        for lane in kept:
            self.edited.append(self.held[lane])
            if insert and lane == max(i for i in range(4) if self.held_between[i]):
                self.edited.extend([words.FILL] * 4)
                self.inserted += 1


# ============================================================================
# Elastic store and data count
# ============================================================================

class GmpMapper:
    """Elastic store of 128-bit entries holding the 257b stream LSB first.

    A block that would complete a word while the store is full is dropped
    whole and raises the overflow event, so the stream stays block aligned.

    A start-up begins when the client becomes ok, and when a request finds
    the store empty while the port carries. Until it ends the store is held
    empty, blocks count two words each without an event, and requests get
    the replacement word without an event. F1 is the first frame start once
    a block has reached the mapper in the start-up, and F2 the next. The
    counts up to F1 are 0 and the count at F2 is the words offered between
    them, and the store takes blocks again START_LEAD cycles before the
    expected third frame start, F2 + (F2 - F1). The first block taken then
    is the first carried block.
    """

    def __init__(self, low=RESET_STORE_LOW, high=RESET_STORE_HIGH, entries=STORE_ENTRIES, lead=START_LEAD):
        self.low = low
        self.high = high
        self.capacity = entries
        self.lead = lead
        self.store = deque()
        self.partial = ""
        self.written = 0
        self.count = 0
        self.client_ok = False
        self.events = 0
        self.dropped_blocks = 0
        self.discarded_blocks = 0
        self.max_fill = 0
        self.starting = True
        self.frame_starts = 0
        self.first_frame_start = None
        self.write_start = None
        self.flowing = False
        self.start_ups = 0
        self.began = False
        self.carried_blocks = []
        self.first_carried_fill = []

    @property
    def fill(self):
        return len(self.store)

    @property
    def carrying(self):
        return self.client_ok and not self.starting

    def _begin_start_up(self):
        self.store.clear()
        self.partial = ""
        self.starting = True
        self.frame_starts = 0
        self.write_start = None
        self.flowing = False
        self.start_ups += 1
        self.began = True

    def finish_start_up(self):
        """The store takes blocks again; the next block is the first carried."""
        self.starting = False
        self.carried_blocks.append(None)

    def set_client_ok(self, ok):
        if not ok:
            self.store.clear()
            self.partial = ""
            self.starting = True
            self.frame_starts = 0
            self.write_start = None
            self.flowing = False
        elif not self.client_ok:
            self._begin_start_up()
        self.client_ok = ok

    def clock(self, cycle):
        """Ends the start-up at its write start, ahead of the cycle's blocks."""
        if self.client_ok and self.starting and self.write_start is not None and cycle >= self.write_start:
            self.finish_start_up()

    def write_block(self, block):
        if not self.client_ok:
            return False
        if len(block) != BLOCK_BITS:
            raise ValueError("a block has 257 bits")
        if self.starting:
            self.discarded_blocks += 1
            self.written += 2
            self.flowing = True
            return False
        if self.carried_blocks and self.carried_blocks[-1] is None:
            self.carried_blocks[-1] = block
        completed = (len(self.partial) + BLOCK_BITS) // STORE_WORD_BITS
        if self.fill + completed > self.capacity:
            self.events |= 1 << EVENT_OVERFLOW
            self.dropped_blocks += 1
            self.written += 2
            return False
        self.partial += block
        while len(self.partial) >= STORE_WORD_BITS:
            self.store.append(bits.to_int(self.partial[:STORE_WORD_BITS]))
            self.partial = self.partial[STORE_WORD_BITS:]
            self.written += 1
        self.max_fill = max(self.max_fill, self.fill)
        return True

    def count_fill_groups(self, deleted, inserted):
        """Fill groups edited ahead of the store, two words each, so that the
        data count follows the client and not the store's steering."""
        self.written += 2 * (deleted - inserted)

    def adjustment(self):
        """A quarter of the fill's distance from the middle mark, rounded down."""
        middle = (self.low + self.high) // 2
        return (self.fill - middle) >> 2

    def frame_start(self, cycle=None):
        """Cn for the next frame, from the words offered since the last call.

        Offered words are those written plus two for each refused or
        discarded block, so that the count follows the client while the
        store is full or held. A count past the largest data count gives the
        largest. The count is 0 while the client is not ok and in a start-up
        up to F1, and has no fill correction at F2.
        """
        written = self.written
        self.written = 0
        if self.client_ok and self.starting and self.frame_starts == 1:
            self.frame_starts = 2
            length = min(cycle - self.first_frame_start, FRAME_LENGTH_MAX)
            self.write_start = cycle + max(length - self.lead, 0)
            self.first_carried_fill.append(None)
            self.count = min(written, COUNT_MAX)
        elif not self.client_ok or (self.starting and self.frame_starts == 0):
            if self.client_ok and self.flowing:
                self.frame_starts = 1
                self.first_frame_start = cycle
            self.count = 0
        elif written > COUNT_MAX:
            self.count = COUNT_MAX
        else:
            self.count = min(max(written + self.adjustment(), 0), COUNT_MAX)
        if self.first_carried_fill and self.first_carried_fill[-1] is None and not self.starting:
            self.first_carried_fill[-1] = self.fill
        return self.count

    def request(self):
        """One 128-bit word and its valid bit."""
        if not self.carrying:
            return REPLACEMENT_WORD, False
        if not self.store:
            self.events |= 1 << EVENT_UNDERFLOW
            self._begin_start_up()
            return REPLACEMENT_WORD, False
        return self.store.popleft(), True


def stream_words(data_words):
    """Store words back to the 257b blocks they carry."""
    stream = bits.from_words(data_words, STORE_WORD_BITS)
    return [stream[i:i + BLOCK_BITS] for i in range(0, len(stream) - BLOCK_BITS + 1, BLOCK_BITS)]
