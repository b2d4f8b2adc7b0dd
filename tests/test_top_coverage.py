"""Top-level runs for lines the other runs leave unreached, and the sweep unit testbench under make coverage."""
import fcntl
import hashlib
import importlib.util
import re
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

from test_top import COVERAGE, LONG, ROOT, WORK, simulate


def counted(name, scenario, label):
    events = (WORK / "runs" / f"{name}_{scenario}" / "events.log").read_text()
    found = re.search(rf"^X \d+ \d+ {label} (.*)$", events, re.M)
    assert found, f"the run ended without its {label} mark"
    words = found.group(1).split()
    return {words[i]: int(words[i + 1]) for i in range(0, len(words), 2)}


@pytest.mark.parametrize("name", ["p2p", "hub"])
def test_engine_hold(name):
    """A mem soft reset over three frames: descriptors held and replaced while the engine waits on the FIFO."""
    summary = simulate(name, "engine_hold", LONG)
    assert summary["frames_received"] >= 3
    counts = counted(name, "engine_hold", "engine_hold")
    assert counts["held"] >= 2 and counts["replaced"] >= 1, counts


def test_host_edges():
    """Captures of length zero from the register and the pin, QSPI transfers past 32 clocks."""
    summary = simulate("p2p", "host_edges", LONG)
    assert summary["frames_received"] >= 3
    events = (WORK / "runs" / "p2p_host_edges" / "events.log").read_text()
    assert re.search(r"^X \d+ \d+ host_edges_done$", events, re.M), "the run ended before its last step"


# coverage_report.py on made-up runs that cover one small module

REPORT = ROOT / "scripts/coverage_report.py"
SYNC_BIT = ROOT / "rtl/common/bte_sync_bit.v"


def point(line, column, kind, comment, lines, count):
    page = "v_line" if kind == "line" else "v_branch"
    fields = [("f", SYNC_BIT), ("l", line), ("n", column), ("t", kind), ("page", f"{page}/bte_sync_bit"),
              ("o", comment), ("S", lines), ("h", "tb_top.dut.u_sync")]
    return "C '" + "".join(f"\x01{name}\x02{value}" for name, value in fields) + f"' {count}"


def made_run(folder, name, if_count, summary=True, data=True):
    run = folder / name
    run.mkdir(parents=True)
    (run / "sim.log").write_text("TB DONE errors 0 stalls 0 words 0 realigns 0\n" if summary else "%Error: crashed\n")
    if data:
        lines = ["# SystemC::Coverage-3", point(14, 5, "line", "block", "14", 100),
                 point(15, 10, "branch", "else", "18", 99), point(15, 9, "branch", "if", "15-16", if_count)]
        (run / "coverage.dat").write_text("\n".join(lines) + "\n")
    return run


def report(tmp_path, *arguments):
    if shutil.which("verilator_coverage") is None:
        pytest.fail("verilator_coverage is not installed")
    result = subprocess.run([sys.executable, str(REPORT), str(tmp_path / "runs"), "--out", str(tmp_path / "out"),
                             *arguments], capture_output=True, text=True, timeout=120)
    return result.returncode, result.stdout + result.stderr


def test_report_merges_images(tmp_path):
    made_run(tmp_path / "runs", "p2p_a", 0)
    made_run(tmp_path / "runs", "hub_a", 1)
    code, log = report(tmp_path)
    assert code == 0, log
    assert "| bte_sync_bit | rtl/common/bte_sync_bit.v | 4 | 4 | 100.0% |" in log, log


def test_report_fails_below_target(tmp_path):
    made_run(tmp_path / "runs", "p2p_a", 0)
    made_run(tmp_path / "runs", "hub_a", 0)
    code, log = report(tmp_path, "--target", "90")
    assert code == 1 and "| bte_sync_bit | rtl/common/bte_sync_bit.v | 4 | 2 | 50.0% |" in log, log
    assert "COVERAGE FAIL 50.0% is below 90%" in log, log
    unreached = (tmp_path / "out/unreached.md").read_text()
    assert "   15  if (rst)" in unreached and "   16  stages <= {2{RESET_VALUE}};" in unreached, unreached


def test_report_fails_on_crashed_run(tmp_path):
    made_run(tmp_path / "runs", "p2p_a", 1)
    made_run(tmp_path / "runs", "hub_a", 1, summary=False)
    code, log = report(tmp_path)
    assert code == 1 and "COVERAGE FAIL hub_a: sim.log has no summary line" in log, log


def test_report_fails_on_missing_data(tmp_path):
    made_run(tmp_path / "runs", "p2p_a", 1)
    made_run(tmp_path / "runs", "hub_a", 1, data=False)
    code, log = report(tmp_path)
    assert code == 1 and "COVERAGE FAIL hub_a: coverage.dat is missing" in log, log


def test_report_fails_on_unparsed_data(tmp_path):
    made_run(tmp_path / "runs", "p2p_a", 1)
    data = made_run(tmp_path / "runs", "hub_a", 1) / "coverage.dat"
    data.write_text(data.read_text().replace("\nC '", "\nX '", 1))
    code, log = report(tmp_path)
    assert code == 1 and "coverage.dat:2: line not understood" in log, log


def test_report_fails_without_an_image(tmp_path):
    made_run(tmp_path / "runs", "p2p_a", 1)
    code, log = report(tmp_path)
    assert code == 1 and "COVERAGE FAIL no run of the hub image" in log, log


def test_report_fails_on_unparsed_lines(tmp_path):
    specification = importlib.util.spec_from_file_location("coverage_report", REPORT)
    module = importlib.util.module_from_spec(specification)
    specification.loader.exec_module(module)
    annotated = tmp_path / "bte_sync_bit.v"
    good = ["//      // verilator_coverage annotation", " 000100     always @(posedge clk or posedge rst)",
            "+000100  point: type=line comment=block hier=*"]
    annotated.write_text("\n".join(good) + "\n")
    assert module.parse_annotated(annotated)[0][1] == [(True, 100, "line")]
    for bad in ("#000100     always @(posedge clk)", " 00010     if (rst)", "+000100  point: type=line",
                "~000100     if (rst)"):
        annotated.write_text("\n".join(good + [bad]) + "\n")
        with pytest.raises(module.CoverageError):
            module.parse_annotated(annotated)
    flat = tmp_path / "flat.dat"
    merged = tmp_path / "merged.dat"
    merged.write_text("# SystemC::Coverage-3\nC 'broken 12\n")
    with pytest.raises(module.CoverageError):
        module.flatten(merged, flat)


# The sweep unit testbench, the only one in Verilator, is rebuilt with line
# coverage in make coverage alone. CI runs it in test_sweep_spec.py.
if COVERAGE:
    import test_sweep_spec as sweep_spec

    UNIT = Path(COVERAGE).resolve() / "unit"

    def sweep_build(frame, symbols):
        digest = hashlib.sha256(f"{frame} {symbols}".encode())
        for source in sweep_spec.SOURCES:
            digest.update(source.read_bytes())
        work = UNIT / f"obj_sweep_{frame}"
        binary = work / "Vtb_sweep_spec"
        UNIT.mkdir(parents=True, exist_ok=True)
        with open(UNIT / f"sweep_{frame}.lock", "w") as lock:
            fcntl.flock(lock, fcntl.LOCK_EX)
            stamp = work / "build.stamp"
            if binary.is_file() and stamp.is_file() and stamp.read_text() == digest.hexdigest():
                return binary
            shutil.rmtree(work, ignore_errors=True)
            code, log = sweep_spec.run(["verilator", "--binary", "--timing", "--coverage-line", "-j", "2", "-Wno-fatal",
                                        "--top-module", "tb_sweep_spec", f"-GFRAME_LEN={frame}", f"-GNSYM={symbols}",
                                        "-MAKEFLAGS", "OPT_FAST=-O1 OPT_SLOW=-O1 OPT_GLOBAL=-O1", "-Mdir", work,
                                        *sweep_spec.SOURCES], timeout=600)
            if code != 0 or not binary.is_file():
                pytest.fail("verilator build failed\n" + log[-3000:])
            stamp.write_text(digest.hexdigest())
        return binary

    @pytest.mark.parametrize("scenario", sweep_spec.SCENARIOS)
    def test_sweep_spec_line_coverage(scenario):
        number, frame, symbols = sweep_spec.SCENARIOS[scenario]
        binary = sweep_build(frame, symbols)
        out = UNIT / "runs" / f"sweep_spec_{scenario}"
        shutil.rmtree(out, ignore_errors=True)
        out.mkdir(parents=True)
        code, log = sweep_spec.run([binary, f"+scenario={number}", f"+verilator+coverage+file+{out / 'coverage.dat'}"],
                                   timeout=300, cwd=out)
        (out / "sim.log").write_text(log)
        errors = sweep_spec.summary_errors(log)
        assert code == 0, log[-3000:]
        assert errors == 0, "\n".join(line for line in log.splitlines() if "ERROR" in line)[-4000:]
