#!/usr/bin/env python3
"""Bump grid of two rows abutted east to west, from the CLASS BUMP ports of their abstract LEFs."""
import argparse
import itertools
import math
import sys

NETS = ("VDD", "VSS")


class Row:
    """One row's outline and bumps, read from the bump ports of its macro."""

    def __init__(self, path, macro, layer):
        self.path = path
        self.width = None
        self.height = None
        self.ports = {net: [] for net in NETS}
        self.bumps = {net: [] for net in NETS}
        self.errors = []
        try:
            with open(path) as lef:
                lines = lef.read().splitlines()
        except OSError as error:
            self.errors.append(f"cannot read {path}: {error.strerror}")
            return
        self.read(lines, macro, layer)

    def error(self, number, message):
        self.errors.append(f"{self.path}:{number}: {message}")

    def read(self, lines, macro, layer):
        in_macro = False
        pin = None
        port = None
        for number, line in enumerate(lines, 1):
            words = line.split("#")[0].split()
            if not words:
                continue
            if not in_macro:
                if words[:2] == ["MACRO", macro]:
                    in_macro = True
                    found = number
                continue
            if port is not None:
                if words == ["END"]:
                    self.close_port(pin, port, layer)
                    port = None
                else:
                    port.append((number, words))
                continue
            if pin is not None:
                if words == ["END", pin]:
                    pin = None
                elif words == ["PORT"]:
                    port = [(number, words)]
                continue
            if words == ["END", macro]:
                break
            if words[0] == "SIZE":
                if len(words) != 5 or words[2] != "BY" or words[4] != ";":
                    self.error(number, "cannot parse " + line.strip())
                else:
                    self.width, self.height = self.number(number, words[1]), self.number(number, words[3])
            elif words[0] == "ORIGIN":
                origin = [self.number(number, word) for word in words[1:3]]
                if len(words) != 4 or words[3] != ";" or origin != [0.0, 0.0]:
                    self.error(number, "an ORIGIN other than 0 0 is not handled")
            elif words[0] == "PIN" and len(words) == 2:
                pin = words[1]
        else:
            if not in_macro:
                self.errors.append(f"{self.path}: no MACRO {macro}")
            else:
                self.errors.append(f"{self.path}:{found}: MACRO {macro} does not end")
            return
        if self.width is None:
            self.errors.append(f"{self.path}: MACRO {macro} has no SIZE")

    def number(self, line, word):
        try:
            return float(word)
        except ValueError:
            self.error(line, f"{word} is not a number")
            return math.nan

    def close_port(self, pin, port, layer):
        start = port[0][0]
        body = port[1:]
        if not any("BUMP" in word for _, words in body for word in words):
            return
        if pin not in NETS:
            self.error(start, f"a bump port on pin {pin}")
            return

        # every line of a bump port must parse
        rectangles = []
        current = None
        classed = False
        for number, words in body:
            if words == ["CLASS", "BUMP", ";"]:
                classed = True
            elif len(words) == 3 and words[0] == "LAYER" and words[2] == ";":
                current = words[1]
            elif len(words) == 6 and words[0] == "RECT" and words[5] == ";":
                if current != layer:
                    self.error(number, f"a bump port RECT on {current or 'no layer'}, not {layer}")
                    continue
                x0, y0, x1, y1 = (self.number(number, word) for word in words[1:5])
                rectangles.append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
            else:
                self.error(number, "cannot parse in a bump port: " + " ".join(words))
        if not classed:
            self.error(start, "a port that names BUMP without CLASS BUMP ;")
        elif not rectangles:
            self.error(start, f"a {pin} bump port without {layer} RECTs")
        else:
            box = (min(r[0] for r in rectangles), min(r[1] for r in rectangles),
                   max(r[2] for r in rectangles), max(r[3] for r in rectangles))
            self.ports[pin].append((start, box))

    def place(self, pad_size, tolerance):
        """Each bump's centre from its port, and whether its pad lies partly outside the row."""
        half = pad_size / 2
        for net in NETS:
            if not self.ports[net]:
                continue
            # The pad's centre across is taken as the middle of the straps under it,
            # which holds as long as the straps stand evenly about the bump, as the
            # mesh does. A port short of its net's full extent was cut at its end
            # nearer the row's edge, either by the edge or by the straps' own ends
            # (the M9 straps stop short of the row's top and bottom edges), so its
            # centre is measured from the other end.
            full_width = max(box[2] - box[0] for _, box in self.ports[net])
            for line, (left, bottom, right, top) in self.ports[net]:
                if top - bottom > pad_size + tolerance:
                    self.error(line, f"{net} bump port {top - bottom:.3f} um tall, over the {pad_size:g} um pad")
                    continue
                x, x_gap = self.centre(left, right, full_width, self.width, tolerance)
                y, y_gap = self.centre(bottom, top, pad_size, self.height, tolerance)
                if any(gap is not None and gap > half for gap in (x_gap, y_gap)):
                    self.error(line, f"{net} bump port short of a full pad away from the row's edges")
                    continue
                outside = (x - half < -tolerance or y - half < -tolerance
                           or x + half > self.width + tolerance or y + half > self.height + tolerance
                           or any(gap is not None and gap <= tolerance for gap in (x_gap, y_gap)))
                self.bumps[net].append((x, y, outside))

    @staticmethod
    def centre(low, high, full, edge, tolerance):
        """Centre of a port along one axis, and how far its cut end stands from the row's edge."""
        if high - low >= full - tolerance:
            return (low + high) / 2, None
        if low < edge - high:
            return high - full / 2, low
        return low + full / 2, edge - high


def clusters(values, tolerance):
    groups = []
    for value in sorted(values):
        if groups and value - groups[-1][-1] <= tolerance:
            groups[-1].append(value)
        else:
            groups.append([value])
    return [sum(group) / len(group) for group in groups]


def spacings(values):
    return [b - a for a, b in zip(values, values[1:])]


def verdict(ok):
    return "pass" if ok else "FAIL"


def microns(value):
    return f"{round(value, 3) + 0.0:.3f}"


def point(bump):
    return f"{microns(bump[0])} {microns(bump[1])}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("row_a", help="abstract LEF of the west row")
    parser.add_argument("row_b", nargs="?", help="abstract LEF of the east row, by default the west one again")
    parser.add_argument("--macro", default="ring_row")
    parser.add_argument("--pad-size", type=float, required=True, help="um")
    parser.add_argument("--pitch", type=float, required=True, help="um")
    parser.add_argument("--layer", default="M9")
    # The mesh straps stand on a pitch rounded to the grid, so the centres taken
    # from them drift by about 0.012 um over a row.
    parser.add_argument("--tolerance", type=float, default=0.05, help="um")
    arguments = parser.parse_args()
    pitch = arguments.pitch
    tolerance = arguments.tolerance
    breaks = []

    # both rows
    rows = {"A": Row(arguments.row_a, arguments.macro, arguments.layer),
            "B": Row(arguments.row_b or arguments.row_a, arguments.macro, arguments.layer)}
    for row in rows.values():
        if row.width is not None:
            row.place(arguments.pad_size, tolerance)
    shift = rows["A"].width if rows["A"].width is not None else math.nan
    bumps = {(name, net): [(x + (shift if name == "B" else 0.0), y, outside)
                           for x, y, outside in row.bumps[net]]
             for name, row in rows.items() for net in NETS}
    for name, row in rows.items():
        size = "no outline" if row.width is None else f"{row.width:.3f} x {row.height:.3f} um"
        at = f", placed at x {shift:.3f} um" if name == "B" and rows["A"].width is not None else ""
        print(f"Row {name}: {row.path}, {size}{at}, "
              f"{len(row.bumps['VDD'])} VDD and {len(row.bumps['VSS'])} VSS bumps")
        for message in row.errors:
            print(f"Row {name} error: {message}")
        if row.errors:
            breaks.append(f"row {name} unread")
        for net in NETS:
            if not row.bumps[net]:
                breaks.append(f"no {net} bump in row {name}")

    # pitch of each net over the joint
    for net in NETS:
        joint = bumps["A", net] + bumps["B", net]
        columns = clusters([x for x, _, _ in joint], tolerance)
        gaps = spacings(columns)
        across = [b - a for a, b in zip(columns, columns[1:]) if a <= shift + tolerance and b >= shift - tolerance]
        if not gaps or not across:
            print(f"{net} pitch x: {len(columns)} columns, no spacing across the joint to measure: FAIL")
            breaks.append(f"{net} pitch x")
        else:
            worst = max(across, key=lambda gap: abs(gap - pitch))
            ok = all(abs(gap - pitch) <= tolerance for gap in gaps)
            print(f"{net} pitch x: {len(columns)} columns {microns(columns[0])} to {microns(columns[-1])} um, "
                  f"spacing {min(gaps):.3f} to {max(gaps):.3f} um, across the joint {worst:.3f} um "
                  f"(pitch {pitch:.3f}): {verdict(ok)}")
            if not ok:
                breaks.append(f"{net} pitch x")

        levels = clusters([y for _, y, _ in joint], tolerance)
        gaps = spacings(levels)
        sides = [clusters([y for _, y, _ in bumps[name, net]], tolerance) for name in rows]
        alike = len(sides[0]) == len(sides[1]) and all(abs(a - b) <= tolerance for a, b in zip(*sides))
        if not gaps:
            print(f"{net} pitch y: {len(levels)} rows, no spacing to measure: FAIL")
            breaks.append(f"{net} pitch y")
        else:
            ok = alike and all(abs(gap - pitch) <= tolerance for gap in gaps)
            print(f"{net} pitch y: {len(levels)} rows {microns(levels[0])} to {microns(levels[-1])} um, "
                  f"spacing {min(gaps):.3f} to {max(gaps):.3f} um, rows of A and B "
                  f"{'alike' if alike else 'differ'} (pitch {pitch:.3f}): {verdict(ok)}")
            if not ok:
                breaks.append(f"{net} pitch y")

    # offset of the VSS grid from the VDD grid on each side
    offsets = {}
    for name, row in rows.items():
        if row.bumps["VDD"] and row.bumps["VSS"]:
            offsets[name] = []
            for axis in (0, 1):
                first = [min(bump[axis] for bump in row.bumps[net]) for net in NETS]
                offset = (first[1] - first[0]) % pitch
                offsets[name].append(0.0 if offset > pitch - tolerance else offset)
    if len(offsets) < 2:
        print("Offset VSS from VDD: a row lacks a net, not measured: FAIL")
        breaks.append("offset")
    else:
        # The chip's VSS grid stands half a pitch off its VDD grid in x and y.
        ok = all(abs(a - pitch / 2) <= tolerance for a in offsets["A"] + offsets["B"])
        print(f"Offset VSS from VDD: row A {offsets['A'][0]:.3f} {offsets['A'][1]:.3f} um, "
              f"row B {offsets['B'][0]:.3f} {offsets['B'][1]:.3f} um (x y), "
              f"half a pitch {pitch / 2:.3f} um: {verdict(ok)}")
        if not ok:
            breaks.append("offset")

    # pads over a row's edge
    outside = [(name, net, bump) for name, row in rows.items() for net in NETS
               for bump in row.bumps[net] if bump[2]]
    listed = ", ".join(f"{name} {net} {point(bump)}" for name, net, bump in outside[:6])
    more = f" and {len(outside) - 6} more" if len(outside) > 6 else ""
    print(f"Pads outside a row: {len(outside)}{' (' + listed + more + ')' if outside else ''}: {verdict(not outside)}")
    if outside:
        breaks.append("pads outside a row")

    # nearest opposite-net bumps
    def nearest(pairs):
        best = None
        for (first, a), (second, b) in pairs:
            distance = math.hypot(a[0] - b[0], a[1] - b[1])
            if best is None or distance < best[0]:
                best = (distance, f"{first} {point(a)} to {second} {point(b)}")
        return best

    def tagged(name, net):
        return [(f"{name} {net}", bump) for bump in bumps[name, net]]

    inside = nearest(itertools.chain(*(itertools.product(tagged(name, "VDD"), tagged(name, "VSS")) for name in rows)))
    across = nearest(itertools.chain(itertools.product(tagged("A", "VDD"), tagged("B", "VSS")),
                                     itertools.product(tagged("A", "VSS"), tagged("B", "VDD"))))
    if inside is None:
        print("Least opposite-net distance inside a row: no pair to measure: FAIL")
    else:
        print(f"Least opposite-net distance inside a row: {inside[0]:.3f} um ({inside[1]})")
    if inside is None or across is None:
        print("Least opposite-net distance across the joint: not measured: FAIL")
        breaks.append("opposite-net distance")
    else:
        ok = across[0] >= inside[0] - tolerance
        print(f"Least opposite-net distance across the joint: {across[0]:.3f} um ({across[1]}), "
              f"against {inside[0]:.3f} um inside: {verdict(ok)}")
        if not ok:
            breaks.append("opposite-net distance across the joint")

    if breaks:
        print("Bump grid: FAIL (" + ", ".join(dict.fromkeys(breaks)) + ")")
        sys.exit(1)
    print("Bump grid: PASS")


if __name__ == "__main__":
    main()
