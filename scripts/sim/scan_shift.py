#!/usr/bin/env python3
"""Write a scan shift testbench for a netlist from its chain file."""
import argparse
import os
import re
import sys

PORT_DECLARATION = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*;")
CELL_INSTANCE = re.compile(r"^\s*([A-Za-z0-9_]+)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
CHAIN_LINE = re.compile(r"^(\d+)\s+(\d+)\s+(\S+)(?:\s+(\d+))?$")
SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_")
LOCKUP_LATCH = re.compile(r"^D[HL]Lx\d+_ASAP7_75t_")
PARTITION = re.compile(r"^u_stop_\d+$")


def fail(message):
    sys.exit("scan_shift: " + message)


def read_netlist(path, top):
    """Ports of the top module and the cell type of each of its instances."""
    ports = []
    cells = {}
    inside = False
    with open(path) as netlist:
        for line in netlist:
            if line.startswith("module "):
                inside = line.split()[1].split("(")[0] == top
                continue
            if not inside:
                continue
            if line.startswith("endmodule"):
                break
            match = PORT_DECLARATION.match(line)
            if match:
                width = 1 if match.group(2) is None else int(match.group(2)) - int(match.group(3)) + 1
                ports.append((match.group(1), match.group(4), width))
                continue
            match = CELL_INSTANCE.match(line)
            if match and match.group(1) not in ("wire", "input", "output", "assign"):
                name = match.group(2).lstrip("\\")
                cells[name] = match.group(1)
    if not ports:
        fail("no module %s in %s" % (top, path))
    return ports, cells


def read_chains(path):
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
            entries.append((int(position), element.replace("\\", ""), None if flops is None else int(flops)))
    if sorted(chains) != list(range(len(chains))) or not chains:
        fail("%s: chains are not numbered 0 to n-1" % path)
    return chains


def read_order(path):
    """Chains of the hand-off chain file: ports, length, sense at scan-out and the scan flops."""
    chains = []
    with open(path) as order_file:
        for number, line in enumerate(order_file, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "chain":
                if len(words) != 10 or words[2::2] != ["in", "out", "length", "sense_out"] or int(words[1]) != len(chains):
                    fail("%s:%d: unparsed chain line: %s" % (path, number, line.strip()))
                chains.append({"in": words[3], "out": words[5], "length": int(words[7]),
                               "sense_out": words[9] == "-", "flops": []})
            elif len(words) >= 6 and chains and words[5] in "+-":
                if words[0] != "-":
                    chains[-1]["flops"].append((int(words[0]), words[1], words[5] == "-"))
            else:
                fail("%s:%d: unparsed line: %s" % (path, number, line.strip()))
    for number, chain in enumerate(chains):
        bits = [bit for bit, _, _ in chain["flops"]]
        if bits != list(range(1, chain["length"] + 1)):
            fail("%s: chain %d lists bits other than 1 to %d" % (path, number, chain["length"]))
    return chains


def check_order(order, path, counts, scan_in, scan_out):
    """The hand-off chain file against the chains that the bench shifts."""
    if len(order) != len(counts):
        fail("%s: %d chains, the chain file has %d" % (path, len(order), len(counts)))
    for number, (chain, (flops, invert)) in enumerate(zip(order, counts)):
        if (chain["in"], chain["out"]) != ("%s[%d]" % (scan_in, number), "%s[%d]" % (scan_out, number)):
            fail("%s: chain %d runs from %s to %s" % (path, number, chain["in"], chain["out"]))
        if chain["length"] != flops or chain["sense_out"] != bool(invert):
            fail("%s: chain %d has %d flops and sense %s, the netlist %d and %s" % (
                path, number, chain["length"], "-" if chain["sense_out"] else "+", flops, "-" if invert else "+"))


def hierarchical(name):
    """A cell's instance path as a hierarchical reference below the bench's dut."""
    parts = []
    for part in name.split("/"):
        parts.append(part if re.match(r"^[A-Za-z_][A-Za-z0-9_$]*$", part) else "\\%s " % part)
    return "dut." + ".".join(parts)


def flop_counts(chains, path, cells, scan_in, scan_out, segments):
    """Flops and inversions of each chain, checked against the netlist."""
    counts = []
    for chain, entries in sorted(chains.items()):
        if entries[0][1] != "%s[%d]" % (scan_in, chain) or entries[-1][1] != "%s[%d]" % (scan_out, chain):
            fail("%s: chain %d runs from %s to %s" % (path, chain, entries[0][1], entries[-1][1]))
        flops = 0
        inversions = 0
        for position, element, segment_flops in entries[1:-1]:
            if segment_flops is not None:
                if not PARTITION.match(element) or segments is None:
                    fail("%s: chain %d position %d: segment %s not expected" % (path, chain, position, element))
                if segment_flops != segments[chain][0]:
                    fail("%s: chain %d: %s has %d flops, the stop's chain %d has %d"
                         % (path, chain, element, segment_flops, chain, segments[chain][0]))
                flops += segments[chain][0]
                inversions += segments[chain][1]
                continue
            cell = cells.get(element)
            if cell is None:
                fail("%s: chain %d position %d: no instance %s in the netlist" % (path, chain, position, element))
            if SCAN_FLOP.match(cell):
                flops += 1
                inversions += 1
            elif not LOCKUP_LATCH.match(cell):
                fail("%s: chain %d position %d: %s is a %s, not a scan flop or latch" % (path, chain, position, element, cell))
        counts.append((flops, inversions % 2))
    return counts


def write_bench(output, top, ports, counts, clocks, scan_in, scan_out, cycles, order=None):
    high_inputs = {"scan_en", "scan_mode", "rst_n", "apb_presetn", "tap_trst_n"}
    chain_count = len(counts)
    lines = ["`timescale 1ns/1ps", "// Generated by scripts/sim/scan_shift.py from the netlist and its chain file", "module tb;"]
    for direction, name, width in ports:
        vector = "" if width == 1 else "[%d:0] " % (width - 1)
        if direction == "input" and name not in clocks and name != scan_in:
            value = "1'b1" if name in high_inputs else "'0"
            lines.append("  logic %s%s = %s;" % (vector, name, value))
        else:
            lines.append("  logic %s%s;" % (vector, name))
    lines.append("")
    lines.append("  %s dut (" % top)
    lines.append(",\n".join("    .%s(%s)" % (name, name) for _, name, _ in ports))
    lines.append("  );")
    lines.append("""
  localparam int CHAINS = %(chains)d;
  localparam int CYCLES = %(cycles)d;
  int chain_flops [CHAINS] = '{%(flops)s};
  bit chain_inverts [CHAINS] = '{%(inverts)s};

  // One shift clock for every domain
  logic shift_clock = 1'b0;
  always #5 shift_clock = ~shift_clock;
%(clock_assigns)s

  logic [CHAINS-1:0] sent [CYCLES];
  logic [CHAINS-1:0] seen [CYCLES];
  int failures = 0;

%(cell_declarations)s
  // Shift
  initial begin
    automatic int seed = 1;
    void'($value$plusargs("seed=%%d", seed));
    void'($urandom(seed));
    %(scan_in)s = '0;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge shift_clock);
      sent[cycle] = $urandom();
      %(scan_in)s = sent[cycle];
      #4.5;
      seen[cycle] = %(scan_out)s;
      if (CELLS > 0 && cycle >= CYCLES - CELL_CYCLES) check_cells(cycle);
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int compared = 0;
      automatic int wrong = 0;
      for (int cycle = chain_flops[chain] + 1; cycle < CYCLES; cycle++) begin
        automatic logic expected = sent[cycle - chain_flops[chain]][chain] ^ chain_inverts[chain];
        compared++;
        if (seen[cycle][chain] !== expected) begin
          wrong++;
          if (wrong <= 3) begin
            $display("chain %%0d cycle %%0d: scan out %%b, expected %%b", chain, cycle, seen[cycle][chain], expected);
          end
        end
      end
      if (wrong != 0) begin
        failures++;
        report_match(chain);
      end
      $display("chain %%0d: %%0d flops, %%0s, %%0d bits compared, %%0d wrong", chain, chain_flops[chain],
               chain_inverts[chain] ? "inverting" : "not inverting", compared, wrong);
    end

    if (CELLS > 0) begin
      $display("cells: %%0d scan flops in the chain file, %%0d values compared, %%0d wrong", CELLS, cell_compared,
               cell_wrong);
      if (cell_wrong != 0 || cell_compared == 0) failures++;
    end
    if (failures == 0) begin
      $display("SCAN PASS %%0d chains", CHAINS);
    end else begin
      $error("SCAN FAIL %%0d of %%0d chains", failures, CHAINS);
    end
    $finish;
  end

  // Each flop of the chain file holds the bit sent BIT cycles ago, in its sense;
  // its QN shows the complement.
  task automatic check_cells(int cycle);
    for (int index = 0; index < CELLS; index++) begin
      automatic int from = cycle - cell_bit[index];
      if (from < 0) continue;
      cell_compared++;
      if (cell_qn[index] !== ~(sent[from][cell_chain[index]] ^ cell_sense[index])) begin
        cell_wrong++;
        if (cell_wrong <= 5) begin
          $display("flop %%0d (chain %%0d bit %%0d) at cycle %%0d: QN %%b, expected %%b", index, cell_chain[index],
                   cell_bit[index], cycle, cell_qn[index], ~(sent[from][cell_chain[index]] ^ cell_sense[index]));
        end
      end
    end
  endtask

  // Length and polarity that the output stream does follow, if any
  task automatic report_match(int chain);
    for (int delay = 0; delay < CYCLES / 2; delay++) begin
      for (int invert = 0; invert < 2; invert++) begin
        automatic bit follows = 1'b1;
        for (int cycle = CYCLES / 2; cycle < CYCLES; cycle++) begin
          if (seen[cycle][chain] !== (sent[cycle - delay][chain] ^ invert[0])) begin
            follows = 1'b0;
            break;
          end
        end
        if (follows) begin
          $display("chain %%0d: output follows the input after %%0d cycles, %%0s", chain, delay,
                   invert ? "inverted" : "not inverted");
          return;
        end
      end
    end
    $display("chain %%0d: output follows the input at no length or polarity", chain);
  endtask

endmodule""" % {
        "chains": chain_count,
        "cycles": cycles,
        "flops": ", ".join(str(flops) for flops, _ in counts),
        "inverts": ", ".join(str(invert) for _, invert in counts),
        "clock_assigns": "\n".join("  assign %s = shift_clock;" % clock for clock in clocks),
        "scan_in": scan_in,
        "scan_out": scan_out,
        "cell_declarations": cell_declarations(order),
    })
    with open(output, "w") as bench:
        bench.write("\n".join(lines) + "\n")


def cell_declarations(order):
    cells = [(number, bit, name, sense) for number, chain in enumerate(order or [])
             for bit, name, sense in chain["flops"]]
    lines = ["  // Scan flops of the hand-off chain file, checked in the last cycles of the shift",
             "  localparam int CELLS = %d;" % len(cells),
             "  localparam int CELL_CYCLES = 8;",
             "  int cell_compared = 0;",
             "  int cell_wrong = 0;"]
    if not cells:
        lines += ["  logic cell_qn [1];", "  int cell_chain [1];", "  int cell_bit [1];", "  bit cell_sense [1];"]
        return "\n".join(lines) + "\n"
    lines.append("  logic cell_qn [CELLS];")
    lines.append("  int cell_chain [CELLS] = '{%s};" % ", ".join(str(number) for number, _, _, _ in cells))
    lines.append("  int cell_bit [CELLS] = '{%s};" % ", ".join(str(bit) for _, bit, _, _ in cells))
    lines.append("  bit cell_sense [CELLS] = '{%s};" % ", ".join(str(int(sense)) for _, _, _, sense in cells))
    for index, (_, _, name, _) in enumerate(cells):
        lines.append("  assign cell_qn[%d] = %s.QN;" % (index, hierarchical(name)))
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--scan-in", required=True)
    parser.add_argument("--scan-out", required=True)
    parser.add_argument("--clocks", nargs="+", required=True)
    parser.add_argument("--stop-netlist", help="netlist of the partition in u_stop_N segments")
    parser.add_argument("--stop-chains", help="chain file of that partition")
    parser.add_argument("--order", help="hand-off chain file, checked cell by cell")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    inputs = [args.netlist, args.chains] + [path for path in (args.stop_netlist, args.stop_chains, args.order) if path]
    missing = [path for path in inputs if not os.path.isfile(path)]
    if missing:
        fail("missing input: %s" % " ".join(missing))
    if bool(args.stop_netlist) != bool(args.stop_chains):
        fail("--stop-netlist and --stop-chains go together")

    ports, cells = read_netlist(args.netlist, args.top)
    names = {name for _, name, _ in ports}
    for name in args.clocks + [args.scan_in, args.scan_out]:
        if name not in names:
            fail("%s has no port %s" % (args.top, name))

    segments = None
    if args.stop_chains:
        _, stop_cells = read_netlist(args.stop_netlist, "ring_stop")
        stop_chains = read_chains(args.stop_chains)
        segments = flop_counts(stop_chains, args.stop_chains, stop_cells, "west_scan_in", "east_scan_out", None)

    chains = read_chains(args.chains)
    counts = flop_counts(chains, args.chains, cells, args.scan_in, args.scan_out, segments)
    if len(counts) != dict((name, width) for _, name, width in ports)[args.scan_in]:
        fail("%d chains for a %d-bit %s" % (len(counts), dict((n, w) for _, n, w in ports)[args.scan_in], args.scan_in))

    # A stream three times the longest chain, so every flop sees many changes
    cycles = 3 * max(flops for flops, _ in counts) + 16
    order = None
    if args.order:
        order = read_order(args.order)
        check_order(order, args.order, counts, args.scan_in, args.scan_out)
    write_bench(args.output, args.top, ports, counts, args.clocks, args.scan_in, args.scan_out, cycles, order)
    for chain, (flops, invert) in enumerate(counts):
        print("chain %d: %d flops, %s" % (chain, flops, "inverting" if invert else "not inverting"))


if __name__ == "__main__":
    main()
