#!/usr/bin/env python3
"""Write the stimulus and the model's result words of the bench ace_lag_zero_tb."""

import argparse
import pathlib
import re
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent.parent
sys.path.insert(0, str(ROOT / "model"))

import codes  # noqa: E402
import engine  # noqa: E402
import fe_signal  # noqa: E402
import gen_hits  # noqa: E402
import sequencer  # noqa: E402
from fe_signal import Satellite  # noqa: E402

BENCH = ROOT / "tests" / "benches" / "ace_lag_zero_tb.sv"
FE_HEX = ROOT / "tests" / "benches" / "ace_lag_zero_fe.hex"

TAG0 = codes.make_tag(1000, 100, 0)
SAT = 3
KEY = 0x2B7E151628AED2A6ABF7158809CF4F3C
DELAY = (70, 1000)
QSHIFT = 4
AMPLITUDE = 0.5
NOISE_SIGMA = 0.3
# This seed puts the pilot peak of bin -1 (lane 1) next to a step of the word's 11-bit
# magnitude field, so that an error of one LSB in a few of lane 1's products shows.
SEED = 23
FE_CYCLES = 8192

# The block that the bench captures takes this tag (from its log). With it the code segment
# starts at block sample 0 for a satellite delay of TAU_CHIPS.
BLOCK_TAG = 0x00000FA00E32
TAU_CHIPS = 358925.93


def register_writes():
    writes = [(engine.CTRL, QSHIFT << 8),
              (engine.SAT_ENABLE, 1 << SAT),
              (engine.DOPPLER, (2 << 8) | (-2 & 0x3F))]
    writes += [(engine.KEY_STAGE + n, (KEY >> (96 - 32 * n)) & 0xFFFFFFFF) for n in range(4)]
    writes += [(engine.KEY_COMMIT, SAT),
               (engine.DELAY + SAT, (DELAY[0] << 16) | DELAY[1]),
               (engine.CTRL, (QSHIFT << 8) | 1)]
    return writes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tag", type=lambda text: int(text, 16), default=BLOCK_TAG,
                        help="block tag that the bench prints, in hex")
    args = parser.parse_args()

    satellite = Satellite(SAT, KEY, TAU_CHIPS, 0.0, AMPLITUDE, AMPLITUDE)
    fe = fe_signal.front_end(TAG0, FE_CYCLES, [satellite], NOISE_SIGMA, SEED)
    FE_HEX.write_text("".join(f"{int(value):02x}\n" for value in fe))

    writes = register_writes()
    start = gen_hits.block_start(TAG0, args.tag)
    result = engine.run_snapshot(fe, start, args.tag, 0, engine.registers_from(writes), lanes=3)
    words = sorted(result.words)
    for word in words:
        hit = sequencer.unpack_result(word)
        print(f"{word:016x} bin {hit['bin']} lags {hit['pilot_lag']} {hit['data_lag']}")

    lines = [f"  localparam logic [47:0] TAG0 = 48'h{TAG0:012x};",
             f"  localparam logic [47:0] BLOCK_TAG = 48'h{args.tag:012x};",
             f"  localparam int WRITES = {len(writes)};",
             "  localparam logic [9:0] WRITE_ADDR [WRITES] = '{"
             + ", ".join(f"10'h{address:03x}" for address, _ in writes) + "};",
             "  localparam logic [31:0] WRITE_DATA [WRITES] = '{"
             + ", ".join(f"32'h{data:08x}" for _, data in writes) + "};",
             f"  localparam int HITS = {len(words)};",
             "  localparam logic [63:0] HIT_WORD [HITS] = '{"
             + ", ".join(f"64'h{word:016x}" for word in words) + "};"]
    text = BENCH.read_text()
    text = re.sub(r"(  // case from gen_lag_zero\.py\n).*?(  // end of case)",
                  lambda match: match.group(1) + "".join(line + "\n" for line in lines) + match.group(2),
                  text, flags=re.S)
    BENCH.write_text(text)


if __name__ == "__main__":
    main()
