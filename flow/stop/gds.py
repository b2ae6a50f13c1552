"""Merges the stop's final DEF with the kit's cell layouts into one GDS, with KLayout."""

import os
import re
import sys

import klayout.db as db

# The macro ships no layout; sign-off takes it as a black box from its LEF.
EMPTY_ALLOWED = re.compile(r"fakeregfile_.*")
PIN_DATATYPE = 251
DRAWN_DATATYPE = 0


def main(def_file, gds_file):
    platform = os.environ["PLATFORM_DIR"]
    technology = db.Technology()
    technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
    options = technology.load_layout_options

    # The .lyt names its LEF relative to the DEF's folder, which loses the vias
    # of a DEF read from anywhere else, so the LEFs are given by full path.
    lefs = [os.environ["TECH_LEF"]] + os.environ["CELL_LEFS"].split() + os.environ["MACRO_LEFS"].split()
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
    missing = sorted(placed - vias - kit_cells - {name for name in placed if EMPTY_ALLOWED.fullmatch(name)})
    if missing:
        sys.exit(f"no layout for {len(missing)} cells: {' '.join(missing[:20])}")
    empty = sorted(name for name in placed - vias - kit_cells)
    for name in placed - vias:
        layout.cell(name).clear()
    for gds in os.environ["CELL_GDS"].split():
        layout.read(gds)
    for cell in layout.top_cells():
        if cell.cell_index() != top.cell_index():
            cell.prune_cell()

    # The top's pin shapes are copied onto the drawn metal, so that the row's
    # wires meet metal at every pin and not only a pin marker.
    copied = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype != PIN_DATATYPE:
            continue
        drawn = layout.layer(info.layer, DRAWN_DATATYPE)
        for shape in top.shapes(index).each():
            top.shapes(drawn).insert(shape)
            copied += 1

    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    save.gds2_write_timestamps = False
    layout.write(gds_file, save)
    print(f"{gds_file}: top {top.name}, {len(placed)} cell kinds, {copied} pin shapes copied to drawn metal, "
          f"{len(vias)} vias, black boxes: {' '.join(empty) or 'none'}")


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
