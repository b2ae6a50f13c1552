#!/usr/bin/env python3
"""Worst slacks of the written SDCs in fresh sessions, beside sign-off's figures."""
import argparse
import hashlib
import json
import os
import re
import sys

VERDICT = re.compile(r"^CHECK (\S+) (\S+) (\S+) (PASS|FAIL)(.*)$")
FIGURES = re.compile(r"^CHECK (\S+) (\S+) (\S+) setup_ps (\S+) hold_ps (\S+) unconstrained (\d+) added (\d+)$")
LEVELS = {"ring_stop": "stop", "ring_row": "row"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--output", required=True)
    parser.add_argument("--run", action="append", default=[], help="LEVEL=report.json of its sign-off run")
    parser.add_argument("logs", nargs="+")
    args = parser.parse_args()

    figures = {}
    inputs = {}
    for run in args.run:
        level, _, path = run.partition("=")
        if not os.path.isfile(path):
            sys.exit("sdc_table: FAIL: no sign-off report %s" % path)
        with open(path) as report:
            data = json.load(report)
        figures[level] = data["figures"]
        inputs[level] = data.get("inputs", {})

    rows = []
    failures = []
    for path in args.logs:
        name = os.path.basename(path)
        text = open(path).read().splitlines() if os.path.isfile(path) else []
        verdicts = [VERDICT.match(line) for line in text if VERDICT.match(line)]
        measured = [FIGURES.match(line) for line in text if FIGURES.match(line)]
        if len(verdicts) != 1 or verdicts[0].group(4) != "PASS" or len(measured) != 1:
            reason = verdicts[0].group(5).strip() if verdicts else "no verdict in %s" % name
            failures.append("%s: %s" % (name, reason))
            continue
        top, mode, corner, setup, hold, unconstrained, added = measured[0].groups()
        level = LEVELS[top]
        signoff = figures.get(level, {})
        row = [level, mode, corner, float(setup), float(hold)]
        for check in ("setup", "hold"):
            key = "%s_slack_%s_%s_ns" % (check, mode, corner)
            if key not in signoff:
                failures.append("%s: sign-off report has no %s" % (name, key))
                row.append(None)
            else:
                row.append(signoff[key]["value"] * 1000 if isinstance(signoff[key], dict) else signoff[key] * 1000)
        # Sign-off records the checksum of each mode's own file, not of the files that it sources.
        source = "constraints/%s/%s.sdc" % (level, mode)
        recorded = inputs.get(level, {}).get(source)
        if recorded is None or not os.path.isfile(source):
            same = "?"
        else:
            with open(source, "rb") as data:
                same = "yes" if hashlib.sha256(data.read()).hexdigest() == recorded else "no"
        row += [int(unconstrained), same]
        rows.append(row)

    lines = [
        "Worst slack (ps) with each written SDC, read in a fresh session with the handed-off netlist,",
        "Liberty and SPEF, against sign-off's figure for the same mode and corner (report.json).",
        "",
        "The last column tells whether the mode's SDC file is the one that the sign-off run read;",
        "where it is not, the two columns time different constraints.",
        "",
        "%-5s %-8s %-6s %9s %9s %9s %9s %9s %9s %13s %9s" % (
            "level", "mode", "corner", "setup", "signoff", "diff", "hold", "signoff", "diff", "unconstrained",
            "same SDC"),
    ]
    for level, mode, corner, setup, hold, signoff_setup, signoff_hold, unconstrained, same in rows:
        def number(value):
            return "%9s" % "-" if value is None else "%9.1f" % value
        def difference(value, reference):
            return "%9s" % "-" if reference is None else "%9.1f" % (value - reference)
        lines.append("%-5s %-8s %-6s %s %s %s %s %s %s %13d %9s" % (
            level, mode, corner, number(setup), number(signoff_setup), difference(setup, signoff_setup),
            number(hold), number(signoff_hold), difference(hold, signoff_hold), unconstrained, same))
    if failures:
        lines += ["", "FAIL"] + failures
    with open(args.output, "w") as output:
        output.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if failures:
        sys.exit("sdc_table: FAIL: %d of %d checks" % (len(failures), len(args.logs)))


if __name__ == "__main__":
    main()
