"""Chain delay lines and the skew measurement against the reference chain."""

import numpy as np

from .sync import fraction, mag

LAGS = range(-4, 5)
INITIAL_DELAY = 8


def sign_plus(values):
    return np.where(values >= 0, 1, -1)


def measure_lag(x_re, x_im, ref_re, ref_im, body):
    """Best lag of one chain against the reference sign over the pilot body starting at body.

    Returns (lag or None when rejected, magnitudes for lags -4..4, the chain's body sum).
    """
    span = np.arange(body, body + 256)
    sr = sign_plus(ref_re[span])
    si = sign_plus(ref_im[span])
    mags = []
    for lag in LAGS:
        xr = x_re[span + lag]
        xi = x_im[span + lag]
        # x * conj(sr + j si)
        acc_re = int(np.sum(xr * sr + xi * si))
        acc_im = int(np.sum(xi * sr - xr * si))
        mags.append(int(mag(acc_re, acc_im)))
    power = int(np.sum(np.abs(x_re[span]) + np.abs(x_im[span])))
    return pilot_accept(mags, power), mags, power


def pilot_accept(mags, power):
    """Lag of an accepted pilot measurement, or None.

    The best lag must lie inside the span, carry at least half of the chain's body sum,
    stand out by a bend 2 (2 m0 - mm - mp) of at least m0, and have the other two within
    less than 6/16 of a sample of it by the parabolic fraction. A silent chain fails the last test.
    """
    best = int(np.argmax(mags))
    if best in (0, len(mags) - 1):
        return None
    m0, mm, mp = mags[best], mags[best - 1], mags[best + 1]
    bend = 2 * (2 * m0 - mm - mp)
    if 2 * m0 < power or bend < m0 or 16 * abs(mp - mm) >= 6 * bend:
        return None
    return best - 4


def preamble_lag(offset, reference_offset):
    """Whole-sample lag from two own-peak offsets in 1/16 sample, half rounded up."""
    return (offset - reference_offset + 8) >> 4


def pilot_fraction(mags, best):
    """Fraction of the pilot lag magnitudes around the best lag, None at the edge of the span."""
    if best in (0, len(mags) - 1):
        return None
    return fraction(mags[best], mags[best - 1], mags[best + 1])


def update_delay(delay, lag):
    return min(15, max(0, delay - lag))
