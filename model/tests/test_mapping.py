# ============================================================================
# test_mapping.py : fill editing, elastic store and data count
# ============================================================================

import random
import sys
import unittest
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

from fct_model import mapping, words                          # noqa: E402
from fct_model.constants import COUNT_READY, REPLACEMENT_WORD, TYPE_EOF, TYPE_OS, TYPE_SOF   # noqa: E402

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

    def test_insertion_spacing(self):
        # one insertion per codeword, and none in the 20 blocks after one
        stream = [eof()] + [F] * 199
        blocks = [stream[i:i + 4] for i in range(0, 200, 4)]
        for codeword_blocks, inserted in ((10, 3), (20, 3), (25, 2), (50, 1)):
            decoder = mapping.BlockDecoder()
            out = push_blocks(decoder, blocks, [0] * 50, [n % codeword_blocks == 0 for n in range(50)])
            self.assertEqual(decoder.inserted, inserted, codeword_blocks)
            self.assertEqual(len(out) + len(decoder.edited) + len(decoder.held), 200 + 4 * inserted)

    def test_insertion_floor(self):
        # a low mark above the floor inserts below the floor only
        stream = [F, F, sof(), d(1)] + [d(2)] * 8
        for fill, low, inserted in ((23, 35, 1), (24, 35, 0), (30, 35, 0), (19, 20, 1), (20, 20, 0)):
            decoder, out = run_decoder(stream, fill, low=low, high=low + 2)
            self.assertEqual(decoder.inserted, inserted, (fill, low))

    def test_insertion_after_last_fill_of_block(self):
        stream = [F, F, sof(), d(1)] + [d(2)] * 8
        decoder, out = run_decoder(stream, 0)
        self.assertEqual(out[:8], [F, F, F, F, F, F, sof(), d(1)])

    def test_deletion_wins_when_both_are_due(self):
        # low above high: a block with a group loses it and gets nothing
        decoder, out = run_decoder([eof(), F, F, F] + [F] * 4 + [d(1)] * 4, 20, low=50, high=10)
        self.assertEqual((decoder.deleted, decoder.inserted), (1, 0))
        # a block without a group still gets its insertion
        decoder, out = run_decoder([eof(), F, F, words.control(TYPE_OS, 3)] + [d(1)] * 8, 20, low=50, high=10)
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


def frame_count(store, cycle):
    """The count of a frame start at cycle, with the store left as it is
    until the count is ready."""
    store.frame_start(cycle)
    for edge in range(cycle, cycle + COUNT_READY + 1):
        store.sample(edge)
    return store.count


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
        # W plus a quarter of the fill's distance from M = 32, rounded to nearest
        store = carrying(mapping.GmpMapper(low=16, high=48))
        for block in self.blocks(14):
            store.write_block(block)
        self.assertEqual(store.fill, 28)
        self.assertEqual(frame_count(store, 0), 28 - 1)
        for block in self.blocks(3):
            store.write_block(block)
        self.assertEqual(store.fill, 34)
        self.assertEqual(frame_count(store, 1000), 6 + 1)
        for block in self.blocks(10):
            store.write_block(block)
        self.assertEqual(store.fill, 54)
        self.assertEqual(frame_count(store, 2000), 20 + 6)

        # a client that is not ok counts 0
        store = mapping.GmpMapper(low=17, high=48)
        self.assertEqual(frame_count(store, 0), 0)

    def test_count_window(self):
        store = carrying(mapping.GmpMapper(low=16, high=48))
        for block in self.blocks(16):
            store.write_block(block)

        # ready 131 cycles after the frame start
        store.frame_start(0)
        for edge in range(COUNT_READY):
            store.sample(edge)
        self.assertEqual(store.count, 0)
        store.sample(COUNT_READY)
        self.assertEqual(store.count, 32)

        # a block 64 cycles into the window adds 2 x 64 to T(e) and 2 to
        # half the fills: (512 x 4 + 4 x 128 + 64 x 36 + 64 x 38 - 128 x 32
        # + 256) / 512 = 6.75
        store.write_block(self.blocks(2)[0])
        store.write_block(self.blocks(2)[1])
        store.frame_start(1000)
        for edge in range(1000, 1000 + COUNT_READY + 1):
            if edge == 1064:
                store.write_block(self.blocks(3)[2])
            store.sample(edge)
        self.assertEqual(store.fill, 38)
        self.assertEqual(store.count, 6)

        # that block counts in this frame's W, and T(e') takes it back:
        # (512 x 2 - 4 x 128 + 128 x (38 - 32) + 256) / 512 = 3
        self.assertEqual(frame_count(store, 2000), 3)

    def test_fill_term_rounds_to_nearest(self):
        # the middle is rounded down: (17 + 48) / 2 = 32
        for fill, count in ((32, 10), (31, 10), (30, 10), (29, 9), (33, 10), (34, 11), (0, 2)):
            store = carrying(mapping.GmpMapper(low=17, high=48))
            store.store.extend([0] * fill)
            store.count_fill_groups(5, 0)
            self.assertEqual(frame_count(store, 0), count, fill)

    def test_count_clamps(self):
        store = carrying(mapping.GmpMapper(low=16, high=48))
        store.count_fill_groups(0, 3)
        self.assertEqual(frame_count(store, 0), 0)
        store.count_fill_groups(8192, 0)
        self.assertEqual(frame_count(store, 1000), 16383)
        store.count_fill_groups(8191, 0)
        store.store.extend([0] * 64)
        self.assertEqual(frame_count(store, 2000), 16383)

    def test_refused_blocks_count(self):
        store = carrying(mapping.GmpMapper(low=16, high=48))
        for block in self.blocks(40):
            store.write_block(block)
        self.assertEqual(store.fill, 64)
        self.assertEqual(store.dropped_blocks, 8)
        # 64 words stored and two for each refused block, plus (64 - 32) / 4
        self.assertEqual(frame_count(store, 0), 64 + 2 * 8 + 8)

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
        self.assertEqual((store.events, store.fill, store.offered), (0, 0, 2))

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
        self.assertEqual(frame_count(store, 100), 0)
        store.set_client_ok(True)
        for block in blocks[:5]:
            store.write_block(block)
        # F1: a partial frame counts 0, whatever was offered
        self.assertEqual(frame_count(store, 400), 0)
        for block in blocks[5:25]:
            store.write_block(block)
        store.count_fill_groups(1, 2)
        # F2: the whole frame, without the fill term of an empty store
        self.assertEqual(frame_count(store, 1636), 2 * 20 - 2)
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
        # F3: the normal rule again, 10 - 22 / 4 rounded to nearest
        self.assertEqual(frame_count(store, 2872), 5)
        self.assertEqual(store.first_carried_fill, [10])

    def test_second_count_averages_from_the_first(self):
        # blocks in the window of F1 move to the frame before F2
        store = mapping.GmpMapper()
        store.set_client_ok(True)
        blocks = Store().blocks(40)
        store.write_block(blocks[0])
        store.frame_start(1000)
        for edge in range(1000, 1400):
            if 1000 < edge <= 1128 and edge % 8 == 0:
                store.write_block(blocks[(edge - 1000) // 8])
            store.sample(edge)
        self.assertEqual(store.count, 0)

        # W = 32, T(F1) = 2 x 8 x (1 + 2 + ... + 15) = 1920 and T(F2) = 0,
        # so Cn = 32 - 1920 / 128 = 17
        store.frame_start(2000)
        self.assertEqual(store.write_start, 2000 + 1000 - 40)
        for edge in range(2000, 2000 + COUNT_READY + 1):
            store.sample(edge)
        self.assertEqual(store.count, 17)

    def test_discarded_blocks_count_the_words_they_would_complete(self):
        # every 128th block of a start-up starts at bit 127 and completes three
        store = mapping.GmpMapper()
        store.set_client_ok(True)
        for block in Store().blocks(300):
            store.write_block(block)
        self.assertEqual(store.offered, 2 * 300 + 2)

        # the count starts again with each start-up
        store.set_client_ok(False)
        store.set_client_ok(True)
        for block in Store().blocks(127):
            store.write_block(block)
        self.assertEqual(store.offered, 602 + 2 * 127)
        store.write_block(Store().blocks(1)[0])
        self.assertEqual(store.offered, 602 + 2 * 127 + 3)

    def test_restart_waits_for_whole_frames(self):
        store = carrying(mapping.GmpMapper())
        store.request()
        self.assertTrue(store.starting)
        # the count of the frame start after the request is 0
        for block in Store().blocks(4):
            store.write_block(block)
        self.assertEqual(frame_count(store, 10), 0)
        self.assertEqual(frame_count(store, 210), 0)
        self.assertEqual(store.write_start, 210 + 200 - 40)

    def test_client_loss_during_start_up(self):
        store = mapping.GmpMapper()
        store.set_client_ok(True)
        frame_count(store, 0)
        store.set_client_ok(False)
        self.assertEqual(frame_count(store, 300), 0)
        store.set_client_ok(True)
        self.assertEqual(frame_count(store, 600), 0)
        self.assertIsNone(store.write_start)
        self.assertEqual(store.start_ups, 2)

    def test_frame_shorter_than_the_window(self):
        store = mapping.GmpMapper()
        store.frame_start(0)
        for edge in range(100):
            store.sample(edge)
        with self.assertRaises(ValueError):
            store.frame_start(100)


if __name__ == "__main__":
    unittest.main()
