# Floorplan picture: outline, macros, keep-outs, pins by edge and the supply straps
import sys
from pathlib import Path

import klayout.db as kdb
import odb

from picture import LABEL, macro_label, plate, render, text

EDGES = {"west": 0x1f77b4, "east": 0xd62728, "north": 0x2ca02c, "south": 0x9467bd}
SUPPLIES = {"VDD": (0xf4b6b6, 0xc0392b), "VSS": (0xb6c8ec, 0x2c5aa0)}
STRAP_LAYERS = {"M9": 10, "M8": 10, "M5": 14}


def main(odb_path, picture):
    db = odb.dbDatabase.create()
    odb.read_db(db, odb_path)
    block = db.getChip().getBlock()
    um = block.getDbUnitsPerMicron()

    def microns(rect):
        return kdb.DBox(rect.xMin() / um, rect.yMin() / um, rect.xMax() / um, rect.yMax() / um)

    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    if not macros:
        sys.exit(f"floorplan picture: no macros in {odb_path}")
    die = microns(block.getDieArea())

    layout = kdb.Layout()
    layout.dbu = 1 / um
    top = layout.create_cell(block.getName())

    def shapes(number):
        return top.shapes(layout.layer(number, 0))

    labels = shapes(LABEL[0])
    shapes(1).insert(die)

    # Macros and keep-outs
    for blockage in block.getBlockages():
        shapes(2).insert(microns(blockage.getBBox()))
    for inst in macros:
        box = microns(inst.getBBox())
        halo = inst.getHalo()
        if halo:
            shapes(2).insert(box.enlarged(halo.xMin() / um, halo.yMin() / um))
        shapes(3 if inst.getMaster().getName() == "fakeram_256x64" else 4).insert(box)
        label = macro_label(inst.getName())
        shapes(1003).insert(plate(label, box.center(), 3.0))
        text(labels, label, box.center().x, box.center().y, 3.0, centred=True)

    # Supply straps, VDD on even and VSS on odd layer numbers
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        parity = 0 if net.getSigType() == "POWER" else 1
        for swire in net.getSWires():
            for wire in swire.getWires():
                if wire.isVia() or wire.getWireShapeType() != "STRIPE":
                    continue
                number = STRAP_LAYERS.get(wire.getTechLayer().getName())
                if number:
                    shapes(number + parity).insert(microns(wire))

    # Pins, drawn as ticks outside the edge they sit on
    counts = {edge: 0 for edge in EDGES}
    pin_layers = {edge: set() for edge in EDGES}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for pin in bterm.getBPins():
            box = microns(pin.getBBox())
            if box.left <= die.left:
                edge, tick = "west", kdb.DBox(die.left - 3.0, box.bottom, die.left, box.top)
            elif box.right >= die.right:
                edge, tick = "east", kdb.DBox(die.right, box.bottom, die.right + 3.0, box.top)
            elif box.bottom <= die.bottom:
                edge, tick = "south", kdb.DBox(box.left, die.bottom - 3.0, box.right, die.bottom)
            else:
                edge, tick = "north", kdb.DBox(box.left, die.top, box.right, die.top + 3.0)
            counts[edge] += 1
            pin_layers[edge].update(shape.getTechLayer().getName() for shape in pin.getBoxes())
            shapes(20 + list(EDGES).index(edge)).insert(tick.enlarged(0.1, 0.1))
    print("floorplan picture: " + ", ".join(f"{count} pins {edge}" for edge, count in counts.items()))

    # Legend and title
    legend = [[(3, "directory macro"), (4, "pool macro"), (2, "keep-out")],
              [(10, "VDD M8 and M9"), (11, "VSS M8 and M9"), (14, "VDD M5"), (15, "VSS M5")],
              [(20 + index, f"{edge} pins ({counts[edge]}, {' '.join(sorted(pin_layers[edge]))})") for index, edge in enumerate(EDGES)]]
    for row, entries in enumerate(legend):
        for column, (number, name) in enumerate(entries):
            x, y = die.left + column * 80.0, die.bottom - 14.0 - row * 8.0
            shapes(number).insert(kdb.DBox(x, y, x + 5.0, y + 4.0))
            text(labels, name, x + 7.0, y, 3.5)
    text(labels, f"{block.getName()} floorplan ({Path(odb_path).name}), {die.width():.3f} x {die.height():.3f} um",
         die.left, die.top + 6.0, 5.0)

    styles = [("2/0", {"color": 0x808080, "pattern": 9}),
              ("3/0", {"color": 0xcfe2f3, "frame": 0x1c4587, "width": 2}),
              ("4/0", {"color": 0xd9ead3, "frame": 0x274e13, "width": 2})]
    for parity, (light, dark) in enumerate(SUPPLIES.values()):
        styles.append((f"{10 + parity}/0", {"color": light, "pattern": 5, "frame": light}))
        styles.append((f"{14 + parity}/0", {"color": dark}))
    styles += [(f"{20 + index}/0", {"color": color}) for index, color in enumerate(EDGES.values())]
    styles += [("1/0", {"color": 0x000000, "fill": False, "width": 2}),
               ("1003/0", {"color": 0xffffff, "frame": 0x404040}),
               (f"{LABEL[0]}/{LABEL[1]}", {"color": 0x000000})]
    box = kdb.DBox(die.left - 8.0, die.bottom - 32.0, die.right + 8.0, die.top + 14.0)
    render(layout, picture, box, styles)


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: openroad -python -exit floorplan_picture.py FLOORPLAN.odb PICTURE")
    if not Path(sys.argv[1]).is_file():
        sys.exit(f"floorplan picture: no database {sys.argv[1]}")
    main(*sys.argv[1:3])
