#!/usr/bin/env python3
"""Prove that named registers load the same next-state function in two gate-level netlists."""

import argparse
import gzip
import os
import re
import subprocess
import sys
import time
from itertools import product

BDD_NODE_LIMIT = 5000000
sys.setrecursionlimit(100000)


class CheckError(Exception):
    pass


# liberty functions

def parse_function(text):
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'()*&+|^]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def disjunction():
        node = conjunction()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, conjunction())
        return node

    def conjunction():
        node = exclusive()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", ")", "'", "^")):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, exclusive())
        return node

    def exclusive():
        node = unary()
        while peek() == "^":
            take()
            node = ("xor", node, unary())
        return node

    def unary():
        if peek() == "!":
            take()
            return ("not", unary())
        token = take()
        if token == "(":
            node = disjunction()
            if take() != ")":
                raise CheckError(f"bad function {text!r}")
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif token is not None and re.match(r"[A-Za-z_]", token):
            node = ("var", token)
        else:
            raise CheckError(f"bad function {text!r}")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    node = disjunction()
    if position != len(tokens):
        raise CheckError(f"bad function {text!r}")
    return node


def variables(node, found=None):
    found = [] if found is None else found
    if node[0] == "var":
        if node[1] not in found:
            found.append(node[1])
    elif node[0] != "const":
        for child in node[1:]:
            variables(child, found)
    return found


class Bool:
    and_ = staticmethod(lambda a, b: a & b)
    or_ = staticmethod(lambda a, b: a | b)
    xor = staticmethod(lambda a, b: a ^ b)


def evaluate(node, values, logic):
    kind = node[0]
    if kind == "var":
        return values[node[1]]
    if kind == "const":
        return node[1]
    if kind == "not":
        return evaluate(node[1], values, logic) ^ 1
    left = evaluate(node[1], values, logic)
    right = evaluate(node[2], values, logic)
    return {"and": logic.and_, "or": logic.or_, "xor": logic.xor}[kind](left, right)


def depends(node, fixed, name, others):
    for bits in product((0, 1), repeat=len(others)):
        values = {**fixed, **dict(zip(others, bits))}
        values[name] = 0
        low = evaluate(node, values, Bool)
        values[name] = 1
        if evaluate(node, values, Bool) != low:
            return True
    return False


# liberty reader

def read_liberty(paths):
    header = re.compile(r"\s*(\w+)\s*\(([^)]*)\)\s*\{")
    attribute = re.compile(r"\s*(\w+)\s*:\s*\"?([^\";]*)\"?\s*;")
    cells, types = {}, {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        stack, cell = [], None
        with opener(path, "rt") as handle:
            for line in handle:
                if "{" in line:
                    found = header.match(line)
                    kind, name = (found.group(1), found.group(2).strip().strip('"')) if found else ("", "")
                    group = None
                    if len(stack) == 1 and kind == "cell":
                        cell = group = cells[name] = {"pins": {}, "functions": {}, "clock_pins": set(), "state": None}
                    elif len(stack) == 1 and kind == "type":
                        group = types[name] = {}
                    elif len(stack) == 2 and stack[1] is cell and kind in ("pin", "bus"):
                        group = cell["pins"][name] = {"kind": kind}
                    elif len(stack) == 2 and stack[1] is cell and kind in ("ff", "latch"):
                        group = cell["state"] = {"kind": kind, "vars": [part.strip() for part in name.split(",")]}
                    stack.append(group)
                elif stack and stack[-1] is not None and ":" in line:
                    found = attribute.match(line)
                    if found:
                        stack[-1][found.group(1)] = found.group(2).strip()
                for _ in range(line.count("}")):
                    stack.pop()

    for cell in cells.values():
        for name, pin in cell["pins"].items():
            if pin.get("bus_type") in types:
                pin["range"] = (int(types[pin["bus_type"]]["bit_from"]), int(types[pin["bus_type"]]["bit_to"]))
            if "function" in pin:
                cell["functions"][name] = parse_function(pin["function"])
            if pin.get("clock") == "true" or pin.get("clock_gate_clock_pin") == "true":
                cell["clock_pins"].add(name)
        state = cell["state"]
        if state:
            key = "next_state" if state["kind"] == "ff" else "data_in"
            state["load"] = parse_function(state[key])
            state["invert"] = evaluate(state["load"], dict.fromkeys(variables(state["load"]), 0), Bool)
            trigger = state.get("clocked_on") or state.get("enable") or ""
            cell["clock_pins"].update(variables(parse_function(trigger)) if trigger else [])
        outputs = [name for name, pin in cell["pins"].items() if pin.get("direction") == "output"]
        if "clock_gating_integrated_cell" in cell:
            cell["kind"] = "icg"
        elif state:
            cell["kind"] = state["kind"]
        elif outputs and all(name in cell["functions"] for name in outputs):
            cell["kind"] = "comb"
        else:
            cell["kind"] = "macro"
    return cells


# netlist reader

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+|\S")


def constant_bits(text):
    found = re.fullmatch(r"(\d*)'[sS]?([bBhHdDoO])([0-9a-fA-FxXzZ_?]+)", text)
    if not found:
        return [int(text)]
    width = int(found.group(1) or 32)
    digits = found.group(3).replace("_", "").lower()
    if re.search(r"[xz?]", digits):
        return ["x"] * width
    value = int(digits, {"b": 2, "h": 16, "d": 10, "o": 8}[found.group(2).lower()])
    return [(value >> bit) & 1 for bit in reversed(range(width))]


def bit_name(bit):
    return bit[0] if bit[1] is None else f"{bit[0]}[{bit[1]}]"


def rtl_name(instance):
    return instance.split("$")[0]


class Netlist:
    def __init__(self, path, cells):
        self.path = path
        self.widths, self.inputs, self.instances, self.drivers, self.unknown = {}, set(), [], {}, {}
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"\(\*.*?\*\)|/\*.*?\*/|//[^\n]*", " ", text, flags=re.S)
        self.tokens = TOKEN.findall(text)
        self.position = 0
        self.parse(cells)
        del self.tokens

    def take(self, expected=None):
        token = self.tokens[self.position]
        self.position += 1
        if expected and token != expected:
            raise CheckError(f"{self.path}: expected {expected!r}, found {token!r}")
        return token

    def peek(self):
        return self.tokens[self.position]

    def identifier(self):
        token = self.take()
        return token[1:] if token.startswith("\\") else token

    def select(self):
        if self.peek() != "[":
            return None
        self.take()
        high = int(self.take())
        low = high
        if self.peek() == ":":
            self.take()
            low = int(self.take())
        self.take("]")
        return high, low

    def expand(self, name, selected):
        high, low = selected or self.widths.get(name, (None, None))
        if high is None:
            return [(name, None)]
        step = -1 if high >= low else 1
        return [(name, index) for index in range(high, low + step, step)]

    def expression(self):
        if self.peek() == "{":
            self.take()
            bits = []
            while True:
                bits += self.expression()
                if self.take() == "}":
                    return bits
        token = self.peek()
        if token[0].isdigit():
            return constant_bits(self.take())
        name = self.identifier()
        return self.expand(name, self.select())

    def parse(self, cells):
        while self.position < len(self.tokens):
            keyword = self.take()
            if keyword == "module":
                while self.take() != ";":
                    pass
            elif keyword in ("endmodule", ";"):
                continue
            elif keyword in ("input", "output", "inout", "wire"):
                selected = self.select()
                while True:
                    name = self.identifier()
                    if selected:
                        self.widths[name] = selected
                    if keyword == "input":
                        self.inputs.update(self.expand(name, selected))
                    if self.take() == ";":
                        break
            elif keyword == "assign":
                left = self.expression()
                self.take("=")
                right = self.expression()
                self.take(";")
                for target, source in zip(left, right):
                    self.drive(target, ("assign", source))
            else:
                self.instance(keyword[1:] if keyword.startswith("\\") else keyword, cells)

    def instance(self, kind, cells):
        raw = self.take()
        name = raw[1:] if raw.startswith("\\") else raw
        self.take("(")
        connections = {}
        while self.peek() != ")":
            self.take(".")
            pin = self.identifier()
            self.take("(")
            connections[pin] = self.expression() if self.peek() != ")" else []
            self.take(")")
            if self.peek() == ",":
                self.take()
        self.take(")")
        self.take(";")
        record = {"name": name, "raw": raw, "type": kind, "pins": connections}
        self.instances.append(record)
        cell = cells.get(kind)
        for pin, bits in connections.items():
            for position, bit in enumerate(bits):
                if cell is None:
                    self.unknown[bit] = kind
                elif cell["pins"].get(pin, {}).get("direction") == "output":
                    self.drive(bit, (record, pin, position))

    def drive(self, bit, source):
        if isinstance(bit, tuple):
            self.drivers[bit] = ("multiple", bit) if bit in self.drivers else source

    def clock_nets(self, cells):
        nets = set()
        for record in self.instances:
            cell = cells.get(record["type"])
            if not cell:
                continue
            for pin in cell["clock_pins"]:
                nets.update(bit for bit in record["pins"].get(pin, []) if isinstance(bit, tuple))
        pending = list(nets)
        while pending:
            source = self.drivers.get(pending.pop())
            if not source or not isinstance(source[0], dict):
                continue
            record = source[0]
            cell = cells[record["type"]]
            inputs = [pin for pin, data in cell["pins"].items() if data.get("direction") == "input"]
            if cell["kind"] == "comb" and len(inputs) == 1:
                for bit in record["pins"].get(inputs[0], []):
                    if isinstance(bit, tuple) and bit not in nets:
                        nets.add(bit)
                        pending.append(bit)
        return nets


# and-inverter graph

class Aig:
    def __init__(self):
        self.nodes = [None]
        self.table, self.inputs = {}, {}

    def input(self, name):
        if name not in self.inputs:
            self.nodes.append(name)
            self.inputs[name] = 2 * (len(self.nodes) - 1)
        return self.inputs[name]

    def and_(self, a, b):
        a, b = min(a, b), max(a, b)
        if a == 0 or a == b ^ 1:
            return 0
        if a == 1 or a == b:
            return b
        if (a, b) not in self.table:
            self.nodes.append((a, b))
            self.table[(a, b)] = 2 * (len(self.nodes) - 1)
        return self.table[(a, b)]

    def or_(self, a, b):
        return self.and_(a ^ 1, b ^ 1) ^ 1

    def xor(self, a, b):
        return self.or_(self.and_(a, b ^ 1), self.and_(a ^ 1, b))

    def simulate(self, values):
        result = [0] * len(self.nodes)
        for index, node in enumerate(self.nodes):
            if isinstance(node, str):
                result[index] = values.get(node, 0)
            elif node:
                result[index] = (result[node[0] >> 1] ^ node[0] & 1) & (result[node[1] >> 1] ^ node[1] & 1)
        return lambda literal: result[literal >> 1] ^ literal & 1

    def support(self, literal):
        seen, pending = set(), [literal >> 1]
        while pending:
            index = pending.pop()
            if index in seen or index == 0:
                continue
            seen.add(index)
            if isinstance(self.nodes[index], tuple):
                pending += [self.nodes[index][0] >> 1, self.nodes[index][1] >> 1]
        return seen

    def write(self, literal, path):
        cone = self.support(literal)
        inputs = sorted((index for index in cone if isinstance(self.nodes[index], str)),
                        key=lambda index: self.nodes[index])
        gates = sorted(index for index in cone if isinstance(self.nodes[index], tuple))
        number = {0: 0, **{index: count for count, index in enumerate(inputs + gates, 1)}}

        def renumber(lit):
            return 2 * number[lit >> 1] | lit & 1

        def varint(value):
            data = bytearray()
            while value >= 0x80:
                data.append(value & 0x7F | 0x80)
                value >>= 7
            data.append(value)
            return data

        data = bytearray(f"aig {len(number) - 1} {len(inputs)} 0 1 {len(gates)}\n{renumber(literal)}\n".encode())
        for index in gates:
            left, right = sorted((renumber(self.nodes[index][0]), renumber(self.nodes[index][1])), reverse=True)
            data += varint(2 * number[index] - left) + varint(left - right)
        for count, index in enumerate(inputs):
            data += f"i{count} v{count}\n".encode()
        data += b"o0 miter\n"
        with open(path, "wb") as handle:
            handle.write(data)
        return [self.nodes[index] for index in inputs]


# cone tracing

class Cone:
    def __init__(self, netlist, cells, clocks, aig, holds):
        self.netlist, self.cells, self.clocks, self.aig, self.holds = netlist, cells, clocks, aig, holds
        self.memo, self.gates, self.order = {}, set(), []

    def register(self, name):
        found = [record for record in self.netlist.instances if rtl_name(record["name"]) == name]
        if len(found) != 1:
            raise CheckError(f"{len(found)} instances named {name} in {self.netlist.path}")
        record = found[0]
        cell = self.cells.get(record["type"])
        if not cell or cell["kind"] != "ff":
            raise CheckError(f"{record['name']} ({record['type']}) is not a flip-flop")
        state = cell["state"]
        if state.get("clear") or state.get("preset"):
            raise CheckError(f"{record['name']} ({record['type']}) has an asynchronous clear or preset")
        return self.function(record, state["load"]) ^ state["invert"]

    def function(self, record, node):
        values = {}
        names = variables(node)
        for name in names:
            fixed = {key: value for key, value in values.items() if value in (0, 1)}
            others = [other for other in names if other != name and other not in fixed]
            if fixed and not depends(node, fixed, name, others):
                values[name] = 0
                continue
            bits = record["pins"].get(name)
            if not bits or len(bits) != 1:
                raise CheckError(f"pin {name} of {record['name']} is not connected")
            values[name] = self.net(bits[0])
        return evaluate(node, values, self.aig)

    def net(self, bit):
        if bit in (0, 1):
            return bit
        if not isinstance(bit, tuple):
            raise CheckError("cone reaches an x or z constant")
        if bit in self.memo:
            if self.memo[bit] is None:
                raise CheckError(f"combinational loop through {bit_name(bit)}")
            return self.memo[bit]
        self.memo[bit] = None
        self.memo[bit] = self.drive(bit)
        return self.memo[bit]

    def drive(self, bit):
        name = bit_name(bit)
        if bit in self.netlist.inputs:
            for key in (name, bit[0]):
                if key in self.holds:
                    return self.holds[key]
        if bit in self.clocks:
            raise CheckError(f"cone reaches clock net {name}")
        if bit in self.netlist.inputs:
            return self.aig.input(name)
        source = self.netlist.drivers.get(bit)
        if source is None and bit in self.netlist.unknown:
            raise CheckError(f"net {name} reaches {self.netlist.unknown[bit]}, which no Liberty file describes")
        if source is None:
            raise CheckError(f"net {name} has no driver")
        if source[0] == "assign":
            return self.net(source[1])
        if source[0] == "multiple":
            raise CheckError(f"net {name} has more than one driver")
        record, pin, position = source
        cell = self.cells[record["type"]]
        owner = rtl_name(record["name"])
        if cell["kind"] == "icg":
            raise CheckError(f"cone reaches clock gate {record['name']}")
        if cell["kind"] in ("ff", "latch"):
            # Every register enters as its loaded value, so a QN output is the complement of that input.
            state = cell["state"]
            value = self.aig.input(f"{owner}/Q") ^ state["invert"]
            values = {state["vars"][0]: value, state["vars"][1]: value ^ 1}
            return evaluate(cell["functions"][pin], values, self.aig)
        if cell["kind"] == "macro":
            data = cell["pins"][pin]
            if "range" not in data:
                return self.aig.input(f"{owner}/{pin}")
            high, low = data["range"]
            index = high - position if high >= low else high + position
            return self.aig.input(f"{owner}/{pin}[{index}]")
        if record["name"] not in self.gates:
            self.gates.add(record["name"])
            self.order.append(record)
        return self.function(record, cell["functions"][pin])


# equivalence decision

def abc(commands, log, seconds):
    try:
        result = subprocess.run(["yosys-abc", "-c", commands], capture_output=True, text=True,
                                timeout=max(seconds, 1))
    except subprocess.TimeoutExpired:
        return "timeout"
    with open(log, "w") as handle:
        handle.write(result.stdout + result.stderr)
    verdicts = [line.split()[0] for line in result.stdout.splitlines()
                if line.split()[:1] in (["UNSATISFIABLE"], ["SATISFIABLE"], ["UNDECIDED"])]
    return verdicts[0] if len(verdicts) == 1 and result.returncode == 0 else None


def decide(aig_path, cex_path, stem, deadline):
    # A collapsed miter strashes only when its BDD is a constant or has a small cover.
    # Otherwise ABC stops at the failing strash and gives no verdict, so the SAT run decides.
    steps = [("bdd", f"collapse -B {BDD_NODE_LIMIT}; strash; sat"), ("sat", "iprove")]
    verdict = None
    for method, commands in steps:
        if os.path.exists(cex_path):
            os.remove(cex_path)
        verdict = abc(f"read_aiger {aig_path}; strash; {commands}; write_cex -n {cex_path}",
                      f"{stem}.{method}.log", deadline - time.time())
        if verdict in ("UNSATISFIABLE", "SATISFIABLE", "timeout"):
            return verdict, method
    return verdict, None


def read_cex(path, names):
    values = {}
    with open(path) as handle:
        for line in handle:
            found = re.fullmatch(r"v(\d+)(?:@0)?=([01])", line.strip())
            if found:
                values[names[int(found.group(1))]] = int(found.group(2))
    return values


def distinguishing(aig, gold, gate, values):
    def differs(trial):
        value = aig.simulate(trial)
        return value(gold) != value(gate)

    if not differs(values):
        return None
    for name in sorted(values):
        if values[name]:
            trial = dict(values)
            trial[name] = 0
            if differs(trial):
                values = trial
    value = aig.simulate(values)
    ones = sorted(name for name, bit in values.items() if bit)
    setting = ", ".join(ones) if ones else "none"
    return f"gold {value(gold)}, gate {value(gate)} with inputs at 1: {setting} (every other input 0)"


def check(name, gold, gate, cells, clocks, holds, args, index):
    deadline = time.time() + args.time_limit
    aig = Aig()
    gold_cone = Cone(gold, cells, clocks[0], aig, holds)
    gate_cone = Cone(gate, cells, clocks[1], aig, holds)
    gold_literal = gold_cone.register(name)
    gate_literal = gate_cone.register(name)
    miter = aig.xor(gold_literal, gate_literal)
    stem = os.path.join(args.work, f"{index:02d}_" + re.sub(r"[^\w.]+", "_", name))
    names = aig.write(miter, stem + ".aig")
    inputs = [node for node in aig.support(gold_literal) | aig.support(gate_literal)
              if isinstance(aig.nodes[node], str)]
    verdict, method = decide(stem + ".aig", stem + ".cex", stem, deadline)
    if verdict == "UNSATISFIABLE":
        return True, f"{len(inputs)} inputs, gold {len(gold_cone.gates)} gates, gate {len(gate_cone.gates)} gates"
    if verdict == "SATISFIABLE":
        values = read_cex(stem + ".cex", names) if os.path.exists(stem + ".cex") else {}
        found = distinguishing(aig, gold_literal, gate_literal, values)
        if found is None:
            return False, f"ABC ({method}) reports a difference, but its counterexample does not reproduce"
        return False, f"next-state functions differ ({method}): {found}"
    if verdict == "timeout":
        return False, f"no proof within {args.time_limit} s"
    return False, f"ABC gave no verdict (undecided or unreadable output, see {stem}.*.log)"


# damaged copy

COMPLEMENTS = {"XOR2": "XNOR2", "XNOR2": "XOR2"}


def damage(gate, cells, clocks, holds, register, work):
    cone = Cone(gate, cells, clocks, Aig(), holds)
    cone.register(register)
    for record in cone.order:
        found = re.match(r"(XNOR2|XOR2)(.*)", record["type"])
        if found and COMPLEMENTS[found.group(1)] + found.group(2) in cells:
            replacement = COMPLEMENTS[found.group(1)] + found.group(2)
            break
    else:
        raise CheckError(f"no XOR2 or XNOR2 cell in the cone of {register} to swap")
    with open(gate.path) as handle:
        text = handle.read()
    pattern = re.compile(r"^(\s*)" + re.escape(record["type"]) + r"(\s+" + re.escape(record["raw"]) + r")(?=[\s(])",
                         re.M)
    text, count = pattern.subn(r"\g<1>" + replacement + r"\g<2>", text)
    if count != 1:
        raise CheckError(f"found {count} places for {record['name']} in {gate.path}")
    path = os.path.join(work, "damaged_gate.v")
    with open(path, "w") as handle:
        handle.write(text)
    print(f"cone_equiv: damaged copy {path}: {record['name']} {record['type']} -> {replacement}", file=sys.stderr)
    return path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gold", required=True)
    parser.add_argument("--gate", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--hold", action="append", default=[], help="PORT=0 or PORT=1")
    parser.add_argument("--register", action="append", required=True)
    parser.add_argument("--time-limit", type=float, default=300.0)
    parser.add_argument("--work", default="build/cone_equiv")
    parser.add_argument("--damage", action="store_true",
                        help="swap one XOR2/XNOR2 in the first register's cone of GATE and check that copy")
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)

    holds = {}
    for item in args.hold:
        port, _, value = item.partition("=")
        if value not in ("0", "1"):
            parser.error(f"bad --hold {item}")
        holds[port] = int(value)

    cells = read_liberty(args.liberty)
    gold = Netlist(args.gold, cells)
    gate = Netlist(args.gate, cells)
    ports = {name for netlist in (gold, gate) for bit in netlist.inputs for name in (bit[0], bit_name(bit))}
    for port in holds:
        if port not in ports:
            parser.error(f"--hold {port}: no such input port")
    clocks = (gold.clock_nets(cells), gate.clock_nets(cells))
    if args.damage:
        gate = Netlist(damage(gate, cells, clocks[1], holds, args.register[0], args.work), cells)
        clocks = (clocks[0], gate.clock_nets(cells))

    proved = 0
    for index, name in enumerate(args.register):
        try:
            passed, detail = check(name, gold, gate, cells, clocks, holds, args, index)
        except CheckError as error:
            passed, detail = False, str(error)
        proved += passed
        print(f"cone_equiv: {'PASS' if passed else 'FAIL'} {name}: {detail}", flush=True)
    print(f"cone_equiv: {proved} of {len(args.register)} registers proved equal")
    return 0 if proved == len(args.register) else 1


if __name__ == "__main__":
    sys.exit(main())
