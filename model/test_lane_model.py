"""Lane model against a plain scalar rewrite, a float FFT and the stored vectors."""

import math
import pathlib
import unittest
from decimal import Decimal, getcontext

import numpy as np

import gen_lane_cases
import lane_model as lm

CASES = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases" / "lane"


# scalar rewrite, one butterfly at a time
def s_rhe(x, k):
    q, r = divmod(x, 1 << k)
    half = 1 << (k - 1)
    return q + (1 if r > half or (r == half and q % 2) else 0)


def s_sat(x):
    return max(-32768, min(32767, x))


def s_cmul(a, w):
    return (s_sat(s_rhe(a[0] * w[0] - a[1] * w[1], 15)), s_sat(s_rhe(a[0] * w[1] + a[1] * w[0], 15)))


def s_cmulc(a, w):
    return (s_sat(s_rhe(a[0] * w[0] + a[1] * w[1], 15)), s_sat(s_rhe(a[1] * w[0] - a[0] * w[1], 15)))


def s_sum(a, b, sign, halve):
    out = []
    for x, y in zip(a, b):
        total = x + sign * y
        out.append(s_sat(s_rhe(total, 1) if halve else total))
    return tuple(out)


def s_peak(words):
    return max(max(abs(re), abs(im)) for re, im in words)


def s_dif(x, stage, halve):
    h = 1 << (10 - stage)
    for i in range(1024):
        if i % (2 * h) < h:
            e = (i % h) << (stage - 1)
            a, b = x[i], x[i + h]
            x[i] = s_sum(a, b, 1, halve)
            v = s_sum(a, b, -1, halve)
            x[i + h] = v if e == 0 else s_cmul(v, lm.twiddle(e))


def s_dit(x, stage, halve):
    h = 1 << (stage - 1)
    for i in range(1024):
        if i % (2 * h) < h:
            e = (i % h) << (10 - stage)
            a, b = x[i], x[i + h]
            c = b if e == 0 else s_cmulc(b, lm.twiddle(e))
            x[i] = s_sum(a, c, 1, halve)
            x[i + h] = s_sum(a, c, -1, halve)


def s_spectrum(i_samples, q_samples):
    x = [(1024 * int(a), 1024 * int(b)) for a, b in zip(i_samples, q_samples)]
    halve = False
    exponent = 0
    for stage in range(1, 11):
        s_dif(x, stage, halve)
        exponent += halve
        halve = s_peak(x) >= 16384
    return [x[lm.rev(k)] for k in range(1024)], exponent


def s_correlate(spectrum, spectrum_exp, chips, d):
    x = [((8192 if chips[i >> 1] == 0 else -8192), 0) if i < 512 else (0, 0) for i in range(1024)]
    halve = False
    exponent = spectrum_exp
    for stage in range(1, 11):
        s_dif(x, stage, halve)
        exponent += halve
        halve = s_peak(x) >= 16384
    x = [s_cmulc(spectrum[(lm.rev(p) + d) % 1024], x[p]) for p in range(1024)]
    halve = s_peak(x) >= 16384
    for stage in range(1, 11):
        s_dit(x, stage, halve)
        exponent += halve
        halve = s_peak(x) >= 16384
    mags = []
    for re, im in x[:512]:
        big, small = max(abs(re), abs(im)), min(abs(re), abs(im))
        mags.append(big + (small >> 1))
    order = sorted(range(512), key=lambda j: (-mags[j], j))
    entries = [(mags[j], j) if mags[j] > 0 else (0, 0) for j in order[:4]]
    return exponent, sum(mags), entries


def read_case(directory):
    lines = (directory / "samples.hex").read_text().split()
    i, q = lm.unpack_samples(lines)
    words = [int(w, 16) for w in (directory / "code.hex").read_text().split()]
    d = int((directory / "bin.txt").read_text())
    spectrum = []
    for w in (directory / "spectrum.hex").read_text().split():
        value = int(w, 16)
        re, im = value >> 16, value & 0xFFFF
        spectrum.append((re - 65536 if re >= 32768 else re, im - 65536 if im >= 32768 else im))
    spectrum_exp = int((directory / "spec_exp.txt").read_text())
    result = [list(map(int, line.split())) for line in (directory / "result.txt").read_text().splitlines()]
    return i, q, lm.chunk_words_to_chips(words), d, spectrum, spectrum_exp, result


class Arithmetic(unittest.TestCase):
    def test_rhe(self):
        for x in range(-40, 41):
            for k in (1, 2, 15):
                self.assertEqual(int(lm.rhe(x, k)), s_rhe(x, k))
                exact = x / 2 ** k
                self.assertEqual(int(lm.rhe(x, k)), round(exact))

    def test_twiddle_rounding_not_near_tie(self):
        # a value within 1e-9 of a half would make the rounding depend on float error
        getcontext().prec = 40
        for e in range(512):
            for value in (32767 * math.cos(2 * math.pi * e / 1024), 32767 * math.sin(2 * math.pi * e / 1024)):
                fraction = abs(Decimal(value) % 1)
                self.assertGreater(abs(fraction - Decimal("0.5")), Decimal("1e-6"))
        self.assertEqual(lm.twiddle(0), (32767, 0))
        self.assertEqual(lm.twiddle(256), (0, -32767))

    def test_twiddles_match_the_rom_generator(self):
        import gen_twiddle_rom
        self.assertEqual([lm.twiddle(e) for e in range(512)], [gen_twiddle_rom.twiddle(e) for e in range(512)])

    def test_peak_list_ties(self):
        entries, total = lm.peak_list([5, 7, 7, 5, 9, 7, 0, 9])
        self.assertEqual(entries, [(9, 4), (9, 7), (7, 1), (7, 2)])
        self.assertEqual(total, 49)
        entries, _ = lm.peak_list([0] * 511 + [3])
        self.assertEqual(entries, [(3, 511), (0, 0), (0, 0), (0, 0)])


class Transforms(unittest.TestCase):
    def test_spectrum_close_to_fft(self):
        rng = np.random.default_rng(11)
        i = rng.integers(-7, 8, 1024)
        q = rng.integers(-7, 8, 1024)
        re, im, exponent = lm.spectrum_transform(i, q)
        reference = np.fft.fft(1024 * (i + 1j * q))
        error = np.abs((re + 1j * im) * 2.0 ** exponent - reference).max()
        self.assertLess(error, 0.01 * np.abs(reference).max())

    def test_batch_matches_single(self):
        rng = np.random.default_rng(12)
        i, q, chips, d = gen_lane_cases.case_signal(rng)
        re, im, exponent = lm.spectrum_transform(i, q)
        codes = np.stack([chips, 1 - chips, chips])
        bins = np.array([d, d, 0])
        batch = lm.correlate(re, im, exponent, codes, bins)
        for row in range(3):
            self.assertEqual(batch[row], lm.correlate(re, im, exponent, codes[row], bins[row]))


class StoredVectors(unittest.TestCase):
    def test_cases_against_scalar_rewrite(self):
        names = sorted(p.name for p in CASES.iterdir() if p.is_dir())
        self.assertEqual(names, sorted(gen_lane_cases.CASES))
        for name in names:
            with self.subTest(case=name):
                i, q, chips, d, spectrum, spectrum_exp, result = read_case(CASES / name)
                scalar_spectrum, scalar_exp = s_spectrum(i, q)
                self.assertEqual(spectrum, scalar_spectrum)
                self.assertEqual(spectrum_exp, scalar_exp)
                exponent, total, entries = s_correlate(spectrum, spectrum_exp, chips, d)
                self.assertEqual(result[0], [exponent, total])
                self.assertEqual([tuple(r) for r in result[1:]], entries)

    def test_cases_against_model(self):
        for name in gen_lane_cases.CASES:
            with self.subTest(case=name):
                i, q, chips, d, spectrum, spectrum_exp, result = read_case(CASES / name)
                re, im, exponent = lm.spectrum_transform(i, q)
                self.assertEqual(list(zip(re.tolist(), im.tolist())), spectrum)
                self.assertEqual(int(exponent), spectrum_exp)
                exponent, total, entries = lm.correlate(re, im, exponent, chips, d)
                self.assertEqual(result, [[exponent, total]] + [list(e) for e in entries])

    def test_cases_regenerate_identically(self):
        for name, (build, seed) in gen_lane_cases.CASES.items():
            with self.subTest(case=name):
                i, q, chips, d = build(np.random.default_rng(seed))
                stored = read_case(CASES / name)
                self.assertEqual(list(stored[0]), list(i))
                self.assertEqual(list(stored[1]), list(q))
                self.assertEqual(stored[2], list(chips))
                self.assertEqual(stored[3], d)

    def test_cases_exercise_what_they_claim(self):
        traces = {}
        for name, (build, seed) in gen_lane_cases.CASES.items():
            i, q, chips, d = build(np.random.default_rng(seed))
            spectrum_trace, hypothesis_trace = lm.Trace(), lm.Trace()
            re, im, exponent = lm.spectrum_transform(i, q, spectrum_trace)
            lm.correlate(re, im, exponent, chips, d, hypothesis_trace)
            traces[name] = spectrum_trace, hypothesis_trace
        spectrum, _ = traces["large_spectrum"]
        self.assertGreater(sum(int(s) for s in spectrum.saturations), 100)
        self.assertTrue(all(spectrum.halve[2:]))
        _, hypothesis = traces["large_product"]
        self.assertGreater(int(hypothesis.saturations[18]), 0)
        _, hypothesis = traces["product_saturation"]
        self.assertGreater(int(hypothesis.saturations[9]), 0)
        _, hypothesis = traces["stage11_halving"]
        self.assertTrue(hypothesis.halve[10])

    def test_signal_cases_peak_at_their_lag(self):
        for name, lag in (("signal", 137), ("edge_low", 498), ("edge_high", 3), ("large_product", 66)):
            result = read_case(CASES / name)[6]
            self.assertEqual(result[1][1], lag, name)


if __name__ == "__main__":
    unittest.main()
