#!/usr/bin/env python3
"""Halfway points of routed nets, for a buffer on a net that a RAM row has sent the long way round.

usage: detour_points.py DEF OUT NET...

For each named net, the routed wire of the DEF is taken as a graph of its segments' end points (vias join layers at
one point), and the path from the driver's pin to the load pin furthest along the wire is walked. OUT gets one line a
net: its name, the wire length of that path in um, and the point halfway along it in um. A net with no routed wire,
or whose driver and load are not joined by it, stops the script.
"""
import heapq
import re
import sys

POINT = re.compile(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)")


def read(def_path, wanted):
    units = 1000
    places = {}
    wires = {}
    pins = {}
    section = None
    current = None
    with open(def_path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("UNITS DISTANCE MICRONS"):
                units = int(text.split()[3])
            elif text.startswith("COMPONENTS "):
                section = "components"
            elif text.startswith("NETS "):
                section = "nets"
            elif text.startswith("END COMPONENTS") or text.startswith("END NETS"):
                section = None
            elif section == "components" and text.startswith("- "):
                match = re.match(r"- (\S+) \S+ .*?\( (-?\d+) (-?\d+) \)", text)
                if match:
                    places[match.group(1)] = (int(match.group(2)), int(match.group(3)))
            elif section == "nets":
                if text.startswith("- "):
                    name = text.split()[1]
                    current = name if name in wanted else None
                    if current:
                        wires[current] = []
                        pins[current] = []
                if current:
                    for inst, pin in re.findall(r"\( (\S+) (\S+) \)", text):
                        if not re.match(r"^-?\d", inst) and inst != "*":
                            pins[current].append((inst, pin))
                    body = re.search(r"(?:ROUTED|NEW) \S+ (.*)", text)
                    if body and "RECT" not in body.group(1):
                        points = []
                        for x, y in POINT.findall(body.group(1)):
                            last = points[-1] if points else (None, None)
                            points.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
                        if points:
                            wires[current].append(points)
                    if text.endswith(";"):
                        current = None
    return units, places, wires, pins


def halfway(name, segments, driver_at, load_places):
    graph = {}
    for points in segments:
        for a, b in zip(points, points[1:]):
            length = abs(a[0] - b[0]) + abs(a[1] - b[1])
            graph.setdefault(a, []).append((b, length))
            graph.setdefault(b, []).append((a, length))
        if len(points) == 1:
            graph.setdefault(points[0], [])
    if not graph:
        sys.exit(f"detour_points.py: {name} has no routed wire")

    def nearest(place):
        return min(graph, key=lambda node: abs(node[0] - place[0]) + abs(node[1] - place[1]))

    start = nearest(driver_at)
    distance = {start: 0}
    before = {}
    queue = [(0, start)]
    while queue:
        length, node = heapq.heappop(queue)
        if length > distance[node]:
            continue
        for other, step in graph[node]:
            if length + step < distance.get(other, float("inf")):
                distance[other] = length + step
                before[other] = node
                heapq.heappush(queue, (length + step, other))
    ends = [nearest(place) for place in load_places]
    reached = [end for end in ends if end in distance]
    if len(reached) != len(ends):
        sys.exit(f"detour_points.py: the wire of {name} does not join its driver to every load")
    end = max(reached, key=lambda node: distance[node])
    path = [end]
    while path[-1] != start:
        path.append(before[path[-1]])
    path.reverse()
    total = distance[end]
    goal = total / 2
    for a, b in zip(path, path[1:]):
        if distance[b] >= goal:
            share = (goal - distance[a]) / max(distance[b] - distance[a], 1)
            return total, (a[0] + (b[0] - a[0]) * share, a[1] + (b[1] - a[1]) * share)
    return total, path[-1]


def main(argv):
    if len(argv) < 4:
        sys.exit(__doc__)
    def_path, out_path, names = argv[1], argv[2], argv[3:]
    units, places, wires, pins = read(def_path, set(names))
    lines = []
    for name in names:
        if name not in wires:
            sys.exit(f"detour_points.py: no net {name} in {def_path}")
        drivers = [inst for inst, pin in pins[name] if pin in ("X", "Y", "Q")]
        loads = [inst for inst, pin in pins[name] if pin not in ("X", "Y", "Q") and inst in places]
        if len(drivers) != 1 or drivers[0] not in places or not loads:
            sys.exit(f"detour_points.py: {name} has no one placed driver and placed loads")
        total, point = halfway(name, wires[name], places[drivers[0]], [places[inst] for inst in loads])
        lines.append(f"{name} {total / units:.2f} {point[0] / units:.3f} {point[1] / units:.3f}")
    with open(out_path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main(sys.argv)
