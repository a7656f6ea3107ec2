#!/usr/bin/env python3
"""MBIST fault test of the chip testbench on the dst_chip netlist in Verilator.

usage: mbist_faults.py --netlist NETLIST.v --work DIR
"""

import argparse
import itertools
import os
import re
import time

from scan_shift import fail, kit_models, kit_paths, read_netlist, run, untimed

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
BENCH = os.path.join(ROOT, "tb", "dst_chip_tb.sv")
FAULTS = os.path.join(ROOT, "tb", "dst_macro_fault.sv")
PERIOD_NS = 9.8419
# register start values
STARTS = {
    "ones": ["+verilator+rand+reset+1"],
    "seed1": ["+verilator+rand+reset+2", "+verilator+seed+1"],
    "seed2": ["+verilator+rand+reset+2", "+verilator+seed+2"],
    "seed3": ["+verilator+rand+reset+2", "+verilator+seed+3"],
}
STACK = 1 << 30


# the kit primitives that the netlist's cells use, as modules named with a _module suffix
PRIMITIVES = {
    "ihp_dff_r": ("q, v, clk, d, r, xcr", "always @(posedge clk or posedge r) q <= r ? 1'b0 : d;"),
    "ihp_latch": ("q, v, clk, d", "always_latch if (clk) q <= d;"),
    "ihp_latch_r": ("q, v, clk, d, r", "always_latch if (r) q <= 1'b0; else if (clk) q <= d;"),
    "ihp_mux2": ("z, a, b, s", "assign z = s ? b : a;"),
}


def verilator_cells(work, masters):
    """Cell models whose flops and latches take their inputs through nonblocking assignments.

    Verilator leaves the delayed inputs of $recrem undriven, which holds every resettable
    flop of the kit models at its start value, so the timing checks go as for Icarus. Its
    sequential primitives then update at once, and a flop behind a deeper clock branch takes
    its neighbour's new value. A clock-to-Q delay would cure that, but the testbench wants
    tdo to change exactly at the falling edge of tck, so the primitives become modules that
    assign their state in the nonblocking region, like the RTL.
    """
    kit = kit_paths()
    modules = re.split(r"(?=^module )", untimed(kit["cells"]), flags=re.M)
    used = set()
    for index, module in enumerate(modules):
        name = re.match(r"module\s+(\w+)", module)
        if not name or name.group(1) not in masters:
            continue
        for primitive in re.findall(r"^\s*(ihp_\w+)\s*\(", module, re.M):
            if primitive not in PRIMITIVES:
                fail(f"no Verilator model for primitive {primitive} of {name.group(1)}")
            used.add(primitive)
        count = itertools.count()
        modules[index] = re.sub(r"^(\s*)(ihp_\w+)\s*\(", lambda match: f"{match.group(1)}{match.group(2)}_module "
                                f"u_primitive{next(count)} (", module, flags=re.M)
    if "ihp_dff_r" not in used:
        fail(f"no flip-flop models found in {kit['cells']} for the netlist's cells")
    cells = os.path.join(work, "sg13g2_stdcell_sim.v")
    with open(cells, "w") as handle:
        handle.write("// run-time copy written by scripts/mbist_faults.py\n")
        handle.write("".join(modules))

    primitives = os.path.join(work, "sg13g2_primitives.v")
    with open(primitives, "w") as handle:
        handle.write("// written by scripts/mbist_faults.py\n")
        for name, (ports, body) in sorted(PRIMITIVES.items()):
            output, inputs = ports.split(", ", 1)
            kind = "wire" if body.startswith("assign") else "reg"
            handle.write(f"module {name}_module (output {kind} {output}, input {inputs});\n    {body}\nendmodule\n")
    return [cells, kit["udp"], primitives]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()
    started = time.time()

    for path in (args.netlist, BENCH, FAULTS):
        if not os.path.isfile(path):
            fail(f"missing {path}")
    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)
    instances, pins = read_netlist(args.netlist)
    if not instances:
        fail(f"no instances read from {args.netlist}")
    macros = sorted(name for name, master in instances.items() if master.startswith("RM_IHPSG13_"))
    if not macros:
        fail(f"no SRAM macros in {args.netlist}")
    masters = set(instances.values())
    models = kit_models(work, masters, pins, cells=verilator_cells(work, masters), input_pad=True)

    # build
    objects = os.path.join(work, "obj")
    command = ["verilator", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-DFUNCTIONAL",
               "-DUNIT_DELAY=", "--Mdir", objects, "--cc", "--main", "--exe", "--prefix", "Vbench",
               "--top-module", "dst_chip_tb", "-o", "bench", "--x-initial", "unique", "--x-assign", "unique",
               "--output-groups", "4", "--output-split-cfuncs", "1000", "-I" + os.path.join(ROOT, "tb"),
               os.path.abspath(args.netlist)] + models + [BENCH, FAULTS]
    returncode, text = run(command, os.path.join(work, "verilate.log"), args.timeout, "verilation")
    if returncode != 0:
        print(text[-3000:])
        fail(f"verilator exit {returncode}, log in {work}/verilate.log")
    returncode, text = run(["make", "-s", "-C", objects, "-f", "Vbench.mk", "-j", "4", "OPT_FAST=-O1",
                            "OPT_GLOBAL=-O1", "OBJCACHE="],
                           os.path.join(work, "compile.log"), args.timeout, "compilation")
    if returncode != 0:
        print(text[-3000:])
        fail(f"make exit {returncode}, log in {work}/compile.log")
    built = time.time()

    # one run per register start
    for start, plusargs in STARTS.items():
        name = f"mbist_faults.{start}"
        begun = time.time()
        returncode, log = run([os.path.join(objects, "bench"), "+test=mbist_faults", f"+period_ns={PERIOD_NS}"]
                              + plusargs, os.path.join(work, f"{name}.log"), args.timeout, f"simulation {start}",
                              cwd=ROOT, stack=STACK)
        failures = re.findall(r"^BENCH FAIL .*$", log, re.M)
        if returncode != 0 or failures or not re.search(r"^BENCH PASS$", log, re.M):
            for line in failures[:10]:
                print(line)
            if not failures:
                print(log[-3000:])
            fail(f"{start}: no pass line from the fault test, log in {work}/{name}.log")
        print(f"{start}: BENCH PASS in {time.time() - begun:.1f} s")

    print(f"netlist {args.netlist}, {len(macros)} macros")
    print(f"build {built - started:.0f} s, total {time.time() - started:.0f} s")
    print("mbist_faults: PASS")


if __name__ == "__main__":
    main()
