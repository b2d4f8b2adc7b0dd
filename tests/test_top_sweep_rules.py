"""Strobe window and SNR write rule of the sweep at lock loss, SWEEP_ENABLE changes and with the sweep off."""
import pytest

from test_top import CASES, simulate, stream

SILENT = CASES / "silent"
GATE = CASES / "gate"
SWEEP_OFF = CASES / "sweepoff"


def serve_option(cases):
    beams = stream(cases)["serving_beams"]
    return f"+serve={sum(beam << (8 * s) for s, beam in enumerate(beams)):08x}"


# Four frames without a preamble lose the lock during the sweep, and the next
# preamble brings it back on the same timing.
@pytest.mark.parametrize("name", ["p2p", "hub"])
def test_sweep_lock_loss(name):
    summary = simulate(name, "sweep_loss", SILENT, [serve_option(SILENT)])
    assert summary["lock_losses"] == 1 and summary["relocks"] == 1, summary
    assert summary["serving_symbols_checked"] >= 5 * 12, summary
    assert summary["rule_reads"] >= 16, summary


# SWEEP_ENABLE falls between a sweep slot's decision and its window, and
# rises between the next slot's decision and window, in frames 3 and 4.
@pytest.mark.parametrize("name", ["p2p", "hub"])
def test_sweep_enable_between_decision_and_window(name):
    summary = simulate(name, "sweep_gate", GATE, [serve_option(GATE)])
    assert summary["enable_changes_in_slots"] == 4, summary
    assert summary["rule_reads"] >= 12, summary


# The sweep off for two frames after the counter has wrapped
@pytest.mark.parametrize("name", ["p2p", "hub"])
def test_sweep_off_keeps_entries(name):
    summary = simulate(name, "sweep_off", SWEEP_OFF, [serve_option(SWEEP_OFF)])
    assert summary["windows_with_sweep_off"] >= 8, summary
    assert summary["rule_reads"] >= 12, summary
