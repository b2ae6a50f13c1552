#!/usr/bin/env python3
# Targets of the row that sign-off does not judge, from the flow's and sign-off's outputs

import argparse
import json
import os
import re
import sys

# Inputs
INPUTS = {
    "pending": "tb/pending",
    "stop_def": "build/stop/eco.def",
    "stop_lef": "build/stop/views/ring_stop.lef",
    "stop_netlist": "build/stop/eco.v",
    "stop_synth": "build/stop/synth.v",
    "stop_floorplan": "build/stop/reports/check_floorplan.rpt",
    "stop_clock": "build/stop/reports/modes_final_func.rpt",
    "stop_chains": "signoff/stop.scan_chains.txt",
    "stop_signoff": "build/signoff/stop-full/report.json",
    "stop_spares": "build/stop/spares.txt",
    "stop_power_traffic": "build/signoff/stop-traffic/report.json",
    "stop_1200_signoff": "build/signoff/stop_1200-full/report.json",
    "stop_1200_power_traffic": "build/signoff/stop_1200-traffic/report.json",
    "row_def": "build/row/eco.def",
    "row_netlist": "build/row/eco.v",
    "row_synth": "build/row/synth/ring_row.v",
    "row_clock": "build/row/reports/clock_final.txt",
    "row_chains": "signoff/row.scan_chains.txt",
    "row_signoff": "build/signoff/row-full/report.json",
    "row_spares": "build/row/spares.txt",
    "row_power_traffic": "build/signoff/row-traffic/report.json",
    "row_1200_signoff": "build/signoff/row_1200-full/report.json",
    "row_1200_power_traffic": "build/signoff/row_1200-traffic/report.json",
    "row_flat": "build/row/flat",
    "row_flat_1200": "build/row/flat_1200",
    "stop_changes": "",
    "stop_base_def": "build/stop/eco.def",
    "row_changes": "",
    "row_base_def": "build/row/eco.def",
    "power_baseline": "runs/power-baseline.tsv",
}

# Limits
SLVT_SHARE_PCT = 35.0
# The specification holds the routed stop at 46%, within half a point either way.
UTILISATION_PCT = 46.0
UTILISATION_TOLERANCE_PCT = 0.5
CHANNEL_MAX_UM = 10.0
# End columns hold the retiming registers: at least 12 um each, with the
# stops centred on the row to within one step of the stops' grid (0.432 um).
END_COLUMN_MIN_UM = 12.0
STOP_GRID_STEP_UM = 0.432
# The row is a whole number of bump pitches wide, so abutted rows share one grid.
BUMP_PITCH_UM = 50.0
STRIP_MIN_UM = 16.0
STRIP_MAX_UM = 17.3
PLACEMENT_GRID_UM = 0.1
CHAINS = 16
CHAIN_SPREAD_PCT = 1.0

# Sign-off gives one drop for each run, that of its worst rail, so the sum of
# both levels bounds each rail.
IR_LIMIT_PCT = 3.0
IR_MARGIN = 1.25
IR_STOP_SHARE_PCT = 0.4
IR_ROW_SHARE_PCT = 2.0
WINDOW_TOLERANCE = 0.02
# Release 1.4 must draw less than release 1.2, the power baseline: own
# cells at least 10% less in the uniform-traffic window, and less in total in
# both windows, at each level.
OWN_CELL_CUT_PCT = 10.0
BASELINE_WINDOWS = ("mbist", "uniform_traffic")
BASELINE_GROUPS = ("figure", "unit", "part")
STOP_CELLS_ESTIMATE = 22000
STOP_CELLS_CEILING = 44000
TOP_CELLS_ESTIMATE = 12000
TOP_CELLS_CEILING = 24000

# At 1.2 GHz own cells in the uniform-traffic window may take 10% more energy
# per cycle than release 1.4's at 1.06 GHz.
GRADE_OWN_CELL_MW = {"stop": 9.34, "row": 8.89}

# Flat timing, worst over every mode at both corners
FLAT_MODES = ("func", "mbist", "shift", "capture")
FLAT_CORNERS = ("slow", "fast")
FLAT_GRADES = (("1.06 GHz", "row_flat", 0.0), ("1.2 GHz", "row_flat_1200", 10.0))
FLAT_HOLD_PS = 2.0

# Die area below release 1.2's at each level
DIE_AREA_UM2 = {"stop": 9871.4, "row": 100440.0}
# The bump grid (50 um pitch, 16 um pads, VDD and VSS alternating every 25 um)
# holds seven pad rows only from a row height of 166.0 um up and six only at
# 159.0 um or less, so the heights between fit neither.
ROW_HEIGHT_SEVEN_PAD_ROWS_UM = 166.0
ROW_HEIGHT_SIX_PAD_ROWS_UM = 159.0
ROW_WIDTH_UM = 600.0

# The insertion target is "about 150 ps", read here as within 10%.
STOP_INSERTION_PS = 150.0
STOP_INSERTION_TOLERANCE_PS = 15.0
STOP_SKEW_PS = 30.0
PORT_SKEW_PS = 20.0

# Spares: every standard cell lies within this distance of a spare of each kind,
# measured between placement origins.
SPARE_PREFIX = "spare_"
SPARE_DISTANCE_UM = {"stop": 30.0, "row": 40.0}
TIE_CELL = re.compile(r"^TIE")

STOPS = [f"u_stop_{index}" for index in range(8)]
CLOCK_PORTS = ("clk", "pclk", "tck")
MACROS = ("ring_stop", "fakeregfile_64x64")
PHYSICAL_ONLY = re.compile(r"^(FILLER|DECAP|TAPCELL)")
RING_PORT = re.compile(r"^ring_(west|east)_")
TILE_PORT = re.compile(r"^tile_")
SOUTH_PORT = re.compile(r"^(apb_|tap_|scan_|clk$|pclk$|tck$|rst_n$)")
STOP_LANE_PIN = re.compile(r"^(west|east)_(local|express)_")


class Missing(Exception):
    pass


rows = []


def record(target, limit, measured, source, passed):
    status = {True: "PASS", False: "FAIL", None: "INFO"}[passed]
    rows.append((target, limit, measured, source, status))


def fail(target, limit, reason, source):
    record(target, limit, reason, source, False)


def path_of(name):
    path = INPUTS[name]
    if not path:
        raise Missing(f"no file is given for {name}")
    if not os.path.isfile(path):
        raise Missing(f"{path} is missing")
    return path


def folder_of(name):
    path = INPUTS[name]
    if not path:
        raise Missing(f"no folder is given for {name}")
    if not os.path.isdir(path):
        raise Missing(f"{path} is missing")
    return path


def read_text(name):
    with open(path_of(name), errors="replace") as handle:
        return handle.read()


def read_report(name):
    try:
        return json.loads(read_text(name))
    except json.JSONDecodeError as error:
        raise Missing(f"{INPUTS[name]} is not JSON ({error})")


FIGURE_CHECKS = {"power_mw": "power", "macro_power_mw": "power", "workload_ns": "power", "ir_drop_pct": "ir",
                 "utilisation_pct": "placement", "clock_latency_ns": "clocks", "clock_skew_ns": "clocks",
                 "port_skew_ns": "clocks"}


def figure(report, name, key):
    value = report.get("figures", {}).get(key)
    if not isinstance(value, (int, float)):
        check = "bench" if key.startswith("bench_") else FIGURE_CHECKS.get(key)
        status = report.get("checks", {}).get(check, {}).get("status", "not run")
        raise Missing(f"{INPUTS[name]} has no figure {key} (its {check} check: {status})")
    return float(value)


# DEF reading

def def_sections(name, wanted):
    sections = {section: [] for section in wanted}
    units = None
    die = None
    current = None
    statement = ""
    with open(path_of(name), errors="replace") as handle:
        for line in handle:
            stripped = line.strip()
            if current is None:
                match = re.match(r"UNITS DISTANCE MICRONS (\d+)", stripped)
                if match:
                    units = int(match.group(1))
                match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", stripped)
                if match:
                    die = tuple(int(value) for value in match.groups())
                word = stripped.split(" ", 1)[0]
                if word in wanted and len(stripped.split()) >= 2:
                    current = word
                continue
            if stripped.startswith(f"END {current}"):
                current = None
                continue
            statement += " " + stripped
            if stripped.endswith(";"):
                sections[current].append(statement.strip())
                statement = ""
    if units is None or die is None:
        raise Missing(f"{INPUTS[name]} has no UNITS or DIEAREA line")
    for section in wanted:
        if not sections[section]:
            raise Missing(f"{INPUTS[name]} has no {section} section")
    return units, die, sections


def def_components(statements, source):
    components = {}
    for statement in statements:
        match = re.match(r"- (\S+) (\S+)(.*);$", statement)
        if not match:
            raise Missing(f"{source}: unparsed component: {statement[:80]}")
        instance, master, rest = match.groups()
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", rest)
        components[instance] = (master, place.groups() if place else None)
    return components


def def_pins(statements, source):
    pins = {}
    for statement in statements:
        match = re.match(r"- (\S+) ", statement)
        if not match:
            raise Missing(f"{source}: unparsed pin: {statement[:80]}")
        if "+ SPECIAL" in statement or "USE POWER" in statement or "USE GROUND" in statement:
            continue
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
        if not place:
            raise Missing(f"{source}: pin {match.group(1)} has no placement")
        pins[match.group(1)] = (int(place.group(1)), int(place.group(2)))
    return pins


# LEF reading

def stop_lef():
    text = read_text("stop_lef")
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", text, re.M)
    if not size:
        raise Missing(f"{INPUTS['stop_lef']} has no SIZE line")
    heights = {}
    for match in re.finditer(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", text, re.M | re.S):
        rect = re.search(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", match.group(2))
        if rect:
            heights[match.group(1)] = (float(rect.group(2)) + float(rect.group(4))) / 2
    return float(size.group(1)), float(size.group(2)), heights


# Netlist reading

def netlist_instances(name):
    text = read_text(name)
    instances = {}
    for statement in text.split(";"):
        statement = statement.strip()
        match = re.match(r"(\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", statement, re.S)
        if not match or match.group(1) in ("module", "input", "output", "inout", "wire", "assign", "reg"):
            continue
        master, instance, body = match.groups()
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(([^()]*)\)", body):
            pins[pin.group(1)] = pin.group(2).strip().lstrip("\\").strip()
        instances[instance.lstrip("\\")] = (master, pins)
    if not instances:
        raise Missing(f"{INPUTS[name]} holds no cell instances")
    return instances


def cell_count(name, top):
    text = read_text(name)
    body = re.search(rf"^module {top}\b.*?^endmodule", text, re.M | re.S)
    if not body:
        raise Missing(f"{INPUTS[name]} has no module {top}")
    count = 0
    for statement in body.group(0).split(";"):
        match = re.match(r"\s*(\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", statement)
        if match and match.group(1) not in ("module", "input", "output", "inout", "wire", "assign", "reg") \
                and match.group(1) not in MACROS:
            count += 1
    return count


OUTPUT_PINS = ("Y", "Q", "QN", "GCLK", "CON", "SN")


def clock_tracer(instances):
    drivers = {}
    for instance, (master, pins) in instances.items():
        for pin in OUTPUT_PINS:
            if pin in pins:
                drivers[pins[pin]] = (master, pins)

    def trace(instance):
        master, pins = instances[instance]
        net = pins.get("CLK")
        for _ in range(200):
            if net is None:
                return None
            if net in CLOCK_PORTS:
                return net
            if net not in drivers:
                return None
            master, pins = drivers[net]
            if master.startswith("ICG"):
                net = pins.get("CLK")
            elif re.match(r"(BUF|INV|HB|CKINV)", master):
                net = pins.get("A")
            else:
                return None
        return None

    return trace


# Scan chain files

def read_chains(name):
    chains = {}
    for number, line in enumerate(read_text(name).splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) not in (3, 4) or not fields[0].isdigit() or not fields[1].isdigit():
            raise Missing(f"{INPUTS[name]} line {number} is not 'chain position instance [flops]': {line[:60]}")
        flops = int(fields[3]) if len(fields) == 4 else None
        chains.setdefault(int(fields[0]), []).append((int(fields[1]), fields[2].replace("\\", ""), flops))
    if not chains:
        raise Missing(f"{INPUTS[name]} lists no chains")
    for chain in chains.values():
        chain.sort()
        if [position for position, _, _ in chain] != list(range(len(chain))):
            raise Missing(f"{INPUTS[name]} has a gap in the positions of a chain")
    return {chain: [(element, flops) for _, element, flops in entries] for chain, entries in chains.items()}


def is_latch(master):
    return master.startswith(("DLL", "DHL"))


# Targets

def check_slvt():
    target = "SLVT share of the row's cells"
    limit = f"<= {SLVT_SHARE_PCT:.0f}%"
    source = f"{INPUTS['stop_def']}, {INPUTS['row_def']}"
    counts = {}
    for level, name in (("stop", "stop_def"), ("top", "row_def")):
        counts[level] = None
        try:
            _, _, sections = def_sections(name, ("COMPONENTS",))
            components = def_components(sections["COMPONENTS"], INPUTS[name])
            total = slvt = 0
            for master, _ in components.values():
                if master in MACROS or PHYSICAL_ONLY.match(master):
                    continue
                if "_ASAP7_75t_" not in master:
                    raise Missing(f"cell {master} is not an ASAP7 standard cell")
                total += 1
                slvt += master.endswith("_ASAP7_75t_SL")
            if not total:
                raise Missing(f"{INPUTS[name]} places no logic cells")
        except Missing as error:
            fail(f"SLVT share, {level}", limit, str(error), INPUTS[name])
            continue
        counts[level] = (slvt, total)
        share = 100 * slvt / total
        record(f"SLVT share, {level}", limit, f"{slvt} of {total} cells, {share:.1f}%", INPUTS[name],
               share <= SLVT_SHARE_PCT)
    if None in counts.values():
        fail(target, limit, "a level could not be counted", source)
        return
    slvt = 8 * counts["stop"][0] + counts["top"][0]
    total = 8 * counts["stop"][1] + counts["top"][1]
    share = 100 * slvt / total
    record(target, limit, f"{slvt} of {total} cells (8 stops and top), {share:.1f}%", source,
           share <= SLVT_SHARE_PCT)


def check_utilisation():
    target = "utilization of the routed stop"
    limit = f"{UTILISATION_PCT:.0f}% +- {UTILISATION_TOLERANCE_PCT:.1f}"
    try:
        value = figure(read_report("stop_signoff"), "stop_signoff", "utilisation_pct")
    except Missing as error:
        fail(target, limit, str(error), INPUTS["stop_signoff"])
        return
    record(target, limit, f"{value:.1f}%", INPUTS["stop_signoff"],
           abs(value - UTILISATION_PCT) <= UTILISATION_TOLERANCE_PCT)


def row_floorplan():
    units, die, sections = def_sections("row_def", ("COMPONENTS", "PINS"))
    components = def_components(sections["COMPONENTS"], INPUTS["row_def"])
    pins = def_pins(sections["PINS"], INPUTS["row_def"])
    return units, die, components, pins


def stop_boxes(units, components, width, height):
    boxes = {}
    for stop in STOPS:
        if stop not in components or components[stop][1] is None:
            raise Missing(f"{INPUTS['row_def']} does not place {stop}")
        master, (x, y, orient) = components[stop]
        if master != "ring_stop":
            raise Missing(f"{stop} in {INPUTS['row_def']} is a {master}")
        across, up = (height, width) if orient in ("E", "W", "FE", "FW") else (width, height)
        boxes[stop] = (int(x) / units, int(y) / units, int(x) / units + across, int(y) / units + up)
    return boxes


def check_area(floorplan):
    for level in ("stop", "row"):
        name = f"{level}_signoff"
        limit = f"< {DIE_AREA_UM2[level]:,} um2 (release 1.2)"
        try:
            area = figure(read_report(name), name, "die_area_um2")
        except Missing as error:
            fail(f"die area, {level}", limit, str(error), INPUTS[name])
            continue
        record(f"die area, {level}", limit, f"{area:,.3f} um2, {area - DIE_AREA_UM2[level]:+,.3f} um2", INPUTS[name],
               area < DIE_AREA_UM2[level])

    height_limit = (f">= {ROW_HEIGHT_SEVEN_PAD_ROWS_UM:.1f} um (seven pad rows) "
                    f"or <= {ROW_HEIGHT_SIX_PAD_ROWS_UM:.1f} um (six)")
    width_limit = f"{ROW_WIDTH_UM:.3f} um"
    source = INPUTS["row_def"]
    try:
        units, die, _, _ = floorplan()
    except Missing as error:
        fail("row height for the bump grid", height_limit, str(error), source)
        fail("row width", width_limit, str(error), source)
        return
    height = die[3] - die[1]
    width = die[2] - die[0]
    seven = height >= round(ROW_HEIGHT_SEVEN_PAD_ROWS_UM * units)
    six = 0 < height <= round(ROW_HEIGHT_SIX_PAD_ROWS_UM * units)
    rows_of_pads = "seven pad rows" if seven else "six pad rows" if six else "neither six nor seven pad rows"
    record("row height for the bump grid", height_limit, f"{height / units:.3f} um, {rows_of_pads}", source,
           seven or six)
    record("row width", width_limit, f"{width / units:.3f} um", source, width == round(ROW_WIDTH_UM * units))


def check_channels(floorplan, lef):
    source = f"{INPUTS['row_def']}, {INPUTS['stop_lef']}"
    try:
        units, die, components, _ = floorplan()
        width, height, _ = lef()
        boxes = stop_boxes(units, components, width, height)
    except Missing as error:
        for target in ("channels between stops", "end columns", "row width on the bump pitch", "south strip"):
            fail(target, "", str(error), source)
        return
    die_um = [value / units for value in die]
    ordered = sorted(boxes.items(), key=lambda item: item[1][0])
    if [stop for stop, _ in ordered] != STOPS:
        fail("channels between stops", f"<= {CHANNEL_MAX_UM:.0f} um",
             "stops are not in order west to east: " + " ".join(stop for stop, _ in ordered), source)
    else:
        widths = []
        worst = None
        for (west, west_box), (east, east_box) in zip(ordered, ordered[1:]):
            channel = east_box[0] - west_box[2]
            widths.append(channel)
            if channel < 0 or channel > CHANNEL_MAX_UM:
                worst = worst or f"{west} to {east} is {channel:.3f} um"
        measured = "seven channels " + " ".join(f"{channel:.3f}" for channel in widths) + " um"
        if worst:
            measured += f"; {worst}"
        record("channels between stops", f"<= {CHANNEL_MAX_UM:.0f} um", measured, source, worst is None)
    west = boxes[STOPS[0]][0] - die_um[0]
    east = die_um[2] - boxes[STOPS[-1]][2]
    columns_ok = min(west, east) >= END_COLUMN_MIN_UM and abs(west - east) <= STOP_GRID_STEP_UM
    record("end columns", f">= {END_COLUMN_MIN_UM:.0f} um each, within {STOP_GRID_STEP_UM} um of each other",
           f"west {west:.3f} um, east {east:.3f} um", source, columns_ok)
    row_width = die[2] - die[0]
    pitch_units = round(BUMP_PITCH_UM * units)
    record("row width on the bump pitch", f"a multiple of {BUMP_PITCH_UM:.0f} um",
           f"{row_width / units:.3f} um, {row_width / pitch_units:.4f} pitches", source,
           row_width > 0 and row_width % pitch_units == 0)
    bottoms = {box[1] for box in boxes.values()}
    strip = min(bottoms) - die_um[1]
    strip_ok = len(bottoms) == 1 and STRIP_MIN_UM <= strip <= STRIP_MAX_UM
    measured = f"{strip:.3f} um" + ("" if len(bottoms) == 1 else ", stops not on one line")
    record("south strip", f"{STRIP_MIN_UM:.0f} to {STRIP_MAX_UM} um", measured, source, strip_ok)


def check_pins(floorplan, lef):
    target = "stop pin sides and order"
    report = INPUTS["stop_floorplan"]
    try:
        lines = read_text("stop_floorplan").splitlines()
        verdicts = [line for line in lines if line.startswith(("PASS", "FAIL"))]
        if not verdicts:
            raise Missing(f"{report} has no PASS or FAIL line")
        failed = [line for line in verdicts if line.startswith("FAIL")]
        passed = not failed and verdicts[-1].startswith("PASS floorplan")
        record(target, "floorplan check passed", (failed or verdicts)[-1][:70], report, passed)
    except Missing as error:
        fail(target, "floorplan check passed", str(error), report)

    target = "row port sides"
    source = f"{INPUTS['row_def']}, {INPUTS['stop_lef']}"
    try:
        units, die, components, pins = floorplan()
        width, height, heights = lef()
        boxes = stop_boxes(units, components, width, height)
    except Missing as error:
        fail(target, "", str(error), source)
        return
    tolerance = PLACEMENT_GRID_UM * units
    wrong = []
    counts = {"ring": 0, "tile": 0, "south": 0}
    misplaced = []
    for pin, (x, y) in sorted(pins.items()):
        side = ("west" if abs(x - die[0]) <= tolerance else "east" if abs(x - die[2]) <= tolerance
                else "south" if abs(y - die[1]) <= tolerance else "north" if abs(y - die[3]) <= tolerance
                else "inside")
        ring = RING_PORT.match(pin)
        if ring:
            counts["ring"] += 1
            if side != ring.group(1):
                wrong.append(f"{pin} on {side}")
                continue
            stop = STOPS[0] if side == "west" else STOPS[-1]
            stop_pin = pin[len("ring_"):]
            if stop_pin not in heights:
                wrong.append(f"{pin} has no stop pin {stop_pin}")
                continue
            expected = boxes[stop][1] + heights[stop_pin]
            if abs(y / units - expected) > 0.001:
                misplaced.append(f"{pin} at y {y / units:.3f}, stop pin at {expected:.3f}")
        elif TILE_PORT.match(pin):
            counts["tile"] += 1
            if side != "north":
                wrong.append(f"{pin} on {side}")
            elif not any(box[0] <= x / units <= box[2] for box in boxes.values()):
                misplaced.append(f"{pin} at x {x / units:.3f} is above no stop")
        elif SOUTH_PORT.match(pin):
            counts["south"] += 1
            if side != "south":
                wrong.append(f"{pin} on {side}")
        else:
            wrong.append(f"{pin} belongs to no side")
    if not all(counts.values()):
        wrong.append("no " + " or ".join(group for group, count in counts.items() if not count) + " ports")
    faults = wrong + misplaced
    measured = (f"{counts['ring']} ring W/E, {counts['tile']} tile N, {counts['south']} S; "
                + (f"{len(faults)} wrong, first {faults[0]}" if faults else "all on their sides"))
    record(target, "ring W/E at stop pin heights, tile N, APB/TAP/scan/clocks S", measured, source, not faults)

    lanes = [pin for pin in heights if STOP_LANE_PIN.match(pin)]
    unpaired = []
    for pin in lanes:
        if pin.startswith("west_"):
            partner = "east_" + pin[len("west_"):]
            if partner not in heights or abs(heights[partner] - heights[pin]) > 0.001:
                unpaired.append(pin)
    record("stop lane pins west and east at equal heights", "every pair",
           f"{len(lanes)} lane pins, {len(unpaired)} unpaired" + (f", first {unpaired[0]}" if unpaired else ""),
           INPUTS["stop_lef"], bool(lanes) and not unpaired)


def check_stop_chains():
    target = "stop scan chains"
    source = INPUTS["stop_chains"]
    limit = f"{CHAINS} chains, within one flop, lockup at the end"
    try:
        chains = read_chains("stop_chains")
        instances = netlist_instances("stop_netlist")
    except Missing as error:
        fail(target, limit, str(error), source)
        return None
    faults = []
    lengths = {}
    for chain, elements in sorted(chains.items()):
        names = [element for element, _ in elements]
        if names[0] != f"west_scan_in[{chain}]" or names[-1] != f"east_scan_out[{chain}]":
            faults.append(f"chain {chain} does not run from west_scan_in[{chain}] to east_scan_out[{chain}]")
        missing = [name for name in names[1:-1] if name not in instances]
        if missing:
            faults.append(f"chain {chain}: {missing[0]} is not in {INPUTS['stop_netlist']}")
            continue
        if len(names) < 3 or not is_latch(instances[names[-2]][0]):
            faults.append(f"chain {chain} does not end in a lockup latch")
        lengths[chain] = sum(not is_latch(instances[name][0]) for name in names[1:-1])
    if sorted(chains) != list(range(CHAINS)):
        faults.append(f"chains {sorted(chains)} are not 0 to {CHAINS - 1}")
    if lengths and max(lengths.values()) - min(lengths.values()) > 1:
        faults.append(f"lengths {min(lengths.values())} to {max(lengths.values())} differ by more than one flop")
    measured = (f"{len(chains)} chains of {min(lengths.values())} to {max(lengths.values())} flops"
                if lengths else "no chain measured")
    if faults:
        measured += f"; {faults[0]}"
    record(target, limit, measured, f"{source}, {INPUTS['stop_netlist']}", not faults)
    return lengths


def check_row_chains(stop_lengths):
    target = "row scan chains"
    source = f"{INPUTS['row_chains']}, {INPUTS['row_netlist']}"
    limit = f"{CHAINS} chains within {CHAIN_SPREAD_PCT:.0f}%, lockup at every crossing"
    try:
        chains = read_chains("row_chains")
        instances = netlist_instances("row_netlist")
    except Missing as error:
        fail(target, limit, str(error), source)
        fail("row scan lockup latches", "every partition and clock crossing", str(error), source)
        return
    trace = clock_tracer(instances)
    faults = []
    crossings = []
    lengths = {}
    unwalked = []
    domains_seen = set()
    for chain, elements in sorted(chains.items()):
        names = [element for element, _ in elements]
        if names[0] != f"scan_in[{chain}]" or names[-1] != f"scan_out[{chain}]":
            faults.append(f"chain {chain} does not run from scan_in[{chain}] to scan_out[{chain}]")
        stops = [name for name in names if name in STOPS]
        if stops != STOPS:
            faults.append(f"chain {chain} passes the stops as {' '.join(stops) or 'none'}")
        length = 0
        previous = None
        walked = len(faults)
        for name, flops in elements[1:-1]:
            if name in STOPS:
                if flops is None:
                    faults.append(f"chain {chain}: {name} has no flop count")
                    break
                if stop_lengths is not None and stop_lengths.get(chain) != flops:
                    faults.append(f"chain {chain}: {name} counts {flops} flops, the stop's chain {chain} has "
                                  f"{stop_lengths.get(chain)}")
                if previous is not None and previous[0] != "stop" and not previous[2]:
                    crossings.append(f"chain {chain}: {previous[1]} to {name} without a lockup latch")
                length += flops
                previous = ("stop", name, True)
                continue
            if name not in instances:
                faults.append(f"chain {chain}: {name} is not in {INPUTS['row_netlist']}")
                break
            latch = is_latch(instances[name][0])
            domain = trace(name)
            if domain is None:
                faults.append(f"chain {chain}: the clock of {name} does not trace to {'/'.join(CLOCK_PORTS)}")
                break
            domains_seen.add(domain)
            if previous is not None and previous[0] != "stop":
                if latch and not previous[2] and previous[0] != domain:
                    crossings.append(f"chain {chain}: lockup {name} on {domain} ends a {previous[0]} segment")
                if not latch and not previous[2] and previous[0] != domain:
                    crossings.append(f"chain {chain}: {previous[1]} ({previous[0]}) to {name} ({domain}) "
                                     "without a lockup latch")
            if not latch:
                length += 1
            previous = (domain, name, latch)
        else:
            lengths[chain] = length
        if len(faults) > walked and chain not in lengths:
            unwalked.append(chain)
    if sorted(chains) != list(range(CHAINS)):
        faults.append(f"chains {sorted(chains)} are not 0 to {CHAINS - 1}")
    if unwalked:
        measured = f"chains {' '.join(str(chain) for chain in unwalked)} could not be followed"
    elif lengths:
        shortest = min(lengths.values())
        longest = max(lengths.values())
        spread = 100 * (longest - shortest) / shortest if shortest else float("inf")
        if spread > CHAIN_SPREAD_PCT:
            faults.append(f"spread {spread:.2f}% over {CHAIN_SPREAD_PCT:.0f}%")
        measured = f"{len(chains)} chains of {shortest} to {longest} flops, spread {spread:.2f}%"
    else:
        measured = "no chain measured"
    if faults:
        measured += f"; {faults[0]}"
    record(target, limit, measured, source, not faults)
    if unwalked:
        measured = "not judged, the chains could not be followed"
    else:
        measured = (f"clocks {', '.join(sorted(domains_seen))}; " +
                    (f"{len(crossings)} missing, first {crossings[0]}" if crossings else "a lockup at every crossing"))
    record("row scan lockup latches", "every partition and clock crossing", measured, source,
           not crossings and not unwalked)


def power_run(whole_name, name, window, whole):
    report = whole if name is None else read_report(name)
    label = INPUTS[name or whole_name]
    power = figure(report, name or whole_name, "power_mw")
    length = figure(report, name or whole_name, "workload_ns")
    start = figure(whole, whole_name, f"bench_{window}_start_ns")
    end = figure(whole, whole_name, f"bench_{window}_end_ns")
    if abs(length - (end - start)) > WINDOW_TOLERANCE * (end - start):
        raise Missing(f"{label} has a power window of {length:.0f} ns, not the bench's {window} window of "
                      f"{end - start:.0f} ns ({start:.0f} to {end:.0f} ns)")
    drop = report.get("figures", {}).get("ir_drop_pct")
    return power, drop if isinstance(drop, (int, float)) else None


def check_ir(title="IR drop", grade=""):
    limit = f"{IR_LIMIT_PCT:.0f}% at {IR_MARGIN} x the larger"
    levels = {}
    for level, share in (("stop", IR_STOP_SHARE_PCT), ("row", IR_ROW_SHARE_PCT)):
        whole_name = f"{level}{grade}_signoff"
        traffic_name = f"{level}{grade}_power_traffic"
        source = f"{INPUTS[whole_name]}, {INPUTS[traffic_name]}"
        try:
            whole = read_report(whole_name)
            mbist = power_run(whole_name, None, "mbist", whole)
            uniform = power_run(whole_name, traffic_name, "uniform_traffic", whole)
            for run, label in ((mbist, INPUTS[whole_name]), (uniform, INPUTS[traffic_name])):
                if run[1] is None:
                    raise Missing(f"{label} has no figure ir_drop_pct")
        except Missing as error:
            fail(f"{title}, {level}", f"share {share}% at the workload", str(error), source)
            continue
        drops = {"uniform traffic": uniform[1], "MBIST": mbist[1]}
        powers = {"uniform traffic": uniform[0], "MBIST": mbist[0]}
        larger = max(powers, key=powers.get)
        levels[level] = drops
        record(f"{title}, {level}", f"share {share}% at the workload",
               f"uniform {powers['uniform traffic']:.1f} mW {drops['uniform traffic']:.2f}%, "
               f"MBIST {powers['MBIST']:.1f} mW {drops['MBIST']:.2f}%, larger {larger}", source, None)
    source = f"{INPUTS[f'stop{grade}_signoff']}, {INPUTS[f'row{grade}_signoff']}"
    if len(levels) < 2:
        fail(f"{title}, both levels", limit, "a level has no drop at both workloads", source)
        return
    totals = {workload: levels["stop"][workload] + levels["row"][workload] for workload in levels["stop"]}
    larger = max(totals, key=totals.get)
    scaled = IR_MARGIN * totals[larger]
    record(f"{title}, both levels", limit,
           f"{larger} {totals[larger]:.2f}% x {IR_MARGIN} = {scaled:.2f}% (worst rail each level)",
           source, scaled <= IR_LIMIT_PCT)


def read_baseline(name):
    baseline = {}
    header = False
    for number, line in enumerate(read_text(name).splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if not header:
            if fields != ["level", "window", "group", "name", "mW"]:
                raise Missing(f"{INPUTS[name]} line {number} is not the header 'level window group name mW'")
            header = True
            continue
        try:
            if len(fields) != 5 or fields[0] not in ("stop", "row") or fields[1] not in BASELINE_WINDOWS \
                    or fields[2] not in BASELINE_GROUPS or not fields[3]:
                raise ValueError
            baseline[tuple(fields[:4])] = float(fields[4])
        except ValueError:
            raise Missing(f"{INPUTS[name]} line {number} is not 'level window group name mW': "
                          f"{' '.join(line.split())[:60]}")
    if not baseline:
        raise Missing(f"{INPUTS[name]} holds no figure")
    return baseline


def baseline_figure(baseline, level, window, key):
    if (level, window, "figure", key) not in baseline:
        raise Missing(f"{INPUTS['power_baseline']} has no {key} of the {level} in the {window} window")
    return baseline[(level, window, "figure", key)]


def check_power():
    for level in ("stop", "row"):
        lines = (f"own-cell power, {level}, uniform traffic", f"total power, {level}, MBIST",
                 f"total power, {level}, uniform traffic")
        source = f"{INPUTS[level + '_signoff']}, {INPUTS[level + '_power_traffic']}, {INPUTS['power_baseline']}"
        try:
            baseline = read_baseline("power_baseline")
            whole = read_report(f"{level}_signoff")
            traffic = read_report(f"{level}_power_traffic")
            power_run(f"{level}_signoff", None, "mbist", whole)
            power_run(f"{level}_signoff", f"{level}_power_traffic", "uniform_traffic", whole)
            runs = {"mbist": (whole, f"{level}_signoff"), "uniform_traffic": (traffic, f"{level}_power_traffic")}
            measured = {window: (figure(report, name, "power_mw"), figure(report, name, "macro_power_mw"))
                        for window, (report, name) in runs.items()}
            base = {window: (baseline_figure(baseline, level, window, "power_mw"),
                             baseline_figure(baseline, level, window, "own_cell_power_mw"))
                    for window in BASELINE_WINDOWS}
        except Missing as error:
            for target in lines:
                fail(target, "below the baseline", str(error), source)
            continue

        power, macro = measured["uniform_traffic"]
        own = power - macro
        ceiling = (1 - OWN_CELL_CUT_PCT / 100) * base["uniform_traffic"][1]
        record(lines[0], f"<= {100 - OWN_CELL_CUT_PCT:.0f}% of the baseline's {base['uniform_traffic'][1]:.3f} "
               f"= {ceiling:.3f} mW",
               f"{own:.3f} mW ({power:.3f} less macro power {macro:.3f}), "
               f"{100 * own / base['uniform_traffic'][1]:.1f}% of the baseline",
               f"{INPUTS[level + '_power_traffic']}, {INPUTS['power_baseline']}", own <= ceiling)
        for target, window, name in ((lines[1], "mbist", f"{level}_signoff"),
                                     (lines[2], "uniform_traffic", f"{level}_power_traffic")):
            power = measured[window][0]
            limit = base[window][0]
            record(target, f"< the baseline's {limit:.3f} mW", f"{power:.3f} mW, {power - limit:+.3f} mW",
                   f"{INPUTS[name]}, {INPUTS['power_baseline']}", power < limit)


def check_grade_power():
    for level in ("stop", "row"):
        target = f"own-cell power at 1.2 GHz, {level}, uniform traffic"
        limit = f"<= {GRADE_OWN_CELL_MW[level]:.2f} mW"
        whole_name = f"{level}_1200_signoff"
        traffic_name = f"{level}_1200_power_traffic"
        source = f"{INPUTS[whole_name]}, {INPUTS[traffic_name]}"
        try:
            whole = read_report(whole_name)
            traffic = read_report(traffic_name)
            power_run(whole_name, traffic_name, "uniform_traffic", whole)
            power = figure(traffic, traffic_name, "power_mw")
            macro = figure(traffic, traffic_name, "macro_power_mw")
        except Missing as error:
            fail(target, limit, str(error), source)
            continue
        own = power - macro
        record(target, limit, f"{own:.3f} mW ({power:.3f} less macro power {macro:.3f})", source,
               own <= GRADE_OWN_CELL_MW[level])


def read_flat(name):
    folder = folder_of(name)
    results = []
    for mode in FLAT_MODES:
        for corner in FLAT_CORNERS:
            path = os.path.join(folder, f"{mode}_{corner}.rpt")
            # A flat run writes its log beside the report and renames it only
            # when it passes, so a log left there means the report, if any, is
            # from an earlier run.
            log = path + ".log"
            if os.path.exists(log):
                with open(log, errors="replace") as handle:
                    verdicts = re.findall(rf"^Flat {mode} {corner}: FAIL.*$", handle.read(), re.M)
                raise Missing(f"{log} is left over, so the last run "
                              + (f"failed ({verdicts[-1]})" if verdicts else "failed or has not finished"))
            if not os.path.isfile(path):
                raise Missing(f"{path} is missing")
            with open(path, errors="replace") as handle:
                lines = re.findall(rf"^Flat {mode} {corner}: setup worst .*$", handle.read(), re.M)
            if len(lines) != 1:
                raise Missing(f"{path} has {len(lines) or 'no'} 'Flat {mode} {corner}: setup worst' lines")
            number = r"(-?\d+(?:\.\d+)?)"
            match = re.match(rf"Flat {mode} {corner}: setup worst {number} ps, total {number} ps; "
                             rf"hold worst {number} ps, total {number} ps", lines[0])
            if not match:
                raise Missing(f"{path}: unparsed line: {lines[0][:90]}")
            results.append((float(match.group(1)), float(match.group(3)), f"{mode} {corner}"))
    return results


def check_flat():
    for grade, name, setup_limit in FLAT_GRADES:
        checks = ((f"flat setup at {grade}", f">= {setup_limit:.0f} ps, every mode at slow and fast", 0, setup_limit),
                  (f"flat hold at {grade}", f">= {FLAT_HOLD_PS:.0f} ps, every mode at slow and fast", 1, FLAT_HOLD_PS))
        try:
            results = read_flat(name)
        except Missing as error:
            for target, limit, _, _ in checks:
                fail(target, limit, str(error), INPUTS[name])
            continue
        for target, limit, column, floor in checks:
            worst = min(results, key=lambda result: result[column])
            record(target, limit, f"{worst[column]:+.1f} ps at {worst[2]} (worst of {len(results)} reports)",
                   INPUTS[name], worst[column] >= floor)


def check_cells():
    for level, name, top, estimate, ceiling in (
            ("stop", "stop_synth", "ring_stop", STOP_CELLS_ESTIMATE, STOP_CELLS_CEILING),
            ("top logic", "row_synth", "ring_row", TOP_CELLS_ESTIMATE, TOP_CELLS_CEILING)):
        target = f"synthesized cells, {level}"
        limit = f"<= {ceiling:,} (estimate {estimate:,})"
        try:
            count = cell_count(name, top)
        except Missing as error:
            fail(target, limit, str(error), INPUTS[name])
            continue
        record(target, limit, f"{count:,}, {count / estimate:.2f} of the estimate", INPUTS[name], count <= ceiling)


def check_clocks():
    source = INPUTS["stop_signoff"]
    try:
        report = read_report("stop_signoff")
        latency = 1000 * figure(report, "stop_signoff", "clock_latency_ns")
        skew = 1000 * figure(report, "stop_signoff", "clock_skew_ns")
        port_skew = 1000 * figure(report, "stop_signoff", "port_skew_ns")
        low = STOP_INSERTION_PS - STOP_INSERTION_TOLERANCE_PS
        high = STOP_INSERTION_PS + STOP_INSERTION_TOLERANCE_PS
        record("stop insertion delay, sign-off", f"{low:.0f} to {high:.0f} ps", f"{latency:.1f} ps", source,
               low <= latency <= high)
        record("stop clock skew, sign-off", f"<= {STOP_SKEW_PS:.0f} ps", f"{skew:.1f} ps", source,
               skew <= STOP_SKEW_PS)
        record("stop port register skew, sign-off", f"<= {PORT_SKEW_PS:.0f} ps", f"{port_skew:.1f} ps", source,
               port_skew <= PORT_SKEW_PS)
    except Missing as error:
        fail("stop clock, sign-off", "insertion, skew, port skew", str(error), source)

    source = INPUTS["stop_clock"]
    try:
        text = read_text("stop_clock")
        match = re.search(r"^Clock clk slow: (\d+) registers from ([\d.]+) to ([\d.]+) ps, mean ([\d.]+) ps, "
                          r"spread ([\d.]+) ps", text, re.M)
        if not match:
            raise Missing(f"{source} has no 'Clock clk slow' line")
        registers, _, _, mean, spread = match.groups()
        low = STOP_INSERTION_PS - STOP_INSERTION_TOLERANCE_PS
        high = STOP_INSERTION_PS + STOP_INSERTION_TOLERANCE_PS
        passed = low <= float(mean) <= high and float(spread) <= STOP_SKEW_PS
        record("stop clock tree, flow", f"mean {low:.0f} to {high:.0f} ps, spread <= {STOP_SKEW_PS:.0f} ps",
               f"{registers} registers, mean {mean} ps, spread {spread} ps", source, passed)
    except Missing as error:
        fail("stop clock tree, flow", "", str(error), source)

    source = INPUTS["row_clock"]
    try:
        text = read_text("row_clock")
        for corner in ("slow", "fast"):
            arrivals = {}
            for match in re.finditer(rf"^Clock final {corner}: (u_stop_\d) pin ([\d.]+) ps", text, re.M):
                arrivals[match.group(1)] = float(match.group(2))
            if sorted(arrivals) != STOPS:
                raise Missing(f"{source} has {corner} pin arrivals for {len(arrivals)} of 8 stops")
            spread = max(arrivals.values()) - min(arrivals.values())
            record(f"stop clock pins in the row, {corner}", f"within {PORT_SKEW_PS:.0f} ps",
                   f"{min(arrivals.values()):.1f} to {max(arrivals.values()):.1f} ps, spread {spread:.1f} ps",
                   source, spread <= PORT_SKEW_PS)
        match = re.search(r"^Clock final slow: stop registers .*spread over both ([\d.]+) ps", text, re.M)
        if not match:
            raise Missing(f"{source} has no 'spread over both' line")
        record("clk registers of stops and top, slow", "report", f"spread {match.group(1)} ps", source, None)
    except Missing as error:
        fail("stop clock pins in the row", f"within {PORT_SKEW_PS:.0f} ps", str(error), source)

    source = INPUTS["row_signoff"]
    try:
        report = read_report("row_signoff")
        latency = 1000 * figure(report, "row_signoff", "clock_latency_ns")
        skew = 1000 * figure(report, "row_signoff", "clock_skew_ns")
        record("row top registers, sign-off", "report", f"insertion {latency:.1f} ps, skew {skew:.1f} ps",
               source, None)
    except Missing as error:
        fail("row top registers, sign-off", "report", str(error), source)


def read_spare_list(name):
    listed = {}
    for number, line in enumerate(read_text(name).splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 4:
            raise Missing(f"{INPUTS[name]} line {number} is not 'instance master kind area_um2': {line[:60]}")
        try:
            listed[fields[0]] = (fields[1], fields[2], float(fields[3]))
        except ValueError:
            raise Missing(f"{INPUTS[name]} line {number} has no area: {line[:60]}")
    if not listed:
        raise Missing(f"{INPUTS[name]} lists no spares")
    return listed


SPARE_GROUP = re.compile(rf"^{SPARE_PREFIX}(\d+)_")
CHANGE_FIELDS = {"pin": 5, "unpin": 5, "net": 3}


def plain(name):
    return name.replace("\\", "")


def def_connections(statements):
    connections = []
    for statement in statements:
        match = re.match(r"- (\S+)", statement)
        if not match:
            continue
        net = plain(match.group(1))
        for instance, pin in re.findall(r"\( (\S+) (\S+) \)", statement.split(" + ")[0]):
            connections.append((plain(instance), pin, net))
    return connections


def read_changes(name):
    # pin and unpin records by (instance, pin): (master, net after the change or None)
    pins = {}
    nets = {}
    for number, line in enumerate(read_text(name).splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = [field.strip() for field in line.split("\t")]
        if fields[0] not in CHANGE_FIELDS or len(fields) != CHANGE_FIELDS[fields[0]] or not all(fields):
            raise Missing(f"{INPUTS[name]} line {number} is not a pin, unpin or net record: "
                          f"{' '.join(line.split())[:60]}")
        if fields[0] == "net":
            nets[plain(fields[1])] = fields[2]
            continue
        key = (plain(fields[1]), fields[3])
        if key in pins:
            raise Missing(f"{INPUTS[name]} line {number} names {key[0]}/{key[1]} a second time")
        pins[key] = (fields[2], plain(fields[4]) if fields[0] == "pin" else None)
    if not pins:
        raise Missing(f"{INPUTS[name]} names no pin")
    return pins, nets


def is_spare(name):
    return name.startswith(SPARE_PREFIX)


def spare_tie_faults(connections):
    # No change report: only the flops' clock pins may leave the group's own tie nets.
    faults = []
    for instance, pin, net in connections:
        if is_spare(net) and not is_spare(instance):
            faults.append(f"tie net {net} reaches {instance}/{pin}")
        elif is_spare(instance) and not is_spare(net) and pin != "CLK":
            faults.append(f"{instance}/{pin} is on net {net}")
        elif is_spare(instance) and is_spare(net) and SPARE_GROUP.match(instance) and SPARE_GROUP.match(net) \
                and SPARE_GROUP.match(instance).group(1) != SPARE_GROUP.match(net).group(1):
            faults.append(f"{instance}/{pin} is on {net}, another group's tie net")
    return faults


def spare_change_faults(connections, base, changes):
    # With a change report, every spare pin and every pin on a tie net is where
    # the report puts it, or else where it was in the base layout.
    named = changes[0]
    before = {(instance, pin): net for instance, pin, net in base if is_spare(instance) or is_spare(net)}
    faults = []
    seen = set()
    for instance, pin, net in connections:
        key = (instance, pin)
        if key in seen:
            faults.append(f"{instance}/{pin} is on more than one net, one of them {net}")
            continue
        seen.add(key)
        if not (is_spare(instance) or is_spare(net) or key in before):
            continue
        if key in named:
            wanted = named[key][1]
            if net != wanted:
                faults.append(f"{instance}/{pin} is on net {net}, the change report "
                              + (f"names {wanted}" if wanted else "leaves it open"))
        elif net != before.get(key):
            faults.append(f"{instance}/{pin} is on net {net}, which the change report does not name "
                          f"(before: {before.get(key) or 'open'})")
    for key, net in before.items():
        if key in seen:
            continue
        wanted = named[key][1] if key in named else net
        if wanted is not None:
            faults.append(f"{key[0]}/{key[1]} is open, " + (f"the change report names {wanted}" if key in named
                          else f"on {net} before, and the change report does not name it"))
    for key, (_, wanted) in named.items():
        if key not in seen and key not in before and wanted is not None and is_spare(key[0]):
            faults.append(f"{key[0]}/{key[1]} is open, the change report names {wanted}")
    return faults


def change_report_faults(connections, components, changes):
    actual = {(instance, pin): net for instance, pin, net in connections}
    faults = []
    for (instance, pin), (master, wanted) in changes[0].items():
        if instance not in components:
            faults.append(f"{instance} is not in the layout")
        elif components[instance][0] != master:
            faults.append(f"{instance} is {components[instance][0]}, the change report says {master}")
        elif actual.get((instance, pin)) != wanted:
            faults.append(f"{instance}/{pin} is on {actual.get((instance, pin)) or 'no net'}, the change report "
                          + (f"names {wanted}" if wanted else "leaves it open"))
    return faults


def check_spares():
    for level in ("stop", "row"):
        def_name = f"{level}_def"
        list_name = f"{level}_spares"
        changes_name = f"{level}_changes"
        source = f"{INPUTS[def_name]}, {INPUTS[list_name]}"
        if INPUTS[changes_name]:
            source += f", {INPUTS[changes_name]}"
        limit = f"<= {SPARE_DISTANCE_UM[level]:.0f} um"
        use_limit = "pins as in the change report" if INPUTS[changes_name] else "report"
        try:
            listed = read_spare_list(list_name)
            units, _, sections = def_sections(def_name, ("COMPONENTS", "NETS"))
            components = def_components(sections["COMPONENTS"], INPUTS[def_name])
            connections = def_connections(sections["NETS"])
            changes = base = None
            if INPUTS[changes_name]:
                changes = read_changes(changes_name)
                base = def_connections(def_sections(f"{level}_base_def", ("NETS",))[2]["NETS"])
        except Missing as error:
            fail(f"spare count, {level}", "as placed by the spare stage", str(error), source)
            fail(f"spare use, {level}", use_limit, str(error), source)
            fail(f"spare distance, {level}", limit, str(error), source)
            continue

        # count against the spare stage's list
        found = {name: value for name, value in components.items() if is_spare(name)}
        faults = [f"{name} is missing" for name in sorted(listed) if name not in found]
        faults += [f"{name} is not listed" for name in sorted(found) if name not in listed]
        faults += [f"{name} is {found[name][0]}, listed as {listed[name][0]}" for name in sorted(listed)
                   if name in found and found[name][0] != listed[name][0]]
        faults += [f"{name} is not placed" for name in sorted(found) if found[name][1] is None]
        if changes is None:
            faults += spare_tie_faults(connections)
        else:
            faults += spare_change_faults(connections, base, changes)
        measured = f"{len(found)} in the layout, {len(listed)} listed"
        if faults:
            measured += f"; {len(faults)} faults, first {faults[0]}"
        record(f"spare count, {level}", "as placed by the spare stage", measured, source, not faults)

        cells = {name: value for name, value in components.items()
                 if value[0] not in MACROS and not PHYSICAL_ONLY.match(value[0])}
        ties = sum(TIE_CELL.match(master) is not None for master, _, _ in listed.values())
        area = sum(cell_area for _, _, cell_area in listed.values())
        record(f"spare cells, {level}", "report",
               f"{len(listed)} cells ({len(listed) - ties} spares and {ties} ties), {area:.2f} um2, "
               f"{100 * len(found) / len(cells):.2f}% of {len(cells)} placed standard cells",
               source, None)

        # used and unused by kind
        used = {instance for instance, _ in changes[0] if is_spare(instance)} if changes else set()
        by_kind = {}
        for name, (_, kind, _) in listed.items():
            counts = by_kind.setdefault(kind, [0, 0])
            counts[name not in used] += 1
        measured = (f"{len(used & set(listed))} used, {len(set(listed) - used)} unused; by kind used/unused "
                    + ", ".join(f"{kind} {counts[0]}/{counts[1]}" for kind, counts in sorted(by_kind.items())))
        if changes is None:
            record(f"spare use, {level}", use_limit, measured + "; no change report", source, None)
        else:
            report_faults = change_report_faults(connections, components, changes)
            report_faults += [f"{name} is not a listed spare" for name in sorted(used - set(listed))]
            if report_faults:
                measured += f"; {len(report_faults)} faults, first {report_faults[0]}"
            record(f"spare use, {level}", use_limit, measured, source, not report_faults)

        # largest distance from a standard cell to the nearest unused spare of each kind
        kinds = {}
        for name, (master, kind, _) in listed.items():
            if TIE_CELL.match(master) or name in used or name not in found or found[name][1] is None:
                continue
            x, y, _ = found[name][1]
            kinds.setdefault(kind, []).append((int(x) / units, int(y) / units))
        if not kinds:
            fail(f"spare distance, {level}", limit, "no placed spare", source)
            continue
        spent = sorted({kind for master, kind, _ in listed.values() if not TIE_CELL.match(master)} - set(kinds))
        if spent:
            fail(f"spare distance, {level}", limit, f"no unused {spent[0]} is left", source)
            continue
        worst = (0.0, None, None)
        for name, (master, place) in cells.items():
            if is_spare(name) or place is None:
                continue
            x, y = int(place[0]) / units, int(place[1]) / units
            for kind, points in kinds.items():
                nearest = min(abs(x - px) + abs(y - py) for px, py in points)
                if nearest > worst[0]:
                    worst = (nearest, kind, f"{name} at ({x:.1f}, {y:.1f})")
        distance, kind, cell = worst
        scope = f" (unused spares only, {len(used)} used)" if changes else ""
        # The distance limit belongs to the release's spare plan, whose base a
        # metal revision leaves as it is. A revision uses up spares, so what is
        # left for the next fix is reported, not judged.
        passed = distance <= SPARE_DISTANCE_UM[level]
        if changes:
            limit = f"reported; the release's base holds {SPARE_DISTANCE_UM[level]:.0f} um"
            passed = None
        record(f"spare distance, {level}", limit,
               f"{len(kinds)} kinds{scope}; largest {distance:.1f} um, {kind} from {cell}", source,
               passed)


# Broken inputs for the self-test

def write_wide_channel(path):
    units, _, components, _ = row_floorplan()
    width, height, _ = stop_lef()
    boxes = stop_boxes(units, components, width, height)
    moved = round((boxes[STOPS[2]][2] + 12.0) * units)
    pattern = re.compile(rf"^(\s*- {STOPS[3]} ring_stop \+ (?:FIXED|PLACED) \( )(-?\d+)( )")
    done = False
    with open(path_of("row_def"), errors="replace") as source, open(path, "w") as target:
        for line in source:
            if not done and pattern.match(line):
                line = pattern.sub(rf"\g<1>{moved}\g<3>", line)
                done = True
            target.write(line)
    if not done:
        raise Missing(f"{INPUTS['row_def']} has no placement line for {STOPS[3]}")


def all_slvt(name, path):
    inside = False
    with open(path_of(name), errors="replace") as source, open(path, "w") as target:
        for line in source:
            if line.startswith("COMPONENTS "):
                inside = True
            elif line.startswith("END COMPONENTS"):
                inside = False
            elif inside:
                line = re.sub(r"_ASAP7_75t_(L|R) ", "_ASAP7_75t_SL ", line)
            target.write(line)


def write_all_slvt(path):
    all_slvt("stop_def", path)


def write_row_all_slvt(path):
    all_slvt("row_def", path)


def write_chains_without_counts(path):
    with open(path, "w") as target:
        for line in read_text("row_chains").splitlines():
            target.write(re.sub(r"^(\d+ \d+ u_stop_\d) \d+$", r"\1", line) + "\n")


def write_chains_without_pclk_lockups(path):
    positions = {}
    with open(path, "w") as target:
        for line in read_text("row_chains").splitlines():
            fields = line.split()
            if line.startswith("#") or len(fields) < 3:
                target.write(line + "\n")
            elif not fields[2].startswith("scan_lockup_pclk_"):
                position = positions.get(fields[0], 0)
                positions[fields[0]] = position + 1
                target.write(" ".join([fields[0], str(position)] + fields[2:]) + "\n")


def write_row_height_162(path):
    # the row's outline cut to 162.0 um, between the six and seven pad-row heights
    units, die, _, _ = row_floorplan()
    pattern = re.compile(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;")
    top = die[1] + round(162.0 * units)
    done = False
    with open(path_of("row_def"), errors="replace") as source, open(path, "w") as target:
        for line in source:
            if not done and pattern.match(line.strip()):
                line = f"DIEAREA ( {die[0]} {die[1]} ) ( {die[2]} {top} ) ;\n"
                done = True
            target.write(line)
    if not done:
        raise Missing(f"{INPUTS['row_def']} has no DIEAREA line")


def write_dense_stop(path):
    # the first outline's routed utilization (stop-full3)
    report = json.loads(read_text("stop_signoff"))
    report["figures"]["utilisation_pct"] = 47.29
    with open(path, "w") as target:
        json.dump(report, target)


def write_row_spares_in_strip(path):
    # every spare above the strip goes down to the strip's line of groups
    units, _, components, _ = row_floorplan()
    strip_top = min(int(place[1]) for name, (master, place) in components.items()
                    if master == "ring_stop" and place is not None)
    moved = 0
    pattern = re.compile(rf"^(\s*- {SPARE_PREFIX}\S+ \S+ .*\+ (?:PLACED|FIXED) \( -?\d+ )(-?\d+)( \).*)$")
    with open(path_of("row_def"), errors="replace") as source, open(path, "w") as target:
        for line in source:
            match = pattern.match(line)
            if match and int(match.group(2)) > strip_top:
                line = f"{match.group(1)}{round(11.07 * units)}{match.group(3)}\n"
                moved += 1
            target.write(line)
    if not moved:
        raise Missing(f"{INPUTS['row_def']} has no spare above the strip")


def write_stop_spare_lost(path):
    removed = False
    with open(path_of("stop_def"), errors="replace") as source, open(path, "w") as target:
        for line in source:
            if not removed and re.match(rf"^\s*- {SPARE_PREFIX}0_flop ", line):
                removed = True
                continue
            target.write(line)
    if not removed:
        raise Missing(f"{INPUTS['stop_def']} has no {SPARE_PREFIX}0_flop")


def write_stop_spare_used(path):
    # the first group's low tie also drives a lockup latch, as if a fix had taken it
    done = False
    with open(path_of("stop_def"), errors="replace") as source, open(path, "w") as target:
        for line in source:
            if not done and f"( {SPARE_PREFIX}0_tie_low L )" in line:
                line = line.replace(f"( {SPARE_PREFIX}0_tie_low L )",
                                    f"( {SPARE_PREFIX}0_tie_low L ) ( scan_lockup_0 D )", 1)
                done = True
            target.write(line)
    if not done:
        raise Missing(f"{INPUTS['stop_def']} has no net on {SPARE_PREFIX}0_tie_low")


def write_baseline_raised(path):
    # every figure of the baseline 25% higher, so that release 1.2's own
    # reports meet each power target
    baseline = read_baseline("power_baseline")
    with open(path, "w") as out:
        out.write("level\twindow\tgroup\tname\tmW\n")
        for key, value in baseline.items():
            out.write("\t".join(key) + f"\t{1.25 * value!r}\n")


def write_traffic_own_cell_high(path):
    # own cells at 95% of the baseline's in the uniform-traffic window, above
    # the target, with the macros as they are, so the total stays below the
    # baseline
    baseline = read_baseline("power_baseline")
    report = read_report("stop_power_traffic")
    macro = figure(report, "stop_power_traffic", "macro_power_mw")
    own = 0.95 * baseline_figure(baseline, "stop", "uniform_traffic", "own_cell_power_mw")
    report["figures"]["power_mw"] = macro + own
    with open(path, "w") as out:
        json.dump(report, out)


def write_baseline_unparsed(path):
    with open(path, "w") as out:
        out.write(read_text("power_baseline").rstrip("\n") + "\n")
        out.write("stop\tuniform_traffic\tfigure\town_cell_power_mw\n")


def write_grade_traffic(level, path, key, value):
    # one figure of a 1.2 GHz traffic run set to value, or dropped for None
    name = f"{level}_1200_power_traffic"
    report = read_report(name)
    figure(report, name, key)
    if value is None:
        del report["figures"][key]
    else:
        report["figures"][key] = value
    with open(path, "w") as out:
        json.dump(report, out)


def write_own_cell_10mw(level, path):
    name = f"{level}_1200_power_traffic"
    write_grade_traffic(level, path, "power_mw", figure(read_report(name), name, "macro_power_mw") + 10.0)


def copy_flat(path, edit):
    # the 1.06 GHz flat reports, each passed through edit(mode, corner, text),
    # which leaves a report out by returning None
    folder = folder_of("row_flat")
    os.makedirs(path, exist_ok=True)
    for mode in FLAT_MODES:
        for corner in FLAT_CORNERS:
            source = os.path.join(folder, f"{mode}_{corner}.rpt")
            if not os.path.isfile(source):
                raise Missing(f"{source} is missing")
            with open(source, errors="replace") as handle:
                text = edit(mode, corner, handle.read())
            if text is not None:
                with open(os.path.join(path, f"{mode}_{corner}.rpt"), "w") as out:
                    out.write(text)


def set_flat_worst(text, mode, corner, check, value):
    summary = re.compile(rf"^(Flat {mode} {corner}: setup worst )(\S+)( ps, total \S+ ps; hold worst )(\S+)( ps)",
                         re.M)

    def replace(match):
        parts = list(match.groups())
        parts[1 if check == "setup" else 3] = f"{value:.1f}"
        return "".join(parts)

    text, count = summary.subn(replace, text)
    if count != 1:
        raise Missing(f"the {mode} {corner} flat report has no single setup worst line")
    return text


def write_flat_worst(path, mode, corner, check, value):
    copy_flat(path, lambda report_mode, report_corner, text: set_flat_worst(text, mode, corner, check, value)
              if (report_mode, report_corner) == (mode, corner) else text)


def write_flat_func_slow_missing(path):
    copy_flat(path, lambda mode, corner, text: None if (mode, corner) == ("func", "slow") else text)


def write_flat_func_slow_log(path):
    # a later func slow run that failed left its log beside the passing report
    copy_flat(path, lambda mode, corner, text: text)
    with open(os.path.join(path, "func_slow.rpt"), errors="replace") as handle:
        text = set_flat_worst(handle.read(), "func", "slow", "setup", -4.0)
    with open(os.path.join(path, "func_slow.rpt.log"), "w") as out:
        out.write(text.replace("Flat func slow: PASS", "Flat func slow: FAIL, negative slack"))


BREAKS = {"wide-channel": write_wide_channel, "all-slvt": write_all_slvt,
          "dense-stop": write_dense_stop, "row-height-162": write_row_height_162,
          "row-spares-in-strip": write_row_spares_in_strip, "stop-spare-lost": write_stop_spare_lost,
          "stop-spare-used": write_stop_spare_used,
          "chains-without-counts": write_chains_without_counts,
          "baseline-raised": write_baseline_raised, "traffic-own-cell-high": write_traffic_own_cell_high,
          "baseline-unparsed": write_baseline_unparsed,
          "chains-without-pclk-lockups": write_chains_without_pclk_lockups,
          "row-all-slvt": write_row_all_slvt,
          "stop-1200-own-cell-10mw": lambda path: write_own_cell_10mw("stop", path),
          "row-1200-own-cell-10mw": lambda path: write_own_cell_10mw("row", path),
          "stop-1200-ir-high": lambda path: write_grade_traffic("stop", path, "ir_drop_pct", 2.0),
          "stop-1200-no-ir": lambda path: write_grade_traffic("stop", path, "ir_drop_pct", None),
          "row-1200-no-ir": lambda path: write_grade_traffic("row", path, "ir_drop_pct", None),
          "flat-setup-4": lambda path: write_flat_worst(path, "func", "slow", "setup", 4.0),
          "flat-setup-negative": lambda path: write_flat_worst(path, "func", "slow", "setup", -4.0),
          "flat-hold-1": lambda path: write_flat_worst(path, "shift", "fast", "hold", 1.0),
          "flat-func-slow-missing": write_flat_func_slow_missing,
          "flat-func-slow-log": write_flat_func_slow_log}


def print_table():
    header = ("target", "limit", "measured", "source", "status")
    widths = [max(len(str(row[column])) for row in rows + [header]) for column in range(5)]
    widths[2] = min(widths[2], 110)
    for row in [header] + rows:
        cells = [str(value) for value in row]
        print("  ".join([cells[0].ljust(widths[0]), cells[1].ljust(widths[1]), cells[2].ljust(widths[2]),
                         cells[3].ljust(widths[3]), cells[4]]).rstrip())


def cached(function):
    store = {}

    def wrapper():
        if "value" not in store:
            try:
                store["value"] = function()
            except Missing as error:
                store["error"] = error
                store["value"] = None
        if "error" in store:
            raise store["error"]
        return store["value"]

    return wrapper


GROUPS = ("slvt", "utilisation", "area", "channels", "pins", "chains", "ir", "cells", "clocks", "spares", "power",
          "grade_power", "grade_ir", "flat")


def main():
    parser = argparse.ArgumentParser(description="Checks the row's own targets against the flow's outputs.")
    parser.add_argument("--input", action="append", default=[], metavar="NAME=PATH",
                        help="read another file for one input: " + ", ".join(INPUTS))
    parser.add_argument("--only", default=",".join(GROUPS), help="comma-separated groups: " + ", ".join(GROUPS))
    parser.add_argument("--write-broken", nargs=2, metavar=("KIND", "PATH"),
                        help="write a broken copy of one input and stop: " + ", ".join(BREAKS))
    arguments = parser.parse_args()

    for setting in arguments.input:
        name, _, path = setting.partition("=")
        if name not in INPUTS or not path:
            parser.error(f"unknown input {setting}")
        INPUTS[name] = path

    if arguments.write_broken:
        kind, path = arguments.write_broken
        if kind not in BREAKS:
            parser.error(f"unknown break {kind}")
        try:
            BREAKS[kind](path)
        except Missing as error:
            print(f"FAIL {error}")
            return 1
        return 0

    groups = arguments.only.split(",")
    unknown = [group for group in groups if group not in GROUPS]
    if unknown:
        parser.error(f"unknown group {unknown[0]}")

    floorplan = cached(row_floorplan)
    lef = cached(stop_lef)
    if "slvt" in groups:
        check_slvt()
    if "utilisation" in groups:
        check_utilisation()
    if "area" in groups:
        check_area(floorplan)
    if "channels" in groups:
        check_channels(floorplan, lef)
    if "pins" in groups:
        check_pins(floorplan, lef)
    if "chains" in groups:
        check_row_chains(check_stop_chains())
    if "ir" in groups:
        check_ir()
    if "cells" in groups:
        check_cells()
    if "clocks" in groups:
        check_clocks()
    if "spares" in groups:
        check_spares()
    if "power" in groups:
        check_power()
    if "grade_power" in groups:
        check_grade_power()
    if "grade_ir" in groups:
        check_ir("IR drop at 1.2 GHz", "_1200")
    if "flat" in groups:
        check_flat()

    stale = mark_open_lines()
    print_table()
    for line in stale:
        print(f"open list: {line}")
    failures = sum(row[4] == "FAIL" for row in rows) + len(stale)
    listed = sum(row[4] == "OPEN" for row in rows)
    verdict = "FAIL" if failures else "OPEN" if listed else "PASS"
    print(f"TARGETS {verdict}: {failures} of {len(rows)} lines failed, {listed} listed open")
    return 1 if failures else 0


def line_key(target):
    return re.sub(r"[^a-z0-9]+", "-", target.lower()).strip("-")


def mark_open_lines():
    # A failing line listed in the open list as targets:KEY stands as OPEN, as
    # sign-off's own rows do. A listed line that passes must leave the list.
    listed = {}
    path = INPUTS["pending"]
    if path and os.path.isfile(path):
        for number, line in enumerate(open(path), 1):
            fields = line.split(None, 1)
            if not fields or fields[0].startswith("#") or not fields[0].startswith("targets:"):
                continue
            if len(fields) < 2:
                return [f"{path} line {number} gives no reason for {fields[0]}"]
            listed[fields[0][len("targets:"):]] = number
    stale = []
    for index, (target, limit, measured, source, status) in enumerate(rows):
        key = line_key(target)
        if key not in listed:
            continue
        if status == "FAIL":
            rows[index] = (target, limit, measured, source, "OPEN")
        else:
            stale.append(f"targets:{key} ({path} line {listed[key]}) is listed open but its line is {status}")
    return stale


if __name__ == "__main__":
    sys.exit(main())
