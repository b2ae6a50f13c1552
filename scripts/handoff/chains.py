#!/usr/bin/env python3
"""Scan chain order for integration, traced in the final netlist along the flow's chain files."""
import argparse
import os
import re
import sys

CHAIN_LINE = re.compile(r"^(\d+)\s+(\d+)\s+(\S+)(?:\s+(\d+))?$")
PORT_DECLARATION = re.compile(r"^(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)$", re.S)
INSTANCE = re.compile(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", re.S)
SCAN_FLOP = re.compile(r"^SDF([HL])x\d+_ASAP7_75t_")
LOCKUP_LATCH = re.compile(r"^D([HL])Lx\d+_ASAP7_75t_")
BUFFER = re.compile(r"^(BUF|HB\d)\w*_ASAP7_75t_")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_")
CLOCK_GATE = re.compile(r"^ICGx\w*_ASAP7_75t_")
PARTITION = re.compile(r"^u_stop_\d+$")
CELL_OUTPUTS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}


def fail(message):
    sys.exit("chains: FAIL: " + message)


def plain(name):
    return name.strip().lstrip("\\").replace("\\", "")


class Netlist:
    """One module of a flat netlist: ports, cells and the driver of each net."""

    def __init__(self, path, top, partitions=None):
        self.path = path
        self.top = top
        self.inputs = set()
        self.outputs = set()
        self.cells = {}
        self.drivers = {}
        self.partitions = partitions or {}
        self.read()

    def read(self):
        with open(self.path) as netlist:
            text = re.sub(r"//[^\n]*", "", netlist.read())
        match = re.search(r"\bmodule\s+%s\b(.*?)\bendmodule\b" % re.escape(self.top), text, re.S)
        if not match:
            fail("no module %s in %s" % (self.top, self.path))
        body = match.group(1)
        for statement in body.split(";")[1:]:
            statement = " ".join(statement.split())
            if not statement:
                continue
            keyword = statement.split()[0]
            if keyword in ("input", "output", "inout"):
                declaration = PORT_DECLARATION.match(statement)
                if not declaration:
                    fail("%s: unparsed port declaration: %s" % (self.path, statement[:80]))
                direction, high, low, name = declaration.groups()
                bits = [name] if high is None else [
                    "%s[%d]" % (name, bit) for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1)]
                (self.inputs if direction == "input" else self.outputs).update(bits)
                for bit in bits:
                    if direction == "input":
                        self.drivers[bit] = ("port", bit)
            elif keyword in ("wire", "supply0", "supply1"):
                continue
            elif keyword == "assign":
                left, right = [plain(side) for side in statement[len("assign"):].split("=")]
                self.drivers[left] = ("assign", right)
            else:
                self.add_instance(statement)

    def add_instance(self, statement):
        match = INSTANCE.match(statement)
        if not match:
            fail("%s: unparsed statement: %s" % (self.path, statement[:80]))
        cell, name, connections = match.groups()
        name = plain(name)
        pins = {}
        for pin, net in CONNECTION.findall(connections):
            if net.startswith("{"):
                bits = [plain(bit) for bit in net.strip("{}").split(",")]
                for offset, bit in enumerate(bits):
                    pins["%s[%d]" % (pin, len(bits) - 1 - offset)] = bit
            elif net:
                pins[pin] = plain(net)
        self.cells[name] = (cell, pins)
        outputs = self.partitions.get(cell)
        for pin, net in pins.items():
            if (pin in outputs) if outputs is not None else (pin in CELL_OUTPUTS):
                self.drivers[net] = (name, pin)

    def trace(self, net):
        """The cell pin or input port behind buffers and inverters, and the inversions on the way."""
        inverted = 0
        for _ in range(10000):
            driver = self.drivers.get(net)
            if driver is None:
                return None, inverted
            name, pin = driver
            if name == "port":
                return driver, inverted
            if name == "assign":
                net = pin
                continue
            cell, pins = self.cells[name]
            if BUFFER.match(cell) or INVERTER.match(cell):
                inverted ^= 1 if INVERTER.match(cell) else 0
                net = pins.get("A")
                continue
            return driver, inverted
        fail("%s: loop behind net %s" % (self.path, net))

    def clock(self, name, pin="CLK"):
        """Clock port that reaches a cell's clock pin, through the tree and its gates, and whether inverted."""
        net = self.cells[name][1].get(pin)
        inverted = 0
        for _ in range(10000):
            driver, flips = self.trace(net)
            inverted ^= flips
            if driver is None:
                fail("%s: clock pin %s/%s has no driver" % (self.path, name, pin))
            if driver[0] == "port":
                return driver[1], inverted
            cell, pins = self.cells[driver[0]]
            if not CLOCK_GATE.match(cell):
                fail("%s: clock pin %s/%s is driven by %s (%s), not by a port or clock gate" % (
                    self.path, name, pin, driver[0], cell))
            net = pins.get("CLK")
        fail("%s: loop in the clock of %s" % (self.path, name))


def read_chain_file(path):
    chains = {}
    with open(path) as chain_file:
        for number, line in enumerate(chain_file, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            match = CHAIN_LINE.match(line)
            if not match:
                fail("%s:%d: unparsed line: %s" % (path, number, line))
            chain, position, element, flops = match.groups()
            entries = chains.setdefault(int(chain), [])
            if int(position) != len(entries):
                fail("%s:%d: position %s where %d is due" % (path, number, position, len(entries)))
            entries.append((plain(element), None if flops is None else int(flops)))
    if not chains or sorted(chains) != list(range(len(chains))):
        fail("%s: chains are not numbered 0 to n-1" % path)
    return chains


def trace_chains(netlist, chains, scan_in, scan_out, segments=None):
    """Each chain as its cells in shift order, checked link by link against the netlist.

    A cell is (instance, cell type, clock port, edge, sense); a partition's cells
    come from its own traced chains, with the instance path in front.
    """
    traced = []
    for number, entries in sorted(chains.items()):
        first, last = entries[0][0], entries[-1][0]
        if first != "%s[%d]" % (scan_in, number) or last != "%s[%d]" % (scan_out, number):
            fail("chain %d runs from %s to %s" % (number, first, last))
        if first not in netlist.inputs or last not in netlist.outputs:
            fail("%s: chain %d: %s or %s is no port of %s" % (netlist.path, number, first, last, netlist.top))
        source = ("port", first)
        sense = 0
        cells = []
        for position, (element, flops) in enumerate(entries[1:], 1):
            where = "%s: chain %d position %d (%s)" % (netlist.path, number, position, element)
            if position == len(entries) - 1:
                driver, inverted = netlist.trace(element)
                if driver != source:
                    fail("%s: driven by %s, not by %s" % (where, driver, source))
                traced.append((number, first, last, cells, sense ^ inverted))
                break
            if element not in netlist.cells:
                fail("%s: no such instance" % where)
            cell, pins = netlist.cells[element]
            if flops is not None or (segments is not None and PARTITION.match(element)):
                if segments is None or flops is None:
                    fail("%s: a partition segment where none is expected" % where)
                segment = None
                for bit, (_, _, _, segment_cells, segment_sense) in enumerate(segments):
                    driver, inverted = netlist.trace(pins.get("west_scan_in[%d]" % bit))
                    if driver == source:
                        segment = bit
                        break
                if segment is None:
                    fail("%s: no west_scan_in bit is driven by %s" % (where, source))
                segment_cells, segment_sense = segments[segment][3], segments[segment][4]
                count = sum(1 for entry in segment_cells if entry[5] != "lockup")
                if count != flops:
                    fail("%s: the chain file gives %d flops, the partition's chain %d has %d" % (where, flops, segment, count))
                sense ^= inverted
                port, clock_inverted = netlist.clock(element, "clk")
                for name, type_name, _, edge, cell_sense, kind in segment_cells:
                    if clock_inverted:
                        edge = {"rise": "fall", "fall": "rise", "high": "low", "low": "high"}[edge]
                    cells.append((element + "/" + name, type_name, port, edge, cell_sense ^ sense, kind))
                sense ^= segment_sense
                source = (element, "east_scan_out[%d]" % segment)
                continue
            flop = SCAN_FLOP.match(cell)
            latch = LOCKUP_LATCH.match(cell)
            if not flop and not latch:
                fail("%s: a %s, not a scan flop or lockup latch" % (where, cell))
            driver, inverted = netlist.trace(pins.get("SI" if flop else "D"))
            if driver != source:
                fail("%s: scan input driven by %s, not by %s" % (where, driver, source))
            sense ^= inverted
            port, clock_inverted = netlist.clock(element)
            if flop:
                edge = ("rise" if flop.group(1) == "H" else "fall") if not clock_inverted else \
                       ("fall" if flop.group(1) == "H" else "rise")
            else:
                edge = ("high" if latch.group(1) == "H" else "low") if not clock_inverted else \
                       ("low" if latch.group(1) == "H" else "high")
            cells.append((element, cell, port, edge, sense, "flop" if flop else "lockup"))
            output = "QN" if "QN" in pins else "Q"
            if output not in pins:
                fail("%s: no Q or QN" % where)
            sense ^= 1 if output == "QN" else 0
            source = (element, output)
    return traced


def write_chains(path, top, sources, traced):
    lines = [
        "# Scan chains of %s, in shift order: generated by scripts/handoff/chains.py from %s; do not edit"
        % (top, ", ".join(sources)),
        "# chain NUMBER in SCAN_IN out SCAN_OUT length SCAN_CELLS sense_out SENSE",
        "# BIT INSTANCE CELL CLOCK EDGE SENSE [MARKS]",
        "# BIT counts scan flops from the scan-in side (1 to length); a lockup latch holds no bit and shows '-'.",
        "# EDGE is the flop's active edge or the latch's open phase at its clock port; SENSE is '+' where the",
        "# cell's scan input carries the scan-in value, '-' where it carries its complement.",
        "# MARKS: lockup (a lockup latch), partition (first cell after a change of partition),",
        "# domain (first cell after a change of clock port).",
    ]
    for number, scan_in, scan_out, cells, sense_out in traced:
        length = sum(1 for cell in cells if cell[5] != "lockup")
        lines.append("")
        lines.append("chain %d in %s out %s length %d sense_out %s" % (
            number, scan_in, scan_out, length, "-" if sense_out else "+"))
        bit = 0
        previous = None
        for name, cell, port, edge, sense, kind in cells:
            marks = []
            if kind == "lockup":
                marks.append("lockup")
            else:
                bit += 1
            partition = name.split("/")[0] if "/" in name else ""
            if previous is not None:
                if partition != previous[0]:
                    marks.append("partition")
                if port != previous[1]:
                    marks.append("domain")
            previous = (partition, port)
            lines.append(" ".join([str(bit) if kind != "lockup" else "-", name, cell, port, edge,
                                   "-" if sense else "+"] + marks))
    with open(path, "w") as output:
        output.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", required=True, help="the flow's chain file")
    parser.add_argument("--scan-in", required=True)
    parser.add_argument("--scan-out", required=True)
    parser.add_argument("--stop-netlist", help="netlist of the partition in u_stop_N segments")
    parser.add_argument("--stop-chains", help="the partition's chain file")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    inputs = [args.netlist, args.chains] + [path for path in (args.stop_netlist, args.stop_chains) if path]
    for path in inputs:
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            fail("missing or empty input %s" % path)
    if bool(args.stop_netlist) != bool(args.stop_chains):
        fail("--stop-netlist and --stop-chains go together")

    segments = None
    partitions = None
    if args.stop_netlist:
        stop = Netlist(args.stop_netlist, "ring_stop")
        segments = trace_chains(stop, read_chain_file(args.stop_chains), "west_scan_in", "east_scan_out")
        partitions = {"ring_stop": stop.outputs | {re.sub(r"\[\d+\]$", "", port) for port in stop.outputs}}

    netlist = Netlist(args.netlist, args.top, partitions)
    traced = trace_chains(netlist, read_chain_file(args.chains), args.scan_in, args.scan_out, segments)
    sources = inputs
    write_chains(args.output, args.top, sources, traced)
    for number, _, _, cells, sense_out in traced:
        print("chain %d: %d scan cells, %d lockup latches, sense_out %s" % (
            number, sum(1 for cell in cells if cell[5] != "lockup"), sum(1 for cell in cells if cell[5] == "lockup"),
            "-" if sense_out else "+"))


if __name__ == "__main__":
    main()
