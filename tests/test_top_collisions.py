"""Top-level runs where two requests meet on one register or resource, both images."""
import re

import pytest

from test_top import LONG, WORK, simulate


def counts(name, scenario):
    """The check counts that the run writes with its collision_checks mark."""
    events = (WORK / "runs" / f"{name}_{scenario}" / "events.log").read_text()
    found = re.search(r"^X \d+ \d+ collision_checks (\d+)(?: sweep (\d+) skipped (\d+) snr (\d+) wrong (\d+))?$",
                      events, re.M)
    assert found, "the run ended without its collision_checks mark"
    return [int(value) for value in found.groups() if value is not None]


@pytest.mark.parametrize("name", ["p2p", "hub"])
def test_capture_collisions(name):
    """Pin and register trigger in one proc cycle, triggers, CAPTURE_LENGTH and CAPTURE_CHAIN while a capture runs,
    CAPTURE_ADDRESS written twice during a capture, SOFT_RESET of mem with a read-back waiting, SOFT_RESET of proc
    during a converter SPI frame and with an SNR request written while proc is held."""
    summary = simulate(name, "collide_capture", LONG)
    assert summary["frames_received"] >= 3
    checks, = counts(name, "collide_capture")
    assert checks >= 23, checks


@pytest.mark.parametrize("name", ["p2p", "hub"])
def test_sweep_collisions(name):
    """Codebook entries written during a sweep, and STROBE_LEAD raised and lowered shortly ahead of sweep decisions.
    No slot is skipped, and every SNR entry read back of a beam swept meanwhile was measured on its own beam."""
    summary = simulate(name, "collide_sweep", LONG)
    assert summary["frames_received"] >= 3
    checks, matched, skipped, reads, wrong = counts(name, "collide_sweep")
    assert checks >= 12 and matched >= 40 and skipped == 0, (checks, matched, skipped)
    assert reads >= 32 and wrong == 0, (reads, wrong)
    assert summary["snr_reads"] >= reads and summary["snr_nonzero"] >= 32, summary
