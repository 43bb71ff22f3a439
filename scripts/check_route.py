#!/usr/bin/env python3
"""Hold a routed stage to the flow's bars: no router DRC marker, no unrouted net and no negative
slack, unless signoff/pending lists the miss under the row's key."""

import argparse
import re
import sys
from pathlib import Path


def pending_keys(path):
    keys = set()
    for line in Path(path).read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            keys.add(line.split()[0])
    return keys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stage", help="a routed stage's folder, with its log, drc.rpt and summary.tsv")
    parser.add_argument("--log", default="route.log", help="the stage's router log, in its folder")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()
    stage = Path(args.stage)

    misses = []
    try:
        keys = pending_keys(args.pending) if Path(args.pending).exists() else set()
        log = (stage / args.log).read_text()
        drc = (stage / "drc.rpt").read_text()
        summary = (stage / "summary.tsv").read_text().splitlines()
    except OSError as error:
        print(f"check_route: {error}")
        return 1

    # router markers
    markers = len(re.findall(r"^violation type:", drc, re.MULTILINE))
    counts = re.findall(r"Number of violations = (\d+)", log)
    if not counts:
        print("check_route: the route log has no violation count")
        return 1
    if int(counts[-1]) != markers:
        print(f"check_route: the log counts {counts[-1]} violations and drc.rpt holds {markers}")
        return 1
    print(f"router markers: {markers}")
    if markers and "route-drc" not in keys:
        misses.append(f"{markers} router DRC markers")

    # unrouted nets and routing layers
    if "Complete detail routing" not in log:
        misses.append("detailed routing did not complete")
    for layer in ("TopMetal1", "TopMetal2"):
        found = re.search(rf"Total wire length on LAYER {layer} = (\d+) um", log)
        if found is None:
            misses.append(f"no wire length reported for {layer}")
        elif int(found.group(1)) != 0:
            misses.append(f"{found.group(1)} um of signal wire on {layer}")
    unrouted = re.findall(r"(\d+) (?:unrouted|open) nets?", log)
    if any(int(count) for count in unrouted):
        misses.append(f"unrouted nets: {', '.join(unrouted)}")

    # slack by scene
    header = summary[0].split("\t") if summary else []
    if header[:5] != ["scene", "setup_wns_ns", "setup_tns_ns", "hold_wns_ns", "hold_tns_ns"]:
        print("check_route: summary.tsv has an unknown header")
        return 1
    scenes = 0
    for row in summary[1:]:
        fields = row.split("\t")
        if len(fields) != 5:
            continue
        scenes += 1
        scene, setup, _, hold, _ = fields[0], float(fields[1]), fields[2], float(fields[3]), fields[4]
        print(f"{scene}: setup {setup:+.3f} ns, hold {hold:+.3f} ns")
        if setup < 0 and "route-setup" not in keys:
            misses.append(f"setup {setup:+.3f} ns in {scene}")
        if hold < 0 and "route-hold" not in keys:
            misses.append(f"hold {hold:+.3f} ns in {scene}")
    if scenes != 8:
        misses.append(f"{scenes} scenes timed, 8 expected (4 modes at 2 corners)")

    for miss in misses:
        print(f"check_route: {miss}")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
