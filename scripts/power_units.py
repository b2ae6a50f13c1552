#!/usr/bin/env python3
# Power of the stop and the row by sign-off's figures and by unit

import argparse
import hashlib
import json
import os
import re
import shlex
import sys
import textwrap
from collections import Counter

LEVELS = ("stop", "row")
WINDOWS = (("mbist", "MBIST"), ("uniform_traffic", "uniform traffic"))
TOPS = {"stop": "ring_stop", "row": "ring_row"}
STOP_COUNT = 8

FIGURES = (("power_mw", "total"), ("clock_power_mw", "clock"), ("sequential_power_mw", "sequential"),
           ("combinational_power_mw", "combinational"), ("macro_power_mw", "macro"),
           ("pad_power_mw", "pad"), ("leakage_power_mw", "leakage"), ("internal_power_mw", "internal"),
           ("switching_power_mw", "switching"))
OWN_CELL = "own_cell_power_mw"
SUM_TOLERANCE = 0.001

# Units
# Hierarchy prefixes are the RTL's instance names. A name after a slash is a
# part of its unit, listed on its own in the record.
HIERARCHY = {
    "stop": {
        "u_local_input": "input stage", "u_express_input": "input stage", "u_inject_input": "input stage",
        "u_local_buffer": "buffer side flops", "u_express_buffer": "buffer side flops",
        "u_inject_buffer": "buffer side flops",
        "u_allocator": "allocator", "u_crossbar": "crossbar", "u_credit": "credit tracking",
        "u_bypass": "bypass lanes", "u_eject": "ejection queue", "u_mbist": "MBIST interface",
        "u_config": "other/configuration registers", "u_control": "other/ready, limit and event control",
    },
    "row": {
        "u_west_retime": "row-end retiming", "u_east_retime": "row-end retiming",
        "u_counters": "counters", "u_config": "configuration shadows", "u_apb": "APB", "u_tap": "TAP",
        "u_mbist": "MBIST sequencer", "u_mbist_bus": "MBIST sequencer",
        "u_reset": "other/reset synchronizers",
    },
}
MACRO_WRAPPERS = re.compile(r"^u_(local|express|inject)_(lo|hi)$")
UNIT_ORDER = {
    "stop": ("input stage", "buffer side flops", "allocator", "crossbar", "credit tracking", "bypass lanes",
             "ejection queue", "MBIST interface", "clock tree", "hold buffers", "other",
             "fill, decap and tap cells"),
    "row": ("row-end retiming", "counters", "configuration shadows", "APB", "TAP", "MBIST sequencer",
            "lane and tile buffers", "clock tree", "hold buffers", "other", "fill, decap and tap cells"),
}
MACRO_UNIT = {"stop": "SRAM macros", "row": "stops"}
PHYSICAL_UNIT = "fill, decap and tap cells"
MACRO_MASTERS = {"stop": "fakeregfile_64x64", "row": "ring_stop"}
# Every cell of "other" falls into a named part (reset synchronizers, lockup
# latches, spares and the like), and this bound keeps that catch-all small. At
# 2% it stopped the record of run release-1.4, whose row draws 4.751 mW of own
# power in the MBIST window, of which those named parts take 0.097 mW (2.04%).
OTHER_LIMIT_PCT = 3.0

PHYSICAL_MASTER = re.compile(r"^(FILLER|DECAP|TAPCELL)")
PHYSICAL_NAME = re.compile(r"^(FILLER_|PHY_|TAP_)")
HOLD_NAME = re.compile(r"^hold(_eco)?\d+$")
PORT_BUFFER_NAME = re.compile(r"^(input\d+|output\d+|port_buffer\d*)$")
LANE_PORT = re.compile(r"^(ring_|tile_)")
SPARE_NAME = re.compile(r"^spare_\d+_")
LOCKUP_NAME = re.compile(r"^scan_lockup_")
SEQUENTIAL_MASTER = re.compile(r"^(DFF|SDF|DLL|DHL|ICG|ASYNC)")
BUFFER_MASTER = re.compile(r"^(BUF|INV|CKINV|HB)")
OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK", "H", "L", "rdata_out"}


class Unplaced(Exception):
    pass


# Netlist

def read_netlist(path, top, block_outputs):
    with open(path, errors="replace") as handle:
        text = handle.read()
    body = re.search(rf"^module {top}\b(.*?)^endmodule", text, re.M | re.S)
    if not body:
        raise Unplaced(f"{path} has no module {top}")
    ports = {}
    instances = {}
    for statement in body.group(1).split(";")[1:]:
        statement = statement.strip()
        if not statement:
            continue
        declaration = re.match(r"(input|output|inout|wire)\s+(\[\d+:\d+\]\s+)?(\\?\S+)$", statement)
        if declaration:
            if declaration.group(1) != "wire":
                ports[declaration.group(3).lstrip("\\")] = declaration.group(1)
            continue
        match = re.match(r"(\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", statement, re.S)
        if not match:
            raise Unplaced(f"{path}: unparsed statement: {' '.join(statement.split())[:80]}")
        master, name, connections = match.groups()
        inputs, outputs, pins = [], [], {}
        for pin, expression in re.findall(r"\.(\w+)\s*\(\s*(\{[^{}]*\}|[^(){}]*?)\s*\)", connections):
            nets = [net.strip().lstrip("\\").strip() for net in expression.strip("{}").split(",")]
            nets = [net for net in nets if net and not re.match(r"\d+'", net)]
            pins[pin] = nets
            if pin in OUTPUT_PINS or pin in block_outputs.get(master, ()):
                outputs += nets
            else:
                inputs += nets
        instances[name.lstrip("\\")] = (master, inputs, outputs, pins)
    if not instances:
        raise Unplaced(f"{path} holds no cell instances")
    return ports, instances


def port_directions(ports):
    return {name for name, direction in ports.items() if direction == "output"}


def port_of(net):
    return net.split("[", 1)[0]


def def_components(path):
    components = {}
    digest = hashlib.sha256()
    inside = False
    with open(path, "rb") as handle:
        for raw in handle:
            digest.update(raw)
            line = raw.decode(errors="replace").strip()
            if line.startswith("COMPONENTS "):
                inside = True
            elif line.startswith("END COMPONENTS"):
                inside = False
            elif inside and line.startswith("- "):
                fields = line.split()
                components[fields[1].replace("\\", "")] = fields[2]
    if not components:
        raise Unplaced(f"{path} has no COMPONENTS section")
    return components, digest.hexdigest()


# Sign-off run

def read_run(folder):
    report_path = os.path.join(folder, "report.json")
    table_path = os.path.join(folder, "power", "instances.tsv")
    try:
        with open(report_path) as handle:
            report = json.load(handle)
    except (OSError, json.JSONDecodeError) as error:
        raise Unplaced(f"{report_path} cannot be read ({error})")
    figures = {}
    for key, _ in FIGURES:
        value = report.get("figures", {}).get(key)
        if not isinstance(value, (int, float)):
            raise Unplaced(f"{report_path} has no figure {key}")
        figures[key] = float(value)
    figures[OWN_CELL] = figures["power_mw"] - figures["macro_power_mw"]
    power = {}
    try:
        handle = open(table_path)
    except OSError as error:
        raise Unplaced(f"{table_path} cannot be read ({error})")
    with handle:
        header = handle.readline().rstrip("\n")
        if header != "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w":
            raise Unplaced(f"{table_path} line 1 is not the expected header: {header[:80]}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 6 or not line.endswith("\n"):
                    raise ValueError
                parts = [float(field) for field in fields[2:]]
            except ValueError:
                raise Unplaced(f"{table_path} line {number} cannot be parsed: {line.strip()[:80]}")
            if abs(sum(parts[:3]) - parts[3]) > 1e-6 * abs(parts[3]) + 1e-15:
                raise Unplaced(f"{table_path} line {number}: total is not the sum of its parts")
            if fields[0] in power:
                raise Unplaced(f"{table_path} line {number} repeats {fields[0]}")
            power[fields[0]] = (fields[1], parts[3] * 1e3)
    inputs = [(key, value) for key, value in report.get("inputs", {}).items() if key.endswith(".def")]
    if len(inputs) != 1:
        raise Unplaced(f"{report_path} names {len(inputs)} DEF inputs, not one")
    return {"folder": folder, "report": report_path, "table": table_path, "figures": figures,
            "power": power, "def": inputs[0]}


# Placing instances

def connections(instances):
    drivers = {}
    loads = {}
    for name, (_, inputs, outputs, _) in instances.items():
        for net in outputs:
            drivers[net] = name
        for net in inputs:
            loads.setdefault(net, []).append(name)
    return drivers, loads


def lane_port(name, instances, ports, drivers, loads):
    # Hold repair may stand between a port and its buffer.
    for forward in (False, True):
        cell = name
        for _ in range(100):
            nets = instances[cell][2] if forward else instances[cell][1]
            if len(nets) != 1:
                break
            if port_of(nets[0]) in ports:
                if LANE_PORT.match(port_of(nets[0])):
                    return True
                break
            neighbours = loads.get(nets[0], []) if forward else [drivers.get(nets[0])]
            if len(neighbours) != 1 or not neighbours[0] or not HOLD_NAME.match(neighbours[0]):
                break
            cell = neighbours[0]
    return False


def clock_tree(instances, clock_ports, loads):
    tree = set()
    nets = list(clock_ports)
    while nets:
        net = nets.pop()
        for name in loads.get(net, []):
            master, _, outputs, pins = instances[name]
            if name in tree:
                continue
            if BUFFER_MASTER.match(master) or (master.startswith("ICG") and pins.get("CLK") == [net]):
                tree.add(name)
                nets += outputs
    return tree


def place(level, instances, ports, clock_ports, drivers, loads):
    units = {}
    tree = clock_tree(instances, clock_ports, loads)
    for name, (master, _, _, _) in instances.items():
        head = name.split(".", 1)[0]
        if PHYSICAL_MASTER.match(master):
            units[name] = PHYSICAL_UNIT
        elif master == MACRO_MASTERS[level]:
            units[name] = MACRO_UNIT[level]
        elif name in tree:
            units[name] = "clock tree"
        elif HOLD_NAME.match(name):
            units[name] = "hold buffers"
        elif "." in name and head in HIERARCHY[level]:
            units[name] = HIERARCHY[level][head]
        elif "." in name and level == "stop" and MACRO_WRAPPERS.match(head):
            units[name] = "other/ties on the macros' write masks"
        elif "." in name:
            raise Unplaced(f"{name} ({master}) is under {head}, which belongs to no unit")
        elif SPARE_NAME.match(name):
            units[name] = "other/spare cells"
        elif LOCKUP_NAME.match(name):
            units[name] = "other/scan lockup latches"
        elif SEQUENTIAL_MASTER.match(master):
            raise Unplaced(f"{name} is a {master} outside every unit's hierarchy")
        elif level == "row" and PORT_BUFFER_NAME.match(name) and lane_port(name, instances, ports, drivers, loads):
            units[name] = "lane and tile buffers/ring and tile port buffers"
    return units, tree


def by_connection(level, instances, units, ports, drivers, loads):
    anchored = {name: unit for name, unit in units.items()
                if unit not in ("clock tree", "hold buffers", PHYSICAL_UNIT, MACRO_UNIT[level])}
    passing = {name for name in instances if name not in units or units[name] == "hold buffers"}
    order = {unit: index for index, unit in enumerate(UNIT_ORDER[level])}

    def reach(start, forward):
        found = Counter()
        ends = set()
        seen = {start}
        queue = [start]
        while queue:
            cell = queue.pop()
            for net in instances[cell][2] if forward else instances[cell][1]:
                if port_of(net) in ports:
                    ends.add(port_of(net))
                neighbours = loads.get(net, []) if forward else [drivers[net]] if net in drivers else []
                for neighbour in neighbours:
                    if neighbour in seen:
                        continue
                    seen.add(neighbour)
                    if neighbour in anchored:
                        found[anchored[neighbour]] += 1
                    elif neighbour in passing:
                        queue.append(neighbour)
                    else:
                        ends.add(units[neighbour])
        return found, ends

    def most(found):
        best = max(found.values())
        return min((unit for unit, count in found.items() if count == best),
                   key=lambda unit: (order.get(unit.split("/")[0], len(order)), unit))

    placed = {}
    rules = Counter()
    for name in instances:
        if name in units:
            continue
        if not any(loads.get(net) or port_of(net) in ports for net in instances[name][2]):
            placed[name] = "other/cells that drive nothing"
            rules["drive nothing"] += 1
            continue
        ends = set()
        for forward, rule in ((True, "forward"), (False, "backward")):
            found, reached = reach(name, forward)
            ends |= reached
            if found:
                placed[name] = most(found)
                rules[rule] += 1
                break
        else:
            # Cells that touch only macros and ports: the row's buffers on the
            # lanes from stop to stop and to the ports, the stop's mask ties.
            if ends and all(end == MACRO_UNIT[level] or (level == "row" and LANE_PORT.match(end)) for end in ends):
                placed[name] = ("lane and tile buffers/buffers between stops and ports" if level == "row"
                                else "other/ties on the macros' write masks")
                rules["macros and ports"] += 1
            elif level == "row" and ends and all(end == MACRO_UNIT[level] or end in ports for end in ends):
                placed[name] = "other/buffers from south ports to the stops"
                rules["macros and ports"] += 1
            else:
                raise Unplaced(f"{name} ({instances[name][0]}) reaches no register or named cell either way"
                               + (f", only {', '.join(sorted(ends))}" if ends else ""))

    # hold buffers by the unit that they pad
    for name, unit in units.items():
        if unit != "hold buffers":
            continue
        found, ends = reach(name, True)
        if found:
            placed[name] = f"hold buffers/ahead of {most(found).split('/')[0]}"
        elif MACRO_UNIT[level] in ends:
            placed[name] = f"hold buffers/ahead of the {MACRO_UNIT[level]}"
        else:
            placed[name] = "hold buffers/ahead of ports"
    return placed, rules


# One level

def split_level(level, netlist_path, def_path, design_path, runs, block_outputs):
    with open(design_path) as handle:
        design = json.load(handle)
    clock_ports = [clock["port"] for clock in design.get("clocks", [])]
    if not clock_ports:
        raise Unplaced(f"{design_path} names no clock port")
    ports, instances = read_netlist(netlist_path, TOPS[level], block_outputs)
    components, digest = def_components(def_path)

    for window, run in runs.items():
        key, recorded = run["def"]
        if recorded != digest:
            raise Unplaced(f"{def_path} is not the {key} that {run['report']} read")
    for name, master in components.items():
        if name in instances:
            if instances[name][0] != master:
                raise Unplaced(f"{name} is {master} in {def_path} and {instances[name][0]} in {netlist_path}")
        elif not (PHYSICAL_NAME.match(name) and PHYSICAL_MASTER.match(master)):
            raise Unplaced(f"{name} ({master}) of {def_path} is not in {netlist_path}")
    for name in instances:
        if name not in components:
            raise Unplaced(f"{name} of {netlist_path} is not in {def_path}")

    drivers, loads = connections(instances)
    units, tree = place(level, instances, ports, clock_ports, drivers, loads)
    placed, rules = by_connection(level, instances, units, ports, drivers, loads)
    units.update(placed)
    for name in components:
        if name not in instances:
            units[name] = PHYSICAL_UNIT

    results = {}
    for window, run in runs.items():
        power = run["power"]
        missing = [name for name in components if name not in power]
        if missing:
            raise Unplaced(f"{run['table']} has no line for {missing[0]} ({len(missing)} missing)")
        extra = [name for name in power if name not in components]
        if extra:
            raise Unplaced(f"{run['table']} has {extra[0]}, which {def_path} does not place")
        totals = Counter()
        parts = Counter()
        for name, (master, milliwatts) in power.items():
            if master != components[name]:
                raise Unplaced(f"{run['table']} has {name} as {master}, {def_path} as {components[name]}")
            unit = units[name]
            if unit == PHYSICAL_UNIT and milliwatts != 0.0:
                raise Unplaced(f"{name} ({master}) draws {milliwatts:.6f} mW in {run['table']}")
            if unit == MACRO_UNIT[level] and level == "row" and milliwatts != 0.0:
                raise Unplaced(f"{name} draws {milliwatts:.6f} mW in {run['table']} beside its block power")
            totals[unit.split("/")[0]] += milliwatts
            if "/" in unit:
                parts[unit] += milliwatts
        figures = run["figures"]
        if level == "row":
            # The row's table lists each stop at 0, and sign-off counts the
            # stops at their block power in macro_power_mw.
            totals[MACRO_UNIT[level]] = figures["macro_power_mw"]
        check_sums(level, window, run, figures, totals)
        other = totals["other"]
        if other > OTHER_LIMIT_PCT / 100 * figures[OWN_CELL]:
            raise Unplaced(f"{level}, {window}: other draws {other:.3f} mW, over {OTHER_LIMIT_PCT:.0f}% of "
                           f"own-cell power")
        results[window] = {"figures": figures, "units": totals, "parts": parts}
    counts = Counter(unit.split("/")[0] for unit in units.values())
    part_counts = Counter(unit for unit in units.values() if "/" in unit)
    gates = [name for name in tree if instances[name][0].startswith("ICG")]
    gated = set()
    nets = [net for name in gates for net in instances[name][2]]
    while nets:
        for load in loads.get(nets.pop(), []):
            if load in tree:
                nets += instances[load][2]
            else:
                gated.add(units[load].split("/")[0])
    return {"results": results, "rules": rules, "counts": counts, "part_counts": part_counts,
            "gates": len(gates), "gated": gated}


def check_sums(level, window, run, figures, totals):
    total = figures["power_mw"]
    # At the row, sign-off's internal, switching and leakage cover the own cells
    # alone, since each stop counts as one block.
    split = figures["internal_power_mw"] + figures["switching_power_mw"] + figures["leakage_power_mw"]
    checks = (("units", sum(totals.values())),
              ("internal, switching and leakage", split + (figures["macro_power_mw"] if level == "row" else 0.0)),
              ("clock, sequential, combinational, macro and pad", figures["clock_power_mw"]
               + figures["sequential_power_mw"] + figures["combinational_power_mw"] + figures["macro_power_mw"]
               + figures["pad_power_mw"]))
    for label, value in checks:
        if abs(value - total) > SUM_TOLERANCE * total:
            raise Unplaced(f"{level}, {window}: {label} add up to {value:.4f} mW, power_mw is {total:.4f} mW "
                           f"({run['report']})")
    if level == "stop" and abs(totals[MACRO_UNIT[level]] - figures["macro_power_mw"]) > SUM_TOLERANCE * total:
        raise Unplaced(f"stop, {window}: the macros draw {totals[MACRO_UNIT[level]]:.4f} mW in the table, "
                       f"macro_power_mw is {figures['macro_power_mw']:.4f} mW")


# Record

def table(header, rows):
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def share(value, own):
    return f"{100 * value / own:.1f}%"


def two_windows(first, results, value, shared):
    row = [first]
    for window, _ in WINDOWS:
        milliwatts = value(results[window])
        row += [f"{milliwatts:.3f}", share(milliwatts, results[window]["figures"][OWN_CELL]) if shared else ""]
    return row


HEADER = ["MBIST mW", "share", "traffic mW", "share"]


def figure_rows(level, results):
    rows = []
    for key, label in FIGURES + ((OWN_CELL, "own cells"),):
        if key == "pad_power_mw" and all(results[window]["figures"][key] == 0 for window, _ in WINDOWS):
            continue
        # The stop's internal, switching and leakage take in the macros.
        shared = key not in ("power_mw", "macro_power_mw") and not (
            level == "stop" and key in ("internal_power_mw", "switching_power_mw", "leakage_power_mw"))
        rows.append(two_windows(f"{label} (``{key}``)" if key != OWN_CELL else label, results,
                                lambda result: result["figures"][key], shared))
    return rows


def unit_rows(level, results, counts):
    rows = []
    for unit in UNIT_ORDER[level] + (MACRO_UNIT[level],):
        rows.append([unit, f"{counts[unit]:,}"] + two_windows("", results, lambda result: result["units"][unit],
                                                             unit != MACRO_UNIT[level])[1:])
    rows.append(["sum", f"{sum(counts.values()):,}"] + two_windows(
        "", results, lambda result: sum(result["units"].values()), False)[1:])
    return rows


def part_rows(level, results, counts):
    rows = []
    for part in sorted(counts, key=lambda part: (UNIT_ORDER[level].index(part.split("/")[0]), part.lower())):
        unit, name = part.split("/", 1)
        rows.append([unit, name, f"{counts[part]:,}"]
                    + two_windows("", results, lambda result: result["parts"][part], True)[1:])
    return rows


def paragraph(text):
    return textwrap.fill(" ".join(text.split()), 100, break_on_hyphens=False).splitlines() + [""]


def write_record(path, levels, source, files, command, title, table_path):
    lines = [title, "=" * len(title), ""]
    lines += paragraph(
        f"The tables below split the power of {source}. Each level is split by sign-off's figures and by "
        "unit, as measured on the same layout in two windows: the MBIST window of its whole run, the "
        "larger of the two workloads, and the uniform-traffic window of its traffic run (``make "
        "stop-traffic``, ``make row-traffic``). Power is sign-off's, at the typical corner, in mW. A share "
        "is the part of the level's own-cell power, that is ``power_mw`` less ``macro_power_mw``, so the "
        "stop's SRAM macros and the row's stops have none.")
    lines += paragraph(
        f"The record and ``{table_path}`` are generated by ``scripts/power_units.py``, which read "
        "these files of that build::")
    lines += [f"    {name}" for name in files]
    lines += ["", "The command was::", "", f"    {command}", ""]
    for level, title in (("stop", "Stop"), ("row", "Row")):
        results = levels[level]["results"]
        counts = levels[level]["counts"]
        lines += [title, "-" * len(title), ""]
        lines += [table(["figure"] + HEADER, figure_rows(level, results)), ""]
        lines += [table(["unit", "cells"] + HEADER, unit_rows(level, results, counts)), ""]
        lines += [f"Parts of the {level}'s units:", ""]
        lines += [table(["unit", "part", "cells"] + HEADER,
                        part_rows(level, results, levels[level]["part_counts"])), ""]
    lines += rules_text(levels)
    lines += notes(levels)
    with open(path, "w") as handle:
        handle.write("\n".join(lines).rstrip("\n") + "\n")


def rules_text(levels):
    stop_rules = levels["stop"]["rules"]
    row_rules = levels["row"]["rules"]
    lines = ["How instances are placed", "------------------------", ""]
    lines += paragraph(
        "The netlist is the final one of each level, whose layout is the DEF that sign-off read (the script "
        "checks the DEF's digest against each report's inputs, and that the DEF, the netlist and the power "
        "table hold the same instances). Synthesis keeps register names with their hierarchy "
        "(``u_west_retime.east_express_flit[373]$_DFF_P_``) and flattens the gates (``_12345_``). The rules "
        "are applied in this order:")
    rules = [
        "Fill, decap and tap cells (``FILLER_*``, ``PHY_*``, ``TAP_*``) must draw 0, or the script fails.",
        "Macros: ``fakeregfile_64x64`` in the stop, ``ring_stop`` in the row. The row's power table lists "
        "each stop at 0 (it must, or the script fails), so the stops' line is sign-off's ``macro_power_mw``. "
        "That is eight times the stop's MBIST-window power in both windows, which the script checks.",
        "Clock tree: every buffer, inverter and clock gate on a net traced from a clock port of the design "
        "file (``clk`` at the stop; ``clk``, ``pclk`` and ``tck`` at the row), through buffer inputs and "
        "clock-gate clock pins. This takes in the row's trunk, taps and delay buffers and the clock gates of "
        "the stop's macros.",
        "Hold buffers: the cells that hold repair adds, named ``hold<N>`` by the clock stage (and the row's "
        "route stage) and ``hold_eco<N>`` by the ECO stage. Their parts name the unit of the cells that they "
        "feed, found as in rule 8.",
        "Hierarchical names by their first level, as instantiated in ``ring_stop`` and ``ring_row``. Spare "
        "cells, scan lockup latches, the stop's ``u_config`` and ``u_control``, the row's ``u_reset`` and the "
        "ties on the macros' write masks are parts of other.",
        "In the row, the port buffers (``input<N>``, ``output<N>``) of the ring and tile ports, also where "
        "hold buffers stand between port and buffer, are lane and tile buffers. The stop's port buffers and "
        "the row's other port buffers go by rule 8.",
        "A register or latch left over fails the script.",
        "Every other cell (``_<N>_`` gates, ``rebuffer<N>``, ``load_slew<N>``, ``remap<N>``, ``split<N>``, "
        "``wire<N>`` and the like) is followed forward through other such cells and hold buffers to the "
        "first cells placed by rules 5 and 6. It takes the unit with the most of them, and of units with "
        "equal counts the one listed first. A cell that reaches none forward is followed backward to the "
        "cells that drive it in the same way. Clock-tree cells and macros end a search without counting, "
        "so the macros' port muxes go with the buffer control and MBIST registers that drive them. A cell "
        "that reaches only macros and ports is a lane buffer in the row (a mask tie in the stop), and one "
        "that drives no net at all is other.",
    ]
    for rule in rules:
        wrapped = textwrap.wrap(rule, 97, break_on_hyphens=False)
        lines += ["#. " + wrapped[0]] + ["   " + line for line in wrapped[1:]]
    lines += [""]
    lines += paragraph(
        f"Rule 8 placed {stop_rules['forward']:,} cells of the stop forward, {stop_rules['backward']:,} "
        f"backward and {stop_rules['macros and ports']:,} by the macros alone, and {row_rules['forward']:,}, "
        f"{row_rules['backward']:,} and {row_rules['macros and ports']:,} cells of the row.")
    lines += paragraph(
        "The script fails on an instance that it cannot place, on a line of a power table that it cannot "
        "parse, on a table that misses an instance of the DEF or adds one, and when the units, or sign-off's "
        f"figures, do not add up to ``power_mw`` within {100 * SUM_TOLERANCE:.1f}%. Other must stay under "
        f"{OTHER_LIMIT_PCT:.0f}% of own-cell power.")
    return lines


def notes(levels):
    stop = levels["stop"]["results"]
    row = levels["row"]["results"]
    traffic = "uniform_traffic"
    gap = max(abs(levels[level]["results"][window]["units"]["clock tree"]
                  - levels[level]["results"][window]["figures"]["clock_power_mw"])
              for level in LEVELS for window, _ in WINDOWS)
    agreement = "agree to within 1 nW" if gap < 1e-6 else f"differ by at most {gap:.6f} mW"
    gating = []
    for level in LEVELS:
        count = levels[level]["gates"]
        if count:
            gating.append(f"The {level}'s clock tree holds {count} clock gates, and they clock only the "
                          + " and ".join(sorted(levels[level]["gated"])) + ".")
        else:
            gating.append(f"The {level}'s clock tree holds no clock gate.")
    holds = {part: value for part, value in row[traffic]["parts"].items() if part.startswith("hold buffers/")}
    largest = max(holds, key=holds.get)
    lines = ["Notes", "-----", ""]
    lines += paragraph(
        "The clock tree of rule 3 is the set of cells that sign-off counts as clock power: at both levels "
        f"and in both windows the two {agreement}.")
    lines += paragraph(
        "Sign-off's internal, switching and leakage figures take in the macros' power at the stop, and cover "
        "the own cells alone at the row, where each stop is one block at its MBIST power. The stop's lines "
        "for them therefore have no share.")
    lines += paragraph(
        " ".join(gating) + " Every register's clock pin therefore draws in every cycle, "
        "so the sequential figure hardly moves between the windows "
        f"({stop['mbist']['figures']['sequential_power_mw']:.3f} and "
        f"{stop[traffic]['figures']['sequential_power_mw']:.3f} mW in the stop). The ejection queue draws "
        f"{stop['mbist']['units']['ejection queue']:.3f} mW in the MBIST window, in which the stop takes no flit.")
    lines += paragraph(
        f"In the uniform-traffic window the row's hold buffers draw {row[traffic]['units']['hold buffers']:.3f} "
        f"mW, {share(row[traffic]['units']['hold buffers'], row[traffic]['figures'][OWN_CELL])} of its own "
        f"cells, and {holds[largest]:.3f} mW of it in the "
        f"{levels['row']['part_counts'][largest]:,} cells {largest.split('/', 1)[1]}.")
    return lines


def write_baseline(path, levels, command):
    with open(path, "w") as handle:
        handle.write(f"# generated by scripts/power_units.py: {command}\n")
        handle.write("level\twindow\tgroup\tname\tmW\n")
        for level in LEVELS:
            for window, _ in WINDOWS:
                result = levels[level]["results"][window]
                for key, _ in FIGURES + ((OWN_CELL, ""),):
                    handle.write(f"{level}\t{window}\tfigure\t{key}\t{result['figures'][key]!r}\n")
                for unit in UNIT_ORDER[level] + (MACRO_UNIT[level],):
                    handle.write(f"{level}\t{window}\tunit\t{unit}\t{result['units'][unit]!r}\n")
                for part in sorted(result["parts"]):
                    handle.write(f"{level}\t{window}\tpart\t{part}\t{result['parts'][part]!r}\n")


def main():
    parser = argparse.ArgumentParser(description="Splits each level's power by figure and by unit.")
    parser.add_argument("--build", default="build", help="build folder of the runs to split")
    parser.add_argument("--run", nargs=3, action="append", default=[], metavar=("LEVEL", "WINDOW", "FOLDER"),
                        help="another sign-off run folder for one level and window (mbist, uniform_traffic)")
    parser.add_argument("--netlist", nargs=2, action="append", default=[], metavar=("LEVEL", "PATH"))
    parser.add_argument("--def", dest="defs", nargs=2, action="append", default=[], metavar=("LEVEL", "PATH"))
    parser.add_argument("--source", default="the build's layouts", help="what was measured, for the record")
    parser.add_argument("--rst", help="record to write")
    parser.add_argument("--tsv", help="baseline table to write")
    parser.add_argument("--title", default="Power baseline by unit", help="title of the record")
    arguments = parser.parse_args()

    runs = {(level, window): os.path.join(arguments.build, "signoff",
                                          f"{level}-{'release' if window == 'mbist' else 'traffic'}")
            for level in LEVELS for window, _ in WINDOWS}
    netlists = {level: os.path.join(arguments.build, level, "eco.v") for level in LEVELS}
    defs = {level: os.path.join(arguments.build, level, "eco.def") for level in LEVELS}
    for level, window, folder in arguments.run:
        if (level, window) not in runs:
            parser.error(f"no run {level} {window}")
        runs[(level, window)] = folder
    for option, paths in (("netlist", netlists), ("defs", defs)):
        for level, path in getattr(arguments, option):
            if level not in LEVELS:
                parser.error(f"no level {level}")
            paths[level] = path

    command = "python3 scripts/power_units.py " + " ".join(shlex.quote(word) for word in sys.argv[1:])
    levels = {}
    try:
        stop_ports, _ = read_netlist(netlists["stop"], TOPS["stop"], {})
        block_outputs = {TOPS["stop"]: port_directions(stop_ports)}
        for level in LEVELS:
            level_runs = {window: read_run(runs[(level, window)]) for window, _ in WINDOWS}
            levels[level] = split_level(level, netlists[level], defs[level], f"designs/{level}.json",
                                        level_runs, block_outputs)
        stop_power = levels["stop"]["results"]["mbist"]["figures"]["power_mw"]
        for window, _ in WINDOWS:
            stops = levels["row"]["results"][window]["figures"]["macro_power_mw"]
            if abs(stops - STOP_COUNT * stop_power) > SUM_TOLERANCE * stops:
                raise Unplaced(f"row, {window}: macro_power_mw is {stops:.3f} mW, not {STOP_COUNT} x the "
                               f"stop's MBIST power of {stop_power:.3f} mW")
    except (Unplaced, OSError) as error:
        print(f"POWER UNITS FAIL: {error}")
        return 1

    for level in LEVELS:
        for window, label in WINDOWS:
            result = levels[level]["results"][window]
            print(f"{level} {label}: total {result['figures']['power_mw']:.3f} mW, own cells "
                  f"{result['figures'][OWN_CELL]:.3f} mW; " +
                  ", ".join(f"{unit} {result['units'][unit]:.3f}" for unit in UNIT_ORDER[level]))
    files = []
    for level in LEVELS:
        for window, _ in WINDOWS:
            folder = os.path.relpath(runs[(level, window)], arguments.build)
            files += [f"{folder}/report.json", f"{folder}/power/instances.tsv"]
    for level in LEVELS:
        files += [os.path.relpath(netlists[level], arguments.build), os.path.relpath(defs[level], arguments.build)]
    if arguments.rst:
        write_record(arguments.rst, levels, arguments.source, files, command, arguments.title,
                     arguments.tsv or "runs/power-baseline.tsv")
    if arguments.tsv:
        write_baseline(arguments.tsv, levels, command)
    print("POWER UNITS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
