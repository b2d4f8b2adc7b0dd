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


# crossing listing

LINK_PERIOD = 4.0
LISTING_FIGURES = {"delay": 1.0, "bound": 4.0}


def flops(routed, prefix):
    """Data inputs of the flip-flops whose names start with prefix in the routed design"""
    with open(routed) as handle:
        cells = json.load(handle)["modules"]["top"]["cells"]
    found = []
    for name, cell in sorted(cells.items()):
        if name.startswith(prefix) and cell["type"] == "TRELLIS_FF":
            ports = [port for port in ("DI", "M") if cell["connections"].get(port)]
            assert len(ports) == 1, (name, cell["connections"])
            found.append((name, ports[0]))
    return found


def lane_endpoints(routed):
    found = flops(routed, "lane_bits")
    assert len(found) == 2, found
    return found


def listing(out, name, entries):
    path = os.path.join(out, name + ".json")
    with open(path, "w") as handle:
        json.dump({"log": "", "report": "", "endpoints": [
            dict(LISTING_FIGURES, row=row, kind=kind, net=row, cell=cell, port=port, **{"from": launch, "to": capture})
            for row, kind, launch, capture, cell, port in entries]}, handle, indent=1)
    return path


def lane_listing(routed, out, kind):
    entries = [("link word", kind, "mem", "link", cell, port) for cell, port in lane_endpoints(routed)]
    return listing(scratch(out), kind, entries)


def exempted(output):
    """Endpoints that the report lists under each kind, with their launch registers"""
    kinds, kind = {}, None
    for line in output.splitlines():
        head = re.match(r"  (\w+), (\d+) endpoints: ", line)
        if head:
            kind = head.group(1)
            kinds[kind] = {}
            continue
        entry = re.match(r"    (.+?)\s+(\S+) -> (\S+)  (\S+)(?:  from (.+))?$", line)
        if entry and kind:
            kinds[kind][entry.group(4)] = set(entry.group(5).split(", ")) if entry.group(5) else set()
    return kinds


def test_related_listing_gives_the_link_word_a_multicycle_hold(clean):
    out, routed, sdf = clean
    base = hold(routed, os.path.join(out, "sta_base"), "--sdf", sdf)
    result = hold(routed, os.path.join(out, "sta_related"), "--sdf", sdf,
                  "--crossings", lane_listing(routed, "related_listing", "related"))
    before, after = rows(base.stdout), rows(result.stdout)
    assert result.returncode == 0 and "HOLD PASS" in result.stdout, result.stdout + result.stderr
    assert after[("mem", "link")] > before[("mem", "link")] + 1.0, result.stdout
    assert after[("mem", "mem")] == pytest.approx(before[("mem", "mem")], abs=0.002), result.stdout

    # each link flop is launched by one word register
    listed = exempted(result.stdout)
    lanes = {"%s.%s" % endpoint for endpoint in lane_endpoints(routed)}
    assert set(listed["related"]) == lanes, result.stdout
    assert all(len(starts) == 1 for starts in listed["related"].values()), result.stdout
    words = {name for name, _ in flops(routed, "word")}
    assert len(words) == 2 and {start for starts in listed["related"].values() for start in starts} == words, result.stdout
    assert not listed["sync"] and not listed["gray"] and not listed["held"], result.stdout


def test_related_listing_raises_the_link_slack_by_one_link_period(clean):
    out, routed, sdf = clean
    base = rows(hold(routed, os.path.join(out, "sta_period_base"), "--sdf", sdf).stdout)
    result = hold(routed, os.path.join(out, "sta_period"), "--sdf", sdf,
                  "--crossings", lane_listing(routed, "period_listing", "related"))
    after = rows(result.stdout)
    assert after[("mem", "link")] - base[("mem", "link")] == pytest.approx(LINK_PERIOD, abs=0.01), result.stdout


def test_sync_listing_leaves_out_the_link_word_hold(clean):
    out, routed, sdf = clean
    base = rows(hold(routed, os.path.join(out, "sta_sync_base"), "--sdf", sdf).stdout)
    result = hold(routed, os.path.join(out, "sta_sync"), "--sdf", sdf,
                  "--crossings", lane_listing(routed, "sync_listing", "sync"))
    after = rows(result.stdout)
    assert ("mem", "link") in base, result.stdout
    assert ("mem", "link") not in after or after[("mem", "link")] > base[("mem", "link")] + 1.0, result.stdout
    assert after[("mem", "mem")] == pytest.approx(base[("mem", "mem")], abs=0.002), result.stdout
    listed = exempted(result.stdout)
    assert listed["sync"] == {"%s.%s" % endpoint: set() for endpoint in lane_endpoints(routed)}, result.stdout
    assert not listed["related"], result.stdout


@pytest.mark.parametrize("kind", ["half", "pad"])
def test_half_and_pad_endpoints_keep_their_hold_check(clean, kind):
    out, routed, sdf = clean
    base = rows(hold(routed, os.path.join(out, "sta_%s_base" % kind), "--sdf", sdf).stdout)
    result = hold(routed, os.path.join(out, "sta_" + kind), "--sdf", sdf,
                  "--crossings", lane_listing(routed, kind + "_listing", kind))
    after = rows(result.stdout)
    assert after[("mem", "link")] == pytest.approx(base[("mem", "link")], abs=0.002), result.stdout
    assert not any(exempted(result.stdout).values()), result.stdout


# An exemption must never reach a same-clock path, even where the listing
# names its endpoint, so the probe's mem to mem miss has to stay.
SAME_CLOCK_LISTINGS = [("mem", "mem"), ("mem", "link")]


@pytest.mark.parametrize("launch, capture", SAME_CLOCK_LISTINGS, ids=["same_clock", "claimed_crossing"])
def test_listing_does_not_hide_a_same_clock_miss(probe, launch, capture):
    out, routed, sdf = probe
    capture_flop = flops(routed, "probe_capture")
    assert len(capture_flop) == 1, capture_flop
    path = listing(scratch("probe_listing_%s_%s" % (launch, capture)), "sync",
                   [("probe stage", "sync", launch, capture) + capture_flop[0]])
    result = hold(routed, os.path.join(out, "sta_listed_%s_%s" % (launch, capture)), "--sdf", sdf,
                  "--pll-phase", "0", "--crossings", path)
    assert result.returncode == 1 and "HOLD FAIL" in result.stdout, result.stdout + result.stderr
    if capture == launch:
        assert rows(result.stdout)[("mem", "mem")] < -1.0, result.stdout
    else:
        # the listing names a register of another clock as captured on link, so the check refuses it
        assert "is listed as captured on link but its register runs on" in result.stdout, result.stdout


BAD_LISTINGS = [
    ("absent_cell", "is not in the routed design"),
    ("wrong_capture", "is listed as captured on mem but its register runs on link"),
    ("unknown_kind", "crossing kind synchronizer has no hold treatment"),
    ("no_launch_register", "no link register launches the link word endpoint"),
    ("malformed", "could not run"),
    ("no_endpoints", "could not run: 'endpoints'"),
    ("missing_file", "could not run"),
]


@pytest.mark.parametrize("case, message", BAD_LISTINGS, ids=[case for case, _ in BAD_LISTINGS])
def test_bad_listing_fails(clean, case, message):
    out, routed, sdf = clean
    folder = scratch("bad_" + case)
    cell, port = lane_endpoints(routed)[0]
    path = os.path.join(folder, case + ".json")
    if case == "absent_cell":
        path = listing(folder, case, [("link word", "sync", "mem", "link", "lane_bits_absent_TRELLIS_FF_Q", port)])
    elif case == "wrong_capture":
        path = listing(folder, case, [("link word", "sync", "link", "mem", cell, port)])
    elif case == "unknown_kind":
        path = listing(folder, case, [("link word", "synchronizer", "mem", "link", cell, port)])
    elif case == "no_launch_register":
        # a mem register that no link register reaches, listed as a link to mem endpoint
        word_cell, word_port = flops(routed, "word")[0]
        path = listing(folder, case, [("link word", "related", "link", "mem", word_cell, word_port)])
    elif case == "malformed":
        with open(lane_listing(routed, "bad_malformed_source", "sync")) as handle:
            text = handle.read()
        with open(path, "w") as handle:
            handle.write(text[:len(text) // 2])
    elif case == "no_endpoints":
        with open(path, "w") as handle:
            json.dump({"log": "", "report": ""}, handle)
    result = hold(routed, os.path.join(out, "sta_bad_" + case), "--sdf", sdf, "--crossings", path)
    assert result.returncode == 1 and "HOLD FAIL" in result.stdout, result.stdout + result.stderr
    assert message in result.stdout, result.stdout


def test_listing_of_another_image_fails(clean):
    out, routed, sdf = clean
    folder = scratch("other_image")
    path = os.path.join(folder, "p2p.crossings.json")
    xing = os.path.join(ROOT, "tests", "cases", "xing")
    made = run([sys.executable, os.path.join(ROOT, "scripts", "crossing_check.py"), os.path.join(xing, "p2p.log"),
                "--report", os.path.join(xing, "p2p.report.json"), "--endpoints", path], 120)
    assert made.returncode == 0, made.stdout
    result = hold(routed, os.path.join(out, "sta_other_image"), "--sdf", sdf, "--crossings", path)
    assert result.returncode == 1 and "HOLD FAIL" in result.stdout, result.stdout
    assert re.search(r"crossing endpoint \S+ is not in the routed design", result.stdout), result.stdout
