"""Merges the row's final DEF with the kit's cell layouts and the stop's GDS into one GDS, with KLayout."""

import os
import re
import sys
import tempfile

import klayout.db as db

# The SRAM ships no layout; sign-off takes it as a black box from its LEF.
EMPTY_ALLOWED = re.compile(r"fakeregfile_.*")
PIN_DATATYPE = 251
DRAWN_DATATYPE = 0
STOP_CELL = "ring_stop"


def main(def_file, stop_gds, gds_file):
    platform = os.environ["PLATFORM_DIR"]
    technology = db.Technology()
    technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
    options = technology.load_layout_options

    # The .lyt names its LEF relative to the DEF's folder, which loses the vias
    # of a DEF read from anywhere else, so the LEFs are given by full path.
    lefs = [os.path.abspath(path) for path in [os.environ["TECH_LEF"]] + os.environ["CELL_LEFS"].split() + os.environ["MACRO_LEFS"].split()]
    options.lefdef_config.lef_files = lefs
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(def_file, options)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"{def_file}: expected one top cell, found {len(tops)}")
    top = tops[0]

    # cells: the DEF reader draws them from their LEF, so empty them and read the kit's layouts into them
    kit_cells = set()
    for gds in os.environ["CELL_GDS"].split():
        library = db.Layout()
        library.read(gds)
        kit_cells.update(cell.name for cell in library.each_cell())
    placed = {layout.cell(index).name for index in top.each_child_cell()}
    vias = {name for name in placed if name.startswith("VIA_")}
    missing = sorted(placed - vias - kit_cells - {STOP_CELL})
    if missing:
        sys.exit(f"no layout for {len(missing)} cells: {' '.join(missing[:20])}")
    if STOP_CELL not in placed:
        sys.exit(f"{def_file}: no {STOP_CELL} placed")
    for name in placed - vias:
        layout.cell(name).clear()
    for gds in os.environ["CELL_GDS"].split():
        layout.read(gds)

    # The stop's own layout takes the place of its abstract. Its vias are renamed
    # first, because the row's DEF may name other vias alike; its cells are the
    # kit's, which it overwrites with the same layouts.
    stop = db.Layout()
    stop.read(stop_gds)
    stop_tops = stop.top_cells()
    if len(stop_tops) != 1 or stop_tops[0].name != STOP_CELL:
        sys.exit(f"{stop_gds}: expected the one top cell {STOP_CELL}")
    black_boxes = []
    for cell in stop.each_cell():
        if cell.name == STOP_CELL or cell.name in kit_cells:
            continue
        if EMPTY_ALLOWED.fullmatch(cell.name):
            black_boxes.append(cell.name)
            continue
        cell.name = f"{STOP_CELL}_{cell.name}"
    with tempfile.TemporaryDirectory() as folder:
        renamed = os.path.join(folder, "stop.gds")
        stop.write(renamed)
        stop_options = db.LoadLayoutOptions()
        stop_options.cell_conflict_resolution = db.LoadLayoutOptions.OverwriteCell
        layout.read(renamed, stop_options)
    for cell in layout.top_cells():
        if cell.cell_index() != top.cell_index():
            cell.prune_cell()
    if layout.cell(STOP_CELL).is_empty():
        sys.exit(f"{STOP_CELL} is empty after reading {stop_gds}")

    # The top's pin shapes are copied onto the drawn metal, so that the wires
    # meet metal at every pin and not only a pin marker.
    copied = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype != PIN_DATATYPE:
            continue
        drawn = layout.layer(info.layer, DRAWN_DATATYPE)
        for shape in top.shapes(index).each():
            top.shapes(drawn).insert(shape)
            copied += 1

    stops = sum(1 for instance in top.each_inst() if instance.cell.name == STOP_CELL)
    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    save.gds2_write_timestamps = False
    layout.write(gds_file, save)
    print(f"{gds_file}: top {top.name}, {len(placed)} cell kinds, {stops} instances of {STOP_CELL} from {stop_gds}, "
          f"{copied} pin shapes copied to drawn metal, {len(vias)} vias, "
          f"black boxes: {' '.join(sorted(set(black_boxes))) or 'none'}")


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2], sys.argv[3])
