#!/usr/bin/env python3
"""Release 1.0's placed layout with the spare cells of release 1.2 added, so that region density at placement can
be measured with the spares in.

usage: spare_density.py PLACED_DEF SPARES_DEF OUT_DEF
"""
import re
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    placed = open(sys.argv[1]).read()
    spares = open(sys.argv[2]).read()
    section = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", spares, re.S | re.M)
    if not section:
        sys.exit(f"spare_density: no COMPONENTS in {sys.argv[2]}")
    added = [entry.strip() for entry in re.findall(r"^\s*- spare_\S+ .*?;\s*$", section.group(1), re.S | re.M)]
    if not added:
        sys.exit(f"spare_density: no spare cell in {sys.argv[2]}")
    head = re.search(r"^COMPONENTS (\d+) ;\n", placed, re.M)
    end = re.search(r"^END COMPONENTS", placed, re.M)
    if not head or not end:
        sys.exit(f"spare_density: no COMPONENTS in {sys.argv[1]}")
    count = int(head.group(1)) + len(added)
    text = (placed[:head.start()] + f"COMPONENTS {count} ;\n" + placed[head.end():end.start()]
            + "".join(f"    {entry}\n" for entry in added) + placed[end.start():])
    with open(sys.argv[3], "w") as out:
        out.write(text)
    print(f"spare_density: {len(added)} spare cells added to {count - len(added)} placed components")


if __name__ == "__main__":
    main()
