#!/usr/bin/env python3
"""Stream a routed DEF to GDS with the layouts of its standard cells and RAMs.

usage: gds_merge.py DEF GDS

The kit's files are found from PLATFORM_DIR, SRAM_DIR and RAM_MASTERS, as the flow finds them. The GDS holds the
design's top cell and the cells below it. The script fails on a cell that has no layout and on any shape on
TopMetal2, which belongs to the chip.
"""
import os
import pathlib
import sys

import klayout.db as db

TOP_METAL2 = (134, 0)
KIT_EMPTY_PREFIX = "RM_IHPSG13_2P_BITKIT_"


def main(argv):
    if len(argv) != 3:
        sys.exit(__doc__)
    def_path, gds_path = argv[1:]
    platform = pathlib.Path(os.environ["PLATFORM_DIR"])
    sram = pathlib.Path(os.environ["SRAM_DIR"])
    rams = os.environ["RAM_MASTERS"].split()

    lefs = [platform / "lef/sg13g2_tech.lef", platform / "lef/sg13g2_stdcell.lef"]
    lefs += [sram / f"lef/{ram}.lef" for ram in rams]
    layouts = [platform / "gds/sg13g2_stdcell.gds"] + [sram / f"gds/{ram}.gds" for ram in rams]
    for path in lefs + layouts + [pathlib.Path(def_path)]:
        if not path.is_file():
            sys.exit(f"gds_merge: {path} is missing")

    # layers and reader settings of the kit's technology, with every file named in full
    technology = db.Technology()
    technology.load(str(platform / "sg13g2.lyt"))
    options = technology.load_layout_options
    config = options.lefdef_config
    config.map_file = str(platform / "sg13g2.map")
    config.lef_files = [str(path) for path in lefs]
    config.macro_layout_files = [str(path) for path in layouts]
    config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(def_path, options)
    top = layout.top_cells()
    if len(top) != 1:
        sys.exit(f"gds_merge: {len(top)} top cells after reading {def_path}")
    top = top[0]

    failures = []
    for index in top.called_cells():
        cell = layout.cell(index)
        if cell.is_empty() and not cell.name.startswith(KIT_EMPTY_PREFIX):
            failures.append(f"{cell.name} has no layout")
    layer = layout.find_layer(*TOP_METAL2)
    if layer is not None:
        shapes = sum(1 for _ in top.begin_shapes_rec(layer))
        if shapes:
            failures.append(f"{shapes} shapes on TopMetal2")
    if failures:
        sys.exit("gds_merge: " + "; ".join(failures))

    layout.write(gds_path)
    print(f"gds_merge: {gds_path} written, {len(top.called_cells())} cells below {top.name}")


if __name__ == "__main__":
    main(sys.argv)
