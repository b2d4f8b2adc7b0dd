import os
import shutil
import signal
import subprocess

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def run(command, timeout, cwd=ROOT):
    """Run a shell command from the repository root; a time-out is a failure.

    The shell gets its own process group, and a time-out kills the whole
    group, because killing the shell alone leaves the simulator running.
    """
    process = subprocess.Popen(command, shell=True, cwd=cwd, stdout=subprocess.PIPE, stderr=subprocess.PIPE,
                               text=True, start_new_session=True)
    try:
        stdout, stderr = process.communicate(timeout=timeout)
    except subprocess.TimeoutExpired:
        try:
            os.killpg(process.pid, signal.SIGKILL)
        except ProcessLookupError:
            pass
        process.communicate()
        pytest.fail(f'time-out after {timeout} s: {command}')
    return subprocess.CompletedProcess(command, process.returncode, stdout, stderr)


def require_tools(*tools):
    missing = [tool for tool in tools if shutil.which(tool) is None]
    if missing:
        pytest.fail('missing tool: ' + ', '.join(missing))
