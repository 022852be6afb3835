#!/usr/bin/env python3
"""Lists the registers of a new synthesis that are new or whose next state differs from an old one.

Synthesis maps the whole flat design through ABC at once, so a small RTL change reshapes gates
all over the netlist, and cones can't be compared by structure. Both netlists are therefore
simulated on the same random patterns: register outputs, ports and macro outputs take values
seeded by their names, which match between the two syntheses, and each register's next state
(its D, or its old value where a clock gate holds it) is compared bit for bit. A difference is
a real counterexample. Equal next states on every pattern are taken as unchanged, which the
sign-off equivalence check then proves or refutes on the finished layout.

Usage: compare.py OLD.v NEW.v LIBERTY... > registers.txt
Each line is "new NAME CLOCK" or "changed NAME CLOCK PATTERNS", PATTERNS being the number of
patterns that tell the two next states apart.
"""
import gzip
import random
import re
import sys

PATTERNS = 1 << 16
MASK = (1 << PATTERNS) - 1


# LIBERTY
def read_liberty(paths):
    functions = {}
    clock_gates = set()
    registers = set()
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", text):
            cell = match.group(1)
            end = text.find("\n  cell (", match.end())
            body = text[match.end():end if end > 0 else len(text)]
            if "clock_gating_integrated_cell" in body:
                clock_gates.add(cell)
                continue
            if re.search(r"\n\s*ff\s*\(", body):
                registers.add(cell)
                continue
            for pin in re.finditer(r"\n\s*pin\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", body):
                rest = body[pin.end():pin.end() + 4000]
                stop = re.search(r"\n\s*(pin|bus)\s*\(", rest)
                rest = rest[:stop.start()] if stop else rest
                function = re.search(r"\bfunction\s*:\s*\"([^\"]+)\"", rest)
                if function and re.search(r"direction\s*:\s*output", rest):
                    functions.setdefault(cell, {})[pin.group(1)] = compile_function(function.group(1))
    return functions, clock_gates, registers


def compile_function(text):
    if text.strip() in ("0", "1"):
        constant = MASK if text.strip() == "1" else 0
        return (lambda v: constant), []
    inputs = sorted(set(re.findall(r"\b([A-Za-z_][A-Za-z0-9_]*)\b", text)))
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"([A-Za-z0-9_)])\s+(?=[A-Za-z~(])", r"\1 & ", expression)
    expression = re.sub(r"\b([A-Za-z_][A-Za-z0-9_]*)\b", r"v['\1']", expression)
    return eval("lambda v: (" + expression + ") & MASK", {"MASK": MASK}), inputs


# NETLIST
INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.([A-Za-z0-9_]+)\s*\(\s*([^()]*?)\s*\)")


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return text


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    body = text[text.index(");", text.index("module ")) + 2:]
    instances = []
    for match in INSTANCE.finditer(body):
        cell, name, pins = match.groups()
        if cell in ("module", "input", "output", "wire", "assign", "inout", "endmodule"):
            continue
        connections = {}
        for pin, net in CONNECTION.findall(pins):
            if net.startswith("{"):
                bits = [bit for bit in net.strip("{} ").split(",") if bit.strip()]
                for index, bit in enumerate(reversed(bits)):
                    connections[f"{pin}[{index}]"] = net_name(bit)
            elif net:
                connections[pin] = net_name(net)
        instances.append((cell, net_name(name), connections))
    if re.search(r"^\s*assign\b", body, re.M):
        raise SystemExit(f"{path}: assign statements are not read")
    return instances


class Netlist:
    def __init__(self, path, functions, clock_gates, registers):
        self.functions = functions
        self.clock_gates = clock_gates
        self.drivers = {}
        self.registers = {}
        self.gates = {}
        self.macros = {}
        instances = read_netlist(path)
        self.read_nets = set()
        for cell, name, pins in instances:
            if cell in functions or cell in registers or cell in clock_gates:
                self.read_nets.update(pins.values())
        for cell, name, pins in instances:
            if cell in registers:
                self.registers[name] = pins
                for pin in ("Q", "QN"):
                    if pin in pins:
                        self.drivers[pins[pin]] = ("source", f"register {name} {pin}")
            elif cell in clock_gates:
                self.gates[pins["GCLK"]] = pins
            elif cell in functions:
                for pin, (function, inputs) in functions[cell].items():
                    if pin in pins:
                        self.drivers[pins[pin]] = ("logic", function, {input: pins[input] for input in inputs})
            else:
                self.macros[name] = pins
        # Macro outputs are the macro pins that drive a net that nothing else drives
        for name, pins in self.macros.items():
            for pin, net in pins.items():
                if net not in self.drivers and net not in self.read_nets:
                    continue
                if net not in self.drivers:
                    self.drivers[net] = ("source", f"macro {name} {pin}")
        self.values = {}

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if re.fullmatch(r"1'[hb]0|1'[hb]1", current):
                self.values[current] = MASK if current.endswith("1") else 0
                stack.pop()
                continue
            driver = self.drivers.get(current)
            if driver is None or driver[0] == "source":
                key = driver[1] if driver else f"port {current}"
                self.values[current] = random.Random(key).getrandbits(PATTERNS)
                stack.pop()
                continue
            _, function, pins = driver
            missing = [net for net in pins.values() if net not in self.values]
            if missing:
                stack.extend(missing)
                continue
            inputs = {pin: self.values[pins[pin]] for pin in pins}
            self.values[current] = function(inputs)
            stack.pop()
        return self.values[net]

    # Enable of a clock path: 1 on a free-running clock, the gate's enable or test enable behind one
    def clock_enable(self, net):
        enable = MASK
        while net in self.gates:
            pins = self.gates[net]
            enable &= self.value(pins["ENA"]) | self.value(pins["SE"])
            net = pins["CLK"]
        return enable, net

    def next_state(self, name):
        pins = self.registers[name]
        enable, clock = self.clock_enable(pins["CLK"])
        held = random.Random(f"register {name} state").getrandbits(PATTERNS)
        return (self.value(pins["D"]) & enable) | (held & ~enable & MASK), clock


def main():
    old_path, new_path, *liberty = sys.argv[1:]
    functions, clock_gates, registers = read_liberty(liberty)
    old = Netlist(old_path, functions, clock_gates, registers)
    new = Netlist(new_path, functions, clock_gates, registers)
    removed = sorted(set(old.registers) - set(new.registers))
    if removed:
        raise SystemExit(f"the new synthesis lacks registers: {' '.join(removed)}")
    counts = {"new": 0, "changed": 0, "same": 0}
    for name in sorted(new.registers):
        state, clock = new.next_state(name)
        if name not in old.registers:
            print(f"new {name} {clock}")
            counts["new"] += 1
            continue
        old_state, old_clock = old.next_state(name)
        differ = bin(state ^ old_state).count("1")
        if differ or clock != old_clock:
            print(f"changed {name} {clock} {differ}")
            counts["changed"] += 1
        else:
            counts["same"] += 1
    print(f"compare: {counts['new']} new, {counts['changed']} changed, {counts['same']} unchanged registers "
          f"on {PATTERNS} patterns", file=sys.stderr)


if __name__ == "__main__":
    main()
