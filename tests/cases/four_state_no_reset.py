#!/usr/bin/env python3
"""Netlist copy with the rst_n port disconnected from every cell pin"""

import re
import sys
from pathlib import Path

source, target = sys.argv[1:3]
text, count = re.subn(r"\.(\w+)\(rst_n\)", r".\1()", Path(source).read_text())
if count == 0:
    sys.exit("rst_n drives no cell pin")
Path(target).write_text(text)
print(f"rst_n disconnected from {count} pins")
