"""Decisions, hypothesis order and the result word."""

import unittest

import sequencer as sq
from sequencer import Hypothesis, LaneResult


def result(entries, total=512 * 1000, exponent=12):
    return LaneResult(exponent, total, tuple(entries + [(0, 0)] * (4 - len(entries))))


class Decisions(unittest.TestCase):
    def test_threshold_is_sixteenths_of_mean(self):
        # mean 1000, threshold 0x40 = 4.0 x mean
        self.assertTrue(sq.pilot_detected(result([(4000, 9)]), 0x40))
        self.assertFalse(sq.pilot_detected(result([(3999, 9)]), 0x40))

    def test_confirm_takes_first_entry_within_one_lag(self):
        pilot = result([(9000, 100)])
        data = result([(9000, 300), (5000, 101), (6000, 99)])
        self.assertEqual(sq.confirm(pilot, data, 0x40), (5000, 101))
        data = result([(9000, 300), (3000, 101), (4500, 99)])
        self.assertEqual(sq.confirm(pilot, data, 0x40), (4500, 99))
        self.assertIsNone(sq.confirm(pilot, result([(9000, 102)]), 0x40))

    def test_lag_window_does_not_wrap(self):
        self.assertIsNone(sq.confirm(result([(9000, 0)]), result([(9000, 511)]), 0x40))

    def test_bins_wrap_in_six_bits(self):
        self.assertEqual(sq.bin_list(0x3E, 3), [-2, -1, 0, 1])
        self.assertEqual(sq.bin_list(30, 3), [30, 31, -32, -31])


class ResultWord(unittest.TestCase):
    def test_packing(self):
        pilot = result([(0xABCD, 0x1F3)], exponent=0x15)
        data = result([(0x1234, 0x1F4)], exponent=0x0A)
        word = sq.result_word(0x13, 0xB, -3, pilot, (0x1234, 0x1F4), data)
        expected = (0x3 << 60 | 0xB << 56 | 0x3D << 50 | 0x1F3 << 41 | 0x1F4 << 32
                    | (0x15 << 11 | 0xABCD >> 5) << 16 | (0x0A << 11 | 0x1234 >> 5))
        self.assertEqual(word, expected)
        fields = sq.unpack_result(word)
        self.assertEqual((fields["sat"], fields["bin"], fields["pilot_lag"], fields["data_exp"]), (11, -3, 0x1F3, 10))


class Order(unittest.TestCase):
    def test_data_goes_before_further_pilots(self):
        strong = result([(9000, 50)])
        weak = result([(1000, 50)])

        def run(h):
            return strong if h.sat == 1 else weak

        issued, words, _ = sq.search(2, 0b110, 0, 1, 0x40, 0x40, run, lanes=2)
        self.assertEqual(issued[:2], [Hypothesis(1, 0, 0), Hypothesis(1, 0, 1)])
        self.assertEqual(issued[2:4], [Hypothesis(1, 1, 0), Hypothesis(1, 1, 1)])
        self.assertEqual(issued[4:], [Hypothesis(2, 0, 0), Hypothesis(2, 0, 1)])
        self.assertEqual([sq.unpack_result(w)["bin"] for w in words], [0, 1])

    def test_pilots_in_flight_limit(self):
        strong = result([(9000, 50)])
        # with every pilot detected, the queue would overflow without the limit
        for lanes in (1, 2, 3, 4):
            issued, words, cycles = sq.search(0, 0xFFFF, 0, 0, 0x40, 0x40, lambda h: strong, lanes=lanes)
            self.assertEqual(len(issued), 32)
            self.assertEqual(len(words), 16)
        self.assertEqual(issued[:4], [Hypothesis(s, 0, 0) for s in range(4)])
        self.assertEqual(issued[4:8], [Hypothesis(s, 1, 0) for s in range(4)])
        self.assertEqual(cycles, 8 * sq.HYPOTHESIS_CYCLES)


if __name__ == "__main__":
    unittest.main()


class ZeroBlock(unittest.TestCase):
    def test_block_of_zeros_never_detects(self):
        # review DR17: sum 0 and magnitude 0 must not pass 0 >= threshold x 0
        import lane_model
        spectrum = lane_model.spectrum_transform([0] * 1024, [0] * 1024)
        chips = [(k * 7) & 1 for k in range(256)]
        lane = lane_model.correlate(*spectrum, chips, 0)
        zero = LaneResult(lane[0], lane[1], tuple(lane[2]))
        self.assertEqual(zero.total, 0)
        self.assertFalse(sq.pilot_detected(zero, 0x44))
        self.assertIsNone(sq.confirm(zero, zero, 0x40))
