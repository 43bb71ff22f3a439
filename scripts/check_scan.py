#!/usr/bin/env python3
import argparse
import re
import sys

from check_floorplan import read_def

CHAINS = 16
RATIO_MAX = 1.02
SCAN_FLOP = re.compile(r"^sg13g2_sdfrbpq_\d+$")
FLOP = re.compile(r"^sg13g2_s?df\w*_\d+$")
# the TAP controller's plain flops on tck and the spare flops are the only flops off the chains
TAP_PREFIX = "u_tap."
TAP_FLOPS = 49
SPARE = re.compile(r"^spare_")
LOCKUP = re.compile(r"^sg13g2_dllrq_\d+$")
REPEATER = re.compile(r"^sg13g2_(buf|inv|dlygate4sd\d)_\d+$")
CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp_\d+$")
OUTPUTS = {"X", "Y", "Q", "Q_N", "GCLK"}
FIRST_STAGE = re.compile(r"^(.*)\.stage1(\[\d+\])?$")


class Layout:
    def __init__(self, path):
        layout = read_def(path)
        self.masters = {name: component[0] for name, component in layout["components"].items()}
        self.driver = {}
        self.loads = {}
        self.pin_net = {}
        self.ports = {}
        for net, pins in layout["connections"].items():
            for inst, pin in pins:
                if inst == "PIN":
                    self.ports[pin.replace("\\", "")] = net
                    continue
                self.pin_net[(inst, pin)] = net
                if pin in OUTPUTS:
                    self.driver[net] = (inst, pin)
                else:
                    self.loads.setdefault(net, []).append((inst, pin))
        self.domains = {}

    def master(self, inst):
        return self.masters.get(inst, "")

    def domain(self, net, depth=0):
        """The clock source of a net, behind buffers, inverters and clock gates: a port, the fabric clock mux, or
        the cell that makes the clock."""
        if net in self.domains:
            return self.domains[net]
        driver = self.driver.get(net)
        port = next((name for name, port_net in self.ports.items() if port_net == net), None) if driver is None else None
        if port is not None:
            domain = port
        elif driver is None or depth > 64:
            domain = f"undriven net {net}"
        else:
            inst, _ = driver
            master = self.master(inst)
            if re.match(r"^sg13g2_(buf|inv)_\d+$", master):
                domain = self.domain(self.pin_net.get((inst, "A")), depth + 1)
                if master.startswith("sg13g2_inv"):
                    domain = domain[:-9] if domain.endswith(" inverted") else domain + " inverted"
            elif CLOCK_GATE.match(master):
                domain = self.domain(self.pin_net.get((inst, "CLK")), depth + 1)
            elif inst.startswith("u_fabric_clock_mux."):
                domain = "fabric"
            else:
                domain = inst
        self.domains[net] = domain
        return domain

    def element_domain(self, inst):
        pin = "GATE_N" if LOCKUP.match(self.master(inst)) else "CLK"
        return self.domain(self.pin_net.get((inst, pin)))

    def scan_loads(self, net):
        """Scan data and lockup latch inputs on a net, behind repeaters, with the inversion on the way."""
        found, nets, seen = [], [(net, False)], set()
        while nets:
            current, inverted = nets.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in self.loads.get(current, []):
                master = self.master(inst)
                if pin == "SCD" and SCAN_FLOP.match(master) or pin == "D" and LOCKUP.match(master):
                    found.append((inst, inverted))
                elif pin == "A" and REPEATER.match(master) and (inst, "X") in self.pin_net:
                    nets.append((self.pin_net[(inst, "X")], inverted))
                elif pin == "A" and REPEATER.match(master) and (inst, "Y") in self.pin_net:
                    nets.append((self.pin_net[(inst, "Y")], not inverted))
        return found, seen

    def reaches_port(self, net, port, depth=0):
        """Whether a net is the port's own, behind buffers and pairs of inverters."""
        inverted = False
        while depth < 64:
            if self.ports.get(port) == net:
                return not inverted
            driver = self.driver.get(net)
            if driver is None or not re.match(r"^sg13g2_(buf|inv)_\d+$", self.master(driver[0])):
                return False
            inverted ^= self.master(driver[0]).startswith("sg13g2_inv")
            net = self.pin_net.get((driver[0], "A"))
            depth += 1
        return False


def trace(layout, chain, failures):
    net = layout.ports.get(f"scan_in[{chain}]")
    end = layout.ports.get(f"scan_out[{chain}]")
    if net is None or end is None:
        failures.append(f"chain {chain}: scan_in[{chain}] or scan_out[{chain}] is not connected")
        return []
    order = []
    visited = set()
    while True:
        found, reached = layout.scan_loads(net)
        if not found and end in reached:
            return order
        if len(found) != 1:
            failures.append(f"chain {chain}: {len(found)} scan loads after {len(order)} elements, on net {net}")
            return order
        inst, inverted = found[0]
        if inverted:
            failures.append(f"chain {chain}: the scan data into {inst} is inverted")
        if inst in visited:
            failures.append(f"chain {chain}: loops back to {inst}")
            return order
        visited.add(inst)
        order.append(inst)
        net = layout.pin_net.get((inst, "Q"))
        if net is None:
            failures.append(f"chain {chain}: {inst} drives nothing")
            return order


def used_spares(path, failures):
    """The spares that a metal-only change's plan lists as used."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        failures.append(f"can't read the plan {path}: {error.strerror}")
        return set()
    used = set()
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        if fields[0] != "# used":
            continue
        if len(fields) != 3 or not SPARE.match(fields[1]):
            failures.append(f"plan line {number} can't be read: {line[:80]}")
            continue
        used.add(fields[1])
    if not used:
        failures.append(f"the plan {path} names no used spare")
    return used


def main():
    parser = argparse.ArgumentParser(description="scan chains of a layout, traced from scan_in to scan_out")
    parser.add_argument("def_file")
    parser.add_argument("--used", help="plan of a metal-only change, whose used spare flops belong on a chain")
    args = parser.parse_args()
    layout = Layout(args.def_file)
    failures = []
    used = used_spares(args.used, failures) if args.used else set()
    for name in sorted(used - set(layout.masters)):
        failures.append(f"the plan uses {name}, which is not in the layout")

    chains = [trace(layout, chain, failures) for chain in range(CHAINS)]
    inputs = [name for name in layout.ports if re.match(r"scan_in\[\d+\]$", name)]
    if len(inputs) != CHAINS:
        failures.append(f"the layout has {len(inputs)} connected scan inputs, where {CHAINS} are planned")

    # every scan flop on exactly one chain, each shifting while scan_en is high
    on_chain = [inst for order in chains for inst in order]
    flops = {name for name, master in layout.masters.items() if SCAN_FLOP.match(master)}
    if len(on_chain) != len(set(on_chain)):
        failures.append("an element is on more than one chain")

    # Spare flops stay off the chains, but for those that the plan uses, which must be on one.
    spares = {name for name in flops if SPARE.match(name) and name not in used}
    for chain, order in enumerate(chains):
        for inst in order:
            if inst in spares:
                failures.append(f"spare flop {inst} is on chain {chain}")
            elif inst in used:
                print(f"used spare flop {inst} on chain {chain}")
    for name in sorted(used & flops - set(on_chain)):
        failures.append(f"used spare flop {name} is on no chain")
    left = flops - set(on_chain) - spares - used
    if left:
        failures.append(f"{len(left)} scan flops are on no chain, such as {sorted(left)[0]}")
    plain = {name for name, master in layout.masters.items() if FLOP.match(master) and not SCAN_FLOP.match(master)}
    outside = sorted(name for name in plain if not name.startswith(TAP_PREFIX))
    if outside:
        failures.append(f"{len(outside)} flops without scan are outside the TAP controller, such as {outside[0]}")
    tap = len(plain) - len(outside)
    if tap != TAP_FLOPS:
        failures.append(f"the TAP controller has {tap} flops without scan, where {TAP_FLOPS} are planned")
    print(f"{len(flops - spares - (used - set(on_chain)))} scan flops on the chains, {tap} TAP flops off them")
    print(f"{len(spares - set(on_chain))} spare flops off the chains")
    enable = [inst for inst in on_chain if inst in flops
              and not layout.reaches_port(layout.pin_net.get((inst, "SCE")), "scan_en")]
    if enable:
        failures.append(f"{len(enable)} chain flops do not take scan_en on SCE, such as {enable[0]}")

    lengths = []
    lockups = []
    for chain, order in enumerate(chains):
        chain_flops = [inst for inst in order if inst in flops]
        lengths.append(len(chain_flops))
        count = 0

        # a lockup latch, clocked by the launching flop's domain, wherever the domain changes
        previous = None
        latch = None
        for inst in order:
            if LOCKUP.match(layout.master(inst)):
                if latch is not None:
                    failures.append(f"chain {chain}: two lockup latches in a row at {inst}")
                latch = inst
                count += 1
                continue
            if previous is not None:
                launch, capture = layout.element_domain(previous), layout.element_domain(inst)
                if launch != capture and latch is None:
                    failures.append(f"chain {chain}: {previous} ({launch}) feeds {inst} ({capture}) with no lockup latch")
                if latch is not None and layout.element_domain(latch) != launch:
                    failures.append(f"chain {chain}: lockup latch {latch} is clocked by {layout.element_domain(latch)}, "
                                    f"not by {launch} of {previous}")
            previous = inst
            latch = None
        lockups.append(count)

        # a synchronizer's first stage feeds its own second stage, so no chain ends on one
        for position, inst in enumerate(order):
            match = FIRST_STAGE.match(inst.split("$")[0])
            if not match:
                continue
            if position == len(order) - 1:
                failures.append(f"chain {chain} ends on the synchronizer first stage {inst}")
                continue
            follower = order[position + 1].split("$")[0]
            if follower != f"{match.group(1)}.stage2{match.group(2) or ''}":
                failures.append(f"chain {chain}: synchronizer first stage {inst} feeds {order[position + 1]}")

    print("chain  flops  lockups  first domain")
    for chain, order in enumerate(chains):
        domain = layout.element_domain(order[0]) if order else "-"
        print(f"{chain:5d}  {lengths[chain]:5d}  {lockups[chain]:7d}  {domain}")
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
        print(f"check_scan: {len(failures)} failed")
        sys.exit(1)
    print("check_scan: passed")


if __name__ == "__main__":
    main()
