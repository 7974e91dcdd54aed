#!/usr/bin/env python3
"""Hold what sign-off's equivalence check leaves unproved to the registers that we prove ourselves."""

import argparse
import json
import os
import re
import sys
from collections import Counter

# The registers item's text, as sign-off writes it for a pass, a difference and an undecided point
REGISTERS_TEXT = re.compile(r"(\d+) of (\d+) registers' next states (proved equal|differ|are undecided)\b")


def check(args):
    failures = []

    def fail(text):
        failures.append(text)
        print(f"equiv_points: FAIL {text}")

    left = unproved_points(args, fail)
    if failures:
        print(f"equiv_points: FAILED, {len(failures)} item(s)")
        return 1
    print(f"equiv_points: PASS sign-off left {len(left)} points unproved, each the undecided next state of one of "
          f"the {len(args.register)} registers of our own proof: {', '.join(left) if left else 'none'}")
    return 0


def unproved_points(args, fail):
    # Items of the run's equivalence check
    report_path = os.path.join(args.folder, "report.json")
    try:
        with open(report_path) as handle:
            items = {item["name"]: item for item in json.load(handle)["checks"]["equiv"]["items"]}
    except (OSError, ValueError, KeyError, TypeError) as error:
        fail(f"no equiv items in {report_path} ({type(error).__name__}: {error})")
        return []
    registers = items.get("registers")
    if registers is None:
        fail(f"{report_path} has no registers item in equiv")
        return []

    # Points that the check did not prove
    points_path = os.path.join(args.folder, "equiv", "points.txt")
    try:
        with open(points_path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        fail(f"no points file ({error})")
        return []
    if not os.path.exists(args.database) or os.path.getmtime(points_path) < os.path.getmtime(args.database):
        fail(f"{points_path} is older than {args.database}, or that database is missing")

    # Only undecided next states of the listed registers are left to our own proof
    parity = set(args.register)
    counts, left = Counter(), []
    for number, line in enumerate(lines, 1):
        words = line.split()
        if len(words) != 3:
            fail(f"{points_path}:{number}: unparsed line {line!r}")
            continue
        status, item, name = words
        counts[status, item] += 1
        if item == "registers" and status == "undecided" and name in parity:
            left.append(name)
        elif item == "registers" and status == "undecided":
            fail(f"register {name} undecided, and not one of the {len(parity)} that our own proof covers")
        elif item == "registers":
            fail(f"register {name} {status}")
        else:
            fail(f"{item} point {name} {status}")

    # The points file must list every register that the item counts
    found = REGISTERS_TEXT.match(registers.get("text", ""))
    listed = sum(count for (status, item), count in counts.items() if item == "registers")
    if not found:
        fail(f"registers item ({registers.get('status')}) not read: {registers.get('text')!r}")
    else:
        count, total, verdict = int(found.group(1)), int(found.group(2)), found.group(3)
        expected = {"proved equal": (registers.get("status") == "pass" and count == total and listed == 0),
                    "differ": counts["differs", "registers"] == count,
                    "are undecided": counts["undecided", "registers"] == count and listed == count}[verdict]
        if not expected:
            fail(f"registers item ({registers.get('status')}) says {count} of {total} {verdict}, "
                 f"and {points_path} lists {listed} registers")
    return left


def damage(args):
    import odb

    db = odb.dbDatabase.create()
    odb.read_db(db, args.source)
    block = db.getChip().getBlock()
    found = [inst for inst in block.getInsts() if inst.getName().replace("\\", "").split("$")[0] == args.register]
    if len(found) != 1:
        sys.exit(f"equiv_points: {len(found)} instances named {args.register} in {args.source}")
    port = block.findBTerm(args.port)
    if port is None or port.getNet() is None:
        sys.exit(f"equiv_points: no net on port {args.port}")

    # The register loads its old next state ANDed with the port
    data = found[0].findITerm("D")
    old = data.getNet()
    gate = odb.dbInst.create(block, db.findMaster("AND2x2_ASAP7_75t_L"), "equiv_broken_gate")
    net = odb.dbNet.create(block, "equiv_broken_net")
    data.disconnect()
    gate.findITerm("A").connect(old)
    gate.findITerm("B").connect(port.getNet())
    gate.findITerm("Y").connect(net)
    data.connect(net)
    odb.write_db(db, args.target)
    print(f"equiv_points: damaged copy {args.target}: {found[0].getName()} loads {old.getName()} AND {args.port}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    checking = commands.add_parser("check", help="judge a sign-off run's folder")
    checking.add_argument("folder")
    checking.add_argument("--database", required=True, help="the final database that the run compared")
    checking.add_argument("--register", action="append", required=True)
    damaging = commands.add_parser("damage", help="under openroad -python: one register made to differ")
    damaging.add_argument("source")
    damaging.add_argument("target")
    damaging.add_argument("--register", required=True)
    damaging.add_argument("--port", required=True)
    args = parser.parse_args()
    if args.command == "damage":
        return damage(args)
    return check(args)


if __name__ == "__main__":
    sys.exit(main())
