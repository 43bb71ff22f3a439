#!/usr/bin/env python3
import argparse
import os
import pathlib
import sys

import klayout.db as db

# the kit's TM2.bR: lines wider than 5 um keep 5 um to their neighbours where they run side by side over 50 um
SPACE = 5.0
WIDE = 5.0
RUN = 50.0


def topmetal2_layers(layer_map):
    """(layer, datatype) of every TopMetal2 purpose in the kit's layer map, with the drawing first."""
    layers = []
    for line in layer_map.read_text().splitlines():
        words = line.split()
        if len(words) == 4 and words[0] == "TopMetal2":
            pair = (int(words[2]), int(words[3]))
            if "NET" in words[1].split(","):
                layers.insert(0, pair)
            elif pair not in layers:
                layers.append(pair)
    return layers


def main():
    parser = argparse.ArgumentParser(description="TopMetal2 shapes and the TM2.bR spacing in a GDS")
    parser.add_argument("gds")
    parser.add_argument("--top", help="top cell (default: the only top cell)")
    parser.add_argument("--allow-shapes", action="store_true", help="judge the spacing alone")
    args = parser.parse_args()

    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        sys.exit("check_topmetal2: PDK_ROOT must be set")
    layer_map = pathlib.Path(pdk) / "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map"
    if not layer_map.is_file():
        sys.exit(f"check_topmetal2: no layer map at {layer_map}")
    layers = topmetal2_layers(layer_map)
    if not layers:
        sys.exit(f"check_topmetal2: {layer_map} has no TopMetal2")
    if not pathlib.Path(args.gds).is_file():
        sys.exit(f"check_topmetal2: {args.gds} is missing")

    # only TopMetal2 is loaded, which keeps a full block's GDS small in memory
    options = db.LoadLayoutOptions()
    options.layer_map = db.LayerMap()
    for index, (layer, datatype) in enumerate(layers):
        options.layer_map.map(db.LayerInfo(layer, datatype), index)
    options.create_other_layers = False
    layout = db.Layout()
    layout.read(args.gds, options)

    if args.top:
        top = layout.cell(args.top)
        if top is None:
            sys.exit(f"check_topmetal2: {args.gds} has no cell {args.top}")
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            sys.exit(f"check_topmetal2: {args.gds} has {len(tops)} top cells; name one with --top")
        top = tops[0]

    counts = {}
    for layer, datatype in layers:
        index = layout.find_layer(layer, datatype)
        counts[(layer, datatype)] = 0 if index is None else sum(1 for _ in top.begin_shapes_rec(index).each())
    shapes = sum(counts.values())

    drawing = layout.find_layer(*layers[0])
    region = db.Region() if drawing is None else db.Region(top.begin_shapes_rec(drawing))
    region.merge()
    dbu = layout.dbu
    half = round(WIDE / 2 / dbu)
    wide = region.sized(-half).sized(half)
    close = region.space_check(round(SPACE / dbu), False, db.Metrics.Euclidian, None, round(RUN / dbu) + 1, None)
    errors = db.EdgePairs()
    for pair in close.each():
        if not wide.interacting(db.Edges([pair.first, pair.second])).is_empty():
            errors.insert(pair)

    print(f"{args.gds}, cell {top.name}")
    print("TopMetal2 shapes: " + ", ".join(f"{count} on {layer}/{datatype}" for (layer, datatype), count in counts.items()))
    print(f"TM2.bR: {errors.count()} places under {SPACE:g} um beside lines wider than {WIDE:g} um over {RUN:g} um")
    failures = []
    for pair in list(errors.each())[:10]:
        box = pair.bbox()
        failures.append(f"TM2.bR at ({box.left * dbu:.2f}, {box.bottom * dbu:.2f}) to ({box.right * dbu:.2f}, "
                        f"{box.top * dbu:.2f}), {pair.distance() * dbu:.2f} um apart")
    if errors.count() > 10:
        failures.append(f"and {errors.count() - 10} more TM2.bR places")
    if shapes and not args.allow_shapes:
        failures.append(f"the block draws {shapes} shapes on TopMetal2, which belongs to the chip")

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print(f"check_topmetal2: {len(failures)} failed")
        sys.exit(1)
    print("check_topmetal2: passed")


if __name__ == "__main__":
    main()
