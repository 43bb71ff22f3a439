#!/usr/bin/env python3
"""Picture of the spare clusters over the floorplan: core, RAMs and one mark a cluster.

usage: spare_picture.py DEF SPARE_MAP PNG

Needs the klayout Python module, and PLATFORM_DIR, SRAM_DIR and RAM_MASTERS as the other checks do.
"""
import os
import sys
from collections import defaultdict

import klayout.db as db
import klayout.lay as lay

from check_floorplan import lef_macros, read_def

WIDTH = 1600
MARK = 24.0


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    rams = os.environ["RAM_MASTERS"].split()
    macros = lef_macros([f"{os.environ['SRAM_DIR']}/lef/{ram}.lef" for ram in rams])
    layout_def = read_def(sys.argv[1])

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("spares")
    core_layer = layout.layer(1, 0)
    ram_layer = layout.layer(2, 0)
    spare_layer = layout.layer(3, 0)
    scale = 1 / layout.dbu

    x0, y0, x1, y1 = layout_def["die"]
    top.shapes(core_layer).insert(db.Box(x0 * scale, y0 * scale, x1 * scale, y1 * scale))
    for master, x, y, _ in layout_def["components"].values():
        if master in rams:
            width, height = macros[master]["width"], macros[master]["height"]
            top.shapes(ram_layer).insert(db.Box(x * scale, y * scale, (x + width) * scale, (y + height) * scale))

    # one square a cluster, at the middle of its cells' corners
    clusters = defaultdict(list)
    with open(sys.argv[2]) as spare_map:
        for line in spare_map:
            if line.startswith("#") or line.startswith("name\t"):
                continue
            name, cell, x, y, orient, region, cluster = line.rstrip("\n").split("\t")
            clusters[(region, cluster)].append((float(x), float(y)))
    if not clusters:
        sys.exit(f"spare_picture: no spare in {sys.argv[2]}")
    for places in clusters.values():
        x = sum(p[0] for p in places) / len(places)
        y = sum(p[1] for p in places) / len(places)
        top.shapes(spare_layer).insert(db.Box((x - MARK / 2) * scale, (y - MARK / 2) * scale,
                                              (x + MARK / 2) * scale, (y + MARK / 2) * scale))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.show_layout(layout, False)
    view.clear_layers()
    for layer, color, dither in ((core_layer, 0x404040, 1), (ram_layer, 0x3060c0, 5), (spare_layer, 0xd02020, 0)):
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layout.get_info(layer).layer}/0@{index + 1}"
        properties.fill_color = color
        properties.frame_color = color
        properties.dither_pattern = dither
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_fit()
    height = round(WIDTH * (y1 - y0) / (x1 - x0))
    view.save_image(sys.argv[3], WIDTH, height)
    print(f"spare_picture: {len(clusters)} clusters drawn into {sys.argv[3]}")


if __name__ == "__main__":
    main()
