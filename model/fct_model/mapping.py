# ============================================================================
# mapping.py : fill deletion, elastic store and data count
# ============================================================================

from collections import deque

from . import bits, words
from .constants import (BLOCK_BITS, COUNT_MAX, REPLACEMENT_WORD, RESET_STORE_HIGH, RESET_STORE_LOW,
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

    A group is deleted when the store fill is above the high mark and four
    FILL words between frames follow each other, at most one group per input
    block. Below the low mark four FILL words are inserted after the last
    FILL word between frames of a block, at most once per codeword: the
    allowance is renewed by the first block each codeword delivers.
    """

    def __init__(self, low=RESET_STORE_LOW, high=RESET_STORE_HIGH):
        self.low = low
        self.high = high
        self.deleted = 0
        self.inserted = 0
        self.restart()

    def restart(self):
        self.pending = []
        self.edited = []
        self.in_frame = False
        self.arrival_in_frame = False
        self.allowance = False

    def push(self, block, fill, codeword_start=True):
        """One block in; the re-encoded blocks that are complete come out."""
        incoming = words.decode_block(block)
        if codeword_start:
            self.allowance = True

        last_between = None
        for i, word in enumerate(incoming):
            if words.is_fill(word) and not self.arrival_in_frame:
                last_between = i
            if words.is_sof(word):
                self.arrival_in_frame = True
            elif words.is_eof(word):
                self.arrival_in_frame = False
        if self.allowance and fill < self.low and last_between is not None:
            incoming[last_between + 1:last_between + 1] = [words.FILL] * 4
            self.inserted += 1
            self.allowance = False
        self.pending.extend(incoming)

        deleted = False
        while len(self.pending) >= 4:
            head = self.pending[:4]
            if not deleted and not self.in_frame and fill > self.high and all(map(words.is_fill, head)):
                del self.pending[:4]
                self.deleted += 1
                deleted = True
                continue
            word = self.pending.pop(0)
            self.edited.append(word)
            if words.is_sof(word):
                self.in_frame = True
            elif words.is_eof(word):
                self.in_frame = False

        blocks = []
        while len(self.edited) >= 4:
            blocks.append(words.encode_block(self.edited[:4]))
            del self.edited[:4]
        return blocks


# ============================================================================
# Elastic store and data count
# ============================================================================

class GmpMapper:
    """Elastic store of 128-bit entries holding the 257b stream LSB first.

    A block that would complete a word while the store is full is dropped
    whole and raises the overflow event, so the stream stays block aligned.
    """

    def __init__(self, low=RESET_STORE_LOW, high=RESET_STORE_HIGH, entries=STORE_ENTRIES):
        self.low = low
        self.high = high
        self.capacity = entries
        self.store = deque()
        self.partial = ""
        self.written = 0
        self.count = 0
        self.client_ok = False
        self.events = 0
        self.dropped_blocks = 0
        self.max_fill = 0

    @property
    def fill(self):
        return len(self.store)

    def set_client_ok(self, ok):
        if not ok:
            self.store.clear()
            self.partial = ""
        self.client_ok = ok

    def write_block(self, block):
        if not self.client_ok:
            return False
        if len(block) != BLOCK_BITS:
            raise ValueError("a block has 257 bits")
        completed = (len(self.partial) + BLOCK_BITS) // STORE_WORD_BITS
        if self.fill + completed > self.capacity:
            self.events |= 1 << EVENT_OVERFLOW
            self.dropped_blocks += 1
            return False
        self.partial += block
        while len(self.partial) >= STORE_WORD_BITS:
            self.store.append(bits.to_int(self.partial[:STORE_WORD_BITS]))
            self.partial = self.partial[STORE_WORD_BITS:]
            self.written += 1
        self.max_fill = max(self.max_fill, self.fill)
        return True

    def adjustment(self):
        middle = (self.low + self.high) // 2
        if self.fill > middle:
            return 1
        if self.fill < middle:
            return -1
        return 0

    def frame_start(self):
        """Cn for the next frame, from the words written since the last call."""
        self.count = min(max(self.written + self.adjustment(), 0), COUNT_MAX)
        self.written = 0
        return self.count

    def request(self):
        """One 128-bit word and its valid bit."""
        if not self.client_ok:
            return REPLACEMENT_WORD, False
        if not self.store:
            self.events |= 1 << EVENT_UNDERFLOW
            return REPLACEMENT_WORD, False
        return self.store.popleft(), True


def stream_words(data_words):
    """Store words back to the 257b blocks they carry."""
    stream = bits.from_words(data_words, STORE_WORD_BITS)
    return [stream[i:i + BLOCK_BITS] for i in range(0, len(stream) - BLOCK_BITS + 1, BLOCK_BITS)]
