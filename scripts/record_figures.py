#!/usr/bin/env python3
"""Rewrite one level's rows of runs/signoff.csv from a finished sign-off run's report."""
import csv
import json
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: record_figures.py CSV NAME REPORT.json")
    table, name, report = sys.argv[1:]
    try:
        figures = json.load(open(report))["figures"]
    except (OSError, ValueError, KeyError) as error:
        sys.exit(f"record_figures: {report}: {error}")
    with open(table, newline="") as source:
        rows = list(csv.DictReader(source))
    kept = [row for row in rows if row["name"] != name]
    wanted = [row["figure"] for row in rows if row["name"] == name]
    if not wanted:
        sys.exit(f"record_figures: {table} has no rows for {name}")
    missing = [figure for figure in wanted if not isinstance(figures.get(figure), (int, float))]
    if missing:
        sys.exit(f"record_figures: {report} lacks {', '.join(missing)}")
    for figure in wanted:
        kept.append({"name": name, "figure": figure, "value": f"{figures[figure]:.6g}"})
    kept.sort(key=lambda row: (row["name"], row["figure"]))
    with open(table, "w", newline="") as target:
        writer = csv.DictWriter(target, fieldnames=["name", "figure", "value"], lineterminator="\n")
        writer.writeheader()
        writer.writerows(kept)
    print(f"record_figures: {len(wanted)} figures of {name} from {report}")


if __name__ == "__main__":
    main()
