# ============================================================================
# test_end_to_end.py : four ports from lanes to framer words
# ============================================================================

import random
import sys
import unittest
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

from fct_model import fec_rx, fec_tx, framer, mapping, scoreboard, system, traffic, words   # noqa: E402
from fct_model.constants import LANE_CODEWORD_BITS                                  # noqa: E402
from fct_model.fec_tx import MARKER_GROUP_SYMBOLS, MARKER_PATTERN_SYMBOLS           # noqa: E402

SPACING      = 13
CODEWORDS    = 60
FRAME_LENGTH = 200
OVERHEAD     = 2
SLOTS        = 24

# lane delays in bits (skew and bit offset) and lane valid patterns per port
PORT_LANES = (
    ((3, 410, 77, 1290),    ("line", "line", "line", "line")),
    ((7003, 11, 500, 2600), ("line", "burst", "line", "line")),
    ((64, 96, 31, 7100),    ("burst", "line", "line", "burst")),
    ((1500, 1501, 1502, 0), ("line", "line", "burst", "line")),
)


def error_plan(rng, codewords):
    """Symbol errors per codeword, marker codewords included.

    The first two marker codewords are needed for lock, so only the padding
    symbols of their marker group get errors. Later marker codewords, the
    one the lanes pair on included, also get errors inside the 64-bit
    markers, never two periods in a row.
    """
    markers_seen = 0
    for codeword in codewords:
        count = rng.choice((0, 0, 0, 1, 3, 5, 7, 7, 8))
        positions = set()
        if codeword.marker:
            markers_seen += 1
            inside = [p for p in MARKER_GROUP_SYMBOLS if p not in MARKER_PATTERN_SYMBOLS]
            if markers_seen == 3:
                inside = list(MARKER_PATTERN_SYMBOLS)
            positions.update(rng.sample(inside, min(count, 4)))
        while len(positions) < count:
            positions.add(rng.randrange(528))
        codeword.add_symbol_errors(sorted(positions), rng)


class EndToEnd(unittest.TestCase):

    @classmethod
    def setUpClass(cls):
        cls.ports = []
        for port, (delays, patterns) in enumerate(PORT_LANES):
            rng = random.Random(100 + port)
            phase = rng.randrange(SPACING)
            block_count = fec_tx.blocks_for_codewords(CODEWORDS, SPACING, phase)
            stream, blocks = traffic.client_blocks(rng, block_count)
            codewords = fec_tx.build_codewords(blocks, SPACING, phase)
            error_plan(rng, codewords)
            stimulus = fec_tx.serialize(fec_tx.lane_streams(codewords), rng, delay_bits=delays,
                                        patterns=patterns, phases=tuple(rng.randrange(40) for _ in range(4)))
            result = fec_rx.receive(stimulus, SPACING)
            cls.ports.append((stream, blocks, codewords, stimulus, result))

        port_models = [system.port_from_receiver(port[4]) for port in cls.ports]
        cycles = max(model.blocks[-1][0] for model in port_models) + 4 * FRAME_LENGTH
        cls.calendar = framer.interleaved_calendar(SLOTS)
        cls.top = system.run_top(port_models, cls.calendar, system.framer_timing(cycles, FRAME_LENGTH, OVERHEAD))

    def first_codeword(self, port):
        stream, blocks, codewords, stimulus, result = self.ports[port]
        segment = result.deskew.segments[0]
        return (segment.marker_bits[0] - stimulus.delay_bits[0]) // LANE_CODEWORD_BITS

    def test_plan_covers_the_cases(self):
        counts = [c.error_count() for port in self.ports for c in port[2]]
        self.assertIn(8, counts)
        self.assertIn(7, counts)
        marker_hits = [c for port in self.ports for c in port[2]
                       if c.marker and any(p in MARKER_PATTERN_SYMBOLS for p in c.errors)]
        self.assertTrue(marker_hits)
        self.assertTrue(any(c.error_count() == 7 for c in marker_hits))

    def test_alignment(self):
        for port, (stream, blocks, codewords, stimulus, result) in enumerate(self.ports):
            self.assertEqual(len(result.deskew.segments), 1, port)
            self.assertEqual(result.deskew.faults, [])
            # hunt on the first marker, lock on the second, pair on the third
            markers = [c.index for c in codewords if c.marker]
            self.assertEqual(self.first_codeword(port), markers[2])
            segment = result.deskew.segments[0]
            for lane in range(4):
                self.assertEqual(segment.marker_bits[lane] - stimulus.delay_bits[lane],
                                 markers[2] * LANE_CODEWORD_BITS)

    def test_every_codeword_decoded(self):
        for port, (stream, blocks, codewords, stimulus, result) in enumerate(self.ports):
            first = self.first_codeword(port)
            self.assertEqual(len(result.codewords), CODEWORDS - first)
            for received in result.codewords:
                sent = codewords[first + received.number]
                self.assertEqual(received.marker, sent.marker)
                if sent.error_count() > 7:
                    self.assertTrue(received.uncorrectable)
                else:
                    self.assertFalse(received.uncorrectable)
                    self.assertEqual(received.corrected, sent.symbols)
                    self.assertEqual(sorted(received.errors), sorted(sent.errors.items()))

    def test_every_block_delivered_in_order(self):
        for port, (stream, blocks, codewords, stimulus, result) in enumerate(self.ports):
            expected = []
            for sent in codewords[self.first_codeword(port):]:
                if sent.error_count() > 7:
                    expected.extend([fec_rx.ERROR_BLOCK] * sent.block_count)
                else:
                    expected.extend(blocks[sent.first_block:sent.first_block + sent.block_count])
            delivered = [block.bits for block in result.blocks]
            self.assertEqual(delivered, expected)
            cycles = [block.cycle for block in result.blocks]
            self.assertEqual(cycles, sorted(cycles))

    def test_framer_output(self):
        streams = framer.demap(self.top.framer_words, self.calendar)
        for port, (stream, blocks, codewords, stimulus, result) in enumerate(self.ports):
            first = self.first_codeword(port)
            uncorrectable = {c.index for c in codewords if c.error_count() > 7}
            expected = scoreboard.expected_words(stream, codewords[first:], uncorrectable)
            # one start-up at the rise of client ok, and one when the store
            # runs dry after the lanes have stopped
            model = self.top.ports[port]
            segments = scoreboard.port_segments(streams[port], self.top.restarts[port])
            self.assertEqual(len(segments), 3)
            self.assertEqual(segments[0], [])
            self.assertEqual(segments[2], [])
            score = scoreboard.compare(expected, segments[1])
            self.assertTrue(score.ok, score.errors)
            self.assertEqual(score.gaps, [])
            self.assertEqual(segments[1][:4], words.decode_block(model.mapper.carried_blocks[0]))

            # all from the first carried block but what is still in the
            # store and the block decoder
            sent = sum(1 for w in expected[score.start:] if not words.is_fill(w))
            self.assertGreater(score.matched, sent - 4 * (64 * 128 // 257 + 2))
            event = self.top.first_event_cycle(port)
            self.assertGreater(event, model.blocks[-1][0])
            self.assertEqual(model.mapper.events, 1 << mapping.EVENT_UNDERFLOW)
            self.assertEqual(model.mapper.dropped_blocks, 0)
            self.assertGreater(model.mapper.max_fill, 16)
            self.assertTrue(24 <= model.mapper.first_carried_fill[0] <= 40)

    def test_counts_within_opportunities(self):
        for word in self.top.framer_words:
            if word.count_valid:
                self.assertTrue(all(0 <= c <= (FRAME_LENGTH - OVERHEAD) * SLOTS // 25 + 1 for c in word.counts))
        carried = sum(bin(w.dv).count("1") for w in self.top.framer_words)
        self.assertGreater(carried, 4 * 200)


if __name__ == "__main__":
    unittest.main()


class LockLossRestart(unittest.TestCase):

    def test_restart_after_lock_loss(self):
        rng = random.Random(7)
        stream, blocks = traffic.client_blocks(rng, fec_tx.blocks_for_codewords(110, SPACING, 0))
        codewords = fec_tx.build_codewords(blocks, SPACING, 0)
        # markers 3 and 4 of lane 2 miss by four bits, one symbol each
        for index in (39, 52):
            codewords[index].add_lane_bit_errors(2, [0, 1, 2, 3])
        stimulus = fec_tx.serialize(fec_tx.lane_streams(codewords), rng, delay_bits=(40, 900, 13, 333))
        result = fec_rx.receive(stimulus, SPACING, lock_bad=2)

        # paired on marker 2, lock lost at marker 4, hunt on 5, lock on 6, paired on 7
        segments = result.deskew.segments
        self.assertEqual([s.end_reason for s in segments], ["lock_lost", "end"])
        starts = [(s.marker_bits[0] - 40) // LANE_CODEWORD_BITS for s in segments]
        self.assertEqual(starts, [26, 91])
        self.assertEqual(result.counters()["lock_lost"], 1)

        # the stream stops at the boundary before the failing marker codeword
        first = [c.number for c in result.codewords if c.segment == 0]
        self.assertEqual(first, list(range(52 - 26)))
        self.assertEqual(segments[0].limit, 52 - 26)
        self.assertGreater(segments[0].aligned_end, segments[0].end_cycle)
        self.assertLess(segments[0].aligned_end, segments[1].start_cycle)
        self.assertEqual(len([c for c in result.codewords if c.segment == 1]), 110 - 91)

        calendar = framer.interleaved_calendar(SLOTS)
        port = system.port_from_receiver(result)
        cycles = port.blocks[-1][0] + 4 * FRAME_LENGTH
        top = system.run_top([port, None, None, None], calendar,
                             system.framer_timing(cycles, FRAME_LENGTH, OVERHEAD))
        received = scoreboard.port_segments(framer.demap(top.framer_words, calendar)[0], top.restarts[0])
        mapper = top.ports[0].mapper
        self.assertEqual(len(received), 4)
        self.assertEqual(received[3], [])
        self.assertEqual(len(mapper.carried_blocks), 2)
        for start, segment, first in zip(starts, received[1:3], mapper.carried_blocks):
            expected = scoreboard.expected_words(stream, codewords[start:])
            score = scoreboard.compare(expected, segment)
            self.assertTrue(score.ok, score.errors)
            self.assertEqual(score.gaps, [])
            self.assertGreater(score.matched, 100)
            self.assertEqual(segment[:4], words.decode_block(first))
        self.assertEqual(mapper.events, 1 << mapping.EVENT_UNDERFLOW)

        # without the restart the second alignment cannot be read
        joined = scoreboard.port_segments(framer.demap(top.framer_words, calendar)[0], [top.restarts[0][0]])
        self.assertFalse(scoreboard.compare(scoreboard.expected_words(stream, codewords[13:]), joined[1]).ok)
