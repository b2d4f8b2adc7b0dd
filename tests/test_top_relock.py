"""Top-level runs in which the remote restarts its frame timing and the engine locks again."""
import sys

import pytest

from test_top import CASES, ROOT, simulate, stream

WINDOW = CASES / "relock_window"
SWEEP = CASES / "relock_sweep"


def serve_word(cases):
    return sum(beam << (8 * s) for s, beam in enumerate(stream(cases)["serving_beams"]))


def relock(summary):
    cases = summary["relock_cases"]
    assert len(cases) == 1, cases
    return cases[0]


# The new frame's takeover waits for the end of the missed frame's flush
# window, past the start of its own window 1. That frame hands nothing over,
# and the link carries every counter once, each with its own frame's weights.
@pytest.mark.parametrize("name", ["p2p", "hub"])
def test_relock_without_window_one(name):
    summary = simulate(name, "relock_window", WINDOW, [f"+serve={serve_word(WINDOW):08x}"])
    case = relock(summary)
    assert case["window_one_lost"] and case["takeover"] > case["decision"] - 8, case
    assert case["frame"] in summary["relock_window_one_lost"]
    assert case["frame"] not in summary["relock_link_counts"]
    assert case["frame"] + 1 in summary["relock_link_counts"], summary["relock_link_counts"]


# The new frame is decided between sweep windows 6 and 7 of the missed frame,
# so its takeover does not wait. Every strobe that lands in a measured frame
# lands in a prefix, and symbols 0 to 4 of every frame are on SERVE_BEAM.
@pytest.mark.parametrize("name", ["p2p", "hub"])
def test_relock_between_sweep_windows(name):
    summary = simulate(name, "relock_sweep", SWEEP, [f"+serve={serve_word(SWEEP):08x}"])
    case = relock(summary)
    assert case["between_sweep_windows"] and case["takeover"] == case["decision"] - 8, case
    assert summary["relock_serving_symbols"] >= 5 * 10 and summary["relock_strobes_checked"] > 0, summary


# The strobe and beam check on made-up schedules of two frames

sys.path.insert(0, str(ROOT / "model"))
import check_top  # noqa: E402
from bte_model.sequences import SHORT  # noqa: E402

FIRST_B0 = 1000
SERVE = (38, 39, 38, 39)


class MadeModel:
    def __init__(self, frames):
        self.frames = frames


def made_frame(count, b0):
    windows = [{"symbol": 0 if k == SHORT.nsym else k, "start": b0 + 288 * k - 4, "flush": k == SHORT.nsym}
               for k in range(1, SHORT.nsym + 1)]
    return {"frame_count": count, "b0": b0, "windows": windows}


def judged_beams(tmp_path, moved=None, serve_return=True):
    """Check a sweep of two frames whose strobes land 50 ns into their prefixes.

    moved gives one strobe another landing, as (frame, symbol, ns after that
    symbol's prefix starts). Without serve_return the array stays on frame 0's
    last sweep beam into frame 1.
    """
    frames = [made_frame(0, FIRST_B0), made_frame(1, FIRST_B0 + SHORT.frame_len)]

    # With no wander and no skew a strobe at t lands t + 160 - 10 x ns after sample x arrives.
    def time_of(x, after):
        return 10.0 * x - 160.0 + after

    loads = [(time_of(500, 50.0), SERVE)]
    for frame in frames:
        for symbol in range(5, SHORT.nsym):
            loads.append((frame, symbol, (10 * frame["frame_count"] + symbol + 10,) * 4))
    if serve_return:
        loads.append((frames[1], 0, SERVE))
    timed = []
    for load in loads:
        if len(load) == 2:
            timed.append(load)
            continue
        frame, symbol, beams = load
        after = 50.0
        if moved and moved[:2] == (frame["frame_count"], symbol):
            after = moved[2]
        timed.append((time_of(frame["b0"] + 288 * symbol - 32, after), beams))
    lines = []
    for time, beams in sorted(timed):
        for subarray, beam in enumerate(beams):
            lines.append("B %.3f 0 %d 24 %06x" % (time - 1500.0, subarray, 0x010000 | beam))
        lines.append("T %.3f 0" % time)
        lines.append("t %.3f 0" % (time + 40.0))
    (tmp_path / "beamformer.log").write_text("\n".join(lines) + "\n")

    events = [["O", "0", "5.0", "0.0", "0.0", "11000.0"]]
    serve_word = sum(beam << (8 * s) for s, beam in enumerate(SERVE))
    registers = check_top.Registers([["W", "0", "001c", "%08x" % serve_word]])
    params = {"skew": [0, 0, 0, 0], "arrival": 0.0}
    segments = [{"index": list(range(FIRST_B0 + 2 * SHORT.frame_len + 500))}]
    report = check_top.Report()
    summary = {}
    check_top.check_relock_beams(report, events, str(tmp_path), [MadeModel(frames)], segments, [0], registers,
                                 params, SHORT, summary)
    return report.failures, summary


def test_beam_check_passes_a_timed_sweep(tmp_path):
    failures, summary = judged_beams(tmp_path)
    assert failures == [] and summary["relock_serving_symbols"] == 10 and summary["relock_strobes_checked"] == 9


@pytest.mark.parametrize("case,wanted", [
    ("late", "frame 0: strobe at 27000.0 ns lands 200.0 ns after the prefix of symbol 6 starts"),
    ("inside", "frame 1 symbol 0: strobe at 40140.0 ns lands 1500.0 ns into its measured samples"),
    ("sweep", "frame 1 symbol 0 is measured on beams (18, 18, 18, 18), SERVE_BEAM is (38, 39, 38, 39)"),
    ("sweep", "frame 1 symbol 4 is measured on beams (18, 18, 18, 18)"),
])
def test_beam_check_fails_a_bad_sweep(tmp_path, case, wanted):
    options = {"late": dict(moved=(0, 6, 200.0)), "inside": dict(moved=(1, 0, 1820.0)),
               "sweep": dict(serve_return=False)}[case]
    failures, _ = judged_beams(tmp_path, **options)
    assert any(wanted in failure for failure in failures), failures
