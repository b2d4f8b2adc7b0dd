"""Bit-exact model of the power-iteration precoder (bte_precoder)."""

import math

import numpy as np

from .fixed import bitlen, sat

CHAINS = 4
PORTS = 4
SITES = 8
SEED_LIMIT_BITS = 16
START_MARKER = 0xFE
END_MARKER = 0xFF

# Complex values are (re, im) pairs of int64 arrays with an optional leading
# subcarrier axis. No intermediate value reaches 2^40, so int64 stays exact.


# Helpers

def _round_away(value):
    return int(math.floor(abs(value) + 0.5)) * (1 if value >= 0 else -1)


# Channel input

def split_channel(channel):
    """Integer (re, im) of H indexed [chain][port][subcarrier].

    Accepts a complex array with integer parts or a pair of integer arrays.
    Returns int64 arrays shaped [subcarrier][chain][port].
    """
    if isinstance(channel, tuple):
        real, imag = (np.asarray(part) for part in channel)
    else:
        channel = np.asarray(channel)
        real, imag = channel.real, channel.imag
    if real.shape[:2] != (CHAINS, PORTS) or real.shape != imag.shape:
        raise ValueError("H must be shaped [4][4][subcarriers]")
    for part in (real, imag):
        if np.any(np.asarray(part, dtype=float) != np.rint(np.asarray(part, dtype=float))):
            raise ValueError("H must be integer valued")
        if np.any(np.asarray(part, dtype=float) > 32767) or np.any(np.asarray(part, dtype=float) < -32768):
            raise ValueError("H exceeds the 16-bit channel format")
    real = np.moveaxis(np.asarray(real, dtype=np.int64), -1, 0)
    imag = np.moveaxis(np.asarray(imag, dtype=np.int64), -1, 0)
    return real, imag


# Gram matrix

def gram(h_re, h_im):
    """Scaled Gram matrix R = conj(H H^H) of one or many 4x4 channels.

    h_re, h_im are [..., chain, port]. Returns full Hermitian (re, im) with the
    lower triangle taken as the conjugate of the stored upper triangle.
    """
    h_re = np.asarray(h_re, dtype=np.int64)
    h_im = np.asarray(h_im, dtype=np.int64)
    r_re = np.einsum("...ip,...jp->...ij", h_re, h_re) + np.einsum("...ip,...jp->...ij", h_im, h_im)
    r_im = np.einsum("...ip,...jp->...ij", h_re, h_im) - np.einsum("...ip,...jp->...ij", h_im, h_re)

    diagonal_max = np.max(np.diagonal(r_re, axis1=-2, axis2=-1), axis=-1)
    exponent = np.maximum(0, bitlen(diagonal_max) - 17)[..., None, None]
    r_re = r_re >> exponent
    r_im = r_im >> exponent

    upper = np.triu(np.ones((CHAINS, CHAINS), dtype=bool), 1)
    lower = upper.T
    r_re = np.where(lower, np.swapaxes(r_re, -1, -2), r_re)
    r_im = np.where(lower, -np.swapaxes(r_im, -1, -2), r_im)
    r_im = np.where(np.eye(CHAINS, dtype=bool), 0, r_im)
    return r_re, r_im


# Reciprocal square root

def rsqrt_table():
    """T[idx] for idx 32 to 127 (entries below 32 are never addressed)."""
    table = np.zeros(128, dtype=np.int64)
    for index in range(32, 128):
        table[index] = _round_away(2.0 ** 31 / math.sqrt((index + 0.5) * 2.0 ** 25))
    return table


RSQRT_TABLE = rsqrt_table()


def rsqrt(norm):
    """Return (Y1, p) for norms between 2^30 and 2^35."""
    norm = np.asarray(norm, dtype=np.int64)
    p = np.where(norm < (1 << 32), 0, np.where(norm < (1 << 34), 1, 2))
    x = norm >> (2 * p)
    index = x >> 25
    y0 = RSQRT_TABLE[index]
    a = (y0 * y0) >> 16
    c = ((x >> 14) * a) >> 16
    y1 = (y0 * (3 * (1 << 16) - c)) >> 17
    return y1, p


# Seeds

def seed(stream):
    """Seed vector V_s as (re, im), 2^13 j^(s i mod 4)."""
    rotation = [(1, 0), (0, 1), (-1, 0), (0, -1)]
    real = np.zeros(CHAINS, dtype=np.int64)
    imag = np.zeros(CHAINS, dtype=np.int64)
    for chain in range(CHAINS):
        unit = rotation[(stream % 4) * chain % 4]
        real[chain] = unit[0] << 13
        imag[chain] = unit[1] << 13
    return real, imag


# Masked chains

def zero_chains(h_re, h_im):
    """Chains whose H is zero on every port and subcarrier given, as a bit mask."""
    zero = np.all((np.asarray(h_re) == 0) & (np.asarray(h_im) == 0), axis=(0, 2))
    return sum(1 << chain for chain in range(CHAINS) if zero[chain])


# Power step

def step(r_re, r_im, v_re, v_im, stream, mask=0):
    """One power step. Returns (v_re, v_im, seeded) with seeded per subcarrier.

    Entries of w on the chains set in mask are zeroed before the normalization.
    """
    r_re = np.asarray(r_re, dtype=np.int64)
    r_im = np.asarray(r_im, dtype=np.int64)
    v_re = np.asarray(v_re, dtype=np.int64)
    v_im = np.asarray(v_im, dtype=np.int64)

    w_re = np.einsum("...ij,...j->...i", r_re, v_re) - np.einsum("...ij,...j->...i", r_im, v_im)
    w_im = np.einsum("...ij,...j->...i", r_re, v_im) + np.einsum("...ij,...j->...i", r_im, v_re)
    running = np.array([not mask >> chain & 1 for chain in range(CHAINS)])
    w_re = np.where(running, w_re, 0)
    w_im = np.where(running, w_im, 0)

    magnitude = np.bitwise_or.reduce(np.concatenate([np.abs(w_re), np.abs(w_im)], axis=-1), axis=-1)
    length = bitlen(magnitude)
    seeded = length < SEED_LIMIT_BITS

    shift = np.maximum(length - 16, 0)[..., None]
    w_re = w_re >> shift
    w_im = w_im >> shift

    norm = np.sum(w_re * w_re + w_im * w_im, axis=-1)
    norm = np.where(seeded, 1 << 32, norm)
    y1, p = rsqrt(norm)
    y1 = y1[..., None]
    p = p[..., None]
    out_re = (w_re * y1 + (np.int64(1) << (16 + p))) >> (17 + p)
    out_im = (w_im * y1 + (np.int64(1) << (16 + p))) >> (17 + p)

    seed_re, seed_im = seed(stream)
    out_re = np.where(seeded[..., None], seed_re, out_re)
    out_im = np.where(seeded[..., None], seed_im, out_im)
    if np.any(np.abs(out_re) > 32767) or np.any(np.abs(out_im) > 32767):
        raise AssertionError("vector left the 16-bit range")
    return out_re, out_im, seeded


# Deflation

def deflate(v1_re, v1_im, v0_re, v0_im):
    """Remove the v0 component from v1 (point-to-point stream 1)."""
    v1_re = np.asarray(v1_re, dtype=np.int64)
    v1_im = np.asarray(v1_im, dtype=np.int64)
    v0_re = np.asarray(v0_re, dtype=np.int64)
    v0_im = np.asarray(v0_im, dtype=np.int64)

    g_re = np.sum(v0_re * v1_re + v0_im * v1_im, axis=-1, keepdims=True)
    g_im = np.sum(v0_re * v1_im - v0_im * v1_re, axis=-1, keepdims=True)
    g_re = (g_re + (1 << 13)) >> 14
    g_im = (g_im + (1 << 13)) >> 14

    p_re = (g_re * v0_re - g_im * v0_im + (1 << 13)) >> 14
    p_im = (g_re * v0_im + g_im * v0_re + (1 << 13)) >> 14
    return sat(v1_re - p_re, 16), sat(v1_im - p_im, 16)


# Weights

def weights(v_re, v_im):
    """12-bit weights, W = sat_12((v + 8) >> 4)."""
    return sat((np.asarray(v_re, dtype=np.int64) + 8) >> 4, 12), \
        sat((np.asarray(v_im, dtype=np.int64) + 8) >> 4, 12)


# Engine state and frame

class Precoder:
    """Warm-start state of bte_precoder and its frame schedule."""

    def __init__(self, variant=0, nused=208):
        if variant not in (0, 1):
            raise ValueError("VARIANT is 0 or 1")
        if nused % 16 or not 16 <= nused <= 256:
            raise ValueError("NUSED must be a multiple of 16 up to 256")
        self.VARIANT = variant
        self.NUSED = nused
        self.reset()

    def reset(self):
        zeros = np.zeros((self.NUSED, CHAINS), dtype=np.int64)
        if self.VARIANT == 0:
            self.vectors = [(zeros.copy(), zeros.copy()) for _ in range(2)]
        else:
            self.vectors = [(zeros.copy(), zeros.copy()) for _ in range(SITES)]
            gram_zero = np.zeros((self.NUSED, CHAINS, CHAINS), dtype=np.int64)
            self.grams = [(gram_zero.copy(), gram_zero.copy()) for _ in range(SITES)]
            self.active = 0

    def run_frame(self, channel, frame_number=0, pilot_site=0, active_sites=0xFF):
        """Run one frame and return its records.

        channel is H[chain][port][subcarrier] for at least NUSED subcarriers.
        Records map (stream or site, subcarrier) to (weights, seed flag), the
        weights being the eight 12-bit values (I0, Q0, I1, Q1, I2, Q2, I3, Q3).
        The frame number only labels the frame and never changes a result.
        """
        records = {}
        for stream, (v_re, v_im, seeded) in self.frame_vectors(channel, pilot_site, active_sites).items():
            w_re, w_im = weights(v_re, v_im)
            for subcarrier in range(self.NUSED):
                values = []
                for chain in range(CHAINS):
                    values.append(int(w_re[subcarrier, chain]))
                    values.append(int(w_im[subcarrier, chain]))
                records[(stream, subcarrier)] = (tuple(values), bool(seeded[subcarrier]))
        return records

    def frame_vectors(self, channel, pilot_site=0, active_sites=0xFF):
        """Run one frame and return {stream or site: (v_re, v_im, seed flags)}."""
        h_re, h_im = split_channel(channel)
        h_re = h_re[:self.NUSED]
        h_im = h_im[:self.NUSED]
        if h_re.shape[0] != self.NUSED:
            raise ValueError("H has fewer than NUSED subcarriers")
        if self.VARIANT == 0:
            return self._frame_point_to_point(h_re, h_im)
        return self._frame_hub(h_re, h_im, pilot_site, active_sites)

    def _frame_point_to_point(self, h_re, h_im):
        r_re, r_im = gram(h_re, h_im)
        v0_re, v0_im = self.vectors[0]
        v1_re, v1_im = self.vectors[1]

        v0_re, v0_im, seeded_a = step(r_re, r_im, v0_re, v0_im, 0)
        v0_re, v0_im, seeded_b = step(r_re, r_im, v0_re, v0_im, 0)
        flag0 = seeded_a | seeded_b

        v1_re, v1_im = deflate(v1_re, v1_im, v0_re, v0_im)
        v1_re, v1_im, seeded_a = step(r_re, r_im, v1_re, v1_im, 1)
        v1_re, v1_im = deflate(v1_re, v1_im, v0_re, v0_im)
        v1_re, v1_im, seeded_b = step(r_re, r_im, v1_re, v1_im, 1)
        flag1 = seeded_a | seeded_b

        self.vectors = [(v0_re, v0_im), (v1_re, v1_im)]
        return {0: (v0_re, v0_im, flag0), 1: (v1_re, v1_im, flag1)}

    def _frame_hub(self, h_re, h_im, pilot_site, active_sites):
        if not 0 <= pilot_site < SITES or not 0 <= active_sites <= 0xFF:
            raise ValueError("bad hub frame descriptor")

        # A newly active site is cleared before its own pilots of this frame
        # are loaded, so pilots that arrive with the activation are kept.
        rising = active_sites & ~self.active
        for site in range(SITES):
            if rising >> site & 1:
                self.grams[site] = tuple(np.zeros_like(part) for part in self.grams[site])
                self.vectors[site] = tuple(np.zeros_like(part) for part in self.vectors[site])
        self.active = active_sites

        self.grams[pilot_site] = gram(h_re, h_im)

        # A site's stored R can predate a chain's mask, so every step drops the
        # chains whose H is all zero in this frame.
        mask = zero_chains(h_re, h_im)
        result = {}
        for site in range(SITES):
            if not active_sites >> site & 1:
                continue
            r_re, r_im = self.grams[site]
            v_re, v_im = self.vectors[site]
            v_re, v_im, seeded = step(r_re, r_im, v_re, v_im, site, mask)
            self.vectors[site] = (v_re, v_im)
            result[site] = (v_re, v_im, seeded)
        return result


# Weight FIFO entries

def pack_record(stream, subcarrier, values, seeded):
    """108-bit weight FIFO entry of one record."""
    word = (int(seeded) << 107) | ((stream & 7) << 104) | ((subcarrier & 0xFF) << 96)
    for position, value in enumerate(values):
        word |= (value & 0xFFF) << (84 - 12 * position)
    return word


def pack_marker(kind, frame_number):
    """Frame-start (0xFE) or frame-end (0xFF) entry."""
    return (kind << 96) | (frame_number & 0xFFFF)


def unpack_entry(word):
    """(seeded, stream, subcarrier, values) of a 108-bit entry."""
    values = []
    for position in range(8):
        field = (word >> (84 - 12 * position)) & 0xFFF
        values.append(field - 4096 if field & 0x800 else field)
    return bool(word >> 107 & 1), word >> 104 & 7, word >> 96 & 0xFF, tuple(values)
