"""Carrier removal against a scalar rewrite and the stored vectors."""

import math
import pathlib
import unittest

import numpy as np

import carrier
import gen_unit_cases

CASES = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases" / "carrier"


def signed4(value):
    return value - 16 if value >= 8 else value


def scalar_decimate(samples, step, qshift):
    out = []
    for group in range(len(samples) // 4):
        total_i = total_q = 0
        for n in range(4 * group, 4 * group + 4):
            i, q = signed4(samples[n] >> 4), signed4(samples[n] & 15)
            k = ((n * step) % (1 << 32)) >> 27
            c = round(31 * math.cos(2 * math.pi * k / 32))
            s = round(31 * math.sin(2 * math.pi * k / 32))
            total_i += i * c + q * s
            total_q += q * c - i * s
        values = []
        for total in (total_i, total_q):
            if qshift:
                quotient, remainder = divmod(total, 1 << qshift)
                half = 1 << (qshift - 1)
                if remainder > half or (remainder == half and quotient % 2):
                    quotient += 1
                total = quotient
            values.append(max(-7, min(7, total)))
        out.append(((values[0] & 15) << 4) | (values[1] & 15))
    return out


class Carrier(unittest.TestCase):
    def test_tables(self):
        self.assertEqual(carrier.COS[:9], [31, 30, 29, 26, 22, 17, 12, 6, 0])
        self.assertEqual(carrier.SIN[8], 31)

    def test_mix_direction(self):
        # a tone at +1/32 of the sample rate, mixed with the same step, is left at DC
        n = np.arange(64)
        tone = 3 * np.exp(2j * np.pi * n / 32)
        samples = carrier.pack(np.round(tone.real).astype(int), np.round(tone.imag).astype(int))
        i, q = carrier.unpack(carrier.decimate(samples, 1 << 27, 5))
        self.assertTrue(np.all(i >= 5))
        self.assertTrue(np.all(np.abs(q) <= 1))

    def test_qshift_zero_only_saturates(self):
        self.assertEqual(list(carrier.decimate([0x10] * 4, 0, 0)), [0x70])
        self.assertEqual(list(carrier.decimate([0x00] * 4, 0, 0)), [0x00])

    def test_stored_vectors(self):
        self.assertEqual(sorted(p.name for p in CASES.iterdir()), sorted(gen_unit_cases.CARRIER_CASES))
        for name in gen_unit_cases.CARRIER_CASES:
            directory = CASES / name
            samples = [int(v, 16) for v in (directory / "input.hex").read_text().split()]
            step = int((directory / "step.hex").read_text(), 16)
            qshift = int((directory / "qshift.txt").read_text())
            stored = [int(v, 16) for v in (directory / "output.hex").read_text().split()]
            self.assertEqual(stored, scalar_decimate(samples, step, qshift), name)
            self.assertEqual(stored, list(carrier.decimate(samples, step, qshift)), name)


if __name__ == "__main__":
    unittest.main()
