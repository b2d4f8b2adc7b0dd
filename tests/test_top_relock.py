"""Top-level runs in which the remote restarts its frame timing and the engine locks again."""
import sys

import pytest

from test_top import CASES, ROOT, simulate, stream

WINDOW = CASES / "relock_window"
SWEEP = CASES / "relock_sweep"
SILENT = CASES / "silent"
SILENT_FRAME = stream(SILENT)["frame_len"]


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


# The remote leaves out four preambles, and the host writes SERVE_BEAM while
# the unit is without lock. The hold strobe leaves before the frame strobe of
# the new lock's first frame, at b0 + 288, and switches the array in its
# window 1 ("before"). In "begun" proc takes the value at b0 + 180, which the
# bench forces because the host crossing cannot place it there, so the strobe
# is high when the frame strobe comes. The frame hands nothing over, and the
# next frames reach the link with their own weights.
@pytest.mark.parametrize("name", ["p2p", "hub"])
@pytest.mark.parametrize("case,option,leaves", [("before", "+take=170", (263, 283)),
                                                ("begun", "+force=180", (285, 288))])
def test_relock_serve_strobe_in_window_one(name, case, option, leaves):
    summary = simulate(name, "relock_strobe", SILENT, [f"+serve={serve_word(SILENT):08x}", option],
                       run=f"{name}_relock_strobe_{case}")
    case_frame = relock(summary)["frame"]
    switches = [s for s in summary["strobe_switches"] if s["frame"] == case_frame]
    assert [s["symbol"] for s in switches] == [1], summary["strobe_switches"]
    assert leaves[0] <= switches[0]["offset"] <= leaves[1] and not switches[0]["handed"], switches
    assert not any(s["handed"] for s in summary["strobe_switches"]), summary["strobe_switches"]
    counts = summary["relock_link_counts"]
    assert case_frame not in counts and case_frame + 1 in counts and case_frame + 2 in counts, counts


# The host writes SERVE_BEAM = 0x23232323 without lock, so that proc takes it
# at about b0 + take of the new lock's first frame. The serving word starts at
# once and the frame strobe drops its strobe. The slots of symbols 2 to 4
# write nothing, so that frame keeps the old beams over all four pilot
# windows, and the slot of the next symbol 0 puts the array on beam 35. The
# frame after it is the first measured and handed over on beam 35.
@pytest.mark.parametrize("name,take", [("p2p", 202), ("hub", 202), ("p2p", 189), ("hub", 259)])
def test_relock_serve_before_the_pilots(name, take):
    old, new = tuple(stream(SILENT)["serving_beams"]), (35,) * 4
    summary = simulate(name, "relock_strobe", SILENT, [f"+serve={serve_word(SILENT):08x}", f"+take={take}",
                                                       "+new=23232323"], run=f"{name}_relock_serve_{take}")
    case = relock(summary)
    b0 = case["b0"]
    assert len(summary["serve_reached"]) == 1 and abs(summary["serve_reached"][0] - b0 - take) <= 15, \
        (summary["serve_reached"], b0)

    frames = {entry["frame"]: entry for entry in summary["pilot_beams"]}
    first = frames.get(case["frame"])
    assert first is None or len({tuple(b) for window in first["beams"] for b in window}) == 1, first
    # Only the sweep slots strobe until symbol 0 of the next frame, at
    # c_0 - 32 = b0 + FRAME_LEN - 64. That slot writes nothing where the last
    # sweep beam happens to be the new serving beam.
    strobes = {s["x"] - b0: tuple(s["beams"]) for s in summary["strobe_beams"]
               if b0 + 288 <= s["x"] <= b0 + SILENT_FRAME - 64}
    sweep_slots = [288 * k - 64 for k in range(5, stream(SILENT)["nsym"])]
    assert set(strobes) - set(sweep_slots) <= {SILENT_FRAME - 64}, strobes
    assert strobes and strobes[max(strobes)] == new, strobes
    after = frames.get(case["frame"] + 1)
    assert after is not None and all(window == [list(new)] for window in after["beams"]), after
    assert first is None or all(window == [list(old)] for window in first["beams"]), first
    assert case["frame"] + 1 in summary["relock_link_counts"], summary["relock_link_counts"]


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


def judged_beams(tmp_path, moved=None, serve_return=True, added=None, handed=True, written=None):
    """Check a sweep of two frames whose strobes land 50 ns into their prefixes.

    moved gives one strobe another landing, as (frame, symbol, ns after that
    symbol's prefix starts), and added one more SERVE_BEAM strobe in the same
    terms. Without serve_return the array stays on frame 0's last sweep beam
    into frame 1. Without handed frame 1 hands nothing over. written logs a
    SERVE_BEAM write as (ns, word) that the registers do not take.
    """
    frames = [made_frame(0, FIRST_B0), made_frame(1, FIRST_B0 + SHORT.frame_len)]
    frames[1]["hands_over"] = handed

    # With no wander and no skew a strobe at t lands t + 160 - 10 x ns after sample x arrives.
    def time_of(x, after):
        return 10.0 * x - 160.0 + after

    loads = [(time_of(500, 50.0), SERVE)]
    for frame in frames:
        for symbol in range(5, SHORT.nsym):
            loads.append((frame, symbol, (10 * frame["frame_count"] + symbol + 10,) * 4))
    if serve_return:
        loads.append((frames[1], 0, SERVE))
    if added:
        loads.append((frames[added[0]], added[1], SERVE))
    timed = []
    for load in loads:
        if len(load) == 2:
            timed.append(load)
            continue
        frame, symbol, beams = load
        after = 50.0
        if moved and moved[:2] == (frame["frame_count"], symbol):
            after = moved[2]
        if added and beams == SERVE and added[:2] == (frame["frame_count"], symbol):
            after = added[2]
        timed.append((time_of(frame["b0"] + 288 * symbol - 32, after), beams))
    lines = []
    for time, beams in sorted(timed):
        for subarray, beam in enumerate(beams):
            lines.append("B %.3f 0 %d 24 %06x" % (time - 1500.0, subarray, 0x010000 | beam))
        lines.append("T %.3f %d" % (time, round((time + 160.0) / 10.0)))
        lines.append("t %.3f 0" % (time + 40.0))
    (tmp_path / "beamformer.log").write_text("\n".join(lines) + "\n")

    events = [["O", "0", "5.0", "0.0", "0.0", "11000.0"]]
    if written:
        events.append(["W", "%d" % written[0], "001c", "%08x" % written[1], "0", "%d" % written[0], "0"])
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


# A strobe in frame 1's window 1 fails only where frame 1 hands over
def test_beam_check_allows_a_strobe_in_a_frame_that_hands_nothing_over(tmp_path):
    failures, summary = judged_beams(tmp_path, added=(1, 1, 1000.0), handed=False)
    assert failures == [] and summary["relock_serving_symbols"] == 5, failures


@pytest.mark.parametrize("wanted", [
    "frame 1: strobe at 42200.0 ns lands 1000.0 ns after the prefix of symbol 1 starts",
    "frame 1 symbol 1: strobe at 42200.0 ns lands 720.0 ns into its measured samples",
])
def test_beam_check_fails_a_strobe_in_a_frame_that_hands_over(tmp_path, wanted):
    failures, _ = judged_beams(tmp_path, added=(1, 1, 1000.0))
    assert any(wanted in failure for failure in failures), failures


# The window rule on made-up strobes against the same two frames. Window k
# starts at b0 + 288 k - 4, and a strobe at sample s switches the array from
# s + 42.5 to s + 52.5.

def judged_windows(xs, handed=(0, 1)):
    model = MadeModel([made_frame(0, FIRST_B0), made_frame(1, FIRST_B0 + SHORT.frame_len)])
    for frame in model.frames:
        for window in frame["windows"]:
            window["on_beam"] = window["symbol"] >= 5
    strobes = [{"time": 10.0 * x, "x": x} for x in xs]
    report = check_top.Report()
    summary = {}
    marked = check_top.judge_strobes(report, strobes, [model], lambda time: 0, {(0, n) for n in handed}, summary)
    return report.failures, summary, marked, model.frames


def test_window_rule_passes_slot_strobes():
    b0 = FIRST_B0 + SHORT.frame_len
    failures, summary, marked, frames = judged_windows([b0 + 288 * k - 64 for k in range(2, SHORT.nsym)])
    assert failures == [] and summary["strobe_switches"] == [] and not marked
    assert all(w["on_beam"] == (w["symbol"] >= 5) and "snr_optional" not in w for w in frames[1]["windows"])


def test_window_rule_fails_a_handed_over_frame():
    b0 = FIRST_B0 + SHORT.frame_len
    failures, summary, marked, frames = judged_windows([b0 + 270])
    assert failures == ["segment 0 frame 1 was handed over, but a strobe at 41500.0 ns (x 4150, b0 + 270) switched "
                        "the array in its window 1, samples 4164 to 4419"], failures
    assert summary["strobe_switches"] == [{"segment": 0, "frame": 1, "symbol": 1, "x": 4150, "offset": 270,
                                           "handed": True}]


@pytest.mark.parametrize("offset", [270, 288 * 3 - 40, 288 - 59])
def test_window_rule_spoils_a_frame_that_hands_nothing_over(offset):
    b0 = FIRST_B0 + SHORT.frame_len
    failures, summary, marked, frames = judged_windows([b0 + offset], handed=(0,))
    assert failures == [] and marked == {0} and frames[1].get("spoiled") and not frames[0].get("spoiled")
    assert summary["frames_spoiled"] == [[0, 1]]


def test_window_rule_lets_a_near_frame_hand_over():
    b0 = FIRST_B0 + SHORT.frame_len
    failures, summary, marked, frames = judged_windows([b0 + 288 - 59])
    assert failures == [] and summary["strobe_switches"] == [] and not marked


@pytest.mark.parametrize("offset,on_beam,optional", [(288 * 6 - 40, False, False), (288 * 6 - 59, True, True)])
def test_window_rule_on_a_sweep_window(offset, on_beam, optional):
    b0 = FIRST_B0 + SHORT.frame_len
    failures, summary, marked, frames = judged_windows([b0 + offset])
    window = next(w for w in frames[1]["windows"] if w["symbol"] == 6)
    assert failures == [] and not marked
    assert window["on_beam"] == on_beam and window.get("snr_optional", False) == optional


# A SERVE_BEAM write in frame 1, after the array has returned to the serving
# beam, and one that no strobe carries to the array
@pytest.mark.parametrize("word,wanted", [(0x27262726, None),
                                         (0x05050505, "SERVE_BEAM (5, 5, 5, 5) written at 39000 ns was not "
                                                      "strobed within 31.3 us")])
def test_beam_check_on_a_serve_write(tmp_path, word, wanted):
    failures, _ = judged_beams(tmp_path, written=(39000, word))
    assert failures == [] if wanted is None else any(wanted in failure for failure in failures), failures
