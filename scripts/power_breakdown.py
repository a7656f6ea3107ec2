#!/usr/bin/env python3
"""Power of a sign-off run by unit, by class and by register group, from its power/instances.tsv."""

import argparse
import collections
import json
import math
import re
import sys
from pathlib import Path

HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
CLASSES = ["clock", "sequential", "combinational", "macro", "pad"]
COLUMNS = CLASSES + ["leakage", "total"]
TITLES = {"clock": "clock network", "sequential": "sequential", "combinational": "combinational",
          "macro": "macro", "pad": "pad", "leakage": "leakage", "total": "total"}
FIELDS = {"clock": "clock_network_mw"}
REPORT_KEYS = {"clock": "clock_power_mw", "sequential": "sequential_power_mw",
               "combinational": "combinational_power_mw", "macro": "macro_power_mw", "pad": "pad_power_mw"}
SHARED_ROWS = ["clock tree", "pads", "macros", "other", "unassigned"]
TOLERANCE = 1e-6

# write_verilog leaves out cells without logic pins, so these appear in instances.tsv only
PHYSICAL_ONLY = re.compile(r"^(sg13g2_(fill_\d+|decap_\d+|antennanp|Filler\d+|Corner)|bondpad_\w+)$")
PAD_MASTER = re.compile(r"^(sg13g2_(IOPad\w+|Filler\d+|Corner)|bondpad_\w+)$")
OTHER_MASTER = re.compile(r"^sg13g2_(fill_\d+|decap_\d+|antennanp|tiehi|tielo)$")
SEQUENTIAL_MASTER = re.compile(r"^sg13g2_(s?df\w+|dl[lh]\w+|sdl\w+)$")
CLOCK_GATE_MASTER = re.compile(r"^sg13g2_s?lgc\w+$")
BUFFER_MASTER = re.compile(r"^sg13g2_(buf|inv|dlygate\w+|clkbuf|clkinv)_\d+$")
CLOCK_TREE_NAME = re.compile(r"^(clkbuf_|clkload\d|clock_|macro_clock_delay\d)")
DUMMY_LOAD_NAME = re.compile(r"^clkload\d")
SPARE_NAME = re.compile(r"^spare_")
CONNECTED_NAME = re.compile(r"^(_\d+_(_\d+)?|place\d+|hold\d+|wire\d+|rebuffer\d+|fanout\d+|split\d+|eco_\w+"
                            r"|load_slew\d+|scan_out_gate_\d+|scan_lockup_\d+_\d+)$")

OUTPUT_PINS = {"Y", "X", "Q", "Q_N", "GCLK", "L_HI", "L_LO", "p2c"}
INPUT_PINS = {"A", "B", "C", "D", "A_N", "B_N", "C_N", "D_N", "A0", "A1", "A2", "A3", "B1", "B2", "C1", "S", "S0",
              "S1", "CLK", "RESET_B", "SET_B", "SCD", "SCE", "GATE", "GATE_N", "TE", "TE_B", "c2p", "c2p_en"}
# the pad pin of an I/O cell faces the package, not the core
IGNORED_PINS = {"pad", "padres"}
MACRO_OUTPUT = re.compile(r"^[AB]_DOUT$")
MACRO_INPUT = re.compile(r"^[AB]_\w+$")
MACRO_CLOCK = {"A_CLK", "B_CLK", "A_BIST_CLK", "B_BIST_CLK"}


def fail(message):
    print(f"FAIL power_breakdown: {message}")
    sys.exit(1)


def read_text(path, what):
    try:
        return Path(path).read_text()
    except (OSError, UnicodeDecodeError) as error:
        fail(f"cannot read {what} {path}: {error}")


def plain(name):
    return name[1:].rstrip() if name.startswith("\\") else name.strip()


def pin_direction(master, pin):
    if pin in IGNORED_PINS:
        return "ignored"
    if master.startswith("RM_"):
        if MACRO_OUTPUT.match(pin):
            return "output"
        return "input" if MACRO_INPUT.match(pin) else None
    if pin in OUTPUT_PINS:
        return "output"
    return "input" if pin in INPUT_PINS else None


def clock_pin(master, pin):
    if master.startswith("RM_"):
        return pin in MACRO_CLOCK
    if CLOCK_GATE_MASTER.match(master):
        return pin == "CLK"
    if SEQUENTIAL_MASTER.match(master):
        return pin in ("CLK", "GATE", "GATE_N")
    return False


# netlist

NET_TOKEN = re.compile(r"\\\S+\s|\\\S+$|[A-Za-z_][\w$]*(?:\s*\[\d+\])?|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\S")
DECLARATION = {"wire", "input", "output", "inout", "module", "endmodule", "supply0", "supply1", "tri"}


class Netlist:
    def __init__(self, path):
        text = read_text(path, "netlist")
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
        if len(re.findall(r"^\s*module\s", text, re.M)) != 1:
            fail(f"{path} must hold exactly one flat module")
        self.master = {}
        self.drivers = collections.defaultdict(list)
        self.loads = collections.defaultdict(list)
        self.inputs = collections.defaultdict(list)
        self.outputs = collections.defaultdict(list)
        self.clock_net = {}
        for statement in text[text.index(";") + 1:].split(";"):
            statement = statement.strip()
            if not statement or statement.split(None, 1)[0] in DECLARATION:
                continue
            found = re.match(r"^(\w+)\s+(\\\S+|[\w$\[\]]+)\s*\((.*)\)$", statement, re.S)
            if not found:
                fail(f"unparsed statement in {path}: {statement[:120]}")
            master, name, body = found.group(1), plain(found.group(2)), found.group(3)
            if name in self.master:
                fail(f"instance {name} appears twice in {path}")
            self.master[name] = master
            for pin, connection in re.findall(r"\.(\w+)\s*\(((?:[^()\\]|\\\S+\s)*)\)", body):
                direction = pin_direction(master, pin)
                if direction is None:
                    fail(f"pin {pin} of {master} ({name}) has no known direction")
                if direction == "ignored":
                    continue
                for net in self.nets(connection, name, pin):
                    if direction == "output":
                        self.drivers[net].append(name)
                        self.outputs[name].append(net)
                        continue
                    clock = clock_pin(master, pin)
                    self.loads[net].append((name, clock))
                    self.inputs[name].append(net)
                    if clock:
                        self.clock_net.setdefault(name, net)
        if not self.master:
            fail(f"no cell instances in {path}")

    @staticmethod
    def nets(text, instance, pin):
        nets = []
        for token in NET_TOKEN.findall(text):
            token = token.strip()
            if token in ("{", "}", ",") or "'" in token:
                continue
            if token[0] in "\\_" or token[0].isalpha():
                nets.append(plain(token).replace(" ", ""))
            else:
                fail(f"unparsed connection of {instance}/{pin}: {text.strip()}")
        return nets

    def fanout(self, name):
        return list(dict.fromkeys(load for net in self.outputs.get(name, ()) for load, _ in self.loads.get(net, ())))

    def fanin(self, name):
        return list(dict.fromkeys(driver for net in self.inputs.get(name, ()) for driver in self.drivers.get(net, ())))


# rows and classes

def unit_from_name(name):
    if not name.startswith("u_core."):
        return None
    rest = name[len("u_core."):].split("$", 1)[0]
    if "." not in rest:
        return "u_core"
    return re.sub(r"\[\d+\]$", "", rest.split(".", 1)[0])


def register_group(name):
    base = name.split("$", 1)[0]
    if "." in base:
        head, tail = base.rsplit(".", 1)
        return head + "." + re.sub(r"\[\d+\]", "", tail)
    return re.sub(r"\d+", "*", base)


def reach(cells, neighbours, bit):
    """Named cells reached from every cell of cells through cells of the same set, as bit sets."""
    waiting = {name: sum(1 for other in neighbours[name] if other in cells) for name in cells}
    users = collections.defaultdict(list)
    for name in cells:
        for other in neighbours[name]:
            if other in cells:
                users[other].append(name)
    ready = collections.deque(name for name, count in waiting.items() if count == 0)
    found = {}
    while ready:
        name = ready.popleft()
        value = 0
        for other in neighbours[name]:
            value |= bit.get(other, 0) | found.get(other, 0)
        found[name] = value
        for user in users[name]:
            waiting[user] -= 1
            if waiting[user] == 0:
                ready.append(user)
    looped = [name for name in cells if name not in found]

    # cells on a loop take what their neighbours off the loop reach
    for name in looped:
        found[name] = 0
        for other in neighbours[name]:
            found[name] |= bit.get(other, 0) | found.get(other, 0)
    return found, len(looped)


class Design:
    def __init__(self, netlist):
        self.netlist = netlist
        self.row = {}
        self.kind = {}
        self.method = {}
        self.votes = {}
        self.split = {}
        self.unlisted = collections.Counter()
        for name, master in netlist.master.items():
            self.kind[name], row = self.classify(name, master)
            if row is not None:
                self.row[name] = row
                self.method[name] = "name"
        self.units = sorted({row for row in self.row.values() if row not in SHARED_ROWS})
        self.clock_buffers()
        self.attribute([name for name in netlist.master if name not in self.row])
        self.clock_shares()

    def classify(self, name, master):
        """Class and row of a cell, row None for a cell to be attributed by connectivity."""
        sequential = "sequential" if SEQUENTIAL_MASTER.match(master) else "combinational"
        if master.startswith("RM_"):
            return "macro", "macros"
        if PAD_MASTER.match(master):
            return "pad", "pads"
        if SPARE_NAME.match(name) or OTHER_MASTER.match(master):
            return sequential, "other"
        if CLOCK_GATE_MASTER.match(master):
            return "clock", unit_from_name(name)
        if CLOCK_TREE_NAME.match(name):
            return "clock", "clock tree"
        unit = unit_from_name(name)
        if unit is None and not CONNECTED_NAME.match(name):
            self.unlisted[re.sub(r"\d+", "N", name)] += 1
        return sequential, unit

    def clock_buffers(self):
        """Unnamed buffers and inverters that feed only the clock tree and clock pins join the tree."""
        netlist = self.netlist
        changed = True
        while changed:
            changed = False
            for name, master in netlist.master.items():
                if name in self.row or not BUFFER_MASTER.match(master):
                    continue
                loads = [(load, clock) for net in netlist.outputs.get(name, ()) for load, clock in netlist.loads[net]]
                if loads and all(clock or self.row.get(load) == "clock tree" for load, clock in loads):
                    self.row[name] = "clock tree"
                    self.kind[name] = "clock"
                    self.method[name] = "clock net"
                    changed = True

    def voter(self, name):
        """The unit a cell votes with: named cells of a unit, and macros for their wrapper."""
        if self.method.get(name) != "name":
            return None
        if self.kind[name] == "macro":
            return unit_from_name(name)
        row = self.row[name]
        return row if row in self.units else None

    def attribute(self, cells):
        netlist = self.netlist
        pending = set(cells)

        # named cells numbered unit by unit, so a mask per unit counts its cells in a bit set
        named = sorted((unit, name) for name in netlist.master for unit in [self.voter(name)] if unit)
        bit = {}
        masks = collections.defaultdict(int)
        for index, (unit, name) in enumerate(named):
            bit[name] = 1 << index
            masks[unit] |= 1 << index

        def counts(value):
            found = {unit: bin(value & mask).count("1") for unit, mask in masks.items()}
            return {unit: count for unit, count in found.items() if count}

        forward, loops_forward = reach(pending, {name: netlist.fanout(name) for name in pending}, bit)
        backward, loops_backward = reach(pending, {name: netlist.fanin(name) for name in pending}, bit)
        self.looped = max(loops_forward, loops_backward)
        self.ties = collections.Counter()
        for name in sorted(pending):
            ahead, behind = counts(forward[name]), counts(backward[name])
            if ahead:
                self.row[name], self.method[name], self.votes[name] = self.pick(name, ahead, behind), "forward", ahead
            elif behind:
                self.row[name], self.method[name], self.votes[name] = self.pick(name, behind, {}), "backward", behind
            else:
                self.row[name], self.method[name] = "unassigned", "none"

    def pick(self, name, votes, fallback):
        best = max(votes.values())
        tied = sorted(unit for unit, count in votes.items() if count == best)
        if len(tied) == 1:
            return tied[0]

        # a tie goes to the unit with most named cells behind the cell, else the cell is split evenly
        behind = {unit: fallback.get(unit, 0) for unit in tied}
        top = max(behind.values())
        tied = [unit for unit in tied if behind[unit] == top]
        if len(tied) == 1:
            self.ties["backward"] += 1
            return tied[0]
        self.ties["split"] += 1
        self.split[name] = tied
        return "+".join(tied)

    def parts(self, name):
        if name in self.split:
            return [(unit, 1 / len(self.split[name])) for unit in self.split[name]]
        return [(self.row[name], 1.0)]

    def sink_units(self, name):
        unit = self.voter(name)
        return [(unit, 1.0)] if unit else self.parts(name)

    def clock_shares(self):
        """Clock sinks below every clock tree cell, by unit, and the leaf driver of every sink."""
        netlist = self.netlist
        self.tree_cells = sorted(name for name, row in self.row.items() if row == "clock tree")
        memo = {}
        self.stray_loads = set()

        def below(net):
            if net not in memo:
                memo[net] = collections.Counter()
                found = collections.Counter()
                for load, clock in netlist.loads.get(net, ()):
                    if clock:
                        for unit, weight in self.sink_units(load):
                            found[unit] += weight
                    elif self.row.get(load) == "clock tree":
                        for output in netlist.outputs.get(load, ()):
                            found.update(below(output))
                    else:
                        self.stray_loads.add(load)
                memo[net] = found
            return memo[net]

        self.shares = {}
        self.from_input = 0
        for name in self.tree_cells:
            found = collections.Counter()
            for output in netlist.outputs.get(name, ()):
                found.update(below(output))
            if not found:
                # dummy loads, and tree cells without sinks, take the shares of the net driving them
                for net in netlist.inputs.get(name, ()):
                    found.update(below(net))
                self.from_input += 0 if DUMMY_LOAD_NAME.match(name) else 1
            self.shares[name] = found
        self.sinks = collections.Counter()
        for name in self.tree_cells:
            for output in netlist.outputs.get(name, ()):
                for load, clock in netlist.loads.get(output, ()):
                    if clock:
                        for unit, weight in self.sink_units(load):
                            self.sinks[unit] += weight

        # the leaf of a sink is the clock cell on its clock net, with the dummy loads on that net
        self.leaf_sinks = {}
        self.leaf_members = {}
        for name, kind in self.kind.items():
            if kind != "clock":
                continue
            for net in netlist.outputs.get(name, ()):
                sinks = sum(1 for _, clock in netlist.loads[net] if clock)
                if sinks and len(netlist.drivers[net]) == 1:
                    self.leaf_sinks[net] = sinks
                    self.leaf_members[net] = [name] + [load for load, _ in netlist.loads[net]
                                                       if DUMMY_LOAD_NAME.match(load)]
        self.leaf = {}
        self.off_tree = []
        for name, net in netlist.clock_net.items():
            if net in self.leaf_sinks:
                self.leaf[name] = net
            elif self.kind[name] == "sequential" and self.row.get(name) != "other":
                self.off_tree.append(name)


# power

def read_instances(path, netlist):
    lines = read_text(path, "instances file").split("\n")
    if lines and lines[-1] == "":
        lines.pop()
    if not lines or lines[0].split("\t") != HEADER:
        fail(f"{path}: header is not {' '.join(HEADER)}")
    power = {}
    master = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(HEADER):
            fail(f"{path}:{number}: {len(fields)} fields, expected {len(HEADER)}: {line[:120]}")
        try:
            internal, switching, leakage, total = (float(field) for field in fields[2:])
        except ValueError:
            fail(f"{path}:{number}: unparsed number: {line[:120]}")
        if not all(math.isfinite(value) for value in (internal, switching, leakage, total)):
            fail(f"{path}:{number}: value is not finite: {line[:120]}")
        scale = max(abs(total), abs(internal) + abs(switching) + abs(leakage))
        if abs(internal + switching + leakage - total) > TOLERANCE * scale + 1e-21:
            fail(f"{path}:{number}: internal + switching + leakage is not total_w: {line[:120]}")
        if fields[0] in power:
            fail(f"{path}:{number}: instance {fields[0]} appears twice")
        power[fields[0]] = (internal + switching, leakage, total)
        master[fields[0]] = fields[1]
    if not power:
        fail(f"{path}: no instance rows")

    # both directions, except for physical cells that the netlist never holds
    for name, cell in master.items():
        if name in netlist.master:
            if netlist.master[name] != cell:
                fail(f"{path}: {name} is {cell}, the netlist has {netlist.master[name]}")
        elif not PHYSICAL_ONLY.match(cell):
            fail(f"{path}: instance {name} ({cell}) is not in the netlist")
    missing = [name for name in netlist.master if name not in power]
    if missing:
        fail(f"{path}: {len(missing)} netlist cells have no power row, first {missing[0]}")
    return power, master


def breakdown(design, power, master):
    rows = collections.defaultdict(collections.Counter)
    classes = collections.Counter()
    for name, (dynamic, leakage, total) in power.items():
        if name in design.row:
            kind, parts = design.kind[name], design.parts(name)
        elif PAD_MASTER.match(master[name]):
            kind, parts = "pad", [("pads", 1.0)]
        else:
            kind, parts = "combinational", [("other", 1.0)]
        for row, weight in parts:
            rows[row][kind] += dynamic * weight
            rows[row]["leakage"] += leakage * weight
            rows[row]["total"] += total * weight
        classes[kind] += dynamic
        classes[kind + " leakage"] += leakage
    return rows, classes


def clock_tree_split(design, power):
    split = collections.defaultdict(collections.Counter)
    for name in design.tree_cells:
        dynamic, leakage, _ = power[name]
        found = design.shares[name]
        sinks = sum(found.values())
        for unit, count in (found.items() if sinks else [("unassigned", 1)]):
            split[unit]["dynamic"] += dynamic * count / max(sinks, 1)
            split[unit]["leakage"] += leakage * count / max(sinks, 1)
    return split


def register_groups(design, power):
    leaf_power = {net: sum(power[member][0] for member in members) for net, members in design.leaf_members.items()}
    groups = {}
    for name, kind in design.kind.items():
        if kind != "sequential":
            continue
        entry = groups.setdefault(register_group(name), {"units": set(), "flops": 0, "sequential": 0.0, "clock": 0.0})
        entry["units"].add(design.row[name])
        entry["flops"] += 1
        entry["sequential"] += power[name][0]
        net = design.leaf.get(name)
        if net is not None:
            entry["clock"] += leaf_power[net] / design.leaf_sinks[net]
    for entry in groups.values():
        entry["unit"] = "+".join(sorted(entry["units"]))
    return groups, math.fsum(leaf_power.values())


def report_figures(instances):
    report = Path(instances).resolve().parent.parent / "report.json"
    if not report.exists():
        return None, report
    try:
        figures = json.loads(report.read_text())["figures"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        fail(f"{report}: no figures ({error})")
    absent = [key for key in list(REPORT_KEYS.values()) + ["power_mw", "leakage_power_mw"]
              if not isinstance(figures.get(key), (int, float))]
    if absent:
        fail(f"{report}: figures lack {', '.join(absent)}")
    return figures, report


# output

def mw(value):
    return f"{value * 1e3:.6f}"


def write_tsv(path, header, lines):
    with open(path, "w") as output:
        output.write("\t".join(header) + "\n")
        for line in lines:
            output.write("\t".join(str(field) for field in line) + "\n")


def by_sum(item):
    return -(item[1]["sequential"] + item[1]["clock"])


def run_window(design, window, path, out, failures):
    power, master = read_instances(path, design.netlist)
    rows, classes = breakdown(design, power, master)

    # by unit and class
    order = sorted(set(design.units) | (set(rows) - set(SHARED_ROWS))) + SHARED_ROWS
    totals = collections.Counter()
    for values in rows.values():
        totals.update(values)
    lines = [[row] + [mw(rows[row][column]) for column in COLUMNS] for row in order]
    lines.append(["total"] + [mw(totals[column]) for column in COLUMNS])
    write_tsv(out / f"{window}_units.tsv", ["row"] + [FIELDS.get(column, f"{column}_mw") for column in COLUMNS], lines)

    # clock tree by unit
    split = clock_tree_split(design, power)
    tree_total = sum(values["dynamic"] + values["leakage"] for values in split.values())
    tree_units = sorted(split, key=lambda unit: -(split[unit]["dynamic"] + split[unit]["leakage"]))
    write_tsv(out / f"{window}_clock_tree.tsv", ["unit", "sinks", "dynamic_mw", "leakage_mw", "total_mw", "percent"],
              ([unit, f"{design.sinks[unit]:g}", mw(split[unit]["dynamic"]), mw(split[unit]["leakage"]),
                mw(split[unit]["dynamic"] + split[unit]["leakage"]),
                f"{100 * (split[unit]['dynamic'] + split[unit]['leakage']) / (tree_total or 1):.2f}"]
               for unit in tree_units))

    # register groups
    groups, leaf_total = register_groups(design, power)
    ranked = sorted(groups.items(), key=by_sum)
    write_tsv(out / f"{window}_registers.tsv", ["group", "unit", "flops", "sequential_mw", "clock_tree_mw", "sum_mw"],
              ([group, entry["unit"], entry["flops"], mw(entry["sequential"]), mw(entry["clock"]),
                mw(entry["sequential"] + entry["clock"])] for group, entry in ranked))

    print()
    print(f"window {window}: {path}")
    print(f"{'row (mW)':<14}" + "".join(f"{TITLES[column]:>15}" for column in COLUMNS))
    for line in lines:
        print(f"{line[0]:<14}" + "".join(f"{float(value):>15.4f}" for value in line[1:]))

    # consistency
    file_total = math.fsum(total for _, _, total in power.values())
    table_total = math.fsum(totals[column] for column in COLUMNS[:-1])
    relative = abs(table_total - file_total) / abs(file_total) if file_total else abs(table_total)
    print(f"sum of rows {table_total * 1e3:.6f} mW, file total {file_total * 1e3:.6f} mW, "
          f"relative difference {relative:.1e}")
    if relative > TOLERANCE:
        failures.append(f"window {window}: rows sum to {table_total * 1e3:.6f} mW, file total {file_total * 1e3:.6f} mW")
    tree_row = rows["clock tree"]["clock"] + rows["clock tree"]["leakage"]
    if abs(tree_total - tree_row) > TOLERANCE * abs(tree_row):
        failures.append(f"window {window}: clock tree split {tree_total * 1e3:.6f} mW, row {tree_row * 1e3:.6f} mW")
    figures, report = report_figures(path)
    if figures is None:
        print(f"no {report}, classes not compared")
    else:
        print(f"classes against {report}, whose classes include their leakage")
        print(f"{'class (mW)':<16}{'dynamic':>12}{'+leakage':>12}{'report':>12}{'difference':>12}")
        for kind in CLASSES:
            mine = (classes[kind] + classes[kind + " leakage"]) * 1e3
            theirs = figures[REPORT_KEYS[kind]]
            print(f"{TITLES[kind]:<16}{classes[kind] * 1e3:>12.4f}{mine:>12.4f}{theirs:>12.4f}{mine - theirs:>12.4f}")
        leakage = totals["leakage"] * 1e3
        print(f"{'leakage':<16}{'':>12}{leakage:>12.4f}{figures['leakage_power_mw']:>12.4f}"
              f"{leakage - figures['leakage_power_mw']:>12.4f}")
        print(f"{'total':<16}{'':>12}{table_total * 1e3:>12.4f}{figures['power_mw']:>12.4f}"
              f"{table_total * 1e3 - figures['power_mw']:>12.4f}")
    print("clock tree by unit (mW): " + ", ".join(
        f"{unit} {(split[unit]['dynamic'] + split[unit]['leakage']) * 1e3:.3f}" for unit in tree_units[:8]))
    shared = math.fsum(entry["clock"] for entry in groups.values())
    print(f"leaf clock cells {leaf_total * 1e3:.4f} mW dynamic, {shared * 1e3:.4f} mW of it shared to flops and latches, "
          f"the rest to macro and clock gate sinks")
    print("register groups, sequential + leaf clock (mW): " + ", ".join(
        f"{group} {(entry['sequential'] + entry['clock']) * 1e3:.3f}" for group, entry in ranked[:5]))
    return groups


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--window", action="append", required=True, metavar="NAME=PATH",
                        help="a window name and its power/instances.tsv, repeatable")
    parser.add_argument("--netlist", required=True, help="the flat netlist the power was computed on")
    parser.add_argument("--out", required=True, help="folder for the tables")
    args = parser.parse_args()

    windows = []
    for text in args.window:
        name, equals, path = text.partition("=")
        if not equals or not re.match(r"^\w+$", name) or not path:
            fail(f"--window {text}: expected NAME=PATH")
        if name in dict(windows):
            fail(f"--window {name} given twice")
        windows.append((name, path))
    for name, path in windows:
        if not Path(path).is_file():
            fail(f"window {name}: no file {path}")
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    netlist = Netlist(args.netlist)
    design = Design(netlist)

    # attribution record
    attributed = sorted(name for name, method in design.method.items() if method != "name")
    methods = collections.Counter(design.method[name] for name in attributed)
    write_tsv(out / "attribution.tsv", ["instance", "cell", "row", "method", "votes"],
              ([name, netlist.master[name], design.row[name], design.method[name],
                " ".join(f"{unit}:{count}" for unit, count in sorted(design.votes.get(name, {}).items()))]
               for name in attributed))
    print(f"netlist {args.netlist}: {len(netlist.master)} cells, {len(design.units)} units under u_core")
    print(f"attributed by connectivity: {len(attributed)} cells, {methods['forward']} by the named cells they drive, "
          f"{methods['backward']} by the named cells driving them, {methods['clock net']} buffers on clock nets "
          f"to the clock tree, {methods['none']} unassigned")
    print(f"ties: {design.ties['backward']} decided by the named cells driving them, "
          f"{design.ties['split']} split evenly over the tied units; cells on loops: {design.looped}")
    if design.unlisted:
        print("unlisted name patterns, attributed by connectivity: "
              + ", ".join(f"{pattern} {count}" for pattern, count in design.unlisted.most_common()))
    print(f"clock tree: {len(design.tree_cells)} cells, {sum(design.sinks.values()):.0f} sinks, "
          f"{design.from_input} cells without sinks share their input net, "
          f"{len(design.stray_loads)} non-clock loads on tree nets")
    if design.off_tree:
        print(f"flops and latches not clocked from the tree: {len(design.off_tree)}, first {design.off_tree[0]}")

    failures = []
    all_groups = {window: run_window(design, window, path, out, failures) for window, path in windows}

    # register groups, windows side by side
    header = ["group", "unit", "flops"]
    for window, _ in windows:
        header += [f"{window}_sequential_mw", f"{window}_clock_tree_mw", f"{window}_sum_mw"]
    names = sorted(set().union(*(groups.keys() for groups in all_groups.values())))
    empty = {"sequential": 0.0, "clock": 0.0}
    lines = []
    for group in names:
        first = next(groups[group] for groups in all_groups.values() if group in groups)
        line = [group, first["unit"], first["flops"]]
        for window, _ in windows:
            entry = all_groups[window].get(group, empty)
            line += [mw(entry["sequential"]), mw(entry["clock"]), mw(entry["sequential"] + entry["clock"])]
        lines.append(line)
    write_tsv(out / "registers.tsv", header, lines)
    print()
    print(f"tables in {out}")
    for message in failures:
        print(f"FAIL power_breakdown: {message}")
    if failures:
        sys.exit(1)


if __name__ == "__main__":
    main()
