#!/usr/bin/env python3
import argparse
import collections
import os
import sys
import time
import xml.etree.ElementTree as ElementTree
from pathlib import Path

import klayout.db as db

sys.path.insert(0, str(Path(__file__).resolve().parent))
from same_design import gds_digest

# A metal stepping may change these masks and no other.
METAL_MASKS = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2",
               "Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"}


# LAYER NAMES
# The kit's layer properties name every layer and purpose (Activ.drawing, Metal2.pin). Its stream
# map names the metal and via layers only, and stands in where the properties have no entry.
def kit_layer_names():
    folder = Path(os.environ.get("PDK_ROOT", "")) / "ihp-sg13g2/libs.tech/klayout/tech"
    properties = folder / "sg13g2.lyp"
    stream_map = folder / "sg13g2.map"
    names = {}
    for element in ElementTree.parse(properties).getroot().iter("properties"):
        name = element.findtext("name")
        source = (element.findtext("source") or "").split("@")[0]
        if name and "/" in source:
            layer, datatype = source.split("/")
            if layer.isdigit() and datatype.isdigit():
                names.setdefault((int(layer), int(datatype)), name)
    for line in stream_map.read_text().splitlines():
        fields = line.split()
        if len(fields) == 4 and not line.startswith("#") and fields[2].isdigit() and fields[3].isdigit():
            base = fields[0] if fields[0] != "NAME" else fields[1].split("/")[0]
            names.setdefault((int(fields[2]), int(fields[3])), base)
    if not names:
        raise ValueError(f"no layers named in {properties} or {stream_map}")
    return names


def read_layout(path):
    layout = db.Layout()
    layout.read(str(path))
    tops = layout.top_cells()
    if len(tops) != 1:
        raise ValueError(f"{path}: {len(tops)} top cells, expected one")
    layers = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        layers[(info.layer, info.datatype)] = index
    return layout, tops[0], layers


def instance_key(layout, instance):
    array = (instance.a.to_s(), instance.b.to_s(), instance.na, instance.nb) if instance.is_regular_array() else ()
    return (layout.cell(instance.cell_index).name, instance.dcplx_trans.to_s(), array)


def own_region(cell, index):
    return db.Region(cell.shapes(index)) if index is not None else db.Region()


def own_texts(cell, index):
    if index is None:
        return collections.Counter()
    return collections.Counter(shape.text.to_s() for shape in cell.shapes(index).each(db.Shapes.STexts))


# CELLS THAT DIFFER
# A cell differs on a layer when its own shapes there differ, when a cell that it places differs
# there, or when one of its instances is placed in one layout only and draws on the layer. Cells
# are matched by name, so a changed library cell marks every instance of it.
def drawn_layers(layout, cell_index, layers):
    cell = layout.cell(cell_index)
    return {key for key, index in layers.items() if not cell.bbox(index).empty()}


# A placement in one layout only changes every layer that its cell draws. A placement in both of a
# cell that differs changes the layers on which that cell differs, and counts once.
def placement_changes(before, after, placed_a, placed_b, changed):
    found = []
    for side, ((layout, _, layers), mine, theirs) in enumerate(((before, placed_a, placed_b), (after, placed_b, placed_a))):
        drawn = {}
        for key, placed in mine.items():
            common = min(len(placed), len(theirs.get(key, [])))
            for number, instance in enumerate(placed):
                if number >= common:
                    if instance.cell_index not in drawn:
                        drawn[instance.cell_index] = drawn_layers(layout, instance.cell_index, layers)
                    found.append((instance.bbox(), drawn[instance.cell_index]))
                elif key[0] in changed:
                    found.append((instance.bbox(), changed[key[0]] if side == 0 else set()))
    return found


def placements(layout, cell):
    placed = collections.defaultdict(list)
    for instance in cell.each_inst():
        placed[instance_key(layout, instance)].append(instance)
    return placed


def changed_cells(before, after, keys):
    layout_a, _, layers_a = before
    layout_b, _, layers_b = after
    names_b = {cell.name: cell for cell in layout_b.each_cell()}
    changed = {}
    for index in layout_a.each_cell_bottom_up():
        cell_a = layout_a.cell(index)
        cell_b = names_b.get(cell_a.name)
        if cell_b is None or cell_a.is_top():
            continue
        layers = set()
        for key in keys:
            index_a, index_b = layers_a.get(key), layers_b.get(key)
            if not (own_region(cell_a, index_a) ^ own_region(cell_b, index_b)).is_empty() \
                    or own_texts(cell_a, index_a) != own_texts(cell_b, index_b):
                layers.add(key)
        found = placement_changes(before, after, placements(layout_a, cell_a), placements(layout_b, cell_b), changed)
        for _, drawn in found:
            layers |= drawn
        if layers:
            changed[cell_a.name] = layers
    return changed


# HIERARCHICAL COMPARISON
# The top cells' instances and own shapes are compared first. Only the windows that hold an
# instance or a top-level shape of one layout and not the other, or an instance of a changed cell,
# are flattened, in both layouts, and XOR'd there. Outside the windows both layouts hold the same
# instances and shapes, so the result equals a flat XOR of the whole top cell. An instance that
# moves, or stands in one layout only, counts on every layer that its cell draws, even where the
# XOR is empty (a cell moved along a row leaves the merged rails as they were).
def compare_hierarchical(before, after, keys):
    layout_a, top_a, layers_a = before
    layout_b, top_b, layers_b = after
    changed = changed_cells(before, after, keys)
    found = placement_changes(before, after, placements(layout_a, top_a), placements(layout_b, top_b), changed)

    windows = db.Region()
    moved = collections.Counter()
    for box, drawn in found:
        windows.insert(box)
        for key in drawn:
            moved[key] += 1

    texts = collections.Counter()
    for key in keys:
        index_a, index_b = layers_a.get(key), layers_b.get(key)
        difference = own_region(top_a, index_a) ^ own_region(top_b, index_b)
        windows.insert(difference)
        texts_a, texts_b = own_texts(top_a, index_a), own_texts(top_b, index_b)
        texts[key] = sum(((texts_a - texts_b) + (texts_b - texts_a)).values())
    windows.merge()

    results = {}
    for key in keys:
        if windows.is_empty():
            xor = db.Region()
        else:
            xor = flat_region(layout_a, top_a, layers_a.get(key), windows) \
                ^ flat_region(layout_b, top_b, layers_b.get(key), windows)
        results[key] = (xor, moved[key], texts[key])
    count = sum(1 for _, drawn in found if drawn)
    summary = f"{count} placements differ, {len(changed)} cells differ, {windows.count()} windows"
    return results, summary


def flat_region(layout, top, index, windows=None):
    if index is None:
        return db.Region()
    if windows is None:
        return db.Region(top.begin_shapes_rec(index))
    iterator = db.RecursiveShapeIterator(layout, top, index, windows, True)
    return db.Region(iterator) & windows


# FLAT COMPARISON
# Every layer flattened whole, as a cross-check of the hierarchical comparison. It reports no
# instances.
def compare_flat(before, after, keys):
    layout_a, top_a, layers_a = before
    layout_b, top_b, layers_b = after
    results = {}
    for key in keys:
        xor = flat_region(layout_a, top_a, layers_a.get(key)) ^ flat_region(layout_b, top_b, layers_b.get(key))
        results[key] = (xor, 0, 0)
    return results, "flat"


def main():
    parser = argparse.ArgumentParser(description="List the masks that differ between two GDS files.")
    parser.add_argument("before", type=Path)
    parser.add_argument("after", type=Path)
    parser.add_argument("output", type=Path)
    parser.add_argument("--flat", action="store_true", help="XOR every layer flat")
    args = parser.parse_args()
    start = time.time()

    try:
        names = kit_layer_names()
    except (OSError, ValueError, ElementTree.ParseError) as error:
        print(f"FAIL no layer names: {error}")
        return 1
    layouts = []
    for path in (args.before, args.after):
        try:
            if not path.is_file():
                raise ValueError(f"{path}: no such file")
            layouts.append(read_layout(path))
        except (OSError, RuntimeError, ValueError) as error:
            print(f"FAIL cannot read {path}: {str(error).splitlines()[0]}")
            return 1
    if layouts[0][0].dbu != layouts[1][0].dbu:
        print(f"FAIL database units differ: {layouts[0][0].dbu} and {layouts[1][0].dbu} um")
        return 1
    dbu = layouts[0][0].dbu
    keys = sorted(set(layouts[0][2]) | set(layouts[1][2]))

    compare = compare_flat if args.flat else compare_hierarchical
    results, summary = compare(layouts[0], layouts[1], keys)

    # LIST
    rows = []
    failed = []
    for key in keys:
        xor, instances, texts = results[key]
        shapes = xor.count()
        if not (shapes or instances or texts):
            continue
        name = names.get(key, "unnamed")
        mask = name.split(".")[0]
        allowed = mask in METAL_MASKS
        rows.append((name, f"{key[0]}/{key[1]}", "metal" if allowed else "base", shapes,
                     f"{xor.area() * dbu * dbu:.4f}", instances, texts))
        if not allowed:
            failed.append(rows[-1])

    header = ["layer", "gds", "kind", "shapes", "area_um2", "placements", "texts"]
    lines = [f"# Masks that differ, written by checks/mask_list.py{' --flat' if args.flat else ''}",
             f"# before {args.before} sha256 {gds_digest(args.before)}",
             f"# after  {args.after} sha256 {gds_digest(args.after)}",
             f"# {len(keys)} layers compared, {summary}",
             "# shapes and area: the merged XOR; placements: cells and vias that draw on the layer and are placed"
             " in one layout only (both ends of a move), or that differ themselves",
             "\t".join(header)]
    lines += ["\t".join(str(field) for field in row) for row in rows]
    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text("\n".join(lines) + "\n")

    for row in rows:
        print(f"  {row[0]:<18} {row[1]:>7} {row[2]:<5} {row[3]:>7} shapes {row[4]:>12} um2 "
              f"{row[5]:>5} placements {row[6]:>3} texts")
    seconds = time.time() - start
    changed = ", ".join(row[0] for row in rows) or "none"
    for row in failed:
        print(f"FAIL {row[0]} {row[1]}: {row[3]} shapes, {row[4]} um2, {row[5]} placements differ")
    if failed:
        print(f"FAIL masks: {len(failed)} layers other than metal and via differ ({seconds:.1f} s)")
        return 1
    print(f"PASS masks: {len(rows)} of {len(keys)} layers differ ({changed}), {summary}, {seconds:.1f} s")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"FAIL mask list: {type(error).__name__}: {error}")
        sys.exit(1)
