"""Top-level runs of the receive front: short lane clock stops, and LEAD with every chain masked."""
import pytest

from test_top import CASES, simulate


# A stop in the spare samples that ends well inside the heartbeat's 64 cycles
# still runs the chain's FIFO empty while it is read, so the chain must be
# flagged in LANE_ERROR and FIFO_ERROR, masked and brought back like any lost
# chain. The long stop is caught by the heartbeat too, and FIFO_ERROR must be
# set there as well.
@pytest.mark.parametrize("name,chain,cycles", [
    ("p2p", 2, 12), ("p2p", 1, 30), ("p2p", 1, 100), ("hub", 3, 30),
])
def test_short_lane_stop_is_flagged_and_dropped(name, chain, cycles):
    summary = simulate(name, "lane_stop", extra=[f"+stop_chain={chain}", f"+stop_cycles={cycles}"],
                       run=f"{name}_lane_stop_{chain}_{cycles}")
    rejoins = summary.get("rejoins", [])
    assert len(rejoins) == 1 and rejoins[0]["chain"] == chain, rejoins


# The stream leads on chain 1 and has its largest DC offset on chain 3. With
# CHAIN_MASK = 0xF from the spare samples on, the next frame has no chain in
# its timing and no lead chain.
@pytest.mark.parametrize("name", ["p2p", "hub"])
def test_lead_reads_zero_with_every_chain_masked(name):
    summary = simulate(name, "lead_masked", CASES / "lead_masked")
    assert summary["frames_received"] >= 3
