#!/usr/bin/env python3
import sys

UNITS = 1000
SITE = 0.48
ROW_HEIGHT = 3.78
CORE_X, CORE_Y = 10.08, 10.08
SITES, ROWS = 2896, 58

# one RAM over every row splits them into a west and an east part, and a blockage ends the east part
RAM = ("u_ram", "RM_IHPSG13_2P_512x32_c2_bm_bist", 250.08, 10.08)
RAM_WIDTH = 685.49
BLOCKAGE_WEST = 1260.0

WIDTH = {"sg13g2_sdfrbpq_1": 16.8, "sg13g2_mux2_1": 4.8, "sg13g2_nand2_1": 1.92, "sg13g2_nor2_1": 1.92,
         "sg13g2_and2_1": 2.4, "sg13g2_or2_1": 2.4, "sg13g2_xor2_1": 3.84, "sg13g2_inv_1": 1.44,
         "sg13g2_inv_2": 1.92, "sg13g2_dlygate4sd3_1": 4.32, "sg13g2_buf_1": 1.92, "sg13g2_buf_8": 6.24,
         "sg13g2_tielo": 1.92, "sg13g2_tiehi": 1.92, "sg13g2_decap_8": 3.36,
         "sg13g2_antennanp": 1.44}
CELLS = [("flop0", "sg13g2_sdfrbpq_1"), ("flop1", "sg13g2_sdfrbpq_1"), ("mux0", "sg13g2_mux2_1"),
         ("nand0", "sg13g2_nand2_1"), ("nand1", "sg13g2_nand2_1"), ("nor0", "sg13g2_nor2_1"),
         ("nor1", "sg13g2_nor2_1"), ("and0", "sg13g2_and2_1"), ("or0", "sg13g2_or2_1"), ("xor0", "sg13g2_xor2_1"),
         ("inv0", "sg13g2_inv_1"), ("inv1", "sg13g2_inv_1"), ("delay0", "sg13g2_dlygate4sd3_1"),
         ("buf0", "sg13g2_buf_8"), ("tielo0", "sg13g2_tielo"), ("tielo1", "sg13g2_tielo"),
         ("tielo2", "sg13g2_tielo"), ("tielo3", "sg13g2_tielo"), ("tiehi0", "sg13g2_tiehi")]
INPUTS = {"sg13g2_sdfrbpq_1": ["D", "SCD", "SCE", "CLK", "RESET_B"], "sg13g2_mux2_1": ["A0", "A1", "S"],
          "sg13g2_dlygate4sd3_1": ["A"], "sg13g2_buf_8": ["A"], "sg13g2_inv_1": ["A"], "sg13g2_inv_2": ["A"]}
TIE_LOADS = 8

CLUSTERS = {"lane0_addr_0": (130.0, 120.0), "merge_0": (1020.0, 120.0), "output_0": (1180.0, 120.0)}
CASES = ["pass", "far", "mix", "tie", "mark", "name", "spread", "area", "used", "used_untied"]


def site_x(site):
    return CORE_X + site * SITE


def sites_of(master):
    return round(WIDTH[master] / SITE)


class Layout:
    def __init__(self):
        self.taken = [bytearray(SITES) for _ in range(ROWS)]
        ram_first = round((RAM[2] - CORE_X) / SITE)
        ram_last = int((RAM[2] + RAM_WIDTH - CORE_X) / SITE)
        blockage_first = round((BLOCKAGE_WEST - CORE_X) / SITE)
        for row in self.taken:
            row[ram_first:ram_last + 1] = b"\x01" * (ram_last + 1 - ram_first)
            row[blockage_first:] = b"\x01" * (SITES - blockage_first)
        self.components = []
        self.nets = {}

    def free(self, row, site, count):
        return site + count <= SITES and not any(self.taken[row][site:site + count])

    def place(self, name, master, row, site):
        count = sites_of(master)
        self.taken[row][site:site + count] = b"\x01" * count
        orient = "N" if row % 2 == 0 else "FS"
        x, y = round(site_x(site) * UNITS), round((CORE_Y + row * ROW_HEIGHT) * UNITS)
        self.components.append(f"    - {name} {master} + PLACED ( {x} {y} ) {orient} ;")

    def connect(self, net, inst, pin):
        self.nets.setdefault(net, []).append(f"( {inst} {pin} )")


def cluster_cells(case, cluster):
    cells = list(CELLS)
    if case == "mix" and cluster == "merge_0":
        cells.remove(("nand1", "sg13g2_nand2_1"))
    if case == "name" and cluster == "output_0":
        cells[cells.index(("inv1", "sg13g2_inv_1"))] = ("inv1", "sg13g2_inv_2")
    return cells


def place_cluster(layout, case, cluster, point):
    """Cells go to the four rows nearest the point, each row's share centred on it."""
    cells = cluster_cells(case, cluster)
    middle = round((point[1] - CORE_Y) / ROW_HEIGHT - 0.5)
    rows = {row: [] for row in range(middle - 2, middle + 2)}
    for cell, master in sorted(cells, key=lambda item: -WIDTH[item[1]]):
        row = min(rows, key=lambda r: sum(WIDTH[m] for _, m in rows[r]))
        rows[row].append((cell, master))
    for row, members in rows.items():
        site = round((point[0] - sum(WIDTH[m] for _, m in members) / 2 - CORE_X) / SITE)
        for cell, master in members:
            if case == "spread" and cluster == "merge_0" and cell == "buf0":
                continue
            layout.place(f"spare_{cluster}_{cell}", master, row, site)
            site += sites_of(master)
    if case == "spread" and cluster == "merge_0":
        layout.place(f"spare_{cluster}_buf0", "sg13g2_buf_8", middle, round((point[0] + 110.0 - CORE_X) / SITE))
    if case == "name" and cluster == "merge_0":
        layout.place("spare_merge_buf", "sg13g2_buf_1", middle + 3, round((point[0] - CORE_X) / SITE))

    # an antenna diode on a tie net, as antenna repair may leave one
    if cluster == "output_0":
        layout.place("ANTENNA_0", "sg13g2_antennanp", middle + 3, round((point[0] - CORE_X) / SITE))
        layout.connect(f"spare_{cluster}_lo0", "ANTENNA_0", "A")
    return cells


def tie_cluster(layout, case, cluster, cells):
    """Inputs of nand and and gates on tie-high, the others on the tie-low cells, eight a net."""
    low, high = [], []
    for cell, master in cells:
        inst = f"spare_{cluster}_{cell}"
        if cell.startswith(("tielo", "tiehi")):
            continue
        pins = INPUTS.get(master, ["A", "B"])
        (high if cell.startswith(("nand", "and")) else low).extend((inst, pin) for pin in pins)
    if case == "tie" and cluster == "merge_0":
        low.remove((f"spare_{cluster}_xor0", "B"))
    if case.startswith("used") and cluster == "merge_0":
        low.remove((f"spare_{cluster}_inv0", "A"))
    if case == "used_untied" and cluster == "merge_0":
        low.remove((f"spare_{cluster}_inv1", "A"))
    for index in range(0, len(low), TIE_LOADS):
        net = f"spare_{cluster}_lo{index // TIE_LOADS}"
        layout.connect(net, f"spare_{cluster}_tielo{index // TIE_LOADS}", "L_LO")
        for inst, pin in low[index:index + TIE_LOADS]:
            layout.connect(net, inst, pin)
    layout.connect(f"spare_{cluster}_hi0", f"spare_{cluster}_tiehi0", "L_HI")
    for inst, pin in high:
        layout.connect(f"spare_{cluster}_hi0", inst, pin)


def fill_rows(layout, case):
    """Logic cells with a decap cell after each, so that about 59% of the free sites are taken."""
    pitch = 100 if case == "area" else 22
    logic = []
    for row in range(ROWS):
        site = 0
        while site < SITES:
            if layout.free(row, site, sites_of("sg13g2_buf_8")):
                name = f"u_logic.cell{len(logic)}"
                layout.place(name, "sg13g2_buf_8", row, site)
                logic.append(name)
                decap = site + sites_of("sg13g2_buf_8")
                if layout.free(row, decap, sites_of("sg13g2_decap_8")):
                    layout.place(f"decap_{row}_{decap}", "sg13g2_decap_8", row, decap)
                site += pitch
            else:
                site += 1
    return logic


def build(case):
    layout = Layout()
    spares = []
    for cluster, point in CLUSTERS.items():
        if case == "far" and cluster == "lane0_addr_0":
            point = (215.0, point[1])
        cells = place_cluster(layout, case, cluster, point)
        tie_cluster(layout, case, cluster, cells)
        spares += [f"spare_{cluster}_{cell}" for cell, _ in cells]
    if case == "name":
        spares.append("spare_merge_buf")
    logic = fill_rows(layout, case)

    # one spare output drives a logic cell
    if case == "tie":
        layout.connect("u_logic.n0", "spare_merge_0_inv0", "Y")
        layout.connect("u_logic.n0", logic[0], "A")

    # A metal-only change puts one spare inverter between two logic cells, as tests/cases/spares_used.plan lists it.
    # In the untied case a second inverter leaves its tie for a logic net that the plan does not name.
    if case.startswith("used"):
        layout.connect("u_logic.n1", logic[1], "X")
        layout.connect("u_logic.n1", "spare_merge_0_inv0", "A")
        layout.connect("u_logic.n0", "spare_merge_0_inv0", "Y")
        layout.connect("u_logic.n0", logic[0], "A")
    if case == "used_untied":
        layout.connect("u_logic.n2", logic[2], "X")
        layout.connect("u_logic.n2", "spare_merge_0_inv1", "A")

    x1, y1 = site_x(SITES), CORE_Y + ROWS * ROW_HEIGHT
    die = (round((x1 + CORE_X) * UNITS), round((y1 + CORE_Y) * UNITS))
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', f"DESIGN spares_{case} ;",
             f"UNITS DISTANCE MICRONS {UNITS} ;", f"DIEAREA ( 0 0 ) ( {die[0]} {die[1]} ) ;"]
    for row in range(ROWS):
        y = round((CORE_Y + row * ROW_HEIGHT) * UNITS)
        lines.append(f"ROW ROW_{row} CoreSite {round(CORE_X * UNITS)} {y} {'N' if row % 2 == 0 else 'FS'} "
                     f"DO {SITES} BY 1 STEP {round(SITE * UNITS)} 0 ;")
    components = layout.components + [
        f"    - {RAM[0]} {RAM[1]} + FIXED ( {round(RAM[2] * UNITS)} {round(RAM[3] * UNITS)} ) N ;"]
    lines += [f"COMPONENTS {len(components)} ;"] + components + ["END COMPONENTS"]
    lines += ["BLOCKAGES 1 ;", f"    - PLACEMENT RECT ( {round(BLOCKAGE_WEST * UNITS)} {round(CORE_Y * UNITS)} ) "
              f"( {round(x1 * UNITS)} {round(y1 * UNITS)} ) ;", "END BLOCKAGES"]
    lines += [f"NETS {len(layout.nets)} ;"]
    lines += [f"    - {net} {' '.join(pins)} + USE SIGNAL ;" for net, pins in layout.nets.items()]
    lines += ["END NETS", "END DESIGN"]

    # every spare is marked but one in the mark case
    marks = sorted(spares)
    if case == "mark":
        marks.remove("spare_output_0_buf0")
    return "\n".join(lines) + "\n", "".join(f"{name}\n" for name in marks)


def main():
    if len(sys.argv) != 4 or sys.argv[1] not in CASES:
        sys.exit(f"usage: gen_spares.py {{{','.join(CASES)}}} OUT.def OUT.marks")
    layout, marks = build(sys.argv[1])
    with open(sys.argv[2], "w") as out:
        out.write(layout)
    with open(sys.argv[3], "w") as out:
        out.write(marks)


if __name__ == "__main__":
    main()
