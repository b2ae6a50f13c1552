#!/usr/bin/env python3
"""Per-mode timing tables for the run records: worst setup and hold slack of
each mode and corner, from sign-off's report.json of each run named, side by
side. Prints a reStructuredText table a check.

    python3 scripts/mode_tables.py "1.4 at 1.06 GHz=build/signoff/stop-full/report.json" ...

A run that lacks a figure that another has fails, since a table with holes
would read as a pass.
"""

import json
import sys

MODES = ["func", "mbist", "shift", "capture"]
CORNERS = ["SS", "TT", "FF"]


def main():
    columns = []
    for argument in sys.argv[1:]:
        label, _, path = argument.partition("=")
        if not path:
            sys.exit(f"mode_tables: {argument}: give LABEL=report.json")
        with open(path) as handle:
            figures = json.load(handle)["figures"]
        columns.append((label, figures))
    if not columns:
        sys.exit("mode_tables: no run named")
    for check in ("setup", "hold"):
        rows = []
        for mode in MODES:
            for corner in CORNERS:
                key = f"{check}_slack_{mode}_{corner}_ns"
                values = []
                for label, figures in columns:
                    if key not in figures:
                        sys.exit(f"mode_tables: {label} has no figure {key}")
                    values.append(f"{1000 * figures[key]:+.1f}")
                rows.append([mode, corner] + values)
        header = ["mode", "corner"] + [f"{check}, {label} (ps)" for label, _ in columns]
        widths = [max(len(str(row[i])) for row in rows + [header]) for i in range(len(header))]
        rule = " ".join("=" * width for width in widths)
        print(rule)
        print(" ".join(str(value).ljust(width) for value, width in zip(header, widths)).rstrip())
        print(rule)
        for row in rows:
            print(" ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip())
        print(rule)
        print()


if __name__ == "__main__":
    main()
