# ============================================================================
# words.py : client words and 257b block coding
# ============================================================================

from . import bits
from .constants import (BLOCK_BITS, CODE_OF_TYPE, TYPE_OF_CODE, TYPE_ERROR,
                        TYPE_FILL, TYPE_SOF, TYPE_EOF, TYPE_OS)

# A client word is a tuple (is_control, value) with a 64-bit value. A control
# word holds its type byte in bits 7:0 and its content in bits 63:8.

CONTENT_MASK = (1 << 56) - 1


# ============================================================================
# Words
# ============================================================================

def data(value):
    return (False, value & ((1 << 64) - 1))


def control(type_byte, content=0):
    return (True, ((content & CONTENT_MASK) << 8) | type_byte)


FILL  = control(TYPE_FILL)
ERROR = control(TYPE_ERROR)


def type_of(word):
    return word[1] & 0xFF if word[0] else None


def content_of(word):
    return word[1] >> 8


def is_fill(word):
    return word[0] and (word[1] & 0xFF) == TYPE_FILL


def is_sof(word):
    return word[0] and (word[1] & 0xFF) == TYPE_SOF


def is_eof(word):
    return word[0] and (word[1] & 0xFF) == TYPE_EOF


def describe(word):
    names = {TYPE_FILL: "FILL", TYPE_SOF: "SOF", TYPE_EOF: "EOF", TYPE_OS: "OS", TYPE_ERROR: "ERROR"}
    if not word[0]:
        return "D:%016x" % word[1]
    return "%s:%014x" % (names.get(word[1] & 0xFF, "C%02x" % (word[1] & 0xFF)), word[1] >> 8)


# ============================================================================
# 257b blocks
# ============================================================================

def encode_block(block_words):
    """Four client words to a 257-bit string (bit 0 is the header)."""
    if len(block_words) != 4:
        raise ValueError("a block holds four words")
    if not any(is_control for is_control, _ in block_words):
        return "1" + "".join(bits.from_int(value, 64) for _, value in block_words)

    mask = "".join("1" if is_control else "0" for is_control, _ in block_words)
    fields = []
    first = True
    for is_control, value in block_words:
        if is_control and first:
            type_byte = value & 0xFF
            if type_byte not in CODE_OF_TYPE:
                raise ValueError("type 0x%02x has no 4-bit code" % type_byte)
            fields.append(bits.from_int(CODE_OF_TYPE[type_byte], 4))
            fields.append(bits.from_int(value >> 8, 56))
            first = False
        else:
            fields.append(bits.from_int(value, 64))
    return "0" + mask + "".join(fields)


def decode_block(block_bits):
    """A 257-bit string to four client words."""
    if len(block_bits) != BLOCK_BITS:
        raise ValueError("a block has 257 bits")
    if block_bits[0] == "1":
        return [data(bits.to_int(block_bits[1 + 64 * i:65 + 64 * i])) for i in range(4)]

    mask = block_bits[1:5]
    if mask == "0000":
        return [ERROR] * 4

    block_words = []
    position = 5
    first = True
    for i in range(4):
        if mask[i] == "0":
            block_words.append(data(bits.to_int(block_bits[position:position + 64])))
            position += 64
        elif first:
            code = bits.to_int(block_bits[position:position + 4])
            content = bits.to_int(block_bits[position + 4:position + 60])
            block_words.append(control(TYPE_OF_CODE.get(code, TYPE_ERROR), content))
            position += 60
            first = False
        else:
            value = bits.to_int(block_bits[position:position + 64])
            type_byte = value & 0xFF
            if type_byte not in CODE_OF_TYPE:
                type_byte = TYPE_ERROR
            block_words.append(control(type_byte, value >> 8))
            position += 64
    return block_words


def encode_stream(stream_words):
    """Words (a multiple of four) to a list of 257-bit block strings."""
    if len(stream_words) % 4:
        raise ValueError("word count must be a multiple of four")
    return [encode_block(stream_words[i:i + 4]) for i in range(0, len(stream_words), 4)]


def decode_stream(blocks):
    stream_words = []
    for block in blocks:
        stream_words.extend(decode_block(block))
    return stream_words
