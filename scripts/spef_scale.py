#!/usr/bin/env python3
"""Write a SPEF file with every capacitance scaled by one factor.

usage: spef_scale.py IN OUT FACTOR

The kit gives one set of extraction rules. Sign-off takes its slow and fast interconnect corners as those
capacitances scaled up and down, with the resistances as extracted, and this script writes each corner's file in
the same way from the one extraction.
"""
import sys


def main(argv):
    if len(argv) != 4:
        sys.exit(__doc__)
    source, target, factor = argv[1], argv[2], float(argv[3])
    section = None
    nets = 0
    with open(source) as lines, open(target, "w") as out:
        for line in lines:
            words = line.split()
            if words and words[0].startswith("*"):
                keyword = words[0]
                if keyword == "*D_NET" and len(words) == 3:
                    line = f"*D_NET {words[1]} {float(words[2]) * factor:.6g}\n"
                    nets += 1
                section = keyword if keyword in ("*CAP", "*RES") else (None if keyword == "*END" else section)
            elif section == "*CAP" and len(words) in (3, 4):
                words[-1] = f"{float(words[-1]) * factor:.6g}"
                line = " ".join(words) + "\n"
            out.write(line)
    if not nets:
        sys.exit(f"spef_scale: no nets in {source}")
    print(f"spef_scale: capacitance of {nets} nets scaled by {factor} into {target}")


if __name__ == "__main__":
    main(sys.argv)
