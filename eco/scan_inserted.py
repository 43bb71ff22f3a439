#!/usr/bin/env python3
"""Compare the scan definition of a metal-only change with that of the release it was made on. Below the title
lines the two must be the same but for the one spare flop that the change's plan uses, inserted into one chain.

usage: scan_inserted.py BEFORE_DEF AFTER_DEF --used PLAN_TSV
"""
import argparse
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent / "scripts"))
from check_scan import RATIO_MAX  # noqa: E402

FLOP_COUNT = re.compile(r"^# chain \S+: (\d+) flops? ")


def read_chains(path, failures):
    """Lines outside the chains, and for each chain its comment, its name, its other lines and its elements."""
    try:
        lines = pathlib.Path(path).read_text().splitlines()
    except OSError as error:
        failures.append(f"can't read {path}: {error.strerror}")
        return None
    if not lines or not lines[0].startswith("#"):
        failures.append(f"{path} has no title line")
        return None
    outside, chains = [], []
    comment = None
    for number, line in enumerate(lines[1:], 2):
        if line.startswith("# chain "):
            comment = line
        elif line.startswith("- "):
            if comment is None:
                failures.append(f"{path} line {number}: chain {line[2:]} has no comment line")
                return None
            chains.append({"name": line[2:].strip(), "comment": comment, "lines": [], "elements": []})
            comment = None
        elif chains and line.startswith("  + "):
            chains[-1]["lines"].append(line.strip())
        elif chains and line.startswith("    "):
            chains[-1]["elements"].append(line.strip().replace("\\", ""))
        else:
            outside.append(line)
    if not chains:
        failures.append(f"{path} holds no scan chain")
        return None
    for chain in chains:
        match = FLOP_COUNT.match(chain["comment"])
        flops = [element for element in chain["elements"] if "( BITS 0 )" not in element]
        if not match or int(match.group(1)) != len(flops):
            failures.append(f"{path}: the comment of {chain['name']} does not give its {len(flops)} flops")
        chain["flops"] = len(flops)
    return outside, chains


def used_flops(path, failures):
    try:
        lines = pathlib.Path(path).read_text().splitlines()
    except OSError as error:
        failures.append(f"can't read the plan {path}: {error.strerror}")
        return set()
    flops = set()
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        if fields[0] != "# used":
            continue
        if len(fields) != 3:
            failures.append(f"plan line {number} can't be read: {line[:80]}")
        elif re.match(r"^spare_.+_flop\d+$", fields[1]):
            flops.add(fields[1])
    return flops


def compare(before, after, flops, failures):
    outside_before, chains_before = before
    outside_after, chains_after = after
    if outside_before != outside_after:
        failures.append("the lines outside the chains differ")
    names_before = [chain["name"] for chain in chains_before]
    names_after = [chain["name"] for chain in chains_after]
    if names_before != names_after:
        failures.append(f"the chains are {' '.join(names_after)}, where they were {' '.join(names_before)}")
        return

    changed = []
    for old, new in zip(chains_before, chains_after):
        if old["lines"] != new["lines"]:
            failures.append(f"{new['name']}: its pins or partition differ")
        if old["elements"] != new["elements"]:
            changed.append((old, new))
        elif old["comment"] != new["comment"]:
            failures.append(f"{new['name']}: its comment line differs")
    if len(changed) != 1:
        failures.append(f"{len(changed)} chains differ, where the change inserts one flop into one chain")
        return

    old, new = changed[0]
    inserted = [index for index in range(len(new["elements"]))
                if new["elements"][:index] + new["elements"][index + 1:] == old["elements"]]
    if not inserted:
        failures.append(f"{new['name']} differs by more than one inserted element "
                        f"({old['flops']} flops before, {new['flops']} after)")
        return
    index = inserted[0]
    element = new["elements"][index]
    following = new["elements"][index + 1] if index + 1 < len(new["elements"]) else "the scan output"
    print(f"{new['name']}: {element} inserted at position {index + 1}, ahead of {following}, "
          f"{new['flops']} flops where there were {old['flops']}")
    if element not in flops:
        failures.append(f"{element} is inserted into {new['name']}, where the plan uses "
                        f"{', '.join(sorted(flops)) or 'no spare flop'}")
    if new["comment"] != FLOP_COUNT.sub(lambda m: m.group(0).replace(m.group(1), str(old["flops"] + 1)),
                                        old["comment"]):
        failures.append(f"{new['name']}: its comment line differs by more than the flop count")


def main():
    parser = argparse.ArgumentParser(description="one spare flop inserted into the scan chains, and nothing else")
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--used", required=True, help="plan of the change, whose used spare flop is inserted")
    args = parser.parse_args()
    failures = []
    flops = used_flops(args.used, failures)
    if len(flops) != 1:
        failures.append(f"the plan uses {len(flops)} spare flops, where one is inserted")
    before = read_chains(args.before, failures)
    after = read_chains(args.after, failures)
    if before and after:
        compare(before, after, flops, failures)
        lengths = [chain["flops"] for chain in after[1]]
        if min(lengths) == 0:
            failures.append("a chain holds no flop")
        else:
            ratio = max(lengths) / min(lengths)
            print(f"longest {max(lengths)}, shortest {min(lengths)}, ratio {ratio:.4f} (limit {RATIO_MAX})")
            if ratio > RATIO_MAX:
                failures.append(f"the longest chain is {ratio:.4f} times the shortest")

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print(f"scan_inserted: {len(failures)} failed")
        sys.exit(1)
    print("scan_inserted: passed")


if __name__ == "__main__":
    main()
