"""Segment starts, counter blocks, keystream words and chunk layout."""

import pathlib
import random
import unittest

import codes
import gen_unit_cases

CASES = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases" / "cipher"
KEY = 0x0123456789ABCDEF0011223344556677


class SegmentStart(unittest.TestCase):
    def check(self, ms, chip, tick, delay_ms, delay_chip, expected):
        self.assertEqual(codes.segment_start(codes.make_tag(ms, chip, tick), delay_ms, delay_chip), expected)

    def test_plain(self):
        self.check(100, 300, 0, 70, 44, (30, 2))
        self.check(100, 256, 0, 70, 0, (30, 2))
        self.check(100, 257, 0, 70, 0, (30, 3))

    def test_tick_rounds_up(self):
        self.check(100, 256, 1, 70, 0, (30, 3))
        self.check(100, 5114, 5, 0, 0, (101, 0))

    def test_borrow_and_block_40(self):
        self.check(100, 3, 0, 1, 10, (99, 0))
        self.check(100, 10, 0, 1, 10, (99, 0))
        self.check(100, 0, 0, 0, 1, (100, 0))
        self.check(100, 4863, 0, 0, 0, (100, 38))
        self.check(100, 4865, 0, 0, 0, (100, 39))

    def test_ms_wraps(self):
        self.check(0, 0, 0, 0, 200, ((1 << 30) - 1, 39))


class Layout(unittest.TestCase):
    def test_counter_block_fields(self):
        self.assertEqual(codes.counter_block(0xA, 1, (1 << 30) - 1, 0x27),
                         0x0A013FFFFFFF00270000000000000000)

    def test_chip_is_bit_127_minus_j(self):
        value = codes.keystream_block(KEY, 3, 1, 77, 5)
        for j in (0, 1, 64, 127):
            self.assertEqual(codes.code_chip(KEY, 3, 1, 77, 5 * 128 + j), (value >> (127 - j)) & 1)

    def test_job_blocks_roll_over(self):
        self.assertEqual(codes.job_blocks(7, 38), [(7, 38), (7, 39), (8, 0)])
        self.assertEqual(codes.job_blocks(7, 39), [(7, 39), (8, 0), (8, 1)])
        self.assertEqual(codes.job_blocks((1 << 30) - 1, 39), [((1 << 30) - 1, 39), (0, 0), (0, 1)])

    def test_segment_crossing_period_end(self):
        chips = codes.segment_chips(KEY, 2, 0, 50, 39)
        self.assertEqual(chips[122], codes.code_chip(KEY, 2, 0, 50, 5114))
        self.assertEqual(chips[123], codes.code_chip(KEY, 2, 0, 51, 0))
        self.assertEqual(chips[255], codes.code_chip(KEY, 2, 0, 51, 132))

    def test_keystream_words_rebuild_segment(self):
        rng = random.Random(3)
        for _ in range(60):
            sat, ms, block = rng.randrange(16), rng.getrandbits(30), rng.choice([0, 17, 37, 38, 39])
            words = codes.keystream_words(KEY, sat, ms, block)
            self.assertEqual(sorted(words)[0], 24 * (sat % 8))
            for code in (0, 1):
                self.assertEqual(codes.segment_from_keystream(words, sat, code, block),
                                 codes.segment_chips(KEY, sat, code, ms, block))

    def test_chunk_word_bit_order(self):
        chips = [0] * 256
        chips[0] = chips[33] = chips[255] = 1
        self.assertEqual(codes.chunk_words(chips), [1, 2, 0, 0, 0, 0, 0, 1 << 31])
        self.assertEqual(codes.chunk_address(13, 1, 5), 0xDD)


class StoredVectors(unittest.TestCase):
    def test_jobs(self):
        for name, (sat, ms, block) in gen_unit_cases.JOBS.items():
            directory = CASES / name
            key = int((directory / "key.hex").read_text(), 16)
            self.assertEqual([int(v) for v in (directory / "job.txt").read_text().split()], [sat, ms, block])
            words = codes.keystream_words(key, sat, ms, block)
            stored = [line.split() for line in (directory / "keystream.txt").read_text().splitlines()]
            self.assertEqual({int(a, 16): int(w, 16) for a, w in stored}, words)
            self.assertEqual(len(stored), 24)

    def test_chunks(self):
        names = [p.name for p in CASES.iterdir() if p.name.startswith("chunk")]
        self.assertEqual(len(names), 3)
        for name in names:
            directory = CASES / name
            tag = int((directory / "tag.hex").read_text(), 16)
            enable = int((directory / "sat_enable.hex").read_text(), 16)
            keys = [int(v, 16) for v in (directory / "keys.hex").read_text().split()]
            delays = [tuple(map(int, line.split())) for line in (directory / "delays.txt").read_text().splitlines()]
            chunk = codes.build_chunk(tag, keys, delays, enable)
            stored = [line.split() for line in (directory / "chunk.txt").read_text().splitlines()]
            self.assertEqual({int(a, 16): int(w, 16) for a, w in stored}, chunk)
            self.assertEqual(len(stored), 16 * bin(enable).count("1"))


if __name__ == "__main__":
    unittest.main()
