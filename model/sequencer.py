"""Search decisions, hypothesis order and the result word."""

from dataclasses import dataclass
from typing import NamedTuple

HYPOTHESIS_CYCLES = 10520
QUEUE_LIMIT = 4


@dataclass(frozen=True)
class Hypothesis:
    sat: int
    code: int
    bin: int


@dataclass(frozen=True)
class LaneResult:
    exponent: int
    total: int
    entries: tuple  # four (mag, lag), strongest first


class Search(NamedTuple):
    issued: list
    words: list
    cycles: int


def bin_list(first, count_m1):
    """Doppler bins of a search: first plus 0 to count-1 in 6-bit two's complement."""
    out = []
    for n in range(count_m1 + 1):
        value = (first + n) & 0x3F
        out.append(value - 64 if value >= 32 else value)
    return out


def pilot_order(sat_enable, first, count_m1):
    return [Hypothesis(sat, 0, d)
            for sat in range(16) if (sat_enable >> sat) & 1
            for d in bin_list(first, count_m1)]


def above(magnitude, total, threshold):
    # a block of zeros has sum 0 and must never detect
    return total != 0 and magnitude * 8192 >= threshold * total


def pilot_detected(result, threshold):
    return above(result.entries[0][0], result.total, threshold)


def confirm(pilot, data, threshold):
    """The data list entry that makes a hit, or None."""
    pilot_lag = pilot.entries[0][1]
    for magnitude, lag in data.entries:
        if above(magnitude, data.total, threshold) and abs(lag - pilot_lag) <= 1:
            return magnitude, lag
    return None


def magnitude_field(exponent, magnitude):
    return ((exponent & 0x1F) << 11) | ((magnitude >> 5) & 0x7FF)


def result_word(snapshot, sat, bin_index, pilot, data_entry, data):
    return ((snapshot & 0xF) << 60
            | (sat & 0xF) << 56
            | (bin_index & 0x3F) << 50
            | pilot.entries[0][1] << 41
            | data_entry[1] << 32
            | magnitude_field(pilot.exponent, pilot.entries[0][0]) << 16
            | magnitude_field(data.exponent, data_entry[0]))


def unpack_result(word):
    bin_index = (word >> 50) & 0x3F
    return {
        "snapshot": (word >> 60) & 0xF,
        "sat": (word >> 56) & 0xF,
        "bin": bin_index - 64 if bin_index >= 32 else bin_index,
        "pilot_lag": (word >> 41) & 0x1FF,
        "data_lag": (word >> 32) & 0x1FF,
        "pilot_exp": (word >> 27) & 0x1F,
        "pilot_mag": ((word >> 16) & 0x7FF) << 5,
        "data_exp": (word >> 11) & 0x1F,
        "data_mag": (word & 0x7FF) << 5,
    }


def search(snapshot, sat_enable, first, count_m1, thr_pilot, thr_data, run, lanes=2,
           cycles=HYPOTHESIS_CYCLES):
    """Search of one snapshot.

    run(hypothesis) gives its LaneResult. Every hypothesis is taken to last
    the same number of cycles, which fixes the order of issue and of hits.
    Returns (issue order, result words in order of leaving).
    """
    pilots = pilot_order(sat_enable, first, count_m1)
    queue = []
    lane_busy = [None] * lanes  # (finish time, hypothesis, pilot result)
    pilot_results = {}
    issued = []
    words = []
    now = 0
    while pilots or queue or any(lane_busy):
        # lowest free lane takes the next hypothesis
        for lane in range(lanes):
            if lane_busy[lane] is not None:
                continue
            in_flight = sum(1 for busy in lane_busy if busy and busy[1].code == 0)
            if queue:
                hypothesis = queue.pop(0)
            elif pilots and len(queue) + in_flight < QUEUE_LIMIT:
                hypothesis = pilots.pop(0)
            else:
                continue
            issued.append(hypothesis)
            lane_busy[lane] = (now + cycles, hypothesis)

        # finish in lane order at the next finishing time
        now = min(busy[0] for busy in lane_busy if busy)
        for lane in range(lanes):
            busy = lane_busy[lane]
            if busy is None or busy[0] != now:
                continue
            lane_busy[lane] = None
            hypothesis = busy[1]
            result = run(hypothesis)
            if hypothesis.code == 0:
                pilot_results[(hypothesis.sat, hypothesis.bin)] = result
                if pilot_detected(result, thr_pilot):
                    queue.append(Hypothesis(hypothesis.sat, 1, hypothesis.bin))
                    assert len(queue) <= QUEUE_LIMIT
            else:
                pilot = pilot_results[(hypothesis.sat, hypothesis.bin)]
                entry = confirm(pilot, result, thr_data)
                if entry is not None:
                    words.append(result_word(snapshot, hypothesis.sat, hypothesis.bin, pilot, entry, result))
    return Search(issued, words, now)
