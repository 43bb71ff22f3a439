#!/usr/bin/env python3
"""Compare the pins of two LEF abstracts: names, directions, uses, layers and shapes.

Antenna figures follow the wires behind a pin, which an edit's routing may move, so they are printed where they
differ and not judged.

usage: same_pins.py RELEASE.lef CHANGED.lef
"""
import re
import sys

PIN = re.compile(r"^\s*PIN\s+(\S+)\s*$")


def pins(path):
    found = {}
    name = None
    body = []
    with open(path) as lef:
        for line in lef:
            match = PIN.match(line)
            if name is None and match:
                name, body = match.group(1), []
            elif name is not None and re.match(rf"^\s*END\s+{re.escape(name)}\s*$", line):
                lines = [" ".join(text.split()) for text in body if text.strip()]
                found[name] = (tuple(line for line in lines if not line.startswith("ANTENNA")),
                               tuple(line for line in lines if line.startswith("ANTENNA")))
                name = None
            elif name is not None:
                body.append(line)
    if name is not None:
        sys.exit(f"same_pins: {path} ends inside pin {name}")
    if not found:
        sys.exit(f"same_pins: {path} has no pins")
    return found


def main(argv):
    if len(argv) != 3:
        sys.exit(__doc__)
    release, changed = pins(argv[1]), pins(argv[2])
    failures = []
    for name in sorted(set(release) | set(changed)):
        if name not in changed:
            failures.append(f"pin {name} is missing")
        elif name not in release:
            failures.append(f"pin {name} is new")
        elif release[name][0] != changed[name][0]:
            failures.append(f"pin {name} differs")
        elif release[name][1] != changed[name][1]:
            print(f"note: pin {name} has other antenna figures: {' '.join(set(changed[name][1]) - set(release[name][1]))}")
    print(f"{len(release)} pins in {argv[1]}, {len(changed)} in {argv[2]}")
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print(f"same_pins: {len(failures)} failed")
        sys.exit(1)
    print("same_pins: passed")


if __name__ == "__main__":
    main(sys.argv)
