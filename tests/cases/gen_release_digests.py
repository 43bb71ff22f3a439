#!/usr/bin/env python3
"""Write a small final layout (DEF, GDS, netlist) below FOLDER/final for a release_digests case.

usage: gen_release_digests.py CASE FOLDER

same writes the files whose digests tests/cases/release_digests.tsv holds, with every GDS date zero. stamped dates
the GDS, changed moves one corner of its box, and missing leaves out the netlist.
"""
import os
import struct
import sys

UNITS = bytes.fromhex("3e4189374bc6a7f03944b82fa09b5a54")
DEF_TEXT = "VERSION 5.8 ;\nDESIGN tabouret_bcr ;\nUNITS DISTANCE MICRONS 1000 ;\nEND DESIGN\n"
NETLIST_TEXT = "module tabouret_bcr (clk_core);\n input clk_core;\nendmodule\n"
CASES = ("same", "stamped", "changed", "missing")


def record(kind, payload=b""):
    return struct.pack(">HH", 4 + len(payload), kind) + payload


def text(value):
    data = value.encode()
    return data + b"\0" * (len(data) % 2)


def gds(date, corner):
    stamp = struct.pack(">12h", *(date * 2))
    box = [0, 0, corner, 0, corner, 2000, 0, 2000, 0, 0]
    return b"".join([
        record(0x0002, struct.pack(">h", 600)),
        record(0x0102, stamp),
        record(0x0206, text("LIB")),
        record(0x0305, UNITS),
        record(0x0502, stamp),
        record(0x0606, text("tabouret_bcr")),
        record(0x0800),
        record(0x0D02, struct.pack(">h", 8)),
        record(0x0E02, struct.pack(">h", 0)),
        record(0x1003, struct.pack(">10i", *box)),
        record(0x1100),
        record(0x0700),
        record(0x0400),
    ])


def main(argv):
    if len(argv) != 3 or argv[1] not in CASES:
        sys.exit(__doc__)
    case, folder = argv[1:]
    final = os.path.join(folder, "final")
    os.makedirs(final, exist_ok=True)
    date = (2026, 12, 26, 9, 30, 15) if case == "stamped" else (0, 0, 0, 0, 0, 0)
    corner = 3000 if case == "changed" else 2000
    with open(os.path.join(final, "tabouret_bcr.def"), "w") as output:
        output.write(DEF_TEXT)
    with open(os.path.join(final, "tabouret_bcr.gds"), "wb") as output:
        output.write(gds(date, corner))
    netlist = os.path.join(final, "tabouret_bcr.v")
    if case == "missing":
        if os.path.exists(netlist):
            os.remove(netlist)
    else:
        with open(netlist, "w") as output:
            output.write(NETLIST_TEXT)


if __name__ == "__main__":
    main(sys.argv)
