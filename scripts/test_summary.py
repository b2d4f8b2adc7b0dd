#!/usr/bin/env python3
"""Check a pytest JUnit XML file against the known-failure list and print 'N passed, N failed'."""
import argparse
import sys
import xml.etree.ElementTree as ElementTree


def node_id(case):
    """pytest node id of a JUnit test case (tests/test_x.py::name[param])."""
    path = case.get('file') or case.get('classname', '').replace('.', '/') + '.py'
    return f"{path}::{case.get('name')}"


def read_list(path):
    listed = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line.startswith('#'):
                continue
            test, separator, reason = line.partition(' | ')
            if not separator or not reason.strip():
                raise ValueError(f'{path}:{number}: no reason given for {test}')
            listed[test.strip()] = reason.strip()
    return listed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('results')
    parser.add_argument('--known', help='known-failure list; without it every failure is unlisted')
    options = parser.parse_args()

    try:
        root = ElementTree.parse(options.results).getroot()
        listed = read_list(options.known) if options.known else {}
    except (OSError, ElementTree.ParseError, ValueError) as error:
        print(f'test summary unreadable: {error}')
        print('0 passed, 1 failed')
        return 1

    outcome = {}
    for case in root.iter('testcase'):
        bad = case.find('failure') is not None or case.find('error') is not None
        skipped = case.find('skipped') is not None
        outcome[node_id(case)] = 'failed' if bad else 'skipped' if skipped else 'passed'

    # a collection error has no test case of its own
    suites = [root] if root.tag == 'testsuite' else root.findall('testsuite')
    errors = sum(int(s.get('errors', 0)) for s in suites)
    stray = max(0, errors - sum(1 for c in root.iter('testcase') if c.find('error') is not None))

    passed = sum(1 for state in outcome.values() if state == 'passed')
    failed = len(outcome) - passed + stray

    problems = []
    for test, state in sorted(outcome.items()):
        if state != 'passed' and test not in listed:
            problems.append(f'unlisted {state} test: {test}')
    for test in sorted(listed):
        if test not in outcome:
            problems.append(f'listed test did not run: {test}')
        elif outcome[test] == 'passed':
            problems.append(f'listed test passed, take it off the list: {test}')
    if stray:
        problems.append(f'{stray} error(s) outside any test (collection or internal)')
    if not outcome:
        problems.append('no test results')

    for test in sorted(listed):
        if outcome.get(test) in ('failed', 'skipped'):
            print(f'listed miss: {test} ({listed[test]})')
    for problem in problems:
        print(f'CI GATE: {problem}')
    # a skipped test counts as failed: a check that can't run never passes
    print(f'{passed} passed, {failed} failed')
    return 1 if problems else 0


if __name__ == '__main__':
    sys.exit(main())
