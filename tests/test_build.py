"""Lint, synthesis and packing of both images."""
import os
import re

import pytest

from conftest import ROOT, require_tools, run

VARIANTS = ['p2p', 'hub']


@pytest.mark.parametrize('variant', VARIANTS)
def test_lint(variant):
    require_tools('verilator', 'make')
    result = run(f'make --no-print-directory lint-{variant}', timeout=600)
    assert result.returncode == 0, result.stdout[-4000:] + result.stderr[-4000:]


@pytest.mark.parametrize('variant', VARIANTS)
def test_synth_and_pack(variant):
    require_tools('yosys', 'nextpnr-ecp5', 'make')
    target = f'build/synth/{variant}-192.packed'
    result = run(f'make --no-print-directory {target}', timeout=2400)
    assert result.returncode == 0, result.stdout[-4000:] + result.stderr[-4000:]
    with open(os.path.join(ROOT, f'build/synth/{variant}-192.stat')) as f:
        stat = f.read()
    cells = {name: int(count) for count, name in re.findall(r'^\s*(\d+)\s+(LUT4|TRELLIS_FF|DP16KD|MULT18X18D)\s*$', stat, re.M)}
    assert cells.get('LUT4', 0) > 0, 'no LUT4 count in the synthesis statistics'
    with open(os.path.join(ROOT, f'build/synth/{variant}-192.log')) as f:
        synth_log = f.read()
    aborted = [line for line in synth_log.splitlines() if 'Assertion' in line or 'Abc_LitIsCompl' in line]
    assert not aborted, 'assertion in the synthesis log: ' + aborted[0]
    with open(os.path.join(ROOT, f'build/synth/{variant}-192.pack.log')) as f:
        log = f.read()
    assert 'ERROR' not in log
