"""Preamble correlators, symbol timing, CFO estimate, CORDIC and each chain's own peak."""

import math

import numpy as np

from .sequences import preamble_signs

A_SIGN, B_SIGN = preamble_signs()
CORDIC_ANGLES = [int(math.floor(65536 * math.atan(2.0 ** -i) / (2 * math.pi) + 0.5)) for i in range(14)]
CONFIRM_OFFSETS = (0, 64, 128, 192)

# Own peaks are searched over p0 + 128 + l, l = -4 .. 4, and every chain's result
# is handed to the deskew with a strobe when x_index = b0 + OWN_READY.
OWN_REPEAT = 128
OWN_SPAN = 4
OWN_READY = 280


def mag(re, im):
    """max + min/2 magnitude estimate, for ints or integer arrays."""
    abs_re = np.abs(re)
    abs_im = np.abs(im)
    return np.maximum(abs_re, abs_im) + (np.minimum(abs_re, abs_im) >> 1)


def correlate(y_re, y_im, start, stop):
    """c[n], S[n] for n in [start, stop) from reference-chain samples (start >= 63)."""
    index = np.arange(start, stop)[:, None] - 63 + np.arange(64)[None, :]
    window_re = y_re[index]
    window_im = y_im[index]
    # (a - jb)(yr + j yi) = (a yr + b yi) + j(a yi - b yr)
    c_re = window_re @ A_SIGN + window_im @ B_SIGN
    c_im = window_im @ A_SIGN - window_re @ B_SIGN
    s = np.abs(window_re).sum(axis=1) + np.abs(window_im).sum(axis=1)
    return c_re, c_im, s


def hits(c_re, c_im, s, sync_min):
    return (4 * mag(c_re, c_im) >= 3 * s) & (s >= sync_min)


def combine(chain_mags, chain_hits, mask):
    """M[n] and hit[n] over the chains unmasked in the mask of sample n."""
    unmasked = ((mask[None, :] >> np.arange(4)[:, None]) & 1) == 0
    total = np.where(unmasked, chain_mags, 0).sum(axis=0)
    combined = (unmasked & chain_hits).any(axis=0)
    return total, combined


def timing_chains(mask):
    """U as a 4-bit field, a one for every chain unmasked in mask."""
    return ~int(mask) & 0xF


def lead_chain(chain_mags, mask, p0):
    """Largest mag_k[p0] among the chains unmasked at p0, the lowest on a tie, or None."""
    unmasked = timing_chains(mask[p0])
    best = None
    for k in range(4):
        if unmasked >> k & 1 and (best is None or chain_mags[k, p0] > chain_mags[best, p0]):
            best = k
    return best


def fraction(m0, mm, mp):
    """16 (mp - mm) / (2 (2 m0 - mm - mp)), truncated toward zero and saturated to -8 .. 8, 0 if b <= 0."""
    b = 2 * (2 * m0 - mm - mp)
    if b <= 0:
        return 0
    numerator = 16 * (mp - mm)
    value = numerator // b if numerator >= 0 else -(-numerator // b)
    return max(-8, min(8, value))


def own_peak(chain_mags, chain_hits, p0, k, clear=None):
    """Chain k's peak on the third repeat: (detected, offset o_k in 1/16 sample, peak, sharp).

    clear(first, last) says whether chain k is neither lost nor host-masked over those samples.
    """
    centre = p0 + OWN_REPEAT
    window = [int(chain_mags[k, centre + lag]) for lag in range(-OWN_SPAN, OWN_SPAN + 1)]
    lag = int(np.argmax(window)) - OWN_SPAN
    m0 = window[lag + OWN_SPAN]

    # no fit at the edge of the span, where one neighbour lies outside it
    offset = 16 * lag
    if abs(lag) < OWN_SPAN:
        offset += fraction(m0, window[lag + OWN_SPAN - 1], window[lag + OWN_SPAN + 1])

    sharp = all(2 * window[i] <= m0 for i in range(len(window)) if abs(i - OWN_SPAN - lag) >= 2)
    detected = bool(chain_hits[k, centre + lag]) and bool(chain_hits[k, centre + 64 + lag])
    if clear is not None:
        detected = detected and clear(centre + lag - 63, p0 - 63 + OWN_READY)
    return detected, offset, m0, sharp


def cordic_angle(z_re, z_im):
    """Angle of z in units of 2 pi / 65536, as a 16-bit signed value."""
    x = z_re >> 12
    y = z_im >> 12
    t = 0
    if x < 0:
        x, y, t = -x, -y, 32768
    for i in range(14):
        if y >= 0:
            x, y, t = x + (y >> i), y - (x >> i), t + CORDIC_ANGLES[i]
        else:
            x, y, t = x - (y >> i), y + (x >> i), t - CORDIC_ANGLES[i]
    t &= 0xFFFF
    return t - 65536 if t & 0x8000 else t


def cfo_theta(c_re, c_im, p0):
    """Frequency estimate from the four correlator peaks of one preamble."""
    peaks = [(int(c_re[p0 + 64 * r]) >> 4, int(c_im[p0 + 64 * r]) >> 4) for r in range(4)]
    z_re = 0
    z_im = 0
    for r in range(1, 4):
        cr, ci = peaks[r]
        pr, pi = peaks[r - 1]
        z_re += cr * pr + ci * pi
        z_im += ci * pr - cr * pi
    return cordic_angle(z_re, z_im), (z_re, z_im)


class Timing:
    """Search and locked state machines over a growing correlator record.

    feed(n) is called once per sample index after mag_k, hit and the mask of n
    are known. It returns a frame dict when a frame's timing is decided. A window
    sums mag_k over the chains unmasked at its last sample, and the prefix rule
    over the chains unmasked at both of its samples.
    """

    def __init__(self, frame_len, chain_mags, hit, mask):
        self.frame_len = frame_len
        self.chain_mags = chain_mags
        self.hit = hit
        self.mask = mask
        self.locked = False
        self.search_from = 63
        self.candidate = None
        self.peak = None
        self.moved = False
        self.p0 = None
        self.misses = 0
        self.frame_count = -1

    def _sum(self, chains, low, high):
        picked = [k for k in range(4) if chains >> k & 1]
        if not picked:
            return np.zeros(high - low + 1, dtype=np.int64)
        return self.chain_mags[picked, low:high + 1].sum(axis=0)

    def _argmax(self, low, high):
        return low + int(np.argmax(self._sum(timing_chains(self.mask[high]), low, high)))

    def _confirmed(self, p):
        return all(self.hit[p + offset] for offset in CONFIRM_OFFSETS)

    def _frame(self, p0, confirmed, locked=True):
        self.frame_count = (self.frame_count + 1) & 0xFFFF
        self.p0 = p0
        return {"p0": p0, "b0": p0 - 63, "confirmed": confirmed, "locked": locked,
                "frame_count": self.frame_count, "prefix_moved": self.moved}

    def feed(self, n):
        if not self.locked:
            if self.candidate is None and self.peak is None:
                if n >= self.search_from and self.hit[n]:
                    self.candidate = n
            if self.candidate is not None and n == self.candidate + 3:
                self.peak = self._argmax(self.candidate, self.candidate + 3)
                self.moved = False
                self.candidate = None

            # A first peak well below the one a repeat later is the half peak of the
            # cyclic prefix, so the candidate moves there once and is checked again.
            if self.peak is not None and not self.moved and n == self.peak + 64:
                both = timing_chains(self.mask[self.peak]) & timing_chains(self.mask[n])
                if 4 * int(self._sum(both, self.peak, self.peak)[0]) < 3 * int(self._sum(both, n, n)[0]):
                    self.peak = n
                    self.moved = True
                    return None

            if self.peak is not None and n == self.peak + 192:
                p = self.peak
                self.peak = None
                if self._confirmed(p):
                    self.locked = True
                    self.misses = 0
                    return self._frame(p, True)
                self.search_from = p + 193
            return None

        expected = self.p0 + self.frame_len
        if n == expected + 3:
            self.peak = self._argmax(expected - 3, expected + 3)
            self.moved = False
        if self.peak is not None and n == self.peak + 192:
            p = self.peak
            self.peak = None
            if self._confirmed(p):
                self.misses = 0
                return self._frame(p, True)
            # The fourth miss in a row still runs its frame on the flywheel, then drops the lock.
            self.misses += 1
            if self.misses == 4:
                self.locked = False
                self.misses = 0
                self.search_from = p + 193
                return self._frame(expected, False, locked=False)
            return self._frame(expected, False)
        return None
