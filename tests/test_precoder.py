"""bte_precoder unit testbench against the bit-exact model's records."""

import glob
import os
import re
import shutil
import subprocess

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases", "precoder")
BUILD = os.path.join(ROOT, "build", "precoder", "sim")
CYCLE_LIMIT = 7650
# longest schedule over the four issue phases, with or without a masked chain
SCHEDULE = {0: lambda nused: 28 * nused + 96, 1: lambda nused: 32 * nused + 64}
FRAMES = {"p2p": 5, "hub": 7, "hub_mask": 11}
LABELS = {0: "p2p", 1: "hub"}


def compile_testbench(variant, nused, stall, tag=""):
    if shutil.which("iverilog") is None or shutil.which("vvp") is None:
        pytest.fail("Icarus Verilog is not installed")
    sources = sorted(glob.glob(os.path.join(ROOT, "rtl", "precoder", "*.v")))
    if not sources:
        pytest.fail("no RTL in rtl/precoder")
    os.makedirs(BUILD, exist_ok=True)
    image = os.path.join(BUILD, "tb_precoder%s_v%d_n%d_s%d.vvp" % (tag, variant, nused, stall))
    command = ["iverilog", "-g2005", "-o", image,
               "-P", "tb_precoder.VARIANT=%d" % variant, "-P", "tb_precoder.NUSED=%d" % nused,
               "-y", os.path.join(ROOT, "rtl", "common"), "-I", os.path.join(ROOT, "rtl", "precoder"),
               os.path.join(ROOT, "tests", "tb", "tb_precoder.v")] + sources
    result = subprocess.run(command, capture_output=True, text=True, timeout=120)
    assert result.returncode == 0, result.stdout + result.stderr
    return image


def run_testbench(image, variant, nused, stall, label=None):
    label = label or LABELS[variant]
    arguments = ["vvp", "-n", image,
                 "+h=" + os.path.join(CASES, "%s_h.hex" % label),
                 "+frames_file=" + os.path.join(CASES, "%s_%d_frames.hex" % (label, nused)),
                 "+records=" + os.path.join(CASES, "%s_%d_records.hex" % (label, nused)),
                 "+frames=%d" % FRAMES[label], "+stall=%d" % stall, "+seed=%d" % (17 + nused + variant),
                 "+go_phase=4"]
    result = subprocess.run(arguments, capture_output=True, text=True, timeout=170)
    verdicts = [line for line in result.stdout.splitlines() if re.match(r"^(PASS|FAIL) ", line)]
    assert len(verdicts) == 1, "no verdict line\n" + result.stdout[-4000:] + result.stderr[-2000:]
    match = re.search(r"max_cycles=(\d+)", verdicts[0])
    assert match, "unparsed verdict: " + verdicts[0]
    return verdicts[0], int(match.group(1)), result.stdout


@pytest.mark.parametrize("stall", [0, 1])
@pytest.mark.parametrize("variant", [0, 1])
@pytest.mark.parametrize("nused", [192, 208])
def test_precoder_weights(variant, nused, stall):
    image = compile_testbench(variant, nused, stall)
    verdict, cycles, log = run_testbench(image, variant, nused, stall)
    print(verdict)
    assert verdict.startswith("PASS"), log[-4000:]
    if not stall:
        assert 0 < cycles <= CYCLE_LIMIT, "frame took %d cycles, limit %d" % (cycles, CYCLE_LIMIT)
        assert cycles <= SCHEDULE[variant](nused), "frame took %d cycles, schedule %d" % (
            cycles, SCHEDULE[variant](nused))


@pytest.mark.parametrize("nused", [192, 208])
def test_precoder_masked_chain(nused):
    """Hub sites on older Gram matrices while chains are masked, up to all eight sites.

    The zero flags of each descriptor come from the case's own H, and a masked
    chain must not lengthen the schedule."""
    image = compile_testbench(1, nused, 0, "_mask")
    verdict, cycles, log = run_testbench(image, 1, nused, 0, "hub_mask")
    print(verdict)
    assert verdict.startswith("PASS"), log[-4000:]
    assert 0 < cycles <= CYCLE_LIMIT, "frame took %d cycles, limit %d" % (cycles, CYCLE_LIMIT)
    assert cycles <= SCHEDULE[1](nused), "frame took %d cycles, schedule %d" % (cycles, SCHEDULE[1](nused))
