"""Code segments, counter blocks, keystream words and chunk layout."""

from functools import lru_cache

import aes

PERIOD = 5115
BLOCK_CHIPS = 128
BLOCKS = 40
SEGMENT_CHIPS = 256
MS_MASK = (1 << 30) - 1
TICKS = 20


def split_tag(tag):
    return (tag >> 18) & MS_MASK, (tag >> 5) & 0x1FFF, tag & 0x1F


def make_tag(ms, chip, tick):
    return ((ms & MS_MASK) << 18) | (chip << 5) | tick


def add_ticks(tag, ticks):
    ms, chip, tick = split_tag(tag)
    total = (chip * TICKS + tick) + ticks
    ms_step, within = divmod(total, PERIOD * TICKS)
    return make_tag(ms + ms_step, within // TICKS, within % TICKS)


def counter_block(sat, code, ms, block):
    return (sat << 120) | (code << 112) | ((ms & MS_MASK) << 80) | (block << 64)


@lru_cache(maxsize=1 << 16)
def keystream_block(key, sat, code, ms, block):
    return aes.encrypt(key, counter_block(sat, code, ms & MS_MASK, block))


def code_chip(key, sat, code, ms, chip):
    """Chip bit (0 for +1, 1 for -1) of a chip within the 5,115-chip period."""
    value = keystream_block(key, sat, code, ms, chip // BLOCK_CHIPS)
    return (value >> (127 - chip % BLOCK_CHIPS)) & 1


def segment_start(tag, delay_ms, delay_chip):
    """(ms, block) of the segment that a block with this tag searches."""
    ms, chip, tick = split_tag(tag)
    c = chip - delay_chip
    m = (ms - delay_ms) & MS_MASK
    if c < 0:
        c += PERIOD
        m = (m - 1) & MS_MASK
    if tick != 0:
        c += 1
        if c == PERIOD:
            c = 0
            m = (m + 1) & MS_MASK
    b = -(-c // BLOCK_CHIPS)
    if b == BLOCKS:
        b = 0
        m = (m + 1) & MS_MASK
    return m, b


def job_blocks(ms, block):
    """The three (ms, block) counter blocks of one code; 40 and 41 roll into the next ms."""
    out = []
    for j in range(3):
        index = block + j
        if index >= BLOCKS:
            out.append(((ms + 1) & MS_MASK, index - BLOCKS))
        else:
            out.append((ms, index))
    return out


def keystream_words(key, sat, ms, block):
    """Keystream macro writes of one cipher job: {address: word}, 24 entries."""
    words = {}
    for code in (0, 1):
        for j, (m, b) in enumerate(job_blocks(ms, block)):
            value = keystream_block(key, sat, code, m, b)
            for w in range(4):
                address = 4 * (6 * (sat % 8) + 3 * code + j) + w
                words[address] = (value >> (96 - 32 * w)) & 0xFFFFFFFF
    return words


def segment_chips(key, sat, code, ms, block):
    chips = []
    for i in range(SEGMENT_CHIPS):
        q = BLOCK_CHIPS * block + i
        if q < PERIOD:
            chips.append(code_chip(key, sat, code, ms, q))
        else:
            chips.append(code_chip(key, sat, code, (ms + 1) & MS_MASK, q - PERIOD))
    return chips


def segment_from_keystream(words, sat, code, block):
    """Segment chips read back from one group's keystream words, as the builder does."""
    chips = []
    for i in range(SEGMENT_CHIPS):
        q = BLOCK_CHIPS * block + i
        if q >= PERIOD:
            q = q - PERIOD + BLOCKS * BLOCK_CHIPS
        j = q // BLOCK_CHIPS - block
        bit = q % BLOCK_CHIPS
        word = words[4 * (6 * (sat % 8) + 3 * code + j) + bit // 32]
        chips.append((word >> (31 - bit % 32)) & 1)
    return chips


def chunk_address(sat, code, word):
    return (sat << 4) | (code << 3) | word


def chunk_words(chips):
    words = [0] * 8
    for c, bit in enumerate(chips):
        words[c >> 5] |= bit << (c & 31)
    return words


def build_chunk(tag, keys, delays, sat_enable):
    """Chunk macro contents {address: word} for one block tag.

    keys[s] is the 128-bit key, delays[s] is (ms, chip); disabled satellites
    leave their words unwritten.
    """
    chunk = {}
    for sat in range(16):
        if not (sat_enable >> sat) & 1:
            continue
        ms, block = segment_start(tag, *delays[sat])
        for code in (0, 1):
            chips = segment_chips(keys[sat], sat, code, ms, block)
            for w, word in enumerate(chunk_words(chips)):
                chunk[chunk_address(sat, code, w)] = word
    return chunk
