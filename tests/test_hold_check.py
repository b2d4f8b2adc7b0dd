# Hold check in OpenSTA on a small routed image, and the shell comparison of two routed images
import json
import os
import re
import shutil
import subprocess
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases", "hold")
BUILD = os.path.join(ROOT, "build", "hold", "test")
HOLD = os.path.join(ROOT, "scripts", "hold_check.py")
SHELL = os.path.join(ROOT, "scripts", "shell_compare.py")
SOURCE = os.path.join(CASES, "hold_probe.v")
LPF = os.path.join(CASES, "hold_probe.lpf")
NEXTPNR = ["nextpnr-ecp5", "--85k", "--package", "CABGA554", "--speed", "8", "--threads", "1", "--seed", "1"]


def run(command, timeout=300):
    env = dict(os.environ, TMPDIR="/tmp")
    return subprocess.run(command, capture_output=True, text=True, timeout=timeout, env=env)


def scratch(name):
    path = os.path.join(BUILD, os.environ.get("PYTEST_XDIST_WORKER", "main"), name)
    shutil.rmtree(path, ignore_errors=True)
    os.makedirs(path)
    return path


def build_image(name, defines=()):
    """Synthesize and route the small image, with the SDF written during routing"""
    out = scratch(name)
    netlist = os.path.join(out, "netlist.json")
    synth = run(["yosys", "-q", "-p", "read_verilog %s %s; synth_ecp5 -top hold_probe -json %s"
                 % (" ".join("-D" + define for define in defines), SOURCE, netlist)])
    assert synth.returncode == 0, synth.stdout + synth.stderr
    routed = os.path.join(out, "routed.json")
    sdf = os.path.join(out, "routed.sdf")
    pnr = run(NEXTPNR + ["--json", netlist, "--lpf", LPF, "--write", routed, "--sdf", sdf,
                         "--log", os.path.join(out, "nextpnr.log")])
    assert pnr.returncode == 0, pnr.stderr[-3000:]
    return out, routed, sdf


def hold(routed, work, *options):
    return run([sys.executable, HOLD, routed, "--lpf", LPF, "--work", work] + list(options))


def rows(output):
    table = {}
    for line in output.splitlines():
        match = re.match(r"(\S+)\s+(\S+)\s+(\d*)\s+(-?\d+\.\d+)\s+\S+ -> \S+", line)
        if match:
            table[(match.group(1), match.group(2))] = float(match.group(4))
    return table


@pytest.fixture(scope="module")
def clean():
    return build_image("clean")


@pytest.fixture(scope="module")
def probe():
    return build_image("probe", ["PROBE"])


def test_clean_image_meets_hold_on_every_clock(clean):
    out, routed, sdf = clean
    result = hold(routed, os.path.join(out, "sta"), "--sdf", sdf)
    table = rows(result.stdout)
    same = {launch: slack for (launch, capture), slack in table.items() if launch == capture}
    assert set(same) == {"mem", "link", "conv_clk"}, result.stdout + result.stderr
    assert all(slack > 0 for slack in same.values()), result.stdout
    # the related mem to link stage is timed between the two PLL outputs
    assert ("mem", "link") in table, result.stdout


def test_clean_image_passes_without_pll_phase(clean):
    out, routed, sdf = clean
    result = hold(routed, os.path.join(out, "sta_phase"), "--sdf", sdf, "--pll-phase", "0")
    assert result.returncode == 0 and "HOLD PASS" in result.stdout, result.stdout + result.stderr


def test_related_stage_pays_the_pll_phase(clean):
    out, routed, sdf = clean
    low = rows(hold(routed, os.path.join(out, "sta_low"), "--sdf", sdf, "--pll-phase", "0").stdout)
    high = rows(hold(routed, os.path.join(out, "sta_high"), "--sdf", sdf, "--pll-phase", "0.5").stdout)
    assert low[("mem", "link")] - high[("mem", "link")] == pytest.approx(0.5, abs=0.002)
    assert low[("mem", "mem")] == pytest.approx(high[("mem", "mem")], abs=0.002)


def test_sdf_from_the_routed_json(clean):
    out, routed, _ = clean
    result = hold(routed, os.path.join(out, "sta_reload"), "--pll-phase", "0")
    assert result.returncode == 0 and "HOLD PASS" in result.stdout, result.stdout + result.stderr
    assert os.path.getsize(os.path.join(out, "sta_reload", "nextpnr.sdf")) > 1000


def test_probe_misses_hold(probe):
    out, routed, sdf = probe
    result = hold(routed, os.path.join(out, "sta"), "--sdf", sdf, "--pll-phase", "0")
    assert result.returncode == 1, result.stdout + result.stderr
    assert "HOLD FAIL" in result.stdout
    assert rows(result.stdout)[("mem", "mem")] < -1.0, result.stdout
    assert re.search(r"probe_launch\S*\.Q -> probe_capture\S*\.M", result.stdout), result.stdout
    # nextpnr itself reports nothing on this image
    with open(os.path.join(out, "nextpnr.log")) as handle:
        assert not re.search(r"hold (time|slack|violation|check)", handle.read(), re.I)


def test_skew_allowance_reaches_same_clock_paths(clean):
    out, routed, sdf = clean
    table = rows(hold(routed, os.path.join(out, "sta_skew"), "--sdf", sdf, "--pll-phase", "0",
                      "--skew", "sink=2.0").stdout)
    assert table[("mem", "mem")] < 0 and table[("conv_clk", "conv_clk")] < 0


def test_missing_sdf_fails(clean):
    out, routed, _ = clean
    result = hold(routed, os.path.join(out, "sta_missing"), "--sdf", os.path.join(out, "absent.sdf"))
    assert result.returncode == 1 and "HOLD FAIL" in result.stdout


def test_truncated_sdf_fails(clean):
    out, routed, sdf = clean
    cut = os.path.join(out, "cut.sdf")
    with open(sdf) as handle:
        lines = handle.readlines()
    # drop the timing checks of every flip-flop, so OpenSTA has hold arcs without figures
    kept = [line for line in lines if "SETUPHOLD" not in line or "DI)" in line]
    with open(cut, "w") as handle:
        handle.writelines(kept)
    result = hold(routed, os.path.join(out, "sta_cut"), "--sdf", cut, "--pll-phase", "0")
    assert result.returncode == 1 and "HOLD FAIL" in result.stdout, result.stdout


def test_clock_without_frequency_fails(clean):
    out, routed, sdf = clean
    lpf = os.path.join(out, "no_frequency.lpf")
    with open(LPF) as handle:
        text = handle.read()
    with open(lpf, "w") as handle:
        handle.write(re.sub(r'FREQUENCY PORT "conv_dco".*\n', "", text))
    result = run([sys.executable, HOLD, routed, "--lpf", lpf, "--sdf", sdf, "--work", os.path.join(out, "sta_lpf")])
    assert result.returncode == 1 and "no FREQUENCY reaches" in result.stdout, result.stdout


def test_unrouted_design_fails(clean):
    out, _, sdf = clean
    result = hold(os.path.join(out, "netlist.json"), os.path.join(out, "sta_unrouted"), "--sdf", sdf)
    assert result.returncode == 1 and "HOLD FAIL" in result.stdout


# shell comparison

def test_shell_of_one_image_matches_itself(clean):
    _, routed, _ = clean
    result = run([sys.executable, SHELL, routed, routed], 120)
    assert result.returncode == 0 and "SHELL PASS" in result.stdout, result.stdout + result.stderr


def doctored(routed, out, change):
    with open(routed) as handle:
        design = json.load(handle)
    cells = design["modules"]["top"]["cells"]
    change(cells)
    path = os.path.join(out, "doctored.json")
    with open(path, "w") as handle:
        json.dump(design, handle)
    return path


def test_shell_fails_on_a_moved_pin(clean):
    out, routed, _ = clean
    def move(cells):
        cells["conv_lane$tr_io"]["attributes"]["NEXTPNR_BEL"] = "X0/Y38/PIOB"
    result = run([sys.executable, SHELL, routed, doctored(routed, scratch("moved_pin"), move)], 120)
    assert result.returncode == 1 and "conv_lane$tr_io sits on X0/Y38/PIOA and X0/Y38/PIOB" in result.stdout, result.stdout


def test_shell_fails_on_a_changed_io_standard(clean):
    out, routed, _ = clean
    def change(cells):
        cells["status_led[0]$tr_io"]["attributes"]["IO_TYPE"] = "LVCMOS33"
    result = run([sys.executable, SHELL, routed, doctored(routed, scratch("io_type"), change)], 120)
    assert result.returncode == 1 and "differs in IO_TYPE" in result.stdout, result.stdout


def test_shell_fails_on_a_moved_clock_divider_and_buffer(clean):
    out, routed, _ = clean
    def move(cells):
        cells["divider"]["attributes"]["NEXTPNR_BEL"] = "X0/Y47/CLKDIV1"
        buffer = [name for name, cell in cells.items() if cell["type"] == "DCCA"][0]
        cells[buffer]["attributes"]["NEXTPNR_BEL"] = "X0/Y0/DCC_SPARE"
    result = run([sys.executable, SHELL, routed, doctored(routed, scratch("divider"), move)], 120)
    assert result.returncode == 1, result.stdout
    assert "CLKDIVF divider sits on" in result.stdout and "DCCA" in result.stdout, result.stdout


def test_shell_fails_on_a_unit_in_another_region(clean):
    out, routed, _ = clean
    def hold_elsewhere(cells):
        for name, cell in cells.items():
            if cell["type"] == "TRELLIS_FF":
                cell["attributes"]["BTE_REGION"] = "host" if name.startswith("count") else "sweep"
    first = doctored(routed, scratch("region_first"), lambda cells: [
        cell["attributes"].__setitem__("BTE_REGION", "sweep") for cell in cells.values() if cell["type"] == "TRELLIS_FF"])
    second = doctored(routed, scratch("region_second"), hold_elsewhere)
    result = run([sys.executable, SHELL, first, second, "--floorplan", os.path.join(CASES, "floorplan_units.py")], 120)
    assert result.returncode == 1 and "unit count is held in ['sweep'] and ['host']" in result.stdout, result.stdout
    same = run([sys.executable, SHELL, first, first, "--floorplan", os.path.join(CASES, "floorplan_units.py")], 120)
    assert same.returncode == 0, same.stdout


def test_false_hold_leaves_out_only_the_named_pair(clean):
    out, routed, sdf = clean
    kept = rows(hold(routed, os.path.join(out, "sta_kept"), "--sdf", sdf).stdout)
    result = hold(routed, os.path.join(out, "sta_false"), "--sdf", sdf, "--false-hold", "mem:link")
    left = rows(result.stdout)
    assert "Left out: hold from mem to the rising edges of link" in result.stdout, result.stdout
    assert ("mem", "link") in kept and ("mem", "link") not in left, result.stdout
    assert left[("mem", "mem")] == pytest.approx(kept[("mem", "mem")], abs=0.002)


def test_false_hold_with_an_unknown_clock_fails(clean):
    out, routed, sdf = clean
    result = hold(routed, os.path.join(out, "sta_unknown"), "--sdf", sdf, "--false-hold", "mem:nothing")
    assert result.returncode == 1 and "HOLD FAIL" in result.stdout, result.stdout
