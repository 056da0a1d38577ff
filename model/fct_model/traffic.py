# ============================================================================
# traffic.py : client word stream generator
# ============================================================================

from . import words
from .constants import TYPE_EOF, TYPE_OS, TYPE_SOF


def client_words(rng, count, frame_words=(6, 40), gap_words=(4, 24), os_share=0.1, start_in_gap=True):
    """Return exactly count client words: frames (SOF, data, EOF) separated by
    FILL words with an occasional other ordered set between frames.

    frame_words is the range of data words per frame, gap_words the range of
    words between frames. A frame cut by the end of the stream stays open.
    """
    stream = []
    in_gap = start_in_gap
    while len(stream) < count:
        if in_gap:
            for _ in range(rng.randint(*gap_words)):
                if rng.random() < os_share:
                    stream.append(words.control(TYPE_OS, rng.getrandbits(56)))
                else:
                    stream.append(words.FILL)
        else:
            stream.append(words.control(TYPE_SOF, rng.getrandbits(56)))
            for _ in range(rng.randint(*frame_words)):
                stream.append(words.data(rng.getrandbits(64)))
            stream.append(words.control(TYPE_EOF, rng.getrandbits(56)))
        in_gap = not in_gap
    return stream[:count]


def client_blocks(rng, block_count, **options):
    """Client words for block_count blocks and their 257b encoding."""
    stream = client_words(rng, 4 * block_count, **options)
    return stream, words.encode_stream(stream)
