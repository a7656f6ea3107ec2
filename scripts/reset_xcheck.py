#!/usr/bin/env python3
"""Four-state reset check of dst_chip in Icarus Verilog, on the RTL or a netlist.

usage: reset_xcheck.py --target rtl --work DIR [--override FILE ...]
       reset_xcheck.py --target netlist --netlist NETLIST.v --work DIR
"""

import argparse
import json
import os
import re
import time

from scan_shift import fail, icarus, kit_models, read_netlist

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
BENCH = os.path.join(ROOT, "tb", "reset_xcheck_tb.v")
SIGNALS = ["out_valid", "out_error", "out_clk", "out_data", "ring_dout", "tdo", "scan_out"]


def design_sources(overrides):
    with open(os.path.join(ROOT, "design.json")) as handle:
        files = [os.path.join(ROOT, name) for name in json.load(handle)["files"]]
    by_name = {os.path.basename(path): path for path in overrides}
    unknown = set(by_name) - set(os.path.basename(path) for path in files)
    if unknown:
        fail(f"no design file is named like {sorted(unknown)}")
    return [by_name.get(os.path.basename(path), path) for path in files]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--target", choices=["rtl", "netlist"], required=True)
    parser.add_argument("--netlist", help="netlist for --target netlist")
    parser.add_argument("--override", action="append", default=[],
                        help="a file that replaces the design file of the same name")
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()
    started = time.time()

    if args.target == "rtl":
        sources = design_sources(args.override)
        label = "RTL" + (f" with {', '.join(args.override)}" if args.override else "")
    else:
        if not args.netlist:
            fail("--target netlist needs --netlist")
        sources = [args.netlist]
        label = args.netlist
    for path in sources + [BENCH]:
        if not os.path.isfile(path):
            fail(f"missing {path}")

    os.makedirs(args.work, exist_ok=True)
    if args.target == "rtl":
        with open(os.path.join(ROOT, "design.json")) as handle:
            models = kit_models(args.work, set(json.load(handle)["macros"]), {})
    else:
        instances, pins = read_netlist(args.netlist)
        if not instances:
            fail(f"no instances read from {args.netlist}")
        models = kit_models(args.work, set(instances.values()), pins)

    executable = os.path.join(args.work, "reset_xcheck.vvp")
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-Wno-timescale", "-I", os.path.join(ROOT, "tb"),
               "-s", "reset_xcheck_tb", "-o", executable, BENCH] + sources + models
    returncode, log, compiled, simulated = icarus(args.work, "reset_xcheck", command, ["vvp", "-n", executable],
                                                  args.timeout)

    # results
    release = re.search(r"^RELEASE .*$", log, re.M)
    end = re.search(r"^END .*$", log, re.M)
    known = re.findall(r"^KNOWN (\w+)$", log, re.M)
    unknown = re.findall(r"^UNKNOWN (\w+) first at ([\d.]+) ns after assertion, (\d+) strobes$", log, re.M)
    if returncode != 0 or not release or not end or \
            sorted(known + [name for name, _, _ in unknown]) != sorted(SIGNALS):
        print(log[-3000:])
        fail(f"the bench did not report every output, log in {args.work}/reset_xcheck.log")
    before = re.search(r"^BEFORE .*$", log, re.M)
    edges = re.search(r"^EDGES out_clk (\d+)$", log, re.M)
    if not before or not edges:
        fail(f"the bench did not report the start or the clock, log in {args.work}/reset_xcheck.log")
    print(f"target {label}")
    print(before.group(0).replace("BEFORE", "before the resets:"))
    print(release.group(0).replace("RELEASE", "released"))
    for name in SIGNALS:
        match = [entry for entry in unknown if entry[0] == name]
        if match:
            print(f"  {name}: X or Z from {match[0][1]} ns after assertion, at {match[0][2]} strobes of 0.5 ns")
        else:
            print(f"  {name}: known from the release of its reset to the end")
    print(end.group(0).replace("END", "at the end:") + f", {edges.group(1)} rising out_clk edges")
    timing = f"compile {compiled - started:.0f} s, simulation {simulated - compiled:.0f} s"
    if unknown:
        fail(f"{len(unknown)} outputs unknown after reset: {' '.join(name for name, _, _ in unknown)} ({timing})")
    print(f"reset_xcheck: PASS {len(SIGNALS)} outputs known after reset on the {args.target} ({timing})")


if __name__ == "__main__":
    main()
