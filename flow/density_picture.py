# Placement density of the final database: cell area per bin over the area that keep-outs leave
import math
import sys
from pathlib import Path

import klayout.db as kdb
import odb

from picture import LABEL, macro_label, plate, render, text

BIN = 5.0
RAMP = [0xffffcc, 0xffeda0, 0xfed976, 0xfeb24c, 0xfd8d3c, 0xfc4e2a, 0xe31a1c, 0xbd0026, 0x800026, 0x4d0013]


def main(odb_path, picture):
    db = odb.dbDatabase.create()
    odb.read_db(db, odb_path)
    block = db.getChip().getBlock()
    um = block.getDbUnitsPerMicron()

    def microns(rect):
        return kdb.DBox(rect.xMin() / um, rect.yMin() / um, rect.xMax() / um, rect.yMax() / um)

    insts = list(block.getInsts())
    macros = [inst for inst in insts if inst.getMaster().isBlock()]
    if not macros:
        sys.exit(f"density picture: no macros in {odb_path}")
    die = microns(block.getDieArea())
    columns, rows = math.ceil(die.width() / BIN), math.ceil(die.height() / BIN)
    east = kdb.DBox(max(microns(inst.getBBox()).right for inst in macros), die.bottom, die.right, die.top)

    def bin_box(column, row):
        return kdb.DBox(die.left + column * BIN, die.bottom + row * BIN, die.left + (column + 1) * BIN, die.bottom + (row + 1) * BIN) & die

    # Cell area per bin, fillers left out
    cell_area = [[0.0] * rows for _ in range(columns)]
    east_cells = 0.0
    for inst in insts:
        master = inst.getMaster()
        if master.isBlock() or master.getType() == "CORE_SPACER":
            continue
        box = microns(inst.getBBox())
        east_cells += (box & east).area()
        for column in range(int((box.left - die.left) // BIN), min(int((box.right - die.left) // BIN), columns - 1) + 1):
            for row in range(int((box.bottom - die.bottom) // BIN), min(int((box.top - die.bottom) // BIN), rows - 1) + 1):
                cell_area[column][row] += (box & bin_box(column, row)).area()

    # Area that macros and placement blockages take from each bin
    dbu = 1 / um
    blocked = kdb.Region()
    for blockage in [blockage for blockage in block.getBlockages() if not blockage.isSoft()]:
        blocked.insert(microns(blockage.getBBox()).to_itype(dbu))
    for inst in macros:
        blocked.insert(microns(inst.getBBox()).to_itype(dbu))
    blocked.merge()

    def free_area(box):
        return box.area() - (blocked & kdb.Region(box.to_itype(dbu))).area() * dbu * dbu

    layout = kdb.Layout()
    layout.dbu = dbu
    top = layout.create_cell(block.getName())

    def shapes(number):
        return top.shapes(layout.layer(number, 0))

    # Heat map, bins less than a quarter free are left out
    peak = 0.0
    for column in range(columns):
        for row in range(rows):
            box = bin_box(column, row)
            free = free_area(box)
            if free < 0.25 * BIN * BIN:
                continue
            density = cell_area[column][row] / free
            peak = max(peak, density)
            shapes(30 + min(int(density * len(RAMP)), len(RAMP) - 1)).insert(box)
    east_density = east_cells / free_area(east)
    caption = (f"cell area per {BIN:g} x {BIN:g} um bin over its free area, peak {100 * peak:.0f}%, "
               f"east region (x > {east.left:.1f} um) {100 * east_density:.1f}%")
    print(f"density picture: {caption}")

    # Macros, keep-outs, scale and caption
    labels = shapes(LABEL[0])
    shapes(1).insert(die)
    for polygon in blocked.each():
        shapes(2).insert(polygon)
    for inst in macros:
        box = microns(inst.getBBox())
        label = macro_label(inst.getName())
        shapes(3).insert(box)
        shapes(1003).insert(plate(label, box.center(), 3.0))
        text(labels, label, box.center().x, box.center().y, 3.0, centred=True)
    shapes(4).insert(east)
    for step in range(len(RAMP)):
        x = die.left + step * 12.0
        shapes(30 + step).insert(kdb.DBox(x, die.bottom - 14.0, x + 12.0, die.bottom - 9.0))
        text(labels, f"{100 * step // len(RAMP)}", x, die.bottom - 19.0, 3.0)
    text(labels, "100%", die.left + len(RAMP) * 12.0, die.bottom - 19.0, 3.0)
    text(labels, caption[0].upper() + caption[1:], die.left, die.bottom - 27.0, 3.5)
    east_label = f"east region {100 * east_density:.1f}%"
    shapes(1003).insert(plate(east_label, kdb.DPoint(east.center().x, die.top - 4.0), 3.0))
    text(labels, east_label, east.center().x, die.top - 4.0, 3.0, centred=True)
    text(labels, f"{block.getName()} placement density ({Path(odb_path).name})", die.left, die.top + 6.0, 5.0)

    styles = [(f"{30 + step}/0", {"color": color}) for step, color in enumerate(RAMP)]
    styles += [("2/0", {"color": 0x808080, "pattern": 9}),
               ("3/0", {"color": 0x1c4587, "fill": False, "width": 2}),
               ("4/0", {"color": 0x000000, "fill": False, "width": 2}),
               ("1/0", {"color": 0x000000, "fill": False, "width": 2}),
               ("1003/0", {"color": 0xffffff, "frame": 0x404040}),
               (f"{LABEL[0]}/{LABEL[1]}", {"color": 0x000000})]
    box = kdb.DBox(die.left - 6.0, die.bottom - 31.0, die.right + 6.0, die.top + 14.0)
    render(layout, picture, box, styles)


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: openroad -python -exit density_picture.py FINAL.odb PICTURE")
    if not Path(sys.argv[1]).is_file():
        sys.exit(f"density picture: no database {sys.argv[1]}")
    main(*sys.argv[1:3])
