"""Noise-only and weak-signal statistics against the default thresholds."""

import pathlib
import re
import unittest

import numpy as np

import engine
import lane_model as lm
import threshold_study as study

INTERFACE = pathlib.Path(__file__).resolve().parent.parent / "doc" / "interface.rst"


class NoiseOnly(unittest.TestCase):
    @classmethod
    def setUpClass(cls):
        cls.statistic, cls.peak_lag = study.run_hypotheses(np.random.default_rng(31), 40, 16)

    def test_distribution_matches_study(self):
        self.assertEqual(len(self.statistic), 640)
        self.assertTrue(43 < np.median(self.statistic) < 50)
        self.assertLess(np.quantile(self.statistic, 0.99), 0x44)

    def test_false_pilots_at_default(self):
        self.assertLessEqual(int((self.statistic >= engine.Registers().thr_pilot).sum()), 1)

    def test_no_lag_zero_bias(self):
        # uniform lags give 1.25 peaks at lag 0 in 640
        self.assertLessEqual(int((self.peak_lag == 0).sum()), 5)

    def test_rejected_arithmetic_peaks_at_lag_zero(self):
        _, peak_lag = study.run_hypotheses(np.random.default_rng(32), 10, 8, rounding=lm.rhu, fixed_halving=True)
        self.assertGreater((peak_lag == 0).mean(), 0.3)


class WeakSignal(unittest.TestCase):
    def test_weak_code_found_at_its_lag(self):
        statistic, peak_lag, true_lag = study.matched_hypotheses(np.random.default_rng(33), 30, 0.35)
        self.assertGreaterEqual((statistic >= engine.Registers().thr_pilot).mean(), 0.9)
        self.assertGreaterEqual((np.abs(peak_lag - true_lag) <= 1).mean(), 0.9)
        self.assertEqual(int((peak_lag == 0).sum()), 0)

    def test_other_codes_in_weak_blocks_unbiased(self):
        _, peak_lag = study.run_hypotheses(np.random.default_rng(34), 20, 8, amplitude=0.35)
        self.assertLessEqual(int((peak_lag == 0).sum()), 3)


class ResetValue(unittest.TestCase):
    def test_model_default_matches_register_map(self):
        text = INTERFACE.read_text()
        row = re.search(r"- THRESHOLD\s*\n\s*- RW\s*\n\s*- (0x[0-9A-Fa-f_]+)", text)
        self.assertIsNotNone(row)
        value = int(row.group(1).replace("_", ""), 16)
        registers = engine.Registers()
        self.assertEqual(value, registers.thr_data << 8 | registers.thr_pilot)


if __name__ == "__main__":
    unittest.main()
