#!/usr/bin/env python3
# Changed windows of a metal revision against the windows that drc runs checked

import argparse
import glob
import hashlib
import json
import math
import os
import re
import sys

WINDOW_UM = 10.0
# window GDS margins were seen up to 0.617 um
MARGIN_UM = 1.0
NOTE = re.compile(r"ran on (\d+) of the die's (\d+) windows")
ROUTING_KEYWORDS = ("ROUTED", "FIXED", "COVER", "NOSHIELD")
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


class Unreadable(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


# Change report

def changed_nets(path):
    # net: the kinds of record that name it
    nets = {}
    try:
        lines = open(path, errors="replace").read().splitlines()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = [field.strip() for field in line.split("\t")]
        if fields[0] == "net" and len(fields) == 3 and all(fields):
            nets.setdefault(plain(fields[1]), set()).add("net")
        elif fields[0] in ("pin", "unpin") and len(fields) == 5 and all(fields):
            nets.setdefault(plain(fields[4]), set()).add(fields[0])
        else:
            raise Unreadable(f"{path} line {number} is not a pin, unpin or net record: {' '.join(fields)[:60]}")
    if not nets:
        raise Unreadable(f"{path} names no net")
    return nets


# Technology LEF: wire widths and fixed vias, in microns

def read_tech_lef(path):
    try:
        text = open(path, errors="replace").read()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    widths = {}
    for match in re.finditer(r"^LAYER (\S+)\s*\n(.*?)^END \1\s*$", text, re.M | re.S):
        if re.search(r"^\s*TYPE ROUTING", match.group(2), re.M):
            width = re.search(r"^\s*WIDTH ([\d.]+) ;", match.group(2), re.M)
            if width:
                widths[match.group(1)] = float(width.group(1))
    vias = {}
    for match in re.finditer(r"^VIA (\S+).*?\n(.*?)^END \1\s*$", text, re.M | re.S):
        layers = re.findall(r"^\s*LAYER (\S+) ;", match.group(2), re.M)
        rects = [[float(value) for value in rect] for rect in
                 re.findall(r"RECT ([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+) ;", match.group(2))]
        if rects:
            vias[match.group(1)] = (box_of(rects), [layer for layer in layers if layer in widths])
    if not widths or not vias:
        raise Unreadable(f"{path} has no routing layer widths or no vias")
    return widths, vias


def box_of(rects):
    return (min(min(rect[0], rect[2]) for rect in rects), min(min(rect[1], rect[3]) for rect in rects),
            max(max(rect[0], rect[2]) for rect in rects), max(max(rect[1], rect[3]) for rect in rects))


# DEF: die, generated vias, wider rules and the changed nets' wiring

def def_sections(path, wanted):
    found = {section: [] for section in wanted}
    header = {}
    current = None
    statement = ""
    try:
        handle = open(path, errors="replace")
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    with handle:
        for line in handle:
            stripped = line.strip()
            if current is None:
                match = re.match(r"UNITS DISTANCE MICRONS (\d+)", stripped)
                if match:
                    header["units"] = int(match.group(1))
                match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", stripped)
                if match:
                    header["die"] = tuple(int(value) for value in match.groups())
                word = stripped.split(" ", 1)[0]
                if word in wanted and len(stripped.split()) >= 2:
                    current = word
                continue
            if stripped.startswith(f"END {current}"):
                current = None
                continue
            statement += " " + stripped
            if stripped.endswith(";"):
                found[current].append(statement.strip())
                statement = ""
    if "units" not in header or "die" not in header:
        raise Unreadable(f"{path} has no UNITS or rectangular DIEAREA line")
    if not found["NETS"]:
        raise Unreadable(f"{path} has no NETS section")
    return header["units"], header["die"], found


def def_vias(statements, units, widths):
    vias = {}
    for statement in statements:
        name = re.match(r"- (\S+)", statement).group(1)
        rects = [[int(value) / units for value in rect] for rect in
                 re.findall(r"\+ RECT \S+ \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)]
        layers = re.search(r"\+ LAYERS (\S+) \S+ (\S+)", statement)
        if "+ VIARULE" in statement:
            values = {}
            for key, count in (("CUTSIZE", 2), ("CUTSPACING", 2), ("ENCLOSURE", 4), ("ROWCOL", 2)):
                match = re.search(rf"\+ {key}((?: -?\d+){{{count}}})", statement)
                if not match:
                    raise Unreadable(f"via {name} has no {key}")
                values[key] = [int(value) for value in match.group(1).split()]
            rows, columns = values["ROWCOL"]
            across = columns * values["CUTSIZE"][0] + (columns - 1) * values["CUTSPACING"][0]
            up = rows * values["CUTSIZE"][1] + (rows - 1) * values["CUTSPACING"][1]
            enclosure = values["ENCLOSURE"]
            half_x = (across / 2 + max(enclosure[0], enclosure[2])) / units
            half_y = (up / 2 + max(enclosure[1], enclosure[3])) / units
            # origin and offsets only move the shapes, so grow the box by them
            shift = sum(abs(int(value)) for match in re.finditer(r"\+ (?:ORIGIN|OFFSET)((?: -?\d+)+)", statement)
                        for value in match.group(1).split()) / units
            rects.append([-half_x - shift, -half_y - shift, half_x + shift, half_y + shift])
        if not rects:
            raise Unreadable(f"via {name} has neither rectangles nor a via rule")
        vias[name] = (box_of(rects), [layer for layer in (layers.groups() if layers else ()) if layer in widths])
    return vias


def rule_widths(statements, units):
    widest = {}
    for statement in statements:
        for layer, width in re.findall(r"\+ LAYER (\S+) WIDTH (\d+)", statement):
            widest[layer] = max(widest.get(layer, 0.0), int(width) / units)
    return widest


def wiring_boxes(statement, units, widths, vias):
    """Boxes in microns of every wire and via of one net statement."""
    tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
    boxes = []
    routing = False
    layer = None
    point = None
    index = 0

    def half(name):
        if name not in widths:
            raise Unreadable(f"layer {name} has no width")
        return widths[name] / 2

    while index < len(tokens):
        token = tokens[index]
        if token == "+":
            routing = index + 1 < len(tokens) and tokens[index + 1] in ROUTING_KEYWORDS
            if routing:
                index += 2
                layer, point = tokens[index], None
            index += 1
            continue
        if not routing or token == ";":
            index += 1
            continue
        if token == "NEW":
            layer, point = tokens[index + 1], None
            index += 2
        elif token == "TAPER":
            index += 1
        elif token in ("TAPERRULE", "STYLE", "MASK"):
            index += 2
        elif token == "(":
            end = tokens.index(")", index)
            values = tokens[index + 1:end]
            if len(values) not in (2, 3):
                raise Unreadable(f"unparsed point {' '.join(values)} in net {statement.split()[1]}")
            x = point[0] if values[0] == "*" and point else int(values[0]) / units
            y = point[1] if values[1] == "*" and point else int(values[1]) / units
            extension = int(values[2]) / units if len(values) == 3 and values[2] != "*" else half(layer)
            if point is not None:
                width = half(layer)
                x_ext = extension if y == point[1] else width
                y_ext = extension if x == point[0] else width
                boxes.append((min(x, point[0]) - x_ext, min(y, point[1]) - y_ext,
                              max(x, point[0]) + x_ext, max(y, point[1]) + y_ext))
            point = (x, y)
            index = end + 1
        elif point is None and token in ("RECT", "VIRTUAL"):
            raise Unreadable(f"{token} before any point in net {statement.split()[1]}")
        elif token == "RECT":
            values = tokens[index + 2:index + 6]
            dx1, dy1, dx2, dy2 = (int(value) / units for value in values)
            boxes.append((point[0] + min(dx1, dx2), point[1] + min(dy1, dy2),
                          point[0] + max(dx1, dx2), point[1] + max(dy1, dy2)))
            index += 7
        elif token == "VIRTUAL":
            end = tokens.index(")", index)
            values = tokens[index + 2:end]
            point = (point[0] if values[0] == "*" else int(values[0]) / units,
                     point[1] if values[1] == "*" else int(values[1]) / units)
            index = end + 1
        elif token in ORIENTATIONS:
            index += 1
        else:
            if token not in vias:
                raise Unreadable(f"via {token} in net {statement.split()[1]} is defined neither in the DEF "
                                 "nor in the technology LEF")
            if point is None:
                raise Unreadable(f"via {token} before any point in net {statement.split()[1]}")
            box, layers = vias[token]
            # a rotated via keeps within its larger half-extent
            reach = max(abs(value) for value in box) if index + 1 < len(tokens) \
                and tokens[index + 1] in ORIENTATIONS - {"N"} else None
            if reach is None:
                boxes.append((point[0] + box[0], point[1] + box[1], point[0] + box[2], point[1] + box[3]))
            else:
                boxes.append((point[0] - reach, point[1] - reach, point[0] + reach, point[1] + reach))
            others = [name for name in layers if name != layer]
            if others:
                layer = others[-1]
            index += 1
    return boxes


class Grid:
    def __init__(self, die_um):
        self.x0, self.y0, self.x1, self.y1 = die_um
        self.columns = math.ceil((self.x1 - self.x0) / WINDOW_UM - 1e-9)
        self.rows = math.ceil((self.y1 - self.y0) / WINDOW_UM - 1e-9)
        self.step_x = (self.x1 - self.x0) / self.columns
        self.step_y = (self.y1 - self.y0) / self.rows

    def count(self):
        return self.columns * self.rows

    def touched(self, box):
        # a shape on a window's edge counts for both windows
        low_x = max(0, math.floor((box[0] - self.x0) / self.step_x))
        high_x = min(self.columns - 1, math.floor((box[2] - self.x0) / self.step_x))
        low_y = max(0, math.floor((box[1] - self.y0) / self.step_y))
        high_y = min(self.rows - 1, math.floor((box[3] - self.y0) / self.step_y))
        return {(column, row) for column in range(low_x, high_x + 1) for row in range(low_y, high_y + 1)}

    def box(self, window):
        column, row = window
        return (self.x0 + column * self.step_x, self.y0 + row * self.step_y,
                self.x0 + (column + 1) * self.step_x, self.y0 + (row + 1) * self.step_y)

    def name(self, window):
        box = self.box(window)
        return f"c{window[0]}r{window[1]} ({box[0]:.3f} {box[1]:.3f} {box[2]:.3f} {box[3]:.3f})"


def by_name(statements):
    return {plain(statement.split()[1]): statement for statement in statements if statement.startswith("- ")}


def unreported_changes(sections, base_path, nets):
    # Every net whose pins or wiring differ from the base layout must be named,
    # or its windows would be missed; cells and supply wiring must not change.
    _, _, base = def_sections(base_path, ("COMPONENTS", "SPECIALNETS", "NETS"))
    problems = []
    notes = []
    for section in ("COMPONENTS", "SPECIALNETS"):
        before, after = by_name(base[section]), by_name(sections[section])
        differ = sorted(name for name in set(before) | set(after) if before.get(name) != after.get(name))
        if differ:
            problems.append(f"{len(differ)} {section} entries differ from {base_path}, first {differ[0]}")
    before, after = by_name(base["NETS"]), by_name(sections["NETS"])
    differ = sorted(name for name in set(before) | set(after) if before.get(name) != after.get(name))
    for name in differ:
        if name in nets:
            continue
        if name not in after:
            notes.append(f"net {name} of {base_path} is gone and the change report does not name it")
        else:
            problems.append(f"net {name} differs from {base_path} and the change report does not name it")
    return problems, notes, len(differ)


def changed_windows(def_path, lef_path, nets, base_path=None):
    units, die, sections = def_sections(def_path, ("VIAS", "NONDEFAULTRULES", "COMPONENTS", "SPECIALNETS", "NETS"))
    grid = Grid([value / units for value in die])
    widths, vias = read_tech_lef(lef_path)
    for layer, width in rule_widths(sections["NONDEFAULTRULES"], units).items():
        widths[layer] = max(widths.get(layer, 0.0), width)
    vias.update(def_vias(sections["VIAS"], units, widths))
    windows = {}
    wired = set()
    present = {}
    for statement in sections["NETS"]:
        name = plain(statement.split()[1])
        if name not in nets:
            continue
        present[name] = len(re.findall(r"\( \S+ \S+ \)", statement.split(" + ")[0]))
        boxes = wiring_boxes(statement, units, widths, vias)
        if boxes:
            wired.add(name)
        for box in boxes:
            for window in grid.touched(box):
                windows.setdefault(window, set()).add(name)
    problems = []
    notes = []
    for name, kinds in sorted(nets.items()):
        if name not in present and kinds == {"unpin"}:
            notes.append(f"net {name} (an unpin record's old net) is no longer in the layout")
        elif name not in present:
            problems.append(f"net {name} is not in {def_path}")
        elif name not in wired and present[name] < 2:
            notes.append(f"net {name} has {present[name]} pin and no wire")
        elif name not in wired:
            problems.append(f"net {name} has no wire or via in {def_path}")
    if base_path:
        more_problems, more_notes, differ = unreported_changes(sections, base_path, nets)
        problems += more_problems
        notes += more_notes
        notes.append(f"{differ} nets differ from {base_path}")
    return grid, windows, problems, notes


# Runs

def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def routing_layers(lyt_path, lef_path):
    """GDS layer and datatype of the router's metals and vias above M1 and V0."""
    try:
        text = open(lyt_path, errors="replace").read()
    except OSError as error:
        raise Unreadable(f"{lyt_path}: {error.strerror}")
    numbers = {}
    for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", text):
        numbers.setdefault(name, (int(layer), int(datatype)))
    lef = open(lef_path, errors="replace").read()
    metals = re.findall(r"^LAYER (\S+)\s*\n\s*TYPE ROUTING", lef, re.M)
    cuts = re.findall(r"^LAYER (\S+)\s*\n\s*TYPE CUT", lef, re.M)
    # cells draw M1 and V0 themselves, so those shapes come with whole cells
    wanted = metals[1:] + cuts[1:]
    missing = [name for name in wanted if name not in numbers]
    if not wanted or len(missing) == len(wanted):
        raise Unreadable(f"{lyt_path} maps none of the routing layers {' '.join(wanted)}")
    return {numbers[name] for name in wanted if name in numbers}


def locate_window(path, grid, layers):
    # Window GDS files hold every router shape that touches the window grown by
    # about 0.6 um, and whole cells that may reach farther, so we place a window
    # by the router's own layers only.
    import klayout.db as db
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise Unreadable(f"{path} has {len(tops)} top cells")
    top = tops[0]
    right = top_edge = float("inf")
    left = bottom = float("-inf")
    count = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if (info.layer, info.datatype) not in layers:
            continue
        shapes = db.RecursiveShapeIterator(layout, top, index)
        while not shapes.at_end():
            box = shapes.shape().bbox().transformed(shapes.trans())
            right = min(right, box.right * layout.dbu)
            left = max(left, box.left * layout.dbu)
            top_edge = min(top_edge, box.top * layout.dbu)
            bottom = max(bottom, box.bottom * layout.dbu)
            count += 1
            shapes.next()
    if not count:
        raise Unreadable(f"{path} holds no shape on the routing layers")
    fits = [(column, row) for column in range(grid.columns) for row in range(grid.rows)
            if grid.box((column, row))[0] - MARGIN_UM <= right and left <= grid.box((column, row))[2] + MARGIN_UM
            and grid.box((column, row))[1] - MARGIN_UM <= top_edge
            and bottom <= grid.box((column, row))[3] + MARGIN_UM]
    if len(fits) != 1:
        raise Unreadable(f"{path} fits {len(fits)} windows: of its routing shapes, the lowest right edge is at "
                         f"x {right:.3f}, the highest left edge at x {left:.3f}, the lowest top edge at "
                         f"y {top_edge:.3f} and the highest bottom edge at y {bottom:.3f} um")
    return fits[0]


def run_windows(folder, grid, digests, cache, layers):
    """The windows that one passing drc run checked, and its drc time."""
    try:
        report = json.load(open(os.path.join(folder, "report.json")))
    except (OSError, ValueError) as error:
        raise Unreadable(f"{folder}/report.json can't be read ({error})")
    drc = report.get("checks", {}).get("drc")
    if not isinstance(drc, dict):
        raise Unreadable(f"{folder} has no drc check")
    for path, digest in digests.items():
        if report.get("inputs", {}).get(path) != digest:
            raise Unreadable(f"{folder} did not check this {path} (digest "
                             f"{str(report.get('inputs', {}).get(path))[:12]}, the file's {digest[:12]})")
    if drc.get("status") != "pass":
        failed = [item.get("name") for item in drc.get("items", []) if item.get("status") != "pass"]
        raise Unreadable(f"{folder}: drc is {drc.get('status')} ({', '.join(map(str, failed)) or 'no item'})")
    notes = [NOTE.search(note) for note in drc.get("notes", [])]
    notes = [note for note in notes if note]
    if len(notes) != 1:
        raise Unreadable(f"{folder}: the drc check has no note of how many windows it ran on")
    ran, total = int(notes[0].group(1)), int(notes[0].group(2))
    if total != grid.count():
        raise Unreadable(f"{folder}: the run counts {total} windows, the grid {grid.count()} "
                         f"({grid.columns} x {grid.rows})")
    paths = glob.glob(os.path.join(folder, "drc", "window*.gds"))
    if len(paths) != ran:
        raise Unreadable(f"{folder}: {len(paths)} window GDS files, the run says it ran on {ran}")
    windows = {}
    for path in sorted(paths):
        stem = path[:-len(".gds")]
        try:
            finished = "DECK FINISHED" in open(stem + ".log", errors="replace").read()
        except OSError:
            finished = False
        if not finished or not os.path.isfile(stem + ".lyrdb"):
            raise Unreadable(f"{stem} has no finished log or no marker database")
        status = os.stat(path)
        key = f"{os.path.abspath(path)} {status.st_size} {status.st_mtime_ns}"
        if key not in cache:
            cache[key] = list(locate_window(path, grid, layers))
        window = tuple(cache[key])
        if window in windows:
            raise Unreadable(f"{path} and {windows[window]} are both {grid.name(window)}")
        windows[window] = path
    return set(windows), drc.get("seconds")


# Exit status: 0 when every changed window was checked by a passing run, 1
# while some are unchecked (another draw may help), 2 when an input can't be
# read or a run failed (another draw can't help).
def main():
    parser = argparse.ArgumentParser(description="Lists the changed windows of a layout and the drc runs that "
                                                 "checked them.")
    parser.add_argument("runs", nargs="*", help="sign-off output folders with a drc check")
    parser.add_argument("--def", dest="def_path", required=True, help="the changed layout (DEF)")
    parser.add_argument("--changes", required=True, help="the change report (change.tsv)")
    parser.add_argument("--gds", help="the GDS that every run must have checked (by its digest)")
    parser.add_argument("--base", help="the layout before the change (DEF): every net that differs must be named")
    parser.add_argument("--tech-lef", default=os.environ.get("TECH_LEF"), help="default: $TECH_LEF")
    parser.add_argument("--layer-map", default=os.path.join(os.environ.get("PLATFORM_DIR", ""), "KLayout", "asap7.lyt"),
                        help="KLayout technology with the GDS layer map; default: $PLATFORM_DIR/KLayout/asap7.lyt")
    parser.add_argument("--cache", help="file that keeps each window GDS's window between calls")
    parser.add_argument("--report", help="also write the summary here")
    parser.add_argument("--usable", action="store_true",
                        help="only say (exit 0 or 1) whether every run given is complete, passing and current")
    arguments = parser.parse_args()

    lines = []

    def say(text):
        lines.append(text)
        print(text)

    def finish(status):
        if arguments.report:
            with open(arguments.report, "w") as handle:
                handle.write("\n".join(lines) + "\n")
        return status

    if not arguments.tech_lef:
        say("FAIL no technology LEF (--tech-lef or $TECH_LEF)")
        return finish(2)
    try:
        nets = changed_nets(arguments.changes)
        grid, windows, problems, notes = changed_windows(arguments.def_path, arguments.tech_lef, nets,
                                                         arguments.base)
        layers = routing_layers(arguments.layer_map, arguments.tech_lef) if arguments.runs else set()
    except Unreadable as error:
        say(f"FAIL {error}")
        return finish(2)
    digests = {arguments.def_path: sha256(arguments.def_path)}
    if arguments.gds:
        digests[arguments.gds] = sha256(arguments.gds)

    cache = {}
    if arguments.cache and os.path.isfile(arguments.cache):
        try:
            cache = json.load(open(arguments.cache))
        except ValueError:
            cache = {}
    checked = {}
    failures = []
    for folder in arguments.runs:
        try:
            seen, seconds = run_windows(folder, grid, digests, cache, layers)
            checked[folder] = (seen, seconds)
        except Unreadable as error:
            failures.append(str(error))
        except ImportError as error:
            failures.append(f"klayout.db is not importable ({error}); run with $PYTHON_EXE")
            break
    if arguments.cache:
        with open(arguments.cache, "w") as handle:
            json.dump(cache, handle)
    if arguments.usable:
        for failure in failures:
            print(f"not usable: {failure}")
        return 0 if not failures and arguments.runs else 1

    say(f"grid: {grid.columns} x {grid.rows} windows of {grid.step_x:.3f} x {grid.step_y:.3f} um")
    say(f"changed nets: {len(nets)} in {arguments.changes}; windows holding their wires and vias: {len(windows)}")
    for note in notes:
        say(f"note: {note}")
    for problem in problems:
        say(f"FAIL {problem}")
    for folder, (seen, seconds) in checked.items():
        hits = sorted(seen & set(windows))
        timing = f", drc {seconds:.0f} s" if isinstance(seconds, (int, float)) else ""
        say(f"run {folder}: {len(seen)} windows{timing}; changed windows checked: {len(hits)}"
            + (" (" + " ".join(f"c{column}r{row}" for column, row in hits) + ")" if hits else ""))
        say(f"  checked: {' '.join(f'c{column}r{row}' for column, row in sorted(seen))}")
    for failure in failures:
        say(f"FAIL {failure}")
    unchecked = []
    for window in sorted(windows):
        by = [folder for folder, (seen, _) in checked.items() if window in seen]
        if not by:
            unchecked.append(window)
        say(f"window {grid.name(window)}: nets {', '.join(sorted(windows[window]))}; "
            + (f"checked by {', '.join(by)}" if by else "unchecked"))
    if problems or failures:
        say(f"DRC WINDOWS FAIL: {len(problems) + len(failures)} inputs could not be judged, "
            f"{len(unchecked)} of {len(windows)} changed windows unchecked")
        return finish(2)
    if not windows:
        say("DRC WINDOWS FAIL: the changed nets hold no wire or via")
        return finish(2)
    if unchecked:
        say(f"DRC WINDOWS FAIL: {len(unchecked)} of {len(windows)} changed windows unchecked: "
            + " ".join(f"c{column}r{row}" for column, row in unchecked))
        return finish(1)
    say(f"DRC WINDOWS PASS: all {len(windows)} changed windows checked by {len(checked)} runs")
    return finish(0)


if __name__ == "__main__":
    sys.exit(main())
