#!/usr/bin/env python3
"""Noise-only and weak-signal statistics behind the default thresholds."""

import argparse
import math

import numpy as np

import carrier
import lane_model as lm

NOISE_SIGMA = 2.0
QSHIFT = 6


def noise_block(rng, signal=None, sigma=NOISE_SIGMA):
    """Decimated I and Q of one block of front-end noise, with an optional signal added."""
    x = sigma * (rng.normal(size=4 * lm.N) + 1j * rng.normal(size=4 * lm.N))
    if signal is not None:
        x = x + signal
    i = np.clip(np.round(x.real), -7, 7).astype(np.int64)
    q = np.clip(np.round(x.imag), -7, 7).astype(np.int64)
    # a random carrier step on noise alone, none under a signal
    step = int(rng.integers(0, 1 << 32)) if signal is None else 0
    return lm.unpack_samples(carrier.decimate(carrier.pack(i, q), step, QSHIFT))


def coded_signal(rng, chips, lag, amplitude, bin_index):
    """Front-end samples of a code whose first chip arrives at decimated sample lag."""
    levels = np.repeat(np.where(np.asarray(chips) == 0, 1.0, -1.0), 8)
    filler = np.repeat(np.where(rng.integers(0, 2, lm.N) == 0, 1.0, -1.0), 8)
    line = np.concatenate((filler[:4 * lag], levels, filler))[:4 * lm.N]
    n = np.arange(4 * lm.N)
    return amplitude * line * np.exp(2j * np.pi * (bin_index * n / (4 * lm.N) + rng.uniform()))


def run_hypotheses(rng, blocks, per_block, amplitude=0.0, rounding=lm.rhe, fixed_halving=False,
                   sigma=NOISE_SIGMA):
    """Statistics of hypotheses whose code is not in the block.

    With amplitude > 0 every block also holds another code at a random lag
    and bin. Returns the detection statistic (peak x 8,192 / sum, in
    threshold units) and the peak lag.
    """
    statistic, peak_lag = [], []
    for _ in range(blocks):
        signal = None
        if amplitude:
            present = rng.integers(0, 2, 256)
            signal = coded_signal(rng, present, int(rng.integers(0, 512)), amplitude, int(rng.integers(-8, 8)))
        i, q = noise_block(rng, signal, sigma)
        spectrum_re, spectrum_im, spectrum_exp = lm.spectrum_transform(i, q)
        chips = rng.integers(0, 2, (per_block, 256))
        bins = rng.integers(-32, 32, per_block)
        for exponent, total, entries in lm.correlate(spectrum_re, spectrum_im, spectrum_exp, chips, bins,
                                                     rounding=rounding, fixed_halving=fixed_halving):
            statistic.append(entries[0][0] * 8192 / total)
            peak_lag.append(entries[0][1])
    return np.array(statistic), np.array(peak_lag)


def lag_values(rng, blocks, per_block, sigma=NOISE_SIGMA):
    """Every lag's magnitude x 8,192 / sum, for the per-lag tail."""
    values = []
    for _ in range(blocks):
        i, q = noise_block(rng, sigma=sigma)
        spectrum_re, spectrum_im, spectrum_exp = lm.spectrum_transform(i, q)
        _, magnitudes = lm.lag_magnitudes(spectrum_re, spectrum_im, spectrum_exp,
                                          rng.integers(0, 2, (per_block, 256)),
                                          rng.integers(-32, 32, per_block))
        values.append(magnitudes * 8192 / magnitudes.sum(axis=-1, keepdims=True))
    return np.concatenate(values)


def matched_hypotheses(rng, blocks, amplitude, rounding=lm.rhe, fixed_halving=False):
    """Statistic and peak lag of hypotheses that match a weak code, and its true lag."""
    statistic, peak_lag, true_lag = [], [], []
    for _ in range(blocks):
        chips = rng.integers(0, 2, 256)
        lag = int(rng.integers(1, 480))
        bin_index = int(rng.integers(-30, 30))
        i, q = noise_block(rng, coded_signal(rng, chips, lag, amplitude, bin_index))
        spectrum_re, spectrum_im, spectrum_exp = lm.spectrum_transform(i, q)
        _, total, entries = lm.correlate(spectrum_re, spectrum_im, spectrum_exp, chips, bin_index,
                                         rounding=rounding, fixed_halving=fixed_halving)
        statistic.append(entries[0][0] * 8192 / total)
        peak_lag.append(entries[0][1])
        true_lag.append(lag)
    return np.array(statistic), np.array(peak_lag), np.array(true_lag)


def tail_fit(values, low, high):
    """Least-squares fit of log P(value >= t) = a - b t^2 over low <= t <= high."""
    grid = np.arange(low, high + 1, 2.0)
    share = np.array([(values >= t).mean() for t in grid])
    keep = share > 0
    b, a = np.polyfit(grid[keep] ** 2, np.log(share[keep]), 1)
    return lambda t: math.exp(a + b * t * t)


def report(seed, blocks, per_block, lag_blocks, weak_blocks, sigma=NOISE_SIGMA):
    rng = np.random.default_rng(seed)
    statistic, peak_lag = run_hypotheses(rng, blocks, per_block, sigma=sigma)
    count = len(statistic)
    print(f"noise-only hypotheses: {count} ({blocks} blocks, sigma {sigma} at the pins, qshift {QSHIFT})")
    print("statistic = peak x 8192 / sum, in threshold units (16 = the mean)")
    for share in (0.5, 0.9, 0.99, 0.999):
        print(f"  quantile {share}: {np.quantile(statistic, share):.1f}")
    print(f"  largest: {statistic.max():.1f}")
    for threshold in (0x40, 0x44, 0x48):
        hits = int((statistic >= threshold).sum())
        print(f"  at or above 0x{threshold:02X}: {hits} of {count} ({hits / count:.2e})")
    print(f"  peaks at lag 0: {int((peak_lag == 0).sum())} of {count}, expected {count / 512:.1f} for a uniform lag")

    values = lag_values(rng, lag_blocks, per_block, sigma).ravel()
    per_lag = tail_fit(values, 36, 56)
    print(f"every lag of {lag_blocks * per_block} further hypotheses: {len(values)} values")
    for threshold in (0x30, 0x38, 0x40):
        print(f"  lag at or above 0x{threshold:02X}: measured {(values >= threshold).mean():.2e}, fitted {per_lag(threshold):.2e}")

    # lags per hypothesis that act independently, from the measured 0.99 quantile
    q99 = np.quantile(statistic, 0.99)
    independent = math.log(0.99) / math.log(1 - per_lag(q99))
    print(f"  independent lags a hypothesis, matched at the 0.99 quantile: {independent:.0f}")
    for pilot in (0x40, 0x44, 0x48):
        false_pilot = 1 - (1 - per_lag(pilot)) ** independent
        for data in (0x38, 0x40):
            false_hit = false_pilot * 3 * per_lag(data)
            print(f"  pilot 0x{pilot:02X}: false pilot {false_pilot:.1e}; data 0x{data:02X}: false hit {false_hit:.1e}")

    for amplitude in (0.25, 0.35):
        for name, rounding, fixed in (("block floating point, half to even", lm.rhe, False),
                                      ("fixed halving, half up", lm.rhu, True)):
            matched, lags, truth = matched_hypotheses(np.random.default_rng(seed + 1), weak_blocks, amplitude,
                                                      rounding, fixed)
            print(f"weak code {amplitude} ({name}): statistic median {np.median(matched):.1f}, "
                  f"detected at 0x44 {(matched >= 0x44).mean():.2f}, peak at its lag {(np.abs(lags - truth) <= 1).mean():.2f}, "
                  f"peak at lag 0 {(lags == 0).mean():.2f}")
    _, lags = run_hypotheses(np.random.default_rng(seed + 2), weak_blocks // 4, 4, amplitude=0.4,
                             rounding=lm.rhu, fixed_halving=True)
    print(f"other codes in weak-signal blocks, fixed halving with half up: peak at lag 0 {(lags == 0).mean():.2f}")
    _, lags = run_hypotheses(np.random.default_rng(seed + 2), weak_blocks // 4, 4, amplitude=0.4)
    print(f"other codes in weak-signal blocks, block floating point: peak at lag 0 {(lags == 0).mean():.3f}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--seed", type=int, default=7)
    parser.add_argument("--blocks", type=int, default=200)
    parser.add_argument("--per-block", type=int, default=20)
    parser.add_argument("--lag-blocks", type=int, default=100)
    parser.add_argument("--weak-blocks", type=int, default=200)
    parser.add_argument("--sigma", type=float, default=NOISE_SIGMA)
    args = parser.parse_args()
    report(args.seed, args.blocks, args.per_block, args.lag_blocks, args.weak_blocks, args.sigma)


if __name__ == "__main__":
    main()
