"""Whole engine: front-end samples and block tags to result words."""

from dataclasses import dataclass, field

import numpy as np

import carrier
import codes
import lane_model as lm
import sequencer

BLOCK_INPUT = 4 * lm.N

CTRL = 0x001
SAT_ENABLE = 0x003
CARRIER_STEP = 0x004
DOPPLER = 0x005
THRESHOLD = 0x006
KEY_COMMIT = 0x007
KEY_STAGE = 0x008
DELAY = 0x020


@dataclass
class Registers:
    run: int = 0
    qshift: int = 6
    sat_enable: int = 0
    carrier_step: int = 0
    doppler_first: int = 0
    doppler_count_m1: int = 0
    thr_pilot: int = 0x44
    thr_data: int = 0x40
    keys: list = field(default_factory=lambda: [0] * 16)
    committed: list = field(default_factory=lambda: [False] * 16)
    delays: list = field(default_factory=lambda: [(0, 0)] * 16)
    staged: list = field(default_factory=lambda: [None] * 4)
    key_error: bool = False

    def write(self, address, data):
        if address == CTRL:
            self.run = data & 1
            self.qshift = (data >> 8) & 15
        elif address == SAT_ENABLE:
            self.sat_enable = data & 0xFFFF
        elif address == CARRIER_STEP:
            self.carrier_step = data & 0xFFFFFFFF
        elif address == DOPPLER:
            self.doppler_first = data & 0x3F
            self.doppler_count_m1 = (data >> 8) & 0x1F
        elif address == THRESHOLD:
            self.thr_pilot = data & 0xFF
            self.thr_data = (data >> 8) & 0xFF
        elif KEY_STAGE <= address < KEY_STAGE + 4:
            self.staged[address - KEY_STAGE] = data & 0xFFFFFFFF
        elif address == KEY_COMMIT:
            sat = data & 15
            if all(word is not None for word in self.staged):
                key = 0
                for word in self.staged:
                    key = (key << 32) | word
                self.keys[sat] = key
                self.committed[sat] = True
            else:
                self.key_error = True
            self.staged = [None] * 4
        elif DELAY <= address < DELAY + 16:
            self.delays[address - DELAY] = ((data >> 16) & 0x7F, data & 0x1FFF)

    def copy(self):
        other = Registers(**{name: getattr(self, name) for name in self.__dataclass_fields__})
        other.keys = list(self.keys)
        other.committed = list(self.committed)
        other.delays = list(self.delays)
        other.staged = list(self.staged)
        return other


def read_writes(path):
    writes = []
    for line in open(path):
        if line.strip():
            address, data = line.split()
            writes.append((int(address, 16), int(data, 16)))
    return writes


def registers_from(writes):
    registers = Registers()
    for address, data in writes:
        registers.write(address, data)
    return registers


def decimated_block(fe_bytes, start, registers):
    samples = fe_bytes[start:start + BLOCK_INPUT]
    if len(samples) < BLOCK_INPUT:
        raise ValueError(f"block at fe sample {start} runs past the end of the stream")
    return carrier.decimate(samples, registers.carrier_step, registers.qshift)


@dataclass
class SnapshotResult:
    snapshot: int
    tag: int
    start: int
    decimated: np.ndarray
    spectrum_exp: int
    issued: list
    lane_results: dict
    words: list
    search_cycles: int


def run_snapshot(fe_bytes, start, tag, snapshot, registers, lanes=2):
    """Capture from fe sample start, chunk from tag, and the whole search."""
    decimated = decimated_block(fe_bytes, start, registers)
    i, q = lm.unpack_samples(decimated)
    spectrum_re, spectrum_im, spectrum_exp = lm.spectrum_transform(i, q)
    chunk = codes.build_chunk(tag, registers.keys, registers.delays, registers.sat_enable)

    results = {}

    def run(hypothesis):
        key = (hypothesis.sat, hypothesis.code, hypothesis.bin)
        if key not in results:
            words = [chunk[codes.chunk_address(hypothesis.sat, hypothesis.code, w)] for w in range(8)]
            exponent, total, entries = lm.correlate(spectrum_re, spectrum_im, spectrum_exp,
                                                    lm.chunk_words_to_chips(words), hypothesis.bin)
            results[key] = sequencer.LaneResult(exponent, total, tuple(entries))
        return results[key]

    issued, words, cycles = sequencer.search(snapshot, registers.sat_enable, registers.doppler_first,
                                     registers.doppler_count_m1, registers.thr_pilot,
                                     registers.thr_data, run, lanes)
    return SnapshotResult(snapshot, tag, start, decimated, int(spectrum_exp), issued, results, words, cycles)
