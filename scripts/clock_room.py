#!/usr/bin/env python3
"""Room for one more flop on the clock leaves, by region, from the timing session of scripts/clock_room.tcl.

usage: clock_room.py STA_TSV --out DIR
"""
import argparse
import math
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from check_floorplan import regions  # noqa: E402

SLEW_LIMIT = 0.150
RETIME_TOLERANCE = 0.05
SPARE_NAME = re.compile(r"^spare_(?P<region>.+)_(?P<cluster>\d+)_(?P<cell>[a-z]+\d+)$")
# one RC pole between the library's 20% and 80% thresholds
RC_SLEW = math.log(4.0)

LANES = range(4)
REGIONS = ([f"lane{k}_input" for k in LANES]
           + [f"lane{k}_{part}" for k in LANES for part in ("addr", "attr", "time", "regs", "fifo")]
           + ["merge", "crossing", "tap", "record", "output"])
# regions that are blocks of logic rather than areas, found from the names of a leaf's loads
BLOCKS = [(re.compile(rf"^u_lane{k}\.u_{part}\."), f"lane{k}_{part}") for k in LANES for part in ("regs", "fifo")]
BLOCKS += [(re.compile(r"^u_(crossing|ahb)\."), "crossing"), (re.compile(r"^u_(tap|bist)\."), "tap")]
THIRDS = {"address": "addr", "attributes": "attr", "start time": "time"}
FIELDS = {"setting": 6, "core": 5, "ram": 6, "fail": 2, "leaf": 20, "load": 3, "spare": 5}


def read_session(path, failures):
    session = {"setting": None, "core": None, "rams": {}, "leaves": {}, "spares": {}}
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        row = line.split("\t")
        kind = row[0]
        expected = FIELDS.get(kind)
        if kind == "room":
            expected = 4 if len(row) > 3 and row[3] == "-" else 8
        if expected != len(row):
            failures.append(f"{path} line {number} can't be read: {line[:80]}")
            continue
        try:
            if kind == "setting":
                session["setting"] = {"flop": row[1], "flop_cap": float(row[2]), "fanout_limit": int(row[3]),
                                      "wire_res": float(row[4]), "wire_cap": float(row[5])}
            elif kind == "core":
                session["core"] = tuple(map(float, row[1:]))
            elif kind == "ram":
                session["rams"][row[1]] = tuple(map(float, row[2:]))
            elif kind == "fail":
                failures.append(row[1])
            elif kind == "leaf":
                values = [float(v) for v in row[11:]]
                session["leaves"][row[1]] = {
                    "driver": row[2], "cell": row[3], "x": float(row[4]), "y": float(row[5]), "fanout": int(row[6]),
                    "clocks": [] if row[7] == "-" else row[7].split(","), "source": row[8],
                    "load": float(row[9]), "reach": float(row[10]),
                    "present": values[0:3], "replayed": values[3:6], "one_more": values[6:9], "loads": []}
            elif kind == "load":
                session["leaves"][row[1]]["loads"].append(row[2])
            elif kind == "spare":
                session["spares"][row[1]] = {"master": row[2], "x": float(row[3]), "y": float(row[4]), "rooms": []}
            else:
                room = {"clock": row[2], "leaf": None if row[3] == "-" else row[3]}
                if room["leaf"]:
                    room["distance"] = float(row[4])
                    room["timed"] = [float(v) for v in row[5:8]]
                session["spares"][row[1]]["rooms"].append(room)
        except (ValueError, KeyError) as error:
            failures.append(f"{path} line {number} can't be read: {error}")
    return session


def areas(core, rams, failures):
    """Every area of the scheme as a box, the west strip cut into quarters from the north."""
    tables, records = {}, {}
    for name in rams:
        match = re.match(r"u_lane(\d)\.(?:\w+\.)*u_table_(addr|attr|time)\.u_ram$", name)
        if match:
            tables[(int(match.group(1)), ["addr", "attr", "time"].index(match.group(2)))] = name
        match = re.match(r"u_record_buffer\.u_slice(\d)\.u_ram$", name)
        if match:
            records[int(match.group(1))] = name
    if len(tables) != 12 or len(records) != 6:
        failures.append(f"found {len(tables)} table RAMs and {len(records)} record RAMs, where 12 and 6 are planned")
        return []
    found = []
    for name, box in regions(core, rams, tables, records):
        match = re.match(r"lane (\d) (.+)$", name)
        if name == "west strip":
            quarter = (box[3] - box[1]) / 4
            for lane in LANES:
                found.append((f"lane{lane}_input",
                              (box[0], box[3] - (lane + 1) * quarter, box[2], box[3] - lane * quarter)))
        elif match:
            found.append((f"lane{match.group(1)}_{THIRDS[match.group(2)]}", box))
        elif name.startswith("record channel"):
            found.append(("record", box))
        else:
            found.append(({"merge column": "merge", "output strip": "output"}[name], box))
    return found


def area_of(x, y, found):
    """The area that holds the point, or the nearest one for a point among the RAMs."""
    def distance(box):
        return max(box[0] - x, 0, x - box[2]) + max(box[1] - y, 0, y - box[3])
    return min(found, key=lambda item: distance(item[1]))[0]


def block_of(loads):
    counts = {}
    for name in loads:
        for pattern, region in BLOCKS:
            if pattern.match(name):
                counts[region] = counts.get(region, 0) + 1
    best = max(counts, key=counts.get, default=None)
    return best if best and counts[best] * 2 > len(loads) else "-"


def with_flop(timed, length, setting):
    """Worst pin slew once re-timed, or that of the new flop at the end of its own wire if worse."""
    driver, pins = max(timed[0:2]), timed[2]
    elmore = setting["wire_res"] * length * (setting["wire_cap"] * length / 2 + setting["flop_cap"])
    return max(pins, math.hypot(driver, RC_SLEW * elmore))


def ps(value):
    return f"{value * 1000:.1f}"


def list_table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return "\n".join(lines) + "\n"


def text_table(header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    return ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip()
            for row in [header] + rows]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("session", help="the table written by scripts/clock_room.tcl")
    parser.add_argument("--out", required=True, help="folder for leaves.tsv, clusters.tsv and regions.rst")
    args = parser.parse_args()
    out = pathlib.Path(args.out)
    failures = []

    try:
        session = read_session(args.session, failures)
    except OSError as error:
        failures.append(f"can't read {args.session}: {error}")
        session = {}
    setting, leaves = session.get("setting"), session.get("leaves", {})
    if session and setting is None:
        failures.append(f"{args.session} gives no settings")
    if session and session["core"] is None:
        failures.append(f"{args.session} gives no core")
    if session and not leaves:
        failures.append("the layout has no clock leaf: no register clock pin is driven by a buffer or inverter")
    found = areas(session["core"], session["rams"], failures) if session.get("core") else []
    if not found or setting is None or not leaves:
        for failure in failures:
            print(f"FAIL {failure}")
        print(f"clock_room: {len(failures)} failed")
        return 1
    limit = setting["fanout_limit"]
    print(f"fanout limit {limit}, {setting['flop']}/CLK {setting['flop_cap'] * 1000:.2f} fF, clock wire "
          f"{setting['wire_res'] * 1000:.2f} ohm and {setting['wire_cap'] * 1000:.4f} fF a um")

    # every leaf re-timed as it stands must give the slews that the timer gave it
    worst_error = None
    for name, leaf in sorted(leaves.items()):
        leaf["region"] = area_of(leaf["x"], leaf["y"], found)
        leaf["block"] = block_of(leaf["loads"])
        leaf["room"] = limit - leaf["fanout"]
        for index, what in enumerate(("driver rise", "driver fall", "worst pin")):
            present, replayed = leaf["present"][index], leaf["replayed"][index]
            error = (replayed - present) / present if present > 0 else math.inf
            if worst_error is None or abs(error) > abs(worst_error[0]):
                worst_error = (error, f"{name} {what}")
            if abs(error) > RETIME_TOLERANCE:
                failures.append(f"leaf {name}: re-timed as it stands, the {what} slew is {ps(replayed)} ps where "
                                f"the timer gave {ps(present)} ps ({error * 100:+.1f}%)")
        if max(leaf["one_more"][0:2]) <= max(leaf["present"][0:2]):
            failures.append(f"leaf {name}: re-timed with one more flop, its driver {leaf['driver']} is no slower")
        leaf["with_flop"] = with_flop(leaf["one_more"], leaf["reach"], setting)
    clocks = sorted({clock for leaf in leaves.values() for clock in leaf["clocks"]})

    # clusters
    cluster_rows = []
    outcomes = {}
    order = []
    for name, spare in session["spares"].items():
        match = SPARE_NAME.match(name)
        if not match or match.group("region") not in REGIONS:
            failures.append(f"spare flop {name} names no region of the scheme")
            continue
        if spare["master"] != setting["flop"]:
            failures.append(f"spare flop {name} is {spare['master']}, not {setting['flop']}")
        order.append((REGIONS.index(match.group("region")), int(match.group("cluster")), name, match.group("region")))
    for _, number, name, region in sorted(order):
        cluster = f"spare_{region}_{number}"
        results = outcomes.setdefault(region, {}).setdefault(cluster, [])
        for room in session["spares"][name]["rooms"]:
            if room["leaf"] is None:
                cluster_rows.append([cluster, region, room["clock"], "-", "-", "-", "-", "-", "-", ps(SLEW_LIMIT),
                                     "no leaf", "-"])
                results.append(None)
                continue
            leaf = leaves[room["leaf"]]
            slew = with_flop(room["timed"], room["distance"], setting)
            cluster_rows.append([cluster, region, room["clock"], room["leaf"], leaf["cell"], f"{room['distance']:.1f}",
                                 leaf["fanout"], ps(leaf["present"][2]), ps(slew), ps(SLEW_LIMIT),
                                 "under" if slew <= SLEW_LIMIT else "over", leaf["source"]])
            results.append(slew)
        if not results:
            failures.append(f"{cluster} has no leaf of its clocks to measure")

    # A spare flop takes a free-running leaf: one behind a clock gate, or a RAM clock feed, which runs ahead of the
    # tree, is counted apart, as the timing session leaves them out when it picks a leaf for a cluster.
    name_of = {id(leaf): name for name, leaf in leaves.items()}

    def gated(name, leaf):
        return "lgcp" in leaf["source"] or name.startswith("ram_clock_")

    # by region: areas by where the driver stands, blocks by where the loads belong
    block_regions = {region for _, region in BLOCKS}
    region_rows = []
    for region in REGIONS:
        members = [leaf for leaf in leaves.values()
                   if (leaf["block"] if region in block_regions else leaf["region"]) == region]
        roomy = [leaf for leaf in members if leaf["room"] > 0]
        free_running = [leaf for leaf in roomy if not gated(name_of[id(leaf)], leaf)]
        one_more = [leaf["with_flop"] for leaf in free_running]
        own = outcomes.get(region, {})
        predicted = [slew for slews in own.values() for slew in slews if slew is not None]
        under = sum(1 for slews in own.values() if slews and all(s is not None and s <= SLEW_LIMIT for s in slews))
        region_rows.append([
            region, len(members), len(roomy), len(free_running), sum(leaf["room"] for leaf in free_running),
            f"{ps(min(one_more))} to {ps(max(one_more))}" if one_more else "-",
            ps(max(predicted)) if predicted else "-", ps(min(predicted)) if predicted else "-",
            f"{under} of {len(own)}" if own else "-"])
    header = ["Region", "Clock leaves", "Leaves with room", "Free-running leaves with room", "Their free places",
              "One more flop on them, ps",
              "Worst cluster, ps", "Best cluster, ps", "Clusters under the limit"]

    # files
    leaf_header = ["leaf", "clocks", "region", "block", "source", "driver", "cell", "x um", "y um", "fanout", "room",
                   "load fF", "reach um", "driver slew ps", "re-timed ps", "pin slew ps", "one more flop ps"]
    leaf_rows = []
    for name, leaf in sorted(leaves.items(), key=lambda item: (REGIONS.index(item[1]["region"]), item[0])):
        leaf_rows.append([name, ",".join(leaf["clocks"]) or "-", leaf["region"], leaf["block"], leaf["source"],
                          leaf["driver"], leaf["cell"], f"{leaf['x']:.1f}", f"{leaf['y']:.1f}", leaf["fanout"],
                          leaf["room"], f"{leaf['load'] * 1000:.2f}", f"{leaf['reach']:.1f}",
                          ps(max(leaf["present"][0:2])), ps(max(leaf["replayed"][0:2])), ps(leaf["present"][2]),
                          ps(leaf["with_flop"])])
    cluster_header = ["cluster", "region", "clock", "leaf", "driver cell", "distance um", "fanout now", "slew now ps",
                      "slew with one more flop ps", "limit ps", "verdict", "source"]
    try:
        out.mkdir(parents=True, exist_ok=True)
        for file, table_header, rows in (("leaves.tsv", leaf_header, leaf_rows),
                                         ("clusters.tsv", cluster_header, cluster_rows)):
            (out / file).write_text("\n".join("\t".join(map(str, row)) for row in [table_header] + rows) + "\n")
        (out / "regions.rst").write_text(list_table(header, region_rows))
    except OSError as error:
        failures.append(f"can't write the tables: {error}")

    # report
    by_clock = ", ".join(f"{clock} {sum(clock in leaf['clocks'] for leaf in leaves.values())}" for clock in clocks)
    print(f"leaves: {len(leaves)} ({by_clock}), {sum(leaf['room'] > 0 for leaf in leaves.values())} with room, "
          f"{sum(max(leaf['room'], 0) for leaf in leaves.values())} free places")
    worst = max(leaves.values(), key=lambda leaf: leaf["present"][2])
    print(f"worst clock pin slew: {ps(worst['present'][2])} ps, on the leaf of {worst['driver']}")
    print(f"re-timed as they stand: worst {worst_error[0] * 100:+.3f}% ({worst_error[1]}), "
          f"tolerance {RETIME_TOLERANCE * 100:.0f}%")
    print(f"spare clusters: {len(order)}")
    print("\n".join(text_table(header, region_rows)))
    if cluster_rows:
        print("\n".join(text_table(cluster_header, cluster_rows)))
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"clock_room: {len(failures)} failed" if failures else "clock_room: passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
