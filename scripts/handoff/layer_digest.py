#!/usr/bin/env python3
"""Digest of each GDS layer of a level, and the layers that differ between two GDS files."""

import argparse
import hashlib
import re
import sys

import klayout.db as db

MAP_ENTRY = re.compile(r"^\s*(\S+)\s*:\s*(\d+)/(\d+)\s*$")


class Unreadable(Exception):
    pass


def layer_names(technology_file):
    """Names of the layer map that the GDS merge reads with the platform's .lyt."""
    if not technology_file:
        return {}
    technology = db.Technology()
    try:
        technology.load(technology_file)
    except RuntimeError as error:
        raise Unreadable(f"cannot read {technology_file}: {error}")
    options = technology.load_layout_options
    config = options.lefdef_config
    names = {}
    for line in config.layer_map.to_string().splitlines():
        if not line.strip():
            continue
        entry = MAP_ENTRY.match(line)
        if not entry:
            raise Unreadable(f"{technology_file}: cannot read layer map entry {line!r}")
        key = f"{entry.group(2)}/{entry.group(3)}"
        names[key] = f"{names[key]},{entry.group(1)}" if key in names else entry.group(1)
    if not names:
        raise Unreadable(f"{technology_file} holds no layer map")
    return names


def read_layout(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise Unreadable(f"cannot read {path}: {error}")
    if layout.cells() == 0:
        raise Unreadable(f"{path} holds no cells")
    return layout


def shape_text(shape):
    if shape.is_box() or shape.is_polygon() or shape.is_simple_polygon():
        polygon = shape.polygon
        if polygon.is_box():
            box = polygon.bbox()
            return f"B {box.left} {box.bottom} {box.right} {box.top}"
        return f"P {polygon}"
    if shape.is_path():
        return f"W {shape.path}"
    if shape.is_text():
        text = shape.text
        return f"T {text.string!r} {text.trans} {text.size} {text.font} {text.halign} {text.valign}"
    raise Unreadable(f"unexpected shape kind {shape}")


def instance_text(instance):
    text = f"{instance.cplx_trans}"
    if instance.is_regular_array():
        text += f" array {instance.a} {instance.b} {instance.na} {instance.nb}"
    return text


# A layer's digest holds its shapes in every cell and the placements of every cell
# that draws on it at any depth. A cell with nothing on the layer stays out, so
# that a moved wire on M2 changes 20/0 alone and a moved cell changes only the
# layers it draws on. Cells are matched by name, and net and instance names
# (GDS properties) stay out, since they make no mask.
def layer_digests(layout):
    """{'L/D': (digest, shapes, cells)} for every layer that holds a shape in any cell."""
    layers = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        key = f"{info.layer}/{info.datatype}"
        if key in layers:
            raise Unreadable(f"layer {key} appears twice in the layout")
        layers[key] = index

    # own shapes of each cell and layer, as one digest of their sorted texts
    own = {}
    for cell in layout.each_cell():
        for key, index in layers.items():
            shapes = cell.shapes(index)
            if shapes.is_empty():
                continue
            texts = sorted(shape_text(shape) for shape in shapes.each())
            own[cell.cell_index(), key] = (hashlib.sha256("\n".join(texts).encode()).hexdigest(), len(texts))

    # placements of each child in each parent
    placements = {}
    for cell in layout.each_cell():
        grouped = {}
        for instance in cell.each_inst():
            grouped.setdefault(instance.cell_index, []).append(instance_text(instance))
        placements[cell.cell_index()] = {
            child: hashlib.sha256("\n".join(sorted(texts)).encode()).hexdigest() for child, texts in grouped.items()}

    # layers that each cell holds, itself or below it
    holds = {}
    for index in layout.each_cell_bottom_up():
        held = {key for key in layers if (index, key) in own}
        for child in placements[index]:
            held |= holds[child]
        holds[index] = held

    names = {cell.cell_index(): cell.name for cell in layout.each_cell()}
    if len(set(names.values())) != len(names):
        raise Unreadable("two cells share a name")
    order = sorted(names, key=names.get)
    digests = {}
    for key in layers:
        digest = hashlib.sha256(f"dbu {layout.dbu:.9g}\n".encode())
        shapes = 0
        cells = 0
        for index in order:
            if key not in holds[index]:
                continue
            cells += 1
            digest.update(f"cell {names[index]}\n".encode())
            if (index, key) in own:
                own_digest, count = own[index, key]
                shapes += count
                digest.update(f"shapes {count} {own_digest}\n".encode())
            for child in sorted(placements[index], key=names.get):
                if key in holds[child]:
                    digest.update(f"place {names[child]} {placements[index][child]}\n".encode())
        if cells:
            digests[key] = (digest.hexdigest(), shapes, cells)
    return digests


def layer_sort_key(key):
    layer, datatype = key.split("/")
    return int(layer), int(datatype)


def layer_label(key, names):
    return f"{key} ({names[key]})" if key in names else key


def read_record(path, level):
    recorded = {}
    try:
        with open(path) as source:
            for number, line in enumerate(source, 1):
                if not line.strip() or line.startswith("#"):
                    continue
                fields = line.split()
                if len(fields) != 4 or not re.fullmatch(r"\d+/\d+", fields[1]) or not re.fullmatch(r"[0-9a-f]{64}", fields[3]):
                    raise Unreadable(f"{path}:{number}: not 'LEVEL LAYER/DATATYPE NAME DIGEST': {line.strip()}")
                if fields[0] == level:
                    recorded[fields[1]] = fields[3]
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error}")
    if not recorded:
        raise Unreadable(f"{path} holds no layer of {level}")
    return recorded


def differing(first, second):
    return sorted((key for key in set(first) | set(second) if first.get(key) != second.get(key)), key=layer_sort_key)


def print_digests(path, level, digests, names, record):
    for key in sorted(digests, key=layer_sort_key):
        value, shapes, cells = digests[key]
        if record:
            print(f"{level} {key} {names.get(key, '-')} {value}")
        else:
            print(f"Layer digest: {level} {key} {names.get(key, '-')} {value} ({shapes} shapes in {cells} cells)")
    if not record:
        print(f"Layer digest: {level} {len(digests)} layers from {path}")


def check(path, level, digests, names, record_file):
    recorded = read_record(record_file, level)
    found = {key: value for key, (value, _, _) in digests.items()}
    missed = differing(recorded, found)
    for key in missed:
        if key not in found:
            how = "is missing"
        elif key not in recorded:
            how = "is not in the record"
        else:
            how = "differs"
        print(f"Layer digest: FAIL, {level} {layer_label(key, names)} {how} in {path} against {record_file}")
    if missed:
        return 1
    print(f"Layer digest: {level} equals {record_file} on all {len(found)} layers, PASS")
    return 0


def compare(first_path, second_path, names):
    first = {key: value for key, (value, _, _) in layer_digests(read_layout(first_path)).items()}
    second = {key: value for key, (value, _, _) in layer_digests(read_layout(second_path)).items()}
    changed = differing(first, second)
    for key in changed:
        where = "" if key in first and key in second else (f", only in {first_path}" if key in first else f", only in {second_path}")
        print(f"Layer differs: {layer_label(key, names)}{where}")
    print(f"Layer compare: {len(changed)} of {len(set(first) | set(second))} layers differ between {first_path} and {second_path}")
    return 1 if changed else 0


def write_layout(layout, path, timestamps=False):
    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    options.gds2_write_timestamps = timestamps
    layout.write(path, options)


def write_moved(source, layer, cell_name, by, path):
    """A copy with one shape of one layer moved: the first of that cell's shapes in sorted order."""
    layout = read_layout(source)
    cell = layout.cell(cell_name) if cell_name else layout.top_cell()
    if cell is None:
        raise Unreadable(f"{source} has no cell {cell_name}")
    number, datatype = (int(part) for part in layer.split("/"))
    index = layout.find_layer(number, datatype)
    if index is None or cell.shapes(index).is_empty():
        raise Unreadable(f"{source}: cell {cell.name} has no shape on {layer}")
    shape = min(cell.shapes(index).each(), key=shape_text)
    before = shape_text(shape)
    shape.transform(db.Trans(by, 0))
    write_layout(layout, path)
    print(f"Moved on {layer} in {cell.name} by {by} dbu: {before} -> {shape_text(shape)}")


def write_shuffled(source, path):
    """A copy with layers, cells, shapes and placements in reverse order, written with time stamps."""
    layout = read_layout(source)
    copy = db.Layout()
    copy.dbu = layout.dbu
    layers = {index: copy.layer(layout.get_info(index)) for index in reversed(list(layout.layer_indexes()))}
    cells = {}
    for cell in sorted(layout.each_cell(), key=lambda cell: cell.name, reverse=True):
        cells[cell.cell_index()] = copy.create_cell(cell.name).cell_index()
    for cell in layout.each_cell():
        target = copy.cell(cells[cell.cell_index()])
        for index, copied in layers.items():
            for shape in reversed(list(cell.shapes(index).each())):
                target.shapes(copied).insert(shape)
        for instance in reversed(list(cell.each_inst())):
            array = instance.cell_inst.dup()
            array.cell_index = cells[instance.cell_index]
            target.insert(array)
    write_layout(copy, path, timestamps=True)
    print(f"Shuffled copy of {source} written to {path}")


def main():
    parser = argparse.ArgumentParser(
        description=__doc__.splitlines()[0],
        epilog="Exit status: 0 when all layers are equal or only printed, 1 when a layer differs, 2 when a file cannot be read.")
    parser.add_argument("gds", nargs="?")
    parser.add_argument("--level", help="level name in the record (stop, row)")
    parser.add_argument("--layer-map", help="the platform's KLayout technology file, for layer names")
    parser.add_argument("--expect", help="record file of 'LEVEL LAYER/DATATYPE NAME DIGEST' lines")
    parser.add_argument("--record", action="store_true", help="print record lines only")
    parser.add_argument("--compare", nargs=2, metavar="GDS", help="list the layers whose digests differ")
    parser.add_argument("--write-moved", metavar="LAYER", help="write a copy with one shape of LAYER moved")
    parser.add_argument("--cell", help="cell of the moved shape, else the top cell")
    parser.add_argument("--by", type=int, default=144, help="shift of the moved shape in database units")
    parser.add_argument("--write-shuffled", action="store_true", help="write a copy in reverse order")
    parser.add_argument("--output", help="file of the copy")
    args = parser.parse_args()

    try:
        names = layer_names(args.layer_map)
        if args.compare:
            return compare(*args.compare, names)
        if not args.gds:
            parser.error("a GDS file is needed")
        if args.write_moved or args.write_shuffled:
            if not args.output:
                parser.error("--output is needed for a copy")
            if args.write_moved:
                write_moved(args.gds, args.write_moved, args.cell, args.by, args.output)
            else:
                write_shuffled(args.gds, args.output)
            return 0
        if not args.level:
            parser.error("--level is needed")
        digests = layer_digests(read_layout(args.gds))
        if not digests:
            raise Unreadable(f"{args.gds} holds no shapes")
        print_digests(args.gds, args.level, digests, names, args.record)
        if args.expect:
            return check(args.gds, args.level, digests, names, args.expect)
        return 0
    except Unreadable as error:
        print(f"Layer digest: FAIL, {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
