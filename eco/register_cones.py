#!/usr/bin/env python3
"""Find the registers whose D-pin logic the ECO changes, by comparing two flat netlists.

Usage: register_cones.py BASE.v ECO.v --new PREFIX [--libs LIB ...] [--list FILE]

Synthesis merges flip-flops that hold the same value and keeps one of their names, and which
one it keeps can differ between the two netlists. Such registers are paired by the function of
their D pins, found by simulation of both netlists' logic with the new registers held at zero.
With the new registers at zero the ECO logic must equal the base, so every pair is checked in
that state. A register is changed when its D pin moves with the new registers. Simulation can
miss a rare dependence, so the registers that the new ones reach through logic are listed too.
"""
import argparse
import gzip
import hashlib
import itertools
import os
import re
import sys

sys.setrecursionlimit(200000)

WIDTH = 256
MASK = (1 << WIDTH) - 1
INSTANCE = re.compile(r"^\s+(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\($")
CONNECTION = re.compile(r"\.(\w+)\((.*)\)")
REGISTER_SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")


def read_libraries(libraries):
    directions = {}
    functions = {}
    for library in libraries:
        opener = gzip.open if library.endswith(".gz") else open
        with opener(library, "rt") as source:
            cell = None
            pin = None
            for line in source:
                match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    directions.setdefault(cell, {})
                    pin = None
                    continue
                match = re.match(r"\s*(pin|bus)\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match and cell:
                    pin = match.group(2)
                    continue
                match = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
                if match and cell and pin and pin not in directions[cell]:
                    directions[cell][pin] = match.group(1)
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]+)\"", line)
                if match and cell and pin and (cell, pin) not in functions:
                    text = match.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                    functions[(cell, pin)] = compile(text, f"{cell}.{pin}", "eval")
    return directions, functions


def net_bits(text):
    text = text.strip()
    if text.startswith("{"):
        return [bit.strip() for bit in text[1:-1].split(",")]
    return [text]


class Netlist:
    def __init__(self, path, directions, functions):
        self.directions = directions
        self.functions = functions
        self.cells = {}
        self.outputs = set()
        self.read(path)

        self.driver = {}
        self.registers = {}
        for name, (kind, pins) in self.cells.items():
            if kind not in directions:
                sys.exit(f"register_cones: no Liberty cell {kind}")
            for pin, bits in pins.items():
                if self.is_output(kind, pin):
                    for bit in bits:
                        self.driver[bit] = (name, pin)
            if kind.startswith(("DFF", "SDF")):
                self.registers[REGISTER_SUFFIX.sub("", name)] = name
        self.register_of = {cell: register for register, cell in self.registers.items()}

        # Registers on the same D net and clock hold the same value. Synthesis keeps such copies
        # apart only under keep, and merges other copies into any one of them, which need not be
        # the same one in two netlists. All copies read the value of the first name.
        copies = {}
        for register in sorted(self.registers):
            copies.setdefault((self.d_net(register), self.clock_net(register)), []).append(register)
        self.canonical = {register: members[0] for members in copies.values() for register in members}

        # Registers whose D pin is tied hold that value from their first clock edge on, and are
        # read as that constant.
        self.constant = {}
        for register in self.registers:
            value = self.tied(self.d_net(register))
            if value is not None:
                self.constant[register] = value

        # macro input pins, by instance, pin and bit
        self.macro_inputs = {}
        for name, (kind, pins) in self.cells.items():
            if kind.startswith("fakeram"):
                for pin, bits in pins.items():
                    if not self.is_output(kind, pin):
                        for index, bit in enumerate(bits):
                            self.macro_inputs[f"{name}.{pin}[{len(bits) - 1 - index}]"] = bit

    def read(self, path):
        with open(path) as source:
            current = None
            for line in source:
                if current is None:
                    match = re.match(r"^\s+output\s+(\[(\d+):(\d+)\]\s+)?(\S+);", line)
                    if match:
                        if match.group(1):
                            high, low = int(match.group(2)), int(match.group(3))
                            for index in range(min(high, low), max(high, low) + 1):
                                self.outputs.add(f"{match.group(4)}[{index}]")
                        else:
                            self.outputs.add(match.group(4))
                        continue
                    match = INSTANCE.match(line)
                    if match and match.group(1) not in ("module", "input", "output", "wire"):
                        current = (match.group(1), match.group(2).lstrip("\\"), {})
                    continue
                if line.strip() == ");":
                    self.cells[current[1]] = (current[0], current[2])
                    current = None
                    continue
                match = CONNECTION.search(line)
                if match:
                    current[2][match.group(1)] = net_bits(match.group(2))

    def is_output(self, kind, pin):
        return self.directions[kind].get(pin) == "output"

    def is_leaf(self, kind):
        return kind.startswith(("DFF", "SDF", "fakeram", "TIE", "ICG"))

    def tied(self, net):
        inverted = 0
        for depth in range(8):
            driver = self.driver.get(net)
            if driver is None:
                return None
            kind, pins = self.cells[driver[0]]
            if kind.startswith("TIEHI"):
                return MASK if not inverted else 0
            if kind.startswith("TIELO"):
                return 0 if not inverted else MASK
            if not kind.startswith(("BUF", "INV")):
                return None
            inverted ^= kind.startswith("INV")
            net = pins["A"][0]
        return None

    def d_net(self, register):
        return self.cells[self.registers[register]][1]["D"][0]

    def clock_net(self, register):
        return self.cells[self.registers[register]][1]["CLK"][0]

    def simulate(self, state, other):
        """Values of every net, with registers from state (by name) and other leaves from other."""
        values = {}

        def value(net):
            if net in values:
                return values[net]
            driver = self.driver.get(net)
            if driver is None:
                result = other(net)
            else:
                cell, pin = driver
                kind, pins = self.cells[cell]
                if kind.startswith(("DFF", "SDF")):
                    register = self.register_of[cell]
                    stored = self.constant[register] if register in self.constant else state(self.canonical[register])
                    result = stored if pin == "Q" else ~stored & MASK
                elif kind.startswith("TIEHI"):
                    result = MASK
                elif kind.startswith("TIELO"):
                    result = 0
                elif self.is_leaf(kind):
                    result = other(net)
                else:
                    inputs = {name: value(bits[0]) for name, bits in pins.items() if not self.is_output(kind, name)}
                    result = eval(self.functions[(kind, pin)], {}, inputs) & MASK
            values[net] = result
            return result

        return value

    def reached_registers(self, registers):
        loads = {}
        for name, (kind, pins) in self.cells.items():
            for pin, bits in pins.items():
                if not self.is_output(kind, pin):
                    for bit in bits:
                        loads.setdefault(bit, []).append((name, pin))
        pending = []
        for register in registers:
            pins = self.cells[self.registers[register]][1]
            pending.extend(bits[0] for pin, bits in pins.items() if pin in ("Q", "QN"))
        seen = set()
        reached = set()
        while pending:
            for cell, pin in loads.get(pending.pop(), []):
                kind, pins = self.cells[cell]
                if kind.startswith(("DFF", "SDF")):
                    if pin == "D":
                        reached.add(self.register_of[cell])
                elif not self.is_leaf(kind) and cell not in seen:
                    seen.add(cell)
                    pending.extend(bits[0] for name, bits in pins.items() if self.is_output(kind, name))
        return reached

    def cone_cells(self, register):
        cells = set()
        pending = [self.d_net(register)]
        while pending:
            driver = self.driver.get(pending.pop())
            if driver is None or driver[0] in cells or self.is_leaf(self.cells[driver[0]][0]):
                continue
            cells.add(driver[0])
            kind, pins = self.cells[driver[0]]
            for name, bits in pins.items():
                if not self.is_output(kind, name):
                    pending.extend(bits)
        return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("base")
    parser.add_argument("eco")
    parser.add_argument("--new", required=True, help="name prefix of the registers that the change adds")
    parser.add_argument("--libs", nargs="*", default=os.environ.get("SLOW_LIBS", "").split())
    parser.add_argument("--list", help="write the new, changed and reached registers with their cone sizes")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--rounds", type=int, default=8, help=f"simulation rounds of {WIDTH} patterns")
    options = parser.parse_args()

    directions, functions = read_libraries(options.libs)
    base = Netlist(options.base, directions, functions)
    eco = Netlist(options.eco, directions, functions)
    words = {}

    # Each key's word comes from its own hash, so that it does not depend on the order in which
    # sets of names are walked.
    def word(key):
        if key not in words:
            digest = hashlib.blake2b(f"{options.seed} {key}".encode(), digest_size=WIDTH // 8).digest()
            words[key] = int.from_bytes(digest, "big")
        return words[key]

    new = sorted(name for name in eco.registers if name.startswith(options.new))
    if not new:
        sys.exit(f"register_cones: no register of the ECO netlist starts with {options.new}")
    if any(name.startswith(options.new) for name in base.registers):
        sys.exit(f"register_cones: the base netlist already has registers named {options.new}*")
    alias = {name: name for name in eco.registers if name in base.registers}

    # renamed registers, paired by the value at their D pins
    # Registers not yet paired read as zero on both sides, so a pair that only reads itself or
    # other unpaired registers still matches. The clock net tells apart the constant registers
    # that synthesis keeps, one for each clock.
    while True:
        pairs = dict(alias)
        paired_base = set(pairs.values())
        base_state = lambda name: word("register " + name) if name in paired_base else 0
        eco_state = lambda name: word("register " + base.canonical[pairs[name]]) if name in pairs else 0
        base_value = base.simulate(base_state, lambda net: word("net " + net))
        eco_value = eco.simulate(eco_state, lambda net: word("net " + net))
        by_value = {}
        for name in set(base.registers) - set(alias.values()):
            by_value.setdefault((base_value(base.d_net(name)), base.clock_net(name)), []).append(name)
        found = 0
        for name in sorted(set(eco.registers) - set(alias) - set(new)):
            candidates = by_value.get((eco_value(eco.d_net(name)), eco.clock_net(name)), [])
            if len(candidates) == 1:
                alias[name] = candidates.pop()
                found += 1
        if found == 0:
            break

    # every pair, macro input and output with the new registers at zero, then with them free
    def eco_state_with(new_value, pairs, batch):
        return lambda name: new_value(name) if name in new else word(f"{batch} register " + (base.canonical[pairs[name]] if name in pairs else "eco " + name))

    def compare(pairs, batch):
        base_value = base.simulate(lambda name: word(f"{batch} register " + name), lambda net: word(f"{batch} net " + net))
        eco_zero = eco.simulate(eco_state_with(lambda name: 0, pairs, batch), lambda net: word(f"{batch} net " + net))
        mismatches = {name for name in pairs if eco_zero(eco.d_net(name)) != base_value(base.d_net(pairs[name]))}
        mismatches |= {pin for pin in eco.macro_inputs if pin not in base.macro_inputs or eco_zero(eco.macro_inputs[pin]) != base_value(base.macro_inputs[pin])}
        mismatches |= {port for port in eco.outputs if eco_zero(port) != base_value(port)}
        return eco_zero, mismatches

    # Registers that still match more than one partner (a constant register and one that reads
    # only unpaired registers, say) are tried in every order, if there are few of them.
    unpaired_eco = sorted(set(eco.registers) - set(alias) - set(new))
    unpaired_base = sorted(set(base.registers) - set(alias.values()))
    if unpaired_eco and len(unpaired_eco) == len(unpaired_base) and len(unpaired_eco) <= 6:
        for order in itertools.permutations(unpaired_base):
            trial = dict(alias, **dict(zip(unpaired_eco, order)))
            if not compare(trial, 0)[1]:
                alias = trial
                unpaired_eco, unpaired_base = [], []
                break
    renamed = sorted(name for name in alias if alias[name] != name)

    mismatches = set()
    changed = set()
    for batch in range(options.rounds):
        eco_zero, round_mismatches = compare(alias, batch)
        mismatches |= round_mismatches
        eco_free = eco.simulate(eco_state_with(lambda name: word(f"{batch} new " + name), alias, batch), lambda net: word(f"{batch} net " + net))
        changed |= {name for name in alias if eco_free(eco.d_net(name)) != eco_zero(eco.d_net(name))}
    changed = sorted(changed)

    # registers that the new registers reach through logic, whether or not the function uses it
    reached = eco.reached_registers(new)
    reached_only = sorted(set(reached) - set(changed) - set(new))

    cone = {name: eco.cone_cells(name) for name in new + changed}
    union = set().union(*cone.values())

    print(f"registers: base {len(base.registers)}, eco {len(eco.registers)}")
    print(f"cells: base {len(base.cells)}, eco {len(eco.cells)}")
    print(f"new registers: {len(new)}")
    for name in new:
        print(f"  {name}  cone {len(cone[name])} cells")
    print(f"registers renamed by synthesis (eco name, base name): {len(renamed)}")
    for name in renamed:
        print(f"  {name}  {alias[name]}")
    print(f"registers left unpaired: eco {len(unpaired_eco)}, base {len(unpaired_base)}")
    for name in unpaired_eco:
        print(f"  eco {name}")
    for name in unpaired_base:
        print(f"  base {name}")
    print(f"registers, macro inputs and outputs that differ from the base with the new registers at zero: {len(mismatches)}")
    for name in sorted(mismatches):
        print(f"  {name}")
    print(f"registers whose D pin depends on the new registers (eco name, base name, cone cells): {len(changed)}")
    for name in changed:
        print(f"  {name}  {alias[name]}  {len(cone[name])}")
    print(f"registers reached from the new registers by logic, with no change seen: {len(reached_only)}")
    for name in reached_only:
        print(f"  {name}  {alias.get(name, '-')}")
    print(f"cells in the cones of the new and changed registers: {len(union)}")

    if options.list:
        with open(options.list, "w") as target:
            target.write("# ECO register, base register, cone cells, new, changed or reached\n")
            for name in new:
                target.write(f"{name} - {len(cone[name])} new\n")
            for name in changed:
                target.write(f"{name} {alias[name]} {len(cone[name])} changed\n")
            for name in reached_only:
                target.write(f"{name} {alias.get(name, '-')} {len(eco.cone_cells(name))} reached\n")

    return 1 if mismatches or unpaired_eco or unpaired_base else 0


if __name__ == "__main__":
    sys.exit(main())
