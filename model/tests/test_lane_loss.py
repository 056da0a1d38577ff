# ============================================================================
# test_lane_loss.py : lane timeout, bad markers and recovery
# ============================================================================

import random
import sys
import unittest
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

from fct_model import fec_rx, fec_tx, framer, mapping, scoreboard, system, traffic   # noqa: E402
from fct_model.constants import LANE_CODEWORD_BITS, TIMEOUT_TICK                    # noqa: E402

SPACING      = 13
FRAME_LENGTH = 200
OVERHEAD     = 2
SLOTS        = 24
DELAYS       = (40, 900, 13, 333)


def port_stimulus(seed, codewords, stall=None, garble=None):
    """A port's lanes, with an optional (lane, cycle, length) stall and the
    markers of one lane garbled from a codeword on."""
    rng = random.Random(seed)
    stream, blocks = traffic.client_blocks(rng, fec_tx.blocks_for_codewords(codewords, SPACING, 0))
    sent = fec_tx.build_codewords(blocks, SPACING, 0)
    if garble is not None:
        lane, first = garble
        for codeword in sent[first::SPACING]:
            codeword.add_lane_bit_errors(lane, [0, 5, 10, 15, 20])
    stimulus = fec_tx.serialize(fec_tx.lane_streams(sent), rng, delay_bits=DELAYS)
    if stall is not None:
        stimulus = fec_tx.stall(stimulus, *stall)
    return stream, sent, stimulus


class Timeout(unittest.TestCase):

    def test_bounds_at_every_tick_phase(self):
        delays = []
        for phase in range(TIMEOUT_TICK):
            for gap in (192, 256, 300):
                arrivals = [(1000, 0), (1001 + gap, 0)]
                timeouts = fec_rx.lane_timeouts(arrivals, tick_phase=phase)
                if gap == 192:
                    self.assertEqual(timeouts, [])
                else:
                    self.assertEqual(len(timeouts), 1)
                    delays.append(timeouts[0][1] - 1000)
        self.assertEqual((min(delays), max(delays)), (193, 256))

        # a word in the cycle of a tick clears the count
        arrivals = [(0, 0)] + [(64 * k + 63, 0) for k in range(1, 8)]
        self.assertEqual(fec_rx.lane_timeouts(arrivals, tick_phase=63), [])

    def test_stall_loses_lock_and_recovers(self):
        stream, sent, stimulus = port_stimulus(11, 150, stall=(1, 2000, 400))
        result = fec_rx.receive(stimulus, SPACING)
        segments = result.deskew.segments
        self.assertEqual([s.end_reason for s in segments], ["timeout", "end"])
        self.assertEqual(result.counters()["lock_lost"], 1)
        self.assertEqual(result.deskew.faults, [])
        lost = [m for m in result.lane_markers[1] if m.timeout]
        self.assertEqual(len(lost), 1)
        self.assertTrue(lost[0].lost)
        self.assertTrue(2000 + 193 <= lost[0].cycle <= 2000 + 256 + 1)
        self.assertEqual(segments[0].end_cycle, lost[0].cycle)

        # the stream is cut at once and the decoder drops what it holds
        cut = [c for c in result.codewords if c.segment == 0]
        self.assertTrue(all(c.done_cycle + 115 <= segments[0].end_cycle for c in cut))
        self.assertTrue(all(not c.uncorrectable for c in result.codewords))
        self.assertGreater(segments[1].start_cycle, segments[0].end_cycle + 2 * SPACING * 50)

        # the port carries both alignments, each from its first carried block
        port = system.port_from_receiver(result)
        calendar = framer.interleaved_calendar(SLOTS)
        cycles = port.blocks[-1][0] + 4 * FRAME_LENGTH
        top = system.run_top([port, None, None, None], calendar,
                             system.framer_timing(cycles, FRAME_LENGTH, OVERHEAD))
        received = scoreboard.port_segments(framer.demap(top.framer_words, calendar)[0], top.restarts[0])
        received = [segment for segment in received if segment]
        self.assertEqual(len(received), 2)

        # the store runs dry before the timeout, and again once the lanes end
        self.assertEqual(port.mapper.events, 1 << mapping.EVENT_UNDERFLOW)
        events = [cycle for cycle, _, _ in top.event_log]
        self.assertTrue(2000 < events[0] < segments[0].end_cycle)
        for segment in received:
            score = scoreboard.compare(stream, segment)
            self.assertTrue(score.ok, score.errors)
            self.assertEqual(score.gaps, [])
            self.assertGreater(score.matched, 200)

    def test_gap_below_the_timeout_keeps_lock(self):
        stream, sent, stimulus = port_stimulus(12, 100, stall=(1, 2000, 190, False))
        result = fec_rx.receive(stimulus, SPACING)
        self.assertEqual([s.end_reason for s in result.deskew.segments], ["end"])
        self.assertEqual(result.counters()["lock_lost"], 0)

    def test_stall_before_alignment(self):
        # a lane stopping in its confirmation returns to the hunt without an event
        stream, sent, stimulus = port_stimulus(13, 120, stall=(2, 300, 600))
        result = fec_rx.receive(stimulus, SPACING)
        self.assertEqual(result.counters()["lock_lost"], 0)
        timeouts = [m for m in result.lane_markers[2] if m.timeout]
        self.assertEqual([m.lost for m in timeouts], [False])
        self.assertEqual(len(result.deskew.segments), 1)


class BadMarkers(unittest.TestCase):

    def test_lock_lost_at_the_fourth_bad_marker(self):
        # every marker of lane 3 from codeword 52 on misses by five bits
        stream, sent, stimulus = port_stimulus(14, 120, garble=(3, 52))
        result = fec_rx.receive(stimulus, SPACING, lock_bad=4)
        lane = result.lane_markers[3]
        lost = [m for m in lane if m.lost]
        self.assertEqual(len(lost), 1)
        self.assertEqual((lost[0].bit - DELAYS[3]) // LANE_CODEWORD_BITS, 52 + 3 * SPACING)
        self.assertFalse(any(m.good for m in lane if m.bit > lost[0].bit and not m.hunt))
        segments = result.deskew.segments
        self.assertEqual([s.end_reason for s in segments], ["lock_lost"])
        self.assertEqual(segments[0].limit, 52 + 3 * SPACING - 26)


if __name__ == "__main__":
    unittest.main()
