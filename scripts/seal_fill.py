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
THREADS = 4

# gds layer, routing direction and the share of each 200 um bin that drawn metal and fill
# together are brought up to; the limits are the kit's Metal(n):filler rules (MFil)
METALS = {
    "Metal1": (8, "horizontal", 0.45),
    "Metal2": (10, "vertical", 0.50),
    "Metal3": (30, "horizontal", 0.45),
    "Metal4": (50, "vertical", 0.45),
    "Metal5": (67, "horizontal", 0.45),
}
FILL_CLEARANCE = 0.42
FILL_SPACE = 0.42
FILL_WIDTH_MIN = 1.0
FILL_WIDTH_MAX = 5.0
FILL_TRANS_SPACE = 1.0
NECK_PASSES = 3
GRID = 0.005

# gds layer, fill box (w, h), gap between fill boxes, clearance to drawn shapes of the
# same layer (TM1Fil, TM2Fil)
TOP_METALS = {
    "TopMetal1": (126, 10.0, 10.0, 3.05, 3.0),
    "TopMetal2": (134, 10.0, 10.0, 3.05, 3.0),
}
ACTIV, GATPOLY, TRANS, EDGESEAL, NO_METAL_FILL = 1, 5, 26, 39, 160

# datatype of the kit's nofill layers, Activ.nofill (1/23) to Metal5.nofill (67/23) in its
# KLayout layer properties. A GatPoly.nofill box may be at most 400 um across (GFil.i).
NO_FILL = 23
SLIT = 24

# density windows as the kit's density deck places them
WINDOW = 800.0
WINDOW_STEP = 400.0
BIN = 200.0
DENSITY_MIN = {"Metal1": 0.35, "Metal2": 0.35, "Metal3": 0.35, "Metal4": 0.35, "Metal5": 0.35,
               "TopMetal1": 0.25, "TopMetal2": 0.25}
DENSITY_MAX = {"Metal1": 0.60, "Metal2": 0.60, "Metal3": 0.60, "Metal4": 0.60, "Metal5": 0.60,
               "TopMetal1": 0.70, "TopMetal2": 0.70}
WINDOW_MIN = 0.25
WINDOW_MAX = 0.75


# an empty default makes the argument optional, as the base GDS of a metal-only revision is
def argument(name, default=None):
    value = globals().get(name, default)
    if value is None or (value == "" and default != ""):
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


def fill(layout, top, region, name, boxes, gap):
    """Concentric boxes, one per layer, on a pitch of the largest box plus the gap, wherever
    the largest fits whole. boxes holds (gds layer, width, height), largest first."""
    cell = layout.create_cell(f"dst_fill_{name}")
    dbu = layout.dbu
    margin = round(gap / 2 / dbu)
    _, outer_width, outer_height = boxes[0]
    outer = db.Box(0, 0, round(outer_width / dbu), round(outer_height / dbu))
    for number, width, height in boxes:
        box = db.Box(0, 0, round(width / dbu), round(height / dbu))
        cell.shapes(layout.layer(number, FILLER)).insert(box.moved(outer.center() - box.center()))
    top.fill_region(region, cell.cell_index(), outer.enlarged(margin, margin), None)
    return [shapes(layout, top, number, FILLER).area() * dbu * dbu for number, _, _ in boxes]


def opened(region, half):
    """Region without the parts narrower than twice half."""
    return region.sized(-half).sized(half)


def stripes(frame, vertical, width, pitch):
    """Bars of the given width on a pitch, across the frame."""
    bars = db.Region()
    if vertical:
        for x in range(frame.left, frame.right, pitch):
            bars.insert(db.Box(x, frame.bottom, x + width, frame.top))
    else:
        for y in range(frame.bottom, frame.top, pitch):
            bars.insert(db.Box(frame.left, y, frame.right, y + width))
    return bars


def pieces_of(free, vertical, dbu):
    """Free space cut into fill shapes that run along the routing direction.

    Channels between wires keep their whole width up to the kit's maximum and are cut only
    along their length; open areas are cut into columns of the maximum width first.
    """
    half_min = round(FILL_WIDTH_MIN / 2 / dbu)
    half_max = round(FILL_WIDTH_MAX / 2 / dbu)
    space = round(FILL_SPACE / dbu)
    pitch = round(FILL_WIDTH_MAX / dbu) + space
    frame = free.bbox().enlarged(pitch, pitch)

    allowed = free
    free = opened(free, half_min)
    wide = opened(free, half_max)
    narrow = free - wide.sized(space)
    columns = wide - stripes(frame, vertical, space, pitch)
    pieces = (columns + narrow) - stripes(frame, not vertical, space, pitch)
    pieces = opened(pieces, half_min)

    # a stepped channel can still exceed the maximum across, so those are cut both ways; the
    # inverse flag must be given, or the two-argument form reads a size and an inverse flag
    limit = round(FILL_WIDTH_MAX / dbu) + 1
    large = pieces.with_bbox_max(limit, None, False)
    if not large.is_empty():
        cut = opened(large - stripes(frame, vertical, space, pitch), half_min)
        pieces = pieces.with_bbox_max(0, limit, False) + cut.with_bbox_max(0, limit, False)

    # an opened shape can still narrow across a step, where two corners face each other
    # diagonally closer than the minimum width, as the kit measures it. A box around each
    # such neck is cut out with room for the spacing and the rest is opened again, and
    # shapes that still narrow are dropped
    minimum = round(FILL_WIDTH_MIN / dbu)
    for _ in range(NECK_PASSES):
        necks = pieces.width_check(minimum, False, db.Metrics.Euclidian)
        if necks.is_empty():
            break
        boxes = db.Region()
        for pair in necks.each():
            boxes.insert(pair.bbox())
        pieces = opened(pieces - boxes.sized(space), half_min)
    narrow = pieces.width_check(minimum, False, db.Metrics.Euclidian).polygons(1)
    if not narrow.is_empty():
        pieces = pieces.not_interacting(narrow)

    # the cut corners of the sizing steps can reach past the free space at the corners of
    # obstacles, so every shape must lie within it whole
    outside = pieces - allowed
    if not outside.is_empty():
        pieces = pieces.not_interacting(outside)

    # only right-angled shapes on the manufacturing grid are kept
    pieces = pieces.rectilinear()
    grid = round(GRID / dbu)
    offgrid = pieces.grid_check(grid, grid).polygons(1)
    if not offgrid.is_empty():
        pieces = pieces.not_interacting(offgrid)

    # shapes left closer than the fill spacing, corner to corner, are dropped
    close = pieces.space_check(space).polygons(1)
    if not close.is_empty():
        pieces = pieces.not_interacting(close)
    return pieces


class Areas(db.TileOutputReceiver):
    def __init__(self):
        self.areas = {}

    def put(self, ix, iy, tile, obj, dbu, clip):
        self.areas[(ix, iy)] = obj


def bin_areas(region, origin, count, dbu):
    """Merged area of the region in each bin of a grid, by tile, on several threads."""
    processor = db.TilingProcessor()
    processor.input("shapes", region)
    processor.dbu = dbu
    processor.tile_size(BIN, BIN)
    processor.tile_origin(origin[0] * dbu, origin[1] * dbu)
    processor.tiles(count[0], count[1])
    processor.threads = THREADS
    receiver = Areas()
    processor.output("areas", receiver)
    processor.queue("_output(areas, (shapes & _tile).area)")
    processor.execute("metal area by bin")
    return receiver.areas


class Density:
    """Metal area per bin and per density window of the die, with the memories counted at
    the mean density of their own metal, spread over their outlines."""

    def __init__(self, die, dbu, blocks):
        self.die = die
        self.dbu = dbu
        self.blocks = blocks
        step = round(WINDOW_STEP / dbu)
        size = round(WINDOW / dbu)
        columns = max(1 + (die.width() - size) // step, 1)
        rows = max(1 + (die.height() - size) // step, 1)
        xs = [die.left + step * i for i in range(columns)]
        ys = [die.bottom + step * i for i in range(rows)]
        if die.width() > size + (columns - 1) * step:
            xs.append(die.right - size)
        if die.height() > size + (rows - 1) * step:
            ys.append(die.top - size)
        self.windows = [db.Box(x, y, min(x + size, die.right), min(y + size, die.top)) for x in xs for y in ys]

    def block_area(self, box):
        area = 0.0
        for outline, density in self.blocks:
            overlap = outline & box
            if not overlap.empty():
                area += density * overlap.area()
        return area

    def bins(self, region):
        bin = round(BIN / self.dbu)
        count = (-(-self.die.width() // bin), -(-self.die.height() // bin))
        areas = bin_areas(region, (self.die.left, self.die.bottom), count, self.dbu)
        result = {}
        for (ix, iy), area in areas.items():
            box = db.Box(self.die.left + ix * bin, self.die.bottom + iy * bin,
                         self.die.left + (ix + 1) * bin, self.die.bottom + (iy + 1) * bin) & self.die
            result[(ix, iy)] = (area + self.block_area(box), box)
        return result

    def report(self, region):
        """Global density, and the windows of least and most metal."""
        bin = round(BIN / self.dbu)
        per_window = {}
        groups = {}
        for window in self.windows:
            offset = ((window.left - self.die.left) % bin, (window.bottom - self.die.bottom) % bin)
            groups.setdefault(offset, []).append(window)
        total = None
        for offset, windows in groups.items():
            origin = (self.die.left + offset[0] - (bin if offset[0] else 0),
                      self.die.bottom + offset[1] - (bin if offset[1] else 0))
            count = (-(-(self.die.right - origin[0]) // bin), -(-(self.die.top - origin[1]) // bin))
            areas = bin_areas(region, origin, count, self.dbu)
            if offset == (0, 0):
                total = sum(areas.values())
            for window in windows:
                ix0 = (window.left - origin[0]) // bin
                iy0 = (window.bottom - origin[1]) // bin
                ix1 = -(-(window.right - origin[0]) // bin)
                iy1 = -(-(window.top - origin[1]) // bin)
                area = sum(areas.get((ix, iy), 0) for ix in range(ix0, ix1) for iy in range(iy0, iy1))
                per_window[window] = (area + self.block_area(window)) / window.area()
        total += self.block_area(self.die)
        low = min(per_window, key=per_window.get)
        high = max(per_window, key=per_window.get)
        outside = sum(1 for value in per_window.values() if not WINDOW_MIN <= value <= WINDOW_MAX)
        return total / self.die.area(), (low, per_window[low]), (high, per_window[high]), outside


def thin(pieces, bins, target, dbu, die):
    """Pieces kept in each bin so that drawn metal and fill reach the target share, spread
    evenly through the bin."""
    bin = round(BIN / dbu)
    keyed = []
    offered = {}
    for piece in pieces.each():
        center = piece.bbox().center()
        key = ((center.x - die.left) // bin, (center.y - die.bottom) // bin)
        keyed.append((key, piece))
        offered[key] = offered.get(key, 0) + piece.area()
    share = {}
    for key, area in offered.items():
        drawn, box = bins.get(key, (0, None))
        wanted = target * box.area() - drawn if box is not None else 0
        share[key] = min(max(wanted / area, 0.0), 1.0)
    kept = db.Region()
    credit = {}
    for key, piece in keyed:
        credit[key] = credit.get(key, 0.0) + share[key]
        if credit[key] >= 1.0:
            credit[key] -= 1.0
            kept.insert(piece)
    return kept


def report_line(name, layout, density, region, started):
    dbu = layout.dbu
    value, (low_box, low), (high_box, high), outside = density.report(region)
    limits = f"[{100 * DENSITY_MIN[name]:.0f}..{100 * DENSITY_MAX[name]:.0f}%]"
    print(f"{name:10s} density {100 * value:5.1f}% {limits}  window min {100 * low:5.1f}% at "
          f"({low_box.left * dbu:.0f},{low_box.bottom * dbu:.0f})  max {100 * high:5.1f}% at "
          f"({high_box.left * dbu:.0f},{high_box.bottom * dbu:.0f})  windows outside {100 * WINDOW_MIN:.0f}..{100 * WINDOW_MAX:.0f}%: {outside}"
          f"  ({time.time() - started:.0f} s)")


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

    trans = shapes(layout, top, TRANS, skip=pad_cells | macro_cells)
    blocked = trans + shapes(layout, top, NO_METAL_FILL, skip=pad_cells | macro_cells)
    keepout_clear = keepout_region.sized(round(FILL_SPACE / dbu))
    store = db.DeepShapeStore()
    store.threads = THREADS

    print(f"{'':10s} density over the die {die.to_dtype(dbu)}, windows {WINDOW:.0f} um on a {WINDOW_STEP:.0f} um step")
    for name, (number, direction, share) in METALS.items():
        # the memories' arrays are skipped below Metal5, where their outlines are kept clear,
        # and counted at the mean density of their own metal; pad metal is always read,
        # because the pads' top metals reach past their outlines
        skip = macro_cells if number < 67 else set()
        blocks = []
        if skip:
            index = layout.layer(number, 0)
            for instance in top.each_inst():
                if instance.cell_index in skip:
                    own = db.Region(instance.cell.begin_shapes_rec(index), store).merged().area()
                    blocks.append((instance.bbox(), own / instance.cell.bbox().area()))
        density = Density(die, dbu, blocks)

        drawn = shapes(layout, top, number, skip=skip)
        pins = shapes(layout, top, number, 2, skip=skip)
        clearance = round(FILL_CLEARANCE / dbu)
        slit = shapes(layout, top, number, SLIT)
        avoid = (drawn + pins + shapes(layout, top, number, NO_FILL) + slit).sized(clearance)
        avoid += pads.sized(clearance) + blocked + trans.sized(round(FILL_TRANS_SPACE / dbu)) + keepout_clear
        if skip:
            avoid += macros.sized(clearance)
        free = frame - avoid
        pieces = pieces_of(free, direction == "vertical", dbu)

        metal = drawn - slit
        bins = density.bins(metal)
        kept = thin(pieces, bins, share, dbu, die)
        cell = layout.create_cell(f"dst_fill_{name}")
        cell.shapes(layout.layer(number, FILLER)).insert(kept)
        top.insert(db.CellInstArray(cell.cell_index(), db.Trans()))
        print(f"{name:10s} free {free.area() * dbu * dbu / 1e6:6.3f} mm2, fill shapes {pieces.area() * dbu * dbu / 1e6:6.3f} mm2, "
              f"{kept.count()} kept of {pieces.count()}, {kept.area() * dbu * dbu / 1e6:6.3f} mm2")
        report_line(name, layout, density, metal + kept, started)

    for name, (number, box_width, box_height, gap, clearance) in TOP_METALS.items():
        drawn = shapes(layout, top, number)
        slit = shapes(layout, top, number, SLIT)
        kept_clear = drawn.sized(round((clearance - gap / 2) / dbu)) if clearance > gap / 2 else drawn
        avoid = kept_clear + shapes(layout, top, number, NO_FILL) + slit + pads
        avoid += blocked + trans.sized(round(4.9 / dbu)) + keepout_clear
        fill(layout, top, frame - avoid, name, [(number, box_width, box_height)], gap)
        metal = (drawn + shapes(layout, top, number, FILLER)) - slit
        report_line(name, layout, Density(die, dbu, []), metal, started)

    # A metal-only revision keeps the base's Activ and GatPoly fill, which is taken over
    # placement by placement from the base GDS instead of being made again.
    base_file = argument("base", "")
    if base_file:
        base = db.Layout()
        base.read(base_file)
        base_top = base.cell(top_name)
        base_cells = []
        for base_cell in base.each_cell():
            layers = [base.find_layer(number, FILLER) for number in (ACTIV, GATPOLY)]
            holds = any(index is not None and not base_cell.shapes(index).is_empty() for index in layers)
            if base_cell.name.startswith("dst_fill_") and holds:
                base_cells.append(base_cell)
        if not base_cells:
            print(f"seal_fill: no Activ or GatPoly fill cell in {base_file}")
            sys.exit(1)
        for base_cell in base_cells:
            cell = layout.create_cell(base_cell.name)
            cell.copy_shapes(base_cell)
            placed = 0
            for instance in base_top.each_inst():
                if instance.cell_index == base_cell.cell_index():
                    array = instance.cell_inst.dup()
                    array.cell_index = cell.cell_index()
                    top.insert(array)
                    placed += 1
            print(f"{base_cell.name} from {placed} placements of the base ({time.time() - started:.0f} s)")
        for name, number in (("Activ", ACTIV), ("GatPoly", GATPOLY)):
            added = shapes(layout, top, number, FILLER).area() * dbu * dbu
            print(f"{name:10s} fill {added / 1e6:7.3f} mm2 from the base")
    else:
        # active and poly fill only outside every cell outline, pads and macros included,
        # so the kit's distances to poly, contacts, wells and transistors inside them hold
        # by the margin.
        # Each Activ fill square lies under a GatPoly fill square 0.2 um larger on every
        # side, because GatPoly fill over Activ fill needs an end cap of 0.18 um (GFil.j);
        # the 0.9 um gap is above the 0.8 um spacing of GatPoly fill (GFil.c)
        outlines = (cells + pads + macros).sized(round(1.5 / dbu))
        stack = [(GATPOLY, 4.4, 4.4), (ACTIV, 4.0, 4.0)]
        gatpoly, activ = fill(layout, top, frame - outlines - keepout_region, "ActivGatPoly", stack, 0.9)
        print(f"{'Activ':10s} fill {activ / 1e6:7.3f} mm2 ({time.time() - started:.0f} s)")
        print(f"{'GatPoly':10s} fill {gatpoly / 1e6:7.3f} mm2 ({time.time() - started:.0f} s)")

    # no-fill markers over the keep-out, so that a fill run after the monitor is merged
    # leaves the square clear as this one does
    marked = [ACTIV, GATPOLY] + [number for number, _, _ in METALS.values()]
    for number in marked:
        top.shapes(layout.layer(number, NO_FILL)).insert(keepout_box)
    print(f"no-fill markers {keepout_box.to_dtype(dbu)} on layers {' '.join(f'{n}/{NO_FILL}' for n in marked)}")

    options = db.SaveLayoutOptions()
    options.write_context_info = False
    layout.write(target, options)
    print(f"wrote {target} in {time.time() - started:.0f} s")


main()
