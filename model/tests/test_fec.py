# ============================================================================
# test_fec.py : FEC lanes, lane lock, deskew and decode
# ============================================================================

import random
import sys
import unittest
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

from fct_model import bits, fec_rx, fec_tx, rs, traffic, words   # noqa: E402
from fct_model.constants import LANE_CODEWORD_BITS, LANE_MARKER  # noqa: E402

SPACING = 13


def make_codewords(seed, count, phase, spacing=SPACING):
    rng = random.Random(seed)
    stream, blocks = traffic.client_blocks(rng, fec_tx.blocks_for_codewords(count, spacing, phase))
    return rng, stream, blocks, fec_tx.build_codewords(blocks, spacing, phase)


def lane_bits(stimulus, lane):
    return bits.from_words([word for _, word in stimulus.lane_words[lane]], 32)


class Transmit(unittest.TestCase):

    @classmethod
    def setUpClass(cls):
        cls.rng, cls.stream, cls.blocks, cls.codewords = make_codewords(1, 15, 0)

    def test_block_counts(self):
        self.assertTrue(self.codewords[0].marker)
        self.assertTrue(self.codewords[13].marker)
        self.assertEqual([c.block_count for c in self.codewords[:3]], [15, 20, 20])
        self.assertEqual(self.codewords[1].first_block, 15)

    def test_parity_checks(self):
        for codeword in self.codewords[:3]:
            self.assertFalse(any(rs.syndromes(codeword.symbols)))

    def test_marker_on_every_lane(self):
        streams = fec_tx.lane_streams(self.codewords[:1])
        for lane in range(4):
            self.assertEqual(len(streams[lane]), LANE_CODEWORD_BITS)
            self.assertEqual(bits.to_int(streams[lane][:64]), LANE_MARKER[lane])
            self.assertEqual(streams[lane][64:320], "0" * 256)
        message = bits.from_symbols(self.codewords[0].symbols[:514])
        self.assertEqual(message[1280:1285], "00000")
        self.assertEqual(message[1285:1542], self.blocks[0])

    def test_lane_distribution(self):
        codeword = self.codewords[2]
        streams = fec_tx.lane_streams([codeword])
        for position in (0, 5, 130, 527):
            lane = position % 4
            start = 10 * (position // 4)
            self.assertEqual(bits.to_int(streams[lane][start:start + 10]), codeword.symbols[position])
        self.assertEqual(fec_rx.reinterleave(streams, [0, 0, 0, 0]), codeword.symbols)

    def test_lane_bit_errors_map_to_symbols(self):
        codeword = fec_tx.TxCodeword(0, True, 0, 15, list(self.codewords[0].symbols))
        codeword.add_lane_bit_errors(2, [0, 9, 10, 63])
        self.assertEqual(codeword.errors, {2: 0x201, 6: 0x001, 26: 0x008})
        stream = fec_tx.lane_streams([codeword])[2]
        self.assertEqual(bits.distance(stream[:64], bits.from_int(LANE_MARKER[2], 64)), 4)

    def test_valid_patterns(self):
        for kind in ("line", "burst"):
            for phase in (0, 7, 39):
                self.assertEqual(sum(fec_tx.valid_pattern(kind, phase, 40)), 33)
        self.assertEqual(fec_tx.valid_pattern("burst", 0, 40)[33:], [False] * 7)


class LaneLock(unittest.TestCase):

    @classmethod
    def setUpClass(cls):
        cls.rng, _, _, cls.codewords = make_codewords(2, 30, 4)
        cls.streams = fec_tx.lane_streams(cls.codewords)

    def test_hunt_at_every_offset(self):
        first = 9 * LANE_CODEWORD_BITS
        for offset in range(32):
            stream = bits.random_bits(random.Random(offset), offset + 64) + self.streams[1]
            markers = fec_rx.lane_lock(1, stream, SPACING)
            self.assertEqual(markers[0].bit, offset + 64 + first)
            self.assertTrue(markers[0].hunt)
            self.assertFalse(markers[0].locked)
            self.assertTrue(markers[1].locked)
            self.assertEqual(markers[1].offset % 8, 0)
            self.assertEqual(markers[0].offset, 0)

    def test_three_bit_errors_tolerated_four_not(self):
        for flips, locked in ((3, True), (4, False)):
            codewords = [fec_tx.TxCodeword(c.index, c.marker, c.first_block, c.block_count, c.symbols)
                         for c in self.codewords]
            codewords[22].add_lane_bit_errors(3, [1, 20, 40, 60][:flips])
            stream = fec_tx.lane_streams(codewords)[3]
            markers = fec_rx.lane_lock(3, stream, SPACING)
            self.assertEqual(markers[1].errors, flips)
            self.assertEqual(markers[1].locked, locked)
            self.assertEqual(markers[1].good, locked)

    def test_lock_lost_after_bad_markers(self):
        _, _, _, codewords = make_codewords(3, 80, 0)
        for index in (26, 39):
            codewords[index].add_lane_bit_errors(0, [2, 12, 22, 32, 42])
        stream = fec_tx.lane_streams(codewords)[0]
        markers = fec_rx.lane_lock(0, stream, SPACING, lock_good=2, lock_bad=2)
        states = [(m.bit // (SPACING * LANE_CODEWORD_BITS), m.good, m.locked, m.lost) for m in markers]
        self.assertEqual(states[:4], [(0, True, False, False), (1, True, True, False),
                                      (2, False, True, False), (3, False, False, True)])
        self.assertTrue(markers[4].hunt)
        self.assertEqual(markers[4].bit, 4 * SPACING * LANE_CODEWORD_BITS)
        self.assertTrue(markers[5].locked)

        markers = fec_rx.lane_lock(0, stream, SPACING, lock_good=2, lock_bad=3)
        self.assertFalse(any(m.lost for m in markers))

    def test_markers_tagged_only_after_lock(self):
        _, _, _, codewords = make_codewords(2, 60, 4)
        stream = fec_tx.lane_streams(codewords)[0]
        for lock_good, first_tagged in ((0, 1), (1, 1), (2, 2), (3, 3)):
            markers = fec_rx.lane_lock(0, stream, SPACING, lock_good=lock_good)
            tagged = [m.tagged for m in markers]
            self.assertEqual(tagged.index(True), first_tagged, lock_good)
            self.assertTrue(all(tagged[first_tagged:]))


class Deskew(unittest.TestCase):

    # markers at codewords 1, 14, 27 and 40: hunt on 1, lock on 14, pair on 27
    @classmethod
    def setUpClass(cls):
        cls.rng, _, _, cls.codewords = make_codewords(4, 50, 12)
        cls.streams = fec_tx.lane_streams(cls.codewords)

    def run_skew(self, delays, capacity=fec_rx.LANE_BUFFER_WORDS, lagging=("burst", 25), pattern="line"):
        stimulus = fec_tx.serialize(self.streams, random.Random(5), delay_bits=delays,
                                    patterns=(pattern,) * 3 + (lagging[0],), phases=(0, 0, 0, lagging[1]))
        markers = [fec_rx.lane_lock(lane, lane_bits(stimulus, lane), SPACING) for lane in range(4)]
        return fec_rx.deskew(markers, stimulus.lane_words, SPACING, capacity=capacity)

    def test_skew_290ns_aligns(self):
        skew = fec_tx.skew_bits(290)
        result = self.run_skew((24, 24, 24, 24 + skew))
        self.assertEqual(result.faults, [])
        self.assertEqual(len(result.segments), 1)
        self.assertGreaterEqual(result.max_occupancy, skew // 32)
        self.assertLessEqual(result.max_occupancy, 270)
        segment = result.segments[0]
        self.assertEqual(segment.marker_bits[3] - segment.marker_bits[0], skew)
        self.assertEqual(segment.marker_bits[0] - 24, 27 * LANE_CODEWORD_BITS)

    def test_gap_phase_sweep(self):
        # every lane bursty, the lagging lane in each gap phase
        def run(nanoseconds, phase):
            stimulus = fec_tx.serialize(self.streams, random.Random(5),
                                        delay_bits=(24, 24, 24, 24 + fec_tx.skew_bits(nanoseconds)),
                                        patterns=("burst",) * 4, phases=(0, 0, 0, phase))
            markers = [fec_rx.lane_lock(lane, lane_bits(stimulus, lane), SPACING) for lane in range(4)]
            return fec_rx.deskew(markers, stimulus.lane_words, SPACING)

        aligned = [run(290, phase) for phase in range(40)]
        self.assertTrue(all(not r.faults and len(r.segments) == 1 for r in aligned))
        self.assertEqual(max(r.max_occupancy for r in aligned), 269)
        for phase in (16, 20, 24):
            self.assertTrue(run(295, phase).faults, phase)
        self.assertFalse(run(295, 0).faults)

    def test_fault_at_true_capacity(self):
        delays = (24, 24, 24, 24 + fec_tx.skew_bits(290))
        peak = self.run_skew(delays).max_occupancy
        self.assertEqual(self.run_skew(delays, capacity=peak).faults, [])
        self.assertNotEqual(self.run_skew(delays, capacity=peak - 1).faults, [])

    def test_fault_while_reading_finishes_the_codeword(self):
        # lane 3 starts late but is always valid, so it gains 7 words in 40
        # cycles on the others once the lanes read in lockstep
        result = self.run_skew((0, 0, 0, 7550), capacity=100, lagging=("full", 0))
        self.assertEqual(len(result.faults), 1)
        segment = result.segments[0]
        self.assertEqual(segment.end_reason, "fault")
        self.assertEqual(segment.end_cycle, result.faults[0])
        self.assertGreater(segment.aligned_end, segment.end_cycle)
        self.assertEqual(segment.codewords_read(), segment.limit)
        self.assertEqual(segment.words_read_codewords(), segment.limit)
        reads_at_fault = sum(1 for cycle in segment.read_cycles if cycle < segment.end_cycle)
        self.assertGreater(reads_at_fault * 32, segment.offsets[0] + (segment.limit - 1) * LANE_CODEWORD_BITS)

    def test_skew_beyond_capacity_faults(self):
        # a spacing of 20 keeps 320 ns under half the spacing, so no false pairing
        # markers at codewords 15, 35 and 55, paired on 55
        _, _, _, codewords = make_codewords(8, 72, 5, spacing=20)
        stimulus = fec_tx.serialize(fec_tx.lane_streams(codewords), random.Random(9),
                                    delay_bits=(0, 0, 0, fec_tx.skew_bits(320)))
        markers = [fec_rx.lane_lock(lane, lane_bits(stimulus, lane), 20) for lane in range(4)]
        result = fec_rx.deskew(markers, stimulus.lane_words, 20)
        self.assertGreaterEqual(len(result.faults), 1)
        self.assertEqual(result.segments, [])

    def test_late_lane_expires_without_fault(self):
        codewords = [fec_tx.TxCodeword(c.index, c.marker, c.first_block, c.block_count, c.symbols)
                     for c in self.codewords]
        codewords[1].add_lane_bit_errors(2, [5])
        stimulus = fec_tx.serialize(fec_tx.lane_streams(codewords), random.Random(6), delay_bits=(0, 7, 300, 90))
        markers = [fec_rx.lane_lock(lane, lane_bits(stimulus, lane), SPACING) for lane in range(4)]
        self.assertEqual(markers[2][0].bit, 300 + 14 * LANE_CODEWORD_BITS)
        result = fec_rx.deskew(markers, stimulus.lane_words, SPACING)
        self.assertEqual(result.faults, [])
        self.assertEqual(len(result.segments), 1)
        self.assertEqual(result.segments[0].marker_bits[2], 300 + 40 * LANE_CODEWORD_BITS)

    def test_pairing_under_half_spacing(self):
        half = SPACING * LANE_CODEWORD_BITS // 2
        near = self.run_skew((0, 0, 0, half - 600), capacity=4000, lagging=("line", 0))
        self.assertEqual(near.segments[0].marker_bits[3] - near.segments[0].marker_bits[0], half - 600)

        # beyond half the spacing the lagging lane pairs with the next marker of the others
        far = self.run_skew((0, 0, 0, half + 600), capacity=4000, lagging=("line", 0))
        period = SPACING * LANE_CODEWORD_BITS
        self.assertEqual(far.segments[0].marker_bits[3] - far.segments[0].marker_bits[0], half + 600 - period)


class Decode(unittest.TestCase):

    def test_marker_codewords_with_errors(self):
        rng, _, blocks, codewords = make_codewords(6, 55, 10)
        # markers at codewords 3, 16, 29 and 42: hunt on 3, lock on 16, read from 29
        codewords[29].add_symbol_errors([40, 77, 101, 127, 128, 300, 527], rng)
        codewords[42].add_lane_bit_errors(1, [3])
        codewords[42].add_symbol_errors([0, 9, 50, 120, 200, 400], rng)
        codewords[33].add_symbol_errors(rng.sample(range(528), 8), rng)
        codewords[43].add_symbol_errors(rng.sample(range(528), 7), rng)
        stimulus = fec_tx.serialize(fec_tx.lane_streams(codewords), rng, delay_bits=(3, 900, 40, 2000))
        result = fec_rx.receive(stimulus, SPACING)

        self.assertEqual(len(result.deskew.segments), 1)
        received = result.codewords
        self.assertEqual(len(received), 55 - 29)
        self.assertEqual(codewords[42].error_count(), 7)
        for codeword in received:
            sent = codewords[29 + codeword.number]
            self.assertEqual(codeword.marker, sent.marker)
            if sent.error_count() > 7:
                self.assertTrue(codeword.uncorrectable)
                continue
            self.assertFalse(codeword.uncorrectable)
            self.assertEqual(codeword.corrected, sent.symbols)
            self.assertEqual(sorted(codeword.errors), sorted(sent.errors.items()))

        delivered = [block.bits for block in result.blocks]
        expected = []
        for sent in codewords[29:]:
            if sent.error_count() > 7:
                expected.extend([fec_rx.ERROR_BLOCK] * sent.block_count)
            else:
                expected.extend(blocks[sent.first_block:sent.first_block + sent.block_count])
        self.assertEqual(delivered, expected)
        self.assertEqual(result.counters()["cw_uncorrectable"], 1)
        self.assertEqual(words.decode_block(fec_rx.ERROR_BLOCK), [words.ERROR] * 4)


if __name__ == "__main__":
    unittest.main()
