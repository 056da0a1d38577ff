# ============================================================================
# bits.py : bit string conversions, earliest bit first
# ============================================================================

# A bit stream is a str of '0' and '1' with the earliest bit at index 0.


def from_int(value, width):
    return format(value, "0%db" % width)[::-1] if width else ""


def to_int(bits):
    return int(bits[::-1], 2) if bits else 0


def from_symbols(symbols, width=10):
    return "".join(from_int(symbol, width) for symbol in symbols)


def to_symbols(bits, width=10):
    return [to_int(bits[i:i + width]) for i in range(0, len(bits) - width + 1, width)]


def to_words(bits, width):
    return [to_int(bits[i:i + width]) for i in range(0, len(bits) - width + 1, width)]


def from_words(words, width):
    return "".join(from_int(word, width) for word in words)


def random_bits(rng, count):
    return from_int(rng.getrandbits(count), count) if count else ""


def distance(first, second):
    return sum(a != b for a, b in zip(first, second))
