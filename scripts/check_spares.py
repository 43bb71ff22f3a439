#!/usr/bin/env python3
import argparse
import os
import pathlib
import re
import sys

import numpy

from check_floorplan import lef_macros, ram_box, read, read_def, regions

SPARE_NAME = re.compile(r"^spare_(?P<region>.+)_(?P<cluster>\d+)_(?P<cell>[a-z]+\d+)$")
KIND_MASTER = {
    "flop": "sg13g2_sdfrbpq_1", "mux": "sg13g2_mux2_1", "nand": "sg13g2_nand2_1", "nor": "sg13g2_nor2_1",
    "and": "sg13g2_and2_1", "or": "sg13g2_or2_1", "xor": "sg13g2_xor2_1", "inv": "sg13g2_inv_1",
    "delay": "sg13g2_dlygate4sd3_1", "buf": "sg13g2_buf_8", "tielo": "sg13g2_tielo", "tiehi": "sg13g2_tiehi",
}
KIND_COUNT = {"flop": 2, "mux": 1, "nand": 2, "nor": 2, "and": 1, "or": 1, "xor": 1, "inv": 2, "delay": 1,
              "buf": 1, "tielo": 4, "tiehi": 1}
CLUSTER_CELLS = {f"{kind}{index}" for kind, count in KIND_COUNT.items() for index in range(count)}
TIE_OUTPUT = {"tielo": "L_LO", "tiehi": "L_HI"}
TIE_HIGH_KINDS = {"nand", "and"}
TIE_LOADS_MAX = 8

LANES = range(4)
REGIONS = ([f"lane{lane}_input" for lane in LANES]
           + [f"lane{lane}_{part}" for lane in LANES for part in ("addr", "attr", "time", "regs", "fifo")]
           + ["merge", "crossing", "tap", "record", "output"])
REQUIRED = [region for region in REGIONS if not region.endswith("_input")]

# Legalization finds a cluster's cells within about 40 um of its position, and up to 85 um in the lane 3 attribute
# third, which is over 0.70 at placement.
SPREAD_MAX = 90.0
REACH_MAX = 250.0
SHARE = (0.005, 0.02)
PHYSICAL = re.compile(r"^sg13g2_(fill|decap)")

# Antenna repair may put a diode on a tie net. A diode is no logic load, so it is counted apart.
DIODE = re.compile(r"^sg13g2_antenna")

# Row points are sampled at every site edge and at nine heights a row, so that no point lies more than 0.24 um
# from a sample in x or 0.24 um in y. The Manhattan distance moves by no more than that, so the reach is exact
# within 0.48 um.
ROW_SAMPLES = 9


def pin_directions(path):
    found = {}
    for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", read(path), re.S | re.M):
        found[match.group(1)] = {pin: direction for pin, body in
                                 re.findall(r"PIN (\S+)(.*?)END \1", match.group(2), re.S)
                                 for direction in re.findall(r"DIRECTION (\w+)", body)[:1]}
    return found


def read_plan(path, failures):
    """Used spares with their functions, freed cells with their notes, and the planned net of each pin."""
    used, freed, pins = {}, {}, {}
    try:
        lines = pathlib.Path(path).read_text().splitlines()
    except OSError as error:
        failures.append(f"can't read the plan {path}: {error.strerror}")
        return used, freed, pins
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        if fields[0] in ("# used", "# freed"):
            if len(fields) != 3 or not fields[1] or not fields[2]:
                failures.append(f"plan line {number} can't be read: {line[:80]}")
            else:
                (used if fields[0] == "# used" else freed)[fields[1]] = fields[2]
        elif line.startswith("#") or not line.strip():
            continue
        elif len(fields) != 3 or not all(fields):
            failures.append(f"plan line {number} can't be read: {line[:80]}")
        else:
            net = fields[2][len("new:"):] if fields[2].startswith("new:") else fields[2]
            pins[(fields[0], fields[1])] = None if net == "none" else net
    if not used:
        failures.append(f"the plan {path} names no used spare")
    return used, freed, pins


def free_spans(low, high, covered):
    """The parts of [low, high] that no open interval of covered takes."""
    spans = []
    for start, end in sorted(covered):
        if start > low:
            spans.append((low, min(start, high)))
        low = max(low, end)
        if low >= high:
            break
    if low <= high:
        spans.append((low, high))
    return [(start, end) for start, end in spans if start <= end]


def reach(rows, row_height, obstacles, positions):
    """The row point farthest from its nearest cluster, as (distance, x, y)."""
    points = numpy.array(sorted(positions))
    xs_cluster, ys_cluster = points[:, 0], points[:, 1]
    worst = (-1.0, None, None)
    for x0, y0, count, step in rows:
        x1, y1 = x0 + count * step, y0 + row_height
        near = [box for box in obstacles if box[0] < x1 and box[2] > x0 and box[1] < y1 and box[3] > y0]
        heights = set(numpy.linspace(y0, y1, ROW_SAMPLES).tolist())
        heights |= {edge for box in near for edge in (box[1], box[3]) if y0 < edge < y1}
        for y in sorted(heights):
            # An obstacle edge on this line leaves a line of no width, so the free part is taken just above the
            # line and just below it.
            sides = []
            if y < y1:
                sides.append([box for box in near if box[1] <= y < box[3]])
            if y > y0:
                sides.append([box for box in near if box[1] < y <= box[3]])
            spans = [(start, end) for covering in sides
                     for start, end in free_spans(x0, x1, [(box[0], box[2]) for box in covering]) if end > start]
            if not spans:
                continue
            xs = numpy.concatenate([numpy.append(numpy.arange(start, end, step), end) for start, end in spans])

            # nearest cluster by a sweep: the best of those west of x and of those east of it
            offset = numpy.abs(y - ys_cluster)
            west = numpy.concatenate(([numpy.inf], numpy.minimum.accumulate(offset - xs_cluster)))
            east = numpy.concatenate((numpy.minimum.accumulate((offset + xs_cluster)[::-1])[::-1], [numpy.inf]))
            index = numpy.searchsorted(xs_cluster, xs, side="right")
            distance = numpy.minimum(xs + west[index], east[index] - xs)
            best = int(distance.argmax())
            if distance[best] > worst[0]:
                worst = (float(distance[best]), float(xs[best]), float(y))
    return worst


def floorplan_regions(boxes, core):
    tables, records = {}, {}
    for name in boxes:
        match = re.match(r"u_lane(\d)\.(?:\w+\.)*u_table_(addr|attr|time)\.u_ram$", name)
        if match:
            tables[(int(match.group(1)), ["addr", "attr", "time"].index(match.group(2)))] = name
        match = re.match(r"u_record_buffer\.u_slice(\d)\.u_ram$", name)
        if match:
            records[int(match.group(1))] = name
    if len(tables) != 12 or len(records) != 6:
        return []
    return regions(core, boxes, tables, records)


def main():
    parser = argparse.ArgumentParser(description="spare cell clusters of a layout")
    parser.add_argument("def_file")
    parser.add_argument("--marks", required=True, help="instances marked do-not-touch, one a line")
    parser.add_argument("--map", help="spare map to write")
    parser.add_argument("--regions", help="regions that must hold a cluster, comma separated")
    parser.add_argument("--used", help="plan of a metal-only change: the spares it uses and the cells it frees")
    args = parser.parse_args()

    platform = os.environ.get("PLATFORM_DIR")
    sram = os.environ.get("SRAM_DIR")
    rams = os.environ.get("RAM_MASTERS", "").split()
    if not platform or not sram or not rams:
        sys.exit("check_spares: PLATFORM_DIR, SRAM_DIR and RAM_MASTERS must be set")
    stdcell_lef = f"{platform}/lef/sg13g2_stdcell.lef"
    macros = lef_macros([stdcell_lef] + [f"{sram}/lef/{ram}.lef" for ram in rams])
    directions = pin_directions(stdcell_lef)
    if not pathlib.Path(args.def_file).is_file():
        sys.exit(f"check_spares: can't read {args.def_file}")
    layout = read_def(args.def_file)
    components = layout["components"]
    failures = []
    used, freed, planned = read_plan(args.used, failures) if args.used else ({}, {}, {})

    rows = layout["rows"]
    if not rows:
        sys.exit(f"check_spares: {args.def_file} has no rows")
    row_height = macros["sg13g2_inv_1"]["height"]
    core = (min(r[0] for r in rows), min(r[1] for r in rows),
            max(r[0] + r[2] * r[3] for r in rows), max(r[1] + row_height for r in rows))

    # sort the cells
    unknown = sorted({c[0] for c in components.values() if c[0] not in macros})
    if unknown:
        sys.exit(f"check_spares: masters with no LEF size: {' '.join(unknown[:5])}")
    boxes = {}
    spares = {}
    base_area, base_cells = 0.0, 0
    for name, (master, x, y, orient) in components.items():
        if master in rams:
            if x is not None:
                boxes[name] = ram_box(components[name], macros[master])
            continue
        if name.startswith("spare_"):
            spares[name] = master
        elif not PHYSICAL.match(master) and x is not None:
            base_area += macros[master]["width"] * macros[master]["height"]
            base_cells += 1

    # names and masters
    clusters = {}
    kind_of = {}
    for name, master in sorted(spares.items()):
        match = SPARE_NAME.match(name)
        if not match:
            failures.append(f"{name} does not parse as spare_<region>_<cluster>_<cell>")
            continue
        region, cell = match.group("region"), match.group("cell")
        if region not in REGIONS:
            failures.append(f"{name} names {region}, which is no spare region")
            continue
        key = (region, int(match.group("cluster")))
        clusters.setdefault(key, {})[cell] = name
        kind = re.match(r"[a-z]+", cell).group(0)
        if kind in KIND_MASTER:
            kind_of[name] = (kind, key)
            if master != KIND_MASTER[kind]:
                failures.append(f"{name} is {master}, where {kind} is {KIND_MASTER[kind]}")

    def label(key):
        return f"{key[0]}_{key[1]}"

    # mix of each cluster
    for key, cells in sorted(clusters.items()):
        for cell in sorted(CLUSTER_CELLS - cells.keys()):
            failures.append(f"cluster {label(key)} lacks {cell}")
        for cell in sorted(cells.keys() - CLUSTER_CELLS):
            failures.append(f"cluster {label(key)} has an extra {cell}")

    # ties and open outputs
    pin_net = {}
    net_pins = {}
    for net, pins in layout["connections"].items():
        for inst, pin in pins:
            pin_net[(inst, pin)] = net
            net_pins.setdefault(net, []).append((inst, pin))
    for name, (kind, key) in sorted(kind_of.items()):
        for pin, direction in sorted(directions.get(spares[name], {}).items()):
            net = pin_net.get((name, pin))
            if name in used and (name, pin) in planned:
                if net != planned[(name, pin)]:
                    failures.append(f"used spare {name} pin {pin} is on {f'net {net}' if net else 'no net'}, where the "
                                    f"plan puts it on {planned[(name, pin)] or 'no net'}")
                continue
            if direction == "OUTPUT" and kind not in TIE_OUTPUT:
                if net is not None:
                    failures.append(f"{name} pin {pin} is on net {net}")
                continue
            if direction != "INPUT":
                continue
            if net is None:
                failures.append(f"{name} pin {pin} is not connected")
                continue
            ties = [inst for inst, tie_pin in net_pins[net] if inst in kind_of and kind_of[inst][1] == key
                    and tie_pin == TIE_OUTPUT.get(kind_of[inst][0])]
            if not ties:
                failures.append(f"{name} pin {pin} is on net {net}, which no tie cell of cluster {label(key)} drives")
                continue
            wanted = "tie-high" if kind in TIE_HIGH_KINDS else "tie-low"
            found = "tie-high" if kind_of[ties[0]][0] == "tiehi" else "tie-low"
            if found != wanted:
                failures.append(f"{name} pin {pin} is on {found} net {net}, where {kind} takes {wanted}")
    diodes = 0
    for name, (kind, key) in sorted(kind_of.items()):
        if kind not in TIE_OUTPUT or name in used:
            continue
        net = pin_net.get((name, TIE_OUTPUT[kind]))
        if net is None:
            continue
        loads = [(inst, pin) for inst, pin in net_pins[net] if (inst, pin) != (name, TIE_OUTPUT[kind])]
        on_diodes = [(inst, pin) for inst, pin in loads if DIODE.match(components.get(inst, ("",))[0])]
        diodes += len(on_diodes)
        loads = [load for load in loads if load not in on_diodes]
        for inst, pin in loads:
            spare_input = (inst in kind_of and kind_of[inst][1] == key
                           and directions.get(spares[inst], {}).get(pin) == "INPUT")
            if not spare_input:
                failures.append(f"tie net {net} of {name} carries {inst}/{pin}, which is no spare input of "
                                f"cluster {label(key)}")
        if len(loads) > TIE_LOADS_MAX:
            failures.append(f"tie net {net} of {name} has {len(loads)} loads, over {TIE_LOADS_MAX}")

    # the plan's cells
    for name in sorted(used):
        if name not in spares:
            failures.append(f"the plan uses {name}, which is no spare of the layout")
        elif not any(inst == name for inst, _ in planned):
            failures.append(f"the plan uses {name} but connects none of its pins")
    for inst, pin in sorted(planned):
        if inst in spares and inst not in used:
            failures.append(f"the plan connects {inst} pin {pin} but does not list {inst} as used")
    for name in sorted(freed):
        if name not in components or name in spares:
            failures.append(f"the plan frees {name}, which is no cell of the layout outside the spares")
            continue
        for pin, direction in sorted(directions.get(components[name][0], {}).items()):
            net = pin_net.get((name, pin))
            if direction == "OUTPUT" and net is not None:
                failures.append(f"freed cell {name} pin {pin} is on net {net}")

    # cluster positions and spread
    centres = {}
    for name in spares:
        master, x, y, orient = components[name]
        if x is None:
            failures.append(f"{name} is not placed")
            continue
        width, height = macros[master]["width"], macros[master]["height"]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        centres[name] = (x + width / 2, y + height / 2)
    positions = {}
    for key, cells in sorted(clusters.items()):
        placed = [centres[name] for name in cells.values() if name in centres]
        if not placed:
            continue
        positions[key] = (sum(p[0] for p in placed) / len(placed), sum(p[1] for p in placed) / len(placed))
        for name in sorted(cells.values()):
            if name not in centres:
                continue
            spread = abs(centres[name][0] - positions[key][0]) + abs(centres[name][1] - positions[key][1])
            if spread > SPREAD_MAX:
                failures.append(f"{name} is {spread:.1f} um from the position of cluster {label(key)}, "
                                f"over {SPREAD_MAX:.0f}")

    # A used spare is no longer on offer, so the reach is measured from the cells still free.
    free_positions = {}
    for key, cells in sorted(clusters.items()):
        placed = [centres[name] for name in cells.values() if name in centres and name not in used]
        if placed:
            free_positions[key] = (sum(p[0] for p in placed) / len(placed), sum(p[1] for p in placed) / len(placed))

    # regions that must hold a cluster
    required = args.regions.split(",") if args.regions else REQUIRED
    held = {key[0] for key in clusters}
    for region in required:
        if region not in held:
            failures.append(f"region {region} has no cluster")

    # do-not-touch marks
    try:
        marked = {line.strip().replace("\\", "") for line in pathlib.Path(args.marks).read_text().splitlines()}
    except OSError as error:
        failures.append(f"can't read the marks file {args.marks}: {error.strerror}")
        marked = None
    if marked is not None:
        unmarked = sorted(set(spares) - marked)
        if unmarked:
            failures.append(f"{len(unmarked)} spares are not in the marks file, such as {unmarked[0]}")

    # table by region
    cell_area = {name: macros[master]["width"] * macros[master]["height"] for name, master in spares.items()}
    used_cells = {name for name in used if name in spares}
    used_column = f"{'used':>6}" if args.used else ""
    print(f"{'region':<16}{'clusters':>9}{'cells':>7}{'area um2':>11}{used_column}")
    for region in REGIONS:
        keys = [key for key in clusters if key[0] == region]
        if not keys:
            continue
        names = [name for key in keys for name in clusters[key].values()]
        used_column = f"{len(used_cells.intersection(names)):>6}" if args.used else ""
        print(f"{region:<16}{len(keys):>9}{len(names):>7}{sum(cell_area[n] for n in names):>11.1f}{used_column}")
    spare_area = sum(cell_area.values())
    share = spare_area / base_area if base_area else 0.0
    print(f"{'total':<16}{len(clusters):>9}{len(spares):>7}{spare_area:>11.1f}  {100 * share:.2f}% of the "
          "standard-cell area")
    print(f"standard-cell area: {base_area:.1f} um2 in {base_cells} placed cells that are not spares, fill or decap")
    print(f"antenna diodes on tie nets: {diodes}")

    # used spares count as logic, and the provision is what is left
    used_area = sum(cell_area[name] for name in used_cells)
    free_area = spare_area - used_area
    if used_area + base_area:
        share = free_area / (base_area + used_area)
    if args.used:
        used_clusters = {kind_of[name][1] for name in used_cells if name in kind_of}
        print(f"used spares: {len(used_cells)} in {len(used_clusters)} clusters, {used_area:.1f} um2, "
              f"freed cells: {len(freed)}")
        print(f"unused spares: {len(spares) - len(used_cells)}, {free_area:.1f} um2, {100 * share:.2f}% of the "
              "standard-cell area with the used spares in it")
    if not SHARE[0] <= share <= SHARE[1]:
        failures.append(f"{'unused spare' if args.used else 'spare'} area is {100 * share:.2f}% of the "
                        f"standard-cell area, outside {100 * SHARE[0]:.1f}% to {100 * SHARE[1]:.1f}%")

    # reach over the rows, less blockages and RAMs
    positions = free_positions
    if not positions:
        failures.append("no spare cluster is placed, so the reach can't be measured")
    else:
        distance, x, y = reach(rows, row_height, list(boxes.values()) + layout["blockages"], list(positions.values()))
        if x is None:
            failures.append("every row is under a blockage or a RAM, so the reach can't be measured")
        else:
            nearest = min(positions, key=lambda k: abs(positions[k][0] - x) + abs(positions[k][1] - y))
            where = next((f" in the {name}" for name, box in floorplan_regions(boxes, core)
                          if box[0] <= x <= box[2] and box[1] <= y <= box[3]), "")
            print(f"reach{' of the unused spares' if args.used else ''}: {distance:.2f} um at ({x:.2f}, {y:.2f})"
                  f"{where}, nearest cluster {label(nearest)} (limit {REACH_MAX:.0f})")
            if distance > REACH_MAX:
                failures.append(f"reach {distance:.2f} um at ({x:.2f}, {y:.2f}), over {REACH_MAX:.0f}")

    # The map of a changed layout gives each spare's use, and lists the freed cells after the spares.
    if args.map:
        with open(args.map, "w") as table:
            sources = f"{args.def_file} and {args.used}" if args.used else args.def_file
            table.write(f"# generated by scripts/check_spares.py from {sources}\n")
            table.write("name\tcell\tx\ty\torientation\tregion\tcluster" + ("\tuse\n" if args.used else "\n"))
            for name in sorted(spares):
                master, x, y, orient = components[name]
                match = SPARE_NAME.match(name)
                place = f"{x:.3f}\t{y:.3f}\t{orient}" if x is not None else "-\t-\t-"
                region, cluster = (match.group("region"), match.group("cluster")) if match else ("-", "-")
                use = f"\t{used.get(name, '-')}" if args.used else ""
                table.write(f"{name}\t{master}\t{place}\t{region}\t{cluster}{use}\n")
            for name in sorted(freed):
                if name not in components:
                    continue
                master, x, y, orient = components[name]
                place = f"{x:.3f}\t{y:.3f}\t{orient}" if x is not None else "-\t-\t-"
                table.write(f"{name}\t{master}\t{place}\t-\t-\tfreed: {freed[name]}\n")
        freed_text = f" and {len(freed)} freed cells" if args.used else ""
        print(f"spare map: {len(spares)} spares{freed_text} in {args.map}")

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print(f"check_spares: {len(failures)} failed")
        sys.exit(1)
    print("check_spares: passed")


if __name__ == "__main__":
    main()
