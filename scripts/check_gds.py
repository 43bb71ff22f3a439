#!/usr/bin/env python3
"""Check the hand-off GDS: its top cell, outline, TopMetal2 and the layout of every cell it places.

usage: check_gds.py GDS --def DEF [--netlist NETLIST] [--same-as GDS]

The die comes from the DEF's outline. A cell that the kit's layouts also hold must have the kit's shapes, and a
cell of the netlist must be placed with a layout. The kit's files are found from PLATFORM_DIR, SRAM_DIR and
RAM_MASTERS, and its layer map from PDK_ROOT.
"""
import argparse
import filecmp
import os
import pathlib
import re
import sys

import klayout.db as db

TOP = "tabouret_bcr"
CHIP_LAYER = "TopMetal2"
# klayout names a second cell of the same name NAME$1 when it merges two layouts
COPY_SUFFIX = re.compile(r"\$\d+$")


def stop(text):
    print(f"FAIL {text}")
    sys.exit("check_gds: failed")


def chip_layers(layer_map):
    """(layer, datatype) of every TopMetal2 purpose in the kit's layer map."""
    layers = set()
    for line in layer_map.read_text().splitlines():
        words = line.split()
        if len(words) >= 4 and words[0] == CHIP_LAYER and words[-2].isdigit() and words[-1].isdigit():
            layers.add((int(words[-2]), int(words[-1])))
        elif len(words) >= 4 and words[0] == "NAME" and words[1].startswith(CHIP_LAYER + "/"):
            layers.add((int(words[-2]), int(words[-1])))
    return sorted(layers)


def die_of(path):
    units = None
    try:
        with open(path) as lines:
            for line in lines:
                words = line.split()
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = float(words[3])
                elif words[:1] == ["DIEAREA"] and units:
                    values = [float(v) / units for v in re.findall(r"-?\d+(?:\.\d+)?", line)]
                    if len(values) == 4:
                        return values
                elif words[:1] in (["COMPONENTS"], ["PINS"]):
                    break
    except OSError as error:
        stop(f"can't read {path}: {error}")
    stop(f"{path} has no outline")


def signature(cell, layout):
    """Shape count by layer of the cell itself, and the names of its children."""
    shapes = {}
    for index in layout.layer_indexes():
        count = cell.shapes(index).size()
        if count:
            info = layout.get_info(index)
            shapes[(info.layer, info.datatype)] = count
    children = sorted(COPY_SUFFIX.sub("", layout.cell(child).name) for child in cell.each_child_cell())
    return shapes, children


def kit_cells(paths):
    cells = {}
    for path in paths:
        if not path.is_file():
            stop(f"the kit's layout {path} is missing")
        layout = db.Layout()
        layout.read(str(path))
        for cell in layout.each_cell():
            cells.setdefault(cell.name, []).append(signature(cell, layout))
    return cells


def netlist_masters(path):
    try:
        text = pathlib.Path(path).read_text()
    except OSError as error:
        stop(f"can't read {path}: {error}")
    return set(re.findall(r"^\s*(\w+)\s+(?:\\\S+|\w+)\s*\(", text, re.M)) - {"module", "input", "output", "wire"}


def main():
    parser = argparse.ArgumentParser(description="the hand-off GDS")
    parser.add_argument("gds")
    parser.add_argument("--def", dest="def_path", required=True, help="the layout, for its outline")
    parser.add_argument("--netlist", help="the hand-off netlist, each of whose cells must have a layout")
    parser.add_argument("--same-as", help="the GDS that sign-off reads, which the hand-off must equal")
    args = parser.parse_args()

    pdk = os.environ.get("PDK_ROOT")
    platform = os.environ.get("PLATFORM_DIR")
    sram = os.environ.get("SRAM_DIR")
    rams = os.environ.get("RAM_MASTERS", "").split()
    if not (pdk and platform and sram and rams):
        stop("PDK_ROOT, PLATFORM_DIR, SRAM_DIR and RAM_MASTERS must be set")
    layer_map = pathlib.Path(pdk) / "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map"
    if not layer_map.is_file():
        stop(f"no layer map at {layer_map}")
    forbidden = chip_layers(layer_map)
    if not forbidden:
        stop(f"{layer_map} has no {CHIP_LAYER}")
    if not pathlib.Path(args.gds).is_file():
        stop(f"{args.gds} is missing")

    failures = []
    if args.same_as:
        if not pathlib.Path(args.same_as).is_file():
            failures.append(f"{args.same_as} is missing")
        elif not filecmp.cmp(args.gds, args.same_as, shallow=False):
            failures.append(f"{args.gds} differs from {args.same_as}")

    die = die_of(args.def_path)
    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        stop(f"can't read {args.gds}: {error}")
    tops = layout.top_cells()
    names = [cell.name for cell in tops]
    print(f"{args.gds}: top cells {', '.join(names) or 'none'}, {layout.cells()} cells")
    if names != [TOP]:
        failures.append(f"the top cells are {', '.join(names) or 'none'}, not {TOP} alone")
    top = layout.cell(TOP)
    if top is None:
        stop(f"no cell {TOP}")

    box = top.dbbox()
    outline = [box.left, box.bottom, box.right, box.top]
    print("outline " + ", ".join(f"{v:.3f}" for v in outline) + " um, die " + ", ".join(f"{v:.3f}" for v in die))
    if any(abs(a - b) > layout.dbu / 2 for a, b in zip(outline, die)):
        failures.append("the outline " + ", ".join(f"{v:.3f}" for v in outline) + " is not the die")

    counts = {}
    for layer, datatype in forbidden:
        index = layout.find_layer(layer, datatype)
        if index is not None:
            counts[(layer, datatype)] = sum(1 for _ in top.begin_shapes_rec(index).each())
    print(f"{CHIP_LAYER}: " + (", ".join(f"{n} shapes on {l}/{d}" for (l, d), n in counts.items()) or "no layer"))
    if sum(counts.values()):
        failures.append(f"{sum(counts.values())} shapes on {CHIP_LAYER}, which belongs to the chip")

    kit = kit_cells([pathlib.Path(platform) / "gds/sg13g2_stdcell.gds"]
                    + [pathlib.Path(sram) / f"gds/{ram}.gds" for ram in rams])
    placed = {}
    for index in top.called_cells():
        cell = layout.cell(index)
        name = COPY_SUFFIX.sub("", cell.name)
        placed[name] = cell
        if cell.is_ghost_cell():
            failures.append(f"cell {cell.name} is placed but not defined")
        elif name in kit:
            if signature(cell, layout) not in kit[name]:
                failures.append(f"cell {cell.name} differs from the kit's layout")
        elif cell.is_empty():
            failures.append(f"cell {cell.name} is empty")
    kit_placed = sum(1 for name in placed if name in kit)
    print(f"{len(placed)} cells below {TOP}, {kit_placed} of them the kit's")
    if args.netlist:
        masters = netlist_masters(args.netlist)
        print(f"{len(masters)} cells in the netlist")
        for master in sorted(masters | set(rams)):
            if master not in placed:
                failures.append(f"cell {master} of the netlist is not placed")

    for failure in failures[:40]:
        print(f"FAIL {failure}")
    if len(failures) > 40:
        print(f"FAIL and {len(failures) - 40} more")
    if failures:
        sys.exit(f"check_gds: {len(failures)} failed")
    print("check_gds: passed")


if __name__ == "__main__":
    main()
