#!/usr/bin/env python3
"""Compare a Liberty timing model of the block with the flat block, port by port.

usage: check_model.py prepare NETLIST SDC OUT_DIR
       check_model.py compare FLAT_TSV MODEL_TSV --label CORNER [--table FILE]

prepare writes a wrapper that places the model under the block's ports (wrapper.v), and two SDC files from the
func SDC, one for the flat block (flat.sdc) and one for the wrapper (wrapper.sdc). The port budgets count from the
clock edge, since the wrapper has no register to refer to, and neither file has driving cells, as the model was
written without them. Only the flat block keeps the constraints on inner pins and cells. Both keep the derates,
because the model's clock-to-output arcs carry none and the chip derates them as any cell.

compare reads the port slacks of the two sessions of scripts/check_model.tcl. With the same port constraints on
both, a port's slack differs by the error of the model's setup, hold or clock-to-output.
"""
import argparse
import math
import pathlib
import re
import sys

TOP = "tabouret_bcr"
# A model slack above the flat one hides a miss at the chip, so it is allowed only the interpolation of the
# model's tables, which gave at most 1.4 ps. A slack below it costs margin alone, and up to 39 ps was seen, on the
# hold of hsel, htrans[1] and hready at the slow corner.
OPTIMISM = 0.003
PESSIMISM = 0.050
INTERFACES = [
    ("west", r"tr_data|tr_valid|tr_ready|trig_flag"),
    ("east", r"rec_\w+"),
    ("AHB-Lite", r"h(sel|addr|trans|write|size|wdata|ready|readyout|rdata|resp)"),
    ("TAP", r"tdi|tms|tdo"),
    ("scan", r"scan_in|scan_en|scan_out"),
]
CHECKS = [("input setup", "input", 2), ("input hold", "input", 3), ("output max", "output", 2),
          ("output min", "output", 3)]
WRAPPER_COMMANDS = {"create_clock", "set_clock_uncertainty", "set_propagated_clock", "set_input_delay",
                    "set_output_delay", "set_load", "set_case_analysis", "set_false_path", "set_max_delay",
                    "set_min_delay", "set_multicycle_path", "set_clock_groups", "set_timing_derate"}
REFERENCE = re.compile(r" -reference_pin \[get_pins \{[^}]*\}\]")


def read(path):
    try:
        return pathlib.Path(path).read_text()
    except OSError as error:
        sys.exit(f"check_model: can't read {path}: {error}")


def ports(netlist):
    """[(direction, range, name)] of the top module in the order declared."""
    text = read(netlist)
    module = re.search(rf"^module {TOP}\b(.*?)^endmodule", text, re.S | re.M)
    if not module:
        sys.exit(f"check_model: {netlist} has no module {TOP}")
    found = re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\]\s+)?([^;]+);", module.group(1), re.M)
    result = [(direction, (bits or "").strip(), name.strip()) for direction, bits, names in found
              for name in names.split(",")]
    if not result:
        sys.exit(f"check_model: module {TOP} of {netlist} has no ports")
    return result


def prepare(netlist, sdc, out):
    out = pathlib.Path(out)
    out.mkdir(parents=True, exist_ok=True)
    declared = ports(netlist)
    names = [name for _, _, name in declared]
    lines = [f"module {TOP}_wrapper ({', '.join(names)});"]
    lines += [f"  {direction} {bits + ' ' if bits else ''}{name};" for direction, bits, name in declared]
    lines.append(f"  {TOP} block ({', '.join(f'.{name}({name})' for name in names)});")
    lines.append("endmodule")
    (out / "wrapper.v").write_text("\n".join(lines) + "\n")

    flat, wrapper = [], []
    commands = 0
    # the writer continues a long command on the next lines
    for line in re.sub(r"\\\n\s*", " ", read(sdc)).splitlines():
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        commands += 1
        if words[0] in ("set_driving_cell", "current_design"):
            continue
        line = REFERENCE.sub("", line)
        flat.append(line)
        if words[0] in WRAPPER_COMMANDS and not re.search(r"get_(pins|cells|nets)\b", line):
            wrapper.append(line)
    if not any(line.startswith("create_clock") for line in wrapper):
        sys.exit(f"check_model: {sdc} creates no clock")
    (out / "flat.sdc").write_text("\n".join(flat) + "\n")
    (out / "wrapper.sdc").write_text("\n".join(wrapper) + "\n")
    print(f"wrapper: {len(names)} ports; of {commands} commands, {len(flat)} for the flat block and "
          f"{len(wrapper)} for the wrapper")


def slacks(path):
    """{port: (direction, setup slack, hold slack)}, with None for an input that reaches nothing."""
    table = {}
    for number, line in enumerate(read(path).splitlines(), 1):
        words = line.split("\t")
        try:
            name, direction, late, early = words
            table[name] = (direction, None, None) if late == "none" else (direction, float(late), float(early))
        except ValueError:
            sys.exit(f"check_model: {path}:{number}: can't read '{line}'")
    if not table:
        sys.exit(f"check_model: {path} times no port")
    return table


def compare(flat_path, model_path, label, table_path):
    flat, model = slacks(flat_path), slacks(model_path)
    failures = []
    for name in sorted(set(flat) ^ set(model)):
        failures.append(f"port {name} is timed on one side only")
    def arc(name):
        return any(value is not None and math.isfinite(value) for value in model[name][1:])

    unused = sorted(name for name in flat if flat[name][1] is None and name in model)
    for name in unused:
        if arc(name):
            failures.append(f"input {name} reaches nothing in the block, but has an arc in the model")
    if unused:
        print(f"{label}: inputs that reach nothing inside, and no arc in the model: {', '.join(unused)}")
    rows = [f"{label}: slack (ns) of the worst port of each interface, flat block and model, and the model's "
            "largest gain and loss on any port",
            "interface  check        port              flat      model     diff       gain               loss"]
    for interface, pattern in INTERFACES:
        members = [name for name in flat if re.fullmatch(rf"({pattern})(\[\d+\])?", name) and name in model
                   and flat[name][1] is not None]
        for name in members:
            if not arc(name):
                failures.append(f"{interface} port {name} has no arc in the model")
        members = [name for name in members if arc(name)]
        for check, direction, column in CHECKS:
            pairs = [(flat[name][column - 1], model[name][column - 1], name) for name in members
                     if flat[name][0] == direction]
            if not pairs:
                continue
            worst_flat, worst_model, worst = min(pairs)
            diffs = sorted((b - a if math.isfinite(a) and math.isfinite(b) else math.inf, name) for a, b, name in pairs)
            (loss, lost), (gain, gained) = diffs[0], diffs[-1]
            rows.append(f"{interface:10} {check:12} {worst:16} {worst_flat:9.4f} {worst_model:9.4f} "
                        f"{1000 * (worst_model - worst_flat):+6.1f} ps  {1000 * gain:+6.1f} {gained:11} "
                        f"{1000 * loss:+6.1f} {lost}")
            if gain > OPTIMISM:
                failures.append(f"{interface} {check}: the model gives {gained} {1000 * gain:.1f} ps more slack "
                                f"than the flat block, over {1000 * OPTIMISM:.0f} ps")
            if loss < -PESSIMISM:
                failures.append(f"{interface} {check}: the model gives {lost} {-1000 * loss:.1f} ps less slack "
                                f"than the flat block, over {1000 * PESSIMISM:.0f} ps")
    text = "\n".join(rows)
    print(text)
    if table_path:
        pathlib.Path(table_path).write_text(text + "\n")
    for failure in failures[:20]:
        print(f"FAIL {label}: {failure}")
    if len(failures) > 20:
        print(f"FAIL {label}: and {len(failures) - 20} more")
    if failures:
        sys.exit(f"check_model: {len(failures)} failed")
    print("check_model: passed")


def main():
    parser = argparse.ArgumentParser(description="the timing model against the flat block")
    steps = parser.add_subparsers(dest="step", required=True)
    step = steps.add_parser("prepare")
    step.add_argument("netlist")
    step.add_argument("sdc")
    step.add_argument("out")
    step = steps.add_parser("compare")
    step.add_argument("flat")
    step.add_argument("model")
    step.add_argument("--label", default="")
    step.add_argument("--table")
    args = parser.parse_args()
    if args.step == "prepare":
        prepare(args.netlist, args.sdc, args.out)
    else:
        compare(args.flat, args.model, args.label, args.table)


if __name__ == "__main__":
    main()
