"""Layer digests of a GDS that hold for the geometry alone, whatever the file's dates, the
order of its shapes or the names of its cells, for scripts/fingerprint.py and
scripts/compare_gds.py, and the GDS reading of those, scripts/check_kit_masters.py and
scripts/kit_labels.py.
"""

import hashlib
import re
import sys
from collections import defaultdict

try:
    import klayout.db as db
except ImportError:
    import pya as db

METALS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2")
VIAS = ("Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2")

# masters that come from the kit and nowhere else
KIT_MASTERS = re.compile(r"^(RM_IHPSG13_\w+|sg13g2_IOPad\w+|sg13g2_Corner|sg13g2_Filler\d+)$")


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def read_layout(path):
    if not path.exists():
        fail(f"no GDS {path}")
    layout = db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        fail(f"cannot read {path}: {error}")
    return layout


def read_chip_and_kits(gds, top_name, kit_paths):
    """The chip's layout and top cell, and each kit file with its layout, in one database unit."""
    for path in kit_paths:
        if not path.exists():
            fail(f"no kit GDS {path}")
    chip = read_layout(gds)
    top = chip.cell(top_name)
    if top is None:
        fail(f"no cell {top_name} in {gds}")
    kits = [(path, read_layout(path)) for path in kit_paths]
    for path, kit in kits:
        if abs(kit.dbu - chip.dbu) > 1e-12:
            fail(f"database unit {kit.dbu} um in {path.name}, {chip.dbu} um in {gds.name}")
    return chip, top, kits


def layer_names(path):
    """GDS layer and datatype to the kit's name and purpose, from its KLayout layer properties."""
    names = {}
    text = path.read_text()
    for block in re.findall(r"<properties>(.*?)</properties>", text, re.S):
        name = re.search(r"<name>\s*([^<]*?)\s*</name>", block)
        source = re.search(r"<source>\s*(\d+)/(\d+)(?:@\d+)?\s*</source>", block)
        if name and source and "." in name.group(1):
            layer, purpose = name.group(1).split(".", 1)
            names[(int(source.group(1)), int(source.group(2)))] = (layer, purpose)
    return names


def label(names, key):
    layer, purpose = names.get(key, (f"{key[0]}/{key[1]}", "unknown"))
    return f"{layer}.{purpose} ({key[0]}/{key[1]})"


def sha(lines):
    digest = hashlib.sha256()
    for line in lines:
        digest.update(line.encode())
        digest.update(b"\n")
    return digest.hexdigest()


def file_sha(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


def placement(array):
    """An instance or array as text, without the cell it places."""
    text = str(array.cplx_trans) if array.is_complex() else str(array.trans)
    if array.is_regular_array():
        text += f" array {array.a} {array.b} {array.na} {array.nb}"
    return text


def members(array):
    return array.na * array.nb if array.is_regular_array() else 1


def own_shapes(cell, index):
    """Polygons of the cell's own shapes on a layer, merged, and its texts, as sorted lines."""
    shapes = cell.shapes(index)
    if shapes.is_empty():
        return []
    region = db.Region(shapes)
    lines = [str(polygon) for polygon in region.merged().each()]
    for shape in shapes.each(db.Shapes.STexts):
        lines.append(f"text {shape.text_string!r} {shape.text_trans}")
    lines.sort()
    return lines


class Digests:
    """Per layer and cell, a SHA-256 over the cell's own merged polygons and texts and, for
    each child holding that layer, the child's digest with the sorted list of its placements.
    A cell without anything on a layer, itself or below, has no digest there."""

    def __init__(self, layout, top):
        self.layout = layout
        self.top = top
        self.keys = {}
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            self.keys[(info.layer, info.datatype)] = index
        self.cells = [top.cell_index()] + list(top.called_cells())
        wanted = set(self.cells)
        self.order = [index for index in layout.each_cell_bottom_up() if index in wanted]

        # placements of each child, once for all layers
        self.placements = {}
        for index in self.order:
            children = defaultdict(list)
            for instance in layout.cell(index).each_inst():
                array = instance.cell_inst
                children[array.cell_index].append(array)
            self.placements[index] = {
                child: (sha(sorted(placement(array) for array in arrays)), sum(members(array) for array in arrays), arrays)
                for child, arrays in children.items()}

        self.digest = {}
        self.count = {}
        for key, index in self.keys.items():
            self.digest[key], self.count[key] = self.layer(index)

    def layer(self, index):
        digest = {}
        count = {}
        for cell_index in self.order:
            own = own_shapes(self.layout.cell(cell_index), index)
            parts = []
            total = len(own)
            for child, (placed, number, arrays) in self.placements[cell_index].items():
                if child in digest:
                    parts.append(f"{digest[child]} {placed}")
                    total += count[child] * number
            if own or parts:
                parts.sort()
                digest[cell_index] = sha([sha(own)] + parts)
                count[cell_index] = total
        return digest, count

    def top_digest(self, key):
        top = self.top.cell_index()
        return self.digest[key].get(top), self.count[key].get(top, 0)
