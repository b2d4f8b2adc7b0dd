"""Lint, synthesis and packing of both images."""
import os
import re
import subprocess

import pytest

from conftest import ROOT, require_tools, run

VARIANTS = ['p2p', 'hub']


def makefile_value(name):
    """A Makefile variable as make resolves it; a value that is not a list of numbers fails the test."""
    result = subprocess.run(['make', '-s', '--no-print-directory', f'print-{name}'], cwd=ROOT,
                            capture_output=True, text=True, timeout=60)
    values = result.stdout.split()
    if result.returncode or not values or not all(value.isdigit() for value in values):
        pytest.fail(f'no {name} from the Makefile: {result.stdout}{result.stderr}')
    return [int(value) for value in values]


# The default is the image that CI synthesizes, and every kept value must still lint.
NUSED = makefile_value('NUSED')[0]
LINTED = sorted({NUSED, *makefile_value('KEPT_NUSED')})


@pytest.mark.parametrize('nused', LINTED)
@pytest.mark.parametrize('variant', VARIANTS)
def test_lint(variant, nused):
    require_tools('verilator', 'make')
    result = run(f'make --no-print-directory lint-{variant} NUSED={nused}', timeout=600)
    assert result.returncode == 0, result.stdout[-4000:] + result.stderr[-4000:]


def test_lint_values():
    assert len(LINTED) >= 2, f'lint covers only NUSED {LINTED}'


@pytest.mark.parametrize('variant', VARIANTS)
def test_synth_and_pack(variant):
    require_tools('yosys', 'nextpnr-ecp5', 'make')
    stem = os.path.join(ROOT, f'build/synth/{variant}-{NUSED}')
    result = run(f'make --no-print-directory build/synth/{variant}-{NUSED}.packed', timeout=2400)
    assert result.returncode == 0, result.stdout[-4000:] + result.stderr[-4000:]
    with open(f'{stem}.stat') as f:
        stat = f.read()
    cells = {name: int(count) for count, name in re.findall(r'^\s*(\d+)\s+(LUT4|TRELLIS_FF|DP16KD|MULT18X18D)\s*$', stat, re.M)}
    assert cells.get('LUT4', 0) > 0, 'no LUT4 count in the synthesis statistics'
    with open(f'{stem}.log') as f:
        synth_log = f.read()
    aborted = [line for line in synth_log.splitlines() if 'Assertion' in line or 'Abc_LitIsCompl' in line]
    assert not aborted, 'assertion in the synthesis log: ' + aborted[0]
    with open(f'{stem}.pack.log') as f:
        log = f.read()
    assert 'ERROR' not in log
