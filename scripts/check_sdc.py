#!/usr/bin/env python3
"""Judge a timing session on the hand-off netlist, SDC and SPEF, and compare its slack with sign-off's.

usage: check_sdc.py LOG --label MODE/CORNER [--signoff STA_TSV] [--row FILE]
       check_sdc.py --table ROW...

LOG is the output of scripts/check_sdc.tcl. Any warning or error while the SDC and the SPEF are read fails, and
so does a worst setup or hold slack more than the tolerance from the one in sign-off's sta.tsv.
"""
import argparse
import pathlib
import re
import sys

# Sign-off picks each port budget's reference register at its own corner, and the hand-off SDC one register for
# all three corners, which moved the worst slack by 0.8 ps at most.
TOLERANCE = 0.005
MESSAGE = re.compile(r"^(Warning|Error)\b|\[(WARNING|ERROR)\b")
HEADER = "mode/corner      setup (ns)   sign-off   diff      hold (ns)    sign-off   diff      result"


def read(path):
    try:
        return pathlib.Path(path).read_text(errors="replace")
    except OSError as error:
        sys.exit(f"check_sdc: can't read {path}: {error}")


def signoff_worst(path):
    worst = {}
    try:
        with open(path, errors="replace") as lines:
            for line in lines:
                if line.startswith("worst\t"):
                    words = line.split("\t")
                    worst[words[1]] = float(words[2])
    except (OSError, ValueError, IndexError) as error:
        sys.exit(f"check_sdc: can't read {path}: {error}")
    if set(worst) != {"max", "min"}:
        sys.exit(f"check_sdc: {path} has no worst setup and hold slack")
    return worst["max"], worst["min"]


def table(rows):
    print(HEADER)
    failed = 0
    for row in rows:
        path = pathlib.Path(row)
        text = path.read_text().strip() if path.is_file() else f"{path.stem:15}  no result"
        print(text)
        failed += not text.endswith("pass")
    return failed


def main():
    parser = argparse.ArgumentParser(description="the hand-off SDC and SPEF against sign-off")
    parser.add_argument("log", nargs="?")
    parser.add_argument("--label", default="")
    parser.add_argument("--signoff", help="sign-off's sta.tsv of the same mode and corner")
    parser.add_argument("--row", help="file for this session's row of the table")
    parser.add_argument("--table", nargs="+", help="print the rows of several sessions")
    args = parser.parse_args()
    if args.table:
        sys.exit(1 if table(args.table) else 0)
    if not args.log:
        parser.error("give a LOG or --table")

    failures = []
    text = read(args.log)
    if "check_sdc: reading" not in text or "check_sdc: read\n" not in text:
        failures.append("the session did not read the SDC and the SPEF")
    reading = text.split("check_sdc: reading", 1)[-1].split("check_sdc: read\n", 1)[0]
    for line in reading.splitlines():
        if MESSAGE.search(line):
            failures.append(f"while reading: {line.strip()}")

    slack = {}
    for side in ("setup", "hold"):
        match = re.search(rf"^check_sdc: {side} (\S+)$", text, re.M)
        if match:
            slack[side] = float(match.group(1))
        else:
            failures.append(f"no worst {side} slack")
    annotation = re.search(r"Found (\d+) unannotated drivers", text)
    if annotation:
        print(f"{args.label}: {annotation.group(1)} drivers without parasitics")

    cells = []
    if args.signoff:
        reference = dict(zip(("setup", "hold"), signoff_worst(args.signoff)))
        for side in ("setup", "hold"):
            if side in slack:
                diff = slack[side] - reference[side]
                cells += [f"{slack[side]:9.4f}", f"{reference[side]:9.4f}", f"{1000 * diff:+6.1f} ps"]
                if abs(diff) > TOLERANCE:
                    failures.append(f"worst {side} slack {slack[side]:.4f} ns is {1000 * diff:+.1f} ps from sign-off's "
                                    f"{reference[side]:.4f} ns, over {1000 * TOLERANCE:.0f} ps")
            else:
                cells += ["        -", "        -", "       -"]
    else:
        cells = [f"{slack.get(side, float('nan')):9.4f}       -          -     " for side in ("setup", "hold")]
    row = f"{args.label:15}  " + "  ".join(cells) + "  " + ("FAIL" if failures else "pass")
    print(HEADER)
    print(row)
    if args.row:
        pathlib.Path(args.row).write_text(row + "\n")

    for failure in failures[:20]:
        print(f"FAIL {args.label}: {failure}")
    if len(failures) > 20:
        print(f"FAIL {args.label}: and {len(failures) - 20} more")
    if failures:
        sys.exit(f"check_sdc: {len(failures)} failed")
    print("check_sdc: passed")


if __name__ == "__main__":
    main()
