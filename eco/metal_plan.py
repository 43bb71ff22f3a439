#!/usr/bin/env python3
"""Connections of release 1.3's metal-only change, planned on release 1.2's final netlist and layout.

usage: metal_plan.py NETLIST DEF LIBERTY CLOCK_ROOM_TSV PLAN_TSV

Each net of 1.2 that the change reads is found by the function of its cone over named registers, and each new gate
is taken from the nearest spare cluster that still has a cell of its kind. The plan lists, for every pin that
changes, the net it joins; a net named new:NAME is made by the edit.
"""
import math
import re
import sys
from collections import deque

SEQUENTIAL = re.compile(r"^(sg13g2_(s?dfr|dll|dlh|sdfb|dfb|slgcp|lgcp)|RM_)")
BUFFERS = re.compile(r"^sg13g2_(buf|clkbuf)_")
OUTPUT_PINS = {"Y", "X", "Q", "Q_N", "L_HI", "L_LO", "GCLK"}


def fail(message):
    sys.exit(f"metal_plan: {message}")


# netlist
def read_netlist(path):
    text = open(path).read()
    insts, drivers, loads = {}, {}, {}
    for match in re.finditer(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", text, re.M | re.S):
        master, name, body = match.groups()
        name = name[1:] if name.startswith("\\") else name
        pins = {}
        for pin in re.finditer(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)", body):
            net = pin.group(2).strip()
            pins[pin.group(1)] = net[1:] if net.startswith("\\") else net
        insts[name] = (master, pins)
        for pin, net in pins.items():
            if pin in OUTPUT_PINS or pin.startswith(("A_DOUT", "B_DOUT")):
                drivers[net] = (name, pin)
            else:
                loads.setdefault(net, []).append((name, pin))
    if len(insts) < 1000:
        fail(f"{path} holds only {len(insts)} cells")
    return insts, drivers, loads


# cell functions from Liberty
def read_functions(path):
    functions = {}
    text = open(path).read()
    cells = list(re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)", text))
    for index, cell in enumerate(cells):
        end = cells[index + 1].start() if index + 1 < len(cells) else len(text)
        body = text[cell.end():end]
        for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{([^{}]*)", body):
            function = re.search(r"function\s*:\s*\"([^\"]+)\"", pin.group(2))
            if function:
                functions.setdefault(cell.group(1), {})[pin.group(1)] = function.group(1)
    if "sg13g2_nand2_1" not in functions:
        fail(f"no cell functions read from {path}")
    return functions


def evaluate(function, values, mask):
    expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
    names = set(re.findall(r"[A-Za-z_]\w*", expression))
    if not names <= set(values):
        raise KeyError(names - set(values))
    return eval(expression, {"__builtins__": {}}, dict(values)) & mask


class Design:
    def __init__(self, netlist, liberty):
        self.insts, self.drivers, self.loads = read_netlist(netlist)
        self.functions = read_functions(liberty)

    def register(self, name):
        """Output net and polarity of the flop that holds the RTL register NAME."""
        found = [inst for inst in self.insts if inst.split("$")[0] == name]
        if len(found) != 1:
            fail(f"register {name}: {len(found)} flops")
        master, pins = self.insts[found[0]]
        kind = re.search(r"\$_DFFE?_([PN])([PN])([01])", found[0])
        if not kind or "Q" not in pins:
            fail(f"register {name}: flop {found[0]} ({master}) has no known kind")
        # a register that resets to 1 is held inverted in a flop that resets to 0
        return pins["Q"], kind.group(3) == "1"

    def pin_net(self, inst, pin):
        if inst not in self.insts or pin not in self.insts[inst][1]:
            fail(f"{inst}/{pin} is not connected")
        return self.insts[inst][1][pin]

    def flop(self, name):
        found = [inst for inst in self.insts if inst.split("$")[0] == name]
        if len(found) != 1:
            fail(f"register {name}: {len(found)} flops")
        return found[0]

    def find(self, label, support, target, depth=12):
        """Nets whose cone over the SUPPORT registers computes TARGET: the net and its buffered copies."""
        size = 1 << len(support)
        mask = (1 << size) - 1
        variables = {}
        values = {}
        for index, name in enumerate(support):
            pattern = 0
            for row in range(size):
                if (row >> index) & 1:
                    pattern |= 1 << row
            variables[name] = pattern
            net, inverted = self.register(name)
            values[net] = (mask ^ pattern) if inverted else pattern
        rows = [{name: (row >> index) & 1 for index, name in enumerate(support)} for row in range(size)]
        wanted = 0
        for row, assignment in enumerate(rows):
            if target(assignment):
                wanted |= 1 << row
        matches = []
        level = {net: 0 for net in values}
        queue = deque(values)
        while queue:
            net = queue.popleft()
            if level[net] >= depth:
                continue
            for inst, _ in self.loads.get(net, []):
                master, pins = self.insts[inst]
                if SEQUENTIAL.match(master) or master not in self.functions:
                    continue
                for output, function in self.functions[master].items():
                    out_net = pins.get(output)
                    if out_net is None or out_net in values:
                        continue
                    inputs = {pin: values.get(pin_net) for pin, pin_net in pins.items() if pin not in OUTPUT_PINS}
                    if any(value is None for value in inputs.values()):
                        continue
                    try:
                        values[out_net] = evaluate(function, inputs, mask)
                    except KeyError:
                        continue
                    level[out_net] = level[net] + 1
                    queue.append(out_net)
                    if values[out_net] == wanted:
                        matches.append(out_net)
        if not matches:
            fail(f"no net computes {label}")
        return matches

    def root(self, net):
        """The net behind a chain of buffers."""
        while net in self.drivers:
            inst, _ = self.drivers[net]
            master, pins = self.insts[inst]
            if not BUFFERS.match(master):
                break
            net = pins["A"]
        return net

    def sources(self, net, limit=200):
        """Registers and ports in the cone of a net."""
        seen, found, queue = set(), set(), deque([net])
        while queue and len(seen) < limit * 10:
            net = queue.popleft()
            if net in seen:
                continue
            seen.add(net)
            if net not in self.drivers:
                found.add(net)
                continue
            inst, _ = self.drivers[net]
            master, pins = self.insts[inst]
            if SEQUENTIAL.match(master):
                found.add(inst.split("$")[0])
                continue
            queue.extend(pin_net for pin, pin_net in pins.items() if pin not in OUTPUT_PINS)
        return found


# layout
def read_places(path):
    places = {}
    inside = False
    for line in open(path):
        if line.startswith("COMPONENTS"):
            inside = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        if inside:
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)\s+.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match:
                name = match.group(1).replace("\\", "")
                places[name] = (match.group(2), int(match.group(3)) / 1000.0, int(match.group(4)) / 1000.0)
    if not places:
        fail(f"no placed components in {path}")
    return places


def main():
    if len(sys.argv) != 6:
        sys.exit(__doc__)
    netlist, def_file, liberty, room_file, plan_file = sys.argv[1:]
    design = Design(netlist, liberty)
    places = read_places(def_file)

    # spare cells by cluster, each cell once
    spares = {}
    for name, (master, x, y) in places.items():
        match = re.match(r"^(spare_\w+_\d+)_([a-z]+\d)$", name)
        if match:
            spares.setdefault(match.group(1), {})[match.group(2)] = (name, master, x, y)
    if not spares:
        fail("no spare clusters in the layout")
    taken = set()

    def place(inst):
        if inst not in places:
            fail(f"{inst} is not placed")
        return places[inst][1:]

    def centre(insts):
        points = [place(inst) for inst in insts]
        return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))

    def take(kinds, near, clusters=None):
        """The nearest cluster with a free cell of every kind asked for, and those cells."""
        best = None
        for cluster, cells in spares.items():
            if clusters is not None and cluster not in clusters:
                continue
            chosen = {}
            for kind in kinds:
                free = [cell for cell in sorted(cells) if re.sub(r"\d$", "", cell) == kind
                        and cells[cell][0] not in taken and cells[cell][0] not in chosen.values()]
                if not free:
                    break
                chosen[kind if kind not in chosen else kind + "_2"] = cells[free[0]][0]
            else:
                x, y = centre([name for name in chosen.values()])
                distance = math.hypot(x - near[0], y - near[1])
                if best is None or distance < best[0]:
                    best = (distance, cluster, chosen)
        if best is None:
            fail(f"no spare cluster has {kinds}")
        taken.update(best[2].values())
        return best[1], best[2], best[0]

    def driver(net):
        if net not in design.drivers:
            fail(f"net {net} has no driver")
        return design.drivers[net][0]

    plan = []
    notes = []
    roles = {}

    def connect(inst, pin, net):
        plan.append((inst, pin, net))

    # registers and decodes that the change reads
    core = "u_core_regs"
    address = [f"{core}.reg_addr[{bit}]" for bit in range(2, 16)]

    def address_is(values, word):
        return all(values[f"{core}.reg_addr[{bit}]"] == (word >> bit) & 1 for bit in range(2, 16))

    def strength(net):
        drive = re.search(r"_(\d+)$", design.insts[driver(net)][0])
        return int(drive.group(1)) if drive else 1

    def nearest(nets, point):
        """Of a net and its buffered or inverted copies, the one that a new load slows least.

        A copy behind a buffer or an inverter is taken before the logic net itself, then a strong driver, then the
        nearest. A logic net often feeds the critical paths: a new branch on the STATUS decode's NAND took 0.75 ns
        from the STATUS reads (eco3-6), and one on a copy driven by a sg13g2_buf_1 slowed bit 4's read past the
        clock (eco3-4).
        """
        def logic(net):
            return not re.match(r"^sg13g2_(buf|clkbuf|inv)_", design.insts[driver(net)][0])

        def distance(net):
            x, y = place(driver(net))
            return math.hypot(x - point[0], y - point[1])

        return min(nets, key=lambda net: (logic(net), strength(net) < 4, distance(net)))

    status_reads = design.find("the STATUS read", [f"{core}.reg_rd"] + address,
                               lambda v: v[f"{core}.reg_rd"] and address_is(v, 0x008))
    id_reads = design.find("the ID read", [f"{core}.reg_rd"] + address,
                           lambda v: v[f"{core}.reg_rd"] and address_is(v, 0x000))
    write_global_n = design.find("no write in the global range", [f"{core}.reg_wr"] + address[10:],
                                 lambda v: not (v[f"{core}.reg_wr"] and all(v[a] == 0 for a in address[10:])))
    status_address_n = design.find("an address other than STATUS in the global page", address[:10],
                                   lambda v: not all(v[a] == (0x008 >> (i + 2)) & 1 for i, a in enumerate(address[:10])))
    level = [f"u_record_buffer.level[{bit}]" for bit in range(10)]
    low_levels = design.find("a level with a low bit set", level[:8], lambda v: any(v[b] for b in level[:8]))
    level8, inverted8 = design.register(level[8])
    level9, inverted9 = design.register(level[9])
    write_bit5, inverted_w = design.register(f"{core}.reg_wdata[5]")
    if inverted8 or inverted9 or inverted_w:
        fail("a register read by the change is held inverted")

    # status bit 5 and ID bit 8 of the read pipeline
    bit5 = design.flop(f"{core}.local_q1[5]")
    bit8 = design.flop(f"{core}.local_q1[8]")
    bit5_old = design.pin_net(bit5, "D")
    bit8_old = design.pin_net(bit8, "D")
    if set(status_reads) & design.sources(bit5_old) or set(id_reads) & design.sources(bit8_old):
        fail("the read pipeline already takes the decodes")

    # the sticky flop and its next state, set by a full buffer, near the level register
    room = {}
    for line in open(room_file):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "cluster":
            header = fields
            continue
        row = dict(zip(header, fields))
        if row["clock"] == "clk_core" and row["verdict"] == "under" and row["source"] == "clk_core":
            room[row["cluster"]] = row
    if not room:
        fail(f"{room_file} names no cluster with room on a free-running clk_core leaf")
    flop_near = centre([driver(level8), driver(level9)])
    low_level = nearest(low_levels, flop_near)
    cluster, cells, distance = take(["flop", "nor", "and", "or", "mux", "buf"], flop_near, set(room))
    leaf = room[cluster]["leaf"]
    flop = cells["flop"]
    notes.append(f"sticky flop\t{flop}\t{distance:.1f} um from the level register\tleaf {leaf}\t"
                 f"slew now {room[cluster]['slew now ps']} ps\tpredicted {room[cluster]['slew with one more flop ps']} ps")

    # the clear, decoded beside the register bus and driven across by a spare buffer
    clear_near = centre([driver(write_global_n[0]), driver(status_address_n[0]), design.flop(f"{core}.reg_wdata[5]")])
    clear_cluster, clear_cells, clear_distance = take(["nor", "nand", "buf"], clear_near)
    notes.append(f"status write decode\t{clear_cluster}\t{clear_distance:.1f} um from its inputs")

    was_full = "new:eco3_buffer_was_full"
    was_full_far = "new:eco3_buffer_was_full_far"
    write_status = "new:eco3_write_status"
    keep_local = "new:eco3_was_full_keep_local"
    keep_n = "new:eco3_was_full_keep"
    full_low = "new:eco3_full_low"
    full = "new:eco3_buffer_full"
    full_or_kept = "new:eco3_full_or_kept"
    next_state = "new:eco3_was_full_next"
    nor_status, nand_clear, buffer_clear = clear_cells["nor"], clear_cells["nand"], clear_cells["buf"]
    roles[nor_status] = "STATUS write decode"
    roles[nand_clear] = "STATUS bit 5 clear, inverted"
    roles[buffer_clear] = "STATUS bit 5 clear, driven to the register"
    roles[cells["nor"]] = "buffer full, level 7:0 and 8 low"
    roles[cells["and"]] = "buffer full"
    roles[cells["or"]] = "STATUS bit 5 set or held"
    roles[cells["mux"]] = "STATUS bit 5 next state"
    roles[cells["buf"]] = "STATUS bit 5 driven to the read data and the scan chain"
    connect(nor_status, "A", nearest(write_global_n, clear_near))
    connect(nor_status, "B", nearest(status_address_n, clear_near))
    connect(nor_status, "Y", write_status)
    connect(nand_clear, "A", write_status)
    connect(nand_clear, "B", write_bit5)
    connect(nand_clear, "Y", keep_local)
    connect(buffer_clear, "A", keep_local)
    connect(buffer_clear, "X", keep_n)
    connect(cells["nor"], "A", level8)
    connect(cells["nor"], "B", low_level)
    connect(cells["nor"], "Y", full_low)
    connect(cells["and"], "A", full_low)
    connect(cells["and"], "B", level9)
    connect(cells["and"], "X", full)
    connect(cells["or"], "A", was_full)
    connect(cells["or"], "B", full)
    connect(cells["or"], "X", full_or_kept)
    connect(cells["mux"], "A0", full)
    connect(cells["mux"], "A1", full_or_kept)
    connect(cells["mux"], "S", keep_n)
    connect(cells["mux"], "X", next_state)

    # the flop on the leaf's clock, with the reset of its neighbours, ahead of a scan flop of the same leaf
    sinks = [inst for inst, pin in design.loads.get(leaf, []) if pin == "CLK"]
    scan_sinks = [inst for inst in sinks if design.insts[inst][0].startswith("sg13g2_sdfrbpq")
                  and not inst.startswith("spare_")]
    if not scan_sinks:
        fail(f"leaf {leaf} has no scan flop")
    fx, fy = place(flop)
    neighbour = min(scan_sinks, key=lambda inst: math.hypot(place(inst)[0] - fx, place(inst)[1] - fy))
    reset = design.pin_net(neighbour, "RESET_B")
    core_reset = design.pin_net(design.flop(f"{core}.rejected"), "RESET_B")
    if design.root(reset) != design.root(core_reset):
        fail(f"{neighbour} is not on the core reset ({design.root(reset)} against {design.root(core_reset)})")
    chain_in = design.pin_net(neighbour, "SCD")
    roles[flop] = "STATUS bit 5 register (buffer was full)"
    connect(flop, "D", next_state)
    connect(flop, "CLK", leaf)
    connect(flop, "RESET_B", reset)
    connect(flop, "SCE", design.pin_net(neighbour, "SCE"))
    connect(flop, "SCD", chain_in)
    connect(flop, "Q", was_full)
    connect(cells["buf"], "A", was_full)
    connect(cells["buf"], "X", was_full_far)
    connect(neighbour, "SCD", was_full_far)
    notes.append(f"scan\t{flop} ahead of {neighbour}\tchain input {chain_in}\treset {reset}")

    # read data beside the read pipeline: STATUS bit 5, and ID bit 8 set while ID is read
    read_near = centre([bit5, bit8, driver(bit5_old), driver(bit8_old)])
    read_cluster, read_cells, read_distance = take(["mux", "or"], read_near)
    read_point = centre(list(read_cells.values()))
    status_read = nearest(status_reads, read_point)
    id_read = nearest(id_reads, read_point)
    notes.append(f"read data\t{read_cluster}\t{read_distance:.1f} um from the read pipeline\t"
                 f"STATUS read {status_read}\tID read {id_read}")
    roles[read_cells["mux"]] = "STATUS bit 5 read data"
    roles[read_cells["or"]] = "ID bit 8 read data (version 0x03)"
    connect(read_cells["mux"], "A0", bit5_old)
    connect(read_cells["mux"], "A1", was_full_far)
    connect(read_cells["mux"], "S", status_read)
    connect(read_cells["mux"], "X", "new:eco3_status_bit5")
    connect(bit5, "D", "new:eco3_status_bit5")
    connect(read_cells["or"], "A", bit8_old)
    connect(read_cells["or"], "B", id_read)
    connect(read_cells["or"], "X", "new:eco3_id_bit8")
    connect(bit8, "D", "new:eco3_id_bit8")

    # IDCODE 0x20BC2001: the capture of IDCODE moves from bit 28 to bit 29, with the spares of the TAP's region
    tap = "u_tap"
    bit28 = design.flop(f"{tap}.dr_shift[28]")
    bit29 = design.flop(f"{tap}.dr_shift[29]")
    d28_cell = driver(design.pin_net(bit28, "D"))
    d29_cell = driver(design.pin_net(bit29, "D"))
    master28, pins28 = design.insts[d28_cell]
    master29, pins29 = design.insts[d29_cell]
    if not master28.startswith("sg13g2_nand2_") or not master29.startswith("sg13g2_inv_"):
        fail(f"the IDCODE bits are driven by {master28} and {master29}, not a NAND and an inverter")
    tap_state = [f"{tap}.state[{bit}]" for bit in range(4)] + [f"{tap}.instruction[{bit}]" for bit in range(4)]

    def capture_idcode(v):
        state = sum(v[f"{tap}.state[{bit}]"] << bit for bit in range(4))
        instruction = sum(v[f"{tap}.instruction[{bit}]"] << bit for bit in range(4))
        return state == 3 and instruction == 1

    captures_n = design.find("no IDCODE capture", tap_state, lambda v: not capture_idcode(v))
    capture_n = next((net for net in (pins28["A"], pins28["B"]) if net in captures_n), None)
    if capture_n is None:
        fail(f"bit 28 of the TAP data register does not take {capture_n}")
    shift28_n = pins28["B"] if pins28["A"] == capture_n else pins28["A"]
    shift29_n = pins29["A"]
    tap_near = centre([bit28, bit29, d28_cell, d29_cell])
    tap_clusters = {cluster for cluster in spares if cluster.startswith("spare_tap_")}
    tap_cluster, tap_cells, tap_distance = take(["nand", "inv"], tap_near, tap_clusters)
    notes.append(f"idcode\t{tap_cluster}\t{tap_distance:.1f} um from its inputs\tfreed {d28_cell} {d29_cell}")
    roles[tap_cells["nand"]] = "IDCODE bit 29 capture"
    roles[tap_cells["inv"]] = "IDCODE bit 28 capture"
    connect(tap_cells["nand"], "A", shift29_n)
    connect(tap_cells["nand"], "B", capture_n)
    connect(tap_cells["nand"], "Y", "new:eco3_idcode_bit29")
    connect(bit29, "D", "new:eco3_idcode_bit29")
    connect(tap_cells["inv"], "A", shift28_n)
    connect(tap_cells["inv"], "Y", "new:eco3_idcode_bit28")
    connect(bit28, "D", "new:eco3_idcode_bit28")
    # the two cells that fed the old bits keep their inputs and drive nothing
    connect(d28_cell, "Y", "none")
    connect(d29_cell, "Y", "none")

    with open(plan_file, "w") as out:
        out.write("# instance\tpin\tnet\n")
        for note in notes:
            out.write(f"# {note}\n")
        for inst in sorted(roles):
            out.write(f"# used\t{inst}\t{roles[inst]}\n")
        out.write(f"# freed\t{d28_cell}\tIDCODE bit 28 capture of 1.2, inputs kept, output open\n")
        out.write(f"# freed\t{d29_cell}\tIDCODE bit 29 of 1.2, inputs kept, output open\n")
        for inst, pin, net in plan:
            out.write(f"{inst}\t{pin}\t{net}\n")
    if set(roles) != taken:
        fail(f"spares without a role: {sorted(taken ^ set(roles))}")
    print(f"metal_plan: {len(taken)} spare cells, {len(plan)} pin changes")
    for note in notes:
        print(f"metal_plan: {note}")


if __name__ == "__main__":
    main()
