# ============================================================================
# test_cases.py : committed case files match the model
# ============================================================================

import subprocess
import sys
import unittest
from pathlib import Path

MODEL = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(MODEL))

import gen_cases                                            # noqa: E402
from fct_model import bits, fec_rx, fec_tx, framer, rs, words   # noqa: E402

CASES = MODEL.parent / "tests" / "cases"


def decode_fields(received):
    corrected, errors, uncorrectable = rs.decode(received)
    return int(uncorrectable), (0 if uncorrectable else len(errors)), sorted(errors)


class CaseFiles(unittest.TestCase):

    def test_files_are_current(self):
        check = subprocess.run([sys.executable, str(MODEL / "gen_cases.py"), "--check"],
                               capture_output=True, text=True)
        self.assertEqual(check.returncode, 0, check.stdout)

    def test_rs_cases(self):
        cases = gen_cases.read_rs_cases(CASES / "rs_marker_errors.hex")
        self.assertGreaterEqual(len(cases), 20)
        kinds = set()
        for received, expected in cases:
            index, marker, uncorrectable, errors, sent = expected[:5]
            self.assertEqual(len(received), 528)
            self.assertEqual(decode_fields(received), (uncorrectable, errors, sorted(expected[9])))
            kinds.add((marker, sent, uncorrectable))
        self.assertTrue({(1, 7, 0), (1, 8, 1), (0, 7, 0), (0, 8, 1)} <= kinds)

        # a changed symbol must change the outcome
        received, expected = cases[1]
        damaged = list(received)
        damaged[200] ^= 0x155
        self.assertNotEqual(decode_fields(damaged), (expected[2], expected[3], sorted(expected[9])))

    def test_block_cases(self):
        for line in (CASES / "blocks_257b.hex").read_text().splitlines():
            if line.startswith("//"):
                continue
            direction, block, mask, *values = line.split()
            block_bits = bits.from_int(int(block, 16), 257)
            block_words = [(bool(int(mask, 16) >> i & 1), int(v, 16)) for i, v in enumerate(values)]
            self.assertEqual(words.decode_block(block_bits), block_words)
            if direction == "E":
                self.assertEqual(words.encode_block(block_words), block_bits)

    def test_calendar_cases(self):
        seen = set()
        for line in (CASES / "calendars.hex").read_text().splitlines():
            if line.startswith("//"):
                continue
            legal, *values = line.split()
            calendar = framer.calendar_from_registers([int(v, 16) for v in values])
            self.assertEqual(framer.calendar_legal(calendar), legal == "1")
            seen.add(legal)
        self.assertEqual(seen, {"0", "1"})

    def test_lane_case(self):
        sections = {}
        name = None
        for line in (CASES / "lanes_skew_errors.hex").read_text().splitlines():
            if line in ("// cycles", "// codewords", "// blocks", "// counters"):
                name = line[3:]
                sections[name] = []
            elif name and not line.startswith("//"):
                sections[name].append(line.split())
        lane_valid = [int(v, 16) for v, _ in sections["cycles"]]
        lane_data = [int(d, 16) for _, d in sections["cycles"]]
        arrivals = [[(cycle, (lane_data[cycle] >> (32 * lane)) & 0xFFFFFFFF)
                     for cycle in range(len(lane_valid)) if lane_valid[cycle] >> lane & 1] for lane in range(4)]
        stimulus = fec_tx.PortStimulus(lane_data, lane_valid, arrivals, (0, 0, 0, 0))
        result = fec_rx.receive(stimulus, 13)

        summary = [[c.number, int(c.marker), int(c.uncorrectable), 0 if c.uncorrectable else len(c.errors)]
                   for c in result.codewords]
        self.assertEqual(summary, [[int(f) for f in fields] for fields in sections["codewords"]])
        self.assertEqual([bits.to_int(b.bits) for b in result.blocks], [int(f[0], 16) for f in sections["blocks"]])
        counters = result.counters()
        self.assertEqual([counters["cw_corrected"], counters["cw_uncorrectable"], counters["symbols_corrected"]],
                         [int(f) for f in sections["counters"][0]])
        self.assertTrue(any(row[1] == 1 and row[3] == 7 for row in summary))
        self.assertTrue(any(row[2] == 1 for row in summary))


if __name__ == "__main__":
    unittest.main()
