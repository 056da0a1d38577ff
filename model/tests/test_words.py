# ============================================================================
# test_words.py : client words and 257b block coding
# ============================================================================

import random
import sys
import unittest
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

from fct_model import bits, traffic, words                      # noqa: E402
from fct_model.constants import TYPE_EOF, TYPE_ERROR, TYPE_OS, TYPE_SOF   # noqa: E402


class BlockLayout(unittest.TestCase):

    def test_all_data_block(self):
        values = [0x0123456789ABCDEF, 0xFEDCBA9876543210, 0, (1 << 64) - 1]
        block = words.encode_block([words.data(v) for v in values])
        expected = 1
        for i, value in enumerate(values):
            expected |= value << (1 + 64 * i)
        self.assertEqual(len(block), 257)
        self.assertEqual(bits.to_int(block), expected)

    def test_control_block_fields(self):
        eof = words.control(TYPE_EOF, 0x11223344556677)
        block_words = [words.FILL, words.data(0x0123456789ABCDEF), eof, words.data(0xA5A5A5A5A5A5A5A5)]
        block = words.encode_block(block_words)

        # header 0, mask 0b0101, FILL code 1 with zero content, then 64-bit fields
        expected = 0
        expected |= 0b0101 << 1
        expected |= 0x1 << 5
        expected |= 0x0123456789ABCDEF << 65
        expected |= eof[1] << 129
        expected |= 0xA5A5A5A5A5A5A5A5 << 193
        self.assertEqual(bits.to_int(block), expected)
        self.assertEqual(words.decode_block(block), block_words)

    def test_first_control_takes_sixty_bits(self):
        sof = words.control(TYPE_SOF, 0xABCDEF01234567)
        block = words.encode_block([words.data(7), sof, words.FILL, words.control(TYPE_OS, 5)])
        self.assertEqual(bits.to_int(block[69:73]), 0x2)
        self.assertEqual(bits.to_int(block[73:129]), 0xABCDEF01234567)
        self.assertEqual(bits.to_int(block[129:137]), 0x1E)
        self.assertEqual(bits.to_int(block[193:201]), 0x4B)

    def test_unknown_codes_become_error(self):
        block = list(words.encode_block([words.FILL, words.FILL, words.data(1), words.data(2)]))
        block[5:9] = "0111"
        decoded = words.decode_block("".join(block))
        self.assertEqual(words.type_of(decoded[0]), TYPE_ERROR)
        self.assertEqual(words.type_of(decoded[1]), 0x1E)

        block[69:77] = "11111111"
        decoded = words.decode_block("".join(block))
        self.assertEqual(words.type_of(decoded[1]), TYPE_ERROR)

    def test_empty_mask_is_error(self):
        self.assertEqual(words.decode_block("0" * 257), [words.ERROR] * 4)

    def test_header_flip_is_seen(self):
        block = words.encode_block([words.data(1), words.data(2), words.data(3), words.data(4)])
        damaged = "0" + block[1:]
        self.assertNotEqual(words.decode_block(damaged), words.decode_block(block))


class RoundTrip(unittest.TestCase):

    def test_every_mask(self):
        rng = random.Random(7)
        types = [0x1E, TYPE_SOF, TYPE_EOF, TYPE_OS, TYPE_ERROR]
        for mask in range(16):
            for _ in range(20):
                block_words = []
                for i in range(4):
                    if mask >> i & 1:
                        block_words.append(words.control(rng.choice(types), rng.getrandbits(56)))
                    else:
                        block_words.append(words.data(rng.getrandbits(64)))
                self.assertEqual(words.decode_block(words.encode_block(block_words)), block_words)

    def test_traffic_stream(self):
        rng = random.Random(11)
        stream, blocks = traffic.client_blocks(rng, 500)
        self.assertEqual(len(stream), 2000)
        self.assertEqual(words.decode_stream(blocks), stream)
        self.assertTrue(any(words.is_sof(w) for w in stream))
        self.assertTrue(any(words.type_of(w) == TYPE_OS for w in stream))

    def test_traffic_frames_are_well_formed(self):
        rng = random.Random(12)
        stream = traffic.client_words(rng, 4000)
        in_frame = False
        for word in stream:
            if words.is_sof(word):
                self.assertFalse(in_frame)
                in_frame = True
            elif words.is_eof(word):
                self.assertTrue(in_frame)
                in_frame = False
            elif words.is_fill(word) or words.type_of(word) == TYPE_OS:
                self.assertFalse(in_frame)
            else:
                self.assertTrue(in_frame)


if __name__ == "__main__":
    unittest.main()
