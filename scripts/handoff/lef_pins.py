#!/usr/bin/env python3
"""Pins of one macro in two abstract LEFs: names, direction, use, layers and shapes must be equal."""
import argparse
import sys
from decimal import Decimal, InvalidOperation


class Unreadable(Exception):
    pass


class Pin:
    def __init__(self, name, line):
        self.name = name
        self.line = line
        self.direction = None
        self.use = None
        self.shape = None
        self.ports = []

    def key(self):
        return (self.direction, self.use, self.shape, sorted(self.ports))


def coordinate(word, path, number):
    try:
        return Decimal(word).normalize()
    except InvalidOperation:
        raise Unreadable(f"{path}:{number}: {word!r} is not a number")


def read_pins(path, macro):
    """Every PIN of MACRO, each port as its class and a sorted tuple of (layer, shape)."""
    try:
        with open(path) as lef:
            lines = lef.read().splitlines()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")

    pins = {}
    size = None
    pin = None
    port = None
    layer = None
    in_macro = False
    for number, text in enumerate(lines, 1):
        words = text.split("#")[0].split()
        if not words:
            continue
        if not in_macro:
            in_macro = words[:2] == ["MACRO", macro]
            continue

        # port contents
        if port is not None:
            if words == ["END"]:
                pin.ports.append((port[0], tuple(sorted(port[1]))))
                port = None
            elif words[0] == "CLASS" and words[-1] == ";" and len(words) == 3:
                port[0] = words[1]
            elif words[0] == "LAYER" and words[-1] == ";" and len(words) == 3:
                layer = words[1]
            elif words[0] in ("RECT", "POLYGON") and words[-1] == ";" and len(words) >= 6 and len(words) % 2 == 0:
                if layer is None:
                    raise Unreadable(f"{path}:{number}: {words[0]} before any LAYER in pin {pin.name}")
                values = tuple(coordinate(word, path, number) for word in words[1:-1])
                port[1].append((layer, words[0], values))
            else:
                raise Unreadable(f"{path}:{number}: cannot parse in a port of pin {pin.name}: {text.strip()}")
            continue

        # pin header
        if pin is not None:
            if words == ["END", pin.name]:
                if not pin.ports:
                    raise Unreadable(f"{path}:{pin.line}: pin {pin.name} has no port")
                pins[pin.name] = pin
                pin = None
            elif words == ["PORT"]:
                port = ["", []]
                layer = None
            elif words[0] in ("DIRECTION", "USE", "SHAPE") and words[-1] == ";" and len(words) == 3:
                setattr(pin, words[0].lower(), words[1])
            else:
                raise Unreadable(f"{path}:{number}: cannot parse in pin {pin.name}: {text.strip()}")
            continue

        if words[0] == "PIN" and len(words) == 2:
            if words[1] in pins:
                raise Unreadable(f"{path}:{number}: pin {words[1]} appears twice")
            pin = Pin(words[1], number)
        elif words[0] == "SIZE":
            size = " ".join(words[1:])
        elif words == ["END", macro]:
            break
    else:
        if not in_macro:
            raise Unreadable(f"{path}: no MACRO {macro}")
        raise Unreadable(f"{path}: MACRO {macro} does not end")
    if not pins:
        raise Unreadable(f"{path}: MACRO {macro} has no pins")
    return size, pins


def first_difference(base, other):
    """A short reason why two pins differ."""
    for field in ("direction", "use", "shape"):
        if getattr(base, field) != getattr(other, field):
            return f"{field} {getattr(base, field)} against {getattr(other, field)}"
    if len(base.ports) != len(other.ports):
        return f"{len(base.ports)} ports against {len(other.ports)}"
    base_shapes = {shape for _, shapes in base.ports for shape in shapes}
    other_shapes = {shape for _, shapes in other.ports for shape in shapes}
    missing = sorted(base_shapes - other_shapes)
    added = sorted(other_shapes - base_shapes)
    if missing or added:
        def describe(shape):
            layer, kind, values = shape
            return f"{layer} {kind} {' '.join(str(value) for value in values)}"
        def count(shapes):
            return f"{len(shapes)} shape" if len(shapes) == 1 else f"{len(shapes)} shapes"
        parts = []
        if missing:
            parts.append(f"{count(missing)} gone, first {describe(missing[0])}")
        if added:
            parts.append(f"{count(added)} new, first {describe(added[0])}")
        return ", ".join(parts)
    return "the same shapes grouped into other ports or port classes"


def compare(base_path, other_path, macro):
    base_size, base = read_pins(base_path, macro)
    other_size, other = read_pins(other_path, macro)
    failures = []
    if base_size != other_size:
        failures.append(f"macro size {base_size} against {other_size}")
    for name in sorted(set(base) - set(other)):
        failures.append(f"pin {name} is missing from {other_path}")
    for name in sorted(set(other) - set(base)):
        failures.append(f"pin {name} is new in {other_path}")
    for name in sorted(set(base) & set(other)):
        if base[name].key() != other[name].key():
            failures.append(f"pin {name} differs: {first_difference(base[name], other[name])}")

    for failure in failures:
        print(f"LEF pins: FAIL, {failure}")
    if failures:
        print(f"LEF pins: FAIL, {len(failures)} differences between {base_path} and {other_path}")
        return 1

    layers = {}
    for pin in base.values():
        for _, shapes in pin.ports:
            for layer, _, _ in shapes:
                layers[layer] = layers.get(layer, 0) + 1
    counts = ", ".join(f"{layer} {count}" for layer, count in sorted(layers.items()))
    print(f"LEF pins: {len(base)} pins of {macro} equal in {base_path} and {other_path} (shapes: {counts}), PASS")
    return 0


def write_moved(source, pin_name, by, output):
    """A copy with the first RECT of one pin moved in x, for the check's own test."""
    with open(source) as lef:
        lines = lef.read().splitlines(keepends=True)
    inside = False
    for index, text in enumerate(lines):
        words = text.split()
        if words[:2] == ["PIN", pin_name]:
            inside = True
        elif inside and words == ["END", pin_name]:
            break
        elif inside and words and words[0] == "RECT":
            values = [Decimal(word) for word in words[1:5]]
            values[0] += by
            values[2] += by
            indent = text[:len(text) - len(text.lstrip())]
            lines[index] = f"{indent}RECT  {' '.join(str(value) for value in values)} ;\n"
            with open(output, "w") as copy:
                copy.writelines(lines)
            print(f"Moved pin {pin_name} by {by} um in x: {text.strip()} -> {lines[index].strip()}")
            return 0
    raise Unreadable(f"{source}: pin {pin_name} has no RECT")


def main():
    parser = argparse.ArgumentParser(epilog="Exit status: 0 when equal, 1 when a pin differs, 2 when a file cannot be read.")
    parser.add_argument("base", help="LEF of the earlier release")
    parser.add_argument("other", nargs="?", help="LEF to check against it")
    parser.add_argument("--macro", required=True)
    parser.add_argument("--write-moved", metavar="PIN", help="write a copy of BASE with one RECT of PIN moved")
    parser.add_argument("--by", default="0.036", help="shift of the moved RECT in um")
    parser.add_argument("--output", help="file of the copy")
    args = parser.parse_args()

    try:
        if args.write_moved:
            if not args.output:
                parser.error("--write-moved needs --output")
            return write_moved(args.base, args.write_moved, Decimal(args.by), args.output)
        if not args.other:
            parser.error("give two LEF files")
        return compare(args.base, args.other, args.macro)
    except Unreadable as error:
        print(f"LEF pins: FAIL, {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
