"""Every memory and pad master placed in the chip GDS against the kit's layout of that cell,
layer by layer through the cell's hierarchy.

usage: $PYTHON_EXE scripts/check_kit_masters.py GDS KIT.gds... [--top dst_chip]
"""

import argparse
import os
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import gds_digest  # noqa: E402
from gds_digest import db, fail  # noqa: E402


def differences(chip, chip_cell, kit, kit_cell, names, store):
    """Layers on which the two cells differ in geometry or labels, and layers on which they hold
    the same geometry and labels through other shapes or cells."""
    mine = gds_digest.Digests(chip, chip_cell)
    theirs = gds_digest.Digests(kit, kit_cell)
    found = []
    rearranged = []
    for key in sorted(set(mine.keys) | set(theirs.keys)):
        indexes = (mine.keys.get(key), theirs.keys.get(key))
        digests = [side.top_digest(key)[0] if index is not None else None for side, index in zip((mine, theirs), indexes)]
        if digests[0] == digests[1]:
            continue
        label = gds_digest.label(names, key)
        regions = [db.Region(cell.begin_shapes_rec(index), store) if index is not None else db.Region()
                   for cell, index in zip((chip_cell, kit_cell), indexes)]
        area = (regions[0] ^ regions[1]).area() * chip.dbu * chip.dbu
        if area > 0:
            found.append(f"{label} ({area:.3f} um2 in one and not the other)")
            continue
        labels = [texts(chip_cell, indexes[0]), texts(kit_cell, indexes[1])]
        if labels[0] != labels[1]:
            found.append(f"{label} ({len(labels[0] - labels[1])} labels the kit's cell lacks, "
                         f"{len(labels[1] - labels[0])} of its labels missing, e.g. {sorted(labels[0] ^ labels[1])[0]})")
            continue
        rearranged.append(label)
    return found, rearranged


def texts(cell, index):
    """Labels through the hierarchy as a set of text and position in um."""
    found = set()
    if index is None:
        return found
    iterator = cell.begin_shapes_rec(index)
    iterator.shape_flags = db.Shapes.STexts
    while not iterator.at_end():
        shape = iterator.shape()
        where = iterator.trans() * db.ICplxTrans(shape.text_trans)
        found.add((shape.text_string, round(where.disp.x * cell.layout().dbu, 3), round(where.disp.y * cell.layout().dbu, 3)))
        iterator.next()
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds", type=Path)
    parser.add_argument("kits", type=Path, nargs="+")
    parser.add_argument("--top", default="dst_chip")
    parser.add_argument("--layers", type=Path)
    options = parser.parse_args()

    properties = options.layers or Path(os.environ.get("PDK_ROOT", "")) / "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"
    if not properties.exists():
        fail(f"no layer properties file {properties}")
    names = gds_digest.layer_names(properties)

    started = time.time()
    chip, top, kits = gds_digest.read_chip_and_kits(options.gds, options.top, options.kits)

    # masters the top cell places, each against the first kit file that holds it
    store = db.DeepShapeStore()
    store.threads = 2
    masters = sorted({chip.cell(index).name for index in top.each_child_cell()})
    failures = []
    compared = []
    for name in masters:
        source = next(((path, kit) for path, kit in kits if kit.cell(name) is not None), None)
        if source is None:
            if gds_digest.KIT_MASTERS.match(name):
                failures.append(f"{name}: placed in {options.top}, in none of the kit files given")
            continue
        path, kit = source
        begun = time.time()
        found, rearranged = differences(chip, chip.cell(name), kit, kit.cell(name), names, store)
        if found:
            failures.append(f"{name}: differs from {path.name} on {'; '.join(found)}")
            continue
        compared.append(name)
        note = ""
        if rearranged:
            note = f", though its cells hold other shapes to the same effect on {len(rearranged)} layers"
        print(f"ok   {name}: same geometry and labels as in {path.name} on every layer{note} ({time.time() - begun:.1f} s)")

    if not compared and not failures:
        fail(f"no kit master placed in {options.top} of {options.gds.name}")
    for line in failures:
        print(f"FAIL {line}")
    summary = (f"{len(compared) + len(failures)} masters of {options.gds.name} against {len(kits)} kit files "
               f"({time.time() - started:.0f} s)")
    if failures:
        print(f"check_kit_masters: FAIL {summary}: {len(failures)} differ or are missing")
        sys.exit(1)
    print(f"check_kit_masters: ok {summary}: all the same as the kit's")


main()
