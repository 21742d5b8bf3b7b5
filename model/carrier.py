"""Carrier removal, sum of four and requantization."""

import math

import numpy as np

from lane_model import rhe

COS = [round(31 * math.cos(2 * math.pi * k / 32)) for k in range(32)]
SIN = [round(31 * math.sin(2 * math.pi * k / 32)) for k in range(32)]


def unpack(values):
    values = np.asarray(values, dtype=np.int64)
    i = (values >> 4) & 15
    q = values & 15
    return np.where(i >= 8, i - 16, i), np.where(q >= 8, q - 16, q)


def pack(i, q):
    return ((np.asarray(i, dtype=np.int64) & 15) << 4) | (np.asarray(q, dtype=np.int64) & 15)


def decimate(samples, step, qshift):
    """Input bytes {I, Q} of one block, from its sample 0, to decimated bytes.

    A trailing group of fewer than four samples gives no output.
    """
    i, q = unpack(samples)
    n = np.arange(len(i), dtype=np.int64)
    index = ((n * step) & 0xFFFFFFFF) >> 27
    c = np.array(COS, dtype=np.int64)[index]
    s = np.array(SIN, dtype=np.int64)[index]
    mixed_i = i * c + q * s
    mixed_q = q * c - i * s

    groups = len(i) // 4
    sum_i = mixed_i[:4 * groups].reshape(groups, 4).sum(axis=1)
    sum_q = mixed_q[:4 * groups].reshape(groups, 4).sum(axis=1)
    if qshift:
        sum_i = rhe(sum_i, qshift)
        sum_q = rhe(sum_q, qshift)
    return pack(np.clip(sum_i, -7, 7), np.clip(sum_q, -7, 7))
