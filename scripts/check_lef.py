#!/usr/bin/env python3
"""Check a LEF abstract of the block against its layout, pin order, netlist and supply taps.

usage: check_lef.py LEF --def DEF --pins PIN_ORDER [--netlist NETLIST] [--settings SETTINGS]

The die and the core come from the DEF's outline and rows, and the taps from the grid's rule in the settings.
Every failure is printed, and the exit code is 1 if there is one; a file that can't be read or parsed fails too.
"""
import argparse
import math
import pathlib
import re
import sys

TOP = "tabouret_bcr"
# A pin's centre may lie this far from the pin order's point, which is rounded to 1 nm, and a tap's edges this far
# from the grid's rule: half the kit's drawing grid.
TOLERANCE = 0.0025
SIZE_TOLERANCE = 0.001
OBSTRUCTED = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
TAP_LAYER = "TopMetal1"
CHIP_LAYER = "TopMetal2"
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}


class LefError(Exception):
    pass


def stop(text):
    print(f"FAIL {text}")
    sys.exit("check_lef: failed")


def read(path):
    try:
        return pathlib.Path(path).read_text()
    except (OSError, UnicodeDecodeError) as error:
        stop(f"can't read {path}: {error}")


class Tokens:
    def __init__(self, text):
        text = re.sub(r"#[^\n]*", "", text)
        self.words = re.findall(r'"[^"]*"|;|[^\s;]+', text)
        self.at = 0

    def next(self):
        if self.at >= len(self.words):
            raise LefError("the file ends inside a statement")
        self.at += 1
        return self.words[self.at - 1]

    def statement(self, first):
        words = [first]
        while True:
            word = self.next()
            if word == ";":
                return words
            words.append(word)

    def geometry(self, owner):
        """Shapes up to the END of a PORT or OBS, as (layer, x0, y0, x1, y1)."""
        shapes = []
        layer = None
        while True:
            word = self.next()
            if word == "END":
                return shapes
            words = self.statement(word)
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] in ("RECT", "POLYGON"):
                numbers = words[3:] if words[1:2] == ["MASK"] else words[1:]
                try:
                    values = [float(v) for v in numbers]
                except ValueError:
                    raise LefError(f"{owner}: can't read '{' '.join(words)}'")
                if layer is None or len(values) < 4 or len(values) % 2:
                    raise LefError(f"{owner}: '{' '.join(words)}' has no layer or no points")
                xs, ys = values[0::2], values[1::2]
                shapes.append((layer, min(xs), min(ys), max(xs), max(ys)))
            elif words[0] == "VIA":
                raise LefError(f"{owner}: a VIA in the geometry, which this check does not read")


def parse_lef(text):
    tokens = Tokens(text)
    macros = {}
    while tokens.at < len(tokens.words):
        word = tokens.next()
        if word == "MACRO":
            name = tokens.next()
            macros[name] = parse_macro(tokens, name)
        elif word == "END":
            if tokens.next() == "LIBRARY":
                return macros
        elif word in ("UNITS", "PROPERTYDEFINITIONS"):
            while not (tokens.next() == "END" and tokens.next() == word):
                pass
        else:
            tokens.statement(word)
    raise LefError("no END LIBRARY")


def parse_macro(tokens, name):
    macro = {"pins": {}, "obs": [], "statements": {}}
    while True:
        word = tokens.next()
        if word == "END":
            if tokens.next() != name:
                raise LefError(f"MACRO {name} ends with another name")
            return macro
        if word == "PIN":
            pin = tokens.next()
            macro["pins"][pin] = parse_pin(tokens, pin)
        elif word == "OBS":
            macro["obs"] += tokens.geometry("OBS")
        else:
            words = tokens.statement(word)
            macro["statements"][words[0]] = words[1:]


def parse_pin(tokens, name):
    pin = {"shapes": [], "direction": None, "use": "SIGNAL"}
    while True:
        word = tokens.next()
        if word == "END":
            if tokens.next() != name:
                raise LefError(f"PIN {name} ends with another name")
            return pin
        if word == "PORT":
            pin["shapes"] += tokens.geometry(f"PIN {name}")
            continue
        words = tokens.statement(word)
        if words[0] == "DIRECTION":
            pin["direction"] = words[1]
        elif words[0] == "USE":
            pin["use"] = words[1]


def settings(path):
    values = {}
    for line in read(path).splitlines():
        match = re.match(r"set (\w+) (\S+)\s*$", line)
        if match:
            values[match.group(1)] = match.group(2)
    return values


def outline(path, row_height):
    """Die and core boxes of a DEF, from its outline and rows; the components are not read."""
    units = die = None
    rows = []
    try:
        with open(path) as lines:
            for line in lines:
                words = line.split()
                if not words:
                    continue
                if words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                    break
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = float(words[3])
                elif words[0] == "DIEAREA":
                    die = [float(v) for v in re.findall(r"-?\d+(?:\.\d+)?", line)]
                elif words[0] == "ROW":
                    x, y, count, step = float(words[3]), float(words[4]), int(words[7]), float(words[11])
                    rows.append((x, y, x + count * step, y))
    except (OSError, ValueError, IndexError) as error:
        stop(f"can't read the outline of {path}: {error}")
    if not units or not die or len(die) != 4 or not rows:
        stop(f"{path} has no units, outline or rows")
    die = [v / units for v in die]
    core = [min(r[0] for r in rows) / units, min(r[1] for r in rows) / units,
            max(r[2] for r in rows) / units, max(r[3] for r in rows) / units + row_height]
    return die, core


def pin_order(path):
    pins = {}
    for number, line in enumerate(read(path).splitlines(), 1):
        if not line.strip() or line.startswith("#") or line.startswith("edge\t"):
            continue
        words = line.split("\t")
        try:
            edge, name, layer, x, y = words
            pins[name] = (edge, layer, float(x), float(y))
        except ValueError:
            stop(f"{path}:{number}: can't read '{line}'")
    if not pins:
        stop(f"{path} lists no pin")
    return pins


def netlist_ports(path):
    """{bit name: INPUT or OUTPUT} of the top module."""
    text = read(path)
    module = re.search(rf"^module {TOP}\b(.*?)^endmodule", text, re.S | re.M)
    if not module:
        stop(f"{path} has no module {TOP}")
    ports = {}
    for direction, high, low, names in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);",
                                                  module.group(1), re.M):
        for name in (n.strip() for n in names.split(",")):
            if high:
                for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    ports[f"{name}[{bit}]"] = direction.upper()
            else:
                ports[name] = direction.upper()
    if not ports:
        stop(f"{path}: module {TOP} has no ports")
    return ports


def union_area(boxes):
    xs = sorted({v for box in boxes for v in (box[0], box[2])})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= left and box[2] >= right)
        covered, top = 0.0, -math.inf
        for low, high in spans:
            if high > top:
                covered += high - max(low, top)
                top = high
        area += covered * (right - left)
    return area


def tap_boxes(values, core):
    """{(net, edge): [box]} of the supply taps by the grid's rule."""
    taps = int(values["taps_per_rail"])
    length = float(values["tap_length"])
    inset = float(values["bar_inset"])
    width = float(values["bar_width"])
    gap = float(values["bar_gap"])
    grid = float(values["drawing_grid"])
    core_x, core_y, core_east, core_top = core
    core_w = core_east - core_x
    boxes = {}
    for edge, core_edge, direction in (("north", core_top, 1), ("south", core_y, -1)):
        inner = core_edge + direction * inset
        outer = inner + direction * (width + gap)
        for tap in range(taps):
            x = round((core_x + (tap + 0.5) * core_w / taps) / grid) * grid
            for net, near in (("VDD", inner), ("VSS", outer)):
                far = near + direction * width
                boxes.setdefault((net, edge), []).append((x - length / 2, min(near, far), x + length / 2, max(near, far)))
    return boxes


def near(box, other):
    return all(abs(a - b) <= TOLERANCE for a, b in zip(box, other))


def main():
    parser = argparse.ArgumentParser(description="the hand-off LEF abstract")
    parser.add_argument("lef")
    parser.add_argument("--def", dest="def_path", required=True, help="the layout, for its outline and rows")
    parser.add_argument("--pins", required=True, help="the pin order, one pin a line")
    parser.add_argument("--netlist", help="the hand-off netlist, whose ports the pins must be")
    parser.add_argument("--settings", default="flow/settings.tcl")
    args = parser.parse_args()

    values = settings(args.settings)
    missing = [name for name in ("row_height", "taps_per_rail", "tap_length", "bar_inset", "bar_width", "bar_gap",
                                 "drawing_grid") if name not in values]
    if missing:
        stop(f"{args.settings} sets no {', '.join(missing)}")
    die, core = outline(args.def_path, float(values["row_height"]))
    width, height = die[2] - die[0], die[3] - die[1]
    order = pin_order(args.pins)
    try:
        macros = parse_lef(read(args.lef))
    except LefError as error:
        stop(f"can't parse {args.lef}: {error}")

    failures = []
    if list(macros) != [TOP]:
        stop(f"{args.lef} holds the macros {', '.join(macros) or 'none'}, not {TOP} alone")
    macro = macros[TOP]
    statements = macro["statements"]
    if statements.get("CLASS", [None])[0] != "BLOCK":
        failures.append(f"CLASS is {' '.join(statements.get('CLASS', ['missing']))}, not BLOCK")
    size = statements.get("SIZE", [])
    if len(size) != 3 or size[1] != "BY":
        failures.append("no SIZE")
    elif abs(float(size[0]) - width) > SIZE_TOLERANCE or abs(float(size[2]) - height) > SIZE_TOLERANCE:
        failures.append(f"SIZE {size[0]} x {size[2]} is not the die, {width:.3f} x {height:.3f}")
    origin = statements.get("ORIGIN", ["0", "0"])
    if [float(v) for v in origin[:2]] != [0.0, 0.0]:
        failures.append(f"ORIGIN {' '.join(origin)}")

    # signal pins against the pin order and the netlist
    pins = macro["pins"]
    signals = {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    for name in sorted(set(order) - set(signals)):
        failures.append(f"pin {name} of the pin order is missing")
    for name in sorted(set(signals) - set(order)):
        failures.append(f"pin {name} is not in the pin order")
    for name, (edge, layer, x, y) in sorted(order.items()):
        if name not in signals:
            continue
        shapes = signals[name]["shapes"]
        fits = [s for s in shapes if s[0] == layer and abs((s[1] + s[3]) / 2 - x) <= TOLERANCE
                and abs((s[2] + s[4]) / 2 - y) <= TOLERANCE]
        if not fits:
            seen = ", ".join(f"{s[0]} ({(s[1] + s[3]) / 2:.3f}, {(s[2] + s[4]) / 2:.3f})" for s in shapes) or "no shape"
            failures.append(f"pin {name} is at {seen}, not on {layer} at ({x:.3f}, {y:.3f})")
            continue
        shape = fits[0]
        edges = {"west": shape[1] - die[0], "east": die[2] - shape[3], "south": shape[2] - die[1],
                 "north": die[3] - shape[4]}
        if abs(edges.get(edge, math.inf)) > TOLERANCE:
            failures.append(f"pin {name} does not reach the {edge} edge")
    if args.netlist:
        ports = netlist_ports(args.netlist)
        for name in sorted(set(ports) - set(signals)):
            failures.append(f"port {name} of the netlist has no pin")
        for name in sorted(set(signals) - set(ports)):
            failures.append(f"pin {name} is no port of the netlist")
        for name in sorted(set(ports) & set(signals)):
            if signals[name]["direction"] != ports[name]:
                failures.append(f"pin {name} is {signals[name]['direction']}, the netlist's port {ports[name]}")

    # supply taps by the grid's rule
    expected = tap_boxes(values, core)
    print("net  edge   y (um)              x centres (um)")
    for net, use in SUPPLIES.items():
        if net not in pins:
            failures.append(f"no {net} pin")
            continue
        pin = pins[net]
        if pin["use"] != use:
            failures.append(f"{net} is USE {pin['use']}, not {use}")
        shapes = pin["shapes"]
        for shape in shapes:
            if shape[0] != TAP_LAYER:
                failures.append(f"{net} has a shape on {shape[0]}")
        boxes = [s[1:] for s in shapes if s[0] == TAP_LAYER]
        for edge in ("south", "north"):
            wanted = expected[(net, edge)]
            print(f"{net}  {edge:5}  {wanted[0][1]:8.2f} to {wanted[0][3]:8.2f}  "
                  + ", ".join(f"{(b[0] + b[2]) / 2:.3f}" for b in wanted))
            for box in wanted:
                if not any(near(box, other) for other in boxes):
                    failures.append(f"{net} has no tap at ({box[0]:.3f}, {box[1]:.3f}) to ({box[2]:.3f}, {box[3]:.3f})")
        every = [box for boxes_of_edge in (expected[(net, "south")], expected[(net, "north")]) for box in boxes_of_edge]
        for box in boxes:
            if not any(near(box, other) for other in every):
                failures.append(f"{net} has a tap at ({box[0]:.3f}, {box[1]:.3f}) to ({box[2]:.3f}, {box[3]:.3f}), "
                                "where the grid has none")

    # obstructions over the die, and nothing on the chip's layer
    die_area = width * height
    for layer in OBSTRUCTED:
        boxes = [shape[1:] for shape in macro["obs"] if shape[0] == layer]
        clipped = [(max(b[0], die[0]), max(b[1], die[1]), min(b[2], die[2]), min(b[3], die[3])) for b in boxes]
        covered = union_area([b for b in clipped if b[0] < b[2] and b[1] < b[3]])
        if covered < die_area * (1 - 1e-9):
            failures.append(f"OBS covers {100 * covered / die_area:.2f}% of the die on {layer}")
    for shape in macro["obs"] + [s for pin in pins.values() for s in pin["shapes"]]:
        if shape[0] == CHIP_LAYER:
            failures.append(f"a shape on {CHIP_LAYER} at ({shape[1]:.3f}, {shape[2]:.3f})")
            break

    print(f"{args.lef}: MACRO {TOP}, SIZE {' '.join(size)}, {len(signals)} signal pins, "
          f"{len(order)} in the pin order, OBS on {', '.join(sorted({s[0] for s in macro['obs']}))}")
    for failure in failures[:40]:
        print(f"FAIL {failure}")
    if len(failures) > 40:
        print(f"FAIL and {len(failures) - 40} more")
    if failures:
        sys.exit(f"check_lef: {len(failures)} failed")
    print("check_lef: passed")


if __name__ == "__main__":
    main()
