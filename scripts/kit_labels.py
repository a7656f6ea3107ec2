"""usage: $PYTHON_EXE scripts/kit_labels.py GDS OUTPUT.gds KIT.gds... [--top dst_chip]"""

import argparse
import re
import sys
import time
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import gds_digest  # noqa: E402
from gds_digest import db, fail  # noqa: E402


def own_labels(layout, cell):
    """The cell's own texts by layer, datatype, string and placement. Size, font and alignment
    are left out, as the kit files differ in them for the same label."""
    labels = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        for shape in cell.shapes(index).each(db.Shapes.STexts):
            labels.setdefault((info.layer, info.datatype, shape.text_string, str(shape.text_trans)), shape.text)
    return labels


def flat_labels(layout, cell):
    found = set()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        found |= {(info.layer, info.datatype, text.string, str(text.trans))
                  for text in db.Texts(cell.begin_shapes_rec(index)).each()}
    return found


def drawn_digests(layout, top):
    """Per cell under the top, a digest of every drawn polygon of it and its children, texts left
    out, whatever the cell names."""
    layers = {index: f"{layout.get_info(index).layer}/{layout.get_info(index).datatype}"
              for index in layout.layer_indexes()}
    wanted = set(top.called_cells()) | {top.cell_index()}
    digests = {}
    for cell_index in layout.each_cell_bottom_up():
        if cell_index not in wanted:
            continue
        cell = layout.cell(cell_index)
        lines = []
        for index, key in layers.items():
            if not cell.shapes(index).is_empty():
                lines.extend(f"{key} {polygon}" for polygon in db.Region(cell.shapes(index)).each())
        for instance in cell.each_inst():
            lines.append(f"{digests[instance.cell_index]} {gds_digest.placement(instance.cell_inst)}")
        lines.sort()
        digests[cell_index] = gds_digest.sha(lines)
    return digests


def relabel(chip, cell, texts, remove, add, children):
    for index in chip.layer_indexes():
        info = chip.get_info(index)
        shapes = cell.shapes(index)
        for shape in list(shapes.each(db.Shapes.STexts)):
            if (info.layer, info.datatype, shape.text_string, str(shape.text_trans)) in remove:
                shapes.erase(shape)
    for key in add:
        cell.shapes(chip.layer(db.LayerInfo(key[0], key[1]))).insert(texts[key])
    mapping = dict(children)
    for instance in list(cell.each_inst()):
        if instance.cell_index in mapping:
            instance.cell_index = mapping[instance.cell_index]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds", type=Path)
    parser.add_argument("output", type=Path)
    parser.add_argument("kits", type=Path, nargs="+")
    parser.add_argument("--top", default="dst_chip")
    options = parser.parse_args()

    started = time.time()
    chip, top, kits = gds_digest.read_chip_and_kits(options.gds, options.top, options.kits)
    tops = sorted(cell.name for cell in chip.top_cells())

    # masters the top cell places, each against the first kit file that holds it
    masters = {}
    for name in sorted({chip.cell(index).name for index in top.each_child_cell()}):
        source = next((kit for path, kit in kits if kit.cell(name) is not None), None)
        if source is not None:
            masters[name] = source
        elif gds_digest.KIT_MASTERS.match(name):
            fail(f"{name}: placed in {options.top}, in none of the kit files given")
    if not masters:
        fail(f"no kit master placed in {options.top} of {options.gds.name}")
    before = drawn_digests(chip, top)

    # labels each master's kit file wants changed in each cell of its hierarchy
    trees = {}
    wanted = {}
    texts = {}
    for name, kit in masters.items():
        master = chip.cell(name)
        kit_cells = {kit.cell(index).name for index in kit.cell(name).called_cells()} | {name}
        trees[name] = set(master.called_cells()) | {master.cell_index()}
        for index in trees[name]:
            cell = chip.cell(index)
            mine = own_labels(chip, cell)
            theirs = own_labels(kit, kit.cell(cell.name)) if cell.name in kit_cells else {}
            remove = frozenset(key for key in mine if key not in theirs)
            add = frozenset(key for key in theirs if key not in mine)
            texts.update({key: theirs[key] for key in add})
            wanted[name, index] = (remove, add)
    changed = [name for name in masters if any(any(wanted[name, index]) for index in trees[name])]
    labels_before = {name: flat_labels(chip, chip.cell(name)) for name in changed}

    # one version of a cell for each distinct set of label changes and children, bottom up.
    # A copy holds the drawn shapes and instances of the merged cell, not the kit's, so that no
    # drawn polygon changes, and a label that the kit's cell also holds stays even if duplicated.
    taken = {cell.name for cell in chip.each_cell()}
    for path, kit in kits:
        taken |= {cell.name for cell in kit.each_cell()}
    placed = {}
    copied = defaultdict(int)
    edited = defaultdict(int)
    orphans = []
    for index in list(chip.each_cell_bottom_up()):
        users = [name for name in masters if index in trees[name]]
        if not users:
            continue
        cell = chip.cell(index)
        versions = defaultdict(list)
        for name in users:
            children = tuple(sorted((child, placed[name, child]) for child in cell.each_child_cell()
                                    if placed[name, child] != child))
            remove, add = wanted[name, index]
            versions[(remove, add, children) if remove or add or children else None].append(name)
        for version, names in versions.items():
            target = index
            if version is not None and len(versions) == 1:
                relabel(chip, cell, texts, *version)
                for name in names:
                    edited[name] += 1
            elif version is not None:
                size = re.search(r"\d+x\d+", names[0])
                stem = f"{cell.name}_{size.group(0) if size else names[0]}"
                copy_name = stem
                number = 1
                while copy_name in taken:
                    number += 1
                    copy_name = f"{stem}_{number}"
                taken.add(copy_name)
                copy = chip.create_cell(copy_name)
                copy.copy_shapes(cell)
                copy.copy_instances(cell)
                relabel(chip, copy, texts, *version)
                target = copy.cell_index()
                for name in names:
                    copied[name] += 1
            for name in names:
                placed[name, index] = target
        if None not in versions and len(versions) > 1:
            orphans.append(index)

    # cells that every master now places as copies
    for index in reversed(orphans):
        if not chip.cell(index).parent_cells():
            chip.delete_cell(index)
    if sorted(cell.name for cell in chip.top_cells()) != tops:
        fail(f"top cells {', '.join(cell.name for cell in chip.top_cells())} after the edit, {', '.join(tops)} before")
    options.output.parent.mkdir(parents=True, exist_ok=True)
    chip.write(str(options.output))

    # the written file read back
    result = gds_digest.read_layout(options.output)
    after = drawn_digests(result, result.cell(options.top))
    failures = []
    for name in masters:
        if after[result.cell(name).cell_index()] != before[chip.cell(name).cell_index()]:
            failures.append(f"{name}: drawn shapes differ after the edit")
    for name in changed:
        labels = flat_labels(result, result.cell(name))
        kit = masters[name]
        if labels != flat_labels(kit, kit.cell(name)):
            failures.append(f"{name}: labels still differ from the kit's")
        print(f"{name}: {copied[name]} subcells copied, {edited[name]} edited in place, "
              f"{len(labels_before[name] - labels)} labels removed, {len(labels - labels_before[name])} added")
    if after[result.cell(options.top).cell_index()] != before[top.cell_index()]:
        failures.append(f"{options.top}: drawn shapes differ after the edit")
    for line in failures:
        print(f"FAIL {line}")
    summary = (f"{len(masters)} masters of {options.gds.name}, {len(changed)} relabelled, into {options.output} "
               f"({time.time() - started:.0f} s)")
    if failures:
        options.output.unlink()
        print(f"kit_labels: FAIL {summary}, output removed")
        sys.exit(1)
    print(f"kit_labels: ok {summary}")


main()
