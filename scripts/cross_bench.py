#!/usr/bin/env python3
"""Reads a gate-level run of one revision's bench on the other revision's
netlists, and passes only when it fails, and fails only on the checks that
the revision change touches."""

import argparse
import glob
import json
import os
import re
import sys

FAILURE = re.compile(r'^BENCH FAIL at [0-9.]+ ns: (.*)$')
SUMMARY = re.compile(r'^BENCH FAIL \d+ checks? failed in test \S+$')

parser = argparse.ArgumentParser()
parser.add_argument('run', help="the sign-off run's folder (--only gatesim)")
parser.add_argument('--allow', action='append', required=True,
                    help='a regular expression that a failure message of the change matches')
parser.add_argument('--expect-fail', required=True,
                    help='comma-separated tests that must fail, such as apb,tap')
args = parser.parse_args()

report_path = os.path.join(args.run, 'report.json')
try:
    check = json.load(open(report_path))['checks']['gatesim']
except (OSError, ValueError, KeyError) as error:
    sys.exit(f'cross_bench: cannot read the gatesim check of {report_path}: {error}')
if not check.get('items'):
    sys.exit(f'cross_bench: the gatesim check of {report_path} has no items')
allowed = [re.compile(pattern) for pattern in args.allow]

failed_tests = set()
foreign = []
counts = {}
for item in check['items']:
    netlist, test = item['name'].split('/', 1)
    if item['status'] == 'pass':
        continue
    failed_tests.add(test)
    logs = glob.glob(os.path.join(args.run, 'gatesim', netlist, f'run.{test}*.log'))
    if not logs:
        sys.exit(f'cross_bench: {item["name"]} failed and left no log')
    messages = 0
    for log in logs:
        for line in open(log, errors='replace'):
            line = line.strip()
            if SUMMARY.match(line):
                continue
            match = FAILURE.match(line)
            if not match:
                continue
            messages += 1
            if any(pattern.search(match.group(1)) for pattern in allowed):
                counts[(netlist, test)] = counts.get((netlist, test), 0) + 1
            else:
                foreign.append(f'{os.path.basename(log)}: {match.group(1)}')
    if messages == 0:
        foreign.append(f'{item["name"]} failed without a BENCH FAIL message: {item["text"][:120]}')

for (netlist, test), count in sorted(counts.items()):
    print(f'Cross bench: {netlist} {test}: {count} failures of the change')
missing = [test for test in args.expect_fail.split(',') if not any(t.startswith(f'test={test}') for t in failed_tests)]
status = 0
if missing:
    print(f'Cross bench: FAIL, expected to fail but passed: {", ".join(missing)}')
    status = 1
for line in foreign[:20]:
    print(f'Cross bench: FAIL, a failure that the change does not explain: {line}')
if foreign:
    status = 1
if status == 0:
    print(f'Cross bench: PASS, {len(failed_tests)} tests fail, every failure on a check of the change')
sys.exit(status)
