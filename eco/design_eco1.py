#!/usr/bin/env python3
"""Write ECO 1's design file from design.json, with the RTL taken from the patched copy.

Run as, from the project's root: python3 eco/design_eco1.py [--check] [DESIGN.json] [OUT.json]
With --check nothing is written, and the status is 1 if OUT differs from what would be.
"""

import json
import sys
from pathlib import Path

RTL = "rtl/"
PATCHED_RTL = "build/eco1/rtl/"
NOTE = "written by eco/design_eco1.py from design.json, with the RTL from build/eco1/rtl; do not edit"


def eco_design(design):
    outside = [name for name in design["files"] if not name.startswith(RTL)]
    if outside:
        sys.exit(f"design_eco1: FAIL files outside {RTL}: {', '.join(outside)}")
    files = [PATCHED_RTL + name[len(RTL):] for name in design["files"]]
    return {"generated": NOTE} | design | {"files": files}


def main(argv):
    check = "--check" in argv
    paths = [arg for arg in argv if arg != "--check"]
    source = Path(paths[0]) if paths else Path("design.json")
    target = Path(paths[1]) if len(paths) > 1 else Path("eco/thistle_dir_eco1.json")
    text = json.dumps(eco_design(json.loads(source.read_text())), indent=2) + "\n"

    if not check:
        target.write_text(text)
        print(f"design_eco1: wrote {target}")
        return 0

    written = target.read_text() if target.exists() else ""
    if written == text:
        print(f"design_eco1: PASS {target} is {source} with the patched RTL")
        return 0
    old, new = (json.loads(value) if value else {} for value in (written, text))
    keys = sorted(key for key in old.keys() | new.keys() if old.get(key) != new.get(key))
    print(f"design_eco1: FAIL {target} is not {source} with the patched RTL"
          f" ({', '.join(keys) if keys else 'layout'} differ); run make eco1-design")
    return 1


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
