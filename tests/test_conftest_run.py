"""The shared command runner: a time-out fails the test and leaves no process behind."""
import os
import time
import uuid

import pytest

from conftest import run


def processes_with(marker):
    found = []
    for entry in os.listdir("/proc"):
        if not entry.isdigit():
            continue
        try:
            with open(f"/proc/{entry}/cmdline", "rb") as handle:
                arguments = handle.read().split(b"\0")
        except OSError:
            continue
        if marker.encode() in arguments:
            found.append(int(entry))
    return found


def test_time_out_ends_every_process():
    """A shell that starts a child in the background and then waits on another, as the simulator runs do."""
    marker = "runner-probe-" + uuid.uuid4().hex
    sleeper = f"exec -a {marker} sleep 120"
    command = f"bash -c '{sleeper}' & bash -c '{sleeper}'; wait"
    with pytest.raises(pytest.fail.Exception, match="time-out after 2 s"):
        run(command, timeout=2)
    left = processes_with(marker)
    for _ in range(20):
        if not left:
            break
        time.sleep(0.1)
        left = processes_with(marker)
    assert not left, f"processes still running after the time-out: {left}"


def test_result_of_a_finished_command():
    result = run("echo out; echo err >&2; exit 3", timeout=30)
    assert (result.returncode, result.stdout, result.stderr) == (3, "out\n", "err\n")
