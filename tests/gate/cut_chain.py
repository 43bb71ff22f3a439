"""Copy a netlist with one flop cut out of a scan chain, which the scan bench must then find."""
import argparse
import re
import sys


def chain_elements(scan_def, chain):
    elements = []
    inside = False
    with open(scan_def) as lines:
        for line in lines:
            words = line.split()
            if words[:2] == ["-", f"chain{chain}"]:
                inside = True
            elif inside and words[:1] == ["+"] and words[1:2] == ["STOP"]:
                break
            elif inside and words and words[0] not in ("+", "-", "#"):
                elements.append((words[0], "BITS" not in words))
    return elements


def verilog_name(def_name):
    name = def_name.replace("\\", "")
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


def scan_input(text, instance):
    header = re.search(r"^ \w+ " + re.escape(instance) + r" ?\(", text, re.MULTILINE)
    if header is None:
        sys.exit(f"cut_chain: {instance.strip()} is not in the netlist")
    end = text.index(");", header.end())
    pin = re.compile(r"\.SCD\((.*?)\)(?=[,)\s])", re.DOTALL).search(text, header.end(), end)
    if pin is None:
        sys.exit(f"cut_chain: {instance.strip()} has no SCD connection")
    return pin


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("scan_def")
    parser.add_argument("chain", type=int)
    parser.add_argument("output")
    args = parser.parse_args()

    elements = chain_elements(args.scan_def, args.chain)
    if len(elements) < 4:
        sys.exit(f"cut_chain: chain {args.chain} not found in {args.scan_def}")

    # the flop in the middle of the chain is bypassed: its successor takes its scan input
    middle = len(elements) // 2
    while not (elements[middle][1] and elements[middle + 1][1]):
        middle += 1
    removed = verilog_name(elements[middle][0])
    successor = verilog_name(elements[middle + 1][0])

    with open(args.netlist) as source:
        text = source.read()
    bypass = scan_input(text, removed).group(1)
    pin = scan_input(text, successor)
    text = text[: pin.start(1)] + bypass + text[pin.end(1) :]
    with open(args.output, "w") as target:
        target.write(text)
    print(f"cut_chain: chain {args.chain} now skips {removed.strip()}, element {middle} of {len(elements)}")


if __name__ == "__main__":
    main()
