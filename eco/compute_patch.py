#!/usr/bin/env python3
"""Netlist patch of the ECO revision against the base synthesis.

Usage: compute_patch.py BASE.v ECO.v --renames REGISTER_CONES.rpt --out DIR [--libs LIB ...]

The change order gates p0f_grant with the capture_urgent term of its bank. The base RTL drives
p0f_grant from a kit buffer and keeps p0f_bank as a net, so the patch moves the buffer's output to
a new net and lets an AND gate of the raw grant and the free bank drive the base net, with all its
loads and buffers. The wait counters take their clear from their own copy of the write grants.
DIR receives the patch, the patched netlist and the cut netlists of the proof.

In the patch, a base net is named by its driver (instance and pin), because buffers of the
physical flow may split it. A clock pin names the clock and the register whose clock leaf the
new register joins, and "new" names a net of the patch. An output pin that names a base net by
its driver takes that net over once the driver has moved.
"""
import argparse
import hashlib
import json
import os
import random
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from register_cones import MASK, WIDTH, Netlist, read_libraries  # noqa: E402

CELL = "_ASAP7_75t_L"
FLOP = "DFFHQNx1" + CELL
SCAN_FLOP = "SDFHx1" + CELL

# kept nets of the base RTL, and registers as both netlists name them
GRANT_BUFFER = "u_sched.u_grant_buffer"
GRANT_GATE = "u_sched.p0f_grant_gate$eco"
P0F_BANK = "u_sched.p0f_bank"
CAP_HEAD_VALID = ["cap_head_valid[0]", "cap_head_valid[1]"]
CAPTURE_WAIT = "u_sched.capture_wait"


class Words:
    """Random words per key, some of them biased so that wide ORs and ANDs also toggle."""

    def __init__(self, seed):
        self.seed = seed
        self.words = {}

    # Each key's words come from its own hash, so that they do not depend on the order in which
    # sets of names are walked.
    def __call__(self, key):
        if key not in self.words:
            digest = hashlib.shake_256(f"{self.seed} {key}".encode()).digest(4 * WIDTH // 8)
            mode = digest[0] % 4
            draws = [int.from_bytes(digest[index * WIDTH // 8:(index + 1) * WIDTH // 8], "big") for index in range(1, 4)]
            value = draws[0]
            if mode == 1:
                value &= draws[1] & draws[2]
            elif mode == 2:
                value |= draws[1] | draws[2]
            self.words[key] = value
        return self.words[key]


def read_renames(report):
    """ECO register name to base register name, from the register_cones report."""
    renames = {}
    section = False
    for line in open(report):
        if line.startswith("registers renamed by synthesis"):
            section = True
        elif section and line.startswith("  "):
            eco_name, base_name = line.split()
            renames[eco_name] = base_name
        elif section:
            section = False
        if line.startswith("registers left unpaired") and line.split(":")[1].strip() != "eco 0, base 0":
            sys.exit(f"compute_patch: {report} leaves registers unpaired")
    return renames


def attach_loads(netlist):
    netlist.loads = {}
    for name, (kind, pins) in netlist.cells.items():
        for pin, bits in pins.items():
            if not netlist.is_output(kind, pin):
                for bit in bits:
                    netlist.loads.setdefault(bit, []).append((name, pin))


def apply(netlist, cells, reconnect):
    for name, kind, pins in cells:
        netlist.cells[name] = (kind, {pin: [net] for pin, net in pins.items()})
        for pin, net in pins.items():
            if netlist.is_output(kind, pin):
                netlist.driver[net] = (name, pin)
        if kind.startswith("DFF"):
            register = name.split("$")[0]
            netlist.registers[register] = name
            netlist.register_of[name] = register
            netlist.canonical[register] = register
    for instance, pin, net in reconnect:
        netlist.cells[instance][1][pin] = [net]
        if netlist.is_output(netlist.cells[instance][0], pin):
            netlist.driver[net] = (instance, pin)
    attach_loads(netlist)


def endpoint_mismatches(base, eco, renames, seeds):
    """Registers, macro inputs and outputs where the two netlists differ in random patterns."""
    found = set()
    for seed in seeds:
        words = Words(seed)
        base_value = base.simulate(lambda name: words("register " + name), lambda net: words("net " + net))
        eco_value = eco.simulate(lambda name: words("register " + base.canonical.get(renames.get(name, name), renames.get(name, name))),
                                 lambda net: words("net " + net))
        for name in eco.registers:
            partner = renames.get(name, name)
            if partner not in base.registers or eco_value(eco.d_net(name)) != base_value(base.d_net(partner)):
                found.add(name)
        found |= {pin for pin, net in eco.macro_inputs.items() if eco_value(net) != base_value(base.macro_inputs[pin])}
        found |= {port for port in eco.outputs if eco_value(port) != base_value(port)}
    return sorted(found)


def nets_with_function(netlist, function, seeds):
    """Driven nets equal to function(register value) in every pattern."""
    candidates = None
    for seed in seeds:
        words = Words(seed)
        value = netlist.simulate(lambda name: words("register " + name), lambda net: words("net " + net))
        target = function(lambda name: words("register " + netlist.canonical.get(name, name)))
        matches = {net for net in (candidates if candidates is not None else netlist.driver) if value(net) == target}
        candidates = matches
    return sorted(candidates)


def one_net(netlist, label, function, seeds):
    nets = nets_with_function(netlist, function, seeds)
    if len(nets) != 1:
        sys.exit(f"compute_patch: {len(nets)} base nets carry {label}, expected one: {nets[:8]}")
    return nets[0]


def sanitize(name):
    return re.sub(r"[^A-Za-z0-9]", lambda match: f"_{ord(match.group()):02x}", name)


def escaped(name):
    name = name.lstrip("\\")
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else f"\\{name} "


def write_patched(source, target, cells, reconnect, new_nets):
    """The base netlist text with the reconnected pins and the new cells."""
    moves = {}
    for instance, pin, net in reconnect:
        moves.setdefault(instance, {})[pin] = net
    instance_line = re.compile(r"^\s+(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\($")
    current = None
    done = 0
    with open(source) as text, open(target, "w") as out:
        for line in text:
            match = instance_line.match(line)
            if match and match.group(1) not in ("module", "input", "output", "wire"):
                current = match.group(2).lstrip("\\")
            elif line.strip() == ");":
                current = None
            elif current in moves:
                pin = re.search(r"\.(\w+)\(", line)
                if pin and pin.group(1) in moves[current]:
                    ending = "," if line.rstrip().endswith(",") else ""
                    line = f"    .{pin.group(1)}({escaped(moves[current][pin.group(1)])}){ending}\n"
                    done += 1
            if line.startswith("endmodule"):
                for net in sorted(new_nets):
                    out.write(f"  wire {escaped(net)};\n")
                for name, kind, pins in cells:
                    connections = ",\n".join(f"    .{pin}({escaped(net)})" for pin, net in pins.items())
                    out.write(f"  {kind} {escaped(name)} (\n{connections}\n  );\n")
            out.write(line)
    if done != len(reconnect):
        sys.exit(f"compute_patch: reconnected {done} of {len(reconnect)} pins in {target}")


def write_cut(netlist, path, renames=None, canonical=None):
    """The netlist's logic between registers, macros, clock gates and ports, as one module.

    A register becomes an input for its output and outputs for its D and clock pins, named by
    the base register name, so that the two sides of the proof pair by name.
    """
    renames = renames or {}
    inputs, outputs, body = {}, {}, []
    driven = set(netlist.driver)

    def net(name):
        return "n_" + sanitize(name)

    for name, (kind, pins) in sorted(netlist.cells.items()):
        if kind.startswith(("DFF", "SDF")):
            register = renames.get(netlist.register_of[name], netlist.register_of[name])
            copy = renames.get(netlist.canonical[netlist.register_of[name]], netlist.canonical[netlist.register_of[name]])
            if canonical:
                copy = canonical.get(copy, copy)
            state = "q_" + sanitize(copy)
            if netlist.register_of[name] in netlist.constant:
                state = "1'b1" if netlist.constant[netlist.register_of[name]] else "1'b0"
            else:
                inputs[state] = None
            for pin, bits in pins.items():
                if pin == "QN":
                    body.append(f"  assign {net(bits[0])} = ~{state};")
                elif pin == "Q":
                    body.append(f"  assign {net(bits[0])} = {state};")
                else:
                    port = f"{pin.lower()}_" + sanitize(register)
                    outputs[port] = None
                    body.append(f"  assign {port} = {net(bits[0])};")
        elif kind.startswith(("fakeram", "ICG")):
            for pin, bits in pins.items():
                for index, bit in enumerate(bits):
                    port = "m_" + sanitize(f"{name}.{pin}[{len(bits) - 1 - index}]")
                    if netlist.is_output(kind, pin):
                        inputs[port] = None
                        body.append(f"  assign {net(bit)} = {port};")
                    else:
                        outputs[port] = None
                        body.append(f"  assign {port} = {net(bit)};")
        else:
            connections = ", ".join(f".{pin}({net(bits[0])})" for pin, bits in pins.items())
            body.append(f"  {kind} c_{sanitize(name)} ({connections});")
    read = {bit for kind, pins in netlist.cells.values() for pin, bits in pins.items() if not netlist.is_output(kind, pin) for bit in bits}
    for bit in sorted((read | netlist.outputs) - driven):
        inputs["i_" + sanitize(bit)] = None
        body.append(f"  assign {net(bit)} = i_{sanitize(bit)};")
    for port in sorted(netlist.outputs):
        outputs["o_" + sanitize(port)] = None
        body.append(f"  assign o_{sanitize(port)} = {net(port)};")
    nets = sorted({bit for kind, pins in netlist.cells.values() for bits in pins.values() for bit in bits} | netlist.outputs)
    with open(path, "w") as out:
        out.write(f"module cut({', '.join(list(inputs) + list(outputs))});\n")
        out.writelines(f"  input {port};\n" for port in inputs)
        out.writelines(f"  output {port};\n" for port in outputs)
        out.writelines(f"  wire {net(bit)};\n" for bit in nets)
        out.write("\n".join(body) + "\nendmodule\n")
    return len(inputs), len(outputs)


def read_patch(path, base):
    """Cells and reconnections of a patch file, with base nets found by their drivers."""
    patch = json.load(open(path))

    def net(connection):
        if "driver" in connection:
            instance, pin = connection["driver"]
            return base.cells[instance][1][pin][0]
        if "clock" in connection:
            name = connection["clock"]
            return name if name in base.loads else "\\" + name
        return connection["new"]

    cells = [(entry["name"], entry["master"], {pin: net(value) for pin, value in entry["pins"].items()}) for entry in patch["cells"]]
    reconnect = []
    for entry in patch["reconnect"]:
        instance, pin = entry["instance"], entry["pin"]
        if base.cells[instance][1][pin][0] != net(entry["from"]):
            sys.exit(f"compute_patch: {instance}.{pin} is not on the net that the patch names")
        reconnect.append((instance, pin, net(entry["to"])))
    return cells, reconnect


def sha256(path):
    return hashlib.sha256(open(path, "rb").read()).hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("base")
    parser.add_argument("eco")
    parser.add_argument("--renames", required=True, help="register_cones report of the two netlists")
    parser.add_argument("--out", required=True)
    parser.add_argument("--libs", nargs="*", default=os.environ.get("SLOW_LIBS", "").split())
    parser.add_argument("--rounds", type=int, default=16, help=f"simulation rounds of {WIDTH} patterns")
    options = parser.parse_args()
    os.makedirs(options.out, exist_ok=True)

    directions, functions = read_libraries(options.libs)
    base = Netlist(options.base, directions, functions)
    eco = Netlist(options.eco, directions, functions)
    attach_loads(base)
    renames = read_renames(options.renames)
    seeds = range(options.rounds)

    def register(name):
        base_name = renames.get(name, name)
        if base_name not in base.registers:
            sys.exit(f"compute_patch: no base register {base_name}")
        return base_name

    def inverted(name):
        return base.cells[base.registers[register(name)]][1]["QN"][0]

    def driver(net):
        return list(base.driver[net])

    def kept_net(name):
        for net in (name, "\\" + name):
            if net in base.driver:
                return net
        sys.exit(f"compute_patch: the base netlist has no driven net {name}")

    if GRANT_BUFFER not in base.cells:
        sys.exit(f"compute_patch: the base netlist has no {GRANT_BUFFER}")
    grant = base.cells[GRANT_BUFFER][1]["Y"][0]
    bank = kept_net(P0F_BANK)
    grant_driver = base.driver[grant]

    # new registers, named and clocked as in the ECO netlist, cleared by the reset stage it uses
    eco_flops = {eco.register_of[cell]: cell for cell in eco.register_of if eco.register_of[cell].startswith(CAPTURE_WAIT)}
    if sorted(eco_flops) != [f"{CAPTURE_WAIT}[{bank_index}][{bit}]" for bank_index in range(2) for bit in range(2)]:
        sys.exit(f"compute_patch: unexpected new registers {sorted(eco_flops)}")
    clocks = {eco.clock_net(name) for name in eco_flops}
    leaves = set()
    for name in eco_flops:
        for cell in eco.cone_cells(name):
            kind, pins = eco.cells[cell]
            for pin, bits in pins.items():
                source = eco.driver.get(bits[0])
                if not eco.is_output(kind, pin) and source and source[0] in eco.register_of:
                    leaves.add(eco.register_of[source[0]])
    resets = sorted(name for name in leaves if name.endswith("reset_n"))
    if len(clocks) != 1 or len(resets) != 1:
        sys.exit(f"compute_patch: new registers on clocks {sorted(clocks)} with resets {resets}")
    clock = clocks.pop()
    if clock not in base.loads:
        sys.exit(f"compute_patch: no base clock net {clock}")

    reset = inverted(resets[0])
    head_inverted = [inverted(name) for name in CAP_HEAD_VALID]
    wait_inverted = lambda bank_index, bit: f"{CAPTURE_WAIT}_n[{bank_index}][{bit}]"
    raw = "u_sched.p0f_grant_buffered"

    def gate(master, output, **inputs):
        return (output + "$eco", master + CELL, dict(inputs, Y=output))

    # Both polarities of the bank select the urgent head. The base drives p0f_bank from an
    # inverter of the bank register's QN, whose output is loaded by eight cells and came 150 ps
    # after the QN on the first routed 1.1 base. The patch therefore takes the QN net itself as the
    # inverted bank and drives its own bank from it. If synthesis drives p0f_bank otherwise, the
    # patch inverts p0f_bank.
    bank_cell = base.driver[bank][0]
    bank_kind, bank_pins = base.cells[bank_cell]
    if bank_kind.startswith("INV"):
        bank_inverted = bank_pins["A"][0]
        bank_true = "u_sched.p0f_bank_fast"
        select_cells = [gate("INVx2", bank_true, A=bank_inverted)]
    else:
        bank_inverted = "u_sched.p0f_bank_n"
        bank_true = bank
        select_cells = [gate("INVx1", bank_inverted, A=bank)]

    def patch_cells(select_bank0, select_bank1):
        cells = []
        for bank_index in range(2):
            for bit in range(2):
                cells.append((eco_flops[f"{CAPTURE_WAIT}[{bank_index}][{bit}]"], FLOP,
                              dict(CLK=clock, D=f"{CAPTURE_WAIT}_next[{bank_index}][{bit}]", QN=wait_inverted(bank_index, bit))))

        # urgent head of the bank that pass 0 reads, and the gated grant: the urgent heads come
        # from registers, so the bank select is the late input, one AOI22 ahead of the grant gate
        cells += select_cells + [
            gate("NOR2x1", "u_sched.capture_urgent[0]", A=head_inverted[0], B=wait_inverted(0, 1)),
            gate("NOR2x1", "u_sched.capture_urgent[1]", A=head_inverted[1], B=wait_inverted(1, 1)),
            gate("AOI22x1", "u_sched.capture_bank_free", A1=select_bank0, A2="u_sched.capture_urgent[0]",
                 B1=select_bank1, B2="u_sched.capture_urgent[1]"),
            (GRANT_GATE, "AND2x2" + CELL, dict(A=raw, B="u_sched.capture_bank_free", Y=grant)),
        ]

        # wait counters, cleared by reset or a write grant, counting while the head waits
        for bank_index in range(2):
            read = f"u_sched.capture_read[{bank_index}]"
            write = f"u_sched.capture_write_grant[{bank_index}]"
            clear = f"u_sched.capture_wait_clear[{bank_index}]"
            carry = f"u_sched.capture_wait_carry[{bank_index}]"
            low, high, head = wait_inverted(bank_index, 0), wait_inverted(bank_index, 1), head_inverted[bank_index]
            cells += [
                gate("AND2x2", read, A=grant, B=bank_true if bank_index else bank_inverted),
                gate("NOR2x1", write, A=head, B=read),
                gate("OR2x2", clear, A=reset, B=write),
                gate("NOR2x1", carry, A=head, B=low),
                gate("AOI221x1", f"{CAPTURE_WAIT}_next[{bank_index}][0]", A1=carry, A2=high, B1=head, B2=low, C=clear),
                gate("AOI221x1", f"{CAPTURE_WAIT}_next[{bank_index}][1]", A1=high, A2=head, B1=high, B2=low, C=clear),
            ]
        return cells

    # The inverted bank selects bank 0's urgent head and the bank selects bank 1's. A patch with
    # the two swapped must fail the proof.
    cells = patch_cells(bank_inverted, bank_true)
    wrong_cells = patch_cells(bank_true, bank_inverted)
    reconnect = [(grant_driver[0], grant_driver[1], raw)]
    original = {(cell, pin): base.cells[cell][1][pin][0] for cell, pin, _ in reconnect}

    # the patch, every base net named by its driver
    def connection(net):
        if net == clock:
            return {"clock": net.lstrip("\\")}
        if net in base.driver:
            return {"driver": driver(net), "net": net.lstrip("\\")}
        return {"new": net}

    # A new register takes the scan flop and the clock leaf of its bank's queue head.
    bank_of = {eco_flops[f"{CAPTURE_WAIT}[{bank}][{bit}]"]: bank for bank in range(2) for bit in range(2)}
    entries = []
    for name, kind, pins in cells:
        entry = {"name": name, "master": kind, "pins": {pin: connection(net) for pin, net in pins.items()}}
        if name in bank_of:
            entry["routed_master"] = SCAN_FLOP
            entry["pins"]["CLK"]["leaf_of"] = base.registers[register(CAP_HEAD_VALID[bank_of[name]])]
        entries.append(entry)
    # Repair may remove the grant buffer, whose input then drives its loads. The physical ECO
    # moves the input's driver instead, which gates the same net.
    moves = [{"instance": cell, "pin": pin, "from": connection(original[(cell, pin)]), "to": {"new": net}} for cell, pin, net in reconnect]
    buffered = base.cells[GRANT_BUFFER][1]["A"][0]
    for move in moves:
        if move["instance"] == GRANT_BUFFER:
            move["unbuffered"] = {"instance": base.driver[buffered][0], "pin": base.driver[buffered][1], "from": connection(buffered)}
    patch = {
        "base_sha256": sha256(options.base),
        "eco_sha256": sha256(options.eco),
        "cells": entries,
        "reconnect": moves,
    }
    patch_path = os.path.join(options.out, "netlist_patch.json")
    with open(patch_path, "w") as out:
        json.dump(patch, out, indent=1)
        out.write("\n")

    # The proof runs on a netlist rebuilt from the written patch, so it covers the file itself.
    cells, reconnect = read_patch(patch_path, base)
    patched_path = os.path.join(options.out, "patched.v")
    new_nets = {net for _, _, pins in cells for net in pins.values()} - set(base.driver) - set(base.loads)
    write_patched(options.base, patched_path, cells, reconnect, new_nets)
    patched = Netlist(patched_path, directions, functions)
    missing = endpoint_mismatches(patched, eco, renames, seeds)
    if missing:
        sys.exit(f"compute_patch: the patched netlist differs from the ECO netlist at {len(missing)} endpoints: {missing[:8]}")
    counts = {"patched": write_cut(patched, os.path.join(options.out, "cut_patched.v")),
              "eco": write_cut(eco, os.path.join(options.out, "cut_eco.v"), renames, patched.canonical)}

    # an incomplete and a wrong patch, which the proof must reject
    ungated = [cell for cell in cells if cell[0] != GRANT_GATE]
    for label, trial_cells, partial in (("unpatched", ungated, []), ("wrong_bank", wrong_cells, reconnect)):
        netlist = Netlist(options.base, directions, functions)
        apply(netlist, trial_cells, partial)
        counts[label] = write_cut(netlist, os.path.join(options.out, f"cut_{label}.v"))
        if not endpoint_mismatches(netlist, eco, renames, seeds[:2]):
            sys.exit(f"compute_patch: the {label} netlist shows no difference in simulation")

    print(f"new cells {len(cells)} ({len(eco_flops)} registers), reconnected pins {len(reconnect)}")
    print(f"gated net {grant} from {'.'.join(grant_driver)}, moved to {raw}")
    for cell, pin, net in reconnect:
        print(f"  {cell}.{pin}: {original[(cell, pin)]} -> {net}")
    for label, (inputs, outputs) in counts.items():
        print(f"cut {label}: {inputs} inputs, {outputs} outputs")


if __name__ == "__main__":
    main()
