#!/usr/bin/env python3
# ============================================================================
# gen_cases.py : test case files for the testbench
# ============================================================================

import argparse
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from fct_model import bits, fec_rx, fec_tx, framer, rs, traffic, words      # noqa: E402
from fct_model.constants import LANE_MARKER, MARKER_BITS, TYPE_EOF, TYPE_OS, TYPE_SOF   # noqa: E402
from fct_model.fec_tx import MARKER_GROUP_SYMBOLS, MARKER_PATTERN_SYMBOLS   # noqa: E402

COMMAND = "// python3 model/gen_cases.py"
REPOSITORY = Path(__file__).resolve().parents[1]


# ============================================================================
# RS decode cases
# ============================================================================

RS_FORMAT = """\
// RS(528,514) decode cases: marker and normal codewords with 0, 1, 7 and 8
// symbol errors, some inside the marker group and its 64-bit markers.
// Lines starting with // are comments. The first section holds one received
// codeword per line: 528 symbols c_0..c_527 in transmission order, three hex
// digits each, separated by single spaces. After the line "// expected" each
// line gives the decoder's result for the codeword of the same rank:
//   index marker uncorrectable errors sent m0 m1 m2 m3 {position magnitude}
// marker        1 for a marker codeword (marker group in c_0..c_127)
// uncorrectable 1 when the decoder must flag the codeword
// errors        symbols corrected (0 when uncorrectable)
// sent          symbols in error as sent
// m0..m3        bits in error in the 64-bit marker of lanes 0..3
// then `errors` pairs: transmission index j (decimal), magnitude (hex).
"""


def marker_bit_errors(codeword):
    streams = fec_tx.lane_streams([codeword])
    return [bits.distance(streams[lane][:MARKER_BITS], bits.from_int(LANE_MARKER[lane], MARKER_BITS))
            for lane in range(4)]


def rs_cases():
    rng = random.Random(528)
    stream, blocks = traffic.client_blocks(rng, 20 * 24)
    padding = [p for p in MARKER_GROUP_SYMBOLS if p not in MARKER_PATTERN_SYMBOLS]
    pattern = list(MARKER_PATTERN_SYMBOLS)
    message = list(range(128, 514))

    plans = [
        (True,  []),
        (True,  rng.sample(pattern, 7)),
        (True,  rng.sample(pattern, 3) + rng.sample(padding, 2) + rng.sample(message, 2)),
        (True,  [0, 1, 2, 3, 127, 513, 527]),
        (True,  rng.sample(padding, 7)),
        (True,  rng.sample(pattern, 8)),
        (True,  rng.sample(pattern, 4) + rng.sample(range(128, 528), 4)),
        (True,  rng.sample(range(528), 8)),
        (True,  [5]),
        (False, []),
        (False, [300]),
        (False, rng.sample(range(528), 7)),
        (False, list(range(7))),
        (False, list(range(521, 528))),
        (False, [3 + 4 * i for i in range(7)]),
        (False, rng.sample(range(514, 528), 7)),
        (False, rng.sample(range(528), 7)),
        (False, rng.sample(range(528), 8)),
        (False, list(range(8))),
        (False, rng.sample(range(528), 8)),
        (True,  rng.sample(range(528), 7)),
        (False, [0, 527, 100, 200, 300, 400, 500]),
    ]
    # all-ones magnitudes on the first and last symbols of the last case
    forced = {len(plans) - 1: {0: 0x3FF, 527: 0x3FF}}

    group = fec_tx.marker_group_bits()
    codewords = []
    next_block = 0
    for index, (marker, positions) in enumerate(plans):
        count = fec_tx.data_blocks_in(marker)
        message_bits = (group if marker else "") + "".join(blocks[next_block:next_block + count])
        next_block += count
        codeword = fec_tx.TxCodeword(index, marker, 0, count, rs.encode(bits.to_symbols(message_bits)))
        codeword.add_symbol_errors(positions, rng)
        codeword.errors.update(forced.get(index, {}))
        codewords.append(codeword)
    return codewords


def write_rs_cases(out):
    lines = [COMMAND, RS_FORMAT.rstrip("\n")]
    results = []
    for codeword in rs_cases():
        received = codeword.line_symbols()
        lines.append(" ".join("%03x" % s for s in received))
        corrected, errors, uncorrectable = rs.decode(received)
        if not uncorrectable and corrected != codeword.symbols:
            raise RuntimeError("codeword %d decodes to another codeword" % codeword.index)
        if uncorrectable != (codeword.error_count() > 7):
            raise RuntimeError("codeword %d: unexpected decoder result" % codeword.index)
        fields = [codeword.index, int(codeword.marker), int(uncorrectable), len(errors), codeword.error_count()]
        fields += marker_bit_errors(codeword) if codeword.marker else [0, 0, 0, 0]
        pairs = " ".join("%d %03x" % (position, magnitude) for position, magnitude in errors)
        results.append(" ".join(str(f) for f in fields) + (" " + pairs if pairs else ""))
    lines.append("// expected")
    lines.extend(results)
    (out / "rs_marker_errors.hex").write_text("\n".join(lines) + "\n")


def read_rs_cases(path):
    """(received symbols, expected result fields) per codeword of a case file."""
    codewords = []
    results = []
    section = codewords
    for line in Path(path).read_text().splitlines():
        if line == "// expected":
            section = results
        elif not line.startswith("//"):
            section.append(line.split())
    received = [[int(s, 16) for s in fields] for fields in codewords]
    expected = []
    for fields in results:
        head = [int(f) for f in fields[:9]]
        pairs = [(int(fields[i]), int(fields[i + 1], 16)) for i in range(9, len(fields), 2)]
        expected.append(head + [pairs])
    return list(zip(received, expected))


# ============================================================================
# 257b block cases
# ============================================================================

BLOCK_FORMAT = """\
// 257b block coding cases. Lines starting with // are comments. Each line:
//   direction block mask word0 word1 word2 word3
// direction  E: encoding the words gives the block and decoding the block
//            gives the words; D: decoding only (codes the encoder never makes)
// block      the 257 bits as 65 hex digits, bit 0 (the header) least significant
// mask       one hex digit, bit i set when word i is a control word
// word0..3   64-bit word values, 16 hex digits; a control word holds its type
//            byte in bits 7:0 and its content in bits 63:8
"""


def block_line(direction, block, block_words):
    mask = sum(1 << i for i, (is_control, _) in enumerate(block_words) if is_control)
    values = " ".join("%016x" % value for _, value in block_words)
    return "%s %065x %x %s" % (direction, bits.to_int(block), mask, values)


def write_block_cases(out):
    rng = random.Random(257)
    types = [0x1E, TYPE_SOF, TYPE_EOF, TYPE_OS, 0x55]
    lines = [COMMAND, BLOCK_FORMAT.rstrip("\n")]
    for mask in range(16):
        for _ in range(4):
            block_words = []
            for i in range(4):
                if mask >> i & 1:
                    block_words.append(words.control(rng.choice(types), rng.getrandbits(56)))
                else:
                    block_words.append(words.data(rng.getrandbits(64)))
            lines.append(block_line("E", words.encode_block(block_words), block_words))

    # decode only: unknown 4-bit code, unknown type byte, empty mask
    base = words.encode_block([words.FILL, words.control(TYPE_EOF, 3), words.data(1), words.data(2)])
    odd_code = base[:5] + bits.from_int(0x9, 4) + base[9:]
    odd_type = base[:65] + bits.from_int(0xA7, 8) + base[73:]
    empty = "0" + "0000" + bits.random_bits(rng, 252)
    for block in (odd_code, odd_type, empty):
        lines.append(block_line("D", block, words.decode_block(block)))
    (out / "blocks_257b.hex").write_text("\n".join(lines) + "\n")


# ============================================================================
# Slot calendar cases
# ============================================================================

CALENDAR_FORMAT = """\
// Slot calendar cases for the register file's check. Lines starting with //
// are comments. Each line:
//   legal cal0 cal1 ... cal12
// legal    1 when an apply of this calendar is accepted, 0 when refused
// cal0..12 the values of CAL_0..CAL_12, 8 hex digits each
"""


def write_calendar_cases(out):
    rng = random.Random(100)
    calendars = [framer.interleaved_calendar(21), framer.interleaved_calendar(25),
                 framer.contiguous_calendar(21), [None] * 100]
    single = [None] * 100
    single[96] = 3
    single[99] = 3
    calendars.append(single)
    edge = framer.interleaved_calendar(21)
    edge[3], edge[4] = 1, 1
    calendars.append(edge)
    for legal in (True, False) * 4:
        calendar = []
        for _ in range(25):
            group = [None, 0, 1, 2, 3]
            rng.shuffle(group)
            calendar.extend(group[:4])
        if not legal:
            group = rng.randrange(25)
            first, second = rng.sample(range(4), 2)
            calendar[4 * group + second] = calendar[4 * group + first] = rng.randrange(4)
        calendars.append(calendar)
    lines = [COMMAND, CALENDAR_FORMAT.rstrip("\n")]
    for calendar in calendars:
        values = framer.calendar_to_registers(calendar)
        lines.append("%d %s" % (framer.calendar_legal(calendar), " ".join("%08x" % v for v in values)))
    (out / "calendars.hex").write_text("\n".join(lines) + "\n")


# ============================================================================
# Lane stimulus case
# ============================================================================

LANE_FORMAT = """\
// Port lane stimulus with 290 ns of skew on lane 3 (line-rate valid patterns,
// lane 3 in bursts of 33 valid and 7 idle cycles) and symbol errors in
// normal and marker codewords, with the result the port must deliver.
// Settings: marker spacing 13, lock good 2, lock bad 4, store marks reset.
// Lines starting with // are comments. Sections, each after its title line:
// "// cycles"    one line per core clock cycle: lane_valid (1 hex digit,
//                bit k for lane k) and lane_data (32 hex digits, lane k at
//                bits 32k+31:32k, bit 0 of a lane word earliest on the line)
// "// codewords" one line per codeword after alignment, in order:
//                number marker uncorrectable errors
// "// blocks"    the 257b blocks delivered after the marker groups are
//                dropped, in order, 65 hex digits each (bit 0 least significant)
// "// counters"  cw_corrected cw_uncorrectable symbols_corrected
"""


def write_lane_case(out):
    rng = random.Random(2900)
    spacing = 13
    phase = 11
    count = 42
    stream, blocks = traffic.client_blocks(rng, fec_tx.blocks_for_codewords(count, spacing, phase))
    codewords = fec_tx.build_codewords(blocks, spacing, phase)
    padding = [p for p in MARKER_GROUP_SYMBOLS if p not in MARKER_PATTERN_SYMBOLS]

    # markers at codewords 2, 15, 28, 41: the lanes pair on a marker after lock
    codewords[15].add_symbol_errors(rng.sample(padding, 4) + [200, 400, 527], rng)
    codewords[28].add_symbol_errors(rng.sample(list(MARKER_PATTERN_SYMBOLS), 3) + [130, 300, 513, 520], rng)
    codewords[41].add_symbol_errors(rng.sample(padding, 3) + rng.sample(range(128, 528), 5), rng)
    for index, errors in ((16, 7), (19, 8), (22, 1), (26, 7), (33, 8), (37, 3)):
        codewords[index].add_symbol_errors(rng.sample(range(528), errors), rng)

    delays = (24, 24, 24, 24 + fec_tx.skew_bits(290))
    stimulus = fec_tx.serialize(fec_tx.lane_streams(codewords), rng, delay_bits=delays,
                                patterns=("line", "line", "line", "burst"), phases=(0, 13, 27, 25))
    result = fec_rx.receive(stimulus, spacing)
    if len(result.deskew.segments) != 1 or result.deskew.faults:
        raise RuntimeError("lane case does not align once")

    lines = [COMMAND, LANE_FORMAT.rstrip("\n"), "// cycles"]
    for valid, data in zip(stimulus.lane_valid, stimulus.lane_data):
        lines.append("%x %032x" % (valid, data))
    lines.append("// codewords")
    for codeword in result.codewords:
        errors = 0 if codeword.uncorrectable else len(codeword.errors)
        lines.append("%d %d %d %d" % (codeword.number, codeword.marker, codeword.uncorrectable, errors))
    lines.append("// blocks")
    for block in result.blocks:
        lines.append("%065x" % bits.to_int(block.bits))
    counters = result.counters()
    lines.append("// counters")
    lines.append("%d %d %d" % (counters["cw_corrected"], counters["cw_uncorrectable"], counters["symbols_corrected"]))
    (out / "lanes_skew_errors.hex").write_text("\n".join(lines) + "\n")


# ============================================================================
# Main
# ============================================================================

WRITERS = (write_rs_cases, write_block_cases, write_calendar_cases, write_lane_case)


def main():
    parser = argparse.ArgumentParser(description="Write the test case files.")
    parser.add_argument("--out", type=Path, default=REPOSITORY / "tests" / "cases")
    parser.add_argument("--check", action="store_true", help="fail when a committed file differs")
    options = parser.parse_args()

    if options.check:
        import tempfile
        with tempfile.TemporaryDirectory() as scratch:
            for writer in WRITERS:
                writer(Path(scratch))
            stale = [p.name for p in sorted(Path(scratch).iterdir())
                     if not (options.out / p.name).exists() or (options.out / p.name).read_text() != p.read_text()]
        if stale:
            print("stale case files: " + " ".join(stale))
            return 1
        return 0

    options.out.mkdir(parents=True, exist_ok=True)
    for writer in WRITERS:
        writer(options.out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
