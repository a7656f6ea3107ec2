#!/usr/bin/env python3
"""The kit's DRC run, main and extra rules with the recommended ones, on the fill, no-fill,
slit, TRANS, TopMetal2 and pad-opening layers of the whole chip.

Sign-off leaves the kit's extra rules out on a die of this size and runs no recommended
rule, so the fill rules of the extra deck (AFil, GFil, M1Fil to M5Fil) and TM2.bR are held
here. The other layers are removed first, which keeps the run short; their rules are
sign-off's. The kit's TM2.bR finds a line beside a wide one, but not two wide lines side
by side; scripts/check_floorplan.tcl holds those among the supply lines.
"""

import argparse
import os
import subprocess
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path

import klayout.db as db

FILLER = 22
NO_FILL = 23
SLIT = 24
TRANS = (26, 0)
TOPMETAL2 = (134, 0)

# passivation openings and pad markers, which exempt the bond pads' TopMetal2 from the
# slit rule (Slt.c.TM2)
PADS = [(9, 0), (41, 0)]

# the kit's bond pad against its I/O cell breaks the recommended Pad.fR, which sign-off
# notes and does not count either
NOTED = "Pad.fR"

# rules that must have run, so that an empty report cannot pass
REQUIRED = ["AFil.a1", "AFil.b", "GFil.b", "GFil.c", "GFil.j", "M1Fil.a1", "M2Fil.a1", "M3Fil.a1",
            "M4Fil.a1", "M5Fil.a1", "M2Fil.b", "TM1Fil.a", "TM2Fil.a", "TM2.bR"]


def reduced(source, target, top):
    layout = db.Layout()
    layout.read(str(source))
    if layout.cell(top) is None:
        print(f"FAIL no top cell {top} in {source}")
        sys.exit(1)
    kept = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        keep = info.datatype in (FILLER, NO_FILL, SLIT) or (info.layer, info.datatype) in [TRANS, TOPMETAL2] + PADS
        if not keep:
            layout.clear_layer(index)
        elif info.datatype == FILLER:
            kept += sum(cell.shapes(index).size() for cell in layout.each_cell())
    if kept == 0:
        print(f"FAIL no fill shape in {source}")
        sys.exit(1)
    layout.write(str(target))
    print(f"{kept} fill shapes kept in {target}")


def markers(report):
    tree = ElementTree.parse(report)
    counts = {}
    for category in tree.getroot().iter("category"):
        name = category.find("name")
        if name is not None and name.text:
            counts.setdefault(name.text.strip("'"), [])
    for item in tree.getroot().iter("item"):
        name = item.find("category").text.strip("'")
        values = item.find("values")
        text = values[0].text if values is not None and len(values) else ""
        counts.setdefault(name, []).append(text)
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds", type=Path)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--top", default="dst_chip")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--judge", action="store_true", help="read the report of an earlier run in --out again")
    args = parser.parse_args()

    deck = Path(os.environ.get("PDK_ROOT", "")) / "ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py"
    for path in (args.gds, deck):
        if not path.is_file():
            print(f"FAIL missing {path}")
            sys.exit(1)
    run_dir = args.out / "run"
    status_file = args.out / "run_drc.status"
    if args.judge:
        if not status_file.is_file():
            print(f"FAIL no exit status of an earlier run in {status_file}")
            sys.exit(1)
        status = int(status_file.read_text())
    else:
        args.out.mkdir(parents=True, exist_ok=True)
        layers = args.out / f"{args.top}_fill_layers.gds"
        reduced(args.gds, layers, args.top)

        # the deck takes all cores for its extra rules, so the run is pinned to the last few
        last = os.cpu_count() - 1
        cores = f"{last - args.threads + 1}-{last}"
        command = ["taskset", "-c", cores, os.environ.get("PYTHON_EXE", sys.executable), str(deck),
                   f"--path={layers}", f"--topcell={args.top}", f"--run_dir={run_dir}",
                   f"--mp={args.threads}", "--no_density"]
        with open(args.out / "run_drc.out", "w") as log:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
        status_file.write_text(f"{status}\n")
    print(f"run_drc.py exit status {status}")

    # run_drc.py exits 1 on a marker as well, so the verdict is read from its report
    reports = sorted(run_dir.glob("*_full.lyrdb"))
    if len(reports) != 1:
        print(f"FAIL {len(reports)} full reports in {run_dir}, see {args.out / 'run_drc.out'}")
        sys.exit(1)
    counts = markers(reports[0])
    missing = [rule for rule in REQUIRED if rule not in counts]
    failed = False
    for rule in missing:
        print(f"FAIL rule {rule} did not run")
        failed = True
    for rule, places in sorted(counts.items()):
        if places and rule.startswith(NOTED):
            print(f"note: {rule}: {len(places)} markers of the kit's bond pad against its I/O cell, "
                  f"not counted, first {places[0][:100]}")
        elif places:
            print(f"FAIL {rule}: {len(places)} markers, first {places[0][:100]}")
            failed = True
    # run_drc.py exits 1 on any marker, noted ones too
    ran = len(counts)
    if status != 0 and not any(counts.values()):
        print(f"FAIL run_drc.py stopped with status {status} and no marker, see {args.out / 'run_drc.out'}")
        sys.exit(1)
    if failed:
        print(f"FAIL kit rules on the fill and TopMetal2 layers, {ran} rules run, see {reports[0]}")
        sys.exit(1)
    print(f"PASS kit rules on the fill and TopMetal2 layers: {ran} rules run, no counted marker")


main()
