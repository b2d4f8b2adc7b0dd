# The CI gate seen failing on an unlisted test, 2026-12-21

`make test` now fails on any failing or skipped test that `tests/known_failures.txt`
does not list, on a listed test that passed, and on a listed test that did not run.
Before, it passed whatever failed and only a run that could not test at all failed it.

The gate was run once on a suite with a planted failing test, on the working tree on
top of commit 30efa30 (the probe file was deleted afterwards and is not committed):

    python3 -m pytest -n 4 -q -p no:cacheprovider --junitxml=build/ci-gate/r.xml \
        tests/test_zz_gate_probe.py tests/test_ci_gate.py tests/test_pins.py
    python3 scripts/test_summary.py build/ci-gate/r.xml --known tests/known_failures.txt

    CI GATE: unlisted failed test: tests/test_zz_gate_probe.py::test_probe
    CI GATE: listed test did not run: tests/test_top.py::test_converter_access_with_clock_stopped
    CI GATE: listed test did not run: tests/test_top.py::test_lane_dropout[p2p-drop_pulse]
    25 passed, 1 failed
    gate rc=1

| Input | Before | After |
|---|---|---|
| one unlisted failing test | exit 0 | exit 1, test named |
| a listed test that passed | not possible (no list) | exit 1, test named |
| a listed test that did not run | not possible | exit 1, test named |

`tests/test_ci_gate.py` keeps these cases, and an unlisted skip and an entry without a
reason, on a small JUnit file of its own.
