# ============================================================================
# test_start_up.py : client start-up, restarts and slot counts at ODUC5 frames
# ============================================================================

import random
import sys
import unittest
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

from fct_model import framer, mapping, scoreboard, system, traffic, words   # noqa: E402
from fct_model.constants import START_LEAD, STORE_ENTRIES                          # noqa: E402

# ODUC5 frame: 1,236 cycles with 1,190 payload words, its overhead at the
# start of each of four rows
FRAME_LENGTH = 1236
OVERHEAD     = 46
ROWS         = 4


def run_port(slots, rise, frames, seed=1, spacing=4096, pauses=(), **traffic_options):
    """One port from a rise of client ok through the given number of frames."""
    rng = random.Random(seed)
    cycles = frames * FRAME_LENGTH
    stream, blocks = traffic.client_blocks(rng, cycles // 2, **traffic_options)
    timed = [item for item in system.line_rate_blocks(blocks, spacing, rise, pauses) if item[0] < cycles]
    port = system.PortModel(timed, [(rise, float("inf"))])
    calendar = framer.interleaved_calendar(slots, ports=(0,))
    timing = system.framer_timing(cycles, FRAME_LENGTH, OVERHEAD, rows=ROWS)
    top = system.run_top([port, None, None, None], calendar, timing)
    received = scoreboard.port_segments(framer.demap(top.framer_words, calendar)[0], top.restarts[0])
    return stream, port, top, received


def frame_starts(top):
    return [cycle for cycle, word in enumerate(top.framer_words) if word.fs]


class NormalStart(unittest.TestCase):

    def check_start(self, slots, rise):
        stream, port, top, received = run_port(slots, rise, 10)
        mapper = port.mapper

        # no event, one start-up, the first carried block first
        self.assertEqual(mapper.events, 0, (slots, rise))
        self.assertEqual((mapper.start_ups, mapper.dropped_blocks), (1, 0))
        self.assertEqual(len(received), 2)
        self.assertEqual(received[1][:4], words.decode_block(mapper.carried_blocks[0]))
        score = scoreboard.compare(stream, received[1])
        self.assertTrue(score.ok, score.errors)
        self.assertEqual(score.gaps, [])

        # every block from the first carried one, all but the store's last
        self.assertGreater(len(received[1]), 4 * (5 * 992 // 2) - 4 * STORE_ENTRIES)

        # F1 follows the first block, the writes start START_LEAD before F3
        starts = frame_starts(top)
        first_block = port.blocks[0][0]
        f1 = next(cycle for cycle in starts if cycle >= first_block)
        f2 = starts[starts.index(f1) + 1]
        self.assertEqual(mapper.write_start, f2 + (f2 - f1) - START_LEAD)
        self.assertTrue(24 <= mapper.first_carried_fill[0] <= 40, mapper.first_carried_fill)
        return mapper

    def test_rise_at_every_phase(self):
        fills = []
        for slots in (21, 24):
            for rise in range(100, 100 + FRAME_LENGTH, 206):
                fills.append(self.check_start(slots, rise).first_carried_fill[0])
        self.assertLess(max(fills) - min(fills), 16)

    def test_rise_just_before_a_frame_start(self):
        # the first blocks come a decode latency after the rise, so F1 is
        # the frame start after them and not the one just after the rise
        for rise in (FRAME_LENGTH - 5, 2 * FRAME_LENGTH - 1):
            self.check_start(21, rise)


class ShortMarkerSpacing(unittest.TestCase):

    def test_no_overflow_at_the_shortest_spacing(self):
        # K = 13 and a client without deletable fill; the count at the frame
        # start alone overflowed the store at the rise of 1,233 cycles
        for slots in (21, 24):
            for rise in (100, 512, 924, 1233):
                stream, port, top, received = run_port(slots, rise, 12, spacing=13, gap_words=(1, 3))
                mapper = port.mapper
                self.assertEqual((mapper.events, mapper.start_ups), (0, 1), (slots, rise))
                score = scoreboard.compare(stream, received[1])
                self.assertTrue(score.ok, score.errors)
                self.assertEqual(score.gaps, [])


class Restart(unittest.TestCase):

    def test_empty_store_restart_settles(self):
        # the client's blocks stop for 400 cycles in the fourth frame, while
        # its requests go on at the client's rate
        for slots in (21, 24, 25):
            stream, port, top, received = run_port(slots, 300, 14, seed=3, pauses=((80, 400),))
            mapper = port.mapper
            self.assertEqual(mapper.events, 1 << mapping.EVENT_UNDERFLOW, slots)
            self.assertEqual(mapper.start_ups, 2, slots)
            self.assertEqual(len(received), 3)
            first_event = top.first_event_cycle(0)
            self.assertEqual([cycle for cycle, _, _ in top.event_log], [first_event])
            for segment, first in zip(received[1:], mapper.carried_blocks):
                self.assertEqual(segment[:4], words.decode_block(first))
                score = scoreboard.compare(stream, segment)
                self.assertTrue(score.ok, score.errors)
                self.assertEqual(score.gaps, [])
            self.assertGreater(len(received[2]), 4 * (6 * 992 // 2))

    def test_restart_before_the_rate_is_known(self):
        # an empty store that finds a client just starting after a pause
        stream, port, top, received = run_port(21, 300, 12, seed=4, pauses=((60, 1500),))
        self.assertEqual(port.mapper.start_ups, 2)
        self.assertEqual(port.mapper.dropped_blocks, 0)


class FewerSlots(unittest.TestCase):

    def test_overflow_keeps_block_alignment(self):
        stream, port, top, received = run_port(19, 300, 10, seed=5, frame_words=(300, 600), gap_words=(1, 3),
                                               os_share=0.0)
        mapper = port.mapper
        self.assertEqual(mapper.events, 1 << mapping.EVENT_OVERFLOW)
        self.assertEqual(mapper.start_ups, 1)
        self.assertGreater(mapper.dropped_blocks, 0)

        # every block without FILL is a block of the client, in order, and
        # some blocks are missing
        positions = {}
        for index in range(0, len(stream) - 3, 4):
            positions.setdefault(tuple(stream[index:index + 4]), index)
        found = []
        for index in range(0, len(received[1]) - 3, 4):
            block = received[1][index:index + 4]
            if not any(words.is_fill(word) for word in block):
                self.assertIn(tuple(block), positions)
                found.append(positions[tuple(block)])
        self.assertEqual(found, sorted(found))
        self.assertGreater(len(found), 1000)
        self.assertGreater(found[-1] - found[0], 4 * len(found))


if __name__ == "__main__":
    unittest.main()
