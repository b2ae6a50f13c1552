#!/usr/bin/env python3
"""Copy netlists for simulation on the kit's cell models."""
import argparse
import glob
import os
import re
import sys

MODULE = re.compile(r"^\s*(?:module|primitive)\s+([A-Za-z_][A-Za-z0-9_$]*)")
INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
# The kit models only its RVT cells. A cell's logic does not depend on its
# threshold voltage, so LVT and SLVT cells are mapped to their RVT twins.
FLAVOUR = re.compile(r"_ASAP7_75t_(?:SL|L)\b")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg", "supply0", "supply1"}


def defined_modules(paths):
    names = set()
    for path in paths:
        with open(path, errors="replace") as source:
            for line in source:
                match = MODULE.match(line)
                if match:
                    names.add(match.group(1))
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--models", nargs="+", required=True, help="cell and macro model files")
    parser.add_argument("--output", required=True)
    parser.add_argument("netlists", nargs="+")
    args = parser.parse_args()

    model_files = [path for pattern in args.models for path in sorted(glob.glob(pattern))]
    missing_files = [path for path in args.netlists + model_files if not os.path.isfile(path)]
    if missing_files or not model_files:
        sys.exit("netlist_cells: missing input: %s" % " ".join(missing_files or args.models))

    known = defined_modules(model_files) | defined_modules(args.netlists)
    used = {}
    renamed = 0
    partial = "%s.%d.new" % (args.output, os.getpid())
    with open(partial, "w") as output:
        for path in args.netlists:
            with open(path) as netlist:
                for line in netlist:
                    match = INSTANCE.match(line)
                    if match and match.group(1) not in KEYWORDS:
                        cell = match.group(1)
                        mapped = FLAVOUR.sub("_ASAP7_75t_R", cell)
                        if mapped != cell:
                            line = line.replace(cell, mapped, 1)
                            renamed += 1
                        used[mapped] = used.get(mapped, 0) + 1
                    output.write(line)

    unmodelled = sorted(cell for cell in used if cell not in known)
    if unmodelled:
        os.remove(partial)
        sys.exit("netlist_cells: no model for %s" % " ".join(unmodelled))
    os.replace(partial, args.output)
    print("netlist_cells: %d instances of %d cell types, %d mapped to RVT, in %s"
          % (sum(used.values()), len(used), renamed, args.output))


if __name__ == "__main__":
    main()
