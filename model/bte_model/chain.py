"""Whole proc receive chain: deskew, front end, timing, FFT windows, H and SNR."""

import heapq

import numpy as np

from . import chanest
from .deskew import (CHECK_LAGS, INITIAL_DELAY, LatencyWatch, RunningDeskew, body_evidence, measure_lag,
                     preamble_lags, update_delay)
from .fft import fft256, positions_to_bins
from .frontend import DcRemoval, Nco, derotate, wrap_fcw
from .sequences import BEAMS, FIRST_SWEEP_SYMBOL, PILOT_SYMBOLS, SYMBOL_LEN, SHORT
from .sync import (Timing, cfo_theta, combine, correlate, hits, lead_chain, mag, own_peak,
                   timing_chains)

CHUNK = 32
WINDOW_EARLY = 4
FCW_OFFSET = 320
TAKEOVER_LEAD = 8
LOCK_APPLY = 290
PILOT_READY = 556
PREAMBLE_READY = 568
REJOIN_APPLY = 560
PREAMBLE_REJOIN_APPLY = 572
REJOIN_SYMBOLS = 5
RESTORE_LAG = 4
FRAME_VALID_LAG = 270
DECISION_INDEX = 268
CP_LEN = 32
STEADY_LEVEL = 8
PILOT_EVIDENCE_NUSED = 128
FRAME_READY = 1920


class ProcChain:
    """Sample-exact model of the proc region up to the channel buffer.

    Feed it either the raw FIFO streams (run_raw), in which case it also
    applies the chain delays, or a log of aligned samples (run_log). Given the
    lost flags of every sample, it also restores each returning chain's delay
    from its FIFO levels and releases it at the next release point if its
    alignment was confirmed, or holds it masked until its rejoin measurement,
    as bte_deskew does. delays sets the delays at the start (8 in the RTL).
    """

    def __init__(self, config=SHORT, sync_min=4096, sweep_enable=True, site_offset=0, rejoin_apply=REJOIN_APPLY,
                 delays=None, hub=False):
        self.config = config
        self.hub = hub
        self.sync_min = sync_min
        self.sweep_enable = sweep_enable
        self.site_offset = site_offset
        self.rejoin_apply = rejoin_apply
        self.initial_delays = tuple(delays) if delays is not None else (INITIAL_DELAY,) * 4

    def _setup(self, count, mask, lost=None, levels=None):
        self.count = count
        self.track_holds = lost is not None
        lost = 0 if lost is None else lost
        self.lost = np.broadcast_to(np.asarray(lost, dtype=np.int64), (count,)).copy()
        self.host = np.broadcast_to(np.asarray(mask, dtype=np.int64), (count,)).copy()
        self.base = self.host | self.lost
        self.mask = self.base.copy()
        self.x_re = np.zeros((4, count), dtype=np.int64)
        self.x_im = np.zeros((4, count), dtype=np.int64)
        self.y_re = np.zeros((4, count), dtype=np.int64)
        self.y_im = np.zeros((4, count), dtype=np.int64)
        self.chain_c_re = np.zeros((4, count), dtype=np.int64)
        self.chain_c_im = np.zeros((4, count), dtype=np.int64)
        self.chain_mag = np.zeros((4, count), dtype=np.int64)
        self.chain_hit = np.zeros((4, count), dtype=bool)
        self.mags = np.zeros(count, dtype=np.int64)
        self.hit = np.zeros(count, dtype=bool)
        self.delays = list(self.initial_delays)
        self.delay_log = [(0, tuple(self.delays))]
        self.fcw = 0
        self.fcw_log = [(0, 0)]
        self.pending_fcw = {}
        self.pending_delay = {}
        self.pending_preamble = []
        self.pending_decision = []
        self.steps = set()
        self.frames = []
        self.beam = 0
        self.timing = Timing(self.config.frame_len, self.chain_mag, self.hit, self.mask)
        self.dc = [DcRemoval() for _ in range(4)]
        self.nco = Nco()

        # rejoin state
        self.locked_changes = [(0, False)]
        self.held = [None] * 4
        self.unmask_index = None
        self.release_points = set()
        self.releases = []
        self.running = RunningDeskew()
        self.spans = []
        self.rejoins = []
        self.events = []

        # kept latency
        self.levels = None if levels is None else np.asarray(levels, dtype=np.int64)
        self.watches = [LatencyWatch() for _ in range(4)]
        self.aligned = [False] * 4
        self.aligned_log = [(0, (False,) * 4)]
        self.restored = [False] * 4
        self.trusted = [False] * 4
        self.trusted_bits = np.zeros(count, dtype=np.int64)
        self.checking = [False] * 4
        self.steady = [False] * 4
        self.checking_bits = np.zeros(count, dtype=np.int64)
        self.checks = []
        self.restoring = 0
        self.restoring_bits = np.zeros(count, dtype=np.int64)
        self.restore_end = {}
        self.pending_restore = {}
        self.restores = []
        self.host_restores = []
        self.host_restore = [False] * 4
        self.gone = [False] * 4
        self.slips = []
        self.rejoined = [False] * 4
        self.moved_after_rejoin = []

    def run_raw(self, raw_re, raw_im, count, mask=0, lost=None, levels=None):
        """raw_*: (4, L) FIFO samples per chain, mask the host mask (or the whole mask without lost).

        lost holds the chain_lost bits as the sample of each index is taken. A lost
        or host-masked chain reads as zero. levels (4, count) holds each chain's FIFO
        level as the deskew's level monitor sees it at the read decision of each index.
        Without it every level is taken as 8, so no restore or slip moves a delay.
        """
        self._setup(count, mask, lost, levels)
        self._raw = (np.asarray(raw_re, dtype=np.int64), np.asarray(raw_im, dtype=np.int64))
        self._run()
        return self._result()

    def run_log(self, x_re, x_im, mask=0, lost=None, levels=None):
        """x_*: (4, N) aligned samples from sample index 0.

        Without lost, mask is the chain mask of every sample as logged. With lost,
        mask is the host mask and the model adds the lost, restoring and held chains itself.
        """
        x_re = np.asarray(x_re, dtype=np.int64)
        self._setup(x_re.shape[1], mask, lost, levels)
        self.x_re[:] = x_re
        self.x_im[:] = np.asarray(x_im, dtype=np.int64)
        self._raw = None
        self._run()
        return self._result()

    # sample loop

    def _aligned(self, n):
        # The first sample taken after a chain's lost flag clears is zero, because
        # its FIFO read restarts a cycle later. After a host mask it is read at once.
        raw_re, raw_im = self._raw
        base = self.base
        now = int(base[n])
        length = raw_re.shape[1]
        for k in range(4):
            index = n - self.delays[k]
            masked = index < 0 or index >= length or (now | int(base[index])) >> k & 1
            if masked or (index > 0 and int(self.lost[index - 1]) >> k & 1):
                self.x_re[k, n] = 0
                self.x_im[k, n] = 0
            else:
                self.x_re[k, n] = raw_re[k, index]
                self.x_im[k, n] = raw_im[k, index]

    def _locked(self, n):
        value = False
        for index, locked in self.locked_changes:
            if index <= n:
                value = locked
        return value

    def _restore(self, n):
        """Level windows of sample n's read decision, and the restores and slips they end.

        A chain is read at the decision of n unless it is masked at n or was lost at
        n - 1. A restore or slip found at n sets the delay from n + RESTORE_LAG, from
        a preamble result still pending if there is one, which it replaces.
        """
        base = int(self.base[n])
        before = int(self.lost[n - 1]) if n else 0
        host_before = int(self.host[n - 1]) if n else 0
        when = n + RESTORE_LAG
        for k in range(4):
            if k in self.restore_end and self.restore_end[k][0] == n:
                sure = self.restore_end.pop(k)[1]
                self.restoring &= ~(1 << k)
                if not self.host_restore[k]:
                    self.restored[k] = self.rejoined[k] = sure
                    self.trusted[k] = sure and self.aligned[k]
                    self.checking[k] = self.trusted[k] and self.steady[k]
                self.host_restore[k] = False
            watch = self.watches[k]
            if before >> k & 1 and not int(self.lost[n]) >> k & 1:
                watch.back()
                self.host_restore[k] = False
                self.restored[k] = self.trusted[k] = self.checking[k] = False
                if watch.restoring:
                    self.restoring |= 1 << k
            elif (host_before >> k & 1 and not (base | before) >> k & 1 and not self.gone[k]
                  and not self.restoring >> k & 1):
                # a host unmask restores too, since the FIFO can have filled by one under the mask
                watch.back()
                if watch.restoring:
                    self.restoring |= 1 << k
                    self.host_restore[k] = True
            take = not (base | before) >> k & 1
            level = STEADY_LEVEL if self.levels is None else int(self.levels[k, n])
            found = watch.step(take, level)
            if found is None:
                continue
            kind, change, sure = found
            pending = [index for index, changes in self.pending_delay.items() if index > n and k in changes]
            old = self.pending_delay[max(pending)][k] if pending else self.delays[k]
            record = {"chain": k, "kind": kind, "index": n, "change": change, "sure": sure,
                      "delay_before": old, "delay": old, "apply": when}
            if kind == "restore" and self.host_restore[k]:
                record["kind"] = "host"
                self.host_restores.append(record)
                self.restore_end[k] = (when, sure)
            elif kind == "restore":
                self.restores.append(record)
                self.restore_end[k] = (when, sure)
            else:
                self.slips.append(record)
            if sure:
                for index in pending:
                    if index >= when:
                        self.pending_delay[index].pop(k)
                record["delay"] = update_delay(old, change)
                self.pending_restore.setdefault(when, {})[k] = record["delay"]

    def _apply_delays(self, n):
        """Delay changes of sample n. A restore wins over any other change of its chain at n."""
        changes = self.pending_delay.pop(n, None) or {}
        restores = self.pending_restore.pop(n, None) or {}
        if not changes and not restores:
            return
        delays = list(self.delays)
        for k, delay in changes.items():
            if k not in restores:
                delays[k] = delay
                # a step of one sample on a chain's votes, or of R on the others', puts back a slip
                if (n, k) not in self.steps:
                    self._set_aligned(k, False, n)
                    self.running.forget(k)
        for k, delay in restores.items():
            delays[k] = delay
        if delays != list(self.delays):
            self.delays = delays
            self.delay_log.append((n, tuple(self.delays)))

    def _set_aligned(self, k, value, n):
        """Chain k's alignment bit from sample n on."""
        if self.aligned[k] == value:
            return
        self.aligned[k] = value
        bits = list(self.aligned_log[-1][1])
        bits[k] = value
        if self.aligned_log[-1][0] == n:
            self.aligned_log[-1] = (n, tuple(bits))
        else:
            self.aligned_log.append((n, tuple(bits)))

    def aligned_at(self, n):
        """Alignment bits of sample n, bit k for chain k."""
        bits = (False,) * 4
        for index, value in self.aligned_log:
            if index > n:
                break
            bits = value
        return sum(int(b) << k for k, b in enumerate(bits))

    def _hold(self, n):
        """Held chains of sample n, from the lost and host bits of n and the lost bits of n - 1."""
        base = int(self.base[n])
        before = int(self.lost[n - 1]) if n else int(self.lost[0])
        open_chains = ~base & ~before & ~self.restoring & 0xF
        for k in range(4):
            if self.held[k] is not None:
                open_chains &= ~(1 << k)
        trusted = list(self.trusted)
        self._restore(n)
        hold = self._locked(n) and open_chains != 0
        held_bits = 0
        for k in range(4):
            span = self.held[k]
            if base >> k & 1 or not hold:
                if span is not None:
                    span["end"] = n
                self.held[k] = None
            elif before >> k & 1 or self.gone[k]:
                span = {"chain": k, "start": n, "end": None, "next": n, "accepted": False}
                self.spans.append(span)
                self.held[k] = span
            elif span is not None and not span["accepted"] and trusted[k] and n in self.release_points:
                span["end"] = n
                self.held[k] = None
                self.releases.append({"chain": k, "running": span["start"], "unmask": n})
            elif span is not None and span["accepted"] and n == self.unmask_index:
                span["end"] = n
                self.held[k] = None
            if self.held[k] is not None:
                held_bits |= 1 << k
            # lost since the chain was last unmasked, so a host unmask is its return
            self.gone[k] = bool(base >> k & 1) and (self.gone[k] or bool(before >> k & 1))
        self.restoring_bits[n] = self.restoring
        self.trusted_bits[n] = sum(1 << k for k in range(4) if self.trusted[k])
        self.checking_bits[n] = sum(1 << k for k in range(4) if self.checking[k])
        self.mask[n] = base | held_bits | self.restoring

    def _run(self):
        start = 0
        while start < self.count:
            # A chunk ends just after a result index, so a result never applies in the past.
            while self.events and self.events[0] < start:
                heapq.heappop(self.events)
            stop = min(self.count, start + CHUNK)
            if self.events:
                stop = min(stop, self.events[0] + 1)
            for n in range(start, stop):
                self._apply_delays(n)
                if n in self.pending_fcw:
                    self.fcw = self.pending_fcw.pop(n)
                    self.fcw_log.append((n, self.fcw))
                if self.track_holds:
                    self._hold(n)
                if self._raw is not None:
                    self._aligned(n)
                cos_value, sin_value = self.nco.step(self.fcw)
                for k in range(4):
                    u_re, u_im = self.dc[k].step(int(self.x_re[k, n]), int(self.x_im[k, n]))
                    self.y_re[k, n], self.y_im[k, n] = derotate(u_re, u_im, cos_value, sin_value)

            first = max(start, 63)
            if first < stop:
                for k in range(4):
                    c_re, c_im, s = correlate(self.y_re[k], self.y_im[k], first, stop)
                    self.chain_c_re[k, first:stop] = c_re
                    self.chain_c_im[k, first:stop] = c_im
                    self.chain_mag[k, first:stop] = mag(c_re, c_im)
                    self.chain_hit[k, first:stop] = hits(c_re, c_im, s, self.sync_min)
                self.mags[first:stop], self.hit[first:stop] = combine(
                    self.chain_mag[:, first:stop], self.chain_hit[:, first:stop], self.mask[first:stop])
                for n in range(first, stop):
                    frame = self.timing.feed(n)
                    if frame is not None:
                        self._new_frame(frame, n, stop)

            for frame in list(self.pending_preamble):
                if frame["b0"] + PREAMBLE_READY < stop:
                    self.pending_preamble.remove(frame)
                    self._preamble(frame)
                    frame["unmasked"] = timing_chains(self.mask[frame["b0"]])
            for frame in list(self.pending_decision):
                if frame["b0"] + FRAME_READY < stop:
                    self.pending_decision.remove(frame)
                    self._decide(frame)
                    frame["aligned"] = sum(1 << k for k in range(4) if self.aligned[k])
            self._rejoin(stop)
            start = stop

    def _schedule_delay(self, when, changes):
        self.pending_delay.setdefault(when, {}).update(changes)

    def _new_frame(self, frame, decision, horizon):
        config = self.config
        b0 = frame["b0"]
        frame["index"] = len(self.frames)
        frame["decision"] = decision
        frame["site"] = (frame["frame_count"] + self.site_offset) & 7
        frame["fcw_before"] = self.fcw
        p0 = frame["p0"]
        lead = lead_chain(self.chain_mag, self.mask, p0)
        frame["lead"] = lead
        frame["timing"] = timing_chains(self.mask[p0])
        frame["own"] = None
        frame["preamble"] = None
        frame["reference"] = None
        frame["deskew"] = {}
        frame["delays"] = tuple(self.delays)
        self.locked_changes.append((b0 + LOCK_APPLY, frame["locked"]))
        for symbol in range(REJOIN_SYMBOLS):
            heapq.heappush(self.events, b0 + SYMBOL_LEN * symbol + (PILOT_READY if symbol else PREAMBLE_READY))
        heapq.heappush(self.events, b0 + FRAME_READY)

        # Release points of trusted chains. The decision reaches the deskew at
        # b0 + 268, two samples ahead of the stream, and replaces the points
        # of the frame before that lie after it.
        replaced = b0 + FRAME_VALID_LAG
        assert not any(replaced < point < horizon for point in self.release_points), \
            "a release point dropped after it was passed"
        points = {point for point in self.release_points if point <= replaced}
        points.update(b0 + SYMBOL_LEN * k - CP_LEN for k in range(2, config.nsym))
        points.update((b0 + config.frame_len - CP_LEN, b0 + config.frame_len + SYMBOL_LEN - CP_LEN))
        self.release_points = points

        # The lead chain must stay unmasked on all four repeats to give a frequency estimate.
        steady = lead is not None and all(timing_chains(self.mask[p0 + 64 * r]) >> lead & 1 for r in range(4))
        if frame["confirmed"] and steady:
            theta, z = cfo_theta(self.chain_c_re[lead], self.chain_c_im[lead], p0)
            frame["theta"] = theta
            frame["z"] = z
            new_fcw = wrap_fcw(self.fcw + 2 * theta)
            when = b0 + FCW_OFFSET
            assert when >= horizon, "fcw update scheduled in the past"
            self.pending_fcw[when] = new_fcw
            frame["fcw"] = new_fcw
        else:
            frame["theta"] = None
            frame["fcw"] = self.fcw
        frame["delays_before"] = tuple(self.delays)

        # A decision that reaches the deskew (at b0 + 268) by the time the last
        # frame's preamble result is taken cancels that result, which breaks the run.
        # The same holds for the frame decision at b0 + FRAME_READY.
        for earlier in self.pending_preamble:
            if earlier["preamble"] is None and earlier["b0"] + PREAMBLE_READY >= b0 + DECISION_INDEX:
                earlier["preamble"] = {"lags": {}, "dropped": True}
        for earlier in self.pending_decision:
            if earlier["b0"] + FRAME_READY >= b0 + DECISION_INDEX:
                earlier["cancelled"] = True
        self.pending_preamble.append(frame)
        self.pending_decision.append(frame)

        # A frame decided while the previous one is still cutting windows takes over at
        # the first idle sample from decision - 8, and the rest of the old frame is dropped.
        takeover = decision - TAKEOVER_LEAD
        if self.frames:
            previous = self.frames[-1]
            for window in previous["windows"]:
                if window["start"] < takeover < window["start"] + 256:
                    takeover = window["start"] + 256
            kept = [w for w in previous["windows"] if w["start"] < takeover]
            dropped = [w for w in previous["windows"] if w["start"] >= takeover]
            sweeps = [w for w in dropped if not w["flush"] and w["symbol"] >= FIRST_SWEEP_SYMBOL]
            if sweeps:
                self.beam = sweeps[0]["beam"]
            previous["windows"] = kept
            previous["dropped"] = previous.get("dropped", []) + dropped

        # windows and their tags
        windows = []
        skipped = []
        for k in range(1, config.nsym + 1):
            flush = k == config.nsym
            start = b0 + SYMBOL_LEN * k - WINDOW_EARLY
            window = {"symbol": 0 if flush else k, "beam": 0, "start": start, "flush": flush}
            if start <= takeover:
                skipped.append(window)
                continue
            if k >= FIRST_SWEEP_SYMBOL and not flush:
                window["beam"] = self.beam
                # Only a sweep slot's strobe puts the array on the tagged beam, and the
                # frame that loses lock has none, so its windows leave the SNR tables alone.
                window["on_beam"] = self.sweep_enable and frame["locked"]
                if self.sweep_enable:
                    self.beam = (self.beam + 1) % BEAMS
            windows.append(window)
        frame["windows"] = windows
        frame["skipped"] = skipped
        frame["takeover"] = takeover
        self.frames.append(frame)

    def _clear(self, k):
        """Whether chain k is neither lost nor host-masked from first to last, both included."""
        def clear(first, last):
            return not np.any(self.base[max(first, 0):last + 1] >> k & 1)
        return clear

    def _preamble(self, frame):
        """Own peaks of every chain, and the deskew of every other chain against R on the preamble body."""
        b0 = frame["b0"]
        results = [own_peak(self.chain_mag, self.chain_hit, frame["p0"], k, self._clear(k)) for k in range(4)]
        detected = sum(int(r[0]) << k for k, r in enumerate(results))
        sharp = sum(int(r[3]) << k for k, r in enumerate(results))
        frame["own"] = {"detected": detected, "sharp": sharp, "offset": [r[1] for r in results],
                        "peak": [r[2] for r in results]}
        if frame["preamble"] is not None:
            return

        unmasked = timing_chains(self.mask[b0])
        body_masked = int(np.bitwise_or.reduce(self.mask[b0:b0 + SYMBOL_LEN - CP_LEN]))
        marked = int(self.checking_bits[b0]) & unmasked
        aligned = sum(1 << k for k in range(4) if self.aligned[k])
        reference = self.running.frame_reference(frame["confirmed"], unmasked, detected, sharp, marked, aligned)
        if reference is not None and body_masked >> reference & 1:
            reference = None
        frame["reference"] = reference
        frame["marked"] = marked
        frame["check"] = {}
        lags = {} if reference is None else preamble_lags(self.x_re, self.x_im, b0, reference)
        frame["preamble"] = {"lags": lags, "ready": b0 + PREAMBLE_READY}

        # A chain marked after its restore is checked on the first confirmed preamble
        # with an R that it is unmasked over entirely.
        running = [k for k in range(4) if unmasked >> k & 1]
        checked = []
        if reference is not None and frame["confirmed"]:
            checked = [k for k in running if k != reference and marked >> k & 1 and not body_masked >> k & 1]
        frame["checked"] = checked
        if reference is None or not frame["confirmed"]:
            return
        for k in running:
            if k != reference:
                frame["deskew"][k] = lags[k]

        # The check moves a chain by an accepted lag of one sample at symbol 2's
        # window start, and clears the mark whatever the result.
        corrected = {}
        for k in checked:
            lag = lags.get(k)
            self.checking[k] = False
            delay = update_delay(self.delays[k], lag) if lag in CHECK_LAGS else self.delays[k]
            if delay != self.delays[k]:
                corrected[k] = delay
            frame["check"][k] = lag
            self.checks.append({"chain": k, "frame_count": frame["frame_count"], "b0": b0, "lag": lag,
                                "reference": reference, "delay": delay,
                                "apply": b0 + PREAMBLE_REJOIN_APPLY if k in corrected else None})
        if corrected:
            self._schedule_delay(b0 + PREAMBLE_REJOIN_APPLY, corrected)

        # A restored chain that the check moves is flagged first. A chain measured
        # at lag 0 on this preamble, or taken as R while not marked, is in line, so
        # it loses its rejoined mark, and only a chain that the last preamble it was
        # unmasked over found in line is checked after its next restore.
        for k in running:
            confirms = (k == reference and not marked >> k & 1) or lags.get(k) == 0
            if not body_masked >> k & 1:
                self.steady[k] = confirms
            if k in corrected and self.rejoined[k]:
                self.moved_after_rejoin.append({"chain": k, "frame_count": frame["frame_count"],
                                                "apply": b0 + PREAMBLE_REJOIN_APPLY, "delay": corrected[k],
                                                "check": True})
                self.rejoined[k] = False
            if confirms:
                self.rejoined[k] = False

    def _decide(self, frame):
        """Frame decision of the running deskew on the evidence of the frame's bodies against R."""
        b0 = frame["b0"]
        reference = frame.get("reference")
        frame["running"] = None
        if frame.get("cancelled") or frame["preamble"] is None or frame["preamble"].get("dropped") \
                or reference is None or not frame["confirmed"]:
            return
        count = PILOT_SYMBOLS + 1 if self.config.nused >= PILOT_EVIDENCE_NUSED else 1
        bodies = [b0 + SYMBOL_LEN * k for k in range(count)]
        masked = 0
        for body in bodies:
            masked |= int(np.bitwise_or.reduce(self.mask[body:body + SYMBOL_LEN - CP_LEN]))
        if masked >> reference & 1:
            return
        # A chain masked after the bodies, up to the decision, may have come back at
        # another latency, so its evidence is stale.
        unmasked = timing_chains(self.mask[b0])
        since = int(np.bitwise_or.reduce(self.mask[b0 + DECISION_INDEX:b0 + FRAME_READY - 1]))
        chains = [k for k in range(4) if k != reference and unmasked >> k & 1 and not (masked | since) >> k & 1
                  and k not in frame["checked"]]
        evidence = body_evidence(self.x_re, self.x_im, bodies, reference, chains)
        site = frame["frame_count"] & 7 if self.hub else 0
        moves, in_place, slipped, stepped = self.running.decide(site, reference, evidence, self.aligned, self.delays)
        if slipped is not None:
            moves[reference] = slipped
            stepped = {reference}
        if not frame["marked"] >> reference & 1:
            self._set_aligned(reference, True, b0 + FRAME_READY + 1)
        for k in in_place:
            self._set_aligned(k, True, b0 + FRAME_READY + 1)
        changes = {k: d for k, d in moves.items() if d != self.delays[k]}
        frame["running"] = {"site": site, "chains": chains, "in_place": sorted(in_place), "moves": changes,
                             "slipped": slipped is not None, "evidence": evidence,
                             "profiles": sum(1 << (4 * g + k) for g, k in self.running.profiles)}
        new_delays = list(self.delays)
        for k, delay in changes.items():
            new_delays[k] = delay
        frame["delays"] = tuple(new_delays)
        if not changes:
            return
        apply = b0 + SYMBOL_LEN * self.config.nsym
        self._schedule_delay(apply, changes)
        self.steps.update((apply, k) for k in changes if k in stepped)
        for k, delay in changes.items():
            if self.rejoined[k]:
                self.moved_after_rejoin.append({"chain": k, "frame_count": frame["frame_count"], "apply": apply,
                                                "delay": delay, "check": False})
                self.rejoined[k] = False

    def _pilot_reference(self, body, frame):
        """The frame's R if it is unmasked over the whole body, else the lowest chain detected on the frame's
        preamble and unmasked over the whole body, else the lowest unmasked."""
        unmasked = 0xF
        for value in self.mask[body:body + 256].tolist():
            unmasked &= ~value
        if frame.get("reference") is not None and unmasked >> frame["reference"] & 1:
            return frame["reference"]
        for chains in (unmasked & frame["own"]["detected"], unmasked):
            for k in range(4):
                if chains >> k & 1:
                    return k
        return None

    # rejoin after a lane loss

    def _bodies(self):
        """Body starts of symbols 0 to 4 of every frame, each with its symbol and frame."""
        bodies = []
        for position, frame in enumerate(self.frames):
            following = self.frames[position + 1]["b0"] if position + 1 < len(self.frames) else None
            for symbol in range(REJOIN_SYMBOLS):
                body = frame["b0"] + SYMBOL_LEN * symbol
                if following is None or body < following:
                    bodies.append((body, symbol, frame))
        return bodies

    def _rejoin(self, stop):
        waiting = [span for span in self.spans if not span["accepted"] and not span.get("done")]
        if not waiting:
            return
        bodies = self._bodies()
        for span in waiting:
            for body, symbol, frame in bodies:
                if body < span["next"]:
                    continue
                ready = body + (PREAMBLE_READY if symbol == 0 else PILOT_READY)
                if span["end"] is not None and span["end"] <= ready:
                    span["done"] = True
                    break
                if ready >= stop or (symbol == 0 and frame["preamble"] is None):
                    break
                span["next"] = body + 1
                if symbol == 0 and frame["preamble"].get("dropped"):
                    continue
                if int(self.restoring_bits[ready] | self.trusted_bits[ready]) >> span["chain"] & 1:
                    continue
                if self._rejoin_measure(span, body, symbol, frame, ready):
                    break

    def _rejoin_measure(self, span, body, symbol, frame, ready):
        """Measure held chain k on one symbol. A restored chain is taken even without a result."""
        k = span["chain"]
        record = {"chain": k, "running": span["start"], "frame_count": frame["frame_count"], "symbol": symbol,
                  "body": body, "ready": ready, "reference": None, "delay_before": self.delays[k], "lag": None,
                  "mags": None, "power": None, "accepted": False, "delay": self.delays[k], "apply": None,
                  "unmask": None, "restored": self.restored[k], "measured": False}
        self.rejoins.append(record)
        lag = None
        if symbol == 0:
            reference = frame["reference"]
            if reference is not None:
                record["reference"] = reference
                lag = frame["preamble"]["lags"].get(k)
        else:
            reference = self._pilot_reference(body, frame)
            if reference is not None:
                record["reference"] = reference
                lag, mags, power = measure_lag(self.x_re[k], self.x_im[k], self.x_re[reference],
                                               self.x_im[reference], body)
                record["mags"] = mags
                record["power"] = power
        record["lag"] = lag
        if lag is None:
            return self._taken(span, record, frame) if self.restored[k] else False

        record["measured"] = True
        record["delay"] = update_delay(self.delays[k], lag)
        record["apply"] = body + (PREAMBLE_REJOIN_APPLY if symbol == 0 else self.rejoin_apply)
        self._taken(span, record, frame)
        assert record["apply"] >= ready + 1, "rejoin delay scheduled in the past"

        # a preamble result still pending for this chain was measured before the loss
        for changes in self.pending_delay.values():
            changes.pop(k, None)
        self._schedule_delay(record["apply"], {k: record["delay"]})
        return True

    def _taken(self, span, record, frame):
        record["accepted"] = True
        record["unmask"] = frame["b0"] + self.config.frame_len
        span["accepted"] = True
        span["record"] = record
        self.unmask_index = record["unmask"]
        return True

    # results

    def _result(self):
        half = 0
        held = {"mask": 0, "frame_count": 0, "site": 0}
        buffer = {}
        for frame in self.frames:
            frame["in_range"] = True
            for window in frame["windows"]:
                start = window["start"]
                window["mask"] = 0 if window["flush"] or start >= self.count else int(self.mask[start])
                if window["flush"]:
                    continue
                if start + 256 > self.count:
                    frame["in_range"] = False
                    window["y_re"] = None
                    continue
                window["y_re"] = self.y_re[:, start:start + 256].copy()
                window["y_im"] = self.y_im[:, start:start + 256].copy()
                pos_re, pos_im = fft256(window["y_re"], window["y_im"])
                window["fft_re"] = pos_re
                window["fft_im"] = pos_im

            # The channel estimate samples the mask, frame counter and site at symbol 1
            # and flips its half only when the same frame has written symbol 4. A
            # frame that the checker marks spoiled, because a strobe switched the
            # array in one of its pilot windows, counts as one without symbol 1.
            symbols = {w["symbol"]: w for w in frame["windows"] if not w["flush"]}
            whole = 1 in symbols and symbols[1]["y_re"] is not None and not frame.get("spoiled")
            if whole:
                held = {"mask": symbols[1]["mask"], "frame_count": frame["frame_count"], "site": frame["site"]}
            frame["hands_over"] = whole and PILOT_SYMBOLS in symbols and symbols[PILOT_SYMBOLS]["y_re"] is not None
            frame["complete"] = frame["in_range"] and frame["hands_over"]
            frame["half"] = half
            frame["held"] = dict(held)
            frame["mask"] = held["mask"]
            if frame["in_range"]:
                self._channel(frame, symbols, buffer)
            if frame["hands_over"]:
                half ^= 1
        return self

    def _channel(self, frame, symbols, buffer):
        """H words written by the frame's pilot windows, and its sweep SNR entries.

        The channel buffer keeps what earlier frames wrote, so a frame whose pilot
        window was dropped hands over that port's older words.
        """
        nused = self.config.nused
        words = {}
        for port in range(PILOT_SYMBOLS):
            window = symbols.get(port + 1)
            if window is None:
                continue
            y_re = positions_to_bins(window["fft_re"])
            y_im = positions_to_bins(window["fft_im"])
            h_re, h_im = chanest.channel_estimate(y_re, y_im, nused, frame["held"]["mask"])
            for s in range(nused):
                words[chanest.h_address(frame["half"], port, s)] = chanest.h_word(h_re, h_im, s)
        buffer.update(words)
        frame["h_words"] = words

        h = np.zeros((2, 4, 4, nused), dtype=np.int64)
        for port in range(PILOT_SYMBOLS):
            for s in range(nused):
                word = buffer.get(chanest.h_address(frame["half"], port, s), 0)
                for c, (re, im) in enumerate(chanest.unpack_h_word(word)):
                    h[0, c, port, s] = re
                    h[1, c, port, s] = im
        frame["h_re"] = h[0]
        frame["h_im"] = h[1]
        if frame["hands_over"]:
            held = frame["held"]
            frame["descriptor"] = (held["frame_count"], frame["half"], held["site"])
        snr = []
        for symbol in sorted(symbols):
            if symbol < FIRST_SWEEP_SYMBOL or not symbols[symbol].get("on_beam"):
                continue
            window = symbols[symbol]
            entries = chanest.snr_entries(positions_to_bins(window["fft_re"]),
                                          positions_to_bins(window["fft_im"]), nused)
            snr.append((window["beam"], entries))
        frame["snr"] = snr

    def snr_table(self, upto=None):
        """{address: entry} after the sweep symbols of the first `upto` frames."""
        table = {}
        for frame in self.frames[:upto]:
            for beam, entries in frame.get("snr", []):
                for c in range(4):
                    for block in list(range(self.config.blocks)) + [chanest.NOISE_BLOCK]:
                        table[chanest.snr_address(c, beam, block)] = int(entries[c, block])
        return table

    def link_frames(self, variant=0, active_sites=0xFF, precoder=None):
        """Expected link records of every frame that hands its channel over, through the precoder model."""
        from .precoder import Precoder
        if precoder is None:
            precoder = Precoder(variant=variant, nused=self.config.nused)
        out = []
        for frame in self.frames:
            if not frame["in_range"]:
                break
            if not frame["hands_over"]:
                continue
            held = frame["held"]
            records = precoder.run_frame((frame["h_re"], frame["h_im"]), held["frame_count"],
                                         held["site"], active_sites)
            out.append((held["frame_count"], records))
        return out


def run_log(x_re, x_im, mask=0, config=SHORT, lost=None, levels=None, **options):
    return ProcChain(config, **options).run_log(x_re, x_im, mask, lost, levels)


def run_log_rows(rows, config=SHORT, **options):
    """rows: (sample index, four I, four Q, chain mask[, chain_lost]) from index 0 without holes."""
    rows = list(rows)
    if [row[0] for row in rows] != list(range(len(rows))):
        raise ValueError("the log must hold every sample index from 0")
    x_re = np.array([row[1] for row in rows], dtype=np.int64).T
    x_im = np.array([row[2] for row in rows], dtype=np.int64).T
    mask = np.array([row[3] for row in rows], dtype=np.int64)
    lost = np.array([row[4] for row in rows], dtype=np.int64) if rows and len(rows[0]) > 4 else None
    return run_log(x_re, x_im, mask, config, lost=lost, **options)
