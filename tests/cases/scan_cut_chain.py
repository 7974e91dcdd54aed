#!/usr/bin/env python3
"""Netlist copy with chain 3 cut: the SI pin of its middle flop tied low"""

import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "checks"))
from scan_shift import MACRO_MODELS, Netlist, kit_models, module_pins, trace_chain  # noqa: E402

CHAIN = 3


def reconnect(text, cell, pin, net):
    start = re.search(r"\s" + re.escape(cell) + r"\s*\(", text).end()
    end = text.index(";", start)
    body, count = re.subn(r"\." + pin + r"\([^()]*\)", f".{pin}({net})", text[start:end], count=1)
    if count != 1:
        sys.exit(f"no pin {pin} on {cell}")
    return text[:start] + body + text[end:]


def main():
    source, target = sys.argv[1:3]
    netlist = Netlist(source)
    drivers = netlist.connectivity(module_pins(kit_models() + MACRO_MODELS))
    chain, fault = trace_chain(netlist, drivers, CHAIN)
    if fault:
        sys.exit(f"chain {CHAIN} is already broken: {fault}")
    flop = chain[0][len(chain[0]) // 2]
    Path(target).write_text(reconnect(Path(source).read_text(), flop, "SI", "1'b0"))
    print(f"chain {CHAIN} cut at the SI pin of {flop}, flop {len(chain[0]) // 2} of {len(chain[0])}")


if __name__ == "__main__":
    main()
