"""Hold the final thistle_dir database to its area, Vt and utilization targets.

Run as: openroad -python -exit checks/layout.py FINAL.odb FLOORPLAN.odb
"""

import re
import sys
from pathlib import Path

import odb

FLOW = Path(__file__).resolve().parent.parent / "flow"
sys.path.insert(0, str(FLOW))
from check_floorplan import frozen_outline

HOLD_SHARE = 0.10
SLVT_SHARE = 0.28

failures = []


def check(ok, what):
    print(("PASS " if ok else "FAIL ") + what)
    if not ok:
        failures.append(what)


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, str(path))
    return db.getChip().getBlock()


def main(final_path, floorplan_path):
    block = load(final_path)
    um = block.getDbUnitsPerMicron()

    def area(master):
        return master.getWidth() * master.getHeight() / um / um

    # Cells: every instance but the macros, taps and fillers
    cells, macros, taps, hold = [], [], [], []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            macros.append(inst)
        elif master.getName().startswith("TAPCELL"):
            taps.append(inst)
        elif not master.getName().startswith("FILLER"):
            cells.append(inst)
            # repair_timing -hold names each buffer it inserts hold<N>, and a later resize keeps the name
            if re.fullmatch(r"hold\d+", inst.getName()):
                hold.append(inst)
    cell_area = sum(area(inst.getMaster()) for inst in cells)
    macro_area = sum(area(inst.getMaster()) for inst in macros)
    tap_area = sum(area(inst.getMaster()) for inst in taps)

    # Hold buffers against the cell area
    hold_area = sum(area(inst.getMaster()) for inst in hold)
    share = hold_area / cell_area
    check(share < HOLD_SHARE, f"hold buffers {len(hold)}, {hold_area:.1f} um2, {100 * share:.1f}% of "
          f"{cell_area:.1f} um2 of cells (limit under {100 * HOLD_SHARE:.0f}%)")

    # Vt mix by cell count
    slvt = [inst for inst in cells if inst.getMaster().getName().endswith("_SL")]
    share = len(slvt) / len(cells)
    check(share <= SLVT_SHARE, f"SLVT {len(slvt)} of {len(cells)} cells, {100 * share:.1f}% (limit {100 * SLVT_SHARE:.0f}%)")

    # Outline of the final database and of its floorplan
    for label, checked in (("final database", block), ("floorplan", load(floorplan_path))):
        held, line = frozen_outline(checked)
        check(held, f"{line} in the {label}")

    # Utilization
    # The starting figure of 53% is held on the synthesized netlist by the floorplan check. Here
    # the cells that the back end added are held to the placement density: their mean density
    # over the rows, which exclude the macros and their keep-outs, must stay within it.
    core = block.getCoreArea()
    core_area = core.dx() * core.dy() / um / um
    utilization = (cell_area + tap_area + macro_area) / core_area
    print(f"INFO final utilization {100 * utilization:.1f}% ({cell_area:.1f} um2 of cells, {tap_area:.1f} of taps "
          f"and {macro_area:.1f} of macros in {core_area:.1f} um2 of core)")
    row_area = sum(row.getSiteCount() * row.getSite().getWidth() * row.getSite().getHeight()
                   for row in block.getRows()) / um / um
    found = re.search(r"global_placement\s.*-density\s+([\d.]+)", (FLOW / "place.tcl").read_text())
    density = (cell_area + tap_area) / row_area
    check(found is not None and density <= float(found.group(1)),
          f"cell density {100 * density:.1f}% of {row_area:.1f} um2 of rows "
          f"(placement density {found.group(1) if found else 'not found'})")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: openroad -python -exit checks/layout.py FINAL.odb FLOORPLAN.odb")
    main(sys.argv[1], sys.argv[2])
    print(f"layout: {'FAILED, ' + str(len(failures)) + ' item(s)' if failures else 'passed'}")
    sys.exit(1 if failures else 0)
