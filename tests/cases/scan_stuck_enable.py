#!/usr/bin/env python3
"""Netlist copy with the SE pin of one flop of chain 9 tied low: the chain traces whole
but the flop captures functional data in shift"""

import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "checks"))
from scan_cut_chain import reconnect  # noqa: E402
from scan_shift import MACRO_MODELS, Netlist, kit_models, module_pins, trace_chain  # noqa: E402

CHAIN = 9


def main():
    source, target = sys.argv[1:3]
    netlist = Netlist(source)
    drivers = netlist.connectivity(module_pins(kit_models() + MACRO_MODELS))
    chain, fault = trace_chain(netlist, drivers, CHAIN)
    if fault:
        sys.exit(f"chain {CHAIN} is already broken: {fault}")
    flop = chain[0][len(chain[0]) // 2]
    Path(target).write_text(reconnect(Path(source).read_text(), flop, "SE", "1'b0"))
    print(f"chain {CHAIN}: SE of {flop} tied low, flop {len(chain[0]) // 2} of {len(chain[0])}")


if __name__ == "__main__":
    main()
