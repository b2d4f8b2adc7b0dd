"""Top-level runs of the receive front: short lane clock stops, host masks, and LEAD with every chain masked."""
import pytest

from test_top import CASES, simulate

FRAME_LEN = 2880


# A lane clock stop on a running chain is caught by the heartbeat within a few
# cycles of its last edge, however short. The chain's FIFO has then delivered
# fewer samples than it was read for, so the stop sets LANE_ERROR and
# FIFO_ERROR, and the chain is masked and brought back like any lost chain.
# The checker holds every unmasked sample of the chain from the stop on to
# its own stream sample at its old delay, so a sample shifted by the gap, or a
# zero, fails the run.
@pytest.mark.parametrize("name,chain,cycles", [
    ("p2p", 2, 2), ("p2p", 3, 4), ("p2p", 2, 6), ("p2p", 1, 8), ("p2p", 2, 12), ("p2p", 1, 30), ("p2p", 1, 100),
    ("hub", 1, 2), ("hub", 3, 8), ("hub", 3, 30),
])
def test_short_lane_stop_is_flagged_and_dropped(name, chain, cycles):
    summary = simulate(name, "lane_stop", extra=[f"+stop_chain={chain}", f"+stop_cycles={cycles}"],
                       run=f"{name}_lane_stop_{chain}_{cycles}")
    rejoins = summary.get("rejoins", [])
    assert len(rejoins) == 1 and rejoins[0]["chain"] == chain, rejoins
    assert [gap["wrong"] for gap in summary.get("stop_gaps", [])] == [0], summary.get("stop_gaps")


# A stop of chain 2 inside the FFT window of pilot symbol 2 (b0 + 644). The
# chain must be masked from its first missing sample, so no window of the
# frame takes a shifted or zero sample of it unmasked.
@pytest.mark.parametrize("name", ["p2p", "hub"])
def test_lane_stop_in_pilot_window(name):
    summary = simulate(name, "lane_stop", extra=["+stop_chain=2", "+stop_cycles=6", "+stop_point=644"],
                       run=f"{name}_lane_stop_pilot")
    rejoins = summary.get("rejoins", [])
    assert len(rejoins) == 1 and rejoins[0]["chain"] == 2, rejoins
    assert [gap["wrong"] for gap in summary.get("stop_gaps", [])] == [0], summary.get("stop_gaps")


# A chain masked by the host keeps its FIFO filled, so a short stop there sets
# LANE_ERROR and its sources through the heartbeat, and no FIFO_ERROR.
def test_host_masked_lane_stop_sets_lane_error_alone():
    summary = simulate("p2p", "lane_stop", extra=["+stop_chain=2", "+stop_cycles=6", "+stop_masked"],
                       run="p2p_lane_stop_masked")
    rejoins = summary.get("rejoins", [])
    assert len(rejoins) == 1 and rejoins[0]["chain"] == 2, rejoins


# A stop under a host mask that reaches proc in the spare samples, the mask
# cleared two frames later so that proc takes it 164 to 283 samples after b0,
# just ahead of window 1. Wherever the clear falls, the chain must take up the
# change of its FIFO latency before any of its samples is unmasked, so the
# stop gap check finds every unmasked sample its own from the rejoin to the
# end of the run, at least two frames of them. The rejoin bound counts from
# the host unmask, and the bench holds DESKEW to the delay the chain was
# unmasked at.
@pytest.mark.parametrize("name,chain,cycles,unmask", [
    ("p2p", 0, 21, 180), ("p2p", 1, 63, 272), ("p2p", 2, 91, 180), ("p2p", 3, 2, 272),
    ("hub", 0, 91, 272), ("hub", 1, 2, 180), ("hub", 2, 63, 180), ("hub", 3, 21, 272),
])
def test_lane_stop_under_host_mask_restored_before_unmask(name, chain, cycles, unmask):
    summary = simulate(name, "lane_stop", extra=[f"+stop_chain={chain}", f"+stop_cycles={cycles}", "+stop_masked",
                                                 f"+unmask_point={unmask}"],
                       run=f"{name}_lane_stop_unmask_{chain}_{cycles}_{unmask}")
    rejoins = summary.get("rejoins", [])
    assert len(rejoins) == 1 and rejoins[0]["chain"] == chain and rejoins[0]["event"] == "host return", rejoins
    gaps = summary.get("stop_gaps", [])
    assert [gap["wrong"] for gap in gaps] == [0], gaps
    assert gaps[0]["checked_from_rejoin"] >= 2 * FRAME_LEN, gaps
    assert summary["frames_received"] >= 6 and summary["record_mismatches"] == 0


# A host mask set and cleared with the clock running leaves the FIFO one
# sample fuller, which is no stop, so nothing is flagged or raised.
def test_host_mask_fill_raises_nothing():
    summary = simulate("p2p", "mask_fill", extra=["+mask_chain=2"], run="p2p_mask_fill")
    assert summary["frames_received"] >= 3
    assert not summary.get("rejoins"), summary.get("rejoins")


# The stream leads on chain 1 and has its largest DC offset on chain 3. With
# CHAIN_MASK = 0xF from the spare samples on, the next frame has no chain in
# its timing and no lead chain.
@pytest.mark.parametrize("name", ["p2p", "hub"])
def test_lead_reads_zero_with_every_chain_masked(name):
    summary = simulate(name, "lead_masked", CASES / "lead_masked")
    assert summary["frames_received"] >= 3
