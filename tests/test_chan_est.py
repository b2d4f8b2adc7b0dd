"""bte_chan_est against the bit-exact model vectors in Icarus."""

import re

import pytest

from test_fft256 import run_testbench

SHORT = (("NUSED", 32), ("NSYM", 9))
FULL_208 = (("NUSED", 208), ("NSYM", 34))
# descriptors with a chain whose H is all zero: chain 2 masked in one frame of
# case b and chain 1 at symbol 1 of another, chain 3 in one frame of case c
ZERO_DESCRIPTORS = {"a": 0, "b": 2, "c": 1}


@pytest.mark.parametrize("case, parameters, reset", [
    ("a", SHORT, None), ("b", SHORT, None), ("c", FULL_208, None), ("b", SHORT, 6000)])
def test_chan_est(case, parameters, reset):
    plusargs = ["+case=" + case]
    name = "tb_chan_est_" + case
    if reset is not None:
        plusargs.append("+midreset=%d" % reset)
        name += "_reset"
    output = run_testbench("tb_chan_est", "bte_chan_est", plusargs=plusargs, parameters=parameters, name=name)
    match = re.search(r"^zero flags: (\d+) errors, (\d+) descriptors with a zero chain$", output, re.M)
    assert match, "no zero-flag summary\n" + output[-3000:]
    assert int(match.group(1)) == 0, output[-3000:]
    assert int(match.group(2)) == ZERO_DESCRIPTORS[case], output[-3000:]
