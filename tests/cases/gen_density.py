#!/usr/bin/env python3
import math
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
CASE = ROOT / "tests" / "cases" / "density_over" / "tabouret_bcr.def"
PIN_ORDER = ROOT / "flow" / "pin_order.tsv"

UNITS = 1000
DIE = (3973920, 2044980)
CORE_X, CORE_Y = 10080, 34020
SITE, ROW_HEIGHT = 480, 3780
SITES, ROWS = 8237, 523
HALO = 2600

# RAMs and blockages as the placed layout has them
TABLE = ("RM_IHPSG13_2P_256x32_c2_bm_bist", 702830, 136970)
RECORD = ("RM_IHPSG13_2P_512x32_c2_bm_bist", 685490, 219770)
RAMS = [(f"u_lane{lane}.u_table.u_table_{table}.u_ram", TABLE, x, y, orient)
        for lane, y, orient in ((0, 1519225, "FS"), (1, 1377255, "N"), (2, 530755, "FS"), (3, 388785, "N"))
        for table, x in (("addr", 460400), ("attr", 1183280), ("time", 1906160))]
RAMS += [(f"u_record_buffer.u_slice{slice_}.u_ram", RECORD, 3143600, y, "FS" if slice_ % 2 == 0 else "N")
         for slice_, y in enumerate((1630360, 1405590, 1024990, 800220, 419620, 194850))]
BLOCKAGES = [(457480, 386185, 2611170, 670325), (457480, 1374655, 2611170, 1658795),
             (3140750, 192250, 3831440, 641990), (3140750, 797620, 3831440, 1247360),
             (3140750, 1402990, 3831440, 1852730)]
TAP_X = (405455, 1196210, 1986960, 2777710, 3568465)
TAP_Y = {"VDD": (2021960, 23020), "VSS": (2037960, 7020)}

# crowd in lane 1's start-time third, below the row A blockage
CROWD_MASTER = "sg13g2_dfrbp_2"
CROWD_ROWS = range(262, 354)
CROWD_X = (1896135, 2608990)
CROWD_PER_ROW = 38

SCAN_FLOP = "sg13g2_sdfrbpq_1"
CHAINS = 16


def rows():
    keepouts = [(x - HALO, y - HALO, x + width + HALO, y + height + HALO) for _, (_, width, height), x, y, _ in RAMS]
    lines = []
    for row in range(ROWS):
        y = CORE_Y + row * ROW_HEIGHT
        orient = "N" if row % 2 == 0 else "FS"
        cuts = sorted((k[0], k[2]) for k in keepouts if k[1] < y + ROW_HEIGHT and k[3] > y)
        segments, start = [], 0
        for low, high in cuts:
            end = math.floor((low - CORE_X) / SITE)
            if end > start:
                segments.append((start, end))
            start = max(start, math.ceil((high - CORE_X) / SITE))
        if start < SITES:
            segments.append((start, SITES))
        for part, (first, last) in enumerate(segments):
            name = f"ROW_{row}" if len(segments) == 1 else f"ROW_{row}_{part + 1}"
            lines.append(f"ROW {name} CoreSite {CORE_X + first * SITE} {y} {orient} "
                         f"DO {last - first} BY 1 STEP {SITE} 0 ;")
    return lines


def pins():
    rows = [line for line in PIN_ORDER.read_text().splitlines() if not line.startswith("#")]
    signal = [line.split("\t") for line in rows[1:]]
    lines = []
    for supply, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        lines.append(f"    - {supply} + NET {supply} + SPECIAL + USE {use}")
        ports = [(x, y) for y in TAP_Y[supply] for x in TAP_X]
        for index, (x, y) in enumerate(ports):
            end = " ;" if index == len(ports) - 1 else ""
            lines += ["      + PORT", "        + LAYER TopMetal1 ( -5000 -5000 ) ( 5000 5000 )",
                      f"        + FIXED ( {x} {y} ) N{end}"]
    for edge, name, layer, x, y in signal:
        shape = "( -100 -500 ) ( 100 500 )" if edge in ("north", "south") else "( -500 -100 ) ( 500 100 )"
        lines += [f"    - {name} + NET {name} + USE SIGNAL", "      + PORT", f"        + LAYER {layer} {shape}",
                  f"        + FIXED ( {round(float(x) * UNITS)} {round(float(y) * UNITS)} ) N ;"]
    return lines, {name: (round(float(x) * UNITS), edge) for edge, name, _, x, _ in signal}


def main():
    pin_lines, pin_places = pins()
    components = [f"    - {name} {master} + FIXED ( {x} {y} ) {orient} ;"
                  for name, (master, _, _), x, y, orient in RAMS]

    # one scan flop a chain, beside its scan input
    nets = []
    for chain in range(CHAINS):
        x, edge = pin_places[f"scan_in[{chain}]"]
        row = ROWS - 1 if edge == "north" else 0
        site = (x - CORE_X) // SITE
        orient = "N" if row % 2 == 0 else "FS"
        flop = f"u_scan.u_flop{chain}"
        components.append(f"    - {flop} {SCAN_FLOP} + PLACED ( {CORE_X + site * SITE} "
                          f"{CORE_Y + row * ROW_HEIGHT} ) {orient} ;")
        nets.append(f"    - scan_in[{chain}] ( PIN scan_in[{chain}] ) ( {flop} SCD ) + USE SIGNAL ;")
        nets.append(f"    - scan_out[{chain}] ( {flop} Q ) ( PIN scan_out[{chain}] ) + USE SIGNAL ;")

    # crowd evenly spaced in its rows
    first = math.ceil((CROWD_X[0] - CORE_X) / SITE)
    last = math.floor((CROWD_X[1] - CORE_X) / SITE)
    pitch = (last - first) // CROWD_PER_ROW
    for row in CROWD_ROWS:
        orient = "N" if row % 2 == 0 else "FS"
        for index in range(CROWD_PER_ROW):
            components.append(f"    - u_crowd.u_cell{row}_{index} {CROWD_MASTER} + PLACED "
                              f"( {CORE_X + (first + index * pitch) * SITE} {CORE_Y + row * ROW_HEIGHT} ) {orient} ;")

    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN tabouret_bcr ;",
             f"UNITS DISTANCE MICRONS {UNITS} ;", f"DIEAREA ( 0 0 ) ( {DIE[0]} {DIE[1]} ) ;"]
    lines += rows()
    lines += [f"COMPONENTS {len(components)} ;"] + components + ["END COMPONENTS"]
    lines += [f"PINS {len(pin_places) + 2} ;"] + pin_lines + ["END PINS"]
    lines += [f"BLOCKAGES {len(BLOCKAGES)} ;"]
    lines += [f"    - PLACEMENT RECT ( {x0} {y0} ) ( {x1} {y1} ) ;" for x0, y0, x1, y1 in BLOCKAGES]
    lines += ["END BLOCKAGES", f"NETS {len(nets)} ;"] + nets + ["END NETS", "END DESIGN"]
    CASE.parent.mkdir(exist_ok=True)
    CASE.write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
