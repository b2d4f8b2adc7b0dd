"""SDRAM capture unit against the interface specification, with an SDRAM model that checks every command."""
import os
import re
import shutil
import signal
import subprocess
from pathlib import Path

import pytest

from conftest import ROOT

TB = Path(os.environ.get('BTE_SPEC_TB', Path(ROOT) / 'tests/tb')) / 'sdram_spec'
OUT = Path(os.environ.get('BTE_SPEC_OUT', Path(ROOT) / 'build/spec-tb')) / 'sdram'
SOURCES = [TB / 'tb_sdram_spec.v', TB / 'sdram_spec_model.v',
           *sorted((Path(ROOT) / 'rtl/sdram').glob('*.v')),
           *[Path(ROOT) / 'rtl/common' / name for name in ('bte_reset_sync.v', 'bte_sync_bit.v', 'bte_ram_sdp.v')],
           Path(ROOT) / 'tests/sim_models/ODDRX1F.v']

SCENARIOS = {'captures': 0, 'resets': 1, 'overflow': 2, 'saturation': 3}


def run(command, timeout, cwd=ROOT):
    """Run a tool in its own process group, so a time-out stops the simulator as well."""
    if shutil.which(command[0]) is None:
        pytest.fail(f'missing tool: {command[0]}')
    process = subprocess.Popen([str(part) for part in command], cwd=cwd, stdout=subprocess.PIPE,
                               stderr=subprocess.STDOUT, text=True, start_new_session=True)
    try:
        log, _ = process.communicate(timeout=timeout)
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGKILL)
        process.communicate()
        pytest.fail(f'time-out after {timeout} s: {command[0]}')
    return process.returncode, log


def summary_errors(log):
    found = re.findall(r'^SUMMARY errors=(\d+)$', log, re.M)
    if len(found) != 1:
        pytest.fail('no summary line in the simulation output\n' + log[-3000:])
    return int(found[0])


@pytest.mark.parametrize('scenario', SCENARIOS)
def test_sdram_spec(scenario):
    missing = [str(source) for source in SOURCES if not source.is_file()]
    if missing:
        pytest.fail('missing source: ' + ', '.join(missing))
    out = OUT / scenario
    out.mkdir(parents=True, exist_ok=True)
    image = out / 'tb.vvp'
    code, log = run(['iverilog', '-g2005', '-s', 'tb_sdram_spec', f'-Ptb_sdram_spec.SCENARIO={SCENARIOS[scenario]}',
                     '-o', image, *SOURCES], timeout=60)
    assert code == 0, log[-3000:]
    code, log = run(['vvp', '-n', image], timeout=110, cwd=out)
    (out / 'sim.log').write_text(log)
    errors = summary_errors(log)
    assert code == 0, log[-3000:]
    assert errors == 0, '\n'.join(line for line in log.splitlines() if 'ERROR' in line)[-4000:]
