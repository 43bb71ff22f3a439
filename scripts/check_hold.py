#!/usr/bin/env python3
import argparse
import os
import re
import sys

from check_floorplan import lef_macros, read, section

SHARE_MAX = 0.02

# Hold repair names its cells hold<N>, and synthesis bars the delay cells, so every delay cell in a layout was put
# there for hold, except the spare cells of release 1.2.
HOLD_NAME = re.compile(r"^hold\d+$")
HOLD_MASTER = re.compile(r"^sg13g2_dlygate")
PHYSICAL = re.compile(r"^sg13g2_(fill|decap)")


def main():
    parser = argparse.ArgumentParser(description="hold cells against the cell area of a layout")
    parser.add_argument("def_file")
    parser.add_argument("--record", help="instances that the flow lists as hold cells, one a line")
    args = parser.parse_args()

    platform = os.environ.get("PLATFORM_DIR")
    if not platform:
        sys.exit("check_hold: PLATFORM_DIR must be set")
    macros = lef_macros([f"{platform}/lef/sg13g2_stdcell.lef"])
    rams = set(os.environ.get("RAM_MASTERS", "").split())
    recorded = set(read(args.record).split()) if args.record else set()

    cells = 0
    area = 0.0
    hold = {}
    spares = 0
    unknown = set()
    for entry in section(read(args.def_file), "COMPONENTS").split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)", entry)
        if not match:
            continue
        name, master = match.group(1).replace("\\", ""), match.group(2)
        if master in rams:
            continue
        if master not in macros:
            unknown.add(master)
            continue
        if PHYSICAL.match(master):
            continue
        size = macros[master]["width"] * macros[master]["height"]
        cells += 1
        area += size
        if name.startswith("spare_"):
            spares += 1
            continue
        if HOLD_NAME.match(name) or HOLD_MASTER.match(master) or name in recorded:
            hold[name] = size
    if unknown:
        sys.exit(f"check_hold: masters with no LEF size: {' '.join(sorted(unknown)[:5])}")
    if not cells:
        sys.exit(f"check_hold: {args.def_file} holds no standard cell")
    missing = recorded - hold.keys()
    if missing:
        sys.exit(f"check_hold: {len(missing)} recorded hold cells are not in the layout, such as {sorted(missing)[0]}")

    hold_area = sum(hold.values())
    share = hold_area / area
    print(f"hold cells: {len(hold)}, {hold_area:.1f} um2 of {area:.1f} um2 in {cells} cells, "
          f"{100 * share:.2f}% (limit {100 * SHARE_MAX:.0f}%)")
    if spares:
        print(f"spare cells: {spares}, counted in the cell area and not as hold cells")
    if share >= SHARE_MAX:
        print("FAIL hold cells take 2% or more of the cell area")
        sys.exit(1)
    print("check_hold: passed")


if __name__ == "__main__":
    main()
