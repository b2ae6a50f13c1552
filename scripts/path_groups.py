#!/usr/bin/env python3
"""Group the paths under the margins by level, unit and cause.

Reads the listings that scripts/path_list.tcl writes beside each session's log
(PREFIX_counts.tsv, PREFIX_setup.json, PREFIX_hold.json, PREFIX_fanout.tsv),
one session a level, mode and corner, named LEVEL_MODE_CORNER; each argument
is a session's log or its counts file. Writes one line
a path (--paths) and one line a group (--output), and prints the groups.

A path's unit is the stop's or row's unit that holds its endpoint (or its
startpoint where the endpoint is a port or a stop's pin). Its cause is the first
of these that holds, in this order:
  port budget   it starts or ends at a port of the level
  hold repair   hold repair's delay cells add at least 20 ps to it, and at
                least half of its shortfall (setup)
  clock         the clock works against it by at least 20 ps and at least half
                of its shortfall (launch later than capture for setup, capture
                later than launch for hold)
  wire          nets take at least 30% of its data delay
  fanout        a driver on it has 16 loads or more
  logic depth   none of the above (setup); short path (hold)
The shortfall is the margin less the slack: what the path lacks to meet its
target. A path whose endpoint is a clock gate's enable is counted in its unit with
"gate enable" before its cause, since the gates' enables are a group of their
own in the targets.
"""

import argparse
import collections
import csv
import json
import os
import re
import sys

HOLD_CELL_PS = 20.0
CLOCK_PS = 20.0
WIRE_SHARE = 0.30
FANOUT = 16


def fail(message):
    print(f"path_groups: FAIL: {message}", file=sys.stderr)
    sys.exit(1)


def unit_of(instance, level):
    """The unit of an instance: the stop's top unit, or at the row the row's unit,
    with stops' instances named by their own unit."""
    if not instance:
        return None
    parts = instance.split("/")
    if level in ("row", "flat") and re.fullmatch(r"u_stop_\d+", parts[0]):
        if len(parts) == 1:
            return "stop pins"
        inner = parts[1].split(".")[0]
        return "stop " + (inner if inner.startswith("u_") else "logic")
    first = parts[0].split(".")[0]
    return first if first.startswith("u_") else None


def is_port(pin):
    return "/" not in pin


def classify(path, fanout, level, margin):
    check = "setup" if path["path_type"] == "max" else "hold"
    data = path.get("source_path") or []
    clock = path.get("source_clock_path") or []
    target = path.get("target_clock_path") or []
    if not data:
        fail(f"a {check} path to {path.get('endpoint')} has no data path")
    start, end = path["startpoint"], path["endpoint"]
    last = data[-1]
    end_cell = last.get("cell", "")
    end_kind = ("port" if is_port(end) else "gate" if end_cell.startswith("ICG") and end.endswith("/ENA")
                else "macro" if end_cell in ("ring_stop", "fakeregfile_64x64") else "register")
    start_kind = "port" if is_port(start) else (
        "macro" if data[0].get("cell", "") in ("ring_stop", "fakeregfile_64x64") else "register")
    cell_ps = wire_ps = hold_ps = 0.0
    cells = 0
    previous = clock[-1] if clock and not is_port(clock[-1]["pin"]) else None
    for pin in data:
        if previous is not None:
            delay = (pin["arrival"] - previous["arrival"]) * 1e12
            same = pin.get("instance") and pin.get("instance") == previous.get("instance")
            if same and "capacitance" in pin:
                cell_ps += delay
                cells += 1
                leaf = pin["instance"].split("/")[-1]
                if pin.get("cell", "").startswith("HB") or leaf.startswith("hold"):
                    hold_ps += delay
            else:
                wire_ps += delay
        previous = pin
    launch = clock[-1]["arrival"] * 1e12 if clock else 0.0
    capture = target[-1]["arrival"] * 1e12 if target else 0.0
    # Clock reconvergence pessimism removal gives back the derate on the clock
    # path that both registers share, so it counts with the skew.
    crpr = path.get("crpr", 0.0) * 1e12
    skew = capture - launch + (crpr if check == "setup" else -crpr)
    slack = path["slack"] * 1e12
    data_ps = cell_ps + wire_ps
    shortfall = margin - slack
    if start_kind == "port" or end_kind == "port" or (level == "row" and end_kind == "macro" and is_port(start)):
        cause = "port budget"
    elif check == "setup" and hold_ps >= HOLD_CELL_PS and hold_ps >= shortfall / 2:
        cause = "hold repair"
    elif (check == "setup" and -skew >= CLOCK_PS and -skew >= shortfall / 2) or (
            check == "hold" and skew >= CLOCK_PS and skew >= shortfall / 2):
        cause = "clock"
    elif check == "hold":
        cause = "short path"
    elif data_ps > 0 and wire_ps >= WIRE_SHARE * data_ps:
        cause = "wire"
    elif fanout >= FANOUT:
        cause = "fanout"
    else:
        cause = "logic depth"
    end_instance = None if is_port(end) else end.rsplit("/", 1)[0]
    start_instance = None if is_port(start) else start.rsplit("/", 1)[0]
    unit = unit_of(end_instance, level)
    if unit in (None, "stop pins"):
        unit = unit_of(start_instance, level) or unit or "ports"
    if end_kind == "gate":
        cause = "gate enable, " + cause
    return {
        "check": check, "slack_ps": round(slack, 1), "start": start, "end": end, "unit": unit, "cause": cause,
        "start_kind": start_kind, "end_kind": end_kind, "cells": cells, "cell_ps": round(cell_ps, 1),
        "wire_ps": round(wire_ps, 1), "fanout": fanout, "hold_ps": round(hold_ps, 1),
        "launch_ps": round(launch, 1), "capture_ps": round(capture, 1), "skew_ps": round(skew, 1),
    }


def read_session(log):
    prefix = re.sub(r"(\.log|_counts\.tsv)$", "", log)
    name = os.path.basename(prefix)
    match = re.fullmatch(r"(stop|row|flat)_(func|mbist|shift|capture)_(SS|TT|FF)", name)
    if not match:
        fail(f"{log}: not named LEVEL_MODE_CORNER")
    level, mode, corner = match.groups()
    counts_file = prefix + "_counts.tsv"
    if not os.path.exists(counts_file):
        fail(f"{name}: missing {counts_file}, so its listing did not end")
    fields = open(counts_file).read().split()
    counts = dict(zip(fields[0::2], fields[1::2]))
    for key in ("setup", "hold", "limit", "setup_margin", "hold_margin"):
        if key not in counts:
            fail(f"{counts_file}: no {key}")
    fanouts = {}
    with open(prefix + "_fanout.tsv") as handle:
        for line in handle:
            check, index, end, fanout = line.rstrip("\n").split("\t")
            fanouts[(check, int(index))] = (end, int(fanout))
    paths = []
    for check in ("setup", "hold"):
        text = open(prefix + f"_{check}.json").read().strip()
        listed = json.loads(text)["checks"] if text else []
        if len(listed) != int(counts[check]):
            fail(f"{name}: {len(listed)} {check} paths in the JSON, {counts[check]} counted")
        if int(counts[check]) >= int(counts["limit"]):
            fail(f"{name}: the {check} listing reached its limit of {counts['limit']}; raise PATHS_LIMIT")
        for index, path in enumerate(listed):
            end, fanout = fanouts.get((check, index), (None, None))
            if end != path["endpoint"]:
                fail(f"{name}: {check} path {index} ends at {path['endpoint']}, the fanout list at {end}")
            margin = float(counts[f"{check}_margin"])
            row = classify(path, fanout, level, margin)
            row.update(level=level, mode=mode, corner=corner, margin_ps=margin)
            paths.append(row)
    return paths


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--output", required=True, help="groups, tab-separated")
    parser.add_argument("--paths", help="one line a path, tab-separated (default: beside --output)")
    parser.add_argument("logs", nargs="+")
    args = parser.parse_args()
    paths = [row for log in args.logs for row in read_session(log)]
    columns = ["level", "mode", "corner", "check", "slack_ps", "margin_ps", "unit", "cause", "start", "end",
               "start_kind", "end_kind", "cells", "cell_ps", "wire_ps", "fanout", "hold_ps",
               "launch_ps", "capture_ps", "skew_ps"]
    path_file = args.paths or os.path.join(os.path.dirname(args.output), "paths.tsv")
    with open(path_file, "w", newline="") as handle:
        writer = csv.DictWriter(handle, columns, delimiter="\t")
        writer.writeheader()
        writer.writerows(paths)
    groups = collections.OrderedDict()
    for row in sorted(paths, key=lambda r: (r["level"], r["check"], r["unit"], r["cause"], r["slack_ps"])):
        key = (row["level"], row["check"], row["unit"], row["cause"])
        group = groups.setdefault(key, {"failing": set(), "short": set(), "worst": None, "modes": set(),
                                        "corners": set(), "example": None, "cells": [], "skew": []})
        endpoint = row["end"]
        if row["slack_ps"] < 0:
            group["failing"].add(endpoint)
        else:
            group["short"].add(endpoint)
        group["modes"].add(row["mode"])
        group["corners"].add(row["corner"])
        group["cells"].append(row["cells"])
        group["skew"].append(row["skew_ps"])
        if group["worst"] is None or row["slack_ps"] < group["worst"]:
            group["worst"] = row["slack_ps"]
            group["example"] = f"{row['start']} -> {row['end']} ({row['mode']} {row['corner']})"
    header = ["id", "level", "check", "unit", "cause", "failing", "short_of_margin", "worst_ps", "modes", "corners",
              "mean_cells", "mean_skew_ps", "worst_path"]
    order = {"func": 0, "mbist": 1, "shift": 2, "capture": 3, "SS": 0, "TT": 1, "FF": 2}
    letters = {"stop": "S", "row": "R", "flat": "F"}
    numbers = collections.Counter()
    with open(args.output, "w", newline="") as handle:
        handle.write(f"# Generated by scripts/path_groups.py from {len(args.logs)} timer sessions; do not edit\n")
        writer = csv.writer(handle, delimiter="\t")
        writer.writerow(header)
        ranked = sorted(groups.items(), key=lambda item: ({"stop": 0, "row": 1, "flat": 2}[item[0][0]], item[0][1], item[1]["worst"]))
        for (level, check, unit, cause), group in ranked:
            numbers[level] += 1
            line = [f"{letters[level]}{numbers[level]:02d}", level, check, unit, cause, len(group["failing"]), len(group["short"] - group["failing"]),
                    f"{group['worst']:.1f}", " ".join(sorted(group["modes"], key=order.get)),
                    " ".join(sorted(group["corners"], key=order.get)),
                    f"{sum(group['cells']) / len(group['cells']):.1f}",
                    f"{sum(group['skew']) / len(group['skew']):.1f}", group["example"]]
            writer.writerow(line)
            print("\t".join(str(value) for value in line))
    print(f"path_groups: {len(paths)} paths in {len(groups)} groups from {len(args.logs)} sessions")


if __name__ == "__main__":
    main()
