#!/usr/bin/env python3
import pathlib
import re
import sys

import klayout.db as db

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "scripts"))
import check_lef  # noqa: E402

TOP = "tabouret_bcr"
DIE = (3973.92, 2044.98)
CORE = (10.08, 34.02, 3963.84, 2010.96)
SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78
PIN_LENGTH = 1.0
PIN_WIDTH = 0.2
OUTPUTS = r"tr_ready|trig_flag|rec_data|rec_valid|rec_last|hreadyout|hrdata|hresp|tdo|scan_out"
OBSTRUCTED = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
BOUNDARY = (189, 4)
METAL1 = (8, 0)
TOPMETAL2 = (134, 0)
MOVED_PIN = "tr_valid[0]"
MISSING_PIN = "tdo"
TRACK = 0.42
TAP_SHIFT = 5.0
SHIFTED_PIN = "tr_valid[3]"
SETUP_SHIFT = 0.020
EXTRA_LINE = "set_load -pin_load 0.0300 [get_ports {tr_data[512]}]"


def um(value):
    return round(value * 1000)


def outline(path):
    sites = round((CORE[2] - CORE[0]) / SITE_WIDTH)
    rows = round((CORE[3] - CORE[1]) / ROW_HEIGHT)
    lines = ["VERSION 5.8 ;", f"DESIGN {TOP} ;", "UNITS DISTANCE MICRONS 1000 ;",
             f"DIEAREA ( 0 0 ) ( {um(DIE[0])} {um(DIE[1])} ) ;",
             f"ROW ROW_0 CoreSite {um(CORE[0])} {um(CORE[1])} N DO {sites} BY 1 STEP {um(SITE_WIDTH)} 0 ;",
             f"ROW ROW_{rows - 1} CoreSite {um(CORE[0])} {um(CORE[1] + (rows - 1) * ROW_HEIGHT)} FS DO {sites} BY 1 "
             f"STEP {um(SITE_WIDTH)} 0 ;",
             "COMPONENTS 0 ;", "END COMPONENTS", "END DESIGN"]
    path.write_text("\n".join(lines) + "\n")


def pin_box(edge, x, y):
    along, across = (PIN_LENGTH / 2, PIN_WIDTH / 2) if edge in ("west", "east") else (PIN_WIDTH / 2, PIN_LENGTH / 2)
    return x - along, y - across, x + along, y + across


def lef(path, case):
    order = check_lef.pin_order(ROOT / "flow/pin_order.tsv")
    values = check_lef.settings(ROOT / "flow/settings.tcl")
    taps = check_lef.tap_boxes(values, CORE)
    if case == "tap":
        x0, y0, x1, y1 = taps[("VDD", "north")][0]
        taps[("VDD", "north")][0] = (x0 + TAP_SHIFT, y0, x1 + TAP_SHIFT, y1)

    lines = ["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;', "UNITS", "  DATABASE MICRONS 1000 ;",
             "END UNITS", "", f"MACRO {TOP}", f"  FOREIGN {TOP} 0 0 ;", "  CLASS BLOCK ;",
             f"  SIZE {DIE[0]} BY {DIE[1]} ;"]
    for name, (edge, layer, x, y) in sorted(order.items()):
        if case == "missing" and name == MISSING_PIN:
            continue
        if case == "moved" and name == MOVED_PIN:
            y += TRACK
        direction = "OUTPUT" if re.match(rf"({OUTPUTS})\b", name) else "INPUT"
        box = " ".join(f"{v:.3f}" for v in pin_box(edge, x, y))
        lines += [f"  PIN {name}", f"    DIRECTION {direction} ;", "    USE SIGNAL ;", "    PORT",
                  f"      LAYER {layer} ;", f"        RECT {box} ;", "    END", f"  END {name}"]
    for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        lines += [f"  PIN {net}", "    DIRECTION INOUT ;", f"    USE {use} ;"]
        for edge in ("north", "south"):
            for box in taps[(net, edge)]:
                lines += ["    PORT", "      LAYER TopMetal1 ;",
                          "        RECT " + " ".join(f"{v:.3f}" for v in box) + " ;", "    END"]
        lines.append(f"  END {net}")
    lines.append("  OBS")
    for layer in OBSTRUCTED + (["TopMetal2"] if case == "topmetal2" else []):
        lines += [f"    LAYER {layer} ;", f"     RECT 0 0 {DIE[0]} {DIE[1]} ;"]
    lines += ["  END", f"END {TOP}", "END LIBRARY"]
    if case == "truncated":
        lines = lines[:len(lines) // 2]
    path.write_text("\n".join(lines) + "\n")


def netlist(path):
    """The module's ports from the pin order, and one more."""
    order = check_lef.pin_order(ROOT / "flow/pin_order.tsv")
    buses = {}
    for name in order:
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        buses.setdefault(base, set()).add(bit)
    buses["spare"] = {None}
    lines = [f"module {TOP} ({', '.join(sorted(buses))});"]
    for base, bits in sorted(buses.items()):
        direction = "output" if re.match(rf"({OUTPUTS})\b", base) else "input"
        width = f"[{max(bits)}:0] " if bits != {None} else ""
        lines.append(f" {direction} {width}{base};")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")


def gds(path, case):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell(TOP)
    width, height = DIE
    if case == "outline":
        width -= 1.0
    top.shapes(layout.layer(*BOUNDARY)).insert(db.DBox(0, 0, width, height))
    top.shapes(layout.layer(*METAL1)).insert(db.DBox(100, 100, 110, 110))
    if case == "topmetal2":
        top.shapes(layout.layer(*TOPMETAL2)).insert(db.DBox(200, 200, 210, 210))
    if case in ("undefined", "kit_cell"):
        # a kit cell that the layout places but does not hold, or holds with a shape of its own
        cell = layout.create_cell("sg13g2_inv_1")
        if case == "undefined":
            cell.ghost_cell = True
        else:
            cell.shapes(layout.layer(*METAL1)).insert(db.DBox(0, 0, 1.44, 3.78))
        top.insert(db.DCellInstArray(cell.cell_index(), db.DTrans(db.DVector(300, 300))))
    layout.write(str(path))


def lib_shifted(path, source):
    """The timing model with the setup of one input 20 ps shorter, as a model that misses part of a path."""
    text = pathlib.Path(source).read_text()
    start = text.index(f'pin("{SHIFTED_PIN}")')
    start = text.index("timing_type : setup_rising;", start)
    end = text.index(");", text.index("fall_constraint", start))
    tables = re.sub(r"-?\d+\.\d+", lambda match: f"{float(match.group()) - SETUP_SHIFT:.5f}", text[start:end])
    path.write_text(text[:start] + tables + text[end:])


def sdc_extra(path, source):
    """An SDC that begins with a load on a port that the block lacks."""
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text(EXTRA_LINE + "\n" + pathlib.Path(source).read_text())


CASES = {"outline": outline, "netlist": netlist, "lib_shifted": lib_shifted, "sdc_extra": sdc_extra}
CASES.update({f"lef_{case}": lambda path, case=case: lef(path, case)
              for case in ("pass", "moved", "missing", "tap", "topmetal2", "truncated")})
CASES.update({f"gds_{case}": lambda path, case=case: gds(path, case)
              for case in ("pass", "outline", "topmetal2", "undefined", "kit_cell")})


def main():
    if len(sys.argv) not in (3, 4) or sys.argv[1] not in CASES:
        sys.exit(f"usage: gen_views.py {{{','.join(CASES)}}} OUT [SOURCE]")
    CASES[sys.argv[1]](pathlib.Path(sys.argv[2]), *sys.argv[3:])


if __name__ == "__main__":
    main()
