#!/usr/bin/env python3
import shutil
import sys

import klayout.db as db

TOP = "tabouret_bcr"
ACTIV = (1, 0)
GATPOLY = (5, 0)
CONT = (6, 0)
METAL1 = (8, 0)
METAL1_PIN = (8, 2)
METAL1_TEXT = (8, 25)
VIA1 = (19, 0)
METAL2 = (10, 0)
METAL3 = (30, 0)
TEXT = (63, 0)
BOUNDARY = (189, 4)
CASES = ("metal", "base", "cell", "same", "empty")
METAL_CASES = ("metal", "base", "cell")


def box(cell, layer, left, bottom, right, top):
    cell.shapes(cell.layout().layer(*layer)).insert(db.DBox(left, bottom, right, top))


def build(case, after):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell(TOP)
    if case == "empty" and after:
        return layout

    # an inverter, a filler and a Metal1 to Metal2 via
    inverter = layout.create_cell("inv")
    box(inverter, ACTIV, 0.2, 0.3, 0.8, 1.2)
    box(inverter, ACTIV, 0.2, 2.3, 0.8, 3.4)
    gate_right = 0.62 if case == "cell" and after else 0.57
    box(inverter, GATPOLY, 0.43, 0.1, gate_right, 3.6)
    box(inverter, CONT, 0.27, 0.5, 0.43, 0.66)
    box(inverter, METAL1, 0.0, -0.15, 0.96, 0.15)
    box(inverter, METAL1, 0.0, 3.63, 0.96, 3.93)
    box(inverter, METAL1_PIN, 0.66, 1.0, 0.86, 2.6)
    inverter.shapes(layout.layer(*METAL1_TEXT)).insert(db.DText("Y", 0.76, 1.8))
    box(inverter, BOUNDARY, 0.0, 0.0, 0.96, 3.78)
    filler = layout.create_cell("fill")
    box(filler, METAL1, 0.0, -0.15, 0.48, 0.15)
    box(filler, METAL1, 0.0, 3.63, 0.48, 3.93)
    box(filler, BOUNDARY, 0.0, 0.0, 0.48, 3.78)
    via = layout.create_cell("via12")
    box(via, METAL1, -0.15, -0.1, 0.15, 0.1)
    box(via, VIA1, -0.095, -0.095, 0.095, 0.095)
    box(via, METAL2, -0.1, -0.15, 0.1, 0.15)

    # a row of four inverters, then four fillers
    for slot in range(4):
        x = 0.96 if case == "base" and after and slot == 1 else 0.0
        top.insert(db.DCellInstArray(inverter.cell_index(), db.DTrans(slot * 1.92 + x, 0.0)))
    fill_start = 8.0
    if after and case in METAL_CASES:
        for slot in range(4):
            top.insert(db.DCellInstArray(filler.cell_index(), db.DTrans(fill_start + slot * 0.48, 0.0)))
    else:
        top.insert(db.DCellInstArray(filler.cell_index(), db.DTrans(fill_start, 0.0), db.DVector(0.48, 0.0),
                                     db.DVector(), 4, 1))

    # wires: a Metal1 strap, a Metal2 net through one via, a Metal3 line
    box(top, METAL1, 0.5, 5.0, 6.0, 5.3)
    top.insert(db.DCellInstArray(via.cell_index(), db.DTrans(1.0, 5.15)))
    metal2 = top.shapes(layout.layer(*METAL2))
    metal2.insert(db.DPath([db.DPoint(1.0, 5.15), db.DPoint(1.0, 9.0)], 0.2))
    text = top.shapes(layout.layer(*TEXT))
    metal3 = top.shapes(layout.layer(*METAL3))
    if after and case in METAL_CASES:
        # the edit: a second via on the strap and a Metal2 branch to it, with the Metal3 line cut in two and a
        # label moved, which change no mask
        top.insert(db.DCellInstArray(via.cell_index(), db.DTrans(4.0, 5.15)))
        metal2.insert(db.DPath([db.DPoint(4.0, 5.15), db.DPoint(4.0, 7.0), db.DPoint(1.0, 7.0)], 0.2))
        metal3.insert(db.DBox(0.0, 10.0, 5.0, 10.2))
        metal3.insert(db.DBox(5.0, 10.0, 9.0, 10.2))
        text.insert(db.DText("net7", 4.0, 7.0))
    else:
        metal3.insert(db.DBox(0.0, 10.0, 9.0, 10.2))
        text.insert(db.DText("net7", 1.0, 7.0))
    return layout


def main():
    if len(sys.argv) != 4 or sys.argv[1] not in CASES:
        sys.exit(f"usage: gen_mask_layers.py {{{','.join(CASES)}}} BEFORE.gds AFTER.gds")
    build(sys.argv[1], False).write(sys.argv[2])
    if sys.argv[1] == "same":
        shutil.copyfile(sys.argv[2], sys.argv[3])
    else:
        build(sys.argv[1], True).write(sys.argv[3])


if __name__ == "__main__":
    main()
