#!/usr/bin/env python3
"""Digest of a level's base layers from its final DEF.

The base layers are set by the cells alone: every component's master, place
and orientation, taps, fill, decap, spares and macros included, and the die.
Names stay out of the digest, since they make no mask. With --expect, the
digest must equal the one recorded for that level, so that a rebuild from the
committed files is seen to give the same base.
"""

import argparse
import hashlib
import re
import sys

COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)\s+(.*);$")
PLACE = re.compile(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
KINDS = (("spare", re.compile(r"^spare_")), ("tap", re.compile(r"^TAPCELL")),
         ("filler", re.compile(r"^(FILLER|DECAP)")))


def fail(message):
    print(f"Base digest: FAIL, {message}")
    sys.exit(1)


def read_components(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    die = re.search(r"^DIEAREA\s+(.*?);", text, re.M)
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;\n(.*?)^END COMPONENTS", text, re.M | re.S)
    if not die or not section:
        fail(f"{path} has no DIEAREA or COMPONENTS section")
    declared = int(section.group(1))

    # A component may run over several lines; each ends with ';'.
    entries = []
    pending = ""
    for line in section.group(2).splitlines():
        pending = f"{pending} {line.strip()}".strip()
        if pending.endswith(";"):
            entries.append(pending)
            pending = ""
    if pending:
        fail(f"unterminated component in {path}: {pending[:80]}")

    cells = []
    for entry in entries:
        match = COMPONENT.match(entry)
        place = PLACE.search(entry) if match else None
        if not place:
            fail(f"unparsed or unplaced component in {path}: {entry[:100]}")
        name, master = match.group(1), match.group(2)
        cells.append((name, master, int(place.group(2)), int(place.group(3)), place.group(4)))
    if len(cells) != declared or not cells:
        fail(f"{path} declares {declared} components and lists {len(cells)}")
    return " ".join(die.group(1).split()), cells


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    parser.add_argument("--level", required=True)
    parser.add_argument("--expect", help="file of recorded digests, one 'LEVEL DIGEST' a line")
    args = parser.parse_args()

    die, cells = read_components(args.def_file)
    lines = sorted(f"{master} {x} {y} {orient}" for _, master, x, y, orient in cells)
    digest = hashlib.sha256(("DIEAREA " + die + "\n" + "\n".join(lines) + "\n").encode()).hexdigest()

    counts = {kind: 0 for kind, _ in KINDS}
    for name, master, *_ in cells:
        for kind, pattern in KINDS:
            if pattern.search(name if kind == "spare" else master):
                counts[kind] += 1
                break
    print(f"Base digest: {args.level} {digest} from {args.def_file}")
    print(f"Base cells: {args.level} {len(cells)} components, {counts['spare']} spares, "
          f"{counts['tap']} taps, {counts['filler']} fill and decap; die {die}")

    if args.expect:
        recorded = {}
        try:
            for line in open(args.expect):
                if line.strip() and not line.startswith("#"):
                    level, value = line.split()[:2]
                    recorded[level] = value
        except (OSError, ValueError) as error:
            fail(f"cannot read {args.expect}: {error}")
        if args.level not in recorded:
            fail(f"{args.expect} holds no digest of {args.level}")
        if recorded[args.level] != digest:
            fail(f"{args.level} differs from {args.expect} ({recorded[args.level]})")
        print(f"Base digest: {args.level} equals the recorded digest, PASS")


if __name__ == "__main__":
    main()
