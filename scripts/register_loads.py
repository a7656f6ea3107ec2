#!/usr/bin/env python3
"""Load and change fractions of every register of the chip over the chip testbench's workload run.

    python3 scripts/register_loads.py --work DIR [--out FILE] [--jobs 4]

The registers, their clocks and their load enables are those Yosys finds after opt_dff. The
flattened netlist, with counters added, replaces the RTL in the testbench.
"""

import argparse
import collections
import json
import os
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
MACROS = ["RM_IHPSG13_1P_1024x64_c2_bm_bist", "RM_IHPSG13_1P_256x48_c2_bm_bist",
          "RM_IHPSG13_2P_512x32_c2_bm_bist", "RM_IHPSG13_2P_1024x32_c2_bm_bist"]
WINDOWS = ["run", "process", "input"]
INPUT_START_NS = 20000
FLOP_TYPES = {"$dff", "$dffe", "$adff", "$adffe", "$sdff", "$sdffe", "$sdffce", "$aldff", "$aldffe",
              "$dffsr", "$dffsre"}
MARK = "LOADS"


def fail(message):
    print(f"FAIL register_loads: {message}")
    sys.exit(1)


def need(path):
    if not Path(path).exists():
        fail(f"missing {path}")
    return str(path)


def run(command, log, env=None):
    with open(log, "w") as output:
        result = subprocess.run(command, cwd=ROOT, stdout=output, stderr=subprocess.STDOUT, env=env)
    if result.returncode != 0:
        fail(f"{command[0]} exited with {result.returncode}, see {log}")


# kit models and verilator build
def kit_models():
    sram = KIT / "sg13g2_sram" / "verilog"
    models = [sram / "RM_IHPSG13_1P_core_behavioral_bm_bist.v", sram / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]
    models += [sram / f"{macro}.v" for macro in MACROS]
    cells = KIT / "sg13g2_stdcell" / "verilog"
    return [need(path) for path in models] + ["-v", need(cells / "sg13g2_stdcell.v"), "-v", need(cells / "sg13g2_udp.v")]


def build_bench(design, sources, folder, jobs):
    folder.mkdir(parents=True, exist_ok=True)
    bench = design["bench"]
    includes = [f"-I{path}" for path in bench["inc"]]
    command = ["verilator", "--binary", "--timing", "--timescale", bench["timescale"], "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-Wno-MULTIDRIVEN", "-DFUNCTIONAL", "-O1", "--x-initial", "unique", "--x-assign",
               "unique", "-j", str(jobs), "--build-jobs", str(jobs), "--Mdir", str(folder),
               "--top-module", bench["top"], "-o", "bench", *includes, *kit_models(), *sources,
               *[need(ROOT / path) for path in bench["files"]], need(ROOT / "scripts" / "ir_dump_tb.sv")]
    run(command, folder / "build.log")
    return folder / "bench"


def run_bench(binary, arguments, log):
    run([str(binary), *arguments], log)
    text = Path(log).read_text()
    if not re.search(r"^BENCH PASS$", text, re.M):
        fail(f"no BENCH PASS in {log}")
    figures = {}
    for name in ["process_start_ns", "process_end_ns", "frame_cycles"]:
        found = re.findall(rf"^FIGURE {name} (\d+)$", text, re.M)
        if len(found) != 1:
            fail(f"{len(found)} lines FIGURE {name} in {log}")
        figures[name] = int(found[0])
    return text, figures


# yosys
def run_yosys(design, folder):
    folder.mkdir(parents=True, exist_ok=True)
    liberty = [KIT / "sg13g2_stdcell" / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib",
               KIT / "sg13g2_io" / "lib" / "sg13g2_io_typ_1p2V_3p3V_25C.lib"]
    liberty += [KIT / "sg13g2_sram" / "lib" / f"{macro}_typ_1p20V_25C.lib" for macro in MACROS]
    env = dict(os.environ)
    env["LOADS_LIBERTY"] = " ".join(need(path) for path in liberty)
    env["LOADS_RTL"] = " ".join(need(ROOT / path) for path in design["files"])
    env["LOADS_OUT"] = str(folder)
    for name in ["hierarchy.json", "registers.txt", "flat.json", "netlist.json", "netlist.v"]:
        (folder / name).unlink(missing_ok=True)
    run(["yosys", "-q", "-l", str(folder / "yosys.log"), "-c", need(ROOT / "scripts" / "register_loads.tcl")],
        folder / "yosys.out", env)
    for name in ["hierarchy.json", "registers.txt", "flat.json", "netlist.json", "netlist.v"]:
        need(folder / name)


def instances(hierarchy, top):
    modules = hierarchy["modules"]
    found = {"": top}
    queue = [("", top)]
    while queue:
        path, module = queue.pop()
        for name, cell in modules[module]["cells"].items():
            kind = cell["type"]
            if kind in modules and not modules[kind].get("attributes", {}).get("blackbox"):
                child = f"{path}.{name}" if path else name
                found[child] = kind
                queue.append((child, kind))
    return found


def register_names(path):
    names = set()
    for line in Path(path).read_text().splitlines():
        if not line.strip():
            continue
        if "/" not in line:
            fail(f"{path}: unparsed line {line!r}")
        module, wire = line.split("/", 1)
        # function and task locals carry a $ in their names
        if "$" not in wire:
            names.add((module, wire))
    if not names:
        fail(f"yosys found no registers ({path})")
    return names


class Netlist:
    def __init__(self, path, top):
        module = json.loads(Path(path).read_text())["modules"].get(top)
        if module is None:
            fail(f"{path}: no module {top}")
        self.ports = module["ports"]
        self.cells = module["cells"]
        self.wires = module["netnames"]
        self.names = collections.defaultdict(list)
        for name, wire in self.wires.items():
            for offset, bit in enumerate(wire["bits"]):
                if isinstance(bit, int):
                    self.names[bit].append((name, offset))
        self.drivers = {}
        for name, cell in self.cells.items():
            for port, direction in cell.get("port_directions", {}).items():
                if direction == "output":
                    for bit in cell["connections"][port]:
                        self.drivers[bit] = (name, cell["type"], port)

    def public(self, bit):
        return [(name, offset) for name, offset in self.names.get(bit, []) if not self.wires[name]["hide_name"]]


# group of each register variable, from the names a flop output bit carries
class Groups:
    def __init__(self, hierarchy, registers, top):
        self.instances = instances(hierarchy, top)
        self.registers = registers
        self.paths = sorted((path for path in self.instances if path), key=len, reverse=True)

    def variable(self, name):
        for path in self.paths:
            if name.startswith(path + "."):
                return path, name[len(path) + 1:]
        return "", name

    def group(self, netlist, bit):
        found = set()
        for name, _ in netlist.public(bit):
            path, local = self.variable(name)
            if (self.instances[path], local) in self.registers:
                found.add(re.sub(r"\[\d+\]$", "", name))
        return found


def flops(netlist, groups, strict):
    result = collections.defaultdict(list)
    for name, cell in netlist.cells.items():
        kind = cell["type"]
        if kind not in FLOP_TYPES:
            if re.match(r"\$(\w*(ff|latch)|sr$|_SR_)", kind, re.I):
                fail(f"storage cell {name} ({kind}) is not handled")
            continue
        for offset, bit in enumerate(cell["connections"]["Q"]):
            found = groups.group(netlist, bit)
            if len(found) > 1:
                fail(f"flop bit {offset} of {name} belongs to registers {sorted(found)}")
            if not found:
                if strict:
                    fail(f"flop bit {offset} of {name} ({netlist.public(bit)[:3]}) belongs to no register")
                continue
            result[found.pop()].append((name, offset))
    return result


# verilog references of netlist bits
def identifier(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else f"\\{name} "


def reference(netlist, bit, group=""):
    if not isinstance(bit, int):
        if bit not in ("0", "1"):
            fail(f"constant bit {bit!r} in a register's control")
        return None, f"1'b{bit}"
    choices = netlist.names.get(bit)
    if not choices:
        fail(f"bit {bit} has no name")
    choices = sorted(choices, key=lambda item: (not re.fullmatch(re.escape(group) + r"(\[\d+\])?", item[0]),
                                               netlist.wires[item[0]]["hide_name"], len(item[0]), item))
    name, offset = choices[0]
    wire = netlist.wires[name]
    width = len(wire["bits"])
    start = wire.get("offset", 0)
    index = start + width - 1 - offset if wire.get("upto") else start + offset
    if width == 1 and start == 0:
        return (name, None), identifier(name)
    return (name, index), f"{identifier(name)}[{index}]"


def concatenation(netlist, bits, group):
    parts = []
    for bit in reversed(bits):
        key, text = reference(netlist, bit, group)
        if key and key[1] is not None and parts and parts[-1][0] == key[0] and parts[-1][2] == key[1] + 1:
            parts[-1][2] = key[1]
        else:
            parts.append([key[0] if key else None, key[1] if key else None, key[1] if key else None, text])
    texts = []
    for name, high, low, text in parts:
        if name is not None and high is not None and high != low:
            texts.append(f"{identifier(name)}[{high}:{low}]")
        else:
            texts.append(text)
    return "{" + ", ".join(texts) + "}"


def active(netlist, cell, port, polarity):
    _, text = reference(netlist, cell["connections"][port][0])
    level = int(cell["parameters"][polarity], 2) & 1
    return f"({text} == 1'b{level})"


def clock_name(netlist, bit):
    driver = netlist.drivers.get(bit)
    if driver and driver[1] == "sg13g2_IOPadIn":
        pad = netlist.cells[driver[0]]["connections"]["pad"][0]
        for port, info in netlist.ports.items():
            if pad in info["bits"]:
                return port
    names = sorted(netlist.public(bit), key=lambda item: (item[0].count("."), len(item[0])))
    if not names:
        fail(f"clock bit {bit} has no name")
    return names[0][0]


def analyse(design, yosys):
    top = design["top"]
    hierarchy = json.loads((yosys / "hierarchy.json").read_text())
    groups = Groups(hierarchy, register_names(yosys / "registers.txt"), top)
    flat = Netlist(yosys / "flat.json", top)
    netlist = Netlist(yosys / "netlist.json", top)
    rtl_flops = flops(flat, groups, strict=False)
    final_flops = flops(netlist, groups, strict=True)
    if not final_flops:
        fail("yosys left no flops")

    removed = {}
    for name, bits in rtl_flops.items():
        if name not in final_flops:
            wires = [wire for wire_name, wire in netlist.wires.items()
                     if re.fullmatch(re.escape(name) + r"(\[\d+\])?", wire_name)]
            constant = wires and all(isinstance(bit, str) for wire in wires for bit in wire["bits"])
            removed[name] = (len(bits), "constant" if constant else "unused")
    records = []
    for name in sorted(final_flops):
        cells = collections.defaultdict(list)
        for cell, offset in final_flops[name]:
            cells[cell].append(offset)
        clocks = set()
        enables = set()
        terms = set()
        always = False
        bits = []
        for cell_name, offsets in cells.items():
            cell = netlist.cells[cell_name]
            kind = cell["type"]
            clock_bit = cell["connections"]["CLK"][0]
            clocks.add((clock_bit, int(cell["parameters"]["CLK_POLARITY"], 2) & 1))
            bits += [cell["connections"]["Q"][offset] for offset in offsets]
            if "EN" in cell["connections"]:
                enable = active(netlist, cell, "EN", "EN_POLARITY")
                enables.add(enable)
                terms.add(enable)
                # a sync reset outside the enable loads the flop on its own
                if kind == "$sdffe":
                    terms.add(active(netlist, cell, "SRST", "SRST_POLARITY"))
            else:
                always = True
        if len(clocks) != 1:
            fail(f"{name} is clocked by {len(clocks)} clocks")
        clock_bit, polarity = clocks.pop()
        driver = netlist.drivers.get(clock_bit)
        gate = "no"
        root_bit = clock_bit
        if driver and driver[1] == "sg13g2_slgcp_1":
            gate = driver[0].rsplit(".", 1)[0]
            root_bit = netlist.cells[driver[0]]["connections"]["CLK"][0]
        edge = "" if polarity else " (falling)"
        records.append({
            "group": name,
            "unit": unit_of(name),
            "bits": len(bits),
            "constant_bits": len(rtl_flops.get(name, [])) - len(bits),
            "clock": clock_name(netlist, clock_bit) + edge,
            "clock_key": (clock_bit, polarity),
            "root_key": (root_bit, polarity),
            "root": clock_name(netlist, root_bit) + edge,
            "gated": gate,
            "enables": len(enables),
            "load": "1'b1" if always else " | ".join(sorted(terms)),
            "value": concatenation(netlist, bits, name),
        })
    return netlist, records, removed


def unit_of(name):
    parts = name.split(".")
    if parts[0] != "u_core":
        return "chip"
    return parts[1] if len(parts) > 2 else "u_core"


# counters added to the flattened netlist
def counters(netlist, records):
    clocks = []
    for record in records:
        for key in (record["clock_key"], record["root_key"]):
            if key not in clocks:
                clocks.append(key)
    lines = ["", "  // register load counters", "  real loads_input_start;", "  real loads_process_start;",
             "  real loads_process_end;", f"  reg [63:0] loads_edges [0:{3 * len(clocks) - 1}];",
             f"  reg [63:0] loads_load [0:{3 * len(records) - 1}];",
             f"  reg [63:0] loads_change [0:{3 * len(records) - 1}];", "  integer loads_index;"]
    lines += [f"  reg [2:0] loads_window_{number};" for number in range(len(clocks))]
    lines += ["", "  initial begin",
             '    if (!$value$plusargs("loads_input_start_ns=%f", loads_input_start)'
             ' || !$value$plusargs("loads_process_start_ns=%f", loads_process_start)'
             ' || !$value$plusargs("loads_process_end_ns=%f", loads_process_end)) begin',
             f'      $display("{MARK} FAIL window plusargs missing");',
             "      $finish;", "    end",
             f"    for (loads_index = 0; loads_index < {3 * len(clocks)}; loads_index = loads_index + 1)",
             "      loads_edges[loads_index] = 64'd0;",
             f"    for (loads_index = 0; loads_index < {3 * len(records)}; loads_index = loads_index + 1) begin",
             "      loads_load[loads_index] = 64'd0;", "      loads_change[loads_index] = 64'd0;", "    end"]
    lines += [f"    loads_window_{number} = 3'b000;" for number in range(len(clocks))]
    lines += ["  end", ""]
    finals = []
    for number, key in enumerate(clocks):
        members = [(index, record) for index, record in enumerate(records) if record["clock_key"] == key]
        _, clock = reference(netlist, key[0])
        edge = "posedge" if key[1] else "negedge"
        for index, record in members:
            lines.append(f"  reg [{record['bits'] - 1}:0] loads_value_{index};")
        lines += [f"  always @({edge} {clock}) begin : loads_clock_{number}",
                  "    reg [2:0] now;",
                  "    now[0] = 1'b1;",
                  "    now[1] = $realtime >= loads_process_start && $realtime < loads_process_end;",
                  "    now[2] = $realtime >= loads_input_start && $realtime < loads_process_start;"]
        for window in range(3):
            lines.append(f"    if (now[{window}]) loads_edges[{3 * number + window}] = loads_edges[{3 * number + window}] + 64'd1;")
        # a change is seen one edge late, so it is booked to the previous edge's windows
        for index, record in members:
            lines.append(f"    if ({record['load']}) begin")
            for window in range(3):
                counter = f"loads_load[{3 * index + window}]"
                lines.append(f"      if (now[{window}]) {counter} = {counter} + 64'd1;")
            lines.append("    end")
            lines.append(f"    if (loads_value_{index} != {record['value']}) begin")
            for window in range(3):
                counter = f"loads_change[{3 * index + window}]"
                lines.append(f"      if (loads_window_{number}[{window}]) {counter} = {counter} + 64'd1;")
            lines.append("    end")
            lines.append(f"    loads_value_{index} = {record['value']};")
            for window in range(3):
                counter = f"loads_change[{3 * index + window}]"
                finals.append(f"    if (loads_value_{index} != {record['value']} && loads_window_{number}[{window}])"
                              f" {counter} = {counter} + 64'd1;")
        lines += [f"    loads_window_{number} = now;", "  end", ""]
    lines += ["  final begin"] + finals
    for number in range(len(clocks)):
        values = ", ".join(f"loads_edges[{3 * number + window}]" for window in range(3))
        lines.append(f'    $display("{MARK} clock {number} %0d %0d %0d", {values});')
    for index in range(len(records)):
        values = ", ".join(f"loads_{kind}[{3 * index + window}]" for window in range(3) for kind in ("load", "change"))
        lines.append(f'    $display("{MARK} group {index} %0d %0d %0d %0d %0d %0d", {values});')
    lines += ["  end", ""]
    return clocks, "\n".join(lines) + "\n"


def instrument(source, target, text, top, timescale):
    netlist = Path(source).read_text()
    start = re.search(rf"^module {re.escape(top)}\(", netlist, re.M)
    if not start:
        fail(f"{source}: no module {top}")
    end = netlist.find("\nendmodule", start.end())
    if end < 0:
        fail(f"{source}: module {top} has no endmodule")
    text = f"`timescale {timescale}\n" + netlist[:end + 1] + text + netlist[end + 1:]
    # an unchanged file keeps its date, so verilator can skip the build
    if not Path(target).exists() or Path(target).read_text() != text:
        Path(target).write_text(text)


def read_counts(text, clocks, records, log):
    edges = {}
    counts = {}
    for line in text.splitlines():
        if not line.startswith(MARK):
            continue
        fields = line.split()
        if len(fields) < 3 or fields[1] not in ("clock", "group") or not all(f.isdigit() for f in fields[2:]):
            fail(f"{log}: unparsed line {line!r}")
        values = [int(f) for f in fields[3:]]
        if fields[1] == "clock" and len(values) == 3:
            edges[int(fields[2])] = values
        elif fields[1] == "group" and len(values) == 6:
            counts[int(fields[2])] = values
        else:
            fail(f"{log}: unparsed line {line!r}")
    for number in range(len(clocks)):
        if number not in edges:
            fail(f"{log}: no edge counter for clock {number}")
    for index, record in enumerate(records):
        if index not in counts:
            fail(f"{log}: no counter for {record['group']}")
    if len(edges) != len(clocks) or len(counts) != len(records):
        fail(f"{log}: counters for unknown clocks or groups")
    return edges, counts


def fraction(part, whole):
    return f"{part / whole:.6f}" if whole else "n/a"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True, type=Path)
    parser.add_argument("--out", type=Path)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--test", default="workload")
    arguments = parser.parse_args()
    started = time.time()
    work = arguments.work.resolve()
    out = (arguments.out or work / "register_loads.tsv").resolve()
    design = json.loads(Path(need(ROOT / "design.json")).read_text())
    period = design["clocks"][0]["period_ns"]
    plusargs = [f"+test={arguments.test}", f"+period_ns={period}"]

    # yosys, then the rtl and netlist builds side by side
    yosys = work / "yosys"
    run_yosys(design, yosys)
    netlist, records, removed = analyse(design, yosys)
    clocks, text = counters(netlist, records)
    instrumented = work / "netlist" / "dst_chip_loads.sv"
    instrumented.parent.mkdir(parents=True, exist_ok=True)
    instrument(yosys / "netlist.v", instrumented, text, design["top"], design["bench"]["timescale"])
    workers = 2 if arguments.jobs >= 2 else 1
    jobs = max(1, arguments.jobs // workers)
    with ThreadPoolExecutor(workers) as pool:
        rtl_build = pool.submit(build_bench, design, [need(ROOT / path) for path in design["files"]], work / "rtl", jobs)
        netlist_build = pool.submit(build_bench, design, [str(instrumented)], work / "netlist", jobs)
        rtl_bench = rtl_build.result()
        netlist_bench = netlist_build.result()
    print(f"register_loads: built in {time.time() - started:.0f} s")

    # rtl run for the windows, netlist run with the counters
    _, figures = run_bench(rtl_bench, plusargs, work / "rtl.log")
    start = figures["process_start_ns"]
    end = figures["process_end_ns"]
    if not INPUT_START_NS < start < end:
        fail(f"windows out of order: input from {INPUT_START_NS} ns, processing {start} to {end} ns")
    windows = [f"+loads_input_start_ns={INPUT_START_NS}", f"+loads_process_start_ns={start}",
               f"+loads_process_end_ns={end}"]
    log = work / "netlist.log"
    text, netlist_figures = run_bench(netlist_bench, plusargs + windows, log)
    if netlist_figures != figures:
        fail(f"netlist run differs from the rtl run: {netlist_figures} against {figures}")
    edges, counts = read_counts(text, clocks, records, log)

    # the core clock must have ticked through the processing window at its period
    core = [number for number, key in enumerate(clocks)
            if key[1] == 1 and clock_name(netlist, key[0]) == design["clocks"][0]["port"]]
    if len(core) != 1:
        fail(f"{len(core)} counters for the core clock")
    # the testbench rounds each half period to whole picoseconds
    expected = (end - start) / (2 * round(500 * period) / 1000)
    if abs(edges[core[0]][1] - expected) > 2:
        fail(f"{edges[core[0]][1]} core clock edges in the processing window, {expected:.0f} expected")

    # table
    header = ["unit", "group", "bits", "clock", "enables", "gated"]
    for window in WINDOWS:
        header += [f"{window}_{name}" for name in ("edges", "load_edges", "change_edges", "load_fraction",
                                                   "change_fraction")]
    header += ["constant_bits", "root_clock"]
    header += [f"{window}_root_{name}" for window in WINDOWS for name in ("edges", "load_fraction", "change_fraction")]
    header += ["load_condition"]
    rows = [header]
    for index, record in enumerate(records):
        own = edges[clocks.index(record["clock_key"])]
        root = edges[clocks.index(record["root_key"])]
        row = [record["unit"], record["group"], str(record["bits"]), record["clock"], str(record["enables"]),
               record["gated"]]
        extra = [str(record["constant_bits"]), record["root"]]
        for window in range(3):
            load, change = counts[index][2 * window], counts[index][2 * window + 1]
            if load > own[window] or change > own[window] or own[window] > root[window]:
                fail(f"{record['group']}: more loads, changes or gated edges than edges in the {WINDOWS[window]} window")
            row += [str(own[window]), str(load), str(change), fraction(load, own[window]), fraction(change, own[window])]
            extra += [str(root[window]), fraction(load, root[window]), fraction(change, root[window])]
            record[WINDOWS[window]] = (root[window], load, change)
        # yosys names some nets after their source line, with the checkout's path
        rows.append(row + extra + [re.sub(r"/\S*/(rtl/)", r"\1", record["load"])])
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text("".join("\t".join(row) + "\n" for row in rows))

    # summary per unit, each group over the edges of its ungated clock, weighted by its bits
    print(f"register_loads: processing {start} to {end} ns, input {INPUT_START_NS} to {start} ns, "
          f"frame_cycles {figures['frame_cycles']} on both runs")
    print(f"{'unit':<14}{'groups':>7}{'bits':>7}{'gated':>7}  "
          + "  ".join(f"{window + ' load':>14}{window + ' change':>16}" for window in WINDOWS))
    units = collections.defaultdict(list)
    for record in records:
        units[record["unit"]].append(record)
    for unit in sorted(units):
        members = units[unit]
        line = f"{unit:<14}{len(members):>7}{sum(record['bits'] for record in members):>7}"
        line += f"{sum(record['gated'] != 'no' for record in members):>7}  "
        parts = []
        for window in WINDOWS:
            ticking = [record for record in members if record[window][0]]
            bits = sum(record["bits"] for record in ticking)
            load = sum(record["bits"] * record[window][1] / record[window][0] for record in ticking)
            change = sum(record["bits"] * record[window][2] / record[window][0] for record in ticking)
            parts.append(f"{fraction(load, bits):>14}{fraction(change, bits):>16}")
        print(line + "  ".join(parts))
    for name, (bits, reason) in sorted(removed.items()):
        print(f"register_loads: {name} ({bits} bits, {reason}) has no flop left in the netlist and is not counted")
    print(f"register_loads: {len(records)} groups, {sum(r['bits'] for r in records)} flops, "
          f"{len(clocks)} clocks counted, table {out}, {time.time() - started:.0f} s")


if __name__ == "__main__":
    main()
