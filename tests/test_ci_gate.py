"""The CI gate: unlisted failures and stale entries of the known-failure list fail the run."""
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SUMMARY = ROOT / "scripts/test_summary.py"

RESULTS = """<?xml version="1.0" encoding="utf-8"?>
<testsuites><testsuite name="pytest" errors="0" failures="2" skipped="1" tests="4">
<testcase classname="tests.test_x" name="test_good" time="0.1" />
<testcase classname="tests.test_x" name="test_bad[p2p-a]" time="0.1"><failure message="x">x</failure></testcase>
<testcase classname="tests.test_y" name="test_worse" time="0.1"><failure message="y">y</failure></testcase>
<testcase classname="tests.test_y" name="test_skipped" time="0.1"><skipped message="z">z</skipped></testcase>
</testsuite></testsuites>
"""


def gate(tmp_path, listed):
    results = tmp_path / "results.xml"
    results.write_text(RESULTS)
    known = tmp_path / "known.txt"
    known.write_text("# list\n" + "".join(f"{test} | reason\n" for test in listed))
    run = subprocess.run([sys.executable, str(SUMMARY), str(results), "--known", str(known)],
                         capture_output=True, text=True, timeout=60)
    lines = run.stdout.strip().splitlines()
    assert lines and lines[-1] == "1 passed, 3 failed", run.stdout
    return run.returncode, run.stdout


ALL = ["tests/test_x.py::test_bad[p2p-a]", "tests/test_y.py::test_worse", "tests/test_y.py::test_skipped"]


def test_every_miss_listed_passes(tmp_path):
    code, out = gate(tmp_path, ALL)
    assert code == 0 and "CI GATE" not in out


def test_unlisted_failure_fails(tmp_path):
    code, out = gate(tmp_path, ALL[1:])
    assert code == 1 and "unlisted failed test: tests/test_x.py::test_bad[p2p-a]" in out


def test_unlisted_skip_fails(tmp_path):
    code, out = gate(tmp_path, ALL[:2])
    assert code == 1 and "unlisted skipped test: tests/test_y.py::test_skipped" in out


def test_listed_test_that_passed_fails(tmp_path):
    code, out = gate(tmp_path, ALL + ["tests/test_x.py::test_good"])
    assert code == 1 and "listed test passed" in out


def test_listed_test_that_did_not_run_fails(tmp_path):
    code, out = gate(tmp_path, ALL + ["tests/test_z.py::test_gone"])
    assert code == 1 and "listed test did not run" in out


def test_entry_without_reason_fails(tmp_path):
    results = tmp_path / "results.xml"
    results.write_text(RESULTS)
    known = tmp_path / "known.txt"
    known.write_text("tests/test_y.py::test_worse\n")
    run = subprocess.run([sys.executable, str(SUMMARY), str(results), "--known", str(known)],
                         capture_output=True, text=True, timeout=60)
    assert run.returncode == 1 and run.stdout.strip().endswith("0 passed, 1 failed")


def test_committed_list_is_well_formed():
    listed = [line for line in (ROOT / "tests/known_failures.txt").read_text().splitlines()
              if line.strip() and not line.startswith("#")]
    for line in listed:
        test, separator, reason = line.partition(" | ")
        assert separator and reason.strip() and "::" in test and (ROOT / test.split("::")[0]).exists(), line
