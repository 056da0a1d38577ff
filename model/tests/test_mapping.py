# ============================================================================
# test_mapping.py : fill editing, elastic store and data count
# ============================================================================

import random
import sys
import unittest
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

from fct_model import mapping, words                          # noqa: E402
from fct_model.constants import REPLACEMENT_WORD, TYPE_EOF, TYPE_OS, TYPE_SOF   # noqa: E402

F = words.FILL


def sof(n=0):
    return words.control(TYPE_SOF, n)


def eof(n=0):
    return words.control(TYPE_EOF, n)


def d(n):
    return words.data(n)


def run_decoder(stream, fill, low=16, high=48):
    decoder = mapping.BlockDecoder(low, high)
    out = []
    for i in range(0, len(stream), 4):
        for block in decoder.push(words.encode_block(stream[i:i + 4]), fill):
            out.extend(words.decode_block(block))
    return decoder, out


def push_blocks(decoder, blocks, fills, starts=None):
    out = []
    for n, (block, fill) in enumerate(zip(blocks, fills)):
        start = True if starts is None else starts[n]
        for edited in decoder.push(words.encode_block(block), fill, start):
            out.extend(words.decode_block(edited))
    return out


def non_fill_positions(stream):
    return [(i % 4, w) for i, w in enumerate(stream) if not words.is_fill(w)]


class FillEditing(unittest.TestCase):

    stream = ([F, F, F, sof(1), d(1), d(2), d(3), eof(1)] + [F] * 10 +
              [words.control(TYPE_OS, 9), F, F, F, F, F, sof(2), d(4), F, F, F, F, F, eof(2)] +
              [F] * 12)

    def test_no_edit_between_marks(self):
        decoder, out = run_decoder(self.stream, 32)
        # the last block waits for the next one, which decides it
        self.assertEqual(out, self.stream[:-4])
        self.assertEqual(decoder.held, self.stream[-4:])
        self.assertEqual((decoder.deleted, decoder.inserted), (0, 0))

    def test_delete_above_high_mark(self):
        decoder, out = run_decoder(self.stream, 49)
        self.assertGreater(decoder.deleted, 0)
        self.assertEqual(decoder.inserted, 0)
        self.assertEqual(non_fill_positions(out), non_fill_positions(self.stream)[:len(non_fill_positions(out))])
        self.assertEqual(len(non_fill_positions(out)), len(non_fill_positions(self.stream)))

        # the five FILL words inside the second frame survive
        inside = out[out.index(sof(2)):out.index(eof(2)) + 1]
        self.assertEqual(inside, [sof(2), d(4)] + [F] * 5 + [eof(2)])

    def test_at_most_one_group_starts_in_a_block(self):
        stream = [eof()] + [F] * 31
        decoder, out = run_decoder(stream, 60)
        # each group starts at lane 1 and takes lane 0 of the next block
        self.assertEqual(decoder.deleted, 7)
        self.assertEqual(out, [])
        self.assertEqual(decoder.edited + decoder.held[decoder.carried:], [eof()] + [F] * 3)

    def test_fill_of_the_next_arrival_decides(self):
        blocks = [[eof(), F, F, F], [F] * 4, [d(1)] * 4]
        decoder = mapping.BlockDecoder()
        out = push_blocks(decoder, blocks, (60, 32, 32))
        self.assertEqual(decoder.deleted, 0)
        self.assertEqual(out, blocks[0] + blocks[1])
        decoder = mapping.BlockDecoder()
        out = push_blocks(decoder, blocks, (32, 60, 32))
        self.assertEqual(decoder.deleted, 1)
        self.assertEqual(out, [eof(), F, F, F])

    def test_frame_state(self):
        # OS and ERROR leave the frame state as it is
        stream = ([sof(), d(1), words.control(TYPE_OS, 2), words.ERROR] + [F] * 8 +
                  [eof(), F, F, F] + [F] * 4 + [d(2)] * 4 + [d(3)] * 4)
        decoder, out = run_decoder(stream, 60)
        # the three FILL words left after the group cannot form another
        self.assertEqual(decoder.deleted, 1)
        self.assertEqual(out, stream[:13] + [F] * 3 + [d(2)] * 4)

    def test_insert_below_low_mark(self):
        decoder, out = run_decoder(self.stream, 10)
        self.assertGreater(decoder.inserted, 0)
        self.assertEqual(decoder.deleted, 0)
        self.assertEqual(len(out) % 4, 0)
        self.assertEqual(non_fill_positions(out), non_fill_positions(self.stream)[:len(non_fill_positions(out))])
        inside = out[out.index(sof(2)):out.index(eof(2)) + 1]
        self.assertEqual(inside, [sof(2), d(4)] + [F] * 5 + [eof(2)])

    def test_insertion_follows_a_fill_word(self):
        stream = [sof(), d(1), d(2), eof(), d(3), words.control(TYPE_OS, 1), F, d(5)] + [d(6)] * 8
        decoder, out = run_decoder(stream, 0)
        self.assertEqual(decoder.inserted, 1)
        self.assertEqual(out, stream[:7] + [F] * 4 + stream[7:12])

    def test_one_insertion_per_codeword(self):
        stream = [eof()] + [F] * 79
        decoder = mapping.BlockDecoder()
        blocks = [stream[i:i + 4] for i in range(0, 80, 4)]
        out = push_blocks(decoder, blocks, [0] * 20, [n % 10 == 0 for n in range(20)])
        self.assertEqual(decoder.inserted, 2)
        self.assertEqual(len(out) + len(decoder.edited) + len(decoder.held), 88)

    def test_insertion_after_last_fill_of_block(self):
        stream = [F, F, sof(), d(1)] + [d(2)] * 8
        decoder, out = run_decoder(stream, 0)
        self.assertEqual(out[:8], [F, F, F, F, F, F, sof(), d(1)])

    def test_deletion_wins_when_both_are_due(self):
        # low above high: a block with a group loses it and gets nothing
        decoder, out = run_decoder([eof(), F, F, F] + [F] * 4 + [d(1)] * 4, 30, low=50, high=10)
        self.assertEqual((decoder.deleted, decoder.inserted), (1, 0))
        # a block without a group still gets its insertion
        decoder, out = run_decoder([eof(), F, F, words.control(TYPE_OS, 3)] + [d(1)] * 8, 30, low=50, high=10)
        self.assertEqual((decoder.deleted, decoder.inserted), (0, 1))
        self.assertEqual(out[:8], [eof(), F, F, F, F, F, F, words.control(TYPE_OS, 3)])

    def test_no_insertion_where_a_word_is_deleted(self):
        blocks = [[eof(), F, F, F], [F, words.control(TYPE_OS, 1), F, F], [sof()] + [d(1)] * 3, [d(2)] * 4]
        decoder = mapping.BlockDecoder()
        out = push_blocks(decoder, blocks, (32, 60, 0, 0))
        self.assertEqual((decoder.deleted, decoder.inserted), (1, 0))
        self.assertEqual(out, [eof(), words.control(TYPE_OS, 1), F, F, sof()] + [d(1)] * 3)

    def test_restart_clears_the_frame_state(self):
        decoder = mapping.BlockDecoder()
        push_blocks(decoder, [[sof()] + [d(1)] * 3], (60,))
        decoder.restart()
        out = push_blocks(decoder, [[F] * 4, [F] * 4, [d(1)] * 4], (60, 60, 60))
        self.assertEqual(decoder.deleted, 2)
        self.assertEqual(out, [])


def carrying(store):
    """A store whose client is ok and whose start-up has ended."""
    store.set_client_ok(True)
    store.finish_start_up()
    return store


class Store(unittest.TestCase):

    def blocks(self, count, seed=1):
        rng = random.Random(seed)
        return [format(rng.getrandbits(257), "0257b") for _ in range(count)]

    def test_packing_lsb_first(self):
        store = carrying(mapping.GmpMapper())
        blocks = self.blocks(10)
        for block in blocks:
            self.assertTrue(store.write_block(block))
        self.assertEqual(store.fill, 10 * 257 // 128)
        out = []
        while store.fill:
            value, valid = store.request()
            self.assertTrue(valid)
            out.append(value)
        self.assertEqual(out[0] & 1, int(blocks[0][0]))
        self.assertEqual((out[0] >> 127) & 1, int(blocks[0][127]))
        self.assertEqual(mapping.stream_words(out), blocks[:len(mapping.stream_words(out))])
        self.assertEqual(len(mapping.stream_words(out)), 9)

    def test_count_rule(self):
        store = carrying(mapping.GmpMapper(low=16, high=48))
        for block in self.blocks(14):
            store.write_block(block)
        self.assertEqual(store.fill, 28)
        self.assertEqual(store.frame_start(), 28 - 1)
        for block in self.blocks(3):
            store.write_block(block)
        self.assertEqual(store.fill, 34)
        self.assertEqual(store.frame_start(), 6 + 0)
        for block in self.blocks(10):
            store.write_block(block)
        self.assertEqual(store.fill, 54)
        self.assertEqual(store.frame_start(), 20 + 5)

        store = carrying(mapping.GmpMapper(low=16, high=48))
        for block in self.blocks(12):
            store.write_block(block)
        store.request()
        self.assertEqual(store.fill, 23)
        store = mapping.GmpMapper(low=17, high=48)
        self.assertEqual(store.frame_start(), 0)

    def test_adjustment_at_half_marks(self):
        store = mapping.GmpMapper(low=16, high=48)
        store.store.extend([0] * 32)
        self.assertEqual(store.adjustment(), 0)

        # the middle is rounded down: (17 + 48) / 2 = 32, and a quarter of
        # the distance is rounded down too
        store = mapping.GmpMapper(low=17, high=48)
        store.store.extend([0] * 31)
        self.assertEqual(store.adjustment(), -1)
        store.store.append(0)
        self.assertEqual(store.adjustment(), 0)
        store.store.extend([0] * 3)
        self.assertEqual(store.adjustment(), 0)
        store.store.append(0)
        self.assertEqual(store.adjustment(), 1)

    def test_refused_blocks_count(self):
        store = carrying(mapping.GmpMapper(low=16, high=48))
        for block in self.blocks(40):
            store.write_block(block)
        self.assertEqual(store.fill, 64)
        self.assertEqual(store.dropped_blocks, 8)
        # 64 words stored and two for each refused block, plus (64 - 32) / 4
        self.assertEqual(store.frame_start(), 64 + 2 * 8 + 8)

    def test_overflow_drops_whole_block(self):
        store = carrying(mapping.GmpMapper())
        blocks = self.blocks(40)
        accepted = [block for block in blocks if store.write_block(block)]
        self.assertTrue(store.events >> mapping.EVENT_OVERFLOW & 1)
        self.assertLessEqual(store.fill, 64)
        self.assertEqual(store.dropped_blocks, 40 - len(accepted))
        out = [store.request()[0] for _ in range(store.fill)]
        self.assertEqual(mapping.stream_words(out), accepted[:len(mapping.stream_words(out))])

    def test_underflow_and_client_loss(self):
        store = mapping.GmpMapper()
        self.assertEqual(store.request(), (REPLACEMENT_WORD, False))
        self.assertEqual(store.events, 0)
        self.assertFalse(store.write_block(self.blocks(1)[0]))

        # starting: replacement and discarded blocks without an event
        store.set_client_ok(True)
        self.assertEqual(store.request(), (REPLACEMENT_WORD, False))
        self.assertFalse(store.write_block(self.blocks(1)[0]))
        self.assertEqual((store.events, store.fill, store.written), (0, 0, 2))

        # carrying: an empty store sets the event once and starts up again
        store.finish_start_up()
        self.assertEqual(store.request(), (REPLACEMENT_WORD, False))
        self.assertEqual(store.events, 1 << mapping.EVENT_UNDERFLOW)
        self.assertTrue(store.starting)
        store.events = 0
        self.assertEqual(store.request(), (REPLACEMENT_WORD, False))
        self.assertEqual(store.events, 0)

        store.finish_start_up()
        for block in self.blocks(3):
            store.write_block(block)
        self.assertEqual(store.fill, 6)
        store.set_client_ok(False)
        self.assertEqual((store.fill, store.partial), (0, ""))
        carrying(store)
        block = self.blocks(1, seed=5)[0]
        store.write_block(block)
        self.assertEqual(store.request()[0], int(block[:128][::-1], 2))


class StartUp(unittest.TestCase):

    def test_counts_and_write_start(self):
        store = mapping.GmpMapper(low=16, high=48)
        blocks = Store().blocks(30)
        self.assertEqual(store.frame_start(100), 0)
        store.set_client_ok(True)
        for block in blocks[:5]:
            store.write_block(block)
        # F1: a partial frame counts 0, whatever was offered
        self.assertEqual(store.frame_start(400), 0)
        for block in blocks[5:25]:
            store.write_block(block)
        store.count_fill_groups(1, 2)
        # F2: the whole frame, without the fill correction of an empty store
        self.assertEqual(store.frame_start(1636), 2 * 20 - 2)
        self.assertEqual(store.write_start, 1636 + 1236 - 40)
        self.assertEqual((store.fill, store.events, store.discarded_blocks), (0, 0, 25))
        store.clock(1636 + 1236 - 41)
        self.assertTrue(store.starting)
        store.clock(1636 + 1236 - 40)
        self.assertFalse(store.starting)
        for block in blocks[25:30]:
            store.write_block(block)
        self.assertEqual(store.carried_blocks, [blocks[25]])
        self.assertEqual(store.fill, 10)
        # F3: the normal rule again
        self.assertEqual(store.frame_start(2872), 10 + ((10 - 32) >> 2))
        self.assertEqual(store.first_carried_fill, [10])

    def test_restart_waits_for_whole_frames(self):
        store = carrying(mapping.GmpMapper())
        store.request()
        self.assertTrue(store.starting)
        # the count of the frame start after the request is 0
        for block in Store().blocks(4):
            store.write_block(block)
        self.assertEqual(store.frame_start(10), 0)
        self.assertEqual(store.frame_start(110), 0)
        self.assertEqual(store.write_start, 110 + 100 - 40)

    def test_client_loss_during_start_up(self):
        store = mapping.GmpMapper()
        store.set_client_ok(True)
        store.frame_start(0)
        store.set_client_ok(False)
        self.assertEqual(store.frame_start(300), 0)
        store.set_client_ok(True)
        self.assertEqual(store.frame_start(600), 0)
        self.assertIsNone(store.write_start)
        self.assertEqual(store.start_ups, 2)


if __name__ == "__main__":
    unittest.main()
