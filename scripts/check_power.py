#!/usr/bin/env python3
import argparse
import csv
import math
import os
import pathlib
import re
import sys
from collections import defaultdict

# 2% at 1.25 times the heavier workload is 1.6% at that workload's own power
DROP_PCT_MAX = 1.6
MARGIN = 1.25
DENSITY_SHARE_MAX = 0.7
BIN = 20.0
TOLERANCE = 0.002
# x' = a x + b y and y' = c x + d y for each DEF orientation
ORIENTATIONS = {"N": (1, 0, 0, 1), "S": (-1, 0, 0, -1), "W": (0, -1, 1, 0), "E": (0, 1, -1, 0),
                "FN": (-1, 0, 0, 1), "FS": (1, 0, 0, -1), "FW": (0, 1, 1, 0), "FE": (0, -1, -1, 0)}


def fail(text):
    sys.exit(f"check_power: {text}")


def read(path):
    try:
        return pathlib.Path(path).read_text()
    except OSError as error:
        fail(f"can't read {path}: {error}")


def tech_lef(path):
    """Layers in stack order with their type and DC limit (mA/um or mA a cut), and the LEF's own vias."""
    text = read(path)
    layers = {}
    order = []
    for name, body in re.findall(r"^LAYER\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
        kind = re.search(r"TYPE\s+(\w+)", body)
        if not kind or kind.group(1) not in ("ROUTING", "CUT"):
            continue
        limit = re.search(r"DCCURRENTDENSITY\s+AVERAGE\s+([\d.]+)", body)
        layers[name] = {"type": kind.group(1), "limit_ma": float(limit.group(1)) if limit else None}
        order.append(name)
    vias = {}
    for name, body in re.findall(r"^VIA\s+(\S+)[^\n]*\n(.*?)^END\s+\1", text, re.S | re.M | re.I):
        cuts, metals, cut_layer = [], {}, None
        for layer, shapes in re.findall(r"LAYER\s+(\S+)\s*;(.*?)(?=LAYER|\Z)", body, re.S):
            rects = [tuple(map(float, r)) for r in re.findall(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", shapes)]
            if layers.get(layer, {}).get("type") == "CUT":
                cut_layer, cuts = layer, rects
            elif layer in layers and rects:
                metals[layer] = box_of(rects)
        if cut_layer and len(metals) == 2:
            vias[name] = {"bottom": min(metals, key=order.index), "cut": cut_layer, "cuts": len(cuts),
                          "box": box_of(cuts), "metals": metals}
    return layers, order, vias


def box_of(rects):
    return (min(r[0] for r in rects), min(r[1] for r in rects), max(r[2] for r in rects), max(r[3] for r in rects))


class Shapes:
    """Rectangles of one net and layer, binned for lookup by point."""

    def __init__(self):
        self.bins = defaultdict(list)

    def add(self, box, payload=None):
        for i in range(int(box[0] // BIN), int(box[2] // BIN) + 1):
            for j in range(int(box[1] // BIN), int(box[3] // BIN) + 1):
                self.bins[(i, j)].append((box, payload))

    def overlapping(self, box):
        for i in range(int(box[0] // BIN), int(box[2] // BIN) + 1):
            for j in range(int(box[1] // BIN), int(box[3] // BIN) + 1):
                for other, payload in self.bins.get((i, j), []):
                    if other[0] <= box[2] and box[0] <= other[2] and other[1] <= box[3] and box[1] <= other[3]:
                        yield other, payload

    def at(self, x, y):
        for box, payload in self.bins.get((int(x // BIN), int(y // BIN)), []):
            if box[0] - TOLERANCE <= x <= box[2] + TOLERANCE and box[1] - TOLERANCE <= y <= box[3] + TOLERANCE:
                yield box, payload


def joined_widths(shapes, xa, ya, xb, yb):
    """Widths of the wires that cover an axis-aligned segment between them, or nothing if a gap is left."""
    span = (min(xa, xb), min(ya, yb), max(xa, xb), max(ya, yb))
    along = 0 if ya == yb else 1
    pieces = []
    for box, _ in shapes.overlapping(span):
        across = (ya, box[1], box[3]) if along == 0 else (xa, box[0], box[2])
        if across[1] - TOLERANCE <= across[0] <= across[2] + TOLERANCE:
            pieces.append((box[along], box[along + 2], (box[3] - box[1]) if along == 0 else (box[2] - box[0])))
    reach = span[along]
    widths = []
    for low, high, width in sorted(pieces):
        if low > reach + TOLERANCE:
            break
        if high > reach:
            reach = high
            widths.append(width)
    return [min(widths)] if widths and reach + TOLERANCE >= span[along + 2] else []


def def_vias(text, units, layers, order):
    vias = {}
    match = re.search(r"^VIAS\s+\d+\s*;(.*?)^END VIAS", text, re.S | re.M)
    for entry in (match.group(1).split(";") if match else []):
        name = re.search(r"-\s+(\S+)", entry)
        if not name:
            continue
        rule = re.search(r"\+\s*LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", entry)
        if rule:
            size = [float(v) / units for v in re.search(r"CUTSIZE\s+(\S+)\s+(\S+)", entry).groups()]
            space = [float(v) / units for v in re.search(r"CUTSPACING\s+(\S+)\s+(\S+)", entry).groups()]
            rowcol = re.search(r"ROWCOL\s+(\d+)\s+(\d+)", entry)
            rows, cols = map(int, rowcol.groups()) if rowcol else (1, 1)
            width = cols * size[0] + (cols - 1) * space[0]
            height = rows * size[1] + (rows - 1) * space[1]
            offset = re.search(r"\+\s*ORIGIN\s+(\S+)\s+(\S+)", entry)
            dx, dy = (float(v) / units for v in offset.groups()) if offset else (0.0, 0.0)
            enclosure = re.search(r"ENCLOSURE\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", entry)
            bottom_x, bottom_y, top_x, top_y = (float(v) / units for v in enclosure.groups()) if enclosure else (0,) * 4
            box = (dx - width / 2, dy - height / 2, dx + width / 2, dy + height / 2)
            bottom, cut, top = rule.groups()
            vias[name.group(1)] = {"bottom": min((bottom, top), key=order.index), "cut": cut, "cuts": rows * cols,
                                   "box": box,
                                   "metals": {bottom: (box[0] - bottom_x, box[1] - bottom_y, box[2] + bottom_x, box[3] + bottom_y),
                                              top: (box[0] - top_x, box[1] - top_y, box[2] + top_x, box[3] + top_y)}}
            continue
        cuts, metals = [], defaultdict(list)
        for layer, *coords in re.findall(r"\+\s*RECT\s+(\S+)\s+\(\s*(\S+)\s+(\S+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)", entry):
            rect = tuple(float(v) / units for v in coords)
            if layers.get(layer, {}).get("type") == "CUT":
                cuts.append((layer, rect))
            else:
                metals[layer].append(rect)
        if cuts and len(metals) == 2:
            vias[name.group(1)] = {"bottom": min(metals, key=order.index), "cut": cuts[0][0], "cuts": len(cuts),
                                   "box": box_of([c[1] for c in cuts]),
                                   "metals": {layer: box_of(rects) for layer, rects in metals.items()}}
    return vias


def macro_supply_pins(paths):
    """Power and ground pin rectangles of each macro, by use."""
    macros = {}
    for path in paths:
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", read(path), re.S | re.M):
            size = re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)", body)
            pins = []
            for pin, pin_body in re.findall(r"PIN\s+(\S+)(.*?)END\s+\1", body, re.S):
                use = re.search(r"USE\s+(POWER|GROUND)", pin_body)
                if not use:
                    continue
                for layer, rects in re.findall(r"LAYER\s+(\S+)\s*;(.*?)(?=LAYER|END)", pin_body, re.S):
                    for rect in re.findall(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", rects):
                        pins.append((use.group(1), layer, tuple(map(float, rect))))
            macros[name] = {"size": tuple(map(float, size.groups())), "pins": pins}
    return macros


def place(box, x, y, orient, size):
    width, height = size
    x0, y0, x1, y1 = box
    if orient == "N":
        return (x + x0, y + y0, x + x1, y + y1)
    if orient == "FS":
        return (x + x0, y + height - y1, x + x1, y + height - y0)
    if orient == "S":
        return (x + width - x1, y + height - y1, x + width - x0, y + height - y0)
    if orient == "FN":
        return (x + width - x1, y + y0, x + width - x0, y + y1)
    fail(f"macro orientation {orient} is not handled")


def supply_taps(text, units, uses, def_path):
    """Ports of the supply nets' pins, each with its layer, box and origin in um."""
    taps = defaultdict(list)
    pins = re.search(r"^PINS\s+\d+\s*;(.*?)^END PINS", text, re.S | re.M)
    for entry in (pins.group(1).split(";") if pins else []):
        head = re.search(r"-\s+(\S+)\s+\+\s*NET\s+(\S+)", entry)
        if not head or head.group(2) not in uses:
            continue
        chunks = re.split(r"\+\s*PORT\b", entry)
        for port in chunks[1:] or chunks:
            rects = re.findall(r"\+\s*LAYER\s+(\S+)[^(]*\(\s*(\S+)\s+(\S+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)", port)
            origin = re.search(r"\+\s*(?:FIXED|PLACED|COVER)\s+\(\s*(\S+)\s+(\S+)\s*\)\s+(\S+)", port)
            if not rects or not origin or origin.group(3) not in ORIENTATIONS or "POLYGON" in port:
                fail(f"supply pin {head.group(1)} of {def_path} has a port that is not a placed rectangle")
            x, y = (float(v) / units for v in origin.groups()[:2])
            a, b, c, d = ORIENTATIONS[origin.group(3)]
            for layer, *coords in rects:
                x0, y0, x1, y1 = (float(v) / units for v in coords)
                corners = [(a * px + b * py, c * px + d * py) for px, py in ((x0, y0), (x1, y1))]
                box = (x + min(p[0] for p in corners), y + min(p[1] for p in corners),
                       x + max(p[0] for p in corners), y + max(p[1] for p in corners))
                taps[head.group(2)].append({"layer": layer, "box": box, "at": (x, y), "amps": 0.0, "segments": 0})
    return taps


def within(box, x, y):
    return box[0] - TOLERANCE <= x <= box[2] + TOLERANCE and box[1] - TOLERANCE <= y <= box[3] + TOLERANCE


def supply_shapes(def_path, layers, order, lef_vias, macros, cells):
    """Wires, vias, macro pins and taps of each supply net of a DEF, and the nets' uses."""
    text = read(def_path)
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    vias = dict(lef_vias)
    vias.update(def_vias(text, units, layers, order))
    special = re.search(r"^SPECIALNETS\s+\d+\s*;(.*?)^END SPECIALNETS", text, re.S | re.M)
    if not special:
        fail(f"{def_path} has no special nets")
    wires = defaultdict(Shapes)
    cuts = defaultdict(Shapes)
    uses = {}
    for net, body in re.findall(r"^\s*-\s+(\S+)(.*?);\s*$", special.group(1), re.S | re.M):
        use = re.search(r"\+\s*USE\s+(POWER|GROUND)", body)
        if not use:
            continue
        uses[net] = use.group(1)
        for piece in re.split(r"\+\s*(?:ROUTED|FIXED|COVER|SHIELD\s+\S+)|\bNEW\b", body)[1:]:
            head = re.match(r"\s*(\S+)\s+(\d+)", piece)
            if not head:
                continue
            layer, width = head.group(1), float(head.group(2)) / units
            rect = re.search(r"\+\s*RECT\s+\(\s*(\S+)\s+(\S+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)", piece)
            if rect:
                wires[(net, layer)].add(tuple(float(v) / units for v in rect.groups()))
                continue
            points = []
            for px, py in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", piece):
                x = points[-1][0] if px == "*" else float(px) / units
                y = points[-1][1] if py == "*" else float(py) / units
                points.append((x, y))
            via = re.search(r"\)\s+([A-Za-z_]\w*)(?:\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\S+)\s+(\S+))?\s*$", piece.strip())
            if via:
                name = via.group(1)
                if name not in vias:
                    fail(f"via {name} of {net} has no definition")
                spec = vias[name]
                count_x, count_y = (int(via.group(2)), int(via.group(3))) if via.group(2) else (1, 1)
                step_x, step_y = (float(via.group(4)) / units, float(via.group(5)) / units) if via.group(2) else (0, 0)
                x, y = points[-1]
                for i in range(count_x):
                    for j in range(count_y):
                        cx, cy = x + i * step_x, y + j * step_y
                        # The solver's via nodes need not lie over the cuts, so a via is found by its metal.
                        box = box_of([spec["box"]] + list(spec["metals"].values()))
                        cuts[(net, spec["bottom"])].add((cx + box[0], cy + box[1], cx + box[2], cy + box[3]),
                                                         (name, round(cx, 4), round(cy, 4)))
                        for metal, box in spec["metals"].items():
                            wires[(net, metal)].add((cx + box[0], cy + box[1], cx + box[2], cy + box[3]))
                continue
            half = width / 2
            for (xa, ya), (xb, yb) in zip(points, points[1:]):
                wires[(net, layer)].add((min(xa, xb) - half, min(ya, yb) - half, max(xa, xb) + half, max(ya, yb) + half))

    # supply pins of the macros, which carry their current, and of the cells, which are the cells' own metal
    by_use = {use: net for net, use in uses.items()}
    cell_pins = defaultdict(Shapes)
    components = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    for entry in (components.group(1).split(";") if components else []):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s*(?:PLACED|FIXED)\s+\(\s*(\S+)\s+(\S+)\s*\)\s+(\S+)", entry, re.S)
        if not match:
            continue
        master = match.group(2)
        x, y = float(match.group(3)) / units, float(match.group(4)) / units
        if master in macros:
            for use, layer, box in macros[master]["pins"]:
                if use in by_use:
                    wires[(by_use[use], layer)].add(place(box, x, y, match.group(5), macros[master]["size"]))
        elif master in cells:
            for use, layer, box in cells[master]["pins"]:
                if use in by_use:
                    cell_pins[(by_use[use], layer)].add(place(box, x, y, match.group(5), cells[master]["size"]))
    return wires, cuts, cell_pins, uses, vias, supply_taps(text, units, uses, def_path)


def workload_power(path):
    match = re.search(r"^power_mw\s+([\d.eE+-]+)", read(path), re.M)
    if not match:
        fail(f"{path} gives no power_mw")
    return float(match.group(1))


def main():
    parser = argparse.ArgumentParser(description="static drop and current density of the supply nets")
    parser.add_argument("ir_dir", help="the sign-off run's ir folder, with NET.current.csv and NET.voltage.csv")
    parser.add_argument("def_file")
    parser.add_argument("--workload-power", required=True, help="power of the full-rate search run")
    parser.add_argument("--bist-power", required=True, help="power of the all-RAM self-test run")
    parser.add_argument("--supply", type=float, default=1.2, help="supply at the sign-off power corner (V)")
    parser.add_argument("--tech-lef", help="default: the kit's technology LEF")
    args = parser.parse_args()

    ir_dir = pathlib.Path(args.ir_dir)
    currents = sorted(ir_dir.glob("*.current.csv"))
    if not currents:
        fail(f"no current report in {ir_dir}: run the sign-off ir check on the final layout first")
    for name in ("workload", "bist"):
        path = getattr(args, f"{name}_power")
        if not pathlib.Path(path).is_file():
            fail(f"{path} is missing: the {name} run's power must be known to scale the drop")
    power = {name: workload_power(getattr(args, f"{name}_power")) for name in ("workload", "bist")}
    heavier = max(power, key=power.get)
    ratio = max(1.0, power["bist"] / power["workload"])
    print(f"power: workload {power['workload']:.1f} mW, bist {power['bist']:.1f} mW; {heavier} is heavier, "
          f"so the sign-off run's drop and currents are scaled by {ratio:.3f}")

    pdk = os.environ.get("PDK_ROOT")
    tech = args.tech_lef or (pdk and f"{pdk}/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef")
    if not tech:
        fail("PDK_ROOT or --tech-lef must be given")
    layers, order, lef_vias = tech_lef(tech)
    sram = os.environ.get("SRAM_DIR")
    macros = macro_supply_pins([f"{sram}/lef/{ram}.lef" for ram in os.environ.get("RAM_MASTERS", "").split()]
                               if sram else [])
    cells = macro_supply_pins([f"{pdk}/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"] if pdk else [])
    wires, cuts, cell_pins, uses, vias, taps = supply_shapes(args.def_file, layers, order, lef_vias, macros, cells)

    failures = []
    counted = set()
    for net in sorted(set(taps) - {path.name[:-len(".current.csv")] for path in currents}):
        failures.append(f"{ir_dir / f'{net}.current.csv'} is missing, so the current of the {net} taps is unknown")
    print(f"{'net':6} {'drop mV':>8} {'drop %':>7} {'scaled %':>9} {'limit %':>8}  worst segment of its DC limit, "
          f"at {MARGIN} x {ratio:.3f} of the sign-off current")
    for current_file in currents:
        net = current_file.name[:-len(".current.csv")]
        if net not in uses:
            failures.append(f"{net} is no supply net of {args.def_file}")
            continue

        # static drop
        voltage_file = ir_dir / f"{net}.voltage.csv"
        if not voltage_file.is_file():
            failures.append(f"{voltage_file} is missing")
            continue
        nominal = args.supply if uses[net] == "POWER" else 0.0
        with open(voltage_file) as stream:
            rows = list(csv.DictReader(stream))
        if not rows:
            failures.append(f"{voltage_file} holds no voltage")
            continue
        worst_row = max(rows, key=lambda row: abs(float(row["Voltage"]) - nominal))
        drop = abs(float(worst_row["Voltage"]) - nominal)
        drop_pct = 100 * drop / args.supply
        if drop_pct * ratio > DROP_PCT_MAX:
            failures.append(f"{net} drops {drop_pct * ratio:.2f}% at the heavier workload, at {worst_row['Instance']} "
                            f"({worst_row['X location']}, {worst_row['Y location']})")

        if not taps[net]:
            failures.append(f"{net} has no supply pin in {args.def_file}")
        tap_layers = {tap["layer"] for tap in taps[net]}

        # current density of every wire segment and via
        through_via = defaultdict(float)
        via_spec = {}
        worst = (0.0, "")
        unmatched = []
        segments = 0
        pin_segments = 0
        with open(current_file) as stream:
            reader = csv.reader(stream)
            next(reader, None)
            for row in reader:
                layer_a, layer_b = row[0], row[3]
                xa, ya, xb, yb = float(row[1]), float(row[2]), float(row[4]), float(row[5])
                amps = abs(float(row[6]))
                segments += 1

                # The report gives magnitudes only, so a tap's current is summed over the segments that cross
                # the edge of its port.
                if layer_a in tap_layers or layer_b in tap_layers:
                    for tap in taps[net]:
                        inside_a = layer_a == tap["layer"] and within(tap["box"], xa, ya)
                        inside_b = layer_b == tap["layer"] and within(tap["box"], xb, yb)
                        if inside_a != inside_b:
                            tap["amps"] += amps
                            tap["segments"] += 1

                if layer_a != layer_b:
                    bottom = min((layer_a, layer_b), key=order.index)
                    found = [payload for x, y in ((xa, ya), (xb, yb), ((xa + xb) / 2, (ya + yb) / 2))
                             for _, payload in cuts[(net, bottom)].at(x, y)]
                    if not found:
                        span = (min(xa, xb), min(ya, yb), max(xa, xb), max(ya, yb))
                        near = sorted((math.dist(((box[0] + box[2]) / 2, (box[1] + box[3]) / 2), ((xa + xb) / 2, (ya + yb) / 2)), payload)
                                      for box, payload in cuts[(net, bottom)].overlapping(span))
                        found = [payload for _, payload in near]
                    if not found:
                        unmatched.append(row)
                        continue
                    through_via[found[0]] += amps
                    via_spec[found[0]] = vias[found[0][0]]
                    continue
                if xa == xb and ya == yb:
                    continue
                on_a = any(True for _ in wires[(net, layer_a)].at(xa, ya))
                on_b = any(True for _ in wires[(net, layer_b)].at(xb, yb))
                if not (on_a and on_b) or (xa != xb and ya != yb):
                    # The solver also joins the cells' supply pins to the rails. A pin is the cell's own metal,
                    # which its library sizes for the cell's current, so it is not judged here.
                    in_pin_a = on_a or any(True for _ in cell_pins[(net, layer_a)].at(xa, ya))
                    in_pin_b = on_b or any(True for _ in cell_pins[(net, layer_b)].at(xb, yb))
                    if in_pin_a and in_pin_b:
                        pin_segments += 1
                    else:
                        unmatched.append(row)
                    continue
                widths = [(box[3] - box[1]) if ya == yb else (box[2] - box[0])
                          for box, _ in wires[(net, layer_a)].at(xa, ya)
                          if box[0] - TOLERANCE <= xb <= box[2] + TOLERANCE and box[1] - TOLERANCE <= yb <= box[3] + TOLERANCE]
                if not widths:
                    # a segment can span the joint of two collinear wires, judged then at the narrower one
                    widths = joined_widths(wires[(net, layer_a)], xa, ya, xb, yb)
                if not widths:
                    unmatched.append(row)
                    continue
                limit = layers[layer_a]["limit_ma"]
                if limit is None:
                    failures.append(f"{layer_a} has no DC current limit in {tech}")
                    continue
                share = amps * 1e3 * MARGIN * ratio / (limit * max(widths))
                if share > worst[0]:
                    worst = (share, f"{layer_a} {max(widths):.2f} um at ({xa:g}, {ya:g})")
                if share > DENSITY_SHARE_MAX:
                    failures.append(f"{net} {layer_a} segment at ({xa:g}, {ya:g}) to ({xb:g}, {yb:g}), "
                                    f"{max(widths):.2f} um wide, carries {100 * share:.0f}% of its DC limit")
        for via, amps in through_via.items():
            spec = via_spec[via]
            limit = layers[spec["cut"]]["limit_ma"]
            if limit is None:
                failures.append(f"{spec['cut']} has no DC current limit in {tech}")
                continue
            share = amps * 1e3 * MARGIN * ratio / (limit * spec["cuts"])
            if share > worst[0]:
                worst = (share, f"{spec['cut']} {spec['cuts']} cuts at ({via[1]:g}, {via[2]:g})")
            if share > DENSITY_SHARE_MAX:
                failures.append(f"{net} via {via[0]} at ({via[1]:g}, {via[2]:g}), {spec['cuts']} cuts, carries "
                                f"{100 * share:.0f}% of its DC limit")
        counted.add(net)
        if unmatched:
            row = unmatched[0]
            failures.append(f"{net}: {len(unmatched)} of {segments} segments lie on no wire or via of the layout, "
                            f"such as {row[0]} ({row[1]}, {row[2]}) to {row[3]} ({row[4]}, {row[5]})")
        print(f"{net:6} {1e3 * drop:8.2f} {drop_pct:7.3f} {drop_pct * ratio:9.3f} {DROP_PCT_MAX:8.1f}  "
              f"{100 * worst[0]:.0f}% ({worst[1]}); {segments - pin_segments} segments and vias judged, "
              f"{pin_segments} in cell pins")

    # current of each supply tap
    scale = MARGIN * ratio
    print(f"{'net':6} {'x um':>10} {'y um':>10} {'mA':>8} {'scaled mA':>10}  current from each supply tap into the grid, "
          f"at the sign-off current and at {MARGIN} x {ratio:.3f} of it")
    for net in sorted(taps):
        for tap in taps[net]:
            x, y = tap["at"]
            found = net in counted and tap["segments"]
            if net in counted and not found:
                failures.append(f"no segment of {net}.current.csv leaves the {net} tap at ({x:g}, {y:g})")
            current = f"{1e3 * tap['amps']:8.3f} {1e3 * scale * tap['amps']:10.3f}" if found else f"{'-':>8} {'-':>10}"
            print(f"{net:6} {x:10.3f} {y:10.3f} {current}")
        total = sum(tap["amps"] for tap in taps[net])
        current = f"{1e3 * total:8.2f} {1e3 * scale * total:10.2f}" if net in counted else f"{'-':>8} {'-':>10}"
        print(f"{net:6} {'total':>10} {'':10} {current}")

    shown = failures[:20]
    for failure in shown:
        print(f"FAIL {failure}")
    if len(failures) > len(shown):
        print(f"FAIL and {len(failures) - len(shown)} more")
    if failures:
        print(f"check_power: {len(failures)} failed")
        sys.exit(1)
    print("check_power: passed")


if __name__ == "__main__":
    main()
