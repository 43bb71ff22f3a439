#!/usr/bin/env python3
"""Planned places of the spare clusters of release 1.2, from release 1.1's final layout.

usage: spare_sites.py DEF SITES_TSV

A cluster goes first to the middle of each unit that the data flow names (a lane's register block and match FIFO,
the merge, the register crossing with the AHB slave, the TAP with the self-test controller, the record buffer and
the output stage). Further clusters then cover the rows, each placed where it reaches the most row points that no
cluster reaches yet, until every row point lies within the planned reach. Each is named by the floorplan region
that holds it.
"""
import os
import pathlib
import re
import sys

import numpy

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent / "scripts"))
from check_floorplan import lef_macros, read_def, regions  # noqa: E402

# The bar is 250 um from any row point to the nearest cluster. The plan works on a raster of 10 um, which can be up
# to 10 um short, and legalization spreads a cluster over about 20 um, so the plan aims at 225 um.
REACH = 225.0
GRID = 10.0
STEP = 5.0
# A cluster's 19 cells take about 300 um2, and each spare flop needs a gap of 16.8 um in a row. A place counts as
# free enough where the rows within 25 um of it have twice that area left and those within 15 um two such gaps,
# since legalization otherwise takes cells of one cluster over 150 um apart.
CLUSTER_AREA = 300.0
FLOP_WIDTH = 16.8
FREE_WINDOW = 2
FLOP_WINDOW = 1
PHYSICAL = ("sg13g2_fill", "sg13g2_decap")

ANCHORS = [
    *[(f"lane{lane}_regs", [f"u_lane{lane}.u_regs."]) for lane in range(4)],
    *[(f"lane{lane}_fifo", [f"u_lane{lane}.u_fifo."]) for lane in range(4)],
    ("merge", ["u_merge."]),
    ("crossing", ["u_crossing.", "u_ahb."]),
    ("tap", ["u_tap.", "u_bist."]),
    ("record", ["u_record_buffer."]),
    ("output", ["u_output."]),
]
THIRDS = {"address": "addr", "attributes": "attr", "start time": "time"}


def region_name(x, y, found, core):
    for name, box in found:
        if box[0] <= x <= box[2] and box[1] <= y <= box[3]:
            if name == "west strip":
                quarter = min(3, int((core[3] - y) / ((core[3] - core[1]) / 4)))
                return f"lane{quarter}_input"
            match = re.match(r"lane (\d) (.+)$", name)
            if match:
                return f"lane{match.group(1)}_{THIRDS[match.group(2)]}"
            if name.startswith("record channel"):
                return "record"
            return {"merge column": "merge", "output strip": "output"}[name]
    sys.exit(f"spare_sites: the point ({x:.1f}, {y:.1f}) lies in no region")


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    platform, sram = os.environ["PLATFORM_DIR"], os.environ["SRAM_DIR"]
    rams = os.environ["RAM_MASTERS"].split()
    macros = lef_macros([f"{platform}/lef/sg13g2_stdcell.lef"] + [f"{sram}/lef/{ram}.lef" for ram in rams])
    layout = read_def(sys.argv[1])
    components = layout["components"]
    rows = layout["rows"]
    row_height = macros["sg13g2_inv_1"]["height"]
    core = (min(r[0] for r in rows), min(r[1] for r in rows),
            max(r[0] + r[2] * r[3] for r in rows), max(r[1] + row_height for r in rows))

    # RAM boxes and the floorplan regions
    boxes, tables, records = {}, {}, {}
    for name, (master, x, y, orient) in components.items():
        if master not in rams:
            continue
        width, height = macros[master]["width"], macros[master]["height"]
        boxes[name] = (x, y, x + width, y + height)
        match = re.match(r"u_lane(\d)\.(?:\w+\.)*u_table_(addr|attr|time)\.u_ram$", name)
        if match:
            tables[(int(match.group(1)), ["addr", "attr", "time"].index(match.group(2)))] = name
        match = re.match(r"u_record_buffer\.u_slice(\d)\.u_ram$", name)
        if match:
            records[int(match.group(1))] = name
    if len(tables) != 12 or len(records) != 6:
        sys.exit(f"spare_sites: found {len(tables)} table and {len(records)} record RAMs, where 12 and 6 are planned")
    found = regions(core, boxes, tables, records)

    # row points on a raster, less blockages and RAMs
    columns = int((core[2] - core[0]) / GRID) + 1
    lines = int((core[3] - core[1]) / GRID) + 1
    on_row = numpy.zeros((lines, columns), dtype=bool)
    for x0, y0, count, step in rows:
        line = int((y0 + row_height / 2 - core[1]) / GRID)
        first = int(numpy.ceil((x0 - core[0]) / GRID))
        last = int((x0 + count * step - core[0]) / GRID)
        on_row[line, first:last + 1] = True
    for box in list(boxes.values()) + layout["blockages"]:
        c0 = max(0, int(numpy.ceil((box[0] - core[0]) / GRID)))
        c1 = min(columns - 1, int((box[2] - core[0]) / GRID))
        l0 = max(0, int(numpy.ceil((box[1] - core[1]) / GRID)))
        l1 = min(lines - 1, int((box[3] - core[1]) / GRID))
        on_row[l0:l1 + 1, c0:c1 + 1] = False
    xs = core[0] + GRID * numpy.arange(columns)
    ys = core[1] + GRID * numpy.arange(lines)

    # Free room around each raster point: the gaps between placed cells along each row, counted as row area and
    # as places wide enough for a spare flop, which needs the widest gap of the cluster.
    occupied = {}
    for name, (master, x, y, orient) in components.items():
        if x is None or master in rams or master.startswith(PHYSICAL):
            continue
        occupied.setdefault(round(y, 3), []).append((x, x + macros[master]["width"]))
    free = numpy.zeros((lines, columns))
    flop_places = numpy.zeros((lines, columns))
    blocked = list(boxes.values()) + layout["blockages"]
    for x0, y0, count, step in rows:
        spans = sorted(occupied.get(round(y0, 3), []) + [(b[0], b[2]) for b in blocked if b[1] < y0 + 1 and b[3] > y0 + 1])
        line = int((y0 + row_height / 2 - core[1]) / GRID)
        left, right = x0, x0 + count * step
        for start, end in spans + [(right, right)]:
            start = min(start, right)
            if start > left:
                column = min(columns - 1, int(((left + start) / 2 - core[0]) / GRID))
                free[line, column] += (start - left) * row_height
                flop_places[line, column] += int((start - left) / FLOP_WIDTH)
            left = max(left, end)
            if left >= right:
                break
    free[~on_row] = 0.0

    def window(values, size):
        padded = numpy.pad(values, size)
        total = numpy.zeros((lines, columns))
        for dy in range(-size, size + 1):
            for dx in range(-size, size + 1):
                total += padded[size + dy:size + dy + lines, size + dx:size + dx + columns]
        return total

    free_around = window(free, FREE_WINDOW)
    flops_around = window(flop_places, FLOP_WINDOW)
    fits = on_row & (free_around >= 2 * CLUSTER_AREA) & (flops_around >= 2)
    points_y, points_x = numpy.nonzero(on_row)
    fitting = fits[points_y, points_x]
    flop_room = numpy.minimum(flops_around, 2)[points_y, points_x]
    free_room = free_around[points_y, points_x]

    def reach_from(x, y):
        return numpy.abs(xs[points_x] - x) + numpy.abs(ys[points_y] - y)

    def nearest_point(x, y):
        distance = reach_from(x, y)
        distance[~fitting] = numpy.inf
        index = int(numpy.argmin(distance))
        return float(xs[points_x[index]]), float(ys[points_y[index]])

    # units of the data flow, at the median of their registers, moved to the nearest row point with room
    sites = []
    for region, prefixes in ANCHORS:
        places = [(x, y) for name, (master, x, y, _) in components.items()
                  if x is not None and name.startswith(tuple(prefixes)) and master.startswith("sg13g2_sdfrbpq")]
        if not places:
            sys.exit(f"spare_sites: no register of {region} ({' '.join(prefixes)}) in the layout")
        x, y = nearest_point(float(numpy.median([p[0] for p in places])), float(numpy.median([p[1] for p in places])))
        sites.append((region, x, y, "unit"))

    # Greedy cover: the uncovered row point that the fewest row points lie near (a corner or the end of a strip)
    # is taken first, and its cluster goes where it reaches the most uncovered points, so that clusters stand
    # inwards from the edges and leave no slivers.
    radius = int(REACH / GRID)
    offsets = [(dy, dx) for dy in range(-radius, radius + 1) for dx in range(-radius, radius + 1)
               if abs(dx) + abs(dy) <= radius]

    def around(values):
        padded = numpy.pad(values, radius)
        total = numpy.zeros((lines, columns))
        for dy, dx in offsets:
            total += padded[radius + dy:radius + dy + lines, radius + dx:radius + dx + columns]
        return total

    crowd = around(on_row.astype(float))[points_y, points_x]
    distance = numpy.full(points_x.shape, numpy.inf)
    for _, x, y, _ in sites:
        distance = numpy.minimum(distance, reach_from(x, y))
    while (distance > REACH).any():
        far = numpy.nonzero(distance > REACH)[0]
        hardest = far[int(numpy.argmin(crowd[far]))]
        uncovered = numpy.zeros((lines, columns))
        uncovered[points_y[far], points_x[far]] = 1.0
        gain = around(uncovered)[points_y, points_x]
        gain[reach_from(float(xs[points_x[hardest]]), float(ys[points_y[hardest]])) > REACH] = -1.0
        # a place with room if the reach allows one, else the roomiest place within reach
        roomy = numpy.where(fitting, gain, -1.0)
        if roomy.max() > 0:
            best = int(numpy.argmax(roomy))
        else:
            best = int(numpy.argmax(numpy.where(gain >= 0, flop_room * 1e4 + free_room, -1.0)))
        x, y = float(xs[points_x[best]]), float(ys[points_y[best]])
        sites.append((region_name(x, y, found, core), x, y, "cover"))
        distance = numpy.minimum(distance, reach_from(x, y))

    # reach measured on row points every 5 um along each row's middle
    exact_x, exact_y = [], []
    for x0, y0, count, step in rows:
        along = numpy.append(numpy.arange(x0 + STEP / 2, x0 + count * step, STEP), x0 + count * step)
        exact_x.append(along)
        exact_y.append(numpy.full(along.shape, y0 + row_height / 2))
    exact_x, exact_y = numpy.concatenate(exact_x), numpy.concatenate(exact_y)
    kept = numpy.ones(exact_x.shape, dtype=bool)
    for box in list(boxes.values()) + layout["blockages"]:
        kept &= ~((exact_x > box[0]) & (exact_x < box[2]) & (exact_y > box[1]) & (exact_y < box[3]))
    exact = numpy.full(exact_x[kept].shape, numpy.inf)
    for _, x, y, _ in sites:
        exact = numpy.minimum(exact, numpy.abs(exact_x[kept] - x) + numpy.abs(exact_y[kept] - y))

    # numbered within each region from the north-west
    numbered = []
    for region in sorted({site[0] for site in sites}):
        own = sorted((site for site in sites if site[0] == region), key=lambda site: (-site[2], site[1]))
        numbered += [(region, index, x, y, kind) for index, (_, x, y, kind) in enumerate(own)]
    with open(sys.argv[2], "w") as table:
        table.write(f"# generated by eco/spare_sites.py from {sys.argv[1]}\n")
        table.write("region\tcluster\tx\ty\tplaced_by\n")
        for region, index, x, y, kind in numbered:
            table.write(f"{region}\t{index}\t{x:.2f}\t{y:.2f}\t{kind}\n")
    cramped = [(region, x, y) for region, x, y, _ in sites if not fits[int((y - core[1]) / GRID), int((x - core[0]) / GRID)]]
    for region, x, y in cramped:
        print(f"spare_sites: a cluster of {region} at ({x:.1f}, {y:.1f}) has less room than planned")
    print(f"spare_sites: {len(sites)} clusters, {sum(s[3] == 'unit' for s in sites)} at units, {len(cramped)} without "
          f"room, "
          f"largest reach {exact.max():.1f} um on the rows ({distance.max():.1f} um on the raster, plan {REACH:.0f} um)")


if __name__ == "__main__":
    main()
