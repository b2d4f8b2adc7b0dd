"""bte_precoder frame cycles at 208 used subcarriers on every phase of the issue counter."""
import os
import re
from pathlib import Path

import pytest

from conftest import require_tools, run

ROOT = Path(__file__).resolve().parent.parent
RTL = Path(os.environ.get("BTE_RTL", ROOT / "rtl"))
BENCH = ROOT / "tests" / "tb" / "tb_precoder_phase.v"
NUSED = 208
CYCLE_LIMIT = 7650

# A phase moves the first issue by at most three cycles of the modulo-4 counter.
PHASE_SPREAD = 3

FRAME_LINE = re.compile(r"^FRAME (\d+) phase (\d) zero ([01]{4}) records (\d+) cycles (\d+) last_frame_cycles (\d+)$")


def parse_phase_log(log):
    frames, done, problems = [], None, []
    for line in log.splitlines():
        if line.startswith("FRAME"):
            match = FRAME_LINE.match(line)
            if not match:
                problems.append("unparsed line: " + line)
                continue
            index, phase, zero, records, cycles, reported = match.groups()
            frames.append(dict(index=int(index), phase=int(phase), zero=zero, records=int(records),
                               cycles=int(cycles), reported=int(reported)))
        elif line.startswith("ERROR"):
            problems.append(line)
        elif line.startswith("DONE"):
            done = re.match(r"^DONE errors (\d+) records_expected (\d+)$", line)
            if not done:
                problems.append("unparsed line: " + line)
    return frames, done, problems


def check_phases(log, zero_mask):
    """Return the four measured frames, one per phase, and every problem found."""
    frames, done, problems = parse_phase_log(log)
    if done is None:
        return [], problems + ["no DONE line, the bench did not finish"]
    if int(done.group(1)):
        problems.append(f"bench reported {done.group(1)} errors")
    expected_records = int(done.group(2))

    measured = [frame for frame in frames if frame["index"] > 0]
    phases = sorted(frame["phase"] for frame in measured)
    if phases != [0, 1, 2, 3]:
        problems.append(f"frames started on phases {phases}, not once on each of 0 to 3")
    for frame in frames:
        if frame["records"] != expected_records:
            problems.append(f"frame {frame['index']}: {frame['records']} records, expected {expected_records}")
        if frame["zero"] != zero_mask:
            problems.append(f"frame {frame['index']}: frame_zero {frame['zero']}, expected {zero_mask}")
        if frame["reported"] != frame["cycles"]:
            problems.append(f"frame {frame['index']}: last_frame_cycles {frame['reported']}, "
                            f"counted {frame['cycles']}")
        if not 0 < frame["cycles"] <= CYCLE_LIMIT:
            problems.append(f"frame {frame['index']} on phase {frame['phase']}: {frame['cycles']} cycles, "
                            f"limit {CYCLE_LIMIT}")
    cycles = [frame["cycles"] for frame in measured]
    if cycles and max(cycles) - min(cycles) > PHASE_SPREAD:
        problems.append(f"cycles over the four phases {cycles} spread by more than {PHASE_SPREAD}")
    return measured, problems


def simulate_phases(tmp_path, variant, zero_chain):
    require_tools("iverilog", "vvp")
    sources = sorted((RTL / "precoder").glob("*.v"))
    if not sources:
        pytest.fail(f"no RTL in {RTL / 'precoder'}")
    image = tmp_path / "tb_precoder_phase.vvp"
    built = run(f"iverilog -g2005 -s tb_precoder_phase -o {image} -Ptb_precoder_phase.VARIANT={variant} "
                f"-Ptb_precoder_phase.NUSED={NUSED} -y {RTL / 'common'} -I {RTL / 'precoder'} {BENCH} "
                + " ".join(str(source) for source in sources), timeout=120)
    assert built.returncode == 0, built.stdout + built.stderr
    result = run(f"vvp -n {image} +zero_chain={zero_chain}", timeout=180)
    assert result.returncode == 0, result.stderr
    return result.stdout


def test_phase_check_catches_a_bad_log():
    log = "\n".join([
        "FRAME 0 phase 0 zero 0100 records 1664 cycles 7554 last_frame_cycles 7554",
        "FRAME 1 phase 0 zero 0100 records 1664 cycles 7554 last_frame_cycles 7554",
        "FRAME 2 phase 1 zero 0100 records 1664 cycles 7659 last_frame_cycles 7659",
        "FRAME 3 phase 1 zero 0100 records 1663 cycles 7552 last_frame_cycles 7551",
        "FRAME 4 phase 3 zero 0000 records 1664 cycles 7555 last_frame_cycles 7555",
        "DONE errors 0 records_expected 1664"])
    _, problems = check_phases(log, "0100")
    text = "\n".join(problems)
    for expected in ("not once on each", "1663 records", "frame_zero 0000", "last_frame_cycles 7551",
                     "7659 cycles, limit", "spread by more"):
        assert expected in text, text
    _, problems = check_phases(log.rsplit("\n", 1)[0], "0100")
    assert problems and "did not finish" in problems[-1]


@pytest.mark.parametrize("variant,zero_chain", [(0, -1), (1, -1), (1, 2)],
                         ids=["p2p", "hub", "hub_chain2_masked"])
def test_precoder_phases_208(tmp_path, variant, zero_chain):
    zero_mask = "0100" if zero_chain == 2 else "0000"
    measured, problems = check_phases(simulate_phases(tmp_path, variant, zero_chain), zero_mask)
    print("cycles by phase", {frame["phase"]: frame["cycles"] for frame in measured})
    assert not problems, "\n".join(problems[:20])
