"""Seal ring and density fill for the streamed chip.

Run in KLayout with the kit's technology, so that its PCell library is found:

    PDK=ihp-sg13g2 KLAYOUT_PATH=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout klayout -n sg13g2 -zz \\
        -r scripts/seal_fill.py -rd input=IN.gds -rd output=OUT.gds -rd top=dst_chip \\
        -rd die="x0 y0 x1 y1" -rd core="x0 y0 x1 y1" -rd keepout=250

Both go into the top cell, since sign-off reads nothing above it. Fill stays out of the
keep-out at the core's north-east corner on every layer below TopMetal1.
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
ACTIV, GATPOLY, CONT, NWELL, PWELL_BLOCK, TRANS, EDGESEAL, NO_METAL_FILL = 1, 5, 6, 31, 46, 26, 39, 160
NO_FILL = 23
SLIT = 24


def argument(name, default=None):
    value = globals().get(name, default)
    if value is None:
        print(f"seal_fill: missing -rd {name}=...")
        sys.exit(1)
    return value


def box_of(text, dbu):
    x0, y0, x1, y1 = (float(word) for word in text.split())
    return db.Box(round(x0 / dbu), round(y0 / dbu), round(x1 / dbu), round(y1 / dbu))


def shapes(layout, cell, number, datatype=0):
    index = layout.find_layer(number, datatype)
    region = db.Region()
    if index is not None:
        region.insert(cell.begin_shapes_rec(index))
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
    seal = layout.add_pcell_variant(library, declaration.id(), {"w": f"{width}u", "l": f"{height}u"})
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
    for instance in top.each_inst():
        name = instance.cell.name
        if instance.cell_index == seal:
            continue
        outline = instance.bbox()
        if name.startswith(("sg13g2_IOPad", "sg13g2_Corner", "sg13g2_Filler", "bondpad")):
            pads.insert(outline)
        elif name.startswith("RM_IHPSG13"):
            macros.insert(outline)
        else:
            cells.insert(outline)
    pads.merge()
    macros.merge()
    cells.merge()

    die_area = die.area() * dbu * dbu
    trans = shapes(layout, top, TRANS)
    blocked = trans + shapes(layout, top, NO_METAL_FILL)

    for name, (number, box_width, box_height, gap, clearance) in METALS.items():
        drawn = shapes(layout, top, number) + shapes(layout, top, number, 2)
        avoid = drawn.sized(round(clearance / dbu)) + shapes(layout, top, number, NO_FILL) + shapes(layout, top, number, SLIT)
        avoid += blocked + trans.sized(round((4.9 if number > 100 else 1.0) / dbu))
        avoid += pads
        if number < 100:
            avoid += keepout_region
            if number < 67:
                avoid += macros
        allowed = frame - avoid
        added = fill(layout, top, allowed, name, number, box_width, box_height, gap)
        density = (drawn.merged().area() * dbu * dbu + added) / die_area
        print(f"{name:10s} fill {added / 1e6:7.3f} mm2, density {100 * density:5.1f}%  ({time.time() - started:.0f} s)")

    # active fill only outside every cell, keeping the kit's distances to poly, contacts,
    # well edges and transistors
    activ = shapes(layout, top, ACTIV)
    wells = shapes(layout, top, NWELL)
    pwell_block = shapes(layout, top, PWELL_BLOCK)
    avoid = cells.sized(round(1.5 / dbu)) + pads.sized(round(1.5 / dbu)) + macros.sized(round(1.5 / dbu))
    avoid += (shapes(layout, top, GATPOLY) + shapes(layout, top, CONT)).sized(round(1.1 / dbu))
    avoid += activ.sized(round(0.42 / dbu)) + trans.sized(round(1.0 / dbu))
    avoid += wells.sized(round(1.0 / dbu)) - wells.sized(-round(1.0 / dbu))
    avoid += pwell_block.sized(round(1.5 / dbu)) - pwell_block.sized(-round(1.5 / dbu))
    avoid += shapes(layout, top, ACTIV, NO_FILL) + keepout_region
    added = fill(layout, top, frame - avoid, "Activ", ACTIV, 4.0, 4.0, 1.2)
    density = (activ.merged().area() * dbu * dbu + added) / die_area
    print(f"{'Activ':10s} fill {added / 1e6:7.3f} mm2, density {100 * density:5.1f}%  ({time.time() - started:.0f} s)")

    options = db.SaveLayoutOptions()
    options.write_context_info = False
    layout.write(target, options)
    print(f"wrote {target} in {time.time() - started:.0f} s")


main()
