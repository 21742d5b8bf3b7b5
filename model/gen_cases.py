#!/usr/bin/env python3
"""Write the top-level testbench cases under tests/cases/<name>/."""

import argparse
import math
import pathlib
import random
from dataclasses import dataclass, field

import numpy as np

import codes
import engine
import fe_signal
import sequencer
from fe_signal import Satellite

ROOT = pathlib.Path(__file__).resolve().parent.parent
FE_RATE_HZ = 1e9 / fe_signal.FE_PERIOD_NS
SPECTRUM_CYCLES = 5300

# Estimated ticks from the arrival of a block's input sample 3 to the edge
# that writes decimated sample 0 and latches the tag.
TAG_LATENCY_TICKS = 8

# Estimated first fe cycle of block 0, from reset and the register writes;
# each case is checked over FIRST_STARTS.
FIRST_START = 150
FIRST_STARTS = (40, 100, 150, 250, 400, 600, 800)


@dataclass
class Case:
    name: str
    notes: str
    tag0: int
    satellites: list
    delays: dict                   # sat: (ms, chip) for every enabled satellite
    keys: dict                     # sat: key loaded before run
    length: int
    snapshots: int
    carrier_step: int = 0
    qshift: int = 6
    doppler_first: int = 0
    doppler_count_m1: int = 3
    threshold: int = None          # None keeps the reset value
    noise_sigma: float = 2.0
    seed: int = 1
    commit: dict = field(default_factory=dict)      # sat: key committed during the run
    commit_from: int = None        # first snapshot assumed to use the commit
    signal_keys: dict = field(default_factory=dict)


def carrier_hz(step):
    return step * FE_RATE_HZ / 2 ** 32


def expected_bin(case, sat):
    return round((sat.doppler_hz - carrier_hz(case.carrier_step)) / fe_signal.BIN_HZ)


def key_writes(sat, key):
    words = [(key >> (96 - 32 * n)) & 0xFFFFFFFF for n in range(4)]
    return [(engine.KEY_STAGE + n, word) for n, word in enumerate(words)] + [(engine.KEY_COMMIT, sat)]


def register_writes(case):
    enable = sum(1 << sat for sat in case.delays)
    writes = [(engine.CTRL, case.qshift << 8),
              (engine.SAT_ENABLE, enable),
              (engine.CARRIER_STEP, case.carrier_step),
              (engine.DOPPLER, (case.doppler_count_m1 << 8) | (case.doppler_first & 0x3F))]
    if case.threshold is not None:
        writes.append((engine.THRESHOLD, case.threshold))
    for sat in sorted(case.delays):
        writes += key_writes(sat, case.keys[sat])
        ms, chip = case.delays[sat]
        writes.append((engine.DELAY + sat, (ms << 16) | chip))
    writes.append((engine.CTRL, (case.qshift << 8) | 1))
    return writes


def commit_writes(case):
    writes = []
    for sat, key in sorted(case.commit.items()):
        writes += key_writes(sat, key)
    return writes


def block_tag(tag0, start):
    ticks = math.floor(fe_signal.fe_time_ticks(start + 3)) + TAG_LATENCY_TICKS
    return codes.add_ticks(tag0, ticks)


def first_sample_after(ticks):
    return max(0, math.ceil((ticks * fe_signal.CORE_PERIOD_NS - fe_signal.FE_FIRST_EDGE_NS)
                            / fe_signal.FE_PERIOD_NS))


def simulate(case, fe_bytes, first_start):
    """Model run over the estimated block schedule; one SnapshotResult a block."""
    base = engine.registers_from(register_writes(case))
    committed = base.copy()
    for address, data in commit_writes(case):
        committed.write(address, data)

    results = []
    search_end = []
    start = first_start
    for snapshot in range(case.snapshots):
        if snapshot == 1:
            start = results[0].start + engine.BLOCK_INPUT
        elif snapshot >= 2:
            start = max(results[-1].start + engine.BLOCK_INPUT, first_sample_after(search_end[snapshot - 2]))
        use_commit = case.commit_from is not None and snapshot >= case.commit_from
        registers = committed if use_commit else base
        tag = block_tag(case.tag0, start)
        result = engine.run_snapshot(fe_bytes, start, tag, snapshot, registers)
        results.append(result)

        complete = fe_signal.fe_time_ticks(start + engine.BLOCK_INPUT - 1)
        begin = max(complete, search_end[-1] if search_end else 0)
        search_end.append(begin + SPECTRUM_CYCLES + result.search_cycles)
    return results, search_end


def check(case, results):
    """Problems of the model's hits against the truth, as text lines."""
    problems = []
    signal = {sat.sat: sat for sat in case.satellites}
    for result in results:
        hits = [sequencer.unpack_result(word) for word in result.words]
        found = {}
        for hit in hits:
            sat = signal.get(hit["sat"])
            if sat is None:
                problems.append(f"snapshot {result.snapshot}: false hit {hit}")
                continue
            if abs(hit["bin"] - expected_bin(case, sat)) > 1:
                problems.append(f"snapshot {result.snapshot}: sat {sat.sat} hit at bin {hit['bin']}")
            delay_ms, delay_chip = case.delays[sat.sat]
            start_ticks = fe_signal.fe_time_ticks(result.start) - ticks_between(case.tag0, result.tag)
            lag = fe_signal.expected_lag(result.tag, sat.tau_chips, delay_ms, delay_chip, start_ticks)
            if abs(hit["pilot_lag"] - lag) > 1:
                problems.append(f"snapshot {result.snapshot}: sat {sat.sat} lag {hit['pilot_lag']} against {lag:.2f}")
            if hit["bin"] == expected_bin(case, sat):
                found[sat.sat] = hit
        for sat in case.satellites:
            expect = sat_key_matches(case, sat, result.snapshot)
            if expect and sat.sat not in found:
                problems.append(f"snapshot {result.snapshot}: sat {sat.sat} missed")
            if not expect and any(h["sat"] == sat.sat for h in hits):
                problems.append(f"snapshot {result.snapshot}: sat {sat.sat} hit with the wrong key")
    return problems


def sat_key_matches(case, sat, snapshot):
    if sat.sat in case.commit and case.commit_from is not None and snapshot >= case.commit_from:
        return case.commit[sat.sat] == sat.key
    return case.keys[sat.sat] == sat.key


def ticks_between(tag_a, tag_b):
    ms_a, chip_a, tick_a = codes.split_tag(tag_a)
    ms_b, chip_b, tick_b = codes.split_tag(tag_b)
    ms = ((ms_b - ms_a + (1 << 29)) & codes.MS_MASK) - (1 << 29)
    return (ms * codes.PERIOD + chip_b - chip_a) * codes.TICKS + tick_b - tick_a


def delay_for(tau_chips, margin):
    """DELAY register value (ms, chip) a little under a true delay."""
    whole = math.floor(tau_chips - margin)
    return whole // codes.PERIOD, whole % codes.PERIOD


def tau_for_start(case_tag0, ms, target_chip, first_start=FIRST_START):
    """True delay that puts tag minus delay at target_chip for block 0."""
    tag = block_tag(case_tag0, first_start)
    _, chip, tick = codes.split_tag(tag)
    return ms * codes.PERIOD + (chip + tick / codes.TICKS - target_chip) % codes.PERIOD


def make_cases():
    rng = random.Random(2024)
    cases = []

    def key():
        return rng.getrandbits(128)

    def sat(number, tau, bin_index, pilot, data, offset_hz=0.0, step=0, signal_key=None, keys=None):
        doppler = carrier_hz(step) + bin_index * fe_signal.BIN_HZ + offset_hz
        return Satellite(number, signal_key if signal_key is not None else keys[number],
                         tau, doppler, pilot, data, phase=rng.uniform(0, 2 * math.pi))

    # workload
    tag0 = codes.make_tag(0x2A3B4C5 & codes.MS_MASK, 1234, 0)
    step = 0x000A3D71
    keys = {s: key() for s in (1, 4, 6, 9, 12)}
    satellites = [
        sat(1, 71 * 5115 + 812.3, 1, 0.9, 0.9, 250.0, step, keys=keys),
        sat(6, 78 * 5115 + 3301.7, -1, 0.8, 0.9, -600.0, step, keys=keys),
        sat(12, 84 * 5115 + 77.45, 2, 1.0, 0.8, 450.0, step, keys=keys),
    ]
    delays = {s.sat: delay_for(s.tau_chips, 9.2) for s in satellites}
    delays[4] = (69, 4000)
    delays[9] = (75, 120)
    cases.append(Case("workload", "Three satellites with signal among five enabled, four Doppler bins, three snapshots.",
                      tag0, satellites, delays, keys, 95000, 3, carrier_step=step,
                      doppler_first=-1, doppler_count_m1=3, seed=11))

    # period_end: block 0's segment starts at block 39 and runs into the next ms
    tag0 = codes.make_tag(0x0123456, 4000, 0)
    keys = {s: key() for s in (3, 10)}
    tau = tau_for_start(tag0, 70, 4900 - 6.0) + 0.35
    satellites = [sat(3, tau, 0, 0.9, 0.9, 300.0, keys=keys)]
    delays = {3: delay_for(tau, 6.35), 10: (73, 2500)}
    cases.append(Case("period_end",
                      "Satellite 3's segment of snapshot 0 starts at block 39 and crosses the 5,115-chip period end.",
                      tag0, satellites, delays, keys, 12500, 2, doppler_first=-1, doppler_count_m1=2, seed=12))

    # weak: one satellite near the threshold, three with noise only
    tag0 = codes.make_tag(0x0345678, 2222, 0)
    keys = {s: key() for s in (0, 5, 7, 13)}
    satellites = [sat(5, 74 * 5115 + 1500.6, 0, 0.5, 0.5, 400.0, keys=keys)]
    delays = {5: delay_for(satellites[0].tau_chips, 20.4), 0: (70, 10), 7: (77, 3333), 13: (80, 5000)}
    cases.append(Case("weak", "A weak satellite 5 just above the threshold and three satellites with noise only.",
                      tag0, satellites, delays, keys, 12500, 2, doppler_first=-1, doppler_count_m1=2,
                      threshold=0x4044, seed=13))

    # key_commit: satellite 8 transmits with a key that is committed during the run
    tag0 = codes.make_tag(0x0456789, 100, 0)
    keys = {s: key() for s in (2, 8)}
    second = key()
    satellites = [sat(8, 72 * 5115 + 4000.2, 0, 0.9, 0.9, 100.0, signal_key=second, keys=keys),
                  sat(2, 76 * 5115 + 2000.9, 1, 0.9, 0.9, -300.0, keys=keys)]
    delays = {s.sat: delay_for(s.tau_chips, 5.5) for s in satellites}
    cases.append(Case("key_commit",
                      "Satellite 8 transmits under the key that commit.txt commits during the search of "
                      "snapshot 0, so it hits from snapshot 2 (KEY_STATUS8) and satellite 2 in every snapshot.",
                      tag0, satellites, delays, keys, 40000, 3, doppler_first=-1, doppler_count_m1=2,
                      seed=14, commit={8: second}, commit_from=2))

    # fe_stop
    tag0 = codes.make_tag(0x0567890, 3000, 0)
    keys = {s: key() for s in (4, 11)}
    satellites = [sat(4, 73 * 5115 + 100.5, 0, 0.9, 0.9, 0.0, keys=keys),
                  sat(11, 79 * 5115 + 4500.25, -1, 0.9, 0.8, 500.0, keys=keys)]
    delays = {s.sat: delay_for(s.tau_chips, 3.3) for s in satellites}
    cases.append(Case("fe_stop", "A normal stream of two satellites for stopping fe_clk during capture.",
                      tag0, satellites, delays, keys, 40000, 3, doppler_first=-1, doppler_count_m1=2, seed=15))
    return cases


def write_case(directory, case, fe_bytes):
    directory.mkdir(parents=True, exist_ok=True)
    (directory / "fe.hex").write_text("".join(f"{v:02x}\n" for v in fe_bytes))
    (directory / "tag0.txt").write_text(f"{case.tag0:012x}\n")
    (directory / "regs.txt").write_text("".join(f"{a:03x} {d:08x}\n" for a, d in register_writes(case)))
    if case.commit:
        (directory / "commit.txt").write_text("".join(f"{a:03x} {d:08x}\n" for a, d in commit_writes(case)))
    lines = [f"{s.sat} {s.tau_chips:.4f} {s.doppler_hz:.1f} {expected_bin(case, s)} {s.pilot_amp} {s.data_amp}"
             for s in case.satellites]
    (directory / "truth.txt").write_text("".join(f"{line}\n" for line in lines))
    (directory / "notes.txt").write_text(case.notes + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", type=pathlib.Path, default=ROOT / "tests" / "cases")
    parser.add_argument("--only", nargs="*")
    args = parser.parse_args()
    failed = False
    for case in make_cases():
        if args.only and case.name not in args.only:
            continue
        fe_bytes = fe_signal.front_end(case.tag0, case.length, case.satellites, case.noise_sigma, case.seed)
        for first_start in FIRST_STARTS:
            results, search_end = simulate(case, fe_bytes, first_start)
            problems = check(case, results)
            summary = "; ".join(
                f"s{r.snapshot}@{r.start}: " + ",".join(
                    f"{h['sat']}/{h['bin']}/{h['pilot_lag']}" for h in map(sequencer.unpack_result, r.words))
                for r in results)
            print(f"{case.name} start {first_start}: {summary}; last block ends at fe cycle "
                  f"{results[-1].start + engine.BLOCK_INPUT}")
            for problem in problems:
                print("  PROBLEM", problem)
            failed |= bool(problems)
        write_case(args.out / case.name, case, fe_bytes)
    if failed:
        raise SystemExit("model hits disagree with the truth")


if __name__ == "__main__":
    main()
