# ============================================================================
# test_framer.py : slot calendar, slot order and GMP
# ============================================================================

import sys
import unittest
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

from fct_model import framer                               # noqa: E402
from fct_model.constants import COUNT_SAMPLE               # noqa: E402
from fct_model.system import framer_timing                 # noqa: E402

# 200 payload words, eight rounds of the 25 slot groups
FRAME_LENGTH = 202
OVERHEAD     = 2


class TaggedPort:

    def __init__(self, port):
        self.port = port
        self.sent = 0

    def request(self):
        self.sent += 1
        return (self.port << 32) | self.sent, True


def run(calendar, counts, frames, frame_length=FRAME_LENGTH, overhead=OVERHEAD, changes=()):
    ports = [TaggedPort(p) for p in range(4)]
    mapper = framer.TsMapper(calendar)
    changes = dict(changes)
    out = []
    for cycle, (fs, pld) in enumerate(framer_timing(frames * frame_length, frame_length, overhead)):
        if cycle in changes:
            mapper.set_calendar(changes[cycle])
        out.append(mapper.word(fs, pld, ports, counts))
    return out, ports


def cycle_in(frame, offset):
    return frame * FRAME_LENGTH + offset


def without_groups(calendar, port, groups):
    """The calendar with the port's slots in the given groups disabled."""
    changed = list(calendar)
    for group in groups:
        for slot in range(4 * group, 4 * group + 4):
            if changed[slot] == port:
                changed[slot] = None
    return changed


def data_words(frame, port):
    return sum(1 for word in frame for quarter in range(4)
               if word.dv >> quarter & 1 and word.quarters[quarter] >> 32 == port)


def frames_of(out):
    frames = []
    for word in out:
        if word.fs:
            frames.append([])
        frames[-1].append(word)
    return frames


class Calendar(unittest.TestCase):

    def test_rule(self):
        self.assertTrue(framer.calendar_legal(framer.interleaved_calendar(25)))
        self.assertEqual(framer.calendar_faults(framer.contiguous_calendar(21))[:3], [0, 1, 2])
        calendar = [None] * 100
        calendar[3] = 2
        calendar[4] = 2
        self.assertTrue(framer.calendar_legal(calendar))
        calendar[7] = 2
        self.assertEqual(framer.calendar_faults(calendar), [1])
        calendar[7] = None
        calendar[99] = 1
        calendar[96] = 1
        self.assertEqual(framer.calendar_faults(calendar), [24])

    def test_register_layout(self):
        calendar = framer.interleaved_calendar(21)
        values = framer.calendar_to_registers(calendar)
        self.assertEqual(values[0], 0xBA98BA98)
        self.assertEqual(values[12], 0)
        self.assertEqual(framer.calendar_from_registers(values), calendar)


class SlotOrder(unittest.TestCase):

    def test_quarters_follow_slot_order(self):
        # a legal calendar that is not the plain interleave
        calendar = [None] * 100
        for group in range(25):
            for quarter in range(4):
                calendar[4 * group + quarter] = (quarter + group) % 4 if group % 5 else None
        counts = [1000] * 4
        out, _ = run(calendar, counts, 4, frame_length=203, overhead=3)
        frames = frames_of(out)
        for frame in frames[2:]:
            payload = [w for w in frame if w.pld]
            self.assertTrue(all(w.quarters == [0] * 4 and w.dv == 0 for w in frame if not w.pld))
            for k, word in enumerate(payload):
                for quarter in range(4):
                    owner = calendar[(4 * k + quarter) % 100]
                    if owner is None:
                        self.assertEqual((word.quarters[quarter], word.dv >> quarter & 1), (0, 0))
                    else:
                        self.assertEqual(word.quarters[quarter] >> 32, owner)
                        self.assertEqual(word.dv >> quarter & 1, 1)

    def test_demap_recovers_port_order(self):
        calendar = framer.interleaved_calendar(24)
        out, ports = run(calendar, [20, 24, 0, 7], 6)
        streams = framer.demap(out, calendar)
        for port in range(4):
            data = [value & 0xFFFFFFFF for value, valid in streams[port] if valid]
            self.assertEqual(data, list(range(1, ports[port].sent + 1)))


class Gmp(unittest.TestCase):

    def test_sigma_delta_spreads_count(self):
        calendar = framer.interleaved_calendar(24)
        out, _ = run(calendar, [170, 192, 0, 300], 5)
        frames = frames_of(out)
        self.assertEqual(frames[0][0].counts, [0, 0, 0, 0])
        self.assertTrue(all(w.dv == 0 for w in frames[0]))
        for frame in frames[1:]:
            self.assertEqual(frame[0].counts, [170, 192, 0, 192])
            self.assertTrue(frame[0].count_valid)
            self.assertFalse(any(w.count_valid for w in frame[1:]))
            payload = [w for w in frame if w.pld]
            pattern = [w.dv & 1 for k, w in enumerate(payload) if k % 25 < 24]
            expected = [int((i + 1) * 170 // 192 > i * 170 // 192) for i in range(192)]
            self.assertEqual(pattern, expected)
            self.assertEqual(sum(bin(w.dv & 2).count("1") for w in frame), 192)
            self.assertEqual(sum(w.dv >> 2 & 1 for w in frame), 0)
        self.assertEqual(frames[1][0].count_bus, (192 << 48) | (192 << 16) | 170)

    def test_period_from_previous_frame(self):
        calendar = framer.interleaved_calendar(24)
        out, _ = run(calendar, [300] * 4, 3, frame_length=180, overhead=2)
        frames = frames_of(out)
        # 178 payload words, seven rounds of the groups and three more: 171
        # opportunities per port per frame
        self.assertEqual(frames[1][0].counts, [171] * 4)

    def test_calendar_change_gives_stuff_frame(self):
        first = framer.interleaved_calendar(24)
        second = framer.interleaved_calendar(20)
        out, _ = run(first, [10] * 4, 5, changes=[(cycle_in(2, 6), second)])
        frames = frames_of(out)
        self.assertEqual(frames[2][0].counts, [10] * 4)
        self.assertEqual(frames[3][0].counts, [0] * 4)
        self.assertTrue(all(w.dv == 0 for w in frames[3]))
        self.assertEqual(frames[4][0].counts, [10] * 4)
        self.assertEqual(sum(bin(w.dv).count("1") for w in frames[4]), 40)

    def test_one_port_change(self):
        first = framer.interleaved_calendar(24)
        second = without_groups(first, 1, range(20, 24))
        out, ports = run(first, [10, 300, 10, 10], 6, changes=[(cycle_in(2, 6), second)])
        frames = frames_of(out)

        # frame 2 keeps the first calendar to its end, port 1 full
        payload = [w for w in frames[2] if w.pld]
        self.assertEqual([w.dv >> 1 & 1 for w in payload[-5:-1]], [1] * 4)
        self.assertEqual(frames[2][0].counts, [10, 192, 10, 10])

        # only port 1 stops, for one frame, and resumes with its new P
        self.assertEqual(frames[3][0].counts, [10, 0, 10, 10])
        self.assertEqual(frames[4][0].counts, [10, 160, 10, 10])
        for index in range(1, 6):
            self.assertEqual([data_words(frames[index], p) for p in (0, 2, 3)], [10] * 3)
        self.assertEqual([data_words(frames[index], 1) for index in range(2, 6)], [192, 0, 160, 160])

        streams = framer.demap(out, first, changes=[(cycle_in(3, 0), second)])
        for port in range(4):
            data = [value & 0xFFFFFFFF for value, valid in streams[port] if valid]
            self.assertEqual(data, list(range(1, ports[port].sent + 1)))

    def test_change_undone_before_frame_start(self):
        first = framer.interleaved_calendar(24)
        second = without_groups(first, 1, range(20, 24))
        out, _ = run(first, [10] * 4, 5, changes=[(cycle_in(2, 6), second), (cycle_in(2, 16), first)])
        frames = frames_of(out)
        for frame in frames[2:]:
            self.assertEqual(frame[0].counts, [10] * 4)
            self.assertEqual([data_words(frame, p) for p in range(4)], [10] * 4)

    def test_change_during_stuff_frame(self):
        first = framer.interleaved_calendar(24)
        second = without_groups(first, 1, range(20, 24))
        third = without_groups(second, 1, range(16, 20))
        fourth = without_groups(third, 2, range(0, 4))
        changes = [(cycle_in(2, 6), second), (cycle_in(3, 9), third), (cycle_in(4, 12), fourth)]
        out, _ = run(first, [10] * 4, 7, changes=changes)
        frames = frames_of(out)
        # port 1 changes again in its stuff frame, then port 2 alone
        self.assertEqual([frames[index][0].counts for index in range(2, 7)],
                         [[10] * 4, [10, 0, 10, 10], [10, 0, 10, 10], [10, 10, 0, 10], [10] * 4])
        self.assertEqual([data_words(frames[5], p) for p in range(4)], [10, 10, 0, 10])

    def test_count_sampled_after_the_frame_start(self):
        # the count of each port changes one cycle either side of the sample
        calendar = framer.interleaved_calendar(24)
        mapper = framer.TsMapper(calendar)
        ports = [TaggedPort(p) for p in range(4)]
        out = []
        for cycle, (fs, pld) in enumerate(framer_timing(3 * FRAME_LENGTH, FRAME_LENGTH, OVERHEAD)):
            position = cycle % FRAME_LENGTH
            counts = [10 if position < COUNT_SAMPLE else 20,
                      10 if position <= COUNT_SAMPLE else 20, 30, 40]
            out.append(mapper.word(fs, pld, ports, counts))
        frames = frames_of(out)
        self.assertEqual(frames[1][0].counts, [20, 10, 30, 40])
        self.assertEqual([data_words(frames[1], p) for p in range(4)], [20, 10, 30, 40])

    def test_frame_shorter_than_the_rule(self):
        mapper = framer.TsMapper(framer.interleaved_calendar(24))
        ports = [TaggedPort(p) for p in range(4)]
        with self.assertRaises(ValueError):
            for fs, pld in framer_timing(400, 159, OVERHEAD):
                mapper.word(fs, pld, ports, [0] * 4)
        mapper = framer.TsMapper(framer.interleaved_calendar(24))
        for fs, pld in framer_timing(400, 160, OVERHEAD):
            mapper.word(fs, pld, ports, [0] * 4)


if __name__ == "__main__":
    unittest.main()
