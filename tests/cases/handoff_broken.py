"""A damaged copy of the hand-off package, on which checks/handoff_match.py must fail once for
each fault below. The manifest is written again, so that only those faults are left to find.

Run as: $PYTHON_EXE tests/cases/handoff_broken.py PACKAGE_DIR BROKEN_DIR
"""

import hashlib
import re
import shutil
import sys
from pathlib import Path

package, broken = Path(sys.argv[1]), Path(sys.argv[2])
shutil.copytree(package, broken)


def damage(path, pattern, replacement, flags=re.M):
    text, count = re.subn(pattern, replacement, path.read_text(), count=1, flags=flags)
    if count != 1:
        sys.exit(f"{path} has nothing that matches {pattern!r}")
    path.write_text(text)


# Abstract: req_valid moved 5 um along the west edge
lef = broken / "thistle_dir.lef"
text = lef.read_text()
block = re.search(r"  PIN req_valid\n.*?  END req_valid\n", text, re.S)


def shifted(found):
    x0, y0, x1, y1 = (float(value) for value in found.group(1).split())
    return f"RECT  {x0:g} {y0 + 5.0:g} {x1:g} {y1 + 5.0:g} ;"


moved = re.sub(r"RECT\s+([-\d.]+\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+)\s*;", shifted, block.group(0))
lef.write_text(text[:block.start()] + moved + text[block.end():])

# Abstract: an M8 shape on VDD, no M7 obstruction, and an M9 obstruction over the outline
damage(lef, r"^(    END\n  END VDD\n)", "      LAYER M8 ;\n        RECT  0 0 0.04 1.6 ;\n\\1")
damage(lef, r"^    LAYER M7 ;\n(     RECT [^\n]*\n)+", "")
size = re.search(r"^  SIZE ([\d.]+) BY ([\d.]+) ;", lef.read_text(), re.M)
damage(lef, r"^(  END\nEND thistle_dir)", f"    LAYER M9 ;\n     RECT  0 0 {size.group(1)} {size.group(2)} ;\n\\1")

# Timing model: hsel left out of the fast functional view
liberty = broken / "thistle_dir_func_FF.lib"
lines = liberty.read_text().splitlines(keepends=True)
start = next(index for index, line in enumerate(lines) if line.strip() == 'pin("hsel") {')
depth = 0
for end in range(start, len(lines)):
    depth += lines[end].count("{") - lines[end].count("}")
    if depth == 0:
        break
liberty.write_text("".join(lines[:start] + lines[end + 1:]))

# Constraints: the functional SDC sources a file and takes one reference pin of an older netlist
sdc = broken / "thistle_dir_func.sdc"
damage(sdc, r"^current_design thistle_dir\n", r"\g<0>source common.sdc\n")
damage(sdc, r"get_pins \{([^}]+)/(\w+)\}", r"get_pins {\1_stale/\2}")

# Netlist: one register fewer
damage(broken / "thistle_dir.v", r"^ SDFH\w+ [^;]*;\n", "")

# Supply netlist: one cell without VDD
damage(broken / "thistle_dir_pg.v", r"^    \.VDD\(VDD\),\n", "")

# Parasitics: one net of an older netlist
damage(broken / "thistle_dir.spef", r"^(\*NAME_MAP\n\*\d+ \S+)", r"\1_stale")

# Power summary of another database
damage(broken / "thistle_dir_power.txt", r"^(database sha256 )(\w+)$", lambda found: found.group(1) + found.group(2)[::-1])

# Manifest of the damaged files, naming another database
header = [line for line in (package / "manifest.sha256").read_text().splitlines() if line.startswith("#")]
with open(broken / "manifest.sha256", "w") as manifest:
    for line in header:
        found = re.fullmatch(r"(# database sha256 )(\w+)", line)
        manifest.write((found.group(1) + found.group(2)[::-1] if found else line) + "\n")
    for path in sorted(broken.iterdir()):
        if path.name != "manifest.sha256":
            manifest.write(f"{hashlib.sha256(path.read_bytes()).hexdigest()}  {path.name}\n")
