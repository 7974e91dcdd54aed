#!/usr/bin/env python3
"""Cell count of a flat thistle_dir netlist by RTL unit and by pending entry"""

import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "L", "H", "CON", "SN", "rd_out"}
KEYWORDS = {"module", "endmodule", "wire", "reg", "input", "output", "inout", "assign"}
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(")
NET = re.compile(r"\\\S+(?:\s*\[\d+\])?|[A-Za-z_][\w$]*(?:\s*\[\d+\])?|\d+'[bh][0-9a-fA-FxzXZ]+")
DECLARATION = re.compile(r"^\s*(?:wire|input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|[A-Za-z_]\w*)\s*$")
SUB_UNITS = {"thistle_lookup", "thistle_expand", "thistle_update", "thistle_popcount_front",
             "thistle_popcount_back", "thistle_pointers", "thistle_encode"}
TOP = "thistle_dir (top)"
RTL_INSTANCE = re.compile(r"^\s*(thistle_\w+)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?(\w+)\s*\(", re.M)


def fail(message):
    print(f"unit_cells: FAIL {message}")
    sys.exit(1)


def rtl_instances(rtl_dir):
    children = defaultdict(dict)
    for path in sorted(rtl_dir.glob("*.sv")):
        text = re.sub(r"//[^\n]*", "", path.read_text())
        module = re.search(r"^\s*module\s+(\w+)", text, re.M)
        if module:
            for child, name in RTL_INSTANCE.findall(text):
                children[module.group(1)][name] = child
    if "thistle_dir" not in children:
        fail(f"no top module thistle_dir in {rtl_dir}")
    return children


def split_connection(text, widths):
    bits = []
    for token in NET.findall(text):
        token = re.sub(r"\s+", "", token)
        if "'" in token:
            bits.append(None)
        elif token in widths:
            high, low = widths[token]
            bits.extend(f"{token}[{i}]" for i in range(high, low - 1, -1))
        else:
            bits.append(token)
    return bits


def read_netlist(path):
    text = re.sub(r"\(\*.*?\*\)", "", path.read_text())
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    widths = {}
    cells = []
    for statement in text.split(";"):
        statement = statement.replace("endmodule", "")
        declaration = DECLARATION.match(statement)
        if declaration:
            high, low, name = declaration.groups()
            if high is not None:
                widths[name.replace(" ", "")] = (int(high), int(low))
            continue
        instance = INSTANCE.match(statement)
        if not instance or instance.group(1) in KEYWORDS:
            continue
        kind, name, body = instance.groups()
        inputs, outputs = [], []
        pins = list(PIN.finditer(body))
        for i, pin in enumerate(pins):
            end = pins[i + 1].start() if i + 1 < len(pins) else len(body)
            connection = body[pin.end():end].rstrip().rstrip(",").rstrip()[:-1]
            bits = [bit for bit in split_connection(connection, widths) if bit]
            (outputs if pin.group(1) in OUTPUT_PINS else inputs).extend(bits)
        if not outputs:
            fail(f"{kind} {name} has no known output pin")
        cells.append((kind, name.lstrip("\\"), inputs, outputs))
    return cells


def stat_counts(path):
    text = path.read_text()
    match = re.search(r"^\s*(\d+)\s+\S+\s+cells\s*$", text, re.M)
    if not match:
        fail(f"no cell count in {path}")
    types = Counter({kind: int(count) for count, kind in
                     re.findall(r"^\s*(\d+)\s+[\d.E+]+\s+(\w+)\s*$", text[match.end():], re.M)})
    return int(match.group(1)), types


def unit_of(name, children):
    parts = re.sub(r"\$.*", "", name).split(".")
    top = re.sub(r"\[\d+\]$", "", parts[0])
    if len(parts) < 2 or top not in children["thistle_dir"]:
        return None
    module = children["thistle_dir"][top]
    if module == "thistle_pending" and parts[1].startswith("entry["):
        return f"pending.{parts[1]}"
    if module == "thistle_reset_sync":
        return "reset synchronizers"
    if module == "thistle_pipeline" and len(parts) > 2 and children[module].get(parts[1]) in SUB_UNITS:
        return f"pipeline.{parts[1]}"
    return top


def attribute(cells, children):
    # Flops, clock gates and macros keep their hierarchical names. A renamed cell is given to
    # the unit of the nearest named cell, counted in cells, among its loads and their loads and
    # so on, or among its drivers when those are nearer. Loads win a tie, so a multiplexer goes
    # to the register it feeds. Equal neighbours are settled by a vote, and a cell between two
    # pending entries belongs to the pending table itself, where the RTL puts it.
    driver = {}
    loads = defaultdict(list)
    for index, (_, _, inputs, outputs) in enumerate(cells):
        for net in outputs:
            if net in driver:
                fail(f"net {net} has two drivers")
            driver[net] = index
        for net in inputs:
            loads[net].append(index)

    def neighbours_back(index):
        return (driver[net] for net in cells[index][2] if net in driver)

    def neighbours_forward(index):
        return (load for net in cells[index][3] for load in loads[net])

    named = {}
    for index, (_, name, _, _) in enumerate(cells):
        if not re.fullmatch(r"_\d+_", name):
            unit = unit_of(name, children)
            if unit is None:
                fail(f"named cell {name} matches no unit instance of thistle_dir")
            named[index] = unit

    def search(step):
        label = dict(named)
        distance = dict.fromkeys(named, 0)
        level, depth = list(named), 0
        while level:
            depth += 1
            votes = defaultdict(Counter)
            for index in level:
                for neighbour in step(index):
                    if neighbour not in label:
                        votes[neighbour][label[index]] += 1
            for neighbour, count in votes.items():
                entries = [unit for unit in count if unit.startswith("pending.entry[")]
                if len(entries) > 1:
                    count["pending"] += sum(count.pop(unit) for unit in entries)
                label[neighbour] = min(count, key=lambda unit: (-count[unit], unit))
                distance[neighbour] = depth
            level = sorted(votes)
        return label, distance

    toward_loads, load_distance = search(neighbours_back)
    toward_drivers, driver_distance = search(neighbours_forward)
    units = []
    for index in range(len(cells)):
        near_load = load_distance.get(index, float("inf"))
        near_driver = driver_distance.get(index, float("inf"))
        if near_load == near_driver == float("inf"):
            units.append(TOP)
        elif near_load <= near_driver:
            units.append(toward_loads[index])
        else:
            units.append(toward_drivers[index])
    return units, len(named)


def kind_of(cell_type):
    if cell_type.startswith("fakeram"):
        return "macros"
    if cell_type.startswith(("DFF", "SDF")):
        return "flops"
    if cell_type.startswith("ICG"):
        return "gates"
    return "logic"


def print_table(title, rows, columns):
    print(title)
    print(f"  {'':26}" + "".join(f"{column:>9}" for column in columns))
    for name, counts in rows:
        print(f"  {name:26}" + "".join(f"{counts[column]:>9,}" for column in columns))
    print()


def main():
    if len(sys.argv) not in (3, 4):
        fail("usage: unit_cells.py NETLIST SYNTH_STAT [RTL_DIR]")
    netlist, stat = Path(sys.argv[1]), Path(sys.argv[2])
    rtl_dir = Path(sys.argv[3]) if len(sys.argv) == 4 else Path(__file__).resolve().parent.parent / "rtl"
    for path in (netlist, stat, rtl_dir):
        if not path.exists():
            fail(f"missing {path}")

    children = rtl_instances(rtl_dir)
    cells = read_netlist(netlist)
    expected, expected_types = stat_counts(stat)
    units, named = attribute(cells, children)

    table = defaultdict(Counter)
    for (cell_type, _, _, _), unit in zip(cells, units):
        counts = table[unit]
        counts[kind_of(cell_type)] += 1
        counts["cells"] += 1

    columns = ["flops", "gates", "logic", "macros", "cells"]
    order = list(children["thistle_dir"]) + [f"pipeline.{name}" for name, module in
                                             children["thistle_pipeline"].items() if module in SUB_UNITS]
    entries = sorted((unit for unit in table if unit.startswith("pending.entry[")),
                     key=lambda unit: int(re.search(r"\d+", unit).group()))
    all_entries = Counter()
    for unit in entries:
        all_entries.update(table[unit])
    rows = [(unit, table[unit]) for unit in order if unit in table]
    rows.insert(next(i for i, (unit, _) in enumerate(rows) if unit == "pending") + 1,
                (f"pending, {len(entries)} entries", all_entries))
    rows += [(unit, table[unit]) for unit in ("reset synchronizers", TOP) if unit in table]
    listed = {unit for unit, _ in rows} | set(entries)
    if set(table) - listed:
        fail(f"units left out of the table: {sorted(set(table) - listed)}")
    total = Counter()
    for counts in table.values():
        total.update(counts)
    rows.append(("total", total))

    print(f"unit_cells: {netlist}")
    print(f"  {len(cells):,} cell instances including {total['macros']} macros, none excluded")
    print(f"  {named:,} keep their hierarchical names (flops, clock gates, macros), "
          f"{len(cells) - named:,} are given a unit by connection")
    print()
    print_table("by unit (pending: its own logic, then the entries)", rows, columns)
    print_table("by pending entry", [(unit, table[unit]) for unit in entries], columns)
    if entries:
        print(f"  mean per entry {all_entries['cells'] / len(entries):,.0f} cells, "
              f"{all_entries['flops'] / len(entries):,.0f} flops")

    if total["cells"] != expected:
        fail(f"counted {total['cells']:,} cells, {stat} gives {expected:,}")
    types = Counter(cell_type for cell_type, _, _, _ in cells)
    if types != expected_types:
        differ = sorted(kind for kind in types | expected_types if types[kind] != expected_types[kind])
        fail(f"cell types counted differently from {stat}: {', '.join(differ[:5])}")
    print(f"unit_cells: PASS {total['cells']:,} cells, as in {stat}")


if __name__ == "__main__":
    main()
