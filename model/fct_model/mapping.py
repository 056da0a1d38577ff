# ============================================================================
# mapping.py : fill deletion, elastic store and data count
# ============================================================================

from collections import deque

from . import bits, words
from .constants import (BLOCK_BITS, BLOCKS_PER_CODEWORD, COUNT_MAX, COUNT_READY, COUNT_WINDOW, DELETE_CEILING,
                        FRAME_LENGTH_MAX, FRAME_LENGTH_MIN, INSERT_FLOOR, REPLACEMENT_WORD, RESET_STORE_HIGH, RESET_STORE_LOW, START_LEAD,
                        STORE_ENTRIES, STORE_WORD_BITS)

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
    registered at that time. Above the high mark, or above DELETE_CEILING
    when the high mark is higher, the first group of four
    FILL words between frames that starts in the block, and may run into the
    next one, is deleted, so at most one group starts in a block. Below the
    low mark, or below INSERT_FLOOR when the low mark is higher, when no
    word of the block is deleted, four FILL words are
    inserted after the block's last FILL word between frames, at most once
    per codeword: the allowance is renewed by the first block each codeword
    delivers. No insertion is made in the 20 blocks delivered after the
    block that holds the previous one, across restarts too. When both are
    due, only the deletion is made. SOF sets the frame state and EOF clears
    it.
    """

    def __init__(self, low=RESET_STORE_LOW, high=RESET_STORE_HIGH):
        self.low = low
        self.high = high
        self.deleted = 0
        self.inserted = 0
        self.spacing = 0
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
        if fill > min(self.high, DELETE_CEILING):
            for lane in range(self.carried, 4):
                if all(self.held_between[lane:]) and all(next_between[:lane]):
                    start = lane
                    break

        token = self.token or self.held_start
        insert = (fill < min(self.low, INSERT_FLOOR) and token and self.spacing == 0 and self.carried == 0 and start is None
                  and any(self.held_between))
        self.token = token and not insert
        if insert:
            self.spacing = BLOCKS_PER_CODEWORD
        elif self.spacing:
            self.spacing -= 1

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

class CountWindow:
    """The 128 cycles from a frame start over which the count is averaged."""

    def __init__(self, start, words, base, zero, second):
        self.start = start
        self.words = words
        self.base = base
        self.zero = zero
        self.second = second
        self.cycles = 0
        self.offered_sum = 0
        self.fill_sum = 0


class GmpMapper:
    """Elastic store of 128-bit entries holding the 257b stream LSB first.

    A block that would complete a word while the store is full is dropped
    whole and raises the overflow event, so the stream stays block aligned.

    A start-up begins when the client becomes ok, and when a request finds
    the store empty while the port carries. Until it ends the store is held
    empty, blocks are discarded without an event, and requests get the
    replacement word without an event. F1 is the first frame start once a
    block has reached the mapper in the start-up, and F2 the next. The
    counts up to F1 are 0 and the count at F2 has no fill term, and the
    store takes blocks again START_LEAD cycles before the expected third
    frame start, F2 + (F2 - F1). The first block taken then is the first
    carried block.

    The data count follows the words offered to the store, A(x) up to cycle
    x: one for each word written, two for each refused block, two for each
    discarded block and three for every 128th of a start-up, two for each
    deleted fill group, and minus two for each inserted one. At a frame
    start e, with e' the one before, W = A(e) - A(e'), and T(e) sums
    A(e + j) - A(e) over the window of cycles e to e + 127, in which the
    fill after each cycle is summed too. When the window closes,

        Cn = floor((512 W + 4 (T(e) - T(e')) + fill sum - 128 M + 256) / 512)

    which is W averaged over 128 positions of the frame's ends, plus a
    quarter of the mean fill's distance from the middle mark M, rounded to
    nearest. The count takes Cn COUNT_READY cycles after the frame start.
    """

    def __init__(self, low=RESET_STORE_LOW, high=RESET_STORE_HIGH, entries=STORE_ENTRIES, lead=START_LEAD):
        self.low = low
        self.high = high
        self.capacity = entries
        self.lead = lead
        self.store = deque()
        self.partial = ""
        self.offered = 0
        self.frame_offered = 0
        self.discard_phase = 0
        self.window = None
        self.tail = 0
        self.ready = None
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

    @property
    def middle(self):
        return (self.low + self.high) // 2

    def _hold(self):
        self.store.clear()
        self.partial = ""
        self.starting = True
        self.frame_starts = 0
        self.write_start = None
        self.flowing = False
        self.discard_phase = 0

    def _begin_start_up(self):
        self._hold()
        self.start_ups += 1
        self.began = True

    def finish_start_up(self):
        """The store takes blocks again; the next block is the first carried."""
        self.starting = False
        self.carried_blocks.append(None)

    def set_client_ok(self, ok):
        if not ok:
            self._hold()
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

        # block n of a start-up would start at bit n mod 128 of a word
        if self.starting:
            self.discarded_blocks += 1
            self.offered += 3 if self.discard_phase == STORE_WORD_BITS - 1 else 2
            self.discard_phase = (self.discard_phase + 1) % STORE_WORD_BITS
            self.flowing = True
            return False

        if self.carried_blocks and self.carried_blocks[-1] is None:
            self.carried_blocks[-1] = block
        completed = (len(self.partial) + BLOCK_BITS) // STORE_WORD_BITS
        if self.fill + completed > self.capacity:
            self.events |= 1 << EVENT_OVERFLOW
            self.dropped_blocks += 1
            self.offered += 2
            return False
        self.partial += block
        while len(self.partial) >= STORE_WORD_BITS:
            self.store.append(bits.to_int(self.partial[:STORE_WORD_BITS]))
            self.partial = self.partial[STORE_WORD_BITS:]
            self.offered += 1
        self.max_fill = max(self.max_fill, self.fill)
        return True

    def count_fill_groups(self, deleted, inserted):
        """Fill groups edited ahead of the store, two words each, so that the
        data count follows the client and not the store's steering."""
        self.offered += 2 * (deleted - inserted)

    def frame_start(self, cycle):
        """Opens the count's window, after the cycle's blocks.

        The count is 0 while the client is not ok and in a start-up up to
        F1, and has no fill term at F2. Frames shorter than the window are
        outside the rule.
        """
        if self.window is not None:
            raise ValueError("a frame is at least %d cycles long" % FRAME_LENGTH_MIN)
        words = self.offered - self.frame_offered
        self.frame_offered = self.offered

        zero = not self.client_ok or (self.starting and self.frame_starts == 0)
        second = self.client_ok and self.starting and self.frame_starts == 1
        if second:
            self.frame_starts = 2
            length = min(cycle - self.first_frame_start, FRAME_LENGTH_MAX)
            self.write_start = cycle + max(length - self.lead, 0)
            self.first_carried_fill.append(None)
        elif zero and self.client_ok and self.flowing:
            self.frame_starts = 1
            self.first_frame_start = cycle
        self.window = CountWindow(cycle, words, self.offered, zero, second)

        if self.first_carried_fill and self.first_carried_fill[-1] is None and not self.starting:
            self.first_carried_fill[-1] = self.fill

    def sample(self, cycle):
        """End of a cycle, after its blocks and requests."""
        window = self.window
        if window is not None:
            window.offered_sum += self.offered - window.base
            window.fill_sum += self.fill
            window.cycles += 1
            if window.cycles == COUNT_WINDOW:
                self.window = None
                self.ready = (window.start + COUNT_READY, self._count(window))
        if self.ready is not None and cycle >= self.ready[0]:
            self.count = self.ready[1]
            self.ready = None

    def _count(self, window):
        tail = window.offered_sum
        tail_step = tail - self.tail
        self.tail = tail
        if window.zero:
            return 0
        if window.words > COUNT_MAX:
            return COUNT_MAX
        fill_term = 0 if window.second else window.fill_sum - COUNT_WINDOW * self.middle
        scaled = 4 * COUNT_WINDOW * window.words + 4 * tail_step + fill_term + 2 * COUNT_WINDOW
        return min(max(scaled // (4 * COUNT_WINDOW), 0), COUNT_MAX)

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
