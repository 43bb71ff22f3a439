#!/usr/bin/env python3
import sys

import klayout.db as db

TOPMETAL2 = (134, 0)
WIDTH = 6.0
LENGTH = 60.0
SPACE = {"over": 4.0, "pass": 5.0}


def main():
    if len(sys.argv) != 3 or sys.argv[1] not in SPACE:
        sys.exit(f"usage: gen_topmetal2.py {{{','.join(SPACE)}}} OUT.gds")
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("tabouret_bcr")
    layer = layout.layer(*TOPMETAL2)

    # two wide lines side by side along their whole length
    left = 10.0
    right = left + WIDTH + SPACE[sys.argv[1]]
    for x in (left, right):
        top.shapes(layer).insert(db.DBox(x, 10.0, x + WIDTH, 10.0 + LENGTH))
    layout.write(sys.argv[2])


if __name__ == "__main__":
    main()
