#!/usr/bin/env python3
"""Write the lane test vectors under tests/cases/lane/."""

import argparse
import pathlib

import numpy as np

import lane_model as lm

ROOT = pathlib.Path(__file__).resolve().parent.parent
SAMPLES = np.arange(lm.N)


def quantize(x):
    return (np.clip(np.round(x.real), -7, 7).astype(np.int64),
            np.clip(np.round(x.imag), -7, 7).astype(np.int64))


def coded_block(rng, chips, lag, bin_index, amplitude, noise, phase=0.0):
    """Segment chips from sample lag on, random chips elsewhere, at Doppler bin bin_index."""
    levels = np.where(np.asarray(chips) == 0, 1.0, -1.0)
    filler = np.where(rng.integers(0, 2, lm.N // 2) == 0, 1.0, -1.0)
    signal = np.repeat(filler, 2)
    end = min(lag + lm.HALF, lm.N)
    signal[lag:end] = np.repeat(levels, 2)[:end - lag]
    rotation = np.exp(2j * np.pi * bin_index * SAMPLES / lm.N + 1j * phase)
    x = amplitude * signal * rotation
    x = x + noise * (rng.normal(size=lm.N) + 1j * rng.normal(size=lm.N))
    return quantize(x)


def case_noise(rng):
    chips = rng.integers(0, 2, 256)
    i, q = quantize(2.5 * (rng.normal(size=lm.N) + 1j * rng.normal(size=lm.N)))
    return i, q, chips, 3


def case_signal(rng):
    chips = rng.integers(0, 2, 256)
    i, q = coded_block(rng, chips, 137, -5, 1.5, 2.5, phase=0.7)
    return i, q, chips, -5


def case_large_spectrum(rng):
    # clipped tone, so spectrum stages saturate as well as halve
    chips = rng.integers(0, 2, 256)
    i, q = quantize(14 * np.exp(2j * np.pi * 6 * SAMPLES / lm.N + 2.97j))
    return i, q, chips, -1


def case_large_product(rng):
    # slow square-wave code at full scale, so stage 19 saturates
    chips = (np.arange(256) // 37) % 2
    levels = np.repeat(np.where(chips == 0, 1.0, -1.0), 2)
    signal = np.roll(np.tile(levels, 2), 66)
    i, q = quantize(7 * signal * np.exp(2j * np.pi * 30 * SAMPLES / lm.N + 1.36j))
    return i, q, chips, 30


def case_stage11_halving(rng):
    # constant input and a sparse code give Doppler products over 16,384
    chips = np.zeros(256, dtype=np.int64)
    chips[rng.choice(256, 12, replace=False)] = 1
    return np.full(lm.N, 5), np.full(lm.N, 5), chips, 0


def case_product_saturation(rng):
    # constant input at 45 degrees and a square-wave code whose line at bin -8 is at 45 degrees too
    chips = ((np.arange(256) + 56) // 32) % 2
    return np.full(lm.N, 7), np.full(lm.N, 7), chips, 8


def case_edge_low(rng):
    chips = rng.integers(0, 2, 256)
    i, q = coded_block(rng, chips, 498, -32, 2.0, 2.0, phase=2.1)
    return i, q, chips, -32


def case_edge_high(rng):
    chips = rng.integers(0, 2, 256)
    i, q = coded_block(rng, chips, 3, 31, 2.0, 2.0, phase=-0.4)
    return i, q, chips, 31


CASES = {
    "noise": (case_noise, 101),
    "signal": (case_signal, 102),
    "large_spectrum": (case_large_spectrum, 103),
    "large_product": (case_large_product, 104),
    "stage11_halving": (case_stage11_halving, 107),
    "product_saturation": (case_product_saturation, 108),
    "edge_low": (case_edge_low, 105),
    "edge_high": (case_edge_high, 106),
}


def write_lines(path, lines):
    path.write_text("".join(f"{line}\n" for line in lines))


def write_case(directory, i, q, chips, bin_index):
    directory.mkdir(parents=True, exist_ok=True)
    spectrum_re, spectrum_im, spectrum_exp = lm.spectrum_transform(i, q)
    exponent, total, entries = lm.correlate(spectrum_re, spectrum_im, spectrum_exp, chips, bin_index)

    write_lines(directory / "samples.hex", [f"{lm.pack_sample(a, b):02x}" for a, b in zip(i, q)])
    write_lines(directory / "spectrum.hex",
                [f"{int(a) & 0xFFFF:04x}{int(b) & 0xFFFF:04x}" for a, b in zip(spectrum_re, spectrum_im)])
    write_lines(directory / "spec_exp.txt", [int(spectrum_exp)])
    write_lines(directory / "code.hex", [f"{w:08x}" for w in lm.chips_to_chunk_words(chips)])
    write_lines(directory / "bin.txt", [bin_index])
    write_lines(directory / "result.txt",
                [f"{exponent} {total}"] + [f"{m} {lag}" for m, lag in entries])
    return exponent, total, entries


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", type=pathlib.Path, default=ROOT / "tests" / "cases" / "lane")
    args = parser.parse_args()
    for name, (build, seed) in CASES.items():
        i, q, chips, bin_index = build(np.random.default_rng(seed))
        exponent, total, entries = write_case(args.out / name, i, q, chips, bin_index)
        print(f"{name}: bin {bin_index} exp {exponent} sum {total} peaks {entries}")


if __name__ == "__main__":
    main()
