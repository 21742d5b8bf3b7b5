"""Synthetic front-end signal on the fe_clk sample grid."""

from dataclasses import dataclass

import numpy as np

import codes

CORE_PERIOD_NS = 9.775
FE_PERIOD_NS = 24.438
FE_FIRST_EDGE_NS = 5.0
TICKS_PER_CHIP = 20
BIN_HZ = 1e9 / (4 * 1024 * FE_PERIOD_NS)


def fe_time_ns(k):
    return FE_FIRST_EDGE_NS + FE_PERIOD_NS * np.asarray(k, dtype=np.float64)


def fe_time_ticks(k):
    """Tag ticks from T0 at which fe sample k is received."""
    return fe_time_ns(k) / CORE_PERIOD_NS


@dataclass
class Satellite:
    sat: int
    key: int
    tau_chips: float
    doppler_hz: float
    pilot_amp: float
    data_amp: float
    phase: float = 0.0


def tag_chips(tag):
    """Tag as (ms, chips within the ms as a real number)."""
    ms, chip, tick = codes.split_tag(tag)
    return ms, chip + tick / TICKS_PER_CHIP


def code_levels(key, sat, code, ms0, chip_offset):
    """+1/-1 of the code at transmit positions ms0 * 5115 + chip_offset (real chips)."""
    whole = np.floor(chip_offset).astype(np.int64)
    ms = ms0 + np.floor_divide(whole, codes.PERIOD)
    chip = np.mod(whole, codes.PERIOD)
    levels = np.empty(len(whole))
    for (m, c), where in _group(ms, chip):
        levels[where] = 1.0 - 2.0 * codes.code_chip(key, sat, code, int(m), int(c))
    return levels


def _group(ms, chip):
    # one lookup per distinct chip; runs of samples share a chip
    change = np.flatnonzero((np.diff(ms) != 0) | (np.diff(chip) != 0)) + 1
    starts = np.concatenate(([0], change))
    ends = np.concatenate((change, [len(ms)]))
    for start, end in zip(starts, ends):
        yield (ms[start], chip[start]), slice(start, end)


def front_end(tag0, count, satellites, noise_sigma, seed):
    """fe bytes {I, Q} of fe cycles 0 to count-1 and the unquantized samples."""
    rng = np.random.default_rng(seed)
    k = np.arange(count)
    seconds = fe_time_ns(k) * 1e-9
    ms0, chip0 = tag_chips(tag0)
    receive = chip0 + fe_time_ticks(k) / TICKS_PER_CHIP

    x = noise_sigma * (rng.normal(size=count) + 1j * rng.normal(size=count))
    for sat in satellites:
        transmit = receive - sat.tau_chips
        pilot = code_levels(sat.key, sat.sat, 0, ms0, transmit)
        data = code_levels(sat.key, sat.sat, 1, ms0, transmit)
        rotation = np.exp(1j * (2 * np.pi * sat.doppler_hz * seconds + sat.phase))
        x = x + (sat.pilot_amp * pilot + sat.data_amp * data) * rotation

    i = np.clip(np.round(x.real), -7, 7).astype(np.int64)
    q = np.clip(np.round(x.imag), -7, 7).astype(np.int64)
    return ((i & 15) << 4) | (q & 15)


def expected_lag(tag, tau_chips, delay_ms, delay_chip, start_ticks):
    """Decimated sample at which the segment's first chip arrives.

    tag is the block tag and start_ticks the arrival of the block's input
    sample 0 counted in ticks from that tag (negative, since the tag is
    taken later).
    """
    ms, block = codes.segment_start(tag, delay_ms, delay_chip)
    tag_ms, tag_chip = tag_chips(tag)
    ms_offset = ((ms - tag_ms + (1 << 29)) & codes.MS_MASK) - (1 << 29)
    first_chip = ms_offset * codes.PERIOD + codes.BLOCK_CHIPS * block
    arrival_ticks = (first_chip + tau_chips - tag_chip) * TICKS_PER_CHIP
    return (arrival_ticks - start_ticks) * CORE_PERIOD_NS / (4 * FE_PERIOD_NS)
