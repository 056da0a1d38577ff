# ============================================================================
# test_scoreboard.py : scoreboard accepts fill changes, rejects the rest
# ============================================================================

import random
import sys
import unittest
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

from fct_model import bits, scoreboard, traffic, words   # noqa: E402

F = words.FILL


def fill_runs(stream):
    """Indices where a run of at least eight FILL words starts."""
    return [i for i in range(len(stream) - 8) if all(words.is_fill(w) for w in stream[i:i + 8])]


class Compare(unittest.TestCase):

    @classmethod
    def setUpClass(cls):
        cls.sent = traffic.client_words(random.Random(3), 1200, gap_words=(8, 20))

    def test_identical(self):
        score = scoreboard.compare(self.sent, self.sent[40:])
        self.assertTrue(score.ok, score.errors)
        self.assertEqual(score.start, next(i for i in range(40, 1200) if not words.is_fill(self.sent[i])))

    def test_groups_of_four_fill_may_change(self):
        received = list(self.sent)
        runs = fill_runs(received)
        del received[runs[-1]:runs[-1] + 4]
        received[runs[0]:runs[0]] = [F] * 8
        self.assertTrue(scoreboard.compare(self.sent, received).ok)

    def test_single_fill_deletion_moves_words(self):
        received = list(self.sent)
        del received[fill_runs(received)[2]]
        score = scoreboard.compare(self.sent, received)
        self.assertFalse(score.ok)
        self.assertIn("position", score.errors[0])

    def test_changed_word(self):
        received = list(self.sent)
        index = next(i for i in range(600, 1200) if not received[i][0])
        received[index] = words.data(received[index][1] ^ 1)
        score = scoreboard.compare(self.sent, received)
        self.assertFalse(score.ok)
        self.assertEqual(score.matched, len([w for w in received if not words.is_fill(w)]) - 1)

    def test_missing_block(self):
        received = self.sent[:400] + self.sent[404:]
        self.assertFalse(scoreboard.compare(self.sent, received).ok)
        score = scoreboard.compare(self.sent, received, allow_gaps=True)
        self.assertTrue(score.ok, score.errors)
        self.assertEqual(len(score.gaps), 1 if any(not words.is_fill(w) for w in self.sent[400:404]) else 0)

    def test_unknown_start_and_extra_words(self):
        self.assertFalse(scoreboard.compare(self.sent, [words.data(12345)] * 9).ok)
        score = scoreboard.compare(self.sent[:600], self.sent + [words.data(1)])
        self.assertFalse(score.ok)
        self.assertIn("beyond", score.errors[0])


class PortStream(unittest.TestCase):

    def test_segments_restart_on_block_boundary(self):
        sent = traffic.client_words(random.Random(4), 400)
        blocks = words.encode_stream(sent)
        first = bits.to_words("".join(blocks[:30]), 128)
        second = bits.to_words("".join(blocks[50:80]), 128)
        quarters = [(value, True) for value in first] + [(0x55, False)] * 3 + [(value, True) for value in second]
        segments = scoreboard.port_segments(quarters, [len(first)])
        self.assertEqual(segments[0], sent[:4 * (len(first) * 128 // 257)])
        self.assertEqual(segments[1], sent[200:200 + 4 * (len(second) * 128 // 257)])

        joined = scoreboard.port_segments(quarters)
        self.assertNotEqual(joined[0][len(segments[0]):len(segments[0]) + 8], sent[200:208])


if __name__ == "__main__":
    unittest.main()
