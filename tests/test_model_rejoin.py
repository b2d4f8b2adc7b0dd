"""Lane-loss rejoin of the receive-chain model on full frames at the lowest stated SNR."""

import os
import sys

import numpy as np
import pytest

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

from bte_model import chain, transmitter  # noqa: E402
from bte_model.deskew import INITIAL_DELAY  # noqa: E402
from bte_model.sequences import FULL, SYMBOL_LEN  # noqa: E402

SNR_DB = 15.0
BRING_UP = 507
SETTLE = 3 * FULL.frame_len
RUNNING = FULL.frame_len + 1000
LEAD = 400


def converter_streams(count, extra, channel_seed, silent=()):
    """Raw FIFO streams, chain k late by extra[k][i] samples at index i."""
    sine = transmitter.codebook_sines()[38]
    setup = transmitter.LinkSetup(config=FULL, frames=count // FULL.frame_len + 2, lead=LEAD, snr_db=SNR_DB,
                                  remote_sine=(sine,) * 4, channel_seed=channel_seed, seed=channel_seed + 77)
    air_re, air_im, _ = transmitter.generate(setup)
    index = np.arange(count)
    raw_re = np.zeros((4, count), dtype=np.int64)
    raw_im = np.zeros((4, count), dtype=np.int64)
    for k in range(4):
        source = np.maximum(index - extra[k], 0)
        raw_re[k] = air_re[k, source]
        raw_im[k] = air_im[k, source]
    rng = np.random.default_rng(channel_seed + 99)
    sigma = setup.tx_rms * 10.0 ** (-SNR_DB / 20.0)
    for k in silent:
        raw_re[k] = np.rint(rng.normal(0, sigma, count))
        raw_im[k] = np.rint(rng.normal(0, sigma, count))
    return raw_re, raw_im


def return_schedule(seed, returns, first_return=SETTLE):
    """Loss spans of chains 1 to 3, each return at a random place in the frame with a new latency."""
    rng = np.random.default_rng(seed)
    spans = []
    for k in (1, 2, 3):
        t = first_return + int(rng.integers(0, FULL.frame_len))
        for _ in range(returns):
            lost_from = t
            back = lost_from + int(rng.integers(200, 200 + FULL.frame_len))
            spans.append((k, lost_from, back, int(rng.choice([-2, -1, 1, 2]))))
            t = back + RUNNING
    return spans


def run_returns(seed, returns):
    spans = return_schedule(seed, returns)
    count = max(back for _, _, back, _ in spans) + RUNNING
    start_extra = (2, 1, 3, 2)
    extra = np.tile(np.array(start_extra, dtype=np.int64)[:, None], (1, count))
    lost = np.zeros(count, dtype=np.int64)
    for k, lost_from, back, step in spans:
        lost[lost_from:back] |= 1 << k
        extra[k, back:] = np.clip(extra[k, back - 1] + step, 0, 5)
    raw_re, raw_im = converter_streams(count, extra, seed)
    model = chain.ProcChain(FULL).run_raw(raw_re, raw_im, count, 0, lost)
    return model, spans, extra, lost


def delay_at(model, index):
    value = model.delay_log[0][1]
    for n, delays in model.delay_log:
        if n <= index:
            value = delays
    return value


def check_returns(model, spans, extra):
    """Every return lined up with its reference within one frame of its lane clock.

    A chain is lined up when its delay plus its converter latency equals the reference's,
    and the longest bring-up counts against the frame.
    """
    held = {span["start"]: span for span in model.spans}
    bad = []
    for k, _, back, _ in spans:
        span = held.get(back)
        record = span.get("record") if span else None
        if record is None:
            bad.append((k, back, "never measured"))
            continue
        done = max(record["apply"], back)
        if done - back > FULL.frame_len - BRING_UP:
            bad.append((k, back, "late by %d" % (done - back - FULL.frame_len + BRING_UP)))
        reference = record["reference"]
        delays = delay_at(model, done)
        want = delays[reference] + int(extra[reference, record["body"]]) - int(extra[k, record["body"]])
        if delays[k] != want:
            bad.append((k, back, "delay %d, want %d" % (delays[k], want), record["symbol"], reference))
    return bad


@pytest.mark.parametrize("seed", [1, 2, 3, 4])
def test_returns_realign_within_one_frame(seed):
    model, spans, extra, _ = run_returns(seed, 17)
    assert all(f["confirmed"] for f in model.frames[1:])
    assert len(spans) == 51
    phases = sorted((back - model.frames[0]["b0"]) % FULL.frame_len for _, _, back, _ in spans)
    assert phases[0] < 1000 and phases[-1] > FULL.frame_len - 1000
    bad = check_returns(model, spans, extra)
    assert not bad, bad


def test_wrong_delay_is_corrected():
    # Chain 2 slips one sample late without a loss, so its delay is one sample off.
    # The first preamble whose own-peak span follows the slip sees it, the next one
    # agrees, and the step applies in that frame's spare samples.
    count = 6 * FULL.frame_len
    extra = np.tile(np.array([2, 1, 3, 2], dtype=np.int64)[:, None], (1, count))
    slip = 2 * FULL.frame_len + 2000
    extra[2, slip:] += 1
    raw_re, raw_im = converter_streams(count, extra, 5)
    model = chain.ProcChain(FULL).run_raw(raw_re, raw_im, count)
    before = delay_at(model, slip)
    fixed = [n for n, delays in model.delay_log if n > slip and delays[2] == before[2] - 1]
    seen = next(position for position, f in enumerate(model.frames) if f["b0"] + 123 > slip)
    assert fixed and fixed[0] == model.frames[seen + 1]["b0"] + SYMBOL_LEN * FULL.nsym
    assert fixed[0] - slip <= 2 * FULL.frame_len + SYMBOL_LEN * FULL.nsym - 123
    assert all(delays[k] == before[k] for n, delays in model.delay_log if n > slip for k in (0, 1, 3))


def test_noise_only_chain_never_moves():
    # Chain 3 gets noise only, first running and then returning from two losses.
    count = 6 * FULL.frame_len
    extra = np.tile(np.array([2, 1, 3, 2], dtype=np.int64)[:, None], (1, count))
    raw_re, raw_im = converter_streams(count, extra, 6, silent=(3,))
    lost = np.zeros(count, dtype=np.int64)
    lost[int(2.3 * FULL.frame_len):int(2.6 * FULL.frame_len)] = 8
    lost[int(3.9 * FULL.frame_len):int(4.05 * FULL.frame_len)] = 8
    model = chain.ProcChain(FULL).run_raw(raw_re, raw_im, count, 0, lost)
    assert len(model.frames) >= 5 and all(f["confirmed"] for f in model.frames[1:])
    assert all(delays[3] == INITIAL_DELAY for _, delays in model.delay_log)
    assert not any(f["own"]["detected"] >> 3 & 1 for f in model.frames if f["own"])
    assert [span["accepted"] for span in model.spans] == [False, False]
    assert model.rejoins and not any(r["accepted"] for r in model.rejoins)
