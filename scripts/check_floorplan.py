#!/usr/bin/env python3
"""Hold a floorplanned, placed or routed layout, and the flow's settings, to the floorplan targets.

usage: check_floorplan.py STAGE_DIR [--placed | --final] [--density]

STAGE_DIR holds the stage's DEF (tabouret_bcr.def) and, after the floorplan, its pin list (pin_order.tsv). The
kit's LEF files are found from PLATFORM_DIR, SRAM_DIR and RAM_MASTERS, as the flow finds them. Every failed
target is printed, and the exit code is 1 if there is one; a file that can't be read fails too. A placed layout's
density by region is printed, and with --density a placed stage also fails a region over the bar. The flow's
stage gates leave that bar to the project's own checks.
"""
import math
import os
import pathlib
import re
import sys

TOP = "tabouret_bcr"
SETTINGS = pathlib.Path("flow/settings.tcl")
PIN_ORDER = pathlib.Path("flow/pin_order.tsv")

# targets of the floorplan
UTILIZATION = (0.60, 0.64)
PLACED_UTILIZATION_MAX = 0.72
REGION_DENSITY_MAX = 0.70
ASPECT = (1.9, 2.1)
TABLE_WEST_EDGE = (435.0, 465.0)
TABLE_EAST_EDGE_MAX = 2620.0
RECORD_EAST_STRIP = (120.0, 150.0)
PAIR_GAP = (4.0, 6.0)
CLOCK_FROM_MIDDLE = 0.05
TOP_SIGNAL_LAYER = "Metal5"
LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
TAPS_PER_RAIL = 5
SCAN_FLOP = "sg13g2_sdfrbpq_"
LOCKUP = "sg13g2_dllrq_"
CHAINS = 16
CHAIN_RATIO_MAX = 1.02
SETTING_TARGETS = {
    "core_utilization": lambda v: float(v) == 0.62,
    "core_aspect": lambda v: float(v) == 2.0,
    "signal_layers": lambda v: v == "Metal2-Metal5",
    "clock_layers": lambda v: v.endswith("-Metal5"),
    "cts_cluster_size": lambda v: int(v) <= 8,
    "hold_slack_margin": lambda v: float(v) >= 0.03,
    "fill_cells": lambda v: "decap" not in v,
    "scan_chains": lambda v: int(v) == 16,
}

AHB_TAP = {"hclk", "hresetn", "hsel", "haddr", "htrans", "hwrite", "hsize", "hwdata", "hready", "hreadyout",
           "hrdata", "hresp", "tck", "tms", "tdi", "tdo", "trst_n"}


class Failures(list):
    def check(self, ok, text):
        if not ok:
            self.append(text)


def read(path):
    try:
        return pathlib.Path(path).read_text()
    except OSError as error:
        sys.exit(f"check_floorplan: can't read {path}: {error}")


def lef_macros(paths):
    """Macro sizes and, for blocks, the edge that holds every signal pin in the unturned macro."""
    macros = {}
    for path in paths:
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", read(path), re.S | re.M):
            name, body = match.groups()
            width, height = map(float, re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body).groups())
            edge = None
            if re.search(r"CLASS BLOCK", body):
                lows = set()
                for pin in re.finditer(r"PIN (\S+)(.*?)END \1", body, re.S):
                    if "USE SIGNAL" in pin.group(2):
                        for rect in re.findall(r"RECT ([\d.\s-]+);", pin.group(2)):
                            lows.add(float(rect.split()[1]))
                edge = "south" if lows == {0.0} else None
            macros[name] = {"width": width, "height": height, "pin_edge": edge}
    return macros


def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    return match.group(1) if match else ""


def read_def(path):
    text = read(path)
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]

    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (\S+) (\S+) \S+ DO (\d+) BY \d+ STEP (\S+) \S+ ;", text, re.M):
        x, y, count, step = match.groups()
        rows.append((float(x) / units, float(y) / units, int(count), float(step) / units))

    components = {}
    for entry in section(text, "COMPONENTS").split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(\S+)\s+(\S+)\s*\)\s+(\S+)",
                          entry, re.S)
        if match:
            name, master, _, x, y, orient = match.groups()
            components[name.replace("\\", "")] = (master, float(x) / units, float(y) / units, orient)
        else:
            match = re.search(r"-\s+(\S+)\s+(\S+)", entry)
            if match:
                components[match.group(1).replace("\\", "")] = (match.group(2), None, None, None)

    pins = {}
    shape = re.compile(r"\+ LAYER (\S+) \( (\S+) (\S+) \) \( (\S+) (\S+) \)\s+"
                       r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (\S+) (\S+) \) (\S+)")
    for entry in section(text, "PINS").split(";"):
        name = re.search(r"-\s+(\S+)", entry)
        if not name:
            continue
        special = bool(re.search(r"\+ USE (POWER|GROUND)", entry))
        shapes = pins.setdefault(name.group(1).replace("\\", ""), [])
        for match in shape.finditer(entry):
            layer = match.group(1)
            x0, y0, x1, y1, px, py = (float(v) / units for v in match.groups()[1:7])
            cx, cy = (x0 + x1) / 2, (y0 + y1) / 2
            cx, cy = {"N": (cx, cy), "S": (-cx, -cy), "E": (cy, -cx), "W": (-cy, cx)}.get(match.group(8), (cx, cy))
            shapes.append((layer, px + cx, py + cy, special))

    blockages = [tuple(float(v) / units for v in m.groups()) for m in
                 re.finditer(r"- PLACEMENT(?: \+ \S+(?: \S+)?)* RECT \( (\S+) (\S+) \) \( (\S+) (\S+) \)",
                             section(text, "BLOCKAGES"))]
    nets = section(text, "NETS")
    special = section(text, "SPECIALNETS")
    connections = {}
    for match in re.finditer(r"^\s*- (\S+)(.*?);\s*$", nets, re.S | re.M):
        head = match.group(2).split("+", 1)[0]
        connections[match.group(1).replace("\\", "")] = [
            (inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", head)]
    return {"die": die, "rows": rows, "components": components, "pins": pins, "blockages": blockages,
            "net_layers": set(re.findall(r"(?:ROUTED|NEW|FIXED) (\w+)", nets)),
            "special_layers": set(re.findall(r"(?:ROUTED|NEW|FIXED|SHIELD) (\w+)", special)),
            "connections": connections, "units": units}


def ram_box(component, macro):
    master, x, y, orient = component
    width, height = macro["width"], macro["height"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def facing(orient, pin_edge):
    """The edge that holds the pins once the macro is turned."""
    turn = {"N": {"south": "south"}, "FS": {"south": "north"}, "S": {"south": "north"}, "FN": {"south": "south"}}
    return turn.get(orient, {}).get(pin_edge)


def regions(core, boxes, tables, records):
    """The placement regions in die coordinates, bounded by the core and the RAMs as the layout has them."""
    table_boxes = [boxes[name] for name in tables.values()]
    west, east = min(b[0] for b in table_boxes), max(b[2] for b in table_boxes)
    columns = [[boxes[tables[(lane, index)]] for lane in range(4)] for index in range(3)]
    cuts = [west]
    for left, right in zip(columns, columns[1:]):
        cuts.append((max(b[2] for b in left) + min(b[0] for b in right)) / 2)
    cuts.append(east)

    middle = (core[1] + core[3]) / 2
    row_a = [boxes[tables[(lane, index)]] for lane in (0, 1) for index in range(3)]
    row_b = [boxes[tables[(lane, index)]] for lane in (2, 3) for index in range(3)]
    bands = [(max(b[3] for b in row_a), core[3]), (middle, min(b[1] for b in row_a)),
             (max(b[3] for b in row_b), middle), (core[1], min(b[1] for b in row_b))]

    # record pairs from north to south leave four channels
    record_boxes = [boxes[records[s]] for s in range(6)]
    record_west, record_east = min(b[0] for b in record_boxes), max(b[2] for b in record_boxes)
    pairs = [record_boxes[s:s + 2] for s in (0, 2, 4)]
    tops = [core[3]] + [min(b[1] for b in pair) for pair in pairs]
    bottoms = [max(b[3] for b in pair) for pair in pairs] + [core[1]]

    found = [("west strip", (core[0], core[1], west, core[3]))]
    for lane, (low, high) in enumerate(bands):
        for index, third in enumerate(("address", "attributes", "start time")):
            found.append((f"lane {lane} {third}", (cuts[index], low, cuts[index + 1], high)))
    found.append(("merge column", (east, core[1], record_west, core[3])))
    for channel, (top, bottom) in enumerate(zip(tops, bottoms)):
        found.append((f"record channel {channel}", (record_west, bottom, record_east, top)))
    found.append(("output strip", (record_east, core[1], core[2], core[3])))
    return found


def covered_area(box, obstacles):
    """The area of box under any of the obstacles, overlaps counted once."""
    clipped = [(max(o[0], box[0]), max(o[1], box[1]), min(o[2], box[2]), min(o[3], box[3])) for o in obstacles]
    clipped = [c for c in clipped if c[0] < c[2] and c[1] < c[3]]
    xs = sorted({x for c in clipped for x in (c[0], c[2])})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((c[1], c[3]) for c in clipped if c[0] <= left and c[2] >= right)
        covered, reach = 0.0, None
        for low, high in spans:
            if reach is None or low > reach:
                covered += high - low
                reach = high
            elif high > reach:
                covered += high - reach
                reach = high
        area += covered * (right - left)
    return area


def trace_chains(layout, chains):
    """Follow each chain from its scan input through scan data and latch inputs, and the buffers that repair put
    on the way, to its scan output."""
    components = layout["components"]
    loads, output_net = {}, {}
    for net, pins in layout["connections"].items():
        for inst, pin in pins:
            master = components.get(inst, ("",))[0]
            if pin in ("SCD", "D", "A"):
                loads.setdefault(net, []).append((inst, pin, master))
            if pin in ("Q", "X", "Y"):
                output_net[inst] = net
    port_net = {pin: net for net, pins in layout["connections"].items() for inst, pin in pins if inst == "PIN"}

    def next_stage(net):
        """The scan loads of a net, behind buffers and pairs of inverters, and the nets on the way."""
        found, nets, reached = [], [(net, 0)], set()
        while nets:
            current, inverted = nets.pop()
            reached.add((current, inverted))
            for inst, pin, master in loads.get(current, []):
                if pin == "SCD" and master.startswith(SCAN_FLOP) or pin == "D" and master.startswith(LOCKUP):
                    found.append((inst, inverted))
                elif pin == "A" and re.match(r"sg13g2_(buf|inv|dlygate4sd\d)_\d+$", master) and inst in output_net:
                    nets.append((output_net[inst], inverted ^ master.startswith("sg13g2_inv")))
        return found, reached

    lengths, seen, faults = {}, set(), []
    for chain in range(chains):
        net = port_net.get(f"scan_in[{chain}]")
        end = port_net.get(f"scan_out[{chain}]")
        length = 0
        while net is not None:
            stage, reached = next_stage(net)
            if not stage and (end, 0) in reached:
                break
            if len(stage) != 1 or stage[0][1] or stage[0][0] in seen:
                faults.append(f"chain {chain} breaks after {length} flops at net {net}")
                break
            inst = stage[0][0]
            seen.add(inst)
            length += components[inst][0].startswith(SCAN_FLOP)
            net = output_net.get(inst)
        if net is None:
            faults.append(f"chain {chain} does not reach scan_out[{chain}]")
        lengths[chain] = length
    # spare flops stay off the chains, and the scan check holds them there
    flops = {name for name, c in components.items() if c[0].startswith(SCAN_FLOP) and not name.startswith("spare_")}
    left = flops - seen
    if left:
        faults.append(f"{len(left)} scan flops are on no chain, such as {sorted(left)[0]}")
    return lengths, faults


def bus_index(name):
    match = re.match(r"(\w+)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def edge_of(x, y, die, core):
    if x < core[0]:
        return "west"
    if x > core[2]:
        return "east"
    if y < core[1]:
        return "south"
    if y > core[3]:
        return "north"
    return "inside"


def main(argv):
    if len(argv) < 2:
        sys.exit(__doc__)
    stage = pathlib.Path(argv[1])
    final = "--final" in argv[2:]
    placed = "--placed" in argv[2:] or final
    density_bar = "--density" in argv[2:]
    failures = Failures()

    platform = os.environ.get("PLATFORM_DIR")
    sram = os.environ.get("SRAM_DIR")
    rams = os.environ.get("RAM_MASTERS", "").split()
    if not platform or not sram or not rams:
        sys.exit("check_floorplan: PLATFORM_DIR, SRAM_DIR and RAM_MASTERS must be set")
    macros = lef_macros([f"{platform}/lef/sg13g2_stdcell.lef"] + [f"{sram}/lef/{ram}.lef" for ram in rams])
    layout = read_def(stage / f"{TOP}.def")
    die = layout["die"]
    components = layout["components"]

    # outline and utilization
    rows = layout["rows"]
    failures.check(rows, "the layout has no rows")
    if not rows:
        report(failures)
    row_height = macros["sg13g2_inv_1"]["height"]
    core = (min(r[0] for r in rows), min(r[1] for r in rows),
            max(r[0] + r[2] * r[3] for r in rows), max(r[1] + row_height for r in rows))
    core_w, core_h = core[2] - core[0], core[3] - core[1]
    aspect = core_w / core_h
    failures.check(ASPECT[0] <= aspect <= ASPECT[1], f"core {core_w:.0f} x {core_h:.0f} um is not twice as wide as tall")
    area = sum(macros[c[0]]["width"] * macros[c[0]]["height"] for c in components.values()
               if c[0] in macros and not c[0].startswith(("sg13g2_fill", "sg13g2_decap")))
    missing = sorted({c[0] for c in components.values() if c[0] not in macros})
    failures.check(not missing, f"masters without a LEF size: {' '.join(missing[:5])}")
    utilization = area / (core_w * core_h)
    low, high = (0.0, PLACED_UTILIZATION_MAX) if placed else UTILIZATION
    failures.check(low <= utilization <= high, f"utilization {utilization:.3f} is outside {low:.2f} to {high:.2f}")

    # RAMs: found by master and name, each pair facing its non-pin edges, pins towards their logic
    tables, records = {}, {}
    for name, component in components.items():
        if component[0] not in rams:
            continue
        match = re.match(r"u_lane(\d)\.(?:\w+\.)*u_table_(addr|attr|time)\.u_ram$", name)
        if match:
            tables[(int(match.group(1)), ["addr", "attr", "time"].index(match.group(2)))] = name
            continue
        match = re.match(r"u_record_buffer\.u_slice(\d)\.u_ram$", name)
        if match:
            records[int(match.group(1))] = name
            continue
        failures.append(f"RAM {name} has no place in the floorplan")
    failures.check(len(tables) == 12 and len(records) == 6,
                   f"found {len(tables)} table RAMs and {len(records)} record RAMs, where 12 and 6 are planned")
    boxes = {}
    for name in list(tables.values()) + list(records.values()):
        component = components[name]
        if component[1] is None:
            failures.append(f"RAM {name} is not placed")
            continue
        boxes[name] = ram_box(component, macros[component[0]])
        failures.check(macros[component[0]]["pin_edge"] == "south",
                       f"{component[0]}: its LEF no longer keeps every signal pin on the south edge")
    if failures:
        report(failures)

    want = {0: "north", 1: "south", 2: "north", 3: "south"}
    for (lane, index), name in tables.items():
        faces = facing(components[name][3], "south")
        failures.check(faces == want[lane], f"{name} faces its pins {faces}, away from lane {lane}")
    for slice_, name in records.items():
        faces = facing(components[name][3], "south")
        failures.check(faces == ("north" if slice_ % 2 == 0 else "south"), f"{name} faces its pins {faces}")
    pairs = [(tables[(u, i)], tables[(u + 1, i)]) for u in (0, 2) for i in range(3)]
    pairs += [(records[s], records[s + 1]) for s in (0, 2, 4)]
    for upper, lower in pairs:
        gap = boxes[upper][1] - boxes[lower][3]
        failures.check(PAIR_GAP[0] <= gap <= PAIR_GAP[1], f"{upper} stands {gap:.2f} um off {lower}")
        failures.check(abs(boxes[upper][0] - boxes[lower][0]) < 0.01, f"{upper} and {lower} are not aligned")
    west = min(boxes[tables[(0, 0)]][0], boxes[tables[(2, 0)]][0]) - core[0]
    east = max(boxes[tables[(1, 2)]][2], boxes[tables[(3, 2)]][2]) - core[0]
    failures.check(TABLE_WEST_EDGE[0] <= west <= TABLE_WEST_EDGE[1], f"the RAM rows start {west:.0f} um into the core")
    failures.check(east <= TABLE_EAST_EDGE_MAX, f"the RAM rows end {east:.0f} um into the core")
    for lane in range(4):
        xs = [boxes[tables[(lane, i)]][0] for i in range(3)]
        failures.check(xs == sorted(xs), f"lane {lane}'s RAMs are not address, attributes, start time from the west")
    strip = core[2] - max(boxes[n][2] for n in records.values())
    failures.check(RECORD_EAST_STRIP[0] <= strip <= RECORD_EAST_STRIP[1], f"the east strip is {strip:.0f} um wide")
    tops = [boxes[records[s]][1] for s in range(6)]
    failures.check(tops == sorted(tops, reverse=True), "record slices do not run from north to south")

    # keep-outs: a blockage over each RAM pair, and no cell inside one
    for upper, lower in pairs:
        box = (boxes[lower][0], boxes[lower][1], boxes[upper][2], boxes[upper][3])
        covered = any(b[0] <= box[0] and b[1] <= box[1] and b[2] >= box[2] and b[3] >= box[3]
                      for b in layout["blockages"])
        failures.check(covered, f"no placement blockage covers {upper} and {lower}")
    placed_cells = [(name, c) for name, c in components.items()
                    if c[1] is not None and c[0] in macros and c[0] not in rams]
    inside = []
    for blockage in layout["blockages"]:
        for name, (master, x, y, _) in placed_cells:
            w, h = macros[master]["width"], macros[master]["height"]
            if x < blockage[2] - 1e-3 and x + w > blockage[0] + 1e-3 and y < blockage[3] - 1e-3 and y + h > blockage[1] + 1e-3:
                inside.append(name)
    failures.check(not inside, f"{len(inside)} cells lie in the RAM keep-outs, such as {' '.join(inside[:3])}")
    if placed:
        unplaced = [name for name, c in components.items() if c[1] is None]
        failures.check(not unplaced, f"{len(unplaced)} cells are not placed, such as {' '.join(unplaced[:3])}")

    # density by region, over the area that RAMs and blockages leave free
    if placed:
        obstacles = list(boxes.values()) + layout["blockages"]
        measured = regions(core, boxes, tables, records)
        cell_area = [0.0] * len(measured)
        counted = 0
        for _, (master, x, y, orient) in placed_cells:
            if master.startswith(("sg13g2_fill", "sg13g2_decap")):
                continue
            width, height = macros[master]["width"], macros[master]["height"]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            cx, cy = x + width / 2, y + height / 2
            for index, (_, box) in enumerate(measured):
                if box[0] <= cx < box[2] and box[1] <= cy < box[3]:
                    cell_area[index] += width * height
                    counted += 1
                    break
        failures.check(counted, "no placed cell lies in a region, so density can't be measured")
        print(f"{'region':<24}{'x (um)':>20}{'y (um)':>20}{'free mm2':>10}{'cell mm2':>10}{'density':>9}")
        for (region, box), cells in zip(measured, cell_area):
            free = (box[2] - box[0]) * (box[3] - box[1]) - covered_area(box, obstacles)
            if free <= 0:
                failures.append(f"{region} has no free area")
                continue
            density = cells / free
            x0, x1 = box[0] - core[0], box[2] - core[0]
            y0, y1 = box[1] - core[1], box[3] - core[1]
            print(f"{region:<24}{x0:>9.2f} to{x1:>8.2f}{y0:>9.2f} to{y1:>8.2f}"
                  f"{free / 1e6:>10.3f}{cells / 1e6:>10.3f}{density:>9.3f}")
            if density_bar and not final:
                failures.check(density <= REGION_DENSITY_MAX,
                               f"{region} is {density:.3f} dense over its free area, above {REGION_DENSITY_MAX:.2f}")
        if final or not density_bar:
            print(f"density: the {REGION_DENSITY_MAX:.2f} bar applies at placement with --density")

    # pins by edge
    signal = {name: shapes[0] for name, shapes in layout["pins"].items() if shapes and not shapes[0][3]}
    unplaced = [name for name, shapes in layout["pins"].items() if not shapes]
    failures.check(not unplaced, f"ports without a pin: {' '.join(unplaced[:5])}")
    trig_width = sum(1 for name in signal if name.startswith("trig_flag["))
    npred = trig_width // 4
    failures.check(4 <= npred <= 12 and trig_width == 4 * npred, f"{trig_width} trigger flags do not fit NPRED 4 to 12")
    mid_a = (boxes[tables[(0, 0)]][1] + boxes[tables[(1, 0)]][3]) / 2
    mid_b = (boxes[tables[(2, 0)]][1] + boxes[tables[(3, 0)]][3]) / 2
    middle = core[1] + core_h / 2
    bands = {0: (mid_a, die[3]), 1: (middle, mid_a), 2: (mid_b, middle), 3: (die[1], mid_b)}
    for name, (layer, x, y, _) in signal.items():
        base, index = bus_index(name)
        edge = edge_of(x, y, die, core)
        failures.check(LAYERS.index(layer) <= LAYERS.index(TOP_SIGNAL_LAYER), f"pin {name} is on {layer}")
        if base in ("tr_data", "tr_valid", "tr_ready", "trig_flag"):
            lane = {"tr_data": index // 128 if index is not None else None, "trig_flag": index // npred if npred else None}.get(base, index)
            failures.check(edge == "west", f"pin {name} is on the {edge} edge, not the west")
            if lane is not None and edge == "west":
                low, high = bands[lane]
                failures.check(low <= y <= high, f"pin {name} lies outside lane {lane}'s band")
        elif base.startswith("rec_"):
            failures.check(edge == "east", f"pin {name} is on the {edge} edge, not the east")
        elif base in ("scan_in", "scan_out"):
            want_edge = "north" if index < 8 else "south"
            failures.check(edge == want_edge, f"pin {name} is on the {edge} edge, not the {want_edge}")
        elif base in AHB_TAP or base in ("clk_core", "rst_core_n", "scan_en"):
            failures.check(edge == "south", f"pin {name} is on the {edge} edge, not the south")
            if base in AHB_TAP:
                low = max(boxes[tables[(3, 2)]][2], boxes[tables[(1, 2)]][2])
                high = min(boxes[n][0] for n in records.values())
                failures.check(low <= x <= high, f"pin {name} is not below the merge column")
        else:
            failures.append(f"pin {name} has no edge in the plan")
    for name in ("clk_core", "rst_core_n"):
        if name not in signal:
            failures.append(f"pin {name} is missing")
            continue
        x = signal[name][1]
        row_b = sorted(boxes[tables[(3, i)]] for i in range(3))
        in_gap = any(row_b[i][2] < x < row_b[i + 1][0] for i in range(2))
        failures.check(in_gap, f"pin {name} is not in line with a gap of RAM row B")
        failures.check(abs(x - (die[0] + die[2]) / 2) <= CLOCK_FROM_MIDDLE * (die[2] - die[0]),
                       f"pin {name} is not near the middle of the south edge")

    # supply taps on TopMetal1, and nothing above Metal5 but the grid
    for supply in ("VDD", "VSS"):
        shapes = layout["pins"].get(supply, [])
        for edge in ("north", "south"):
            count = sum(1 for layer, x, y, _ in shapes if layer == "TopMetal1" and edge_of(x, y, die, core) == edge)
            failures.check(count == TAPS_PER_RAIL, f"{supply} has {count} taps on the {edge} edge")
    high_nets = {layer for layer in layout["net_layers"] if layer in LAYERS
                 and LAYERS.index(layer) > LAYERS.index(TOP_SIGNAL_LAYER)}
    failures.check(not high_nets, f"signal wires on {' '.join(sorted(high_nets))}")
    if final:
        failures.check(layout["net_layers"] & set(LAYERS), "the layout has no routed signal wire")
    failures.check("TopMetal2" not in layout["special_layers"], "the grid draws on TopMetal2")

    # scan chains, stitched after global placement
    if placed:
        lengths, faults = trace_chains(layout, CHAINS)
        failures.extend(faults)
        if lengths and min(lengths.values()) > 0:
            ratio = max(lengths.values()) / min(lengths.values())
            failures.check(ratio <= CHAIN_RATIO_MAX, f"the longest chain is {ratio:.3f} times the shortest")

    # flow settings
    settings = dict(re.findall(r"^set (\w+) (.+)$", read(SETTINGS), re.M))
    for name, target in SETTING_TARGETS.items():
        value = settings.get(name, "").strip("{}")
        try:
            ok = target(value)
        except ValueError:
            ok = False
        failures.check(ok, f"setting {name} = '{value}' misses its target")

    # the hand-off pin list
    order = stage / "pin_order.tsv"
    if order.exists():
        failures.check(PIN_ORDER.exists() and read(order) == read(PIN_ORDER),
                       f"{PIN_ORDER} differs from the floorplan's {order}")
    elif not placed:
        failures.append(f"{order} is missing")

    report(failures, f"{len(components)} cells, utilization {utilization:.3f}, core {core_w:.0f} x {core_h:.0f} um")


def report(failures, summary=""):
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print(f"check_floorplan: {len(failures)} failed")
        sys.exit(1)
    print(f"check_floorplan: passed ({summary})")
    sys.exit(0)


if __name__ == "__main__":
    main(sys.argv)
