#!/usr/bin/env python3
"""Scan chain trace and shift simulation of a thistle_dir gate netlist"""

import argparse
import os
import random
import re
import subprocess
import sys
import time
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parent.parent
CHECKS = REPOSITORY / "checks"
MACRO_MODELS = [REPOSITORY / "tb/models/fakeram_256x64.v", REPOSITORY / "tb/models/fakeram_256x128.v"]
CHAINS = 16
CHAIN_CLOCKS = ["clk"] * 15 + ["hclk"]

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|//[^\n]*|/\*.*?\*/|\S", re.S)
SEQUENTIAL = re.compile(r"^(SDF|DFF)")
SCAN_FLOP = re.compile(r"^SDF[HL]x\d_ASAP7_75t_(R|L|SL)$")
PASS_THROUGH = re.compile(r"^(BUF|HB|INV|CKINV)")


def kit_models():
    kit = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"
    files = sorted(kit.glob("asap7sc7p5t_*.v")) + [kit / "empty.v"]
    missing = [str(path) for path in files if not path.exists()]
    if not files or missing:
        sys.exit(f"FAIL ASAP7 cell models not found under {kit}")
    return files


def module_pins(files):
    """Output pins of every module in the given model files"""
    outputs = {}
    for path in files:
        text = re.sub(r"//[^\n]*", "", Path(path).read_text())
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule", text, re.S):
            names = set()
            for declaration in re.finditer(r"\boutput\b\s*(?:reg\s*)?(?:\[[^\]]*\]\s*)?([^;]*);", match.group(2)):
                names.update(name.strip() for name in declaration.group(1).split(","))
            outputs[match.group(1)] = names
    return outputs


class Netlist:
    """Top module of a flat gate netlist: ports, cells and their pin nets"""

    def __init__(self, path):
        self.path = Path(path)
        self.inputs = set()
        self.outputs = set()
        self.cells = {}
        self.aliases = {}
        tokens = [token for token in TOKEN.findall(self.path.read_text()) if not token.startswith(("//", "/*"))]
        self._parse(tokens)

    @staticmethod
    def _name(tokens, i):
        """Net reference at tokens[i]: name, name[bit], constant or concatenation"""
        token = tokens[i]
        if token == "{":
            bits = []
            i += 1
            while tokens[i] != "}":
                if tokens[i] == ",":
                    i += 1
                    continue
                bit, i = Netlist._name(tokens, i)
                bits.append(bit)
            return bits, i + 1
        if "'" in token:
            return token, i + 1
        if i + 3 < len(tokens) and tokens[i + 1] == "[" and tokens[i + 3] == "]":
            return f"{token}[{tokens[i + 2]}]", i + 4
        return token, i + 1

    def _parse(self, tokens):
        i = tokens.index("module")
        i = tokens.index(";", i) + 1
        while i < len(tokens) and tokens[i] != "endmodule":
            keyword = tokens[i]
            if keyword in ("input", "output", "inout"):
                i += 1
                width = None
                if tokens[i] == "[":
                    width = (int(tokens[i + 1]), int(tokens[i + 3]))
                    i += 5
                while tokens[i] != ";":
                    if tokens[i] != ",":
                        names = [tokens[i]]
                        if width:
                            low, high = min(width), max(width)
                            names = [f"{tokens[i]}[{bit}]" for bit in range(low, high + 1)]
                        (self.inputs if keyword == "input" else self.outputs).update(names)
                    i += 1
                i += 1
            elif keyword == "wire":
                i = tokens.index(";", i) + 1
            elif keyword == "assign":
                target, i = self._name(tokens, i + 1)
                source, i = self._name(tokens, i + 1)
                self.aliases[target] = source
                i += 1
            else:
                master, name = tokens[i], tokens[i + 1]
                i += 3
                pins = {}
                while tokens[i] != ")":
                    if tokens[i] == ",":
                        i += 1
                        continue
                    pin = tokens[i + 1]
                    i += 3
                    if tokens[i] == ")":
                        i += 1
                        continue
                    pins[pin], i = self._name(tokens, i)
                    i += 1
                self.cells[name] = (master, pins)
                i += 2

    def connectivity(self, outputs):
        """Driver of each net as (cell, pin), after checking every master has a model"""
        unknown = sorted({master for master, _ in self.cells.values() if model_name(master) not in outputs})
        if unknown:
            sys.exit(f"FAIL no simulation model for {', '.join(unknown)}")
        drivers = {}
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if pin in outputs[model_name(master)] and isinstance(net, str):
                    drivers[net] = (name, pin)
        return drivers


def model_name(master):
    if master.startswith("fakeram_"):
        return master
    return re.sub(r"_ASAP7_75t_(L|SL)$", "_ASAP7_75t_R", master)


def source_net(netlist, drivers, net):
    """Follow assigns back to the net that a cell or port drives"""
    seen = set()
    while net in netlist.aliases and net not in drivers and net not in seen:
        seen.add(net)
        net = netlist.aliases[net]
    return net


def clock_root(netlist, drivers, net):
    """Clock port that a clock pin's net comes from, through buffers, inverters and clock gates"""
    for _ in range(64):
        net = source_net(netlist, drivers, net)
        if net in netlist.inputs:
            return net
        if net not in drivers:
            return f"undriven net {net}"
        cell, pin = drivers[net]
        master, pins = netlist.cells[cell]
        if master.startswith("ICG"):
            net = pins["CLK"]
        elif PASS_THROUGH.match(master):
            net = pins["A"]
        else:
            return f"{master} {cell}"
    return "a loop"


def trace_chain(netlist, drivers, index):
    """Flops of chain index in shift order and the inversions on its path, or the flops
    traced back from scan_out and a fault"""
    net = f"scan_out[{index}]"
    flops = []
    inverters = 0
    visited = set()
    while True:
        net = source_net(netlist, drivers, net)
        if "'" in net:
            return flops, f"reaches the constant {net} after {len(flops)} flops from scan_out"
        if net in netlist.inputs:
            if net != f"scan_in[{index}]":
                return flops, f"starts at port {net}"
            break
        if net not in drivers:
            return flops, f"net {net} has no driver, {len(flops)} flops from scan_out"
        cell, pin = drivers[net]
        master, pins = netlist.cells[cell]
        if cell in visited:
            return flops, f"loops at {cell}"
        visited.add(cell)
        if SCAN_FLOP.match(master) and pin == "QN":
            flops.append(cell)
            inverters += 1
            net = pins.get("SI", "unconnected")
            if not isinstance(net, str) or net == "unconnected":
                return flops, f"SI of {cell} is unconnected"
        elif PASS_THROUGH.match(master):
            inverters += master.startswith(("INV", "CKINV"))
            net = pins["A"]
        else:
            return flops, f"passes through {master} {cell}"
    flops.reverse()
    return (flops, inverters % 2), None


def trace_chains(netlist, drivers):
    failures = []
    chains = []
    placed = set()
    for index in range(CHAINS):
        chain, fault = trace_chain(netlist, drivers, index)
        if fault:
            placed.update(chain)
            failures.append(f"FAIL chain {index} {fault}")
            chains.append(None)
            continue
        flops, inversion = chain
        if not flops:
            failures.append(f"FAIL chain {index} holds no flop")
            chains.append(None)
            continue
        roots = {clock_root(netlist, drivers, netlist.cells[flop][1]["CLK"]) for flop in flops}
        clock = "/".join(sorted(roots))
        print(f"chain {index:2d}: {len(flops):4d} flops, clock {clock}, "
              f"{'inverting' if inversion else 'not inverting'}")
        if roots != {CHAIN_CLOCKS[index]}:
            failures.append(f"FAIL chain {index} is clocked by {clock}, expected {CHAIN_CLOCKS[index]}")
        placed.update(flops)
        chains.append((len(flops), inversion))

    # Full scan: every flop on a chain
    stray = sorted(name for name, (master, _) in netlist.cells.items()
                   if SEQUENTIAL.match(master) and name not in placed)
    if stray:
        failures.append(f"FAIL {len(stray)} flops on no chain, first {stray[0]}")
    return chains, failures


def simulation_netlist(netlist_path, output_path):
    """Netlist copy on the kit's cell names, with flops behind the delay wrappers"""
    text = Path(netlist_path).read_text()
    text = re.sub(r"^(\s*)(SDFH|DFFHQN)x\d_ASAP7_75t_(?:L|SL|R)\b", r"\1delayed_\2", text, flags=re.M)
    text = re.sub(r"^(\s*)(\w+)_ASAP7_75t_(?:L|SL)\b", r"\1\2_ASAP7_75t_R", text, flags=re.M)
    Path(output_path).write_text(text)


def compile_simulation(work, bench, netlist_copy, defines=()):
    command = ["iverilog", "-g2012", "-o", str(work / "sim.vvp"), "-s", "bench"]
    command += [f"-D{define}" for define in defines]
    command += [str(bench), str(CHECKS / "scan_shift_cells.v"), str(netlist_copy)]
    command += [str(path) for path in MACRO_MODELS + kit_models()]
    result = subprocess.run(command, capture_output=True, text=True)
    (work / "compile.log").write_text(result.stdout + result.stderr)
    if result.returncode:
        print(result.stderr[-3000:])
        sys.exit("FAIL iverilog could not compile the netlist")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--work", default="build/simchk/scan")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--extra", type=int, default=16, help="pattern bits beyond the longest chain")
    arguments = parser.parse_args()
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    started = time.time()

    # Trace
    netlist = Netlist(arguments.netlist)
    drivers = netlist.connectivity(module_pins(kit_models() + MACRO_MODELS))
    chains, failures = trace_chains(netlist, drivers)
    traced = [index for index in range(CHAINS) if chains[index]]
    print(f"trace: {len(netlist.cells)} cells, {sum(chains[k][0] for k in traced)} flops on "
          f"{len(traced)} chains, {time.time() - started:.1f} s")
    if not traced:
        print("\n".join(failures))
        sys.exit(1)

    # Pattern: every chain gets its own random sequence, longer than the longest chain, and the
    # shift runs until the whole sequence has left every chain.
    longest = max(chains[k][0] for k in traced)
    pattern_length = longest + arguments.extra
    cycles = pattern_length + longest
    generator = random.Random(arguments.seed)
    pattern = [[generator.randrange(2) for _ in range(pattern_length)] for _ in range(CHAINS)]
    with open(work / "pattern.txt", "w") as stream:
        for cycle in range(cycles):
            bits = [pattern[k][cycle] if cycle < pattern_length else 0 for k in range(CHAINS)]
            stream.write("".join(str(bits[k]) for k in reversed(range(CHAINS))) + "\n")

    # Simulation
    simulation_netlist(arguments.netlist, work / "netlist.v")
    compile_started = time.time()
    compile_simulation(work, CHECKS / "scan_shift_tb.sv", work / "netlist.v", [f"CYCLES={cycles}"])
    run_started = time.time()
    result = subprocess.run(["vvp", "-n", str(work / "sim.vvp"), f"+pattern={work / 'pattern.txt'}",
                             f"+observed={work / 'observed.txt'}"], capture_output=True, text=True)
    (work / "sim.log").write_text(result.stdout + result.stderr)
    finished = time.time()
    print(f"simulation: {cycles} shift cycles of a {pattern_length}-bit pattern at 10 ns, "
          f"compile {run_started - compile_started:.0f} s, run {finished - run_started:.0f} s")
    observed = [line.strip() for line in open(work / "observed.txt")] if result.returncode == 0 else []
    if len(observed) != cycles:
        failures.append(f"FAIL simulation stopped after {len(observed)} of {cycles} cycles")
        observed = []

    # Compare each chain's output with its input delayed by the chain length
    for index in traced if observed else []:
        length, inversion = chains[index]
        column = CHAINS - 1 - index
        errors = []
        for cycle in range(length, length + pattern_length):
            expected = str(pattern[index][cycle - length] ^ inversion)
            seen = observed[cycle][column]
            if seen != expected:
                errors.append((cycle, expected, seen))
        if errors:
            cycle, expected, seen = errors[0]
            failures.append(f"FAIL chain {index}: {len(errors)} of {pattern_length} bits wrong, first at "
                            f"shift cycle {cycle} (bit {cycle - length}): expected {expected}, saw {seen}")
        else:
            print(f"chain {index:2d}: {pattern_length} bits out after {length} cycles, as shifted in")

    print(f"scan: total {time.time() - started:.0f} s")
    if failures:
        print("\n".join(failures))
        sys.exit(1)
    print("PASS scan shift through all 16 chains")


if __name__ == "__main__":
    main()
