#!/usr/bin/env python3
import sys

CHAINS = 16
LENGTH = 60

# The plan tests/cases/scan_used.plan uses spare_merge_0_flop1, which goes into chain 5 ahead of its 21st flop.
USED = "spare_merge_0_flop1"
OTHER = "spare_tap_0_flop0"
INSERTED_AT = (5, 20)
SWAPPED = (9, 12)
CASES = ("pass", "other", "swapped")


def chains(case, after):
    found = []
    for chain in range(CHAINS):
        flops = [f"u_chain{chain}.flop\\[{index}\\]$_DFF_PN0_" for index in range(LENGTH)]
        found.append(flops)
    if after:
        flop = OTHER if case == "other" else USED
        found[INSERTED_AT[0]].insert(INSERTED_AT[1], flop)
        if case == "swapped":
            chain, index = SWAPPED
            found[chain][index], found[chain + 1][index] = found[chain + 1][index], found[chain][index]
    return found


def scan_def(case, after):
    release = "1.3" if after else "1.2"
    lines = [f"# Scan chains of tabouret_bcr, generated for the cases of release {release}. Do not edit.",
             "VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN tabouret_bcr ;", "",
             f"SCANCHAINS {CHAINS} ;"]
    for chain, flops in enumerate(chains(case, after)):
        lines += ["", f"# chain {chain}: {len(flops)} flops and no lockup latch, shifted by clk_core",
                  f"- chain{chain}", "  + PARTITION clk_core", "  + COMMONSCANPINS ( IN SCD ) ( OUT Q )",
                  f"  + START PIN scan_in[{chain}]", "  + ORDERED"]
        lines += [f"    {flop}" for flop in flops]
        lines.append(f"  + STOP PIN scan_out[{chain}] ;")
    lines += ["", "END SCANCHAINS", "", "END DESIGN"]
    return "\n".join(lines) + "\n"


def main():
    if len(sys.argv) != 4 or sys.argv[1] not in CASES:
        sys.exit(f"usage: gen_chains.py {{{','.join(CASES)}}} BEFORE.def AFTER.def")
    for path, after in ((sys.argv[2], False), (sys.argv[3], True)):
        with open(path, "w") as out:
            out.write(scan_def(sys.argv[1], after))


if __name__ == "__main__":
    main()
