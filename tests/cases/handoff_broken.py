"""A damaged copy of the hand-off package, on which checks/handoff_match.py must fail: req_valid
moved 5 um along the west edge in the LEF, hsel left out of the fast Liberty, and a functional SDC
that sources another file and takes its clock reference from a register the netlist lacks. The
manifest is written again, so that only those faults are left to find.

Run as: python3 tests/cases/handoff_broken.py PACKAGE_DIR BROKEN_DIR
"""

import hashlib
import re
import shutil
import sys
from pathlib import Path

package, broken = Path(sys.argv[1]), Path(sys.argv[2])
shutil.copytree(package, broken)

# req_valid moved
lef = broken / "thistle_dir.lef"
text = lef.read_text()
block = re.search(r"  PIN req_valid\n.*?  END req_valid\n", text, re.S)


def shifted(found):
    x0, y0, x1, y1 = (float(value) for value in found.group(1).split())
    return f"RECT  {x0:g} {y0 + 5.0:g} {x1:g} {y1 + 5.0:g} ;"


moved = re.sub(r"RECT\s+([-\d.]+\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+)\s*;", shifted, block.group(0))
lef.write_text(text[:block.start()] + moved + text[block.end():])

# hsel left out
liberty = broken / "thistle_dir_FF.lib"
lines = liberty.read_text().splitlines(keepends=True)
start = next(index for index, line in enumerate(lines) if line.strip() == 'pin("hsel") {')
depth = 0
for end in range(start, len(lines)):
    depth += lines[end].count("{") - lines[end].count("}")
    if depth == 0:
        break
liberty.write_text("".join(lines[:start] + lines[end + 1:]))

# Functional SDC sourcing a file, with one reference pin of an older netlist
sdc = broken / "thistle_dir_func.sdc"
text, sourced = re.subn(r"^current_design thistle_dir\n", r"\g<0>source common.sdc\n", sdc.read_text(),
                        count=1, flags=re.M)
text, stale = re.subn(r"get_pins \{([^}]+)/(\w+)\}", r"get_pins {\1_stale/\2}", text, count=1)
if sourced + stale != 2:
    sys.exit(f"{sdc} has no current_design line or no reference pin to damage")
sdc.write_text(text)

# Manifest of the damaged files
with open(broken / "manifest.sha256", "w") as manifest:
    for path in sorted(broken.iterdir()):
        if path.name != "manifest.sha256":
            manifest.write(f"{hashlib.sha256(path.read_bytes()).hexdigest()}  {path.name}\n")
