"""Bit-exact model of the correlation lane."""

import math

import numpy as np

N = 1024
HALF = N // 2
STAGES = 10
HALVE_LIMIT = 16384
SAMPLE_SCALE = 1024
CHIP_LEVEL = 8192


def sat16(x):
    return np.clip(x, -32768, 32767)


def rhe(x, k):
    """x / 2**k rounded half to even."""
    x = np.asarray(x, dtype=np.int64)
    quotient = x >> k
    remainder = x - (quotient << k)
    half = 1 << (k - 1)
    round_up = (remainder > half) | ((remainder == half) & ((quotient & 1) == 1))
    return quotient + round_up


def rhu(x, k):
    """x / 2**k rounded half up; used only to show the bias that rhe avoids."""
    x = np.asarray(x, dtype=np.int64)
    return (x + (1 << (k - 1))) >> k


def cmul(ar, ai, wr, wi):
    return (sat16(rhe(ar * wr - ai * wi, 15)),
            sat16(rhe(ar * wi + ai * wr, 15)))


def cmulc(ar, ai, wr, wi):
    return (sat16(rhe(ar * wr + ai * wi, 15)),
            sat16(rhe(ai * wr - ar * wi, 15)))


def twiddle(e):
    # Python's round() is half to even
    angle = 2 * math.pi * e / N
    return round(32767 * math.cos(angle)), round(-32767 * math.sin(angle))


TWIDDLE_RE = np.array([twiddle(e)[0] for e in range(HALF)], dtype=np.int64)
TWIDDLE_IM = np.array([twiddle(e)[1] for e in range(HALF)], dtype=np.int64)


def rev(p):
    return int(f"{p:010b}"[::-1], 2)


REV = np.array([rev(p) for p in range(N)], dtype=np.int64)


def pairs(h):
    top = np.array([i for i in range(N) if i % (2 * h) < h], dtype=np.int64)
    return top, top + h


def largest(re, im):
    return np.maximum(np.abs(re), np.abs(im)).max(axis=-1)


def add_halve(a, b, halve, rounding=rhe):
    total = a + b
    return sat16(np.where(halve[..., None], rounding(total, 1), total))


class Trace:
    """Per-stage record: halving flag, largest written component, saturations."""

    def __init__(self):
        self.halve = []
        self.largest = []
        self.saturations = []

    def add(self, halve, big, saturations):
        self.halve.append(np.asarray(halve).copy())
        self.largest.append(np.asarray(big).copy())
        self.saturations.append(np.asarray(saturations).copy())


def count_saturations(*values):
    return sum(((v > 32767) | (v < -32768)).sum(axis=-1) for v in values)


def dif_stage(re, im, stage, halve, trace=None, rounding=rhe):
    h = 1 << (STAGES - stage)
    top, bottom = pairs(h)
    e = (top % h) << (stage - 1)
    ar, ai = re[..., top], im[..., top]
    br, bi = re[..., bottom], im[..., bottom]

    sums = ar + br, ai + bi, ar - br, ai - bi
    if trace is not None:
        raw = [np.where(halve[..., None], rounding(s, 1), s) for s in sums]
        unsat = count_saturations(*raw)
    ur = add_halve(ar, br, halve, rounding)
    ui = add_halve(ai, bi, halve, rounding)
    vr = add_halve(ar, -br, halve, rounding)
    vi = add_halve(ai, -bi, halve, rounding)

    wr, wi = TWIDDLE_RE[e], TWIDDLE_IM[e]
    mr = rounding(vr * wr - vi * wi, 15)
    mi = rounding(vr * wi + vi * wr, 15)
    multiply = e != 0
    if trace is not None:
        unsat = unsat + count_saturations(np.where(multiply, mr, 0), np.where(multiply, mi, 0))
    vr = np.where(multiply, sat16(mr), vr)
    vi = np.where(multiply, sat16(mi), vi)

    out_re = re.copy()
    out_im = im.copy()
    out_re[..., top] = ur
    out_im[..., top] = ui
    out_re[..., bottom] = vr
    out_im[..., bottom] = vi
    if trace is not None:
        trace.add(halve, largest(out_re, out_im), unsat)
    return out_re, out_im


def dit_stage(re, im, stage, halve, trace=None, rounding=rhe):
    h = 1 << (stage - 1)
    top, bottom = pairs(h)
    e = (top % h) << (STAGES - stage)
    ar, ai = re[..., top], im[..., top]
    br, bi = re[..., bottom], im[..., bottom]

    wr, wi = TWIDDLE_RE[e], TWIDDLE_IM[e]
    mr = rounding(br * wr + bi * wi, 15)
    mi = rounding(bi * wr - br * wi, 15)
    multiply = e != 0
    unsat = 0
    if trace is not None:
        unsat = count_saturations(np.where(multiply, mr, 0), np.where(multiply, mi, 0))
    cr = np.where(multiply, sat16(mr), br)
    ci = np.where(multiply, sat16(mi), bi)

    if trace is not None:
        raw = [np.where(halve[..., None], rounding(s, 1), s)
               for s in (ar + cr, ai + ci, ar - cr, ai - ci)]
        unsat = unsat + count_saturations(*raw)
    out_re = re.copy()
    out_im = im.copy()
    out_re[..., top] = add_halve(ar, cr, halve, rounding)
    out_im[..., top] = add_halve(ai, ci, halve, rounding)
    out_re[..., bottom] = add_halve(ar, -cr, halve, rounding)
    out_im[..., bottom] = add_halve(ai, -ci, halve, rounding)
    if trace is not None:
        trace.add(halve, largest(out_re, out_im), unsat)
    return out_re, out_im


def spectrum_transform(i_samples, q_samples, trace=None):
    """S[k] in natural order and its exponent eS, from 1,024 4-bit samples."""
    re = SAMPLE_SCALE * np.asarray(i_samples, dtype=np.int64)
    im = SAMPLE_SCALE * np.asarray(q_samples, dtype=np.int64)
    halve = np.zeros(re.shape[:-1], dtype=bool)
    exponent = np.zeros(re.shape[:-1], dtype=np.int64)
    for stage in range(1, STAGES + 1):
        re, im = dif_stage(re, im, stage, halve, trace)
        exponent = exponent + halve
        halve = largest(re, im) >= HALVE_LIMIT
    # bit-reversed to natural order
    return re[..., REV], im[..., REV], exponent


def code_samples(chips):
    """Code transform input from 256 chip bits (0 is +1, 1 is -1)."""
    chips = np.asarray(chips, dtype=np.int64)
    level = np.where(chips == 0, CHIP_LEVEL, -CHIP_LEVEL)
    re = np.zeros(chips.shape[:-1] + (N,), dtype=np.int64)
    re[..., :HALF] = np.repeat(level, 2, axis=-1)
    return re, np.zeros_like(re)


def mag(re, im):
    a = np.abs(re)
    b = np.abs(im)
    return np.maximum(a, b) + (np.minimum(a, b) >> 1)


def peak_list(magnitudes):
    """Four strongest lags of one hypothesis, an earlier lag winning a tie."""
    entries = [(0, 0)] * 4
    total = 0
    for lag, value in enumerate(int(m) for m in magnitudes):
        total += value
        if value > entries[3][0]:
            place = 0
            while entries[place][0] >= value:
                place += 1
            entries = entries[:place] + [(value, lag)] + entries[place:3]
    return entries, total


def lag_magnitudes(spectrum_re, spectrum_im, spectrum_exp, chips, bin_index, trace=None,
                   rounding=rhe, fixed_halving=False):
    """Hypothesis exponent eH and mag(r[j]) for j = 0..511.

    Leading axes of chips, bin_index and the spectrum broadcast as a batch.
    rounding and fixed_halving select the rejected arithmetic of the
    threshold study, halving every stage with round half up.
    """
    def decide(re, im):
        if fixed_halving:
            return np.ones(batch, dtype=bool)
        return largest(re, im) >= HALVE_LIMIT

    re, im = code_samples(chips)
    batch = re.shape[:-1]
    spectrum_re = np.broadcast_to(spectrum_re, batch + (N,))
    spectrum_im = np.broadcast_to(spectrum_im, batch + (N,))
    bin_index = np.broadcast_to(np.asarray(bin_index, dtype=np.int64), batch)
    exponent = np.broadcast_to(np.asarray(spectrum_exp, dtype=np.int64), batch).copy()

    # code transform, hypothesis stages 1 to 10
    halve = np.full(batch, fixed_halving)
    for stage in range(1, STAGES + 1):
        re, im = dif_stage(re, im, stage, halve, trace, rounding)
        exponent = exponent + halve
        halve = decide(re, im)

    # Doppler product, index p holds C[rev(p)]
    source = (REV + bin_index[..., None]) % N
    sr = np.take_along_axis(spectrum_re, source, axis=-1)
    si = np.take_along_axis(spectrum_im, source, axis=-1)
    pr = rounding(sr * re + si * im, 15)
    pi = rounding(si * re - sr * im, 15)
    re, im = sat16(pr), sat16(pi)
    if trace is not None:
        trace.largest[-1] = largest(re, im)
        trace.saturations[-1] = trace.saturations[-1] + count_saturations(pr, pi)
    halve = decide(re, im)

    # inverse transform, hypothesis stages 11 to 20
    for stage in range(1, STAGES + 1):
        re, im = dit_stage(re, im, stage, halve, trace, rounding)
        exponent = exponent + halve
        halve = decide(re, im)

    return exponent, mag(re[..., :HALF], im[..., :HALF])


def correlate(spectrum_re, spectrum_im, spectrum_exp, chips, bin_index, trace=None, **variant):
    """One hypothesis: returns (eH, sum, [(mag, lag)] x 4).

    With a batch of hypotheses the result is a list of such tuples.
    """
    exponent, magnitudes = lag_magnitudes(spectrum_re, spectrum_im, spectrum_exp, chips, bin_index,
                                          trace, **variant)
    batch = magnitudes.shape[:-1]
    if not batch:
        entries, total = peak_list(magnitudes)
        return int(exponent), total, entries
    results = []
    for index in np.ndindex(*batch):
        entries, total = peak_list(magnitudes[index])
        results.append((int(exponent[index]), total, entries))
    return results


def unpack_samples(lines):
    """Ping-pong bytes {I[3:0], Q[3:0]} to signed I and Q."""
    values = np.array([int(v, 16) if isinstance(v, str) else v for v in lines], dtype=np.int64)
    i = (values >> 4) & 15
    q = values & 15
    return np.where(i >= 8, i - 16, i), np.where(q >= 8, q - 16, q)


def pack_sample(i, q):
    return ((int(i) & 15) << 4) | (int(q) & 15)


def chunk_words_to_chips(words):
    return [(words[c >> 5] >> (c & 31)) & 1 for c in range(256)]


def chips_to_chunk_words(chips):
    words = [0] * 8
    for c, bit in enumerate(chips):
        words[c >> 5] |= int(bit) << (c & 31)
    return words
