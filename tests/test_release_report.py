"""Release summary: failing full-size checks against the known list."""
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts/release_report.py"
CASES = ROOT / "tests/cases/release"
KNOWN = CASES / "known_fullsize_failures.txt"

sys.path.insert(0, str(ROOT / "scripts"))
import release_report  # noqa: E402

REJOIN = "rejoin, clock back to corrected delay"


def build(tmp_path, report):
    """A build folder in which every part but the full-size runs passes."""
    folder = tmp_path / "build"
    (folder / "pnr").mkdir(parents=True)
    for variant in ("p2p", "hub"):
        for seed in ("1", "2"):
            stem = folder / "pnr" / f"{variant}-{release_report.default_nused()}-s{seed}"
            Path(f"{stem}.summary.txt").write_text("$glbnet$proc_clk  111.7  100.0  met\n")
            Path(f"{stem}.crossings.txt").write_text("114 crossings checked, 0 problems\n")
            Path(f"{stem}.hold.txt").write_text("HOLD PASS (worst 0.039 ns, prec to prec)\n")
            Path(f"{stem}.bit").write_text("")
    (folder / "coverage").mkdir()
    (folder / "coverage/summary.txt").write_text("COVERAGE PASS 96.7%\n")
    (folder / "netlist").mkdir()
    (folder / "netlist/report.txt").write_text("NETLIST SMOKE PASS\n")
    if report is not None:
        (folder / "fullsize").mkdir()
        (folder / "fullsize/report.txt").write_text(report)
    return folder


def release(tmp_path, report, known=KNOWN):
    folder = build(tmp_path, report)
    run = subprocess.run([sys.executable, str(SCRIPT), str(folder), "--seeds", "1 2", "--committed", "1",
                          "--known-fullsize", str(known)], capture_output=True, text=True, timeout=60)
    lines = run.stdout.strip().splitlines()
    assert lines and lines[-1] == ("RELEASE PASS" if run.returncode == 0 else "RELEASE FAIL"), run.stdout
    return run.returncode, run.stdout


def case(name):
    return (CASES / name).read_text()


# Listed failures only

def test_only_listed_failures_pass(tmp_path):
    code, out = release(tmp_path, case("fullsize_1.0.txt"))
    assert code == 0 and "release:" not in out, out
    for image in ("p2p", "hub"):
        assert f"| {image} | {REJOIN} | 29266 cycles (delay 5 to 4) against 9915 cycles (within a frame) | yes |" in out
        assert f"| {image} | model/check_top.py | 1 failures | yes |" in out
    assert "**no**" not in out


def test_clean_report_passes_with_empty_list(tmp_path):
    clean = "\n".join(line for line in case("fullsize_1.0.txt").splitlines()
                      if not line.startswith(("FAIL", "note:", REJOIN)))
    clean = clean.replace("FULLSIZE FAIL 2 runs, 4 failures", "FULLSIZE PASS 2 runs, 0 failures") + "\n"
    empty = tmp_path / "empty.txt"
    empty.write_text("# nothing fails\n")
    code, out = release(tmp_path, clean, empty)
    assert code == 0 and "Failing full-size check" not in out, out


# Unlisted and stale entries

def test_unlisted_failing_check_fails(tmp_path):
    code, out = release(tmp_path, case("fullsize_unlisted.txt"))
    assert code == 1
    assert "release: full-size runs: hub: unlisted failing check: SDRAM write rate: 70.10 million words/s" in out
    assert "| hub | SDRAM write rate | 70.10 million words/s" in out and "| **no** |" in out
    assert out.count("unlisted") == 1, out


def test_listed_check_that_passes_fails(tmp_path):
    code, out = release(tmp_path, case("fullsize_rejoin_passes.txt"))
    assert code == 1
    assert f"release: full-size runs: p2p: listed check passed, take it off the list: {REJOIN}" in out
    assert "release: full-size runs: p2p: listed check not in the report: model/check_top.py: 1 failures" in out
    assert "hub: listed" not in out and "unlisted" not in out, out


def test_renamed_row_fails(tmp_path):
    renamed = case("fullsize_1.0.txt").replace(REJOIN, REJOIN + ", one frame")
    code, out = release(tmp_path, renamed)
    assert code == 1
    for image in ("p2p", "hub"):
        assert f"{image}: unlisted failing check: {REJOIN}, one frame: 29266 cycles" in out
        assert f"{image}: listed check not in the report: {REJOIN}\n" in out


def test_other_check_top_count_fails(tmp_path):
    report = case("fullsize_1.0.txt").replace("FAIL model/check_top.py: 1 failures",
                                              "FAIL model/check_top.py: 2 failures", 1)
    code, out = release(tmp_path, report)
    assert code == 1
    assert "p2p: unlisted failing check: model/check_top.py: 2 failures" in out
    assert "p2p: listed check fails otherwise: model/check_top.py: 1 failures" in out


# Reports that cannot be read

@pytest.mark.parametrize("name, reason", [
    ("fullsize_unparsed.txt", "unparsed FAIL line: rejoin"),
    ("fullsize_no_verdict.txt", "no FULLSIZE verdict line"),
])
def test_unreadable_report_fails(tmp_path, name, reason):
    code, out = release(tmp_path, case(name))
    assert code == 1 and "release: full-size runs: unreadable report: " in out and reason in out, out


@pytest.mark.parametrize("old, new, reason", [
    ("2 runs, 4 failures", "2 runs, 3 failures", "the verdict counts 3 failures, the report has 4 FAIL lines"),
    ("FULLSIZE FAIL 2 runs", "FULLSIZE PASS 2 runs", "FULLSIZE PASS with 4 FAIL lines"),
    ("FAIL model/check_top.py: 1 failures\n", "FAIL\n", "unparsed FAIL line"),
    ("== hub (build/fullsize/hub), simulation 1.4 min\n", "", "the verdict counts 2 runs, the report has 1"),
    ("FULLSIZE FAIL 2 runs, 4 failures", "FULLSIZE FAIL 2 runs, 4 failures\nFAIL late line", "not the last line"),
])
def test_inconsistent_report_fails(tmp_path, old, new, reason):
    report = case("fullsize_1.0.txt")
    assert old in report
    code, out = release(tmp_path, report.replace(old, new, 1))
    assert code == 1 and "unreadable report" in out and reason in out, out


def test_missing_image_fails(tmp_path):
    report = case("fullsize_no_verdict.txt") + "FULLSIZE FAIL 1 runs, 2 failures\n"
    code, out = release(tmp_path, report)
    assert code == 1 and "release: full-size runs: no run of hub" in out, out


def test_missing_report_fails(tmp_path):
    code, out = release(tmp_path, None)
    assert code == 1 and "release: full-size runs: missing" in out, out


def test_list_entry_without_reason_fails(tmp_path):
    known = tmp_path / "known.txt"
    known.write_text(KNOWN.read_text() + f"p2p | {REJOIN}, one frame |\n")
    code, out = release(tmp_path, case("fullsize_1.0.txt"), known)
    assert code == 1 and "known failure list unreadable" in out, out


# The late converter's three rows, pinned to the figures of the release by the committed list

RELEASE = CASES / "fullsize_2.3.txt"
COMMITTED = ROOT / "tests/known_fullsize_failures.txt"
LATE_ROWS = {
    "rejoin, clock back to corrected delay": ("10046 cycles (delay 5 to 4)", "10047 cycles (delay 5 to 4)",
                                              "delay never changed"),
    "rejoin, clock back to rows in H": ("11218 cycles", "21218 cycles", "rows never back"),
    "rejoin, clock back to rows lined up in H": ("21217 cycles", "31217 cycles", "delay never corrected"),
}


def with_result(report, image, row, old, new):
    """The report with one image's row and FAIL line of row giving new in place of old."""
    heading = {"p2p": "== point-to-point (", "hub": "== hub ("}[image]
    start = report.index(heading)
    end = report.find("\n== ", start + 1)
    end = len(report) if end < 0 else end
    section = report[start:end]
    for line in (f"FAIL {row}: {old} against ", f"FAIL  {old}  [specification: "):
        assert section.count(line) == 1, (image, line)
    section = section.replace(f"FAIL {row}: {old} against ", f"FAIL {row}: {new} against ")
    section = section.replace(f"FAIL  {old}  [specification: ", f"FAIL  {new}  [specification: ")
    return report[:start] + section + report[end:]


def test_release_figures_pass_the_committed_list(tmp_path):
    code, out = release(tmp_path, RELEASE.read_text(), COMMITTED)
    assert code == 0 and "release:" not in out, out
    for image in ("p2p", "hub"):
        for row, (figure, _, _) in LATE_ROWS.items():
            assert f"| {image} | {row} | {figure} against " in out and "| **no** |" not in out, out


@pytest.mark.parametrize("image", ["p2p", "hub"])
@pytest.mark.parametrize("row", list(LATE_ROWS))
@pytest.mark.parametrize("kind", ["other figure", "no figure"])
def test_late_converter_row_with_another_result_fails(tmp_path, image, row, kind):
    figure, other, none = LATE_ROWS[row]
    new = other if kind == "other figure" else none
    code, out = release(tmp_path, with_result(RELEASE.read_text(), image, row, figure, new), COMMITTED)
    assert code == 1, out
    assert f"release: full-size runs: {image}: unlisted failing check: {row}: {new} against " in out, out
    assert f"release: full-size runs: {image}: listed check fails otherwise: {row}: {figure} against " in out, out
    assert out.count("release: ") == 2, out


# Committed list

def test_committed_list_is_well_formed():
    known = release_report.read_known(release_report.KNOWN_FULLSIZE)
    assert known and all(reason for reason in known.values())
