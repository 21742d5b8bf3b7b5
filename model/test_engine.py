"""Register decoding, tag arithmetic and the synthetic front end."""

import unittest

import numpy as np

import codes
import engine
import fe_signal


class Registers(unittest.TestCase):
    def test_key_commit_needs_all_four_words(self):
        registers = engine.Registers()
        for n, word in enumerate((0x01234567, 0x89ABCDEF, 0x02468ACE, 0x13579BDF)):
            registers.write(engine.KEY_STAGE + n, word)
        registers.write(engine.KEY_COMMIT, 5)
        self.assertEqual(registers.keys[5], 0x0123456789ABCDEF02468ACE13579BDF)
        registers.write(engine.KEY_STAGE, 1)
        registers.write(engine.KEY_COMMIT, 5)
        self.assertTrue(registers.key_error)
        self.assertEqual(registers.keys[5], 0x0123456789ABCDEF02468ACE13579BDF)

    def test_fields(self):
        registers = engine.registers_from([(engine.CTRL, 0x301), (engine.DOPPLER, 0x0A3E),
                                           (engine.DELAY + 15, 0x007F13FA), (engine.THRESHOLD, 0x3850)])
        self.assertEqual((registers.run, registers.qshift), (1, 3))
        self.assertEqual((registers.doppler_first, registers.doppler_count_m1), (0x3E, 10))
        self.assertEqual(registers.delays[15], (127, 5114))
        self.assertEqual((registers.thr_pilot, registers.thr_data), (0x50, 0x38))


class Tags(unittest.TestCase):
    def test_add_ticks_carries(self):
        tag = codes.make_tag(7, 5114, 19)
        self.assertEqual(codes.split_tag(codes.add_ticks(tag, 1)), (8, 0, 0))
        self.assertEqual(codes.split_tag(codes.add_ticks(tag, -20 * 5115)), (6, 5114, 19))


class FrontEnd(unittest.TestCase):
    def test_code_levels_follow_the_keystream(self):
        key = 0x1F2E3D4C5B6A79880123456789ABCDEF
        levels = fe_signal.code_levels(key, 4, 0, 100, np.array([0.0, 0.5, 127.9, 5114.2, 5115.0, -0.5]))
        expected = [codes.code_chip(key, 4, 0, m, c) for m, c in ((100, 0), (100, 0), (100, 127),
                                                                     (100, 5114), (101, 0), (99, 5114))]
        self.assertEqual(list(levels), [1.0 - 2.0 * bit for bit in expected])

    def test_sample_times(self):
        self.assertAlmostEqual(float(fe_signal.fe_time_ns(0)), 5.0)
        self.assertAlmostEqual(float(fe_signal.fe_time_ticks(4)), (5.0 + 4 * 24.438) / 9.775)

    def test_expected_lag_of_a_known_layout(self):
        # tag at chip 100, no delay: segment at block 1 (chip 128), 28 chips later
        tag = codes.make_tag(50, 100, 0)
        self.assertAlmostEqual(fe_signal.expected_lag(tag, 0.0, 0, 0, 0.0), 28 * 20 * 9.775 / (4 * 24.438))


if __name__ == "__main__":
    unittest.main()
