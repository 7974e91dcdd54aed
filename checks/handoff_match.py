"""Hold the hand-off package of thistle_dir to the database that it was written from.

Run as: $PYTHON_EXE checks/handoff_match.py PACKAGE_DIR FINAL.odb
"""

import fnmatch
import hashlib
import json
import os
import re
import subprocess
import sys
from pathlib import Path

DESIGN = "thistle_dir"
CORNERS = {"SS": (0.63, 100.0), "TT": (0.70, 25.0), "FF": (0.77, 0.0)}
MODES = ["func", "shift"]
VIEWS = [(mode, corner) for mode in MODES for corner in CORNERS]
SDC_FILES = [f"{DESIGN}_{mode}.sdc" for mode in MODES]
CLOCK_REPORT_CORNERS = ["SS", "FF"]
PACKAGE_FILES = [f"{DESIGN}.gds", f"{DESIGN}.lef", *(f"{DESIGN}_{mode}_{corner}.lib" for mode, corner in VIEWS),
                 f"{DESIGN}.v", f"{DESIGN}_pg.v", f"{DESIGN}.spef", *SDC_FILES, "pin_order.txt",
                 f"{DESIGN}_clock.rpt", f"{DESIGN}_power.txt"]
MANIFEST = "manifest.sha256"
PIN_SPAN_SLACK_UM = 2.0
BLOCKED_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
MESH_LAYER = "M8"
SUPPLY_PIN_LAYER = "M9"
PHYSICAL_ONLY = ("CORE_SPACER", "CORE_WELLTAP")

failures = []


def check(ok, what):
    print(("PASS " if ok else "FAIL ") + what)
    if not ok:
        failures.append(what)
    return ok


def listing(names):
    names = sorted(names)
    return f": {', '.join(names[:5])}{' ...' if len(names) > 5 else ''}" if names else ""


def bus_of(name):
    found = re.fullmatch(r"(.+)\[(\d+)\]", name)
    return (found.group(1), int(found.group(2))) if found else (name, None)


def buses(directions):
    """{base: (direction, msb, lsb)} from {bit name: direction}; a scalar has msb None."""
    grouped = {}
    for name, direction in directions.items():
        base, bit = bus_of(name)
        grouped.setdefault(base, []).append((bit, direction))
    result = {}
    for base, bits in grouped.items():
        kinds = {direction for _, direction in bits}
        numbers = [bit for bit, _ in bits if bit is not None]
        direction = kinds.pop() if len(kinds) == 1 else "MIXED"
        result[base] = (direction, max(numbers), min(numbers)) if numbers else (direction, None, None)
    return result


# Database, read in OpenROAD's own Python
def dump_database(odb_path):
    import odb

    db = odb.dbDatabase.create()
    odb.read_db(db, odb_path)
    block = db.getChip().getBlock()
    die = block.getDieArea()
    ports = {}
    for bterm in block.getBTerms():
        shapes = []
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                shapes.append([box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()])
        ports[bterm.getName()] = {"direction": bterm.getIoType(), "use": bterm.getSigType(), "shapes": shapes}
    macros = {inst.getName().replace("\\", ""): inst.getMaster().getName()
              for inst in block.getInsts() if inst.getMaster().isBlock()}
    cells = {inst.getName().replace("\\", ""): inst.getMaster().getName()
             for inst in block.getInsts() if inst.getMaster().getType() not in PHYSICAL_ONLY}
    nets = [net.getName().replace("\\", "") for net in block.getNets()
            if net.getSigType() not in ("POWER", "GROUND") and net.getWire() is not None]
    straps = {}
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for wire in net.getSWires():
            for box in wire.getWires():
                if not box.isVia() and box.getTechLayer().getName() == MESH_LAYER:
                    straps.setdefault(net.getName(), []).append([box.xMin(), box.yMin(), box.xMax(), box.yMax()])
    print("DATABASE " + json.dumps({
        "name": block.getName(),
        "dbu": block.getDbUnitsPerMicron(),
        "die": [die.xMin(), die.yMin(), die.xMax(), die.yMax()],
        "ports": ports,
        "macros": macros,
        "cells": cells,
        "nets": nets,
        "mesh": straps,
    }))


def read_database(odb_path):
    result = subprocess.run(["openroad", "-python", "-exit", __file__, "--database", str(odb_path)],
                            capture_output=True, text=True)
    for line in result.stdout.splitlines():
        if line.startswith("DATABASE "):
            return json.loads(line[len("DATABASE "):])
    sys.exit(f"FAIL database {odb_path} could not be read:\n{result.stdout[-2000:]}{result.stderr[-2000:]}")


# Manifest
def check_manifest(package, database):
    manifest = package / MANIFEST
    if not check(manifest.is_file(), f"manifest {MANIFEST} present"):
        return
    listed = {}
    stated = None
    for line in manifest.read_text().splitlines():
        found = re.fullmatch(r"# database sha256 ([0-9a-f]{64})", line.strip())
        if found:
            stated = found.group(1)
        if not line.strip() or line.startswith("#"):
            continue
        digest, name = line.split(maxsplit=1)
        listed[name.lstrip("*")] = digest
    missing = [name for name in PACKAGE_FILES if name not in listed]
    check(not missing, f"manifest lists every file of the package{listing(missing)}")
    present = {path.name for path in package.iterdir() if path.is_file() and path.name != MANIFEST}
    unlisted = present - set(listed)
    check(not unlisted, f"every file in the package is in the manifest{listing(unlisted)}")
    stray = present - set(PACKAGE_FILES)
    check(not stray, f"the package holds no file outside the hand-off list{listing(stray)}")
    wrong = []
    for name, digest in listed.items():
        path = package / name
        if not path.is_file():
            wrong.append(f"{name} (missing)")
            continue
        sha = hashlib.sha256()
        with open(path, "rb") as stream:
            for chunk in iter(lambda: stream.read(1 << 20), b""):
                sha.update(chunk)
        if sha.hexdigest() != digest:
            wrong.append(name)
    check(not wrong, f"manifest hashes match the files{listing(wrong)}")
    check(stated == database["digest"], f"manifest names the database's sha256 {database['digest'][:12]} ({(stated or 'none')[:12]})")


# LEF
def read_lef(path):
    macro = None
    pins = {}
    obstructions = []
    pin = None
    layer = None
    in_obs = False
    for raw in path.read_text().splitlines():
        words = raw.replace(";", " ").split()
        if not words:
            continue
        key = words[0]
        if key == "MACRO":
            macro = {"name": words[1]}
        elif macro is None:
            continue
        elif key == "CLASS" and pin is None and not in_obs:
            macro["class"] = words[1]
        elif key == "SIZE":
            macro["size"] = (float(words[1]), float(words[3]))
        elif key == "PIN":
            pin = {"direction": None, "use": None, "shapes": []}
            pins[words[1]] = pin
        elif key == "END" and pin is not None and len(words) > 1 and words[1] in pins:
            pin = None
        elif key == "DIRECTION" and pin is not None:
            pin["direction"] = words[1]
        elif key == "USE" and pin is not None:
            pin["use"] = words[1]
        elif key == "OBS":
            in_obs = True
        elif key == "END" and in_obs and len(words) == 1:
            in_obs = False
        elif key == "LAYER":
            layer = words[1]
        elif key == "RECT":
            box = [float(value) for value in words[-4:]]
            if pin is not None:
                pin["shapes"].append([layer, *box])
            elif in_obs:
                obstructions.append([layer, *box])
    return macro, pins, obstructions


def inside(inner, outer):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and inner[2] <= outer[2] and inner[3] <= outer[3]


def check_lef(path, database):
    if not check(path.is_file(), f"LEF {path.name} present"):
        return {}
    macro, pins, obstructions = read_lef(path)
    if not check(macro is not None and macro["name"] == DESIGN, f"LEF has macro {DESIGN}"):
        return {}
    dbu = database["dbu"]
    x0, y0, x1, y1 = database["die"]
    size = macro.get("size", (0.0, 0.0))
    check(macro.get("class") == "BLOCK", f"LEF class {macro.get('class')} (BLOCK)")
    check(round(size[0] * dbu) == x1 - x0 and round(size[1] * dbu) == y1 - y0,
          f"LEF size {size[0]} x {size[1]} um equals the die {(x1 - x0) / dbu} x {(y1 - y0) / dbu} um")

    ports = database["ports"]
    signals = {name: port for name, port in ports.items() if port["use"] not in ("POWER", "GROUND")}
    supplies = {name: port for name, port in ports.items() if port["use"] in ("POWER", "GROUND")}
    missing = set(signals) - set(pins)
    extra = set(pins) - set(ports)
    check(not missing, f"every one of {len(signals)} signal ports is a LEF pin{listing(missing)}")
    check(not extra, f"every LEF pin is a port of the database{listing(extra)}")

    direction, layer, moved, shapeless = [], [], [], []
    for name in sorted(set(signals) & set(pins)):
        port, pin = signals[name], pins[name]
        if (pin["direction"], pin["use"]) != (port["direction"], port["use"]):
            direction.append(f"{name} {pin['direction']} {pin['use']}/{port['direction']} {port['use']}")
        if not pin["shapes"]:
            shapeless.append(name)
        port_layers = {shape[0] for shape in port["shapes"]}
        for lef_layer, *box in pin["shapes"]:
            if lef_layer not in port_layers:
                layer.append(f"{name} {lef_layer}/{'+'.join(sorted(port_layers))}")
                continue
            scaled = [round(box[0] * dbu) + x0, round(box[1] * dbu) + y0, round(box[2] * dbu) + x0, round(box[3] * dbu) + y0]
            if not any(shape[0] == lef_layer and inside(scaled, shape[1:]) for shape in port["shapes"]):
                moved.append(name)
    check(not direction, f"LEF pin directions and uses equal the ports'{listing(direction)}")
    check(not shapeless, f"every LEF pin has a shape{listing(shapeless)}")
    check(not layer, f"LEF pins on their ports' layers{listing(layer)}")
    check(not moved, f"LEF pin shapes within their ports' boxes in the database{listing(moved)}")

    def relative(box):
        return (box[0] - x0, box[1] - y0, box[2] - x0, box[3] - y0)

    def scaled(box):
        return tuple(round(value * dbu) for value in box)

    # Supply pins on M9 only, exactly the ports' M9 shapes
    for name, port in sorted(supplies.items()):
        pin = pins.get(name)
        if not check(pin is not None and pin["use"] == port["use"] and pin["shapes"],
                     f"supply pin {name} in the LEF with use {port['use']}"):
            continue
        written = sorted(scaled(box) for lef_layer, *box in pin["shapes"] if lef_layer == SUPPLY_PIN_LAYER)
        stored = sorted(relative(box) for db_layer, *box in port["shapes"] if db_layer == SUPPLY_PIN_LAYER)
        others = sorted({shape[0] for shape in pin["shapes"]} - {SUPPLY_PIN_LAYER})
        check(written == stored and not others,
              f"supply pin {name} is the database's {len(stored)} {SUPPLY_PIN_LAYER} shapes and nothing else "
              f"({len(written)} on {SUPPLY_PIN_LAYER}{', also on ' + '+'.join(others) if others else ''})")

    # Obstructions: the outline on M1 to M7, the mesh straps on M8, nothing above
    outline = (0, 0, x1 - x0, y1 - y0)
    open_layers = [name for name in BLOCKED_LAYERS
                   if not any(lef_layer == name and inside(outline, scaled(box)) for lef_layer, *box in obstructions)]
    check(not open_layers, f"LEF obstructions cover the outline on {BLOCKED_LAYERS[0]} to {BLOCKED_LAYERS[-1]}{listing(open_layers)}")
    mesh = sorted(scaled(box) for lef_layer, *box in obstructions if lef_layer == MESH_LAYER)
    straps = sorted(relative(box) for boxes in database["mesh"].values() for box in boxes)
    others = {shape[0] for shape in obstructions} - set(BLOCKED_LAYERS) - {MESH_LAYER}
    check(mesh == straps and not others,
          f"LEF obstructions above {BLOCKED_LAYERS[-1]} are the database's {len(straps)} {MESH_LAYER} mesh straps only "
          f"({len(mesh)}{', also on ' + '+'.join(sorted(others)) if others else ''})")
    return pins


# Pin order
def pin_names(word):
    found = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", word)
    if not found:
        return [word]
    base, first, last = found.group(1), int(found.group(2)), int(found.group(3))
    step = 1 if first <= last else -1
    return [f"{base}[{bit}]" for bit in range(first, last + step, step)]


def check_pin_order(path, pins, database):
    if not check(path.is_file(), f"pin order {path.name} present") or not pins:
        return
    dbu = database["dbu"]
    x0, y0, x1, y1 = database["die"]
    width, height = (x1 - x0) / dbu, (y1 - y0) / dbu
    ordered = set()
    wrong_edge, wrong_layer, out_of_span, out_of_order, absent = [], [], [], [], []
    for raw in path.read_text().splitlines():
        line = raw.split("#")[0].split()
        if not line:
            continue
        edge, start, end = line[0], float(line[1]), float(line[2])
        words = line[3:]
        layers = []
        while words and re.fullmatch(r"M\d", words[0]):
            layers.append(words.pop(0))
        names = [name for word in words for name in pin_names(word)]
        length = height if edge in ("west", "east") else width
        last = None
        for index, name in enumerate(names):
            ordered.add(name)
            pin = pins.get(name)
            if pin is None or not pin["shapes"]:
                absent.append(name)
                continue
            lef_layer, bx0, by0, bx1, by1 = pin["shapes"][0]
            touches = {"west": bx0 <= 0.0, "east": bx1 >= width - 1e-6,
                       "south": by0 <= 0.0, "north": by1 >= height - 1e-6}[edge]
            if not touches:
                wrong_edge.append(f"{name} ({edge})")
            if lef_layer != layers[index % len(layers)]:
                wrong_layer.append(f"{name} {lef_layer}/{layers[index % len(layers)]}")
            position = (by0 + by1) / 2 if edge in ("west", "east") else (bx0 + bx1) / 2
            if not start * length - PIN_SPAN_SLACK_UM <= position <= end * length + PIN_SPAN_SLACK_UM:
                out_of_span.append(f"{name} at {position:.3f} um")
            if last is not None and position <= last:
                out_of_order.append(name)
            last = position
    signals = {name for name, port in database["ports"].items() if port["use"] not in ("POWER", "GROUND")}
    check(not absent, f"every pin of the pin order is a LEF pin{listing(absent)}")
    check(not signals - ordered, f"every signal port is in the pin order{listing(signals - ordered)}")
    check(not wrong_edge, f"LEF pins on the edges of the pin order{listing(wrong_edge)}")
    check(not wrong_layer, f"LEF pins on the layers of the pin order{listing(wrong_layer)}")
    check(not out_of_span, f"LEF pins within their group's span, {PIN_SPAN_SLACK_UM} um of slack{listing(out_of_span)}")
    check(not out_of_order, f"LEF pins in the order written along each edge{listing(out_of_order)}")


# Liberty
def liberty_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    return re.findall(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text)


def parse_liberty(tokens):
    position = 0

    def group(kind, arguments):
        nonlocal position
        node = {"kind": kind, "args": arguments, "attrs": {}, "groups": []}
        while position < len(tokens):
            token = tokens[position]
            position += 1
            if token == "}":
                return node
            if token == ";":
                continue
            name = token
            following = tokens[position] if position < len(tokens) else ""
            if following == ":":
                value = tokens[position + 1]
                position += 2
                node["attrs"][name] = value.strip('"')
            elif following == "(":
                position += 1
                values = []
                while tokens[position] != ")":
                    if tokens[position] != ",":
                        values.append(tokens[position].strip('"'))
                    position += 1
                position += 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    node["groups"].append(group(name, values))
                else:
                    node["attrs"].setdefault(name, values)
        return node

    root = group("root", [])
    return root["groups"][0] if root["groups"] else None


def liberty_ports(cell, types):
    """{base: (direction, msb, lsb)} of the cell, with each bus's width as declared."""
    ports = {}
    widths = {}
    for node in cell["groups"]:
        if node["kind"] == "pin":
            ports[node["args"][0]] = (node["attrs"].get("direction", "").upper(), None, None)
        elif node["kind"] == "bus":
            kind = types.get(node["attrs"].get("bus_type", ""), {})
            first, last = int(kind.get("bit_from", -1)), int(kind.get("bit_to", -1))
            width = int(kind.get("bit_width", 0))
            bits = [pin["args"][0] for pin in node["groups"] if pin["kind"] == "pin"]
            ports[node["args"][0]] = (node["attrs"].get("direction", "").upper(), max(first, last), min(first, last))
            widths[node["args"][0]] = (width, len(bits))
    return ports, widths


def clock_to_output(cell):
    """The latest clock-to-output at the smallest load, over every output bit."""
    latest = None
    pins = [node for node in cell["groups"] if node["kind"] == "pin"]
    pins += [pin for node in cell["groups"] if node["kind"] == "bus" for pin in node["groups"] if pin["kind"] == "pin"]
    for pin in pins:
        for arc in pin["groups"]:
            if arc["kind"] != "timing" or arc["attrs"].get("timing_type") != "rising_edge":
                continue
            for table in arc["groups"]:
                if table["kind"] in ("cell_rise", "cell_fall"):
                    value = float(table["attrs"]["values"][0].split(",")[0])
                    latest = value if latest is None else max(latest, value)
    return latest


def check_liberty(package, database):
    expected = buses({name: port["direction"] for name, port in database["ports"].items()
                      if port["use"] not in ("POWER", "GROUND")})
    supplies = {name for name, port in database["ports"].items() if port["use"] in ("POWER", "GROUND")}
    delays = {}
    for mode, corner in VIEWS:
        voltage, temperature = CORNERS[corner]
        path = package / f"{DESIGN}_{mode}_{corner}.lib"
        if not check(path.is_file(), f"Liberty {path.name} present"):
            continue
        library = parse_liberty(liberty_tokens(path.read_text()))
        cells = [node for node in (library or {}).get("groups", []) if node["kind"] == "cell" and node["args"] == [DESIGN]]
        if not check(library is not None and len(cells) == 1, f"{path.name} has one cell {DESIGN}"):
            continue
        check(library["args"] == [f"{DESIGN}_{mode}_{corner}"], f"{path.name} library name {library['args']}")
        attrs = library["attrs"]
        check(abs(float(attrs.get("nom_voltage", "nan")) - voltage) < 1e-6 and
              abs(float(attrs.get("nom_temperature", "nan")) - temperature) < 1e-6,
              f"{path.name} at {attrs.get('nom_voltage')} V and {attrs.get('nom_temperature')} C "
              f"({voltage} V, {temperature} C)")
        types = {node["args"][0]: node["attrs"] for node in library["groups"] if node["kind"] == "type"}
        ports, widths = liberty_ports(cells[0], types)
        missing = set(expected) - set(ports)
        extra = set(ports) - set(expected) - supplies
        wrong = [f"{name} {ports[name][0]}/{expected[name][0]}" for name in set(expected) & set(ports)
                 if ports[name][0] != expected[name][0]]
        ranges = [f"{name} [{ports[name][1]}:{ports[name][2]}]/[{expected[name][1]}:{expected[name][2]}]"
                  for name in set(expected) & set(ports) if ports[name][1:] != expected[name][1:]]
        counts = [f"{name} {width}/{bits}" for name, (width, bits) in widths.items()
                  if name in expected and expected[name][1] is not None
                  and not width == bits == expected[name][1] - expected[name][2] + 1]
        if supplies & set(ports):
            print(f"INFO {path.name} lists the supplies as plain pins: "
                  + ", ".join(f"{name} {ports[name][0].lower()}" for name in sorted(supplies & set(ports))))
        check(not missing, f"{path.name} has every one of {len(expected)} ports{listing(missing)}")
        check(not extra, f"{path.name} has no pin outside the database{listing(extra)}")
        check(not wrong, f"{path.name} pin directions equal the ports'{listing(wrong)}")
        check(not ranges, f"{path.name} bus ranges equal the ports'{listing(ranges)}")
        check(not counts, f"{path.name} bus widths equal their pin counts{listing(counts)}")
        delays[mode, corner] = clock_to_output(cells[0])

    # A view written with several corners loaded gets the slow corner's clock-to-output
    for mode in MODES:
        times = {corner: delays[mode, corner] for corner in CORNERS if (mode, corner) in delays}
        if len(times) == len(CORNERS):
            check(None not in times.values() and times["SS"] > times["TT"] > times["FF"],
                  f"{mode} views: latest clock-to-output falls from SS to TT to FF: "
                  + ", ".join(f"{corner} {delay} ps" for corner, delay in times.items()))


# Netlist
def read_netlist(path):
    """({port bit: direction}, {instance: (cell, {pin})}) of the top module, or None."""
    if not check(path.is_file(), f"netlist {path.name} present"):
        return None
    text = path.read_text()
    found = re.search(rf"^\s*module\s+{DESIGN}\b(.*?)^\s*endmodule", text, re.S | re.M)
    if not check(found is not None, f"netlist has module {DESIGN}"):
        return None
    declared = {}
    for direction, msb, lsb, names in re.findall(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);",
                                                 found.group(1), re.M):
        for name in names.replace("\\", "").split(","):
            name = name.strip()
            if msb:
                high, low = int(msb), int(lsb)
                for bit in range(min(high, low), max(high, low) + 1):
                    declared[f"{name}[{bit}]"] = direction.upper()
            else:
                declared[name] = direction.upper()
    instances = {}
    for statement in found.group(1).split(";"):
        head = re.match(r"\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)", statement, re.S)
        if head and head.group(1) not in ("input", "output", "inout", "wire", "assign", "module"):
            pins = set(re.findall(r"(?:^|,)\s*\.(\w+)\s*\(", head.group(3)))
            instances[head.group(2).lstrip("\\")] = (head.group(1), pins)
    return declared, instances


def check_netlist(netlist, database, name, supplied):
    """Ports and cells of one netlist against the database; the supplied one has the supply ports too."""
    if netlist is None:
        return
    declared, instances = netlist
    ports = {port_name: port["direction"] for port_name, port in database["ports"].items()
             if supplied or port["use"] not in ("POWER", "GROUND")}
    missing = set(ports) - set(declared)
    extra = set(declared) - set(ports)
    wrong = [port for port in set(ports) & set(declared) if ports[port] != declared[port]]
    check(not missing and not extra, f"{name} ports equal the database's {len(ports)} bits{listing(missing | extra)}")
    check(not wrong, f"{name} port directions equal the database's{listing(wrong)}")

    cells = database["cells"]
    absent = set(cells) - set(instances)
    added = set(instances) - set(cells)
    swapped = [instance for instance in set(cells) & set(instances) if instances[instance][0] != cells[instance]]
    check(not absent and not added and not swapped,
          f"{name} has the database's {len(cells)} cells, {len(instances)} written"
          f"{listing(absent | added | set(swapped))}")
    if supplied:
        supplies = sorted(port for port, entry in database["ports"].items() if entry["use"] in ("POWER", "GROUND"))
        unsupplied = [instance for instance, (_, pins) in instances.items() if not set(supplies) <= pins]
        check(not unsupplied, f"{name} ties {' and '.join(supplies)} to every cell{listing(unsupplied)}")


# Parasitics
def check_spef(path, database):
    if not check(path.is_file(), f"SPEF {path.name} present"):
        return
    design, names, declared, nets = None, {}, {}, set()
    section = None
    with open(path) as stream:
        for line in stream:
            if line.startswith("*D_NET"):
                name = line.split()[1]
                nets.add(names.get(name, name).replace("\\", ""))
                section = "*D_NET"
                continue
            words = line.split()
            if not words or section == "*D_NET":
                continue
            if words[0] == "*DESIGN":
                design = words[1].strip('"')
            elif words[0] in ("*NAME_MAP", "*PORTS", "*POWER_NETS", "*GROUND_NETS"):
                section = words[0]
            elif words[0].startswith("*") and not re.fullmatch(r"\*\d+", words[0]):
                section = None
            elif section == "*NAME_MAP":
                names[words[0]] = words[1]
            elif section == "*PORTS":
                declared[names.get(words[0], words[0]).replace("\\", "")] = words[1]
    check(design == DESIGN, f"SPEF design {design}")
    letters = {"INPUT": "I", "OUTPUT": "O", "INOUT": "B"}
    ports = {name: letters[port["direction"]] for name, port in database["ports"].items()
             if port["use"] not in ("POWER", "GROUND")}
    missing = set(ports) - set(declared)
    wrong = [name for name in set(ports) & set(declared) if ports[name] != declared[name]]
    check(not missing, f"SPEF ports include the database's {len(ports)} signal ports{listing(missing)}")
    check(not wrong, f"SPEF port directions equal the database's{listing(wrong)}")
    routed = set(database["nets"])
    check(nets == routed, f"SPEF nets are the database's {len(routed)} routed signal nets, {len(nets)} written"
          f"{listing(nets ^ routed)}")


# Layout
def layer_map():
    text = (Path(os.environ["FLOW_HOME"]) / "platforms/asap7/KLayout/asap7.lyt").read_text()
    return {name: (int(layer), int(datatype))
            for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", text)}


def check_gds(path, database):
    if not check(path.is_file(), f"GDS {path.name} present"):
        return
    import klayout.db as kdb

    layout = kdb.Layout()
    layout.read(str(path))
    tops = [cell.name for cell in layout.top_cells()]
    if not check(tops == [DESIGN], f"GDS top cell {tops}"):
        return
    top = layout.top_cell()
    scale = database["dbu"] * layout.dbu
    die = [round(value / scale) for value in database["die"]]
    layers = layer_map()
    outline = layout.find_layer(*layers["DIEAREA"])
    boxes = [shape.bbox() for shape in top.shapes(outline).each()] if outline is not None else []
    check(len(boxes) == 1 and [boxes[0].left, boxes[0].bottom, boxes[0].right, boxes[0].top] == die,
          f"GDS die area {[str(box) for box in boxes]} equals the die {die}")
    every = top.dbbox()
    print(f"INFO GDS top cell spans {every} um, the die {[value / database['dbu'] for value in database['die']]} um")

    # Pin labels of the signal ports, on their layer's label datatype
    labels = {}
    for name in {shape[0] for port in database["ports"].values() for shape in port["shapes"]}:
        index = layout.find_layer(*layers[f"{name}.LABEL"]) if f"{name}.LABEL" in layers else None
        if index is None:
            continue
        for shape in top.shapes(index).each():
            if shape.is_text():
                labels.setdefault(shape.text_string, []).append((name, shape.text_pos.x, shape.text_pos.y))
    unlabelled = []
    for name, port in database["ports"].items():
        if port["use"] in ("POWER", "GROUND"):
            continue
        boxes = [[layer, *(round(value / scale) for value in box)] for layer, *box in port["shapes"]]
        if not any(layer == box[0] and box[1] <= x <= box[3] and box[2] <= y <= box[4]
                   for layer, x, y in labels.get(name, []) for box in boxes):
            unlabelled.append(name)
    check(not unlabelled, f"every signal port labelled in the GDS on its pin{listing(unlabelled)}")


# Constraints
SDC_COMMANDS = {
    "current_design", "create_clock", "create_generated_clock", "set_clock_uncertainty", "set_clock_latency",
    "set_clock_transition", "set_propagated_clock", "set_clock_groups", "set_input_delay", "set_output_delay",
    "set_max_delay", "set_min_delay", "set_false_path", "set_multicycle_path", "set_case_analysis",
    "set_disable_timing", "set_timing_derate", "set_driving_cell", "set_input_transition", "set_load",
    "set_max_transition", "set_max_capacitance", "set_max_fanout", "set_units",
}


def sdc_commands(path):
    """[(line number, command)] with continuation lines joined and comments left out."""
    commands = []
    pending, first = "", 0
    for number, raw in enumerate(path.read_text().splitlines(), 1):
        if not pending:
            first = number
        pending += raw
        if pending.endswith("\\"):
            pending = pending[:-1] + " "
            continue
        if pending.strip() and not pending.lstrip().startswith("#"):
            commands.append((first, pending.strip()))
        pending = ""
    return commands


def sdc_names(pattern, names):
    if not re.search(r"[*?]", pattern):
        return [pattern] if pattern in names else []
    return fnmatch.filter(names, pattern.replace("[", "[[]"))


def check_sdc(package, netlist):
    """Each mode's constraints as OpenSTA wrote them: SDC commands only, on the netlist's own names."""
    ports, instances = netlist if netlist is not None else ({}, {})
    port_names = set(ports)
    bases = {bus_of(name)[0] for name in ports}
    pins = {f"{instance}/{pin}" for instance, (_, names) in instances.items() for pin in names}
    cells = {cell for cell, _ in instances.values()}
    inputs = {name for name, direction in ports.items() if direction == "INPUT"}
    foreign, unknown, unread, undriven = [], [], [], []
    for file_name in SDC_FILES:
        path = package / file_name
        if not check(path.is_file(), f"SDC {file_name} present"):
            continue
        clocks, driven = set(), set()
        commands = sdc_commands(path)
        for number, command in commands:
            word = command.split()[0]
            if word not in SDC_COMMANDS or "$" in re.sub(r"\{[^{}]*\}", "", command):
                foreign.append(f"{file_name}:{number} {word}")
            if word == "create_clock":
                clocks.update(re.findall(r"-name\s+(\S+)", command))
        for number, command in commands:
            queries = re.findall(r"\[(get_\w+)\s+(\{[^}]*\}|[^\]\s]+)\s*\]", command)
            if len(queries) != command.count("[get_"):
                unread.append(f"{file_name}:{number}")
            for kind, argument in queries:
                for name in argument.strip("{}").replace("\\", "").split():
                    if kind == "get_ports":
                        found = sdc_names(name, port_names) or ([name] if name in bases else [])
                    elif kind == "get_pins":
                        found = sdc_names(name, pins)
                    elif kind == "get_clocks":
                        found = sdc_names(name, clocks)
                    elif kind == "get_lib_cells":
                        found = sdc_names(name.split("/")[-1], cells)
                    else:
                        found = []
                    if not found:
                        unknown.append(f"{file_name}: {kind} {name}")
                    elif kind == "get_ports" and command.startswith("set_driving_cell"):
                        driven.update(found)
        missing = inputs - driven
        if missing:
            undriven.append(f"{file_name}: {len(missing)}, {sorted(missing)[0]}")
    check(not foreign, f"SDC files hold SDC commands only, with no source, proc or variable{listing(foreign)}")
    check(not unread, f"every object query in the SDC files is a plain name list{listing(unread)}")
    check(not unknown, f"every port, pin, clock and cell named in the SDC files is in the netlist{listing(unknown)}")
    check(not undriven, f"every input of the netlist has a driving cell in each SDC file{listing(undriven)}")


# Power summary
def check_power(path, database):
    if not check(path.is_file(), f"power summary {path.name} present"):
        return
    text = path.read_text()
    stated = re.search(r"^database sha256 (\w+)$", text, re.M)
    source = re.search(r"^source (.+)$", text, re.M)
    rails = sorted(name for name, port in database["ports"].items() if port["use"] in ("POWER", "GROUND"))
    missing = [rail for rail in rails if not re.search(rf"^{rail}\s+[\d.]+\s", text, re.M)]
    check(stated is not None and stated.group(1) == database["digest"] and source is not None and not missing,
          f"power summary is of the database (sha256 {stated.group(1)[:12] if stated else 'none'}), "
          f"states its source and gives {' and '.join(rails)}{listing(missing)}")
    if source:
        print(f"INFO power summary from {source.group(1)}")


# Clock report
def check_clock_report(path, database):
    if not check(path.is_file(), f"clock report {path.name} present"):
        return
    macros = database["macros"]
    sections = {}
    corner = None
    for line in path.read_text().splitlines():
        found = re.match(r"Macro clock report, corner (\w+)", line)
        if found:
            corner = found.group(1)
            sections[corner] = set()
            continue
        words = line.split()
        if corner is not None and len(words) == 8 and words[1] in macros.values():
            sections[corner].add(words[0])
    for corner in CLOCK_REPORT_CORNERS:
        rows = sections.get(corner, set())
        differ = (set(macros) - rows) | (rows - set(macros))
        check(corner in sections and not differ,
              f"clock report at {corner} lists the database's {len(macros)} macros{listing(differ)}")


def main(package, odb_path):
    package = Path(package)
    database = read_database(odb_path)
    sha = hashlib.sha256()
    with open(odb_path, "rb") as stream:
        for chunk in iter(lambda: stream.read(1 << 20), b""):
            sha.update(chunk)
    database["digest"] = sha.hexdigest()
    check(database["name"] == DESIGN, f"database block {database['name']}")
    print(f"INFO database {odb_path}: die {[value / database['dbu'] for value in database['die']]} um, "
          f"{len(database['ports'])} ports, {len(database['macros'])} macros")
    check_manifest(package, database)
    pins = check_lef(package / f"{DESIGN}.lef", database)
    check_pin_order(package / "pin_order.txt", pins, database)
    check_liberty(package, database)
    netlist = read_netlist(package / f"{DESIGN}.v")
    check_netlist(netlist, database, f"{DESIGN}.v", False)
    check_netlist(read_netlist(package / f"{DESIGN}_pg.v"), database, f"{DESIGN}_pg.v", True)
    check_spef(package / f"{DESIGN}.spef", database)
    check_gds(package / f"{DESIGN}.gds", database)
    check_sdc(package, netlist)
    check_clock_report(package / f"{DESIGN}_clock.rpt", database)
    check_power(package / f"{DESIGN}_power.txt", database)
    print(f"{'FAIL' if failures else 'PASS'} hand-off package {package}: {len(failures)} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    if len(sys.argv) == 3 and sys.argv[1] == "--database":
        dump_database(sys.argv[2])
    elif len(sys.argv) == 3:
        sys.exit(main(sys.argv[1], sys.argv[2]))
    else:
        sys.exit(__doc__)
