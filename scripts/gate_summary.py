#!/usr/bin/env python3
"""Summary of the clock-gate sessions: gates and flops of each level, least enable slack per corner."""

import argparse
import os
import re
import sys

LINE = re.compile(
    r"^GATES (?P<level>\S+) (?P<mode>\S+) (?P<corner>\S+) gates=(?P<gates>\d+) macro_gates=(?P<macro_gates>\d+)"
    r" held=(?P<held>\d+) flops=(?P<flops>\d+) of=(?P<of>\d+) enable_setup_ps=(?P<setup>-?\d+\.\d) "
    r"enable_hold_ps=(?P<hold>-?\d+\.\d) worst_setup_gate=(?P<setup_gate>\S+) worst_hold_gate=(?P<hold_gate>\S+)$")


def read_session(path):
    name = os.path.basename(path)
    if not os.path.exists(path):
        sys.exit(f"gate summary: missing {path}")
    with open(path) as handle:
        lines = [line.rstrip("\n") for line in handle if line.startswith("GATES ")]
    if len(lines) != 1:
        sys.exit(f"gate summary: {name} holds {len(lines)} GATES lines, not one")
    match = LINE.match(lines[0])
    if not match:
        sys.exit(f"gate summary: {name}: unparsed line: {lines[0]}")
    session = match.groupdict()
    expected = os.path.splitext(name)[0].split("_")
    if expected != [session["level"], session["mode"], session["corner"]]:
        sys.exit(f"gate summary: {name} reports {session['level']} {session['mode']} {session['corner']}")
    return session


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--output", required=True)
    parser.add_argument("logs", nargs="+")
    args = parser.parse_args()

    sessions = [read_session(path) for path in args.logs]
    levels = list(dict.fromkeys(session["level"] for session in sessions))

    # The netlist is the same in every session of a level.
    counts = {}
    for session in sessions:
        figures = tuple(session[key] for key in ("gates", "macro_gates", "flops", "of"))
        if counts.setdefault(session["level"], figures) != figures:
            sys.exit(f"gate summary: {session['level']} {session['mode']} {session['corner']} counts "
                     f"{figures}, other sessions {counts[session['level']]}")

    out = ["Clock gates and their enable checks", ""]
    out.append(f"{'level':<6} {'gates':>6} {'on macros':>10} {'flops behind':>13} {'all flops':>10} {'share':>7}")
    for level in levels:
        gates, macro_gates, flops, total = (int(value) for value in counts[level])
        out.append(f"{level:<6} {gates:>6} {macro_gates:>10} {flops:>13} {total:>10} {100.0 * flops / total:>6.1f}%")

    out += ["", "Least enable slack over the modes (ps)", ""]
    out.append(f"{'level':<6} {'corner':<7} {'setup':>8} {'mode':<8} {'gate':<28} {'hold':>8} {'mode':<8} gate")
    for level in levels:
        for corner in dict.fromkeys(session["corner"] for session in sessions if session["level"] == level):
            group = [session for session in sessions if session["level"] == level and session["corner"] == corner]
            setup = min(group, key=lambda session: float(session["setup"]))
            hold = min(group, key=lambda session: float(session["hold"]))
            out.append(f"{level:<6} {corner:<7} {setup['setup']:>8} {setup['mode']:<8} {setup['setup_gate']:<28} "
                       f"{hold['hold']:>8} {hold['mode']:<8} {hold['hold_gate']:<28}".rstrip())

    out += ["", "Each session (ps); held enables are constant in the mode and have no check", ""]
    out.append(f"{'level':<6} {'mode':<8} {'corner':<7} {'held':>5} {'setup':>8} {'hold':>8}")
    for session in sessions:
        out.append(f"{session['level']:<6} {session['mode']:<8} {session['corner']:<7} {session['held']:>5} "
                   f"{session['setup']:>8} {session['hold']:>8}")

    with open(args.output, "w") as handle:
        handle.write("\n".join(out) + "\n")


if __name__ == "__main__":
    main()
