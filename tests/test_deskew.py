"""bte_deskew against the model: restored delays, holds and the running deskew, sample by sample."""

import os
import subprocess
import sys

import numpy as np
import pytest

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

from bte_model import chain, transmitter  # noqa: E402
from bte_model.sequences import Config  # noqa: E402

BUILD = os.path.join(ROOT, "build", "front-model", "deskew")
SOURCES = [os.path.join(ROOT, "tests", "tb", "deskew", "tb_deskew.v"),
           os.path.join(ROOT, "rtl", "front", "bte_deskew.v"),
           os.path.join(ROOT, "rtl", "common", "bte_ram_sdp.v")]

# short frames with the full pilot width, so pilot symbols can be accepted
CONFIG = Config(frame_len=2880, nsym=9, nused=192)
SYMBOL = 288
START_EXTRA = (1, 0, 2, 1)
PREAMBLE_EXTRA = (1, 0, 2, 3)
FOUR_EXTRA = (4, 1, 0, 2)

# FIFO level of each chain while it is read every cycle: one level, or two in turn
# by index parity. Chain 3 shows a one-write period now and then before its first
# return, so its first write of a pair sits at a proc edge, and after the restart
# that write has moved across it.
PATTERNS = {0: ("one", 11), 1: ("two", 10), 2: ("one", 12), 3: ("flicker", 11)}


def field(value, bits):
    return int(value) & ((1 << bits) - 1)


def streams(count, extra, seed, silent=(), arrival=0.0, hub=False):
    """Converter streams of one remote, or in the hub of eight sites taking turns frame by frame."""
    sine = transmitter.codebook_sines()[38]
    lead = 500
    airs = []
    for site in range(8 if hub else 1):
        setup = transmitter.LinkSetup(config=CONFIG, frames=count // CONFIG.frame_len + 2, lead=lead, snr_db=30.0,
                                      remote_sine=(sine,) * 4, channel_seed=seed + 100 * site, seed=seed + 40,
                                      silent_preambles=silent, arrival=arrival)
        airs.append(transmitter.generate(setup)[:2])
    air_re, air_im = airs[0]
    if hub:
        # each remote frame from its own site's channel, switched at the preamble's prefix
        site_of = np.maximum(np.arange(air_re.shape[1]) - lead, 0) // CONFIG.frame_len % 8
        air_re = np.choose(site_of, [a[0] for a in airs])
        air_im = np.choose(site_of, [a[1] for a in airs])
    index = np.arange(count)
    raw_re = np.zeros((4, count), dtype=np.int64)
    raw_im = np.zeros((4, count), dtype=np.int64)
    for k in range(4):
        source = np.maximum(index - extra[k], 0)
        raw_re[k] = air_re[k, source]
        raw_im[k] = air_im[k, source]
    return raw_re, raw_im


def two_rays(raw_re, raw_im, chain_number):
    """A second path on one chain, two samples late and nearly as strong, so its own peak is never sharp."""
    for raw in (raw_re, raw_im):
        late = np.zeros_like(raw[chain_number])
        late[2:] = raw[chain_number, :-2]
        raw[chain_number] = np.clip((raw[chain_number] + 7 * late // 8) // 2, -2048, 2047)
    return raw_re, raw_im


def level_traces(count, lost, returns, spoilt=(), fills=()):
    """Registered FIFO level at each read decision, moved by each return's latency change.

    returns holds (chain, first index back, step), spoilt (chain, loss index) for a
    loss whose last 12 levels fall by one as the writes stop, and fills (chain, index,
    step) for a latency step without a restart.
    """
    index = np.arange(count)
    levels = np.zeros((4, count), dtype=np.int64)
    for k, (kind, low) in PATTERNS.items():
        pattern = np.full(count, low, dtype=np.int64)
        if kind in ("two", "flicker"):
            pattern += index % 2 == 0
        backs = [(back, step) for chain_k, back, step in returns if chain_k == k]
        steps = backs + [(index, step) for chain_k, index, step in fills if chain_k == k]
        if kind == "flicker":
            pattern[index % 64 == 31] = low + 1
            if backs:
                pattern[backs[0][0]:] = low + 1
        for back, step in steps:
            pattern[back:] += step
        pattern[(lost >> k & 1) == 1] = 12
        levels[k] = pattern
    for k, loss in spoilt:
        levels[k, loss - 12:loss] -= 1
    return levels


def scenario(name, seed):
    """Loss and host-mask schedule placed around the frames of a run without events."""
    count = {"check": 12, "slip_check": 12, "hub": 20}.get(name, 9) * CONFIG.frame_len
    silent = (6,) if name == "flywheel" else ()
    arrival = 0.5 if name == "preamble" else 0.0
    hub = name == "hub"
    start = {"preamble": PREAMBLE_EXTRA, "four": FOUR_EXTRA}.get(name, START_EXTRA)
    extra = np.tile(np.array(start, dtype=np.int64)[:, None], (1, count))
    raw_re, raw_im = streams(count, extra, seed, silent, arrival, hub)
    if name == "dull":
        raw_re, raw_im = two_rays(raw_re, raw_im, 0)
    plain = chain.ProcChain(CONFIG, hub=hub).run_raw(raw_re, raw_im, count)
    b0 = [f["b0"] for f in plain.frames]
    # the longer scenarios' frames, for the schedules of the shorter runs
    b0 += [b0[-1] + CONFIG.frame_len * (k + 1) for k in range(20 - len(b0))]

    lost = np.zeros(count, dtype=np.int64)
    host = np.zeros(count, dtype=np.int64)
    returns = []
    fills = []
    blanks = []
    spoilt = [(1, b0[4] + 100)] if name == "slip" else []
    events = {
        # Chain 1 back before a preamble, chain 3 back inside symbol 1, chain 2
        # masked by the host while its FIFO fills by one sample.
        "rejoin": [("lost", 1, b0[3] + 900, b0[4] - 150, 1), ("lost", 3, b0[4] + 1500, b0[5] + 300, -1),
                   ("host", 2, b0[6] + 1000, b0[6] + 1600, 1)],
        # Chain 2 slips a sample while running and is moved at the spare samples of
        # frame 4, then lost before a frame confirms it, so it is measured on the air.
        # Chain 1 returns twice, once lost again while held.
        "slip": [("slip", 2, b0[2] + 1500, None, 1), ("lost", 1, b0[4] + 100, b0[4] + 700, 1),
                 ("lost", 1, b0[4] + 1000, b0[5] + 1300, -1), ("lost", 2, b0[4] + 2700, b0[5] + 1200, 1)],
        # a missed preamble while chain 3 is held, then chain 0, the lowest chain, away and back
        "flywheel": [("lost", 3, b0[5] + 2000, b0[6] - 20, 1), ("lost", 0, b0[7] + 500, b0[7] + 900, 1)],
        # Half a sample of common arrival. Chains 1 and 3 are lost after the start-up
        # move and before a frame confirms it, so both are measured on the air when
        # they return: chain 1, a sample late that its FIFO levels do not show, on
        # the preamble of frame 1, and chain 3 on symbol 1 right after it. Chain 2
        # slips a sample before frame 4 and votes on frames 4 and 6, since R is
        # masked by the host for part of the preamble body of frame 5, which gives
        # that frame no decision, so chain 2 is moved on frame 6.
        "preamble": [("lost", 1, b0[0] + 2700, b0[1] - 150, 0), ("slip", 1, b0[1] - 150, None, 1),
                     ("lost", 3, b0[0] + 2700, b0[1] + 100, 0), ("slip", 2, b0[4] - 500, None, 1),
                     ("host", 0, b0[5] + 50, b0[5] + 60, 0)],
        # Rejoin checks of trusted chains: chain 1 back as it was, and the others
        # at a latency that their FIFO levels do not show, chain 3 a sample early,
        # chain 0 (R) a sample late, and chain 2 a sample late with zeros over the
        # preamble of its check, so the check finds nothing. Chain 3 is then lost
        # a sample late after a preamble that found nothing on it, so it is not
        # checked.
        "check": [("lost", 1, b0[3] + 900, b0[3] + 1500, 0),
                  ("lost", 3, b0[4] + 1000, b0[4] + 1500, 0), ("slip", 3, b0[4] + 1500, None, -1),
                  ("lost", 0, b0[5] + 1000, b0[5] + 1500, 0), ("slip", 0, b0[5] + 1500, None, 1),
                  ("lost", 2, b0[6] + 1000, b0[6] + 1500, 0), ("slip", 2, b0[6] + 1500, None, 1),
                  ("blank", 2, b0[7] - 300, b0[7] + 300, 0),
                  ("blank", 3, b0[8] - 300, b0[8] + 300, 0),
                  ("lost", 3, b0[8] + 1000, b0[8] + 1500, 0), ("slip", 3, b0[8] + 1500, None, 1)],
        # chain 0 detected on two rays but never sharp, so R is chain 1
        "dull": [],
        # chain 2 four samples before R, on the edge of the lags
        "four": [],
        # R slips a sample late after the start-up move and is moved back alone
        "reference": [("slip", 0, b0[3] - 500, None, 1)],
        # chain 3 back at its own latency and checked on the preamble on which
        # R (chain 0) has just slipped a sample late
        "slip_check": [("lost", 3, b0[4] + 1000, b0[4] + 1500, 0), ("slip", 0, b0[5] - 500, None, 1)],
        # Chain 1 is masked by the host until after the decision of frame 3, so
        # it is not confirmed when R (chain 0) is lost at frame 4. The new R is
        # chain 2, the lowest confirmed chain, and chain 1 is lined up by its
        # evidence.
        "settled": [("host", 1, 0, b0[3] + 2000, 0), ("lost", 0, b0[4] - 100, b0[4] + 400, 0)],
        # Hub sites in turn. Chain 2 slips a sample late once every site has a
        # profile, and chain 3 in the first rotation after R changed, when
        # chain 0 is lost for a frame and comes back a sample early.
        "hub": [("slip", 2, b0[10] + 2700, None, 1), ("lost", 0, b0[13] - 100, b0[14] - 200, 0),
                ("slip", 0, b0[14] - 200, None, -1), ("slip", 3, b0[15] + 2700, None, 1)],
    }[name]
    for kind, k, begin, end, step in events:
        if kind == "lost":
            lost[begin:end] |= 1 << k
            extra[k, end:] += step
            returns.append((k, end, step))
        elif kind == "blank":
            blanks.append((k, begin, end))
        elif kind == "host":
            host[begin:end] |= 1 << k
            extra[k, end:] += step
            if step:
                fills.append((k, end, step))
        else:
            extra[k, begin:] += step
    raw_re, raw_im = streams(count, extra, seed, silent, hub=hub)
    for k, begin, end in blanks:
        raw_re[k, begin:end] = 0
        raw_im[k, begin:end] = 0
    if name == "dull":
        raw_re, raw_im = two_rays(raw_re, raw_im, 0)
    levels = level_traces(count, lost, returns, spoilt, fills)
    model = chain.ProcChain(CONFIG, hub=hub).run_raw(raw_re, raw_im, count, host, lost, levels)
    return model, raw_re, raw_im, lost, host, levels, returns, fills


def write_case(directory, model, raw_re, raw_im, lost, host, levels):
    os.makedirs(directory, exist_ok=True)
    count = model.count
    with open(os.path.join(directory, "raw.hex"), "w") as out:
        for n in range(count):
            word = 0
            for k in (3, 2, 1, 0):
                word = word << 24 | field(raw_re[k, n], 12) << 12 | field(raw_im[k, n], 12)
            out.write("%024x\n" % word)
    with open(os.path.join(directory, "flags.hex"), "w") as out:
        for n in range(count):
            out.write("%02x\n" % (field(host[n], 4) << 4 | field(lost[n], 4)))
    with open(os.path.join(directory, "levels.hex"), "w") as out:
        for n in range(count):
            word = 0
            for k in (3, 2, 1, 0):
                word = word << 5 | field(levels[k, n], 5)
            out.write("%05x\n" % word)
    frames = [f for f in model.frames if f["own"] is not None]
    with open(os.path.join(directory, "frames.hex"), "w") as out:
        for frame in frames:
            own = frame["own"]
            offsets = 0
            for k in (3, 2, 1, 0):
                offsets = offsets << 8 | field(own["offset"][k], 8)
            word = (field(frame["b0"], 16) << 48 | int(frame["confirmed"]) << 47 | int(frame["locked"]) << 46
                    | own["detected"] << 40 | own["sharp"] << 36 | offsets)
            out.write("%016x\n" % word)
    with open(os.path.join(directory, "param.hex"), "w") as out:
        out.write("%08x\n%08x\n" % (count, len(frames)))


def run_rtl(directory, sites=1):
    image = os.path.join(directory, "tb.vvp")
    compiled = subprocess.run(["iverilog", "-g2005", "-o", image, "-s", "tb_deskew", "-Ptb_deskew.SITES=%d" % sites]
                              + SOURCES, capture_output=True, text=True, timeout=120)
    assert compiled.returncode == 0, compiled.stdout + compiled.stderr
    result = subprocess.run(["vvp", "-n", image, "+case=" + directory], capture_output=True, text=True,
                            timeout=170)
    assert result.returncode == 0 and "PASS" in result.stdout, result.stdout + result.stderr
    rows = []
    with open(os.path.join(directory, "x.log")) as log:
        for line in log:
            index, re, im, mask, delay, aligned = line.split()
            rows.append((int(index), int(re, 16), int(im, 16), int(mask, 16), int(delay, 16), int(aligned, 16)))
    with open(os.path.join(directory, "moved.log")) as log:
        moved = [int(line) for line in log]
    with open(os.path.join(directory, "profiles.log")) as log:
        profiles = [tuple(int(field, 16) for field in line.split()) for line in log]
    return rows, moved, profiles


def expected_rows(model):
    delays = []
    log = list(model.delay_log)
    current = log[0][1]
    position = 0
    for n in range(model.count):
        while position < len(log) and log[position][0] <= n:
            current = log[position][1]
            position += 1
        delays.append(current)
    rows = []
    for n in range(model.count):
        re = im = delay = 0
        for k in (3, 2, 1, 0):
            re = re << 12 | field(model.x_re[k, n], 12)
            im = im << 12 | field(model.x_im[k, n], 12)
            delay = delay << 4 | delays[n][k]
        rows.append((n, re, im, int(model.mask[n]), delay))
    return rows


def compare(rows, model):
    want = expected_rows(model)
    assert [r[0] for r in rows] == list(range(model.count))
    names = ("index", "x_re", "x_im", "mask", "delay")
    wrong = [(n, names[i], "%x" % got[i], "%x" % ref[i]) for n, (got, ref) in enumerate(zip(rows, want))
             for i in range(1, 5) if got[i] != ref[i]]
    assert not wrong, wrong[:10]

    # The alignment bits where the UNALIGNED counters sample them, a sample after
    # each frame decision's take, and where R is picked, at each preamble result.
    # A delay change clears its chain's bit a sample ahead of the model's log.
    takes = sorted(f["b0"] + point for f in model.frames for point in (PREAMBLE_READY, FRAME_READY + 1)
                   if f["b0"] + point < model.count)
    wrong = [(n, "%x" % rows[n][5], "%x" % model.aligned_at(n)) for n in takes if rows[n][5] != model.aligned_at(n)]
    assert not wrong, wrong[:10]


# REJOIN_MOVED pulses this many samples after the preamble result or the frame decision is taken
PREAMBLE_READY = 568
FRAME_READY = 1920
MOVED_PULSE = 2
CHECK_APPLY = 572


@pytest.mark.parametrize("name, seed", [("rejoin", 3), ("slip", 5), ("flywheel", 8), ("preamble", 6), ("check", 3),
                                       ("dull", 9), ("four", 10), ("reference", 11), ("slip_check", 3),
                                       ("settled", 7), ("hub", 12)])
def test_deskew_matches_model(name, seed):
    model, raw_re, raw_im, lost, host, levels, returns, fills = scenario(name, seed)
    directory = os.path.join(BUILD, name)
    write_case(directory, model, raw_re, raw_im, lost, host, levels)
    rows, moved, profiles = run_rtl(directory, 8 if name == "hub" else 1)
    compare(rows, model)
    assert profiles == [(sum(1 << k for k in f["running"]["chains"]), f["running"]["profiles"]) for f in model.frames
                        if f.get("running") and f["b0"] + FRAME_READY < model.count]
    b0_of = {f["frame_count"]: f["b0"] for f in model.frames}
    assert moved == [b0_of[m["frame_count"]] + (PREAMBLE_READY if m["check"] else FRAME_READY) + MOVED_PULSE
                     for m in model.moved_after_rejoin]

    # Every return restores the delay by its latency change before it is
    # unmasked, and so does every host unmask, which takes up a fill by one
    # under the mask. No change is left for the monitor to find on a running chain.
    restores = [(r["chain"], r["change"], r["delay_before"] - r["delay"]) for r in model.restores]
    assert restores == [(k, step, step) for k, back, step in sorted(returns, key=lambda r: r[1])]
    assert all(r["sure"] for r in model.restores + model.host_restores)
    host_restores = [(r["chain"], r["change"], r["delay_before"] - r["delay"]) for r in model.host_restores
                     if r["change"]]
    assert host_restores == [(k, step, step) for k, _, step in fills]
    assert not model.slips, model.slips
    for record in model.restores + model.host_restores:
        assert model.mask[record["apply"] - 1] >> record["chain"] & 1
    taken = [r for r in model.rejoins if r["accepted"]]
    measured = [(r["chain"], r["lag"]) for r in taken if r["measured"]]
    assert measured == {"preamble": [(1, 1), (3, 0)]}.get(name, [])

    # A trusted chain is released at the first release point after its restore.
    for release in model.releases:
        restore = max((r for r in model.restores if r["chain"] == release["chain"] and r["index"] < release["unmask"]),
                      key=lambda r: r["index"])
        frame = max((f for f in model.frames if f["b0"] + 268 < release["unmask"]), key=lambda f: f["b0"])
        points = [frame["b0"] + SYMBOL * k - 32 for k in range(2, CONFIG.nsym)] + \
            [frame["b0"] + CONFIG.frame_len - 32, frame["b0"] + CONFIG.frame_len + SYMBOL - 32]
        assert release["unmask"] == min(p for p in points if p > restore["apply"])

    # each scenario must reach the paths it is there for
    b0 = [f["b0"] for f in model.frames]
    spare = SYMBOL * CONFIG.nsym
    references = [f["reference"] for f in model.frames]
    if name == "rejoin":
        assert [r["chain"] for r in model.releases] == [1, 3]
        assert np.any(host)
        assert [(r["chain"], r["change"]) for r in model.host_restores] == [(2, 1)]
        assert model.host_restores[0]["index"] > b0[6] + 1600
    if name == "slip":
        # Chain 2 slips while running and is stepped back on its votes at frame
        # 4, which keeps its alignment, so its later restore is trusted.
        assert [span["accepted"] for span in model.spans] == [False, False, False]
        assert [r["chain"] for r in model.releases] == [2, 1]
        assert (b0[4] + spare, (8, 8, 6, 8)) in model.delay_log
    if name == "preamble":
        assert model.delay_log[1:] == [(b0[0] + spare, (8, 9, 7, 6)), (b0[1] + 572, (8, 8, 7, 6)),
                                       (b0[6] + spare, (8, 8, 6, 6))]
        assert [(r["chain"], r["symbol"], r["lag"]) for r in taken] == [(1, 0, 1), (3, 1, 0)]
        assert references[4:7] == [0, None, 0]
    if name == "check":
        # Lag 0 confirmed, early -1 and late +1 moved at symbol 2's window
        # start, the late chain 0 measured against chain 1, which stays R, and a
        # rejected check left to the running deskew, which moves chain 2 two
        # frames later. Chain 3, lost after a preamble that found nothing on
        # it, is not marked and is moved by the running deskew too.
        checks = [(c["chain"], b0.index(c["b0"]), c["lag"], c["reference"], c["apply"]) for c in model.checks]
        assert checks == [(1, 4, 0, 0, None), (3, 5, -1, 0, b0[5] + CHECK_APPLY), (0, 6, 1, 1, b0[6] + CHECK_APPLY),
                          (2, 7, None, 1, None)]
        assert [f["marked"] for f in model.frames[3:11]] == [0, 2, 8, 1, 4, 0, 0, 0]
        assert references[5:12] == [0, 1, 1, 1, 1, 1, 1]
        assert model.delay_log[2:] == [(b0[5] + CHECK_APPLY, (8, 9, 7, 9)), (b0[6] + CHECK_APPLY, (7, 9, 7, 9)),
                                       (b0[9] + spare, (7, 9, 6, 9)), (b0[10] + spare, (7, 9, 6, 8))]
        assert [(m["chain"], m["check"]) for m in model.moved_after_rejoin] == [(3, True), (0, True), (2, False),
                                                                                 (3, False)]
        assert [r["chain"] for r in model.releases] == [1, 3, 0, 2, 3]
    if name == "slip_check":
        # R slips a sample late just before chain 3's check. The check moves
        # chain 3, chains 1 and 2 vote on frames 5 and 6, and R is moved back at
        # the spare samples of frame 6. Chain 3 was found in place against the
        # slipped R on frame 6, so it votes on frames 7 and 8 and steps back.
        checks = [(c["chain"], b0.index(c["b0"]), c["lag"], c["reference"], c["apply"]) for c in model.checks]
        assert checks == [(3, 5, -1, 0, b0[5] + CHECK_APPLY)]
        assert all(k == 0 for k in references)
        assert model.delay_log[2:] == [(b0[5] + CHECK_APPLY, (8, 9, 7, 9)), (b0[6] + spare, (7, 9, 7, 9)),
                                       (b0[8] + spare, (7, 9, 7, 8))]
    if name == "dull":
        # Chain 0 is never sharp, so R is chain 1, and its second path two
        # samples late keeps it unconfirmed, so it keeps its delay.
        detected = [f for f in model.frames if f["own"]["detected"] & 1]
        assert detected and all(f["reference"] == 1 for f in detected)
        assert all(f["own"]["sharp"] & 1 == 0 for f in detected)
        assert all(delays[0] == 8 for _, delays in model.delay_log)
        assert not model.aligned_at(model.count - 1) & 1
    if name == "reference":
        assert references[3:5] == [0, 0]
        assert model.delay_log[-1] == (b0[4] + spare, (7, 9, 7, 8))
    if name == "four":
        assert model.frames[0]["deskew"][2] == -4
        assert model.delay_log[-1][1] == (8, 11, 12, 10)
    if name == "flywheel":
        assert not all(f["confirmed"] for f in model.frames)
        assert [r["chain"] for r in model.releases] == [3, 0] and len(model.spans) == 2
    if name == "settled":
        assert references[3:6] == [0, 2, 2]
        assert model.delay_log[-1] == (b0[4] + spare, (8, 9, 7, 8))
    if name == "hub":
        # Chain 2 steps back on the votes of sites 3 and 4, R becomes chain 1
        # while chain 0 is away, the early chain 0 is caught by its check, and
        # chain 3 steps back on the lags of two sites without a profile.
        assert [f["running"]["site"] for f in model.frames[:9]] == [0, 1, 2, 3, 4, 5, 6, 7, 0]
        assert references[12:15] == [0, 1, 1]
        assert model.delay_log[2:] == [(b0[12] + spare, (8, 9, 6, 8)), (b0[14] + CHECK_APPLY, (9, 9, 6, 8)),
                                       (b0[17] + spare, (9, 9, 6, 7))]
