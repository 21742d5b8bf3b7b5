"""Segment-boundary chunk cases for the cipher testbench, computed by the reference model."""

import argparse
import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent.parent
sys.path.insert(0, str(ROOT / "model"))

import codes  # noqa: E402

# segment start chips on both sides of every block and period boundary
CHIPS = [4864, 4865, 4992, 4993, 4736, 4737, 5114, 0, 1, 127, 128, 129, 4991, 4866, 4863, 4994]
DELAY_MS = [0, 1, 2, 127, 64, 0, 3, 126, 0, 5, 0, 1, 100, 0, 7, 127]


def write_lines(path, lines):
    path.write_text("".join(f"{line}\n" for line in lines))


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


def delay_for(tag, chip):
    """DELAY chips that put the segment start chip (before rounding to a block) at chip."""
    _, tag_chip, tick = codes.split_tag(tag)
    before_tick = chip - 1 if tick else chip
    return (tag_chip - before_tick) % codes.PERIOD


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", type=pathlib.Path, required=True)
    args = parser.parse_args()

    rng = random.Random(40)
    keys = [rng.getrandbits(128) for _ in range(16)]

    # tick 0, millisecond count at its top so that m and m + 1 roll over
    tag = codes.make_tag(codes.MS_MASK, 100, 0)
    delays = [(DELAY_MS[s], delay_for(tag, CHIPS[s])) for s in range(16)]
    write_chunk(args.out / "chunk_edges_tick0", tag, keys, delays, 0xFFFF)

    # tick 19 at chip 5,114, millisecond count at 0
    tag = codes.make_tag(0, 5114, 19)
    delays = [(DELAY_MS[15 - s], delay_for(tag, CHIPS[s])) for s in range(16)]
    write_chunk(args.out / "chunk_edges_tick19", tag, keys, delays, 0xFFFF)

    # segments from blocks 38 and 39 only
    tag = codes.make_tag(rng.getrandbits(30), rng.randrange(codes.PERIOD), rng.randrange(1, 20))
    delays = [(rng.randrange(128), delay_for(tag, rng.randrange(4737, 4993))) for _ in range(16)]
    write_chunk(args.out / "chunk_blocks38_39", tag, keys, delays, 0xFFFF)


if __name__ == "__main__":
    main()
