"""SERVE_BEAM changes while locked: the pilots of a frame stay on one set of beams."""
import math
import sys

import pytest

from test_top import CASES, ROOT, simulate, stream

SERVE = stream(CASES)["serving_beams"]
CHANGES = [(828, (0x13, 0x3D, 0x07, 0x33)), (605, (0x05, 0x1C, 0x2A, 0x0B)), (214, (0x31, 0x0E, 0x1A, 0x2C))]
FRAME_LEN = stream(CASES)["frame_len"]
NSYM = stream(CASES)["nsym"]
LEAD = 32


def decision(b0, symbol):
    return b0 + 288 * symbol - 32 - LEAD - 106


def slot_strobe(b0, symbol):
    return b0 + 288 * symbol - 32 - LEAD


# Three changes while the sweep runs, each reaching proc between the slot
# decisions of symbols 1 and 4 of its frame F. Frame F is handed over with all
# four pilot windows on the old beams, and the new beams are strobed in a
# later slot after the pilots: symbol 0 of frame F + 1 while the sweep runs,
# or symbol 5 of frame F with SWEEP_ENABLE low.
@pytest.mark.parametrize("name,sweep", [("p2p", True), ("hub", True), ("p2p", False)])
def test_serve_change_between_pilot_decisions(name, sweep):
    serve = sum(beam << (8 * s) for s, beam in enumerate(SERVE))
    options = [f"+serve={serve:08x}"] + ([] if sweep else ["+sweep_off"])
    summary = simulate(name, "serve_change", CASES, options, run=f"{name}_serve_change" + ("" if sweep else "_off"))
    frames = {entry["frame"]: entry for entry in summary["pilot_beams"]}
    strobes = summary["strobe_beams"]
    reached = summary["serve_reached"]
    assert len(reached) == 3, reached

    old = tuple(SERVE)
    for (target, new), x in zip(CHANGES, reached):
        frame = next(f for f in frames.values() if decision(f["b0"], 1) < x < decision(f["b0"], 4))
        assert abs(x - frame["b0"] - target) <= 20, (target, x - frame["b0"])
        after = frames.get(frame["frame"] + 1)
        assert after is not None, (frame["frame"], sorted(frames))
        assert all(window == [list(old)] for window in frame["beams"]), frame
        assert all(window == [list(new)] for window in after["beams"]), after
        wanted = slot_strobe(frame["b0"] + FRAME_LEN, 0) if sweep else slot_strobe(frame["b0"], 5)
        between = {s["x"]: tuple(s["beams"]) for s in strobes if x < s["x"] <= wanted}
        sweep_slots = {slot_strobe(frame["b0"], k) for k in range(5, NSYM)} if sweep else set()
        assert set(between) == sweep_slots | {wanted} and between[wanted] == new, (between, wanted, frame["b0"])
        old = new
    assert summary["serving_symbols_checked"] >= 5 * 10, summary


# The pilot rule on a made-up frame at b0 = 4000. Window k starts at
# b0 + 288 k - 4, and a strobe at sample s switches the array from s + 42.5
# to s + 52.5, so the slot strobe of symbol k + 1 switches it between
# windows k and k + 1.

sys.path.insert(0, str(ROOT / "model"))
import check_top  # noqa: E402
from bte_model.sequences import SHORT  # noqa: E402

B0 = 4000
OLD, NEW = (38, 39, 38, 39), (19, 61, 7, 51)


class MadeModel:
    def __init__(self, frames):
        self.frames = frames


def judged_pilots(strobes, handed=True, lost=(), stop=math.inf):
    windows = [{"symbol": 0 if k == SHORT.nsym else k, "start": B0 + 288 * k - 4, "flush": k == SHORT.nsym}
               for k in range(1, SHORT.nsym + 1) if k not in lost]
    model = MadeModel([{"frame_count": 3, "b0": B0, "windows": windows}])
    loads = [{"time": 10.0 * x, "x": x, "beams": beams} for x, beams in [(B0 - 2000, OLD)] + strobes]
    report = check_top.Report()
    summary = {}
    check_top.check_pilot_beams(report, loads, [model], lambda time: 0, {(0, 3)} if handed else set(), summary, stop)
    return report.failures, summary


def test_pilot_rule_passes_one_set_of_beams():
    failures, summary = judged_pilots([(B0 - 64, OLD), (B0 + 288 * 3 - 64, OLD), (B0 + 288 * 5 - 64, NEW)])
    assert failures == [] and summary["pilot_frames_judged"] == 1
    assert summary["pilot_beams"][0]["beams"] == [[list(OLD)]] * 4


@pytest.mark.parametrize("symbol,wanted", [
    (2, "window 1 on (38, 39, 38, 39), window 2 on (19, 61, 7, 51)"),
    (4, "window 3 on (38, 39, 38, 39), window 4 on (19, 61, 7, 51)"),
])
def test_pilot_rule_fails_a_slot_strobe_between_pilots(symbol, wanted):
    failures, _ = judged_pilots([(B0 + 288 * symbol - 64, NEW)])
    assert failures == ["segment 0 frame 3 was handed over with its pilot windows on 2 sets of beams: " +
                        ", ".join("window %d on %s" % (k, OLD if k < symbol else NEW) for k in range(1, 5))], failures
    assert wanted in failures[0]


def test_pilot_rule_fails_a_switch_inside_a_window():
    failures, _ = judged_pilots([(B0 + 288 * 2 + 100, NEW)])
    assert any("window 2 on (38, 39, 38, 39) then (19, 61, 7, 51)" in failure for failure in failures), failures


def test_pilot_rule_leaves_a_frame_that_hands_nothing_over():
    failures, summary = judged_pilots([(B0 + 288 * 3 - 64, NEW)], handed=False)
    assert failures == [] and summary["pilot_frames_judged"] == 0


def test_pilot_rule_fails_when_nothing_could_be_judged():
    failures, summary = judged_pilots([], lost=(1,))
    assert failures == ["segment 0 frame 3 was handed over without pilot window 1",
                        "no handed-over frame could be judged for its pilot beams (1 handed over)"], failures


# After a STROBE_LEAD write the rule stops judging, and a frame whose pilots a
# later strobe could switch is left out, not failed.
@pytest.mark.parametrize("symbol,judged", [(4, 0), (5, 1)])
def test_pilot_rule_stops_at_the_strobe_lead_write(symbol, judged):
    strobe = B0 + 288 * symbol - 64
    failures, summary = judged_pilots([(strobe, NEW), (strobe + 288, OLD)], stop=10.0 * strobe)
    assert failures == [] and summary["pilot_frames_judged"] == judged and summary["pilot_frames_left"] == 1 - judged
