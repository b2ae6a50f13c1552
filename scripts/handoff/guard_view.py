#!/usr/bin/env python3
"""Guarded copy of the row's Liberty view: every setup, hold and clock-to-output table moved by a fixed margin."""
import argparse
import re
import sys

# Guard, ps
# Sized from the view-compare of the release 1.1 and 1.2 layouts against flat
# timing of their sign-off netlists and parasitics, in func, shift and capture
# at SS and FF. Each margin is the most optimistic port gap of its arc kind
# on either layout, rounded up, plus 3 ps for what the comparison cannot see:
# the chip's own driving cells and loads, which move the table lookups, and a
# rebuild of the row. The widest gaps were hold 12.7 ps (tile_inject_flit,
# 1.2, SS), late clock-to-output 22.3 ps (scan_out[0], the lockup latch at the
# chain's end, 1.2, SS), early clock-to-output 14.4 ps (scan_out, 1.1, SS) and
# setup 1.3 ps (apb_pwdata, 1.2, SS). The 1.1 figures alone (hold 14, late
# 22 ps) left scan_out[0] 0.3 ps optimistic on the 1.2 layout.
# The reset pins get a margin of their own. Their setup arcs credit the
# capture clock's insertion, while the row bounds each reset path with
# -ignore_clock_latency, so the view was up to 352.7 ps short (tap_trst_n,
# func SS) on release 1.2, 365.4 ps on release 1.4, whose clock comes later
# to the TAP's registers, 405.8 ps on release 1.5 (apb_presetn, func SS),
# whose pclk tree is delayed to the row's later clk insertion, and 444.7 ps on
# the row of run repair-a (apb_presetn, func SS). The compare
# fails on any arc still optimistic, so a margin that falls short on a new
# layout stops the hand-off.
MARGINS = {
    "setup": 5.0,
    "hold": 16.0,
    "late": 26.0,
    "early": 18.0,
    "reset": 450.0,
}
RESETS = ("rst_n", "apb_presetn", "tap_trst_n")

CONSTRAINTS = {
    "setup_rising": "setup",
    "setup_falling": "setup",
    "hold_rising": "hold",
    "hold_falling": "hold",
}
EDGES = ("rising_edge", "falling_edge")
DELAY_TABLES = ("cell_rise", "cell_fall")
CONSTRAINT_TABLES = ("rise_constraint", "fall_constraint")
NUMBER = re.compile(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?")


def fail(message):
    sys.exit("guard_view: FAIL: " + message)


def shifted(text, offset):
    def move(match):
        value = float(match.group(0)) + offset
        return f"{value:.3f}".rstrip("0").rstrip(".")
    return NUMBER.sub(move, text)


def guard(lines, margins):
    """Lines of the guarded view and the count of moved tables by kind."""
    out = []
    counts = {kind: 0 for kind in margins}
    pin = None
    timing_type = None
    early = False
    table = None
    pending = None
    index = 0
    while index < len(lines):
        line = lines[index]
        stripped = line.strip()
        if stripped.startswith("pin("):
            pin = stripped[4:].split(")", 1)[0].strip('"')
        elif stripped.startswith("timing()"):
            timing_type, early, table = None, False, None
        elif stripped.startswith("timing_type"):
            timing_type = stripped.split(":", 1)[1].strip(" ;")
        elif stripped.startswith("sdf_cond"):
            early = True
        else:
            name = stripped.split("(", 1)[0].strip()
            if name in DELAY_TABLES + CONSTRAINT_TABLES + ("rise_transition", "fall_transition"):
                if timing_type is None:
                    fail(f"line {index + 1}: {name} before its timing_type")
                table = name
        if stripped.startswith("values(") and table is not None:
            kind = None
            if table in CONSTRAINT_TABLES and timing_type in CONSTRAINTS:
                kind = CONSTRAINTS[timing_type]
                if kind == "setup" and pin in RESETS:
                    kind = "reset"
            elif table in DELAY_TABLES and timing_type in EDGES:
                kind = "early" if early else "late"
            elif table in CONSTRAINT_TABLES + DELAY_TABLES and timing_type not in (
                    "min_pulse_width", "minimum_period", "min_clock_tree_path", "max_clock_tree_path"):
                fail(f"line {index + 1}: {table} under timing_type {timing_type}, which the guard does not know")
            block = [line]
            while not block[-1].rstrip().endswith(");"):
                index += 1
                if index >= len(lines):
                    fail("values() not closed at the end of the file")
                block.append(lines[index])
            if kind is not None:
                offset = margins[kind] if kind != "early" else -margins[kind]
                head, _, rest = block[0].partition("values(")
                block[0] = head + "values(" + shifted(rest, offset)
                block[1:] = [shifted(part, offset) for part in block[1:]]
                counts[kind] += 1
            out.extend(block)
            table = None
            index += 1
            continue
        out.append(line)
        index += 1
    return out, counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("view", help="Liberty view as the router wrote it")
    parser.add_argument("output", help="guarded view to write")
    args = parser.parse_args()

    with open(args.view) as file:
        lines = file.read().split("\n")
    guarded, counts = guard(lines, MARGINS)
    for kind in ("setup", "hold", "late", "reset"):
        if not counts[kind]:
            fail(f"no {kind} tables in {args.view}")
    if counts["early"] != counts["late"]:
        fail(f"{counts['late']} late and {counts['early']} early clock-to-output tables in {args.view}")

    note = (f" Guarded against flat timing: setup {MARGINS['setup']:g} ps (reset pins {MARGINS['reset']:g} ps)"
            f" and hold {MARGINS['hold']:g} ps added, late clock-to-output {MARGINS['late']:g} ps added,"
            f" early clock-to-output {MARGINS['early']:g} ps taken off.")
    comments = [number for number, line in enumerate(guarded) if line.strip().startswith("comment :")]
    if len(comments) != 1 or not guarded[comments[0]].rstrip().endswith('.";'):
        fail(f"expected one comment ending in a sentence in {args.view}")
    line = guarded[comments[0]].rstrip()
    guarded[comments[0]] = line[:-2] + note + '";'
    guarded.insert(1, f"/* Generated by scripts/handoff/guard_view.py from {args.view}; do not edit */")

    with open(args.output, "w") as file:
        file.write("\n".join(guarded))
    print("Guard %s: %d setup, %d reset setup and %d hold tables, %d late and %d early clock-to-output tables" % (
        args.output, counts["setup"], counts["reset"], counts["hold"], counts["late"], counts["early"]))


if __name__ == "__main__":
    main()
