"""Numerology, preamble and pilot sequences."""

from dataclasses import dataclass

import numpy as np

from .fixed import lfsr_bits

FFT_SIZE = 256
CP_LEN = 32
SYMBOL_LEN = 288
PILOT_SYMBOLS = 4
FIRST_SWEEP_SYMBOL = 5
BEAMS = 64


@dataclass(frozen=True)
class Config:
    frame_len: int = 10000
    nsym: int = 34
    nused: int = 208

    @property
    def blocks(self):
        return self.nused // 16

    @property
    def guard_count(self):
        return FFT_SIZE - self.nused - 1


SHORT = Config(frame_len=2880, nsym=9, nused=32)
FULL = Config(frame_len=10000, nsym=34, nused=208)
FULL_208 = FULL
FULL_192 = Config(frame_len=10000, nsym=34, nused=192)


def used_bin(s, nused):
    half = nused // 2
    return FFT_SIZE - half + s if s < half else s - half + 1


def used_bins(nused):
    return np.array([used_bin(s, nused) for s in range(nused)])


def guard_bins(nused):
    return np.arange(nused // 2 + 1, FFT_SIZE - nused // 2)


def preamble_signs():
    """Sign pairs (a[m], b[m]) of the 64-sample preamble sequence."""
    r = lfsr_bits(7, 6, 0x7F, 128)
    a = np.array([1 - 2 * r[2 * m] for m in range(64)], dtype=np.int64)
    b = np.array([1 - 2 * r[2 * m + 1] for m in range(64)], dtype=np.int64)
    return a, b


def preamble_symbol(amplitude):
    """Preamble with its cyclic prefix, 288 complex samples."""
    a, b = preamble_signs()
    n = np.arange(FFT_SIZE)
    body = amplitude * (a[n % 64] + 1j * b[n % 64])
    return np.concatenate([body[-CP_LEN:], body])


def pilot_signs():
    t = lfsr_bits(9, 5, 0x1FF, 208)
    return np.array([1 - 2 * bit for bit in t], dtype=np.int64)


def bitreverse8(value):
    return int("{:08b}".format(value)[::-1], 2)


BITREVERSE = np.array([bitreverse8(p) for p in range(FFT_SIZE)])
