"""bte_proc_front against the bit-exact model vectors in Icarus.

Case d has one chain on a beam that misses the remote (noise only), and in
case e the host masks chain 0 in mid-run and clears it again.
"""

import pytest

from test_fft256 import run_testbench


@pytest.mark.parametrize("case, reset", [("a", None), ("b", None), ("c", None), ("d", None), ("e", None),
                                         ("a", 5000)])
def test_proc_front(case, reset):
    plusargs = ["+case=" + case]
    name = "tb_proc_front_" + case
    if reset is not None:
        plusargs.append("+midreset=%d" % reset)
        name += "_reset"
    run_testbench("tb_proc_front", "bte_proc_front", plusargs=plusargs, name=name)
