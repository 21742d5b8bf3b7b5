#!/usr/bin/env python3
"""Write the cipher, chunk and carrier test vectors under tests/cases/."""

import argparse
import pathlib
import random

import numpy as np

import carrier
import codes

ROOT = pathlib.Path(__file__).resolve().parent.parent

# (sat, ms, block); the last rolls over the 30-bit millisecond count
JOBS = {
    "job_first_block": (0, 1000, 0),
    "job_middle": (5, 123456, 12),
    "job_block38": (7, 77777, 38),
    "job_block39_group1": (9, 5, 39),
    "job_ms_wrap": (15, (1 << 30) - 1, 39),
}


def write_lines(path, lines):
    path.write_text("".join(f"{line}\n" for line in lines))


def write_job(directory, key, sat, ms, block):
    directory.mkdir(parents=True, exist_ok=True)
    write_lines(directory / "key.hex", [f"{key:032x}"])
    write_lines(directory / "job.txt", [sat, ms, block])
    blocks = []
    for code in (0, 1):
        for m, b in codes.job_blocks(ms, block):
            counter = codes.counter_block(sat, code, m, b)
            blocks.append(f"{counter:032x} {codes.keystream_block(key, sat, code, m, b):032x}")
    write_lines(directory / "blocks.txt", blocks)
    words = codes.keystream_words(key, sat, ms, block)
    write_lines(directory / "keystream.txt", [f"{a:02x} {words[a]:08x}" for a in sorted(words)])


def write_chunk(directory, tag, keys, delays, sat_enable):
    directory.mkdir(parents=True, exist_ok=True)
    write_lines(directory / "tag.hex", [f"{tag:012x}"])
    write_lines(directory / "sat_enable.hex", [f"{sat_enable:04x}"])
    write_lines(directory / "keys.hex", [f"{key:032x}" for key in keys])
    write_lines(directory / "delays.txt", [f"{ms} {chip}" for ms, chip in delays])
    starts = [f"{s} {' '.join(map(str, codes.segment_start(tag, *delays[s])))}"
              for s in range(16) if (sat_enable >> s) & 1]
    write_lines(directory / "segments.txt", starts)
    chunk = codes.build_chunk(tag, keys, delays, sat_enable)
    write_lines(directory / "chunk.txt", [f"{a:02x} {chunk[a]:08x}" for a in sorted(chunk)])


def chunk_cases(rng):
    keys = [rng.getrandbits(128) for _ in range(16)]

    # every satellite, random delays, tick not 0
    delays = [(rng.randrange(60, 90), rng.randrange(codes.PERIOD)) for _ in range(16)]
    yield "chunk_all", codes.make_tag(2_000_000, 3000, 7), keys, delays, 0xFFFF

    # segment start corner cases against tag chip 100, tick 0:
    # block 39, block 38, exact boundary, c < 0 wrap, rounding to block 40,
    # tick-free exact chip 0, and disabled satellites in between
    tag = codes.make_tag(500, 100, 0)
    delays = [(0, 0)] * 16
    delays[0] = (70, 100 - 4950 + codes.PERIOD)
    delays[2] = (70, 100 - 4800 + codes.PERIOD)
    delays[3] = (71, 100 - 1280 + codes.PERIOD)
    delays[5] = (3, 101)
    delays[8] = (72, 100 - 5000 + codes.PERIOD)
    delays[11] = (0, 100)
    delays[14] = (127, 5114)
    yield "chunk_corners", tag, keys, delays, (1 << 0) | (1 << 2) | (1 << 3) | (1 << 5) | (1 << 8) | (1 << 11) | (1 << 14)

    # tick 19 moves chip 5,114 to the next ms
    tag = codes.make_tag(900, 5114, 19)
    delays = [(80, 0)] * 16
    yield "chunk_tick_carry", tag, keys, delays, 0x8001


CARRIER_CASES = {
    # name: (step, qshift, length, amplitude source)
    "zero_step_q0": (0x00000000, 0, 256, "full"),
    "default_q6": (0x0A3D70A4, 6, 4096, "noise"),
    "half_turn_q3": (0x80000000, 3, 512, "full"),
    "negative_step_q2": (0xF1234567, 2, 512, "full"),
    "ties_q1": (0x08000000, 1, 512, "small"),
    "max_shift_q15": (0x12345678, 15, 256, "full"),
}


def carrier_input(kind, length, rng):
    if kind == "noise":
        values = np.clip(np.round(rng.normal(scale=2.5, size=(2, length))), -8, 7)
    elif kind == "small":
        values = rng.integers(-2, 3, size=(2, length))
    else:
        values = rng.integers(-8, 8, size=(2, length))
    return carrier.pack(values[0], values[1])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", type=pathlib.Path, default=ROOT / "tests" / "cases")
    args = parser.parse_args()

    rng = random.Random(20)
    for name, (sat, ms, block) in JOBS.items():
        write_job(args.out / "cipher" / name, rng.getrandbits(128), sat, ms, block)
    for name, tag, keys, delays, enable in chunk_cases(rng):
        write_chunk(args.out / "cipher" / name, tag, keys, delays, enable)

    generator = np.random.default_rng(21)
    for name, (step, qshift, length, kind) in CARRIER_CASES.items():
        directory = args.out / "carrier" / name
        directory.mkdir(parents=True, exist_ok=True)
        samples = carrier_input(kind, length, generator)
        write_lines(directory / "input.hex", [f"{v:02x}" for v in samples])
        write_lines(directory / "step.hex", [f"{step:08x}"])
        write_lines(directory / "qshift.txt", [qshift])
        write_lines(directory / "output.hex", [f"{v:02x}" for v in carrier.decimate(samples, step, qshift)])


if __name__ == "__main__":
    main()
