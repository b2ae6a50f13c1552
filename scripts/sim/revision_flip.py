#!/usr/bin/env python3
"""Copy a row netlist with one IDCODE version bit flipped, as a metal revision would."""
import argparse
import re
import sys

# One line a cell, as the layout writes it: CELL \u_tap.u_revision_N.u_SIDE  (.PIN(NET));
REVISION_CELL = re.compile(
    r"^(\s*TIE(?:HI|LO)x1_ASAP7_75t_\w+\s+\\u_tap\.u_revision_(\d+)\.u_(high|low)\s+\(\s*\.[HL]\()([^)\s]+)(\)\s*\);.*)$"
)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bit", type=int, required=True, help="revision cell pair, 0 for IDCODE bit 28")
    parser.add_argument("--idcode", help="IDCODE of the netlist as given (hex), to name the one it reads after the flip")
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()

    with open(args.netlist) as source:
        lines = source.readlines()

    # The pair's two nets trade cells, so the bit's load moves to the other tie.
    found = {}
    for number, line in enumerate(lines):
        match = REVISION_CELL.match(line)
        if match and int(match.group(2)) == args.bit:
            found[match.group(3)] = (number, match)
    if sorted(found) != ["high", "low"]:
        sys.exit("revision_flip: pair %d not found as two one-line cells in %s (found: %s)"
                 % (args.bit, args.netlist, " ".join(sorted(found)) or "none"))

    high_line, high = found["high"]
    low_line, low = found["low"]
    lines[high_line] = high.group(1) + low.group(4) + high.group(5) + "\n"
    lines[low_line] = low.group(1) + high.group(4) + low.group(5) + "\n"
    with open(args.output, "w") as output:
        output.writelines(lines)
    print("revision_flip: pair %d, net %s now on u_low and net %s on u_high, in %s"
          % (args.bit, high.group(4), low.group(4), args.output))
    if args.idcode:
        # Whichever cell drove the bit, the other one now does.
        idcode = int(args.idcode, 16)
        print("revision_flip: IDCODE %08x reads %08x after the flip" % (idcode, idcode ^ (1 << (28 + args.bit))))


if __name__ == "__main__":
    main()
