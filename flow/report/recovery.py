#!/usr/bin/env python3
# Power, cell and hold-cell report of a routed build, from the tables of flow/report/recovery.tcl
import argparse
import collections
import csv
import json
import os
import re
import sys
import tomllib

STAGES = ["place", "scan", "cts", "grt", "route", "eco"]
HOLD_STAGES = {"cts": "base cts", "grt": "base grt", "eco": "base final"}
SRAM_ENABLE_PIN = "ce_in"
SRAM_CLOCK_PIN = "clk"
NEW_VALUE_LIMIT = 0.10

COMMANDS = {
    "place": "global_placement -timing_driven (repair_design)",
    "rebuffer": "repair_timing (rebuffering)",
    "split": "repair_timing (load splitting)",
    "clone": "repair_timing (gate cloning)",
    "wire": "repair_design (wire repeaters)",
    "load_slew": "repair_design (slew repeaters)",
    "input": "buffer_ports -inputs",
    "output": "buffer_ports -outputs",
    "hold": "repair_timing -hold",
    "clkbuf": "clock_tree_synthesis",
    "clkbuf_leaf": "clock_tree_synthesis (leaves)",
    "clkbuf_regs": "clock_tree_synthesis (register tree root)",
    "clkload": "clock_tree_synthesis (dummy loads)",
    "delaybuf": "clock_tree_synthesis (latency balancing)",
    "clkbuf_delay": "clock script (delay ahead of gate roots)",
    "clkbuf_sram": "clock script (SRAM clock pins)",
    "clkbuf_lone": "clock script (lone registers)",
    "scan_in": "scan stitching (chain input buffers)",
    "scan_out": "scan stitching (chain output buffers)",
    "scan_mode_buffer": "placement script (scan_mode buffer)",
    "eco_scan_hold": "functional ECO (hold on new scan links)",
    "TAP_TAPCELL_ROW": "tapcell",
    "PHY_EDGE_ROW": "tapcell (row ends)",
    "FILLER": "filler_placement",
    "tie cells": "repair_tie_fanout",
}

GROUPS = ["clock tree buffers", "clock gates (ICG)", "flops", "synthesis logic", "hold cells",
          "repair, port and other added cells", "added logic with unit names", "SRAM macros",
          "fill, taps and decaps"]


class ReportError(Exception):
    pass


def fail(message):
    raise ReportError(message)


def need_file(path, what):
    if not path or not os.path.isfile(path):
        fail(f"{what} {path} is missing")
    return path


# formatting

def mw(watts):
    return watts * 1e3


def milliwatts(sums):
    return [f"{mw(value):.3f}" for value in sums]


def count(value):
    return f"{value:,}"


def table(headers, rows, text_columns=1):
    cells = [[str(cell) for cell in row] for row in [headers] + rows]
    widths = [max(len(row[i]) for row in cells) for i in range(len(headers))]
    lines = []
    for index, row in enumerate(cells):
        padded = [cell.ljust(widths[i]) if i < text_columns else cell.rjust(widths[i]) for i, cell in enumerate(row)]
        lines.append("  ".join(padded).rstrip())
        if index == 0:
            lines.append("  ".join("-" * width for width in widths))
    return lines


# names and masters

def prefix_of(name):
    if name.startswith("_"):
        return "_N_"
    words = []
    for token in name.split("_"):
        match = re.match(r"([A-Za-z]+)(.*)$", token)
        if not match:
            break
        words.append(match.group(1))
        if match.group(2):
            break
    return "_".join(words) if words else name


def shown(prefix):
    return prefix if prefix.endswith("*") or " " in prefix else prefix + "*"


def command_of(prefix):
    if prefix.endswith(".*"):
        return "netlist change (unit names)"
    for known in sorted(COMMANDS, key=len, reverse=True):
        if prefix == known or prefix.startswith(known + "_"):
            return COMMANDS[known]
    return "-"


def is_physical(master):
    return re.match(r"(FILLER|DECAP|TAPCELL)", master) is not None


def physical_kind(master):
    return re.match(r"(FILLER|DECAP|TAPCELL)", master).group(1)


def is_flop(master):
    return re.match(r"(SDF|DFF)", master) is not None


def is_gate(master):
    return master.startswith("ICG")


def is_buffer(master):
    return re.match(r"(BUF|HB|DLY)", master) is not None


def is_clock_repeater(master):
    return re.match(r"(BUF|HB|INV|CKINV)", master) is not None


def is_hold_prefix(prefix):
    return "hold" in prefix.split("_")


def yosys_type(name):
    match = re.search(r"\$_([A-Z]+)_[A-Z0-9]*_$", name)
    return match.group(1) if match else None


# inputs

def read_synthesis(path):
    cells = {}
    pattern = re.compile(r"\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
    with open(need_file(path, "synthesis netlist")) as netlist:
        for line in netlist:
            match = pattern.match(line)
            if match and match.group(1) not in ("module", "input", "output", "wire", "assign"):
                cells[match.group(2).lstrip("\\")] = match.group(1)
    if not cells:
        fail(f"{path} holds no cell instances")
    return cells


def read_activity(path):
    rates = {}
    pattern = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
    with open(need_file(path, "activity file")) as source:
        for line in source:
            match = pattern.match(line)
            if match:
                rates[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    if not rates:
        fail(f"{path} holds no pin activity")
    return rates


def read_power(path):
    power = {}
    expected = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
    with open(need_file(path, "power table")) as source:
        reader = csv.DictReader(source, delimiter="\t")
        if reader.fieldnames != expected:
            fail(f"{path} has columns {reader.fieldnames}, expected {expected}")
        for row in reader:
            power[row["instance"]] = (row["cell"], float(row["internal_w"]), float(row["switching_w"]),
                                      float(row["leakage_w"]), float(row["total_w"]))
    if not power:
        fail(f"{path} holds no instances")
    return power


def read_figures(path):
    with open(need_file(path, "sign-off report")) as source:
        figures = json.load(source).get("figures")
    if not figures:
        fail(f"{path} holds no figures")
    return figures


def read_chains(path):
    chains = collections.defaultdict(dict)
    with open(need_file(path, "scan chain file")) as source:
        for line in source:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            chains[int(fields[0])][int(fields[1])] = fields[2].replace("\\", "")
    if not chains:
        fail(f"{path} holds no chains")
    return chains


class Database:
    def __init__(self, folder, label):
        self.label = label
        self.folder = folder
        self.source = {}
        with open(need_file(os.path.join(folder, "database.txt"), f"{label} table header")) as header:
            for line in header:
                key, value = line.rstrip("\n").split("\t", 1)
                self.source[key] = value
        self.cells = {}
        with open(need_file(os.path.join(folder, "cells.tsv"), f"{label} cell table")) as source:
            for row in csv.DictReader(source, delimiter="\t"):
                row["area"] = float(row["area_um2"])
                row["scan_targets"] = [] if row["scan_si"] == "-" else row["scan_si"].split(",")
                self.cells[row["instance"]] = row
        if len(self.cells) != int(self.source["instances"]):
            fail(f"{label}: cells.tsv has {len(self.cells)} rows for {self.source['instances']} instances")
        self.masters = {}
        with open(need_file(os.path.join(folder, "masters.tsv"), f"{label} master table")) as source:
            for row in csv.DictReader(source, delimiter="\t"):
                self.masters[row["master"]] = (row["type"], float(row["area_um2"]))
        self.pins_loaded = False

    def load_pins(self):
        if self.pins_loaded:
            return
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.inputs = collections.defaultdict(list)
        self.outputs = collections.defaultdict(list)
        self.sigtype = {}
        with open(need_file(os.path.join(self.folder, "pins.tsv"), f"{self.label} pin table")) as source:
            for row in csv.DictReader(source, delimiter="\t"):
                net = row["net"]
                inst = row["instance"]
                self.sigtype[net] = row["sigtype"]
                if row["role"] == "driver":
                    self.driver[net] = (inst, row["pin"])
                    if inst != "PORT":
                        self.outputs[inst].append((row["pin"], net))
                else:
                    self.loads[net].append((inst, row["pin"]))
                    if inst != "PORT":
                        self.inputs[inst].append((row["pin"], net))
        self.pins_loaded = True

    def logic(self):
        return {name: cell for name, cell in self.cells.items()
                if cell["type"] != "BLOCK" and not is_physical(cell["master"])}

    def clock_cells(self):
        self.load_pins()
        found = set()
        for name, cell in self.cells.items():
            master = cell["master"]
            if cell["type"] == "BLOCK" or is_flop(master) or is_physical(master):
                continue
            driven = [net for _, net in self.outputs[name]]
            if any(self.sigtype[net] == "CLOCK" for net in driven):
                found.add(name)
            elif not driven and any(self.sigtype[net] == "CLOCK" for _, net in self.inputs[name]):
                found.add(name)
        return found

    def first_endpoints(self, name):
        """Macro, flop and port pins that a cell reaches first, and whether through buffers alone"""
        self.load_pins()
        frontier = [name]
        seen = {name}
        found = set()
        buffers_only = True
        while frontier and not found:
            following = []
            for inst in frontier:
                for _, net in self.outputs[inst]:
                    for load, pin in self.loads[net]:
                        if load == "PORT":
                            found.add(("port", pin))
                        elif self.cells[load]["type"] == "BLOCK" or is_flop(self.cells[load]["master"]):
                            found.add((load, pin))
                        elif load not in seen:
                            seen.add(load)
                            following.append(load)
            if not found and any(not is_buffer(self.cells[inst]["master"]) for inst in following):
                buffers_only = False
            frontier = following
        return found, buffers_only

    def driver_through(self, name, pin, passes):
        """Driver of a pin, looking through single-input cells that passes() accepts"""
        self.load_pins()
        net = dict(self.inputs[name]).get(pin)
        while net is not None:
            driver = self.driver.get(net)
            if driver is None or driver[0] == "PORT":
                return driver
            inst = driver[0]
            if not passes(self.cells[inst]["master"]) or len(self.inputs[inst]) != 1:
                return driver
            net = self.inputs[inst][0][1]
        return None


# classification

class Design:
    def __init__(self, synthesis):
        self.synthesis = synthesis
        self.units = {name.split(".")[0] for name in synthesis if "." in name}

    def unit_by_name(self, name):
        if "." in name and name.split(".")[0] in self.units:
            return name.split(".")[0]
        if "$_" in name:
            return "top"
        return None

    def added(self, name):
        return name not in self.synthesis

    def prefix(self, name, cell):
        if cell["type"] in ("CORE_TIEHIGH", "CORE_TIELOW") and self.added(name):
            return "tie cells"
        unit = self.unit_by_name(name)
        if unit and unit != "top":
            return unit + ".*"
        return prefix_of(name)

    def group(self, name, cell, clock_cells):
        master = cell["master"]
        if cell["type"] == "BLOCK":
            return "SRAM macros"
        if is_physical(master):
            return "fill, taps and decaps"
        if is_gate(master):
            return "clock gates (ICG)"
        if name in clock_cells:
            return "clock tree buffers"
        if is_flop(master):
            return "flops"
        if not self.added(name):
            return "synthesis logic"
        prefix = self.prefix(name, cell)
        if is_hold_prefix(prefix):
            return "hold cells"
        if prefix.endswith(".*"):
            return "added logic with unit names"
        return "repair, port and other added cells"


def majority(votes):
    if not votes:
        return None
    return sorted(votes.items(), key=lambda item: (-item[1], item[0]))[0][0]


def attribute_units(design, db):
    """Unit of every cell, by its name or else by the majority of its loads"""
    db.load_pins()
    unit = {}
    how = {}
    for name, cell in db.cells.items():
        if not is_physical(cell["master"]) and design.unit_by_name(name):
            unit[name] = design.unit_by_name(name)
            how[name] = "name"

    def votes_of(name):
        votes = collections.Counter()
        for _, net in db.outputs[name]:
            for inst, _ in db.loads[net]:
                if inst == "PORT":
                    votes["ports"] += 1
                elif unit.get(inst):
                    votes[unit[inst]] += 1
        return votes

    # Loads are settled before their drivers, by a depth-first walk that keeps its own stack
    # because logic cones run deeper than Python's recursion limit.
    pending = [name for name, cell in db.cells.items() if name not in unit and not is_physical(cell["master"])]
    state = {}
    for start in pending:
        stack = [(start, False)]
        while stack:
            name, settled = stack.pop()
            if settled:
                unit[name] = majority(votes_of(name))
                how[name] = "loads"
                state[name] = "done"
                continue
            if state.get(name):
                continue
            state[name] = "open"
            stack.append((name, True))
            for _, net in db.outputs[name]:
                for inst, _ in db.loads[net]:
                    if inst != "PORT" and inst not in unit and not state.get(inst):
                        stack.append((inst, False))

    # dummy loads
    for name in pending:
        if unit.get(name) is None and not db.outputs[name]:
            votes = collections.Counter()
            for _, net in db.inputs[name]:
                for inst, _ in db.loads[net]:
                    if inst not in ("PORT", name) and unit.get(inst):
                        votes[unit[inst]] += 1
            unit[name] = majority(votes)
            how[name] = "net"
    for name in pending:
        if unit.get(name) is None:
            unit[name] = "(no loads)"
            how[name] = "none"
    return unit, how


def solve(matrix, vector):
    size = len(vector)
    rows = [list(matrix[i]) + [vector[i]] for i in range(size)]
    for column in range(size):
        pivot = max(range(column, size), key=lambda r: abs(rows[r][column]))
        if abs(rows[pivot][column]) < 1e-12:
            return None
        rows[column], rows[pivot] = rows[pivot], rows[column]
        for r in range(size):
            if r != column:
                factor = rows[r][column] / rows[column][column]
                rows[r] = [a - factor * b for a, b in zip(rows[r], rows[column])]
    return [rows[i][size] / rows[i][i] for i in range(size)]


def fit_energy(db, power, activity, names):
    """Least-squares energy per toggle of each pin, from internal power and pin toggle rates"""
    pins = sorted({pin for name in names for pin, _ in db.inputs[name] + db.outputs[name]})
    samples = [([activity.get(f"{name}.{pin}", (0.0, 0.0))[0] for pin in pins], power[name][1]) for name in names]
    used = [i for i in range(len(pins)) if any(rates[i] > 0 for rates, _ in samples)]
    if "CLK" not in pins or pins.index("CLK") not in used or len(samples) < 10 * len(used):
        return None
    size = len(used)
    matrix = [[0.0] * size for _ in range(size)]
    vector = [0.0] * size
    for rates, internal in samples:
        x = [rates[i] for i in used]
        for a in range(size):
            vector[a] += x[a] * internal
            for b in range(size):
                matrix[a][b] += x[a] * x[b]
    scale = [matrix[i][i] ** 0.5 or 1.0 for i in range(size)]
    scaled = [[matrix[a][b] / scale[a] / scale[b] for b in range(size)] for a in range(size)]
    result = solve(scaled, [vector[a] / scale[a] for a in range(size)])
    if result is None:
        return None
    return {pins[used[i]]: result[i] / scale[i] for i in range(size)}


class Revision:
    def __init__(self, label, design, db, signoff, limits, clock_port):
        self.label = label
        self.design = design
        self.db = db
        self.power_path = os.path.realpath(os.path.join(signoff, "power", "instances.tsv"))
        self.activity_path = os.path.realpath(os.path.join(signoff, "activity", "activity.tcl"))
        self.report_path = os.path.realpath(os.path.join(signoff, "report.json"))
        self.power = read_power(self.power_path)
        self.activity = read_activity(self.activity_path)
        self.figures = read_figures(self.report_path)
        self.limits = limits
        if self.activity.get(clock_port, (0.0, 0.0))[0] <= 0:
            fail(f"{self.activity_path} has no toggle rate for the clock port {clock_port}")
        self.clock_hz = self.activity[clock_port][0] / 2
        self.check_pairing()
        db.load_pins()
        clock_cells = db.clock_cells()
        self.groups = collections.defaultdict(list)
        for name, cell in db.cells.items():
            self.groups[design.group(name, cell, clock_cells)].append(name)
        unknown = set(self.groups) - set(GROUPS)
        if unknown:
            fail(f"cells in groups without a row: {sorted(unknown)}")
        self.unit, self.how = attribute_units(design, db)
        self.fit_clock_pins()

    def check_pairing(self):
        cells = self.db.cells
        only_power = [name for name in self.power if name not in cells]
        only_database = [name for name in cells if name not in self.power]
        if only_power or only_database:
            fail(f"{self.power_path} and {self.db.source['database']} hold different instances: "
                 f"{len(only_power)} only in the power table (e.g. {only_power[:3]}), "
                 f"{len(only_database)} only in the database (e.g. {only_database[:3]})")
        other = [name for name, row in self.power.items() if row[0] != cells[name]["master"]]
        if other:
            fail(f"{self.power_path} was computed on other masters than {self.db.source['database']}: "
                 f"{len(other)} instances differ (e.g. {other[:3]})")

    def sum_power(self, names=None):
        sums = [0.0, 0.0, 0.0, 0.0]
        for name in self.power if names is None else names:
            row = self.power[name]
            for i in range(4):
                sums[i] += row[i + 1]
        return sums

    def area(self, names):
        return sum(self.db.cells[name]["area"] for name in names if self.db.cells[name]["type"] != "BLOCK")

    def rate(self, name, pin):
        return self.activity.get(f"{name}.{pin}", (0.0, 0.0))[0]

    def fit_clock_pins(self):
        """Energy per CLK toggle of each flop master; a master with few flops takes the fit of all flops"""
        flops = self.groups["flops"]
        pooled = fit_energy(self.db, self.power, self.activity, flops)
        if pooled is None:
            fail(f"{self.label}: the flops' internal power can't be fitted against their pin toggle rates")
        by_master = collections.defaultdict(list)
        for name in flops:
            by_master[self.db.cells[name]["master"]].append(name)
        self.energies = {}
        for master, names in sorted(by_master.items()):
            own = fit_energy(self.db, self.power, self.activity, names) if len(names) >= 100 else None
            self.energies[master] = (own or pooled, len(names), own is not None)

    def clock_pin_power(self, name):
        return self.energies[self.db.cells[name]["master"]][0]["CLK"] * self.rate(name, "CLK")


def fixed_macro_power(limits, db):
    figures = limits.get("power", {}).get("macro_mw", {})
    total = 0.0
    for cell in db.cells.values():
        if cell["type"] == "BLOCK":
            if cell["master"] not in figures:
                fail(f"the limits give no analysis figure for macro {cell['master']}")
            total += figures[cell["master"]]
    return total


# 1. power by group

def section_power(out, revisions):
    out += ["1. Power at TT with the workload activity", "",
            "Each cell goes to the first group that takes it: SRAM macros (BLOCK masters), fill, taps and",
            "decaps, clock gates (ICG masters), clock tree buffers (any other cell that drives a CLOCK net, and",
            "dummy loads that sit on one), flops, cells named in synthesis, hold cells (added, with hold in the",
            "name prefix), then the other cells that the flow added. Power is in mW.", ""]
    for revision in revisions:
        figures = revision.figures
        out.append(f"{revision.label}: {revision.power_path}")
        total = revision.sum_power()
        grand = [0.0, 0.0, 0.0, 0.0]
        rows = []
        for group in GROUPS:
            names = revision.groups.get(group, [])
            if not names:
                continue
            sums = revision.sum_power(names)
            grand = [a + b for a, b in zip(grand, sums)]
            area = sum(revision.db.cells[name]["area"] for name in names)
            share = f"{100 * sums[3] / total[3]:.1f}"
            rows.append([group, count(len(names)), f"{area:,.1f}", *milliwatts(sums), share])
        rows.append(["sum of groups", count(len(revision.db.cells)), "", *milliwatts(grand), "100.0"])
        rows.append(["instances.tsv", count(len(revision.power)), "", *milliwatts(total), ""])
        out += table(["group", "cells", "area um2", "internal", "switching", "leakage", "total", "%"], rows)
        for i in range(4):
            if abs(mw(grand[i] - total[i])) > 0.01:
                fail(f"{revision.label}: the groups add to {mw(grand[i]):.3f} mW, "
                     f"instances.tsv to {mw(total[i]):.3f} mW")
        for key, value in zip(("internal_power_mw", "switching_power_mw", "leakage_power_mw", "power_mw"), total):
            if key not in figures:
                fail(f"{revision.report_path} has no {key}")
        for key, value in zip(("internal_power_mw", "switching_power_mw", "leakage_power_mw"), total):
            if abs(figures[key] - mw(value)) > 0.01:
                fail(f"{revision.label}: {key} is {figures[key]:.3f} in report.json, {mw(value):.3f} in instances.tsv")
        fixed = fixed_macro_power(revision.limits, revision.db)
        added = figures["power_mw"] - mw(total[3])
        if abs(added - fixed) > 0.01:
            fail(f"{revision.label}: sign-off power_mw less instances.tsv is {added:.3f} mW, "
                 f"the limits' macro figures add to {fixed:.3f} mW")
        macros = revision.groups["SRAM macros"]
        liberty = mw(revision.sum_power(macros)[3])
        out += ["",
                f"Sign-off power_mw is {figures['power_mw']:.3f} mW, which is {mw(total[3]):.3f} mW from instances.tsv",
                f"and {fixed:.3f} mW of fixed SRAM analysis figures from the limits ({len(macros)} macros). The SRAMs'",
                f"Liberty power ({liberty:.3f} mW) is inside instances.tsv as well, so the SRAMs carry "
                f"{liberty + fixed:.3f} mW of",
                f"power_mw and the standard cells {mw(total[3]) - liberty:.3f} mW.", ""]

        flops = revision.groups["flops"]
        flop_internal = revision.sum_power(flops)[0]
        clock_share = sum(revision.clock_pin_power(name) for name in flops)
        out += [f"Flop internal power is {mw(flop_internal):.3f} mW. A least-squares fit of each flop's internal",
                "power to its pin toggle rates gives the energy per CLK toggle below, so the CLK pins draw",
                f"{mw(clock_share):.3f} mW of it ({100 * clock_share / flop_internal:.0f}%). This is an estimate.", ""]
        rows = [[master, count(number), "own" if own else "all flops", f"{1e15 * values['CLK']:.3f}"]
                for master, (values, number, own) in revision.energies.items()]
        out += table(["master", "flops", "fit", "fJ per CLK toggle"], rows, text_columns=1)
        idle = [revision.power[name][1] / revision.rate(name, "CLK") for name in flops
                if revision.rate(name, "CLK") > 0
                and all(revision.rate(name, pin) == 0
                        for pin, _ in revision.db.inputs[name] + revision.db.outputs[name] if pin != "CLK")]
        if idle:
            out.append(f"The {len(idle):,} flops whose other pins never toggle draw "
                       f"{1e15 * sum(idle) / len(idle):.3f} fJ per CLK toggle.")
        clock_tree = revision.sum_power(revision.groups["clock tree buffers"] + revision.groups["clock gates (ICG)"])
        out += ["",
                f"Sign-off's own split: clock_power_mw {figures.get('clock_power_mw', float('nan')):.3f} "
                f"(clock tree and gates here {mw(clock_tree[3]):.3f}),",
                f"sequential_power_mw {figures.get('sequential_power_mw', float('nan')):.3f} "
                f"(flops here {mw(revision.sum_power(flops)[3]):.3f}).", ""]

        prefixes = collections.defaultdict(list)
        for group in ("hold cells", "repair, port and other added cells", "added logic with unit names"):
            for name in revision.groups.get(group, []):
                prefixes[revision.design.prefix(name, revision.db.cells[name])].append(name)
        rows = []
        for prefix, names in sorted(prefixes.items(), key=lambda item: (-len(item[1]), item[0])):
            rows.append([shown(prefix), command_of(prefix), count(len(names)), f"{revision.area(names):,.1f}",
                         *milliwatts(revision.sum_power(names))])
        out.append(f"{revision.label}: cells added outside the clock tree, by name prefix")
        out += table(["prefix", "command", "cells", "area um2", "internal", "switching", "leakage", "total"], rows,
                     text_columns=2)
        out.append("")

        kinds = collections.defaultdict(list)
        for name in revision.groups["clock tree buffers"] + revision.groups["clock gates (ICG)"]:
            cell = revision.db.cells[name]
            kinds["ICG" if is_gate(cell["master"]) else shown(revision.design.prefix(name, cell))].append(name)
        rows = []
        for kind, names in sorted(kinds.items(), key=lambda item: (-len(item[1]), item[0])):
            synthesized = not any(revision.design.added(name) for name in names)
            command = "synthesis netlist" if synthesized else command_of(kind.rstrip("*"))
            rows.append([kind, command, count(len(names)), f"{revision.area(names):,.1f}",
                         *milliwatts(revision.sum_power(names))])
        out.append(f"{revision.label}: clock tree by name prefix")
        out += table(["prefix", "command", "cells", "area um2", "internal", "switching", "leakage", "total"], rows,
                     text_columns=2)
        out.append("")


# 2. units

def section_units(out, revisions):
    out += ["2. Power, cells and area by unit", "",
            "A cell belongs to the unit whose instance name starts its own name, and to top when it is a",
            "register named after a top-level net. Every other cell, which is the synthesized logic named _N_",
            "and every cell that the flow added, goes to the unit that holds most of its loads, following",
            "through other such cells. A dummy clock load goes with the other loads of its net, and cells that",
            "drive output ports count under ports. Fill, taps and decaps are left out. Power is in mW.", ""]
    for revision in revisions:
        members = collections.defaultdict(list)
        for name, unit in revision.unit.items():
            members[unit].append(name)
        total = revision.sum_power()
        grand = 0.0
        rows = []
        for unit, names in sorted(members.items(), key=lambda item: -revision.sum_power(item[1])[3]):
            sums = revision.sum_power(names)
            grand += sums[3]
            by_name = sum(1 for name in names if revision.how[name] == "name")
            macros = [name for name in names if revision.db.cells[name]["type"] == "BLOCK"]
            rows.append([unit, count(by_name), count(len(names) - by_name), count(len(names)),
                         f"{revision.area(names):,.1f}", *milliwatts(sums),
                         f"{mw(revision.sum_power(macros)[3]):.3f}", f"{100 * sums[3] / total[3]:.1f}"])
        rows.append(["sum", "", "", count(len(revision.unit)), "", "", "", "", f"{mw(grand):.3f}", "", ""])
        out.append(revision.label)
        out += table(["unit", "by name", "by loads", "cells", "area um2", "internal", "switching", "leakage",
                      "total", "SRAM macro", "%"], rows)
        physical = revision.groups["fill, taps and decaps"]
        physical_power = revision.sum_power(physical)[3]
        if abs(mw(grand + physical_power - total[3])) > 0.01:
            fail(f"{revision.label}: units add to {mw(grand):.3f} mW and fill to {mw(physical_power):.3f} mW, "
                 f"instances.tsv to {mw(total[3]):.3f} mW")
        out += [f"Fill, taps and decaps: {len(physical):,} cells, {mw(physical_power):.3f} mW. "
                f"Units and fill add to {mw(grand + physical_power):.3f} mW, as instances.tsv.", ""]


# 3. stages

def section_stages(out, design, databases, eco_db, figures):
    out += ["3. Cells added and removed by each stage", "",
            "A cell is new in a stage when its name was not in the stage before, and synthesis is the",
            "netlist. A renamed cell shows as one removed and one added. Fill, taps and decaps are counted",
            "apart and left out of the area. Resized means the same name on another master (sizing, a",
            "threshold swap, or at placement the swap of every flop to its scan twin). The ECO revision is",
            "compared with the base's final database.", ""]
    masters = databases["place"].masters
    synthesis = {}
    for name, master in design.synthesis.items():
        if master not in masters:
            fail(f"synthesis master {master} of {name} is in no library of the placed database")
        kind, area = masters[master]
        synthesis[name] = {"master": master, "area": area, "type": kind}
    steps = [("synthesis", synthesis)] + [(stage, databases[stage].cells) for stage in STAGES]
    if eco_db:
        steps.append(("ECO revision", eco_db.cells))

    def logic_of(cells):
        return {name: cell for name, cell in cells.items()
                if cell["type"] != "BLOCK" and not is_physical(cell["master"])}

    rows = []
    details = []
    previous = None
    for stage, cells in steps:
        logic = logic_of(cells)
        physical = sum(1 for cell in cells.values() if is_physical(cell["master"]))
        row = [stage, count(len(cells)), count(len(logic)), f"{sum(c['area'] for c in logic.values()):,.1f}",
               count(physical)]
        if previous is None:
            rows.append(row + [""] * 5)
            previous = cells
            continue
        before = logic_of(previous)
        added = [name for name in logic if name not in before]
        removed = [name for name in before if name not in logic]
        resized = sum(1 for name in logic if name in before and before[name]["master"] != logic[name]["master"])
        rows.append(row + [count(len(added)), f"{sum(logic[n]['area'] for n in added):,.1f}", count(len(removed)),
                           f"{sum(before[n]['area'] for n in removed):,.1f}", count(resized)])
        by_prefix = collections.defaultdict(lambda: [0, 0.0, 0, 0.0])
        for name in added:
            entry = by_prefix[design.prefix(name, logic[name])]
            entry[0] += 1
            entry[1] += logic[name]["area"]
        for name in removed:
            entry = by_prefix[design.prefix(name, before[name])]
            entry[2] += 1
            entry[3] += before[name]["area"]
        new_physical = collections.Counter(physical_kind(cell["master"]) for name, cell in cells.items()
                                           if is_physical(cell["master"]) and name not in previous)
        gone_physical = collections.Counter(physical_kind(cell["master"]) for name, cell in previous.items()
                                            if is_physical(cell["master"]) and name not in cells)
        details.append((stage, by_prefix, new_physical, gone_physical))
        previous = cells
    out += table(["stage", "instances", "logic cells", "area um2", "fill/taps", "added", "area um2", "removed",
                  "area um2", "resized"], rows)
    out.append("")
    for stage, by_prefix, new_physical, gone_physical in details:
        if not by_prefix and not new_physical and not gone_physical:
            continue
        rows = [[shown(prefix), command_of(prefix), count(v[0]), f"{v[1]:,.2f}", count(v[2]), f"{v[3]:,.2f}"]
                for prefix, v in sorted(by_prefix.items(), key=lambda item: (-item[1][0], -item[1][2], item[0]))]
        for kind in sorted(set(new_physical) | set(gone_physical)):
            rows.append([f"{kind} masters", "physical, not in the area", count(new_physical[kind]), "",
                         count(gone_physical[kind]), ""])
        out.append(f"{stage}: by name prefix")
        out += table(["prefix", "command", "added", "area um2", "removed", "area um2"], rows, text_columns=2)
        out.append("")

    final = databases["eco"].logic()
    area = sum(cell["area"] for cell in final.values())
    for key in ("cell_area_um2", "placed_cells"):
        if key not in figures:
            fail(f"the sign-off report has no {key}")
    if abs(area - figures["cell_area_um2"]) > 0.1:
        fail(f"final cell area {area:.2f} um2 differs from sign-off cell_area_um2 {figures['cell_area_um2']:.2f}")
    if len(final) != figures["placed_cells"]:
        fail(f"final cell count {len(final)} differs from sign-off placed_cells {figures['placed_cells']}")
    macros = sum(1 for cell in synthesis.values() if cell["type"] == "BLOCK")
    added = [name for name in final if design.added(name)]
    out += [f"The final database holds {len(final):,} cells of {area:,.2f} um2 without fill, taps, decaps and macros,",
            f"as sign-off (placed_cells {figures['placed_cells']:,}, cell_area_um2 {figures['cell_area_um2']:,.2f}).",
            f"The synthesis netlist holds {len(synthesis):,} instances, {macros} of them macros "
            f"(sign-off synth_cells {figures.get('synth_cells', 'absent')}).",
            f"The flow added {len(added):,} of the final cells ({sum(final[n]['area'] for n in added):,.1f} um2).", ""]


# 4. hold cells

def hold_analysis(design, db):
    db.load_pins()
    holds = [name for name, cell in db.cells.items()
             if design.added(name) and is_buffer(cell["master"]) and is_hold_prefix(design.prefix(name, cell))]
    result = {"cells": holds, "area": sum(db.cells[name]["area"] for name in holds), "alone": [], "shared": [],
              "rest": collections.defaultdict(list), "through logic": collections.defaultdict(list),
              "strings": collections.defaultdict(list),
              "other_buffers": collections.Counter()}
    for name in holds:
        cell = db.cells[name]
        if cell["scan_targets"]:
            result["alone" if cell["other_loads"] == "0" else "shared"].append(name)
            for target in cell["scan_targets"]:
                result["strings"][target].append(name)
            continue
        found, buffers_only = db.first_endpoints(name)
        kinds = set()
        for inst, pin in found:
            if inst == "port":
                kinds.add("ports")
            elif db.cells[inst]["type"] == "BLOCK":
                kinds.add("SRAM inputs")
            else:
                kinds.add("flop D pins" if pin == "D" else "other flop pins")
        kind = next((k for k in ("SRAM inputs", "flop D pins", "other flop pins", "ports") if k in kinds), "no loads")
        result["rest"][kind].append(name)
        if not buffers_only:
            result["through logic"][kind].append(name)
    hold_set = set(holds)
    for name, cell in db.cells.items():
        if cell["scan_targets"] and design.added(name) and name not in hold_set:
            alone = "alone" if cell["other_loads"] == "0" else "shared"
            result["other_buffers"][(design.prefix(name, cell), alone)] += 1
    return result


def check_chains(db, chains):
    """Each SI pin is driven, through buffers, by the QN of the flop before it in the chain file"""
    links = 0
    wrong = []
    for positions in chains.values():
        for position, name in sorted(positions.items()):
            links += 1
            if name not in db.cells:
                wrong.append(f"{name} is not in the database")
                continue
            driver = db.driver_through(name, "SI", is_buffer)
            expected = ("PORT",) if position == 0 else (positions[position - 1], "QN")
            if driver is None or driver[:len(expected)] != expected:
                wrong.append(f"{name} driven by {driver}")
    return links, wrong


def section_hold(out, design, hold_dbs, revisions, chain_checks):
    out += ["4. Hold cells", "",
            "Hold cells are added buffers with hold in their name prefix. A scan link runs from a QN, or a",
            "scan_in port, to the next SI pin. A hold cell is on a scan link when its output reaches an SI pin",
            "through buffers alone, and shared when those buffers also reach other loads. A string is the set",
            "of hold cells in front of one SI pin. The other hold cells are classed by the first SRAM inputs,",
            "flop D pins, other flop pins or ports that they reach, and the columns after the bar count those",
            "that reach them through logic (an inverter or gate) rather than through buffers alone.", ""]
    for label, links, wrong in chain_checks:
        if wrong:
            fail(f"{label}: {len(wrong)} scan links differ from the chain file, e.g. {wrong[:3]}")
        out.append(f"{label}: all {links:,} scan links match the chain file.")
    out.append("")
    analyses = [(label, db, hold_analysis(design, db)) for label, db in hold_dbs]
    rows = []
    for label, db, result in analyses:
        rest = result["rest"]
        lengths = [len(names) for names in result["strings"].values()]
        rows.append([label, count(len(result["cells"])), f"{result['area']:,.1f}",
                     count(len(result["alone"]) + len(result["shared"])), count(len(result["shared"])),
                     count(len(lengths)), str(max(lengths, default=0)),
                     *[count(len(rest.get(kind, []))) for kind in ("SRAM inputs", "flop D pins", "other flop pins")],
                     count(len(rest.get("ports", [])) + len(rest.get("no loads", []))), "|",
                     *[count(len(result["through logic"].get(kind, []))) for kind in ("SRAM inputs", "flop D pins")]])
    out += table(["database", "hold cells", "area um2", "scan links", "shared", "strings", "longest",
                  "SRAM inputs", "flop D", "other flop", "ports/none", "|", "SRAM by logic", "D by logic"], rows)
    out += ["", "Strings by length (hold cells in front of one SI pin)"]
    longest = max((len(names) for _, _, result in analyses for names in result["strings"].values()), default=0)
    rows = []
    for length in range(1, longest + 1):
        rows.append([str(length)] + [count(sum(1 for names in result["strings"].values() if len(names) == length))
                                     for _, _, result in analyses])
    out += table(["length"] + [label for label, _, _ in analyses], rows)
    out.append("")
    for label, _, result in analyses:
        if result["other_buffers"]:
            listed = ", ".join(f"{shown(prefix)} {number} {alone}"
                               for (prefix, alone), number in result["other_buffers"].most_common())
            out.append(f"{label}: other added buffers on scan links: {listed}.")
    out.append("")
    for revision in revisions:
        result = next(result for _, db, result in analyses if db is revision.db)
        on_links = revision.sum_power(result["alone"] + result["shared"])
        off_links = revision.sum_power([name for names in result["rest"].values() for name in names])
        out.append(f"{revision.label}: hold cells on scan links draw {mw(on_links[3]):.3f} mW "
                   f"({1e6 * on_links[2]:.1f} uW leakage), the others {mw(off_links[3]):.3f} mW "
                   f"({1e6 * off_links[2]:.1f} uW leakage).")
    out.append("")


# 5. flops and SRAM clocks

def flop_rows(revision):
    db = revision.db
    gates = set(revision.groups["clock gates (ICG)"])
    flops = []
    roots = collections.Counter()
    for name, cell in db.cells.items():
        if not is_flop(cell["master"]):
            continue
        driver = db.driver_through(name, "CLK", lambda master: is_clock_repeater(master) and not is_gate(master))
        if driver is None:
            fail(f"{db.label}: the clock of {name} has no driver")
        gate = driver[0] if driver[0] in gates else None
        if gate is None:
            roots[driver[0] if driver[0] != "PORT" else f"port {driver[1]}"] += 1
        kind = yosys_type(name)
        if kind is None:
            fail(f"{db.label}: flop {name} carries no yosys cell type in its name")
        outputs = [pin for pin, _ in db.outputs[name]]
        if not any(f"{name}.{pin}" in revision.activity for pin in outputs):
            fail(f"{revision.activity_path} has no activity for the output of {name}")
        rate = max(revision.rate(name, pin) for pin in outputs)
        flops.append({"name": name, "unit": revision.unit[name], "gate": gate or "ungated",
                      "enable": kind.endswith("E"), "fraction": rate / revision.clock_hz,
                      "power": revision.power[name][4], "clock": revision.clock_pin_power(name)})
    return flops, roots, gates


def flop_table_row(members):
    mean = sum(flop["fraction"] for flop in members) / len(members)
    below = sum(1 for flop in members if flop["fraction"] < NEW_VALUE_LIMIT)
    return [count(len(members)), f"{100 * mean:.1f}", count(below), f"{mw(sum(f['power'] for f in members)):.3f}",
            f"{mw(sum(f['clock'] for f in members)):.3f}"]


def section_flops(out, revisions):
    limit = f"< {100 * NEW_VALUE_LIMIT:.0f}%"
    out += ["5. Flops by clock gate and enable, and SRAM clocks", "",
            "The CLK net of each flop is traced back through buffers and inverters to an ICG (gated) or to",
            "the clock root (ungated). Enable means a yosys type with E (DFFE, SDFFE, SDFFCE), an enable that",
            "synthesis mapped into a feedback mux. New value is the QN toggle rate over the clock frequency,",
            "the share of cycles in which the flop loads a value other than the one it holds. Power is the",
            "flops' total from instances.tsv, CLK pin its clock pin share from the fit of section 1 (mW).", ""]
    for index, revision in enumerate(revisions):
        flops, roots, gates = flop_rows(revision)
        ungated = sum(1 for flop in flops if flop["gate"] == "ungated")
        full_rate = sum(1 for flop in flops if revision.rate(flop["name"], "CLK") >= 0.999 * 2 * revision.clock_hz)
        root_text = ", ".join(f"{root} {number:,}" for root, number in roots.most_common())
        out += [f"{revision.label}: {len(flops):,} flops, {ungated:,} ungated (root {root_text}), {len(gates)} gates.",
                f"In the activity, {full_rate:,} flops see every edge of the {revision.clock_hz / 1e9:.4f} GHz clock.",
                ""]
        if index == 0:
            groups = collections.defaultdict(list)
            for flop in flops:
                groups[(flop["unit"], flop["gate"], flop["enable"])].append(flop)
            rows = [[unit, gate, "yes" if enable else "no", *flop_table_row(groups[(unit, gate, enable)])]
                    for unit, gate, enable in sorted(groups, key=lambda k: (k[0], k[1] != "ungated", k[1], not k[2]))]
            out += table(["unit", "clock", "enable", "flops", "new value %", limit, "power", "CLK pin"], rows,
                         text_columns=3)
            out.append("")
        groups = collections.defaultdict(list)
        for flop in flops:
            groups[(flop["gate"], flop["enable"])].append(flop)
        rows = [[gate, "yes" if enable else "no", *flop_table_row(groups[(gate, enable)])]
                for gate, enable in sorted(groups, key=lambda k: (k[0] != "ungated", k[0], not k[1]))]
        rows.append(["all flops", "", *flop_table_row(flops)])
        out.append(f"{revision.label}: by clock")
        out += table(["clock", "enable", "flops", "new value %", limit, "power", "CLK pin"], rows, text_columns=2)
        out.append("")

        rows = []
        idle_sum = 0.0
        for name in sorted(revision.groups["SRAM macros"]):
            enable = revision.activity.get(f"{name}.{SRAM_ENABLE_PIN}")
            clock = revision.activity.get(f"{name}.{SRAM_CLOCK_PIN}")
            if enable is None or clock is None:
                fail(f"{revision.activity_path} has no {SRAM_ENABLE_PIN} or {SRAM_CLOCK_PIN} activity for {name}")
            _, internal, switching, leakage, total = revision.power[name]
            idle = (1 - enable[1]) * internal
            idle_sum += idle
            rows.append([name, revision.db.cells[name]["master"], f"{100 * enable[1]:.1f}", f"{clock[0] / 1e6:,.0f}",
                         *milliwatts([internal, switching, leakage, total]), f"{mw(idle):.3f}"])
        rows.append(["sum", "", "", "", *milliwatts(revision.sum_power(revision.groups["SRAM macros"])),
                     f"{mw(idle_sum):.3f}"])
        out += [f"{revision.label}: SRAMs. The Liberty internal power of a macro sits on its clock pin with no",
                "when condition, so every edge is charged. The last column is the part that would go if the",
                "clock came only in enabled cycles, (1 - enable duty) x internal (mW)."]
        out += table(["macro", "master", f"{SRAM_ENABLE_PIN} duty %", f"{SRAM_CLOCK_PIN} Mtoggle/s", "internal",
                      "switching", "leakage", "total", "not enabled"], rows, text_columns=2)
        out.append("")


def main():
    parser = argparse.ArgumentParser(description="power and area recovery report of a routed build")
    parser.add_argument("--build", required=True, help="base build folder (synth/synth.v, cts/chains.txt)")
    parser.add_argument("--tables", required=True, help="recovery.tcl tables, one subfolder per stage")
    parser.add_argument("--signoff", required=True, help="sign-off output folder of the base revision")
    parser.add_argument("--limits", required=True, help="limits file with the SRAM analysis figures")
    parser.add_argument("--eco-build", help="ECO build folder (layout/chains.txt)")
    parser.add_argument("--eco-tables", help="recovery.tcl tables of the ECO revision's final database")
    parser.add_argument("--eco-signoff", help="sign-off output folder of the ECO revision")
    parser.add_argument("--clock-port", default="clk")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()
    eco_arguments = [args.eco_build, args.eco_tables, args.eco_signoff]
    if any(eco_arguments) and not all(eco_arguments):
        fail("the ECO revision needs --eco-build, --eco-tables and --eco-signoff together")

    synthesis_path = os.path.realpath(os.path.join(args.build, "synth", "synth.v"))
    design = Design(read_synthesis(synthesis_path))
    limits_path = os.path.realpath(args.limits)
    with open(need_file(limits_path, "limits file"), "rb") as source:
        limits = tomllib.load(source)
    databases = {stage: Database(os.path.join(args.tables, stage), stage) for stage in STAGES}
    chains_path = os.path.realpath(os.path.join(args.build, "cts", "chains.txt"))
    chain_checks = [("base", *check_chains(databases["eco"], read_chains(chains_path)))]
    revisions = [Revision("base", design, databases["eco"], args.signoff, limits, args.clock_port)]
    hold_dbs = [(label, databases[stage]) for stage, label in HOLD_STAGES.items()]
    files = [synthesis_path, chains_path, limits_path]
    eco_db = None
    if args.eco_tables:
        eco_db = Database(args.eco_tables, "ECO revision")
        eco_chains_path = os.path.realpath(os.path.join(args.eco_build, "layout", "chains.txt"))
        chain_checks.append(("ECO revision", *check_chains(eco_db, read_chains(eco_chains_path))))
        revisions.append(Revision("ECO revision", design, eco_db, args.eco_signoff, limits, args.clock_port))
        hold_dbs.append(("ECO revision", eco_db))
        files.append(eco_chains_path)
    for revision in revisions:
        files += [revision.power_path, revision.activity_path, revision.report_path]

    out = ["Power and area recovery report", "", f"Build: {os.path.realpath(args.build)}"]
    if eco_db:
        out.append(f"ECO build: {os.path.realpath(args.eco_build)}")
    out.append("Databases, read by flow/report/recovery.tcl:")
    rows = [[label, db.source["database"], f"{int(db.source['bytes']):,}", db.source["modified"],
             count(int(db.source["instances"]))]
            for label, db in list(databases.items()) + ([("ECO revision", eco_db)] if eco_db else [])]
    out += table(["stage", "database", "bytes", "modified", "instances"], rows, text_columns=2)
    out.append("Files:")
    out += [f"  {path}" for path in files]
    for revision in revisions:
        out.append(f"{revision.label}: {len(revision.power):,} instances in instances.tsv, "
                   f"{len(revision.activity):,} pins in activity.tcl, clock {revision.clock_hz / 1e9:.4f} GHz "
                   f"({args.clock_port} toggle rate / 2).")
    out.append("")

    section_power(out, revisions)
    section_units(out, revisions)
    section_stages(out, design, databases, eco_db, revisions[0].figures)
    section_hold(out, design, hold_dbs, revisions, chain_checks)
    section_flops(out, revisions)

    os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
    partial = args.output + ".part"
    with open(partial, "w") as report:
        report.write("\n".join(out).rstrip() + "\n")
    os.replace(partial, args.output)
    print(f"recovery report written to {args.output}")


if __name__ == "__main__":
    try:
        main()
    except ReportError as error:
        print(f"FAIL {error}", file=sys.stderr)
        sys.exit(1)
