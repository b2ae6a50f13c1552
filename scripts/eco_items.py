#!/usr/bin/env python3
"""Failing timing and electrical items of a sign-off report, by class, for the ECO stage."""

import json
import os
import re
import sys

# Slack kinds of the sign-off report, by the repair that serves them
SLACK_CLASSES = {
    "setup": "setup", "output_setup": "setup", "recovery": "setup", "gating_setup": "setup",
    "hold": "hold", "output_hold": "hold", "removal": "hold", "gating_hold": "hold",
    "pulse_width": "clock", "min_period": "clock", "max_skew": "clock",
}
ELECTRICAL_CLASSES = ("slew", "capacitance", "fanout")
CLASSES = ("setup", "hold", "slew", "capacitance", "fanout", "port_buffers", "clock")

# Check roles in sign-off's endpoint table (timing/MODE/CORNER/sta.tsv), by slack kind
ROLE_KINDS = {
    "setup": "setup", "latch setup": "setup", "output setup": "output_setup", "recovery": "recovery",
    "gated clock setup": "gating_setup", "hold": "hold", "output hold": "output_hold",
    "removal": "removal", "gated clock hold": "gating_hold",
}

NUMBER = r"-?[0-9.]+(?:e[-+]?[0-9]+)?"
SLACK_TEXT = re.compile(rf"^({NUMBER}) ns \(at least 0\), (.+?)"
                        rf"(?:; ([0-9]+) of ([0-9]+) endpoints miss, by ({NUMBER}) ns in all)?$")
ELECTRICAL_TEXT = re.compile(r"^([0-9]+) pins over; worst (.+?)(?:; listed pins need .*)?$")
ELECTRICAL_PIN = re.compile(rf"(\S+) ({NUMBER})(?: (?:ns|fF))? \(at most ({NUMBER})\)")
PORT_TEXT = re.compile(r"^([0-9]+) ports meet logic with no buffer or pad between(?:: (.+))?$")


class Unreadable(Exception):
    pass


def slack_item(item):
    kind, *where = item["name"].split("/")
    if kind not in SLACK_CLASSES or len(where) != 2:
        raise Unreadable(f"slack item {item['name']!r} is not KIND/MODE/CORNER")
    found = SLACK_TEXT.match(item["text"])
    if not found:
        raise Unreadable(f"slack item {item['name']}: cannot read {item['text']!r}")
    value, path, missed, _, total = found.groups()
    missed = int(missed) if missed else (1 if float(value) < 0 else 0)
    return (SLACK_CLASSES[kind], where[0], where[1], float(value), 0.0, missed,
            f"{kind}: {path}" + (f"; {total} ns in all" if total else ""))


def slack_ends(report_dir, item, row):
    """The endpoints that a failing hold item counts, from sign-off's own table of every endpoint."""
    kind, mode, corner = item["name"].split("/")
    table = f"{report_dir}/timing/{mode}/{corner}/sta.tsv"
    try:
        with open(table) as source:
            lines = [line.rstrip("\n").split("\t") for line in source if line.startswith("slack\tmin\t")]
    except OSError as error:
        raise Unreadable(f"{item['name']}: no endpoint table: {error}")
    ends = []
    for fields in lines:
        if len(fields) != 7:
            raise Unreadable(f"{table}: cannot read {chr(9).join(fields)!r}")
        _, _, role, _, slack, pin, start = fields
        if role not in ROLE_KINDS:
            raise Unreadable(f"{table}: unknown check role {role!r} at {pin}")
        if ROLE_KINDS[role] == kind and float(slack) < 0:
            ends.append((pin, float(slack), start))
    named = SLACK_TEXT.match(item["text"]).group(2).split(" to ")[-1]
    if len(ends) != row[5] or named not in [end[0] for end in ends]:
        raise Unreadable(f"{item['name']}: the report counts {row[5]} ends short, worst {named}, "
                         f"but {table} lists {len(ends)}: {[end[0] for end in ends[:5]]}")
    worst = min(end[1] for end in ends)
    if abs(worst - row[3]) > max(1e-6, 1e-4 * abs(row[3])):
        raise Unreadable(f"{item['name']}: worst end {worst} ns in {table}, {row[3]} ns in the report")
    return [("hold_end", mode, corner, slack, 0.0, 1, f"{pin} from {start}") for pin, slack, start in sorted(ends)]


def electrical_item(item):
    name = item["name"]
    if name == "port_buffers":
        found = PORT_TEXT.match(item["text"])
        if not found:
            raise Unreadable(f"port_buffers: cannot read {item['text']!r}")
        count, names = found.groups()
        if int(count) and not names:
            raise Unreadable(f"port_buffers: {count} ports but no names in {item['text']!r}")
        return ("port_buffers", "-", "-", float(count), 0.0, int(count), names or "")
    kind, *where = name.split("/")
    if kind not in ELECTRICAL_CLASSES or len(where) != 2:
        raise Unreadable(f"electrical item {name!r} is not KIND/MODE/CORNER")
    found = ELECTRICAL_TEXT.match(item["text"])
    if not found:
        raise Unreadable(f"electrical item {name}: cannot read {item['text']!r}")
    count, worst = int(found.group(1)), found.group(2)
    pins = ELECTRICAL_PIN.findall(worst)
    if not pins:
        raise Unreadable(f"electrical item {name}: no pin in {worst!r}")
    pin, value, limit = pins[0]
    return (kind, where[0], where[1], float(value), float(limit), count, " ".join(one[0] for one in pins))


def read_items(path):
    try:
        with open(path) as source:
            report = json.load(source)
    except (OSError, ValueError) as error:
        raise Unreadable(f"{path}: {error}")
    checks = report.get("checks")
    if not isinstance(checks, dict):
        raise Unreadable(f"{path}: no checks")
    items, counts = [], {name: [0, 0] for name in CLASSES + ("hold_end",)}
    for check, reader in (("slack", slack_item), ("electrical", electrical_item)):
        found = checks.get(check)
        if not found or not found.get("items"):
            raise Unreadable(f"{path}: the check {check} is missing or has no items (run it with --only slack,electrical)")
        for item in found["items"]:
            if item.get("status") not in ("pass", "fail"):
                raise Unreadable(f"{path}: {check} item {item.get('name')} has status {item.get('status')!r}: {item.get('text')}")
            row = reader(item)
            counts[row[0]][0] += 1
            if item["status"] == "fail":
                counts[row[0]][1] += 1
                items.append(row)
                if row[0] == "hold":
                    ends = slack_ends(os.path.dirname(path), item, row)
                    items.extend(ends)
                    counts["hold_end"][0] += len(ends)
                    counts["hold_end"][1] += len(ends)
            elif row[5]:
                raise Unreadable(f"{path}: {check} item {item['name']} passes with {row[5]} misses")
    return report, items, counts


# Copies of a report for the self-test, each with a hold item that fails at
# one end: as sign-off would write it, with that end left out of its table,
# and with no path in the item's text
BROKEN = ("hold-miss", "hold-miss-without-end", "hold-miss-without-path")


def write_broken(kind, report_path, out_dir):
    with open(report_path) as source:
        report = json.load(source)
    item = next(one for one in report["checks"]["slack"]["items"] if one["name"].startswith("hold/"))
    _, mode, corner = item["name"].split("/")
    start, end = SLACK_TEXT.match(item["text"]).group(2).split(" to ")
    item["status"] = "fail"
    item["text"] = f"-0.0042 ns (at least 0), {start} to {end}"
    if kind == "hold-miss-without-path":
        item["text"] = "-0.0042 ns (at least 0)"
    report["checks"]["slack"]["status"] = "fail"
    table = f"{mode}/{corner}/sta.tsv"
    os.makedirs(f"{out_dir}/timing/{mode}/{corner}", exist_ok=True)
    with open(f"{os.path.dirname(report_path)}/timing/{table}") as source, open(f"{out_dir}/timing/{table}", "w") as out:
        for line in source:
            fields = line.rstrip("\n").split("\t")
            if fields[:2] == ["slack", "min"] and fields[5] == end and kind != "hold-miss-without-end":
                fields[4] = "-0.0042"
            out.write("\t".join(fields) + "\n")
    with open(f"{out_dir}/report.json", "w") as out:
        json.dump(report, out)
    print(f"{out_dir}/report.json: {item['name']} fails at {end} ({kind})")


def main(argv):
    if len(argv) == 5 and argv[1] == "--write-broken" and argv[2] in BROKEN:
        write_broken(argv[2], argv[3], argv[4])
        return 0
    if len(argv) != 3:
        print("usage: eco_items.py REPORT_JSON ITEMS_TSV", file=sys.stderr)
        print(f"       eco_items.py --write-broken {{{','.join(BROKEN)}}} REPORT_JSON OUT_DIR", file=sys.stderr)
        return 2
    try:
        report, items, counts = read_items(argv[1])
    except Unreadable as error:
        print(f"eco_items: {error}", file=sys.stderr)
        return 1
    # Comment lines count what was read; each other line is a failing item,
    # or an endpoint that a failing hold item counts (class hold_end):
    # class, mode, corner, value, limit, count, detail, tab-separated.
    with open(argv[2], "w") as out:
        out.write(f"# Generated by scripts/eco_items.py from {argv[1]} ({report.get('name')}, verdict {report.get('verdict')})\n")
        for name, (read, failing) in counts.items():
            out.write(f"# read {name} {read} {failing}\n")
        for row in items:
            out.write("\t".join(f"{one:.6g}" if isinstance(one, float) else str(one) for one in row) + "\n")
    for name, (read, failing) in counts.items():
        print(f"ECO items {name}: {read} read, {failing} failing")
    for row in items:
        print(f"ECO item {row[0]} {row[1]} {row[2]}: {row[3]:g} (limit {row[4]:g}), {row[5]} failing, {row[6]}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
