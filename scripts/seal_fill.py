"""Run in KLayout with the kit's technology, so that its PCell library is found:

    PDK=ihp-sg13g2 KLAYOUT_PATH=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout klayout -n sg13g2 -zz \\
        -r scripts/seal_fill.py -rd input=IN.gds -rd output=OUT.gds -rd top=dst_chip \\
        -rd die="x0 y0 x1 y1" -rd core="x0 y0 x1 y1" -rd keepout=250

Seal ring and fill go into the top cell, since sign-off reads nothing above it.
"""

import re
import sys
import time

import klayout.db as db
import pya

FILLER = 22

# gds layer, fill box (w, h), gap between fill boxes, clearance to drawn shapes of the
# same layer; the values follow the kit's fill rules (MFil, AFil, TM1Fil, TM2Fil)
METALS = {
    "Metal1": (8, 5.0, 2.0, 1.2, 0.42),
    "Metal2": (10, 5.0, 2.0, 1.2, 0.42),
    "Metal3": (30, 5.0, 2.0, 1.2, 0.42),
    "Metal4": (50, 5.0, 2.0, 1.2, 0.42),
    "Metal5": (67, 5.0, 2.0, 1.2, 0.42),
    "TopMetal1": (126, 10.0, 10.0, 3.05, 3.0),
    "TopMetal2": (134, 10.0, 10.0, 3.05, 3.0),
}
ACTIV, GATPOLY, TRANS, EDGESEAL, NO_METAL_FILL = 1, 5, 26, 39, 160
NO_FILL = 23
SLIT = 24


def argument(name, default=None):
    value = globals().get(name, default)
    if value is None or value == "":
        print(f"seal_fill: missing -rd {name}=...")
        sys.exit(1)
    return value


def box_of(text, dbu):
    x0, y0, x1, y1 = (float(word) for word in text.split())
    return db.Box(round(x0 / dbu), round(y0 / dbu), round(x1 / dbu), round(y1 / dbu))


def shapes(layout, cell, number, datatype=0, skip=()):
    """Flat shapes of a layer; cells in skip are left out, since their outlines are kept clear."""
    index = layout.find_layer(number, datatype)
    region = db.Region()
    if index is not None:
        found = cell.begin_shapes_rec(index)
        if skip:
            found.unselect_cells(list(skip))
        region.insert(found)
    return region


def fill(layout, top, region, name, number, width, height, gap):
    """Boxes of width x height on a pitch of the box plus the gap, wherever they fit whole."""
    cell = layout.create_cell(f"dst_fill_{name}")
    dbu = layout.dbu
    margin = round(gap / 2 / dbu)
    box = db.Box(0, 0, round(width / dbu), round(height / dbu))
    cell.shapes(layout.layer(number, FILLER)).insert(box)
    top.fill_region(region, cell.cell_index(), box.enlarged(margin, margin), None)
    return shapes(layout, top, number, FILLER).area() * dbu * dbu


def main():
    started = time.time()
    source = argument("input")
    target = argument("output")
    top_name = argument("top", "dst_chip")
    keepout = float(argument("keepout", "250"))

    layout = db.Layout()
    layout.read(source)
    dbu = layout.dbu
    top = layout.cell(top_name)
    die = box_of(argument("die"), dbu)
    core = box_of(argument("core"), dbu)
    keepout_box = db.Box(core.right - round(keepout / dbu), core.top - round(keepout / dbu), core.right, core.top)
    keepout_region = db.Region(keepout_box)

    # seal ring from the kit's PCell, outer edge on the die edge
    library = pya.Library.library_by_name("SG13_dev")
    if library is None:
        print("seal_fill: the kit's SG13_dev library is not loaded; run klayout with -n sg13g2 and KLAYOUT_PATH set")
        sys.exit(1)
    declaration = library.layout().pcell_declaration("sealring")
    defaults = declaration.params_as_hash(declaration.get_parameters())
    edge = float(re.sub("[a-zA-Z]+", "", defaults["edgeBox"].default))
    width = die.width() * dbu - 2 * edge
    height = die.height() * dbu - 2 * edge
    # the PCell's w runs along y and its l along x
    seal = layout.add_pcell_variant(library, declaration.id(), {"w": f"{height}u", "l": f"{width}u"})
    top.insert(db.CellInstArray(seal, db.Trans(db.Vector(die.left, die.bottom))))
    seal_box = layout.cell(seal).bbox().moved(die.left, die.bottom)
    print(f"seal ring {width:.2f} x {height:.2f} um, outline {seal_box.to_dtype(dbu)}")

    # fill stays inside the seal ring's inner edge, with room for its own spacing
    ring = db.Region(layout.cell(seal).begin_shapes_rec(layout.layer(EDGESEAL, 0))).moved(die.left, die.bottom)
    frame = ring.holes().merged().sized(-round(5.0 / dbu))
    if frame.is_empty():
        frame = db.Region(die.enlarged(-round(80.0 / dbu), -round(80.0 / dbu)))
    print(f"fill frame {frame.bbox().to_dtype(dbu)}")

    # instance outlines: pads and macros keep their own metal, and no device layer may
    # lie over any cell
    pads, macros, cells = db.Region(), db.Region(), db.Region()
    pad_cells, macro_cells = set(), set()
    for instance in top.each_inst():
        name = instance.cell.name
        if instance.cell_index == seal:
            continue
        outline = instance.bbox()
        if name.startswith(("sg13g2_IOPad", "sg13g2_Corner", "sg13g2_Filler", "bondpad")):
            pads.insert(outline)
            pad_cells.add(instance.cell_index)
        elif name.startswith("RM_IHPSG13"):
            macros.insert(outline)
            macro_cells.add(instance.cell_index)
        else:
            cells.insert(outline)
    pads.merge()
    macros.merge()
    cells.merge()

    die_area = die.area() * dbu * dbu
    trans = shapes(layout, top, TRANS, skip=pad_cells | macro_cells)
    blocked = trans + shapes(layout, top, NO_METAL_FILL, skip=pad_cells | macro_cells)

    for name, (number, box_width, box_height, gap, clearance) in METALS.items():
        # the memories' arrays are skipped below Metal5, where their outlines are kept clear;
        # pad metal is always read, because the pads' top metals reach past their outlines
        skip = macro_cells if number < 67 else set()
        drawn = shapes(layout, top, number, skip=skip) + shapes(layout, top, number, 2, skip=skip)
        # a box keeps half its gap from the edge of the allowed area, which covers the
        # clearance of the thin metals without sizing millions of wires
        if clearance > gap / 2:
            drawn = drawn.sized(round((clearance - gap / 2) / dbu))
        avoid = drawn + shapes(layout, top, number, NO_FILL) + shapes(layout, top, number, SLIT) + pads
        avoid += blocked + trans.sized(round((4.9 if number > 100 else 1.0) / dbu))
        if number < 100:
            avoid += keepout_region
            if number < 67:
                avoid += macros
        added = fill(layout, top, frame - avoid, name, number, box_width, box_height, gap)

        # the routed logic leaves few gaps for the large boxes, which kept the lower metals
        # under the kit's density minimum there, so the gaps that remain get 2 um boxes; the
        # kit's 1 um boxes added a third more on Metal2 for seven times the run time
        if number < 100:
            placed = shapes(layout, top, number, FILLER).sized(round(gap / 2 / dbu))
            added = fill(layout, top, frame - avoid - placed, f"{name}_small", number, 2.0, 2.0, gap)
        density = (drawn.merged().area() * dbu * dbu + added) / die_area
        print(f"{name:10s} fill {added / 1e6:7.3f} mm2, with the drawn metal outside pads and memories {100 * density:5.1f}% of the die  ({time.time() - started:.0f} s)")

    # active fill only outside every cell outline, pads and macros included, so the kit's
    # distances to poly, contacts, wells and transistors inside them hold by the margin
    outlines = (cells + pads + macros).sized(round(1.5 / dbu))
    added = fill(layout, top, frame - outlines - keepout_region, "Activ", ACTIV, 4.0, 4.0, 1.2)
    print(f"{'Activ':10s} fill {added / 1e6:7.3f} mm2 ({time.time() - started:.0f} s)")

    # the kit spaces GatPoly fill from drawn Activ only, so it may lie over Activ fill; the
    # outlines' margin covers its 1.1 um to drawn layers and well edges
    added = fill(layout, top, frame - outlines - keepout_region, "GatPoly", GATPOLY, 4.0, 4.0, 1.2)
    print(f"{'GatPoly':10s} fill {added / 1e6:7.3f} mm2 ({time.time() - started:.0f} s)")

    options = db.SaveLayoutOptions()
    options.write_context_info = False
    layout.write(target, options)
    print(f"wrote {target} in {time.time() - started:.0f} s")


main()
