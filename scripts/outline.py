#!/usr/bin/env python3
"""Core and die outline of dst_chip from its synthesized netlist.

The core holds the standard cells, as scan flops, and the macros at 54% utilization,
plus the keep-out square at its north-east corner.
"""

import argparse
import math
import re
import sys
from pathlib import Path

UTILIZATION = 0.54
KEEPOUT_UM = 250.0
# least core offset for the pad ring: seal ring and bond pad (140 um), pad cell (180 um) and
# room for the core ring, on the site grid in x and the row grid in y
CORE_OFFSET_X_UM = 359.52
CORE_OFFSET_Y_UM = 362.88
SITE_WIDTH_UM = 0.48
ROW_HEIGHT_UM = 3.78

# scan twins, as the flow swaps them before the power grid
SCAN_TWINS = {
    "sg13g2_dfrbp_1": "sg13g2_sdfrbp_1",
    "sg13g2_dfrbp_2": "sg13g2_sdfrbp_2",
    "sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1",
    "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2",
}

PAD_CELLS = re.compile(r"^(sg13g2_IOPad|sg13g2_Corner|sg13g2_Filler|bondpad_)")

# the rtl instantiates no buffer, so every one is from synthesis, and the floorplan removes them
SYNTHESIS_BUFFERS = re.compile(r"^sg13g2_buf_\d+$")


def liberty_areas(paths):
    areas = {}
    for path in paths:
        cell = None
        for line in Path(path).read_text().splitlines():
            found = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
            if found:
                cell = found.group(1)
                continue
            found = re.match(r"\s*area\s*:\s*([\d.]+)", line)
            if found and cell and cell not in areas:
                areas[cell] = float(found.group(1))
    return areas


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in Path(path).read_text().splitlines():
            found = re.match(r"\s*MACRO\s+(\S+)", line)
            if found:
                macro = found.group(1)
            found = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
            if found and macro:
                sizes[macro] = (float(found.group(1)), float(found.group(2)))
    return sizes


def netlist_cells(path, known):
    counts = {}
    pattern = re.compile(r"^\s*([\w$]+)\s+(\\\S+|[\w$.\[\]]+)\s*\(")
    for line in Path(path).read_text().splitlines():
        found = pattern.match(line)
        if found and found.group(1) in known:
            counts[found.group(1)] = counts.get(found.group(1), 0) + 1
    return counts


def tie_loads(path):
    """Pins on tie-cell nets; the floorplan gives each such pin a tie cell of its own."""
    text = Path(path).read_text()
    loads = {}
    for cell, pin in (("sg13g2_tiehi", "L_HI"), ("sg13g2_tielo", "L_LO")):
        nets = re.findall(cell + r"\s+\S+\s*\(\s*\." + pin + r"\s*\(\s*(\\\S+ |[\w$.\[\]]+)\s*\)", text)
        count = 0
        for net in set(nets):
            count += len(re.findall(r"\.\w+\s*\(\s*" + re.escape(net.strip()) + r"\s*\)", text)) - 1
        loads[cell] = count - len(nets)
    return loads


def snap_up(value, step):
    return math.ceil(round(value / step, 6)) * step


def snap_down(value, step):
    return math.floor(round(value / step, 6)) * step


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    areas = liberty_areas(args.liberty)
    sizes = lef_sizes(args.lef)
    counts = netlist_cells(args.netlist, set(areas) | set(sizes))

    cell_area = 0.0
    macro_area = 0.0
    cells = 0
    flops = 0
    buffers = 0
    for name, count in counts.items():
        if name in sizes:
            width, height = sizes[name]
            macro_area += count * width * height
        elif SYNTHESIS_BUFFERS.match(name):
            buffers += count
        elif not PAD_CELLS.match(name):
            cell_area += count * areas[SCAN_TWINS.get(name, name)]
            cells += count
            flops += count if name in SCAN_TWINS else 0
    for cell, extra in tie_loads(args.netlist).items():
        cell_area += extra * areas[cell]
        cells += extra
    if macro_area == 0.0 or cell_area == 0.0:
        sys.exit("outline: no macros or no cells found in " + args.netlist)

    keepout = KEEPOUT_UM * KEEPOUT_UM
    side = math.sqrt((cell_area + macro_area) / UTILIZATION + keepout)
    core_width = snap_up(side, SITE_WIDTH_UM)
    core_height = snap_up(side, ROW_HEIGHT_UM)
    utilization = (cell_area + macro_area) / (core_width * core_height - keepout)

    # the die is square, so the axis that needs the larger die sets its side and the other
    # axis takes the rest of the margin, split evenly on its own grid
    die_side = max(core_width + 2 * CORE_OFFSET_X_UM, core_height + 2 * CORE_OFFSET_Y_UM)
    core_x = snap_down((die_side - core_width) / 2, SITE_WIDTH_UM)
    core_y = snap_down((die_side - core_height) / 2, ROW_HEIGHT_UM)
    if core_x < CORE_OFFSET_X_UM or core_y < CORE_OFFSET_Y_UM:
        sys.exit("outline: core offset below the pad ring's depth")

    lines = [
        f"# {cells} cells ({flops} flops as scan flops) of {cell_area:.0f} um2, macros {macro_area:.0f} um2",
        f"# {buffers} synthesis buffers left out",
        f"# utilization outside the keep-out {100 * utilization:.2f}%",
        f"export DIE_AREA = 0 0 {die_side:.2f} {die_side:.2f}",
        f"export CORE_AREA = {core_x:.2f} {core_y:.2f} {core_x + core_width:.2f} {core_y + core_height:.2f}",
        "",
    ]
    Path(args.output).write_text("\n".join(lines))
    print("\n".join(lines), end="")


if __name__ == "__main__":
    main()
