"""Chain delay lines and the skew measurement against the reference chain."""

import numpy as np

from .sync import fraction, mag

LAGS = range(-4, 5)
INITIAL_DELAY = 8
CHECK_LAGS = (-1, 1)


def sign_plus(values):
    return np.where(values >= 0, 1, -1)


def measure_lag(x_re, x_im, ref_re, ref_im, body):
    """Best lag of one chain against the reference signs over the symbol body starting at body.

    Returns (lag or None when rejected, magnitudes for lags -4..4, the chain's body sum).
    """
    span = np.arange(body, body + 256)
    sr = sign_plus(ref_re[span])
    si = sign_plus(ref_im[span])
    taps = span[:, None] + np.arange(LAGS.start, LAGS.stop)[None, :]
    xr = x_re[taps]
    xi = x_im[taps]
    # x * conj(sr + j si)
    acc_re = (xr * sr[:, None] + xi * si[:, None]).sum(axis=0)
    acc_im = (xi * sr[:, None] - xr * si[:, None]).sum(axis=0)
    mags = [int(m) for m in mag(acc_re, acc_im)]
    power = int(np.sum(np.abs(x_re[span]) + np.abs(x_im[span])))
    return pilot_accept(mags, power), mags, power


def pilot_accept(mags, power):
    """Lag of an accepted measurement, or None.

    The best lag must carry at least half of the chain's body sum, stand out by a bend
    2 (2 m0 - mm - mp) of at least m0, and have the other two within less than 6/16 of a
    sample of it by the parabolic fraction. A silent chain fails the last test. At either
    end of the span the missing neighbour is taken equal to the inner one, so a skew of
    four is taken when the inner neighbour is at most 3/4 of the peak.
    """
    best = int(np.argmax(mags))
    last = len(mags) - 1
    m0 = mags[best]
    mm = mags[best - 1] if best > 0 else mags[1]
    mp = mags[best + 1] if best < last else mags[last - 1]
    bend = 2 * (2 * m0 - mm - mp)
    if 2 * m0 < power or bend < m0 or 16 * abs(mp - mm) >= 6 * bend:
        return None
    return best - 4


def pilot_fraction(mags, best):
    """Fraction of the pilot lag magnitudes around the best lag, None at the edge of the span."""
    if best in (0, len(mags) - 1):
        return None
    return fraction(mags[best], mags[best - 1], mags[best + 1])


def update_delay(delay, lag):
    return min(15, max(0, delay - lag))


PROFILE_BITS = 8
EVIDENCE_FRAMES = 16
REFERENCE_MISSES = 8
VOTE_MARGIN = (9, 8)
FAR_LIMIT = (7, 8)


def lowest(chains):
    for k in range(4):
        if chains >> k & 1:
            return k
    return None


def pick_reference(unmasked, usable, marked=0, aligned=0):
    """Lowest chain unmasked at b0 with a detected and sharp own peak (usable), among those
    whose alignment bit is set (aligned) if any, leaving out the chains marked for a rejoin
    check (marked) unless no other chain qualifies."""
    candidates = unmasked & usable & 0xF
    free = candidates & ~marked
    return lowest(free & aligned or free or candidates)


def far_path(mags, best):
    """Whether a magnitude two or more lags from the best one reaches FAR_LIMIT of it."""
    num, den = FAR_LIMIT
    return any(den * m > num * mags[best] for l, m in enumerate(mags) if abs(l - best) >= 2)


def preamble_lags(x_re, x_im, body, reference):
    """Cross-correlation results of the three chains after R on one body, {chain: lag or None}."""
    lags = {}
    for k in range(4):
        if k != reference:
            lags[k], _, _ = measure_lag(x_re[k], x_im[k], x_re[reference], x_im[reference], body)
    return lags


def body_evidence(x_re, x_im, bodies, reference, chains):
    """Lag magnitudes and body sums of the given chains against R, summed over the bodies."""
    evidence = {}
    for k in chains:
        total = [0] * len(LAGS)
        power = 0
        for body in bodies:
            _, mags, body_power = measure_lag(x_re[k], x_im[k], x_re[reference], x_im[reference], body)
            total = [a + b for a, b in zip(total, mags)]
            power += body_power
        evidence[k] = (total, power)
    return evidence


def profile(mags):
    """The lag magnitudes scaled down by a power of two so that the largest fits PROFILE_BITS."""
    shift = max(0, max(mags).bit_length() - PROFILE_BITS)
    return [m >> shift for m in mags]


def shift_scores(now, kept):
    """Products of a profile with a kept one moved by -1, 0 and +1 lag, lags outside the span taken as zero."""
    last = len(now) - 1
    down = sum(now[l] * kept[l + 1] for l in range(last))
    same = sum(now[l] * kept[l] for l in range(last + 1))
    up = sum(now[l] * kept[l - 1] for l in range(1, last + 1))
    return down, same, up


def shift_vote(now, kept):
    """+1 when the profile sits a lag later than the kept one, -1 a lag earlier, else 0."""
    down, same, up = shift_scores(now, kept)
    num, den = VOTE_MARGIN
    if up > down and den * up > num * same:
        return 1
    if down > up and den * down > num * same:
        return -1
    return 0


class RunningDeskew:
    """The reference chain R and the frame decisions of the running chains.

    R stays the same chain while it is unmasked at b0 and not marked for a rejoin
    check, and is dropped after REFERENCE_MISSES confirmed frames in a row on which
    its own peak was not detected. Dropping R clears all the evidence.

    A chain that is not confirmed sums the lag magnitudes of its frames (evidence)
    until the sum passes the acceptance test with no second peak two or more lags
    away. At lag 0 it is confirmed, at any other lag it moves by it at once. A
    confirmed chain keeps, per site, the profile of the last frame that found it in
    place, and moves by one lag only when two votes in a row find the profile moved
    by that lag against the site's kept one (or, at a site without a profile, the
    frame's lag at +1 or -1). When at least two confirmed chains would move by the
    same lag and no confirmed chain disagrees, R slipped instead and moves back.
    """

    def __init__(self):
        self.reference = None
        self.misses = 0
        self.evidence = [None] * 4
        self.profiles = {}
        self.vote = [0] * 4

    def clear(self):
        self.evidence = [None] * 4
        self.profiles = {}
        self.vote = [0] * 4

    def forget(self, k):
        """Chain k's delay changed other than by a restore or a slip."""
        self.evidence[k] = None
        self.vote[k] = 0
        for key in [key for key in self.profiles if key[1] == k]:
            del self.profiles[key]

    def frame_reference(self, confirmed, unmasked, detected, sharp, marked=0, aligned=0):
        """R of a frame from the state before it, and the state after it.

        Returns R when R's own peak is detected on this preamble, else None. Only a
        confirmed frame changes the state.
        """
        kept = self.reference is not None and unmasked >> self.reference & 1 and \
            not (marked >> self.reference & 1 and unmasked & detected & sharp & ~marked & 0xF)
        reference = self.reference if kept else pick_reference(unmasked, detected & sharp, marked, aligned)
        if confirmed:
            if kept:
                self.misses = 0 if detected >> reference & 1 else self.misses + 1
                if self.misses == REFERENCE_MISSES:
                    self.reference = None
                    self.misses = 0
                    self.clear()
            else:
                if self.reference is not None:
                    self.clear()
                self.reference = reference
                self.misses = 0
        if reference is None or not detected >> reference & 1:
            return None
        return reference

    def decide(self, site, reference, evidence, aligned, delays):
        """Moves {chain: delay} and the chains found in place on one decided frame.

        evidence holds (magnitudes, body sum) of each chain that takes part. aligned
        tells which chains are confirmed. Returns (moves, in_place, slipped R or None,
        the chains whose move is a step of one sample on their votes).
        """
        moves = {}
        in_place = set()
        steps = {}
        voters = set()
        for k, (mags, power) in sorted(evidence.items()):
            frame_lag = pilot_accept(mags, power)
            accepted = frame_lag is not None
            now = profile(mags)
            if not aligned[k]:
                before = self.evidence[k]
                if before is None:
                    before = ([0] * len(mags), 0, 0)
                total = [a + b for a, b in zip(before[0], mags)]
                summed = (total, before[1] + power, before[2] + 1)
                lag = pilot_accept(summed[0], summed[1])
                if lag is not None and far_path(summed[0], lag + 4):
                    lag = None
                self.evidence[k] = summed
                if lag == 0:
                    in_place.add(k)
                    self.evidence[k] = None
                    if accepted:
                        self.profiles[site, k] = now
                elif lag is not None:
                    moves[k] = update_delay(delays[k], lag)
                    self.evidence[k] = None
                elif summed[2] == EVIDENCE_FRAMES:
                    self.evidence[k] = None
                continue
            if not accepted:
                continue
            kept = self.profiles.get((site, k))
            if kept is not None:
                vote = shift_vote(now, kept)
            elif frame_lag in (-1, 0, 1):
                vote = frame_lag
            else:
                continue
            voters.add(k)
            if vote == 0:
                self.profiles[site, k] = now
                self.vote[k] = 0
                in_place.add(k)
            elif self.vote[k] == vote:
                steps[k] = vote
            else:
                self.vote[k] = vote

        # every confirmed chain that voted would move the same way, so R slipped
        common = set(steps.values())
        if len(steps) >= 2 and len(common) == 1 and set(steps) == voters:
            step = common.pop()
            for k in steps:
                self.vote[k] = 0
            return moves, in_place, update_delay(delays[reference], -step), set()
        for k, step in steps.items():
            self.vote[k] = 0
            moves[k] = update_delay(delays[k], step)
        return moves, in_place, None, set(steps)


# Kept FIFO latency

WINDOW = 128
SETTLE = 4


def window_signature(levels):
    """(lowest, highest, repeat at the highest, repeat at the lowest) of one window of levels."""
    low, high = min(levels), max(levels)
    repeats = [False, False]
    for before, now in zip(levels[:-1], levels[1:]):
        if before == now:
            repeats[now & 1] = True
    return low, high, repeats[high & 1], repeats[low & 1]


def flicker_side(signature, before=None):
    """Which write of a pair was seen at a proc edge, from a window and the one before it in the same run.

    Returns "first", "second" or None when the windows tell nothing. A repeat at the
    highest level of a two-level window is a one-write period among two-write ones,
    which comes from the first write of a pair moving across the edge, and a repeat at
    the lowest level from the second write. Between two windows of one run the latency
    is the same, so whichever of the lowest and highest levels moved tells it too.
    """
    low, high, repeat_high, repeat_low = signature
    if high - low == 1 and repeat_high:
        return "first"
    if high - low == 1 and repeat_low:
        return "second"
    if before is not None and before[1] - before[0] != high - low:
        return "first" if before[0] != low else "second"
    return None


def latency_change(kept, new, side):
    """(latency change, sure) from the kept signature to a later one.

    The lowest level follows the first write of a pair and the highest the second.
    With the spread kept, both move with the latency. Otherwise the write last seen
    at an edge has crossed it and the other one's levels are compared, which needs
    side; without it the change is not sure.
    """
    low, high, _, _ = kept
    new_low, new_high, _, _ = new
    if high - low == new_high - new_low:
        return new_low - low, True
    if side == "first":
        return new_high - high, True
    return new_low - low, side is not None


class LatencyWatch:
    """Level windows of one chain while it is read every cycle, its kept signature and its restores.

    A window is WINDOW levels at decisions that had a read in the SETTLE decisions up
    to them. Any other decision breaks the window and drops the last one, which the
    loss itself may have spoilt, so the kept signature is always a window that was
    followed by another good one. A chain that returns with a kept signature is
    restoring until its next good window, which gives the latency change. A sure change
    found without a restart is a slip. Either way the kept signature moves with it.
    """

    def __init__(self):
        self.run = 0
        self.levels = []
        self.last = None
        self.kept = None
        self.side = None
        self.restoring = False

    def back(self):
        """The chain's lost flag or its host mask has just cleared."""
        self.restoring = self.kept is not None

    def step(self, take, level):
        """Feed one decision. Returns ("restore" or "slip", change, sure) when one ends here, else None."""
        self.run = self.run + 1 if take else 0
        if self.run < SETTLE:
            self.levels = []
            self.last = None
            return None
        self.levels.append(int(level))
        if len(self.levels) < WINDOW:
            return None
        signature = window_signature(self.levels)
        self.levels = []
        if signature[1] - signature[0] > 1:
            self.last = None
            return None
        self.side = flicker_side(signature, self.last) or self.side
        result = None
        if self.restoring:
            change, sure = latency_change(self.kept, signature, self.side)
            result = ("restore", change, sure)
            self.restoring = False
        elif self.kept is not None:
            change, sure = latency_change(self.kept, signature, self.side)
            if sure and change:
                result = ("slip", change, True)
        if result is not None and not result[2]:
            self.kept = None
        elif result is not None:
            change = result[1]
            self.kept = (self.kept[0] + change, self.kept[1] + change, False, False)
        elif self.last is not None:
            self.kept = self.last
        self.last = signature
        return result
