"""Hold the placed thistle_dir to its floorplan and scan targets.

Run as: openroad -python -exit flow/check_floorplan.py PLACED.odb SYNTH.v
"""

import re
import sys
from decimal import Decimal
from pathlib import Path

import odb

FLOW = Path(__file__).resolve().parent
OUTLINE = ("318.384", "144.720")
UTILIZATION = 0.53
HALO = 1.0
CHANNEL = 10.0
POOL_CHANNEL = 20.0
PAIR_GAP = 1.5
SIGNAL_LAYERS = [f"M{n}" for n in range(1, 8)]
PIN_LAYERS = ["M4", "M5", "M6"]

failures = []


def check(ok, what):
    print(("PASS " if ok else "FAIL ") + what)
    if not ok:
        failures.append(what)


def listing(names):
    return f": {', '.join(names[:5])}{' ...' if len(names) > 5 else ''}" if names else ""


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, str(path))
    return db.getChip().getBlock()


def plain(name):
    return name.replace("\\", "")


def frozen_outline(block):
    """The die and core against the outline fixed at RTL freeze, in database units: (held, text)."""
    um = block.getDbUnitsPerMicron()
    width, height = (Decimal(value) * um for value in OUTLINE)
    frozen = (0, 0, int(width), int(height))
    die, core = ((rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()) for rect in (block.getDieArea(), block.getCoreArea()))
    held = die == frozen and core == frozen and width == int(width) and height == int(height)
    wanted = f"the frozen outline 0 0 {frozen[2]} {frozen[3]} ({OUTLINE[0]} x {OUTLINE[1]} um at {um} a micron)"
    if held:
        return held, f"die and core {' '.join(map(str, die))} database units, {wanted}"
    return held, f"die {' '.join(map(str, die))}, core {' '.join(map(str, core))} database units, not {wanted}"


def main(odb_path, netlist_path):
    block = load(odb_path)
    um = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    width, height = die.dx() / um, die.dy() / um
    masters = {master.getName(): master for lib in block.getDataBase().getLibs() for master in lib.getMasters()}
    insts = list(block.getInsts())
    macros = [inst for inst in insts if inst.getMaster().isBlock()]

    # Outline, then the starting utilization from the synthesized netlist with its flops swapped to scan
    held, line = frozen_outline(block)
    check(held, line)
    area = 0.0
    for master_name in re.findall(r"^\s*(\w+_ASAP7_75t_\w+|fakeram_\w+)\s+\S+\s*\(", Path(netlist_path).read_text(), re.M):
        master_name = re.sub(r"^DFFHQNx(\d)", r"SDFHx\1", master_name)
        master = masters[master_name]
        area += master.getWidth() * master.getHeight() / um / um
    start = area / (width * height)
    check(abs(start - UTILIZATION) <= 0.005, f"starting utilization {100 * start:.1f}% of cells and macros (target {100 * UTILIZATION:.0f}%)")
    placed = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in insts
                 if not inst.getMaster().getName().startswith("FILLER")) / um / um
    print(f"INFO placed utilization {100 * placed / (width * height):.1f}% with taps, buffers and macros")

    # Macros: counts, grid, rows and pairs
    directory = {}
    pool = []
    loose, off_grid, unnamed = [], [], []
    for inst in macros:
        name = plain(inst.getName())
        x, y = inst.getLocation()
        if inst.getPlacementStatus() not in ("FIRM", "LOCKED"):
            loose.append(name)
        if x % round(0.054 * um) or y % round(2.16 * um):
            off_grid.append(name)
        if inst.getMaster().getName() == "fakeram_256x64":
            found = re.search(r"bank[^.\[]*\[(\d+)\].*way[^.\[]*\[(\d+)\]", name)
            if found:
                directory[int(found.group(1)), int(found.group(2))] = inst
            else:
                unnamed.append(name)
        elif inst.getMaster().getName() == "fakeram_256x128":
            pool.append(inst)
    check(not loose, f"macros fixed{listing(loose)}")
    check(not off_grid, f"macros on the site grid with y on the 2.16 um pin grid{listing(off_grid)}")
    check(not unnamed and sorted(directory) == [(bank, way) for bank in range(4) for way in range(4)],
          f"16 directory macros found by bank and way ({len(directory)}){listing(unnamed)}")
    check(len(pool) == 2, f"2 pool macros ({len(pool)})")
    if len(directory) != 16 or len(pool) != 2:
        return

    def box(inst):
        rect = inst.getBBox()
        return rect.xMin() / um, rect.yMin() / um, rect.xMax() / um, rect.yMax() / um

    rows_wrong, orient_wrong, channels, gaps = [], [], [], []
    for bank in range(4):
        for row, (west, east) in (("north", (0, 1)), ("south", (2, 3))):
            west_box, east_box = box(directory[bank, west]), box(directory[bank, east])
            at_edge = height - west_box[3] <= 2.2 if row == "north" else west_box[1] == 0
            if not at_edge or west_box[1] != east_box[1]:
                rows_wrong.append(f"bank {bank} ways {west}, {east}")
            if directory[bank, west].getOrient() != "MY" or directory[bank, east].getOrient() != "R0":
                orient_wrong.append(f"bank {bank} ways {west}, {east}")
            channels.append(east_box[0] - west_box[2])
            if bank < 3:
                gaps.append(box(directory[bank + 1, west])[0] - east_box[2])
    check(not rows_wrong, f"ways 0 and 1 along the north edge, 2 and 3 along the south, bank k at pair k{listing(rows_wrong)}")
    check(not orient_wrong, f"each pair a mirrored (MY) then an upright (R0) macro, pins facing{listing(orient_wrong)}")
    check(all(abs(value - CHANNEL) <= 0.06 for value in channels), f"pair channels {min(channels):.3f} to {max(channels):.3f} um (target {CHANNEL})")
    check(all(abs(value - PAIR_GAP) <= 0.06 for value in gaps), f"pairs {min(gaps):.3f} to {max(gaps):.3f} um apart (target {PAIR_GAP})")
    pool.sort(key=lambda inst: box(inst)[0])
    west_box, east_box = box(pool[0]), box(pool[1])
    field_end = max(box(inst)[2] for inst in directory.values())
    middle = (west_box[1] + west_box[3]) / 2
    check(pool[0].getOrient() == "MY" and pool[1].getOrient() == "R0" and west_box[0] >= field_end
          and abs(east_box[0] - west_box[2] - POOL_CHANNEL) <= 0.06 and abs(middle - height / 2) <= 1.1 and west_box[1] == east_box[1],
          f"pool pair east of the field, MY then R0, channel {east_box[0] - west_box[2]:.3f} um (target {POOL_CHANNEL}), "
          f"centred at {middle:.2f} of {height:.2f} um")

    # Keep-outs: a hard blockage over every halo, and no cell or row inside one
    blockages = [blockage.getBBox() for blockage in block.getBlockages() if not blockage.isSoft()]
    halos, bare = [], []
    for inst in macros:
        x1, y1, x2, y2 = box(inst)
        halo = (max(x1 - HALO, 0), max(y1 - HALO, 0), min(x2 + HALO, width), min(y2 + HALO, height))
        halos.append(halo)
        if not any(b.xMin() / um <= halo[0] + 1e-3 and b.yMin() / um <= halo[1] + 1e-3 and
                   b.xMax() / um >= halo[2] - 1e-3 and b.yMax() / um >= halo[3] - 1e-3 for b in blockages):
            bare.append(plain(inst.getName()))
    check(not bare, f"every macro has a hard {HALO} um keep-out{listing(bare)}")

    def inside(rect, halo):
        return rect[0] < halo[2] - 1e-3 and halo[0] < rect[2] - 1e-3 and rect[1] < halo[3] - 1e-3 and halo[1] < rect[3] - 1e-3

    intruders = [plain(inst.getName()) for inst in insts if not inst.getMaster().isBlock()
                 and any(inside(box(inst), halo) for halo in halos)]
    check(not intruders, f"no cell inside a macro keep-out{listing(intruders)}")
    rows = [row.getBBox() for row in block.getRows()]
    crossing = [row for row in rows if any(inside((row.xMin() / um, row.yMin() / um, row.xMax() / um, row.yMax() / um), halo) for halo in halos)]
    check(not crossing, f"no row inside a macro keep-out ({len(crossing)} found)")
    check(all(inst.isPlaced() for inst in insts), "every instance placed")

    # Pins against the written pin order
    expected = {}
    for line in (FLOW / "pin_order.txt").read_text().splitlines():
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        edge, low, high, rest = words[0], float(words[1]), float(words[2]), words[3:]
        layers = [word for word in rest if re.fullmatch(r"M\d", word)]
        names = []
        for word in rest[len(layers):]:
            bus = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", word)
            if bus:
                first, last = int(bus.group(2)), int(bus.group(3))
                step = 1 if first <= last else -1
                names += [f"{bus.group(1)}[{bit}]" for bit in range(first, last + step, step)]
            else:
                names.append(word)
        for index, name in enumerate(names):
            expected[name] = (edge, low, high, layers[index % len(layers)])
    check(all(layer in PIN_LAYERS for _, _, _, layer in expected.values()), "pin order uses only M4 to M6")
    wrong = []
    ports = [bterm for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")]
    for bterm in ports:
        name = bterm.getName()
        shapes = [shape for pin in bterm.getBPins() for shape in pin.getBoxes()]
        if name not in expected or not shapes:
            wrong.append(f"{name} not in the pin order or not placed")
            continue
        edge, low, high, layer = expected[name]
        shape = shapes[0]
        sides = {"west": shape.xMin() == die.xMin(), "east": shape.xMax() == die.xMax(),
                 "south": shape.yMin() == die.yMin(), "north": shape.yMax() == die.yMax()}
        along = ((shape.yMin() + shape.yMax()) / 2 / die.dy()) if edge in ("west", "east") else ((shape.xMin() + shape.xMax()) / 2 / die.dx())
        span = die.dy() if edge in ("west", "east") else die.dx()
        slack = 1.0 * um / span
        if not sides[edge]:
            wrong.append(f"{name} off the {edge} edge")
        elif shape.getTechLayer().getName() != layer:
            wrong.append(f"{name} on {shape.getTechLayer().getName()}, not {layer}")
        elif not low - slack <= along <= high + slack:
            wrong.append(f"{name} at {along:.3f} of the edge, outside {low}-{high}")
    check(len(ports) == len(expected) and not wrong, f"{len(ports)} pins on the sides, layers and spans of the pin order{listing(wrong)}")

    # Flow settings: signal layers M1 to M7, and DFFHQx4 barred
    layers = re.findall(r"set_routing_layers\s+-signal\s+(M\d)-(M\d)", (FLOW / "place.tcl").read_text())
    check(bool(layers) and all(low in SIGNAL_LAYERS and high in SIGNAL_LAYERS for low, high in layers), f"signal routing layers {layers} within M1 to M7")
    check("DFFHQx4" in (FLOW / "flow.mk").read_text() and "DFFHQx4" in (FLOW / "place.tcl").read_text(), "DFFHQx4 is a dont-use cell in synthesis and placement")

    # Scan chains
    flops = [inst for inst in insts if inst.getMaster().getName().startswith("SDFH")]
    plain_flops = [plain(inst.getName()) for inst in insts if re.match(r"DFF|SDFL|DHL|DLL", inst.getMaster().getName())]
    check(not plain_flops, f"every flop is an SDFH scan flop ({len(plain_flops)} others)")

    def driver(net):
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                return iterm
        return None

    def buffered(inst):
        return re.match(r"BUF|HB", inst.getMaster().getName()) is not None

    def clock_of(flop):
        net = flop.findITerm("CLK").getNet()
        for _ in range(64):
            if net is None:
                return None
            for bterm in net.getBTerms():
                return bterm.getName()
            source = driver(net)
            if source is None:
                return None
            inst = source.getInst()
            pin = "CLK" if inst.getMaster().getName().startswith("ICG") else None
            inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal() and (pin is None or iterm.getMTerm().getName() == pin)]
            net = inputs[0].getNet() if len(inputs) == 1 else None
        return None

    def loads(net):
        """The SI pins and output ports that a net reaches, through buffers."""
        found = []
        for iterm in net.getITerms():
            inst = iterm.getInst()
            if iterm.isOutputSignal():
                continue
            if iterm.getMTerm().getName() == "SI" and inst.getMaster().getName().startswith("SDFH"):
                found.append(inst)
            elif buffered(inst):
                output = [term for term in inst.getITerms() if term.isOutputSignal()][0].getNet()
                if output is not None:
                    found += loads(output)
        found += [bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "OUTPUT"]
        return found

    def first_stage(flop, clock):
        net = flop.findITerm("D").getNet()
        for _ in range(6):
            if net is None:
                return False
            if any(bterm.getIoType() == "INPUT" for bterm in net.getBTerms()):
                return True
            source = driver(net)
            if source is None:
                return False
            inst = source.getInst()
            if inst.getMaster().getName().startswith("SDFH"):
                return clock_of(inst) != clock
            if not re.match(r"BUF|INV|HB", inst.getMaster().getName()):
                return False
            net = [term for term in inst.getITerms() if term.isInputSignal()][0].getNet()
        return False

    seen = set()
    lengths = {}
    broken, ends = [], []
    for k in range(16):
        port = block.findBTerm(f"scan_in[{k}]")
        net = port.getNet() if port else None
        chain = []
        problem = "" if net else "no scan_in net"
        while net is not None:
            reached = loads(net)
            if len(reached) != 1:
                problem = f"a link reaches {len(reached)} scan inputs or ports"
                break
            if isinstance(reached[0], str):
                if reached[0] != f"scan_out[{k}]":
                    problem = f"ends at {reached[0]}"
                break
            flop = reached[0]
            if flop.getName() in seen:
                problem = f"{plain(flop.getName())} is in two chains"
                break
            seen.add(flop.getName())
            chain.append(flop)
            net = flop.findITerm("QN").getNet()
        want = "hclk" if k == 15 else "clk"
        clocks = sorted({str(clock_of(flop)) for flop in chain})
        if problem or not chain or clocks != [want]:
            broken.append(f"chain {k} {problem or 'on ' + ','.join(clocks)}")
        elif first_stage(chain[-1], want):
            ends.append(f"chain {k}")
        lengths[k] = len(chain)
    print(f"INFO chain lengths {[lengths[k] for k in range(16)]}")
    check(not broken, f"16 chains from scan_in[k] to scan_out[k], 0 to 14 on clk and 15 on hclk{listing(broken)}")
    check(not ends, f"no chain ends on a synchronizer's first stage{listing(ends)}")
    check(len(seen) == len(flops), f"every scan flop in a chain ({len(seen)} of {len(flops)})")
    core = [lengths[k] for k in range(15)]
    check(max(core) - min(core) <= 1, f"chains 0 to 14 balanced ({min(core)} to {max(core)} flops)")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: openroad -python -exit flow/check_floorplan.py PLACED.odb SYNTH.v")
    main(sys.argv[1], sys.argv[2])
    print(f"check_floorplan: {'FAILED, ' + str(len(failures)) + ' item(s)' if failures else 'passed'}")
    sys.exit(1 if failures else 0)
