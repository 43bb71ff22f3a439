#!/usr/bin/env python3
"""List the mask layers on which two GDS files of the block differ, and fail on any outside the allowed layers.

usage: mask_layers.py BEFORE_GDS AFTER_GDS [--allow LAYERS] [--table OUT_TSV]

Cells are matched by name and compared one by one on their own shapes and placements, so the chip is never
flattened whole. Where the objects of a cell differ, the differing shapes and placements are flattened and XORed,
and the cell is then flattened inside that XOR alone to see whether the layer differs there. A layer whose objects
differ without a change of geometry is listed as equivalent. Labels reach no mask, so a layer whose labels alone
differ is listed but not judged. LAYERS is a list of the kit's layer names (Metal2 for every datatype, Metal2.pin
for one) or GDS pairs such as 10/2, and takes the place of the default.
"""
import argparse
import collections
import os
import pathlib
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

DEFAULT_ALLOW = "Metal1,Metal2,Metal3,Metal4,Metal5,Via1,Via2,Via3,Via4"
SHAPE_KINDS = ("box", "polygon", "path", "text")
# Differing placements are flattened beneath their parent, so a renamed macro or a rebuilt hierarchy is compared
# flat. Past this many shapes the check stops rather than run for hours.
FLAT_LIMIT = 20_000_000
DIFF_FLAGS = (db.LayoutDiff.Verbose | db.LayoutDiff.DontSummarizeMissingLayers | db.LayoutDiff.NoProperties
              | db.LayoutDiff.NoLayerNames)
COLUMNS = ("layer", "gds", "allowed", "status", "shapes", "labels", "placements", "xor_um2")


def stop(text):
    print(f"FAIL {text}")
    sys.exit("mask_layers: failed")


def kit_layers():
    """(layer, datatype) to name, such as Metal2.pin, from the kit's KLayout layer properties."""
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        stop("PDK_ROOT must be set")
    path = pathlib.Path(pdk) / "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        stop(f"can't read the kit's layer properties {path}: {error}")
    names = {}
    for entry in root.iter("properties"):
        name = entry.findtext("name") or ""
        source = re.match(r"\s*(\d+)/(\d+)", entry.findtext("source") or "")
        if "." in name and source:
            names[(int(source[1]), int(source[2]))] = name
    if not names:
        stop(f"{path} names no layer")
    return names


def allowed_layers(text, names):
    numbers_of = collections.defaultdict(set)
    for (number, _), name in names.items():
        numbers_of[name.split(".")[0]].add(number)
    pair_of = {name: key for key, name in names.items()}
    numbers, pairs = set(), set()
    for word in re.split(r"[,\s]+", text.strip()):
        if word in numbers_of:
            numbers |= numbers_of[word]
        elif word in pair_of:
            pairs.add(pair_of[word])
        elif re.fullmatch(r"\d+/\d+", word):
            pairs.add(tuple(int(value) for value in word.split("/")))
        elif word:
            stop(f"layer {word} of --allow is not in the kit's layer properties")
    if not numbers and not pairs:
        stop("--allow names no layer")
    return lambda key: key[0] in numbers or key in pairs


def read(path, role):
    start = time.time()
    try:
        open(path, "rb").close()
    except OSError as error:
        stop(f"can't read {path}: {error.strerror}")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        stop(f"can't read {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        listed = ", ".join(cell.name for cell in tops[:5])
        stop(f"the {role} layout has {len(tops)} top cells{': ' + listed if tops else ''}, where exactly one is needed")
    top = tops[0]
    if top.is_empty() or top.bbox().empty():
        stop(f"the top cell {top.name} of the {role} layout is empty")
    for index in top.called_cells():
        if layout.cell(index).is_ghost_cell():
            stop(f"cell {layout.cell(index).name} is placed in the {role} layout but not defined")
    print(f"{role}: {path}, top cell {top.name}, {layout.cells()} cells, read in {time.time() - start:.1f} s")
    return layout, top


def compare(layouts, tops):
    """Objects that differ, by cell: own shapes copied into a scratch layout, labels, and placements."""
    diff = db.LayoutDiff()
    scratch = []
    for layout in layouts:
        copy = db.Layout()
        copy.dbu = layout.dbu
        scratch.append(copy)
    counts = collections.Counter()
    labels = collections.defaultdict(lambda: (collections.Counter(), collections.Counter()))
    placements = (collections.defaultdict(list), collections.defaultdict(list))
    cells = set()
    where = {}

    def begin_cell(cell_a, cell_b):
        where["cell"] = cell_a.name
        where["scratch"] = [copy.cell(cell_a.name) or copy.create_cell(cell_a.name) for copy in scratch]

    def begin_layer(info, index_a, index_b):
        where["layer"] = (info.layer, info.datatype)

    def shape_event(side, kind):
        def record(shape, property_id):
            key = where["layer"]
            cells.add(where["cell"])
            if kind == "text":
                labels[(where["cell"], key)][side][(shape.string, shape.x, shape.y)] += 1
                return
            counts[("shapes", key)] += 1
            where["scratch"][side].shapes(scratch[side].layer(*key)).insert(shape)
        return record

    def placement_event(side):
        def record(instance, property_id):
            cells.add(where["cell"])
            placements[side][where["cell"]].append(instance.dup())
        return record

    diff.on_begin_cell += begin_cell
    diff.on_begin_layer += begin_layer
    for kind in SHAPE_KINDS:
        for side, letter in enumerate("ab"):
            setattr(diff, f"on_{kind}_in_{letter}_only", shape_event(side, kind))
    diff.on_instance_in_a_only += placement_event(0)
    diff.on_instance_in_b_only += placement_event(1)
    diff.compare(tops[0], tops[1], DIFF_FLAGS)
    return scratch, counts, labels, placements, cells


def shapes_below(layout, index, memo):
    if index not in memo:
        cell = layout.cell(index)
        total = sum(cell.shapes(layer).size() for layer in layout.layer_indexes())
        for instance in cell.each_inst():
            total += instance.size() * shapes_below(layout, instance.cell_index, memo)
        memo[index] = total
    return memo[index]


def flatten_placements(layouts, placements, cells, counts, labels):
    """A cell per side and parent that holds its differing placements, with their labels flattened."""
    holders = {}
    for side, layout in enumerate(layouts):
        memo = {}
        layers = [(index, layout.get_info(index)) for index in layout.layer_indexes()]
        for parent in cells:
            instances = placements[side].get(parent, [])
            flat = sum(instance.size() * shapes_below(layout, instance.cell_index, memo) for instance in instances)
            if flat > FLAT_LIMIT:
                stop(f"cell {parent} has placements that differ with {flat} shapes beneath them, over the "
                     f"{FLAT_LIMIT} that are compared flat")
            holder = layout.create_cell(f"{parent}_mask_layers")
            by_child = collections.Counter()
            for instance in instances:
                holder.insert(instance)
                by_child[instance.cell_index] += instance.size()
            for child, number in by_child.items():
                for index, info in layers:
                    if not layout.cell(child).bbox(index).empty():
                        counts[("placements", (info.layer, info.datatype))] += number
            for index, info in layers:
                if holder.bbox(index).empty():
                    continue
                found = holder.begin_shapes_rec(index)
                found.shape_flags = db.Shapes.STexts
                for item in found.each():
                    text = item.shape().text.transformed(item.trans())
                    labels[(parent, (info.layer, info.datatype))][side][(text.string, text.x, text.y)] += 1
            holders[(side, parent)] = holder
    return holders


def local_mask(layout, parent, key, window):
    """Everything of the parent cell on one layer, flattened inside the window only."""
    index = layout.find_layer(*key)
    if index is None:
        return db.Region()
    found = db.RecursiveShapeIterator(layout, layout.cell(parent), index, window.extents(), False)
    return db.Region(found) & window


def judge(layouts, scratch, holders, labels, cells, counts):
    """Layers whose mask differs beneath some cell, with the area of the difference in database units."""
    area = collections.Counter()
    changed = set()
    for parent in sorted(cells):
        differing = ({}, {})
        for side, layout in enumerate(layouts):
            copy = scratch[side].cell(parent)
            if copy is not None:
                for index in scratch[side].layer_indexes():
                    info = scratch[side].get_info(index)
                    differing[side].setdefault((info.layer, info.datatype), db.Region()).insert(copy.shapes(index))
            holder = holders[(side, parent)]
            for index in layout.layer_indexes():
                if not holder.bbox(index).empty():
                    info = layout.get_info(index)
                    region = differing[side].setdefault((info.layer, info.datatype), db.Region())
                    region.insert(holder.begin_shapes_rec(index))

        # A difference that the cell's other shapes cover changes no mask, so the whole cell is compared inside
        # the XOR of its differing objects.
        for key in set(differing[0]) | set(differing[1]):
            window = differing[0].get(key, db.Region()) ^ differing[1].get(key, db.Region())
            if window.is_empty():
                continue
            xor = local_mask(layouts[0], parent, key, window) ^ local_mask(layouts[1], parent, key, window)
            if not xor.is_empty():
                changed.add(key)
                area[key] += xor.area()

    for (parent, key), (before, after) in labels.items():
        counts[("labels", key)] += sum(((before - after) + (after - before)).values())
    return changed, area


def main():
    parser = argparse.ArgumentParser(description="mask layers that differ between two GDS files")
    parser.add_argument("before", metavar="BEFORE_GDS")
    parser.add_argument("after", metavar="AFTER_GDS")
    parser.add_argument("--allow", metavar="LAYERS", default=DEFAULT_ALLOW,
                        help=f"layers that may change (default {DEFAULT_ALLOW})")
    parser.add_argument("--table", metavar="OUT_TSV", help="write the table here as TSV")
    args = parser.parse_args()

    names = kit_layers()
    allowed = allowed_layers(args.allow, names)
    base_of = {number: name.split(".")[0] for (number, _), name in names.items()}

    before, top_before = read(args.before, "before")
    after, top_after = read(args.after, "after")
    if top_before.name != top_after.name:
        stop(f"the top cell is {top_before.name} before and {top_after.name} after")
    if abs(before.dbu - after.dbu) > 1e-12:
        stop(f"the database unit is {before.dbu} um before and {after.dbu} um after")
    keys = set()
    for layout in (before, after):
        keys |= {(layout.get_info(index).layer, layout.get_info(index).datatype) for index in layout.layer_indexes()}

    # hierarchical compare, then XOR of the differences beneath each cell
    start = time.time()
    layouts = (before, after)
    scratch, counts, labels, placements, cells = compare(layouts, (top_before, top_after))
    holders = flatten_placements(layouts, placements, cells, counts, labels)
    changed, area = judge(layouts, scratch, holders, labels, cells, counts)
    keys |= changed
    differing = sum(len(placements[side][parent]) for side in (0, 1) for parent in placements[side])
    print(f"compared in {time.time() - start:.1f} s: objects differ in {len(cells)} cells, "
          f"{differing} placements differ")

    # table
    rows = []
    for key in sorted(keys):
        name = names.get(key) or (f"{base_of[key[0]]}.{key[1]}" if key[0] in base_of else "unnamed")
        shapes, texts, placed = (counts[(column, key)] for column in ("shapes", "labels", "placements"))
        if key in changed:
            status = "changed"
        elif texts:
            status = "labels"
        elif shapes or placed:
            status = "equivalent"
        else:
            status = "same"
        rows.append((name, f"{key[0]}/{key[1]}", "yes" if allowed(key) else "no", status, str(shapes),
                     str(texts), str(placed), f"{area[key] * before.dbu ** 2:.3f}"))
    widths = [max(len(row[column]) for row in rows + [COLUMNS]) for column in range(len(COLUMNS))]
    for row in [COLUMNS] + rows:
        print("  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip())
    if args.table:
        try:
            with open(args.table, "w") as table:
                for row in [COLUMNS] + rows:
                    table.write("\t".join(row) + "\n")
        except OSError as error:
            stop(f"can't write {args.table}: {error.strerror}")

    failures = [row for row in rows if row[3] == "changed" and row[2] == "no"]
    for row in failures:
        print(f"FAIL {row[0]} ({row[1]}) changed, outside the allowed layers")
    if failures:
        print(f"mask_layers: {len(failures)} layers changed outside the allowed layers")
        sys.exit(1)
    listed = ", ".join(f"{row[0]} ({row[1]})" for row in rows if row[3] == "changed")
    print(f"mask_layers: passed, {'changed: ' + listed if listed else 'no layer changed'}")


if __name__ == "__main__":
    main()
