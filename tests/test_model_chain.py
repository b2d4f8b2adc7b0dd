"""Self-checks of the receive-chain and link model."""

import filecmp
import math
import os
import subprocess
import sys

import numpy as np
import pytest

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

from bte_model import chain, link, transmitter  # noqa: E402
from bte_model.deskew import INITIAL_DELAY  # noqa: E402
from bte_model.fft import fft256, positions_to_bins  # noqa: E402
from bte_model.sequences import SHORT, preamble_signs, preamble_symbol  # noqa: E402
from bte_model.sync import correlate, cordic_angle, hits, mag  # noqa: E402
from gen_chain_cases import quiet_lead  # noqa: E402

# Worst-case FFT error against DFT/8: product rounding (0.5 per component) and twiddle
# quantization (0.5 per component of 16384) at each of the three twiddle stages, grown by
# the rest of the transform (16, 8 and 4 for rounding).
FFT_ERROR_BOUND = math.sqrt(2) * 0.5 * (16 + 8 + 4) + math.sqrt(2) * 0.5 / 32768 * (
    16 * 4 * 2048 * math.sqrt(2) + 8 * 16 * 2048 * math.sqrt(2) / 2 + 4 * 64 * 2048 * math.sqrt(2) / 4)


def test_fft_matches_numpy():
    rng = np.random.default_rng(3)
    re = rng.integers(-2048, 2048, (200, 256))
    im = rng.integers(-2048, 2048, (200, 256))
    re[0] = -2048
    im[0] = -2048
    out_re, out_im = fft256(re, im, check_widths=True)
    got = positions_to_bins(out_re) + 1j * positions_to_bins(out_im)
    error = np.abs(got - np.fft.fft(re + 1j * im, axis=-1) / 8)
    assert error.max() <= FFT_ERROR_BOUND
    assert np.sqrt(np.mean(error ** 2)) < 2.0


def test_fft_bit_reversed_order():
    n = np.arange(256)
    tone = np.rint(1000 * np.exp(2j * np.pi * 3 * n / 256))
    out_re, out_im = fft256(tone.real.astype(int), tone.imag.astype(int))
    magnitude = np.hypot(out_re, out_im)
    assert int(np.argmax(magnitude)) == 0b11000000


def test_crc_known_answer():
    assert link.crc16_bytes(b"123456789") == 0x29B1
    assert link.crc16_words([0x3132, 0x3334, 0x3536, 0x3738]) == link.crc16_bytes(b"12345678")


def test_preamble_autocorrelation():
    a, b = preamble_signs()
    sequence = a + 1j * b
    periodic = [abs(np.sum(np.roll(sequence, lag) * np.conj(sequence))) for lag in range(64)]
    assert periodic[0] == 128
    assert max(periodic[1:]) <= 0.3 * periodic[0]

    # clean preamble between data: hits only on the four repeats (and possibly the prefix half peak)
    signal = np.concatenate([np.zeros(300), preamble_symbol(400), np.zeros(300)])
    y_re = np.rint(signal.real).astype(np.int64)
    y_im = np.rint(signal.imag).astype(np.int64)
    c_re, c_im, s = correlate(y_re, y_im, 63, len(signal))
    hit_at = set((np.nonzero(hits(c_re, c_im, s, 4096))[0] + 63).tolist())
    b0 = 300 + 32
    assert {b0 + 63, b0 + 127, b0 + 191, b0 + 255} <= hit_at <= {b0 - 1, b0 + 63, b0 + 127, b0 + 191, b0 + 255}
    assert mag(int(c_re[b0 + 63 - 63]), int(c_im[b0 + 63 - 63])) == 128 * 400


def test_cordic_angle():
    for degrees in range(-179, 180, 7):
        angle = math.radians(degrees)
        z = (int(1e8 * math.cos(angle)), int(1e8 * math.sin(angle)))
        want = angle / (2 * math.pi) * 65536
        assert abs(cordic_angle(*z) - want) <= 8


def short_run(**options):
    setup = transmitter.LinkSetup(config=SHORT, **options)
    conv_re, conv_im, truth = transmitter.generate(setup)
    model = chain.ProcChain(SHORT).run_raw(conv_re, conv_im, conv_re.shape[1])
    return setup, model


@pytest.mark.parametrize("seed", range(1, 9))
def test_sync_locks_at_b0(seed):
    setup, model = short_run(frames=4, lead=700, cfo=1e-4, skew=(1, 0, 2, 0), channel_seed=seed, seed=seed)
    first = setup.lead + 32 + INITIAL_DELAY + setup.skew[0]
    b0 = [f["b0"] for f in model.frames]
    assert all(f["confirmed"] for f in model.frames)
    assert [f["frame_count"] for f in model.frames] == [0, 1, 2, 3]

    # The frames lock on the peak of the sum over the skewed chains. The deskew
    # moves a chain only after two preambles agree, so from the third frame on the
    # chains are lined up on R and the frames keep their spacing.
    for k in range(3):
        assert min(setup.skew) - setup.skew[0] <= b0[k] - first - k * SHORT.frame_len <= max(setup.skew) - setup.skew[0]
    assert b0[3] - b0[2] == SHORT.frame_len


@pytest.mark.parametrize("quiet", [False, True])
def test_prefix_rule_locks_on_every_channel(quiet):
    bad = []
    moved = 0
    for seed in range(1, 13):
        setup = transmitter.LinkSetup(config=SHORT, frames=1, lead=1000, cfo=1e-4, channel_seed=seed, seed=100 + seed)
        conv_re, conv_im, _ = transmitter.generate(setup)
        if quiet:
            quiet_lead(setup, conv_re, conv_im, seed)
        model = chain.ProcChain(SHORT).run_raw(conv_re, conv_im, conv_re.shape[1])
        frame = model.frames[0]
        b0 = frame["b0"] - (setup.lead + 32 + INITIAL_DELAY)
        if not 0 <= b0 <= 1:
            bad.append((seed, b0))
        moved += frame["prefix_moved"]
    assert not bad
    # after a quiet gap every first candidate is the half peak of the prefix
    assert moved == (12 if quiet else moved)


def test_prefix_rule_only_in_search():
    setup = transmitter.LinkSetup(config=SHORT, frames=3, lead=1000, cfo=1e-4, channel_seed=2, seed=102)
    conv_re, conv_im, _ = transmitter.generate(setup)
    quiet_lead(setup, conv_re, conv_im, 2)
    model = chain.ProcChain(SHORT).run_raw(conv_re, conv_im, conv_re.shape[1])
    assert [f["prefix_moved"] for f in model.frames] == [True, False, False]
    assert [f["b0"] - model.frames[0]["b0"] for f in model.frames] == [0, SHORT.frame_len, 2 * SHORT.frame_len]


def test_lock_lost_and_regained():
    setup, model = short_run(frames=7, lead=1000, cfo=-1e-4, silent_preambles=(1, 2, 3, 4), channel_seed=6,
                             seed=22)
    frames = model.frames
    assert [f["confirmed"] for f in frames] == [True, False, False, False, False, True, True]
    assert [f["locked"] for f in frames] == [True, True, True, True, False, True, True]
    assert [f["frame_count"] for f in frames] == list(range(7))
    first = setup.lead + 32 + INITIAL_DELAY
    assert [f["b0"] for f in frames] == [first + k * SHORT.frame_len for k in range(7)]
    assert frames[1]["fcw"] == frames[4]["fcw"] == frames[0]["fcw"] != frames[5]["fcw"]


def test_cfo_converges():
    cfo = 3e-4
    _, model = short_run(frames=8, cfo=cfo, channel_seed=11, seed=5)
    target = cfo * (1 << 24)
    errors = [abs(f["fcw"] - target) for f in model.frames]
    assert len(errors) == 8
    assert errors[-1] < 0.03 * target
    assert all(later < 0.75 * earlier for earlier, later in zip(errors[:4], errors[1:5]))


def test_deskew_lines_up_chains():
    # A chain that is not confirmed moves by the best lag of its evidence as soon as
    # that passes the test, so every chain is lined up at the first frame's spare
    # samples and confirmed on the second.
    skew = (1, 3, 0, 4)
    _, model = short_run(frames=7, cfo=2e-4, skew=skew, channel_seed=11, seed=8)
    want = tuple(INITIAL_DELAY - (skew[k] - skew[0]) for k in range(4))
    assert model.delay_log[-1][1] == want
    assert model.delay_log[-1][0] == model.frames[0]["b0"] + 288 * SHORT.nsym
    assert len(model.delay_log) == 2
    assert model.frames[1]["running"]["in_place"] == [1, 2, 3]


def test_deskew_takes_a_skew_of_four():
    # Chain 2 sits four samples before R, on the edge of the nine lags.
    skew = (4, 1, 0, 2)
    _, model = short_run(frames=6, cfo=1e-4, skew=skew, arrival=9 / 16, channel_seed=11, seed=16)
    want = tuple(INITIAL_DELAY - (skew[k] - skew[0]) for k in range(4))
    assert model.frames[0]["deskew"][2] == -4
    assert model.delay_log[-1] == (model.frames[0]["b0"] + 288 * SHORT.nsym, want)


@pytest.mark.parametrize("skew", [(0, 0, 0, 0), (2, 0, 1, 3)])
def test_deskew_half_sample_arrival(skew):
    _, model = short_run(frames=6, cfo=1e-4, skew=skew, arrival=0.5, channel_seed=11, seed=13)
    want = tuple(INITIAL_DELAY - (skew[k] - skew[0]) for k in range(4))
    assert [d for _, d in model.delay_log][-1] == want
    assert model.frames[-1]["delays"] == model.frames[-2]["delays"] == want


def test_silent_chain_keeps_its_delay():
    setup = transmitter.LinkSetup(config=SHORT, frames=7, cfo=1e-4, skew=(0, 1, 2, 0), silent_preambles=(1,),
                                  channel_seed=11, seed=14)
    conv_re, conv_im, _ = transmitter.generate(setup)
    conv_re[3] = 0
    conv_im[3] = 0
    model = chain.ProcChain(SHORT).run_raw(conv_re, conv_im, conv_re.shape[1])
    confirmed = [f for f in model.frames if f["confirmed"]]
    assert len(confirmed) == 6
    # The silent chain is measured like any running chain, and its result is rejected.
    for frame in confirmed:
        assert frame["deskew"][3] is None and not frame["own"]["detected"] >> 3 & 1
        assert frame["own"]["peak"][3] == 0
    assert all(delays[3] == INITIAL_DELAY for _, delays in model.delay_log)
    assert model.delay_log[-1][1] == (8, 7, 6, 8)


def log_of(model):
    return model.x_re.copy(), model.x_im.copy()


def test_flywheel_frame_is_not_measured():
    _, model = short_run(frames=3, cfo=1e-4, skew=(0, 1, 0, 0), silent_preambles=(1,), channel_seed=11, seed=15)
    x_re, x_im = log_of(model)

    # Chain 2 copies the reference two samples late over the flywheel frame, which a
    # measurement there would accept as lag 2.
    b0 = model.frames[1]["b0"]
    span = np.arange(b0 - 8, b0 + 300)
    x_re[2, span] = x_re[0, span - 2]
    x_im[2, span] = x_im[0, span - 2]
    replay = chain.run_log(x_re, x_im, config=SHORT)
    frames = replay.frames
    assert [f["confirmed"] for f in frames] == [True, False, True]
    assert frames[1]["deskew"] == {}
    assert frames[1]["running"] is None
    assert frames[1]["delays"] == frames[0]["delays"]

    # Chain 1 reads one sample late on frame 0 and is moved at its spare samples.
    # The replayed log was lined up there already, so frame 2 finds it in place.
    assert frames[0]["deskew"][1] == 1 and frames[2]["deskew"][1] == 0
    assert replay.delay_log == [(0, (8, 8, 8, 8)), (frames[0]["b0"] + 288 * SHORT.nsym, (8, 7, 8, 8))]
    assert 1 in frames[2]["running"]["in_place"]


def takeover_stream():
    """Lock, four missed preambles, then a preamble 340 samples into the fourth missed frame."""
    first = transmitter.LinkSetup(config=SHORT, frames=6, lead=1000, cfo=1e-4, silent_preambles=(1, 2, 3, 4),
                                  channel_seed=5, seed=16)
    a_re, a_im, _ = transmitter.generate(first)
    second = transmitter.LinkSetup(config=SHORT, frames=2, lead=400, cfo=1e-4, channel_seed=5, seed=17)
    b_re, b_im, _ = transmitter.generate(second)
    fourth = first.lead + 32 + INITIAL_DELAY + 4 * SHORT.frame_len
    arrival = fourth + 300
    shift = arrival - second.lead
    cut = arrival - 100
    length = shift + b_re.shape[1]
    conv_re = np.zeros((4, length), dtype=np.int64)
    conv_im = np.zeros((4, length), dtype=np.int64)
    conv_re[:, :cut] = a_re[:, :cut]
    conv_im[:, :cut] = a_im[:, :cut]
    conv_re[:, cut:] = b_re[:, cut - shift:]
    conv_im[:, cut:] = b_im[:, cut - shift:]
    return conv_re, conv_im, fourth


def test_new_lock_takes_over_and_half_follows_symbols_1_and_4():
    conv_re, conv_im, fourth = takeover_stream()
    model = chain.ProcChain(SHORT).run_raw(conv_re, conv_im, conv_re.shape[1])
    frames = model.frames
    assert [f["confirmed"] for f in frames[:6]] == [True, False, False, False, False, True]
    assert frames[4]["b0"] == fourth and not frames[4]["locked"]
    assert frames[5]["b0"] == fourth + 340

    # The old frame keeps the window in progress at the takeover and loses the rest,
    # and the new frame skips its windows that start before it.
    assert [w["symbol"] for w in frames[4]["windows"]] == [1, 2]
    assert frames[5]["takeover"] == fourth + 288 * 2 - 4 + 256
    assert [w["symbol"] for w in frames[5]["skipped"]] == [1]
    assert [w["symbol"] for w in frames[5]["windows"]][:2] == [2, 3]

    # Frame 4 never writes symbol 4 and frame 5 never writes symbol 1, so neither hands
    # anything over, and frame 6 writes the same half under its own counter.
    assert [f["half"] for f in frames[:7]] == [0, 1, 0, 1, 0, 0, 0]
    assert [f["hands_over"] for f in frames[:7]] == [True, True, True, True, False, False, True]
    assert "descriptor" not in frames[5]
    assert frames[6]["descriptor"] == (6, 0, 6)
    assert [number for number, _ in model.link_frames()][:5] == [0, 1, 2, 3, 6]


def unsteady_levels(count):
    """FIFO levels with no good window on chain 2, so it never has a kept latency."""
    levels = np.full((4, count), 10, dtype=np.int64)
    levels[2] += 2 * (np.arange(count) % 2)
    return levels


def rejoin_log(lost_from, back, late=1):
    """Aligned log with chain 2 lost from lost_from and running again at back, late by one sample."""
    _, model = short_run(frames=3, cfo=1e-4, skew=(0, 1, 2, 1), channel_seed=11, seed=18)
    x_re, x_im = log_of(model)
    count = model.count
    lost = np.zeros(count, dtype=np.int64)
    lost[lost_from:back] = 4
    x_re[2, lost_from:back] = 0
    x_im[2, lost_from:back] = 0
    x_re[2, back:] = np.concatenate([[0] * late, x_re[2, back:count - late]])
    x_im[2, back:] = np.concatenate([[0] * late, x_im[2, back:count - late]])
    return model, x_re, x_im, lost


def test_rejoin_is_measured_on_the_next_serving_symbol():
    model, _, _, _ = rejoin_log(0, 0)
    b1 = model.frames[1]["b0"]
    b2 = model.frames[2]["b0"]
    back = b1 + 2 * 288 + 10
    _, x_re, x_im, lost = rejoin_log(b1 - 2000, back)

    # Without a kept latency the chain is measured on the air. At 32 used subcarriers
    # the pilot correlation is too broad to pass the acceptance test, so symbols 3
    # and 4 are rejected and the cross-correlation on the next preamble decides.
    replay = chain.run_log(x_re, x_im, 0, config=SHORT, lost=lost, levels=unsteady_levels(model.count))
    records = replay.rejoins
    assert [(r["chain"], r["running"], r["body"], r["accepted"]) for r in records] == \
        [(2, back, b1 + 3 * 288, False), (2, back, b1 + 4 * 288, False), (2, back, b2, True)]
    accepted = records[-1]
    assert accepted["symbol"] == 0 and accepted["reference"] == 0
    # A held chain takes the whole lag at once. The running deskew has lined chain 2
    # up by then, so the lag is the one sample it came back late.
    assert accepted["lag"] == 1 and accepted["delay"] == accepted["delay_before"] - 1
    assert accepted["unmask"] == b2 + SHORT.frame_len
    assert accepted["apply"] == b2 + 572
    assert (accepted["apply"], accepted["delay"]) in [(n, delays[2]) for n, delays in replay.delay_log]

    # held from the first running sample up to the unmask index
    held = (replay.mask >> 2 & 1) & (1 - (lost >> 2 & 1))
    assert np.nonzero(held)[0].tolist() == list(range(back, min(replay.count, b2 + SHORT.frame_len)))


def test_restored_chain_is_taken_at_its_first_symbol():
    # With steady FIFO levels chain 2 keeps its latency and is restored without a
    # change. No frame has confirmed its alignment since its skew was fixed, so
    # it is measured on its first symbol, and the pilot test rejects it at 32
    # used subcarriers. It is taken there all the same, with the restored delay.
    model, _, _, _ = rejoin_log(0, 0)
    b1 = model.frames[1]["b0"]
    back = b1 + 2 * 288 + 10
    _, x_re, x_im, lost = rejoin_log(b1 - 2000, back)
    replay = chain.run_log(x_re, x_im, 0, config=SHORT, lost=lost)
    assert [(r["chain"], r["index"], r["change"], r["sure"]) for r in replay.restores] == [(2, back + 131, 0, True)]
    records = [(r["body"], r["restored"], r["measured"], r["accepted"]) for r in replay.rejoins]
    assert records == [(b1 + 3 * 288, True, False, True)]
    assert replay.rejoins[0]["unmask"] == b1 + SHORT.frame_len


@pytest.mark.parametrize("first_offset", [-300, 10])
def test_rejoin_starts_over_when_lost_again(first_offset):
    model, _, _, _ = rejoin_log(0, 0)
    b1 = model.frames[1]["b0"]
    b2 = model.frames[2]["b0"]
    first_back = b1 + first_offset
    _, x_re, x_im, lost = rejoin_log(b1 - 2000, first_back)
    again = b1 + 700
    second_back = b1 + 3 * 288 + 200
    lost[again:second_back] = 4
    x_re[2, again:second_back] = 0
    x_im[2, again:second_back] = 0
    replay = chain.run_log(x_re, x_im, 0, config=SHORT, lost=lost, levels=unsteady_levels(model.count))

    # Lost again after an accepted measurement or while waiting for symbol 1, the chain
    # is measured afresh from its second return.
    first = [(first_back, b1, True)] if first_offset < 0 else []
    assert [(r["running"], r["body"], r["accepted"]) for r in replay.rejoins] == \
        first + [(second_back, b1 + 4 * 288, False), (second_back, b2, True)]


def test_log_replay_matches():
    _, model = short_run(frames=2, cfo=2e-4, skew=(0, 2, 1, 0), channel_seed=11, seed=9)
    rows = [(n, model.x_re[:, n], model.x_im[:, n], 0) for n in range(model.count)]
    replay = chain.run_log_rows(rows, config=SHORT)
    assert [f["b0"] for f in replay.frames] == [f["b0"] for f in model.frames]
    assert replay.fcw_log == model.fcw_log
    for ours, theirs in zip(model.frames, replay.frames):
        assert ours["h_words"] == theirs["h_words"]
        assert ours["delays"] == theirs["delays"]


def random_records(rng, nused, streams):
    return [{"stream": stream, "seed": bool(rng.integers(2)), "subcarrier": s,
             "weights": [int(v) for v in rng.integers(-2048, 2048, 8)]}
            for s in range(nused) for stream in streams]


def test_link_round_trip():
    rng = np.random.default_rng(4)
    words = [link.IDLE] * 5 + [0x1234, 0xE003]
    sent = []
    for frame in range(3):
        records = random_records(rng, 32, (0, 1, 5, 7))
        sent.append(records)
        words += link.encode_frame(0, 32, 0xFFFE + frame, records, lambda i: int(rng.integers(0, 3)))
        words += [link.IDLE] * int(rng.integers(0, 4))
    frames, errors = link.decode_stream(words)
    assert not errors
    assert len(frames) == 3
    for frame, records, number in zip(frames, sent, (0xFFFE, 0xFFFF, 0)):
        assert frame["crc_ok"] and frame["count_ok"]
        assert frame["frame_count"] == number and frame["nused"] == 32 and frame["variant"] == 0
        assert frame["records"] == records


@pytest.mark.parametrize("position", [0, 1, 2, 9, 25, -2])
def test_link_rejects_flipped_bit(position):
    rng = np.random.default_rng(position + 10)
    words = link.encode_frame(1, 208, 77, random_records(rng, 4, [3]))
    good, _ = link.decode_stream(words)
    assert good[0]["crc_ok"]
    words[position] ^= 1 << int(rng.integers(0, 16))
    frames, errors = link.decode_stream(words)
    assert not frames or not all(f["crc_ok"] and f["count_ok"] and f["error"] is None for f in frames)


def test_link_rejects_wrong_count():
    rng = np.random.default_rng(5)
    words = link.encode_frame(0, 192, 3, random_records(rng, 3, [0]))
    words[-2] += 1
    words[-1] = link.crc16_words(words[:-1])
    frames, _ = link.decode_stream(words)
    assert frames[0]["crc_ok"] and not frames[0]["count_ok"]


def test_chain_link_records():
    _, model = short_run(frames=2, cfo=1e-4, channel_seed=11, seed=12)
    expected = model.link_frames(variant=0)
    assert len(expected) == 2
    for number, records in expected:
        assert len(records) == 2 * SHORT.nused
        ordered = [{"stream": stream, "seed": seed, "subcarrier": s, "weights": list(values)}
                   for (stream, s), (values, seed) in sorted(records.items())]
        frames, errors = link.decode_stream(link.encode_frame(0, SHORT.nused, number, ordered))
        assert not errors and frames[0]["crc_ok"] and frames[0]["records"] == ordered


def test_vectors_are_current():
    out = os.path.join(ROOT, "build", "chain-model", "regenerated")
    os.makedirs(out, exist_ok=True)
    subprocess.run([sys.executable, os.path.join(ROOT, "model", "gen_chain_cases.py"), "--out", out],
                   check=True, timeout=170)
    committed = os.path.join(ROOT, "tests", "cases", "chain")
    names = sorted(n for n in os.listdir(committed) if n.endswith(".hex"))
    assert names == sorted(n for n in os.listdir(out) if n.endswith(".hex"))
    _, mismatch, errors = filecmp.cmpfiles(committed, out, names, shallow=False)
    assert not mismatch and not errors
