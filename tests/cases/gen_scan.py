#!/usr/bin/env python3
import sys

CHAINS = 16
LENGTH = 50
SCAN_FLOP = "sg13g2_sdfrbpq_1"

# chain 3 is the long one, and chain 0 turns from clk_core to tck half-way
LONG_CHAIN = 3
LONG_LENGTH = {"pass": 51, "unbalanced": 52, "lockup": 51, "plain": 51, "spare": 51, "spare_chained": 51,
               "spare_other": 51, "used_other": 51}
TAP_FLOPS = 49
PLAIN_FLOP = "sg13g2_dfrbpq_1"
CROSSING_CHAIN = 0
CROSSING_AT = LENGTH // 2

# Spare flops have every input on a tie cell of their cluster. One is stitched into chain 5 in the chained case,
# which a plan can name as used, and a second one into chain 7 in the used_other case.
SPARE_CLUSTERS = ["merge_0", "tap_0", "lane2_fifo_1"]
SPARE_PINS = ["D", "SCD", "SCE", "CLK", "RESET_B"]
CHAINED = {"spare_chained": {(5, 20): "spare_merge_0_flop1"},
           "used_other": {(5, 20): "spare_merge_0_flop1", (7, 30): "spare_tap_0_flop0"}}


class Netlist:
    def __init__(self):
        self.components = []
        self.nets = {}

    def add(self, name, master):
        self.components.append(f"    - {name} {master} ;")

    def connect(self, net, inst, pin):
        self.nets.setdefault(net, []).append(f"( {inst} {pin} )")


def build(case):
    netlist = Netlist()
    ports = ["clk_core", "tck", "scan_en"]
    for port in ports:
        netlist.connect(port, "PIN", port)

    # clock and scan enable trees
    netlist.add("u_clock_buf", "sg13g2_buf_8")
    netlist.connect("clk_core", "u_clock_buf", "A")
    netlist.connect("clk_core_buf", "u_clock_buf", "X")
    netlist.add("u_clock_gate", "sg13g2_slgcp_1")
    netlist.connect("clk_core_buf", "u_clock_gate", "CLK")
    netlist.connect("clk_core_gated", "u_clock_gate", "GCLK")
    netlist.add("u_scan_en_buf", "sg13g2_buf_4")
    netlist.connect("scan_en", "u_scan_en_buf", "A")
    netlist.connect("scan_en_buf", "u_scan_en_buf", "X")

    for chain in range(CHAINS):
        scan_in, scan_out = f"scan_in[{chain}]", f"scan_out[{chain}]"
        ports += [scan_in, scan_out]
        netlist.connect(scan_in, "PIN", scan_in)
        length = LONG_LENGTH[case] if chain == LONG_CHAIN else LENGTH
        net = scan_in
        for index in range(length):
            flop = f"u_chain{chain}_flop{index}"
            clock = "clk_core_gated" if chain % 2 else "clk_core_buf"
            if chain == CROSSING_CHAIN and index >= CROSSING_AT:
                clock = "tck"
            if chain == CROSSING_CHAIN and index == CROSSING_AT and case != "lockup":
                latch = f"u_chain{chain}_lockup"
                netlist.add(latch, "sg13g2_dllrq_1")
                netlist.connect(net, latch, "D")
                netlist.connect("clk_core_buf", latch, "GATE_N")
                net = f"{latch}_q"
                netlist.connect(net, latch, "Q")

            # one scan path goes through a hold buffer, as the repaired layout has them
            if chain == 1 and index == 10:
                netlist.add("hold1", "sg13g2_dlygate4sd3_1")
                netlist.connect(net, "hold1", "A")
                net = "hold1_x"
                netlist.connect(net, "hold1", "X")

            spare = CHAINED.get(case, {}).get((chain, index))
            if spare:
                netlist.add(spare, SCAN_FLOP)
                netlist.connect(net, spare, "SCD")
                netlist.connect(clock, spare, "CLK")
                netlist.connect("scan_en_buf", spare, "SCE")
                net = f"{spare}_q"
                netlist.connect(net, spare, "Q")

            netlist.add(flop, SCAN_FLOP)
            netlist.connect(net, flop, "SCD")
            netlist.connect(clock, flop, "CLK")
            netlist.connect("scan_en_buf", flop, "SCE")
            net = scan_out if index == length - 1 else f"{flop}_q"
            netlist.connect(net, flop, "Q")
        netlist.connect(scan_out, "PIN", scan_out)

    # the TAP controller's flops stay off the chains, and one more plain flop joins them in the plain case
    plain = [f"u_tap.flop{index}" for index in range(TAP_FLOPS)]
    if case == "plain":
        plain.append("u_lane0.u_regs.pred_trigger_only[0]")
    for flop in plain:
        netlist.add(flop, PLAIN_FLOP)
        netlist.connect("tck", flop, "CLK")

    if case.startswith(("spare", "used")):
        for cluster in SPARE_CLUSTERS:
            for index in range(2):
                tie, flop = f"spare_{cluster}_tielo{index}", f"spare_{cluster}_flop{index}"
                netlist.add(tie, "sg13g2_tielo")
                netlist.connect(f"spare_{cluster}_lo{index}", tie, "L_LO")
                if flop in CHAINED.get(case, {}).values():
                    netlist.connect(f"spare_{cluster}_lo{index}", flop, "D")
                    netlist.connect(f"spare_{cluster}_lo{index}", flop, "RESET_B")
                    continue
                netlist.add(flop, SCAN_FLOP)
                for pin in SPARE_PINS:
                    netlist.connect(f"spare_{cluster}_lo{index}", flop, pin)
    if case == "spare_other":
        netlist.add("u_lane2.u_fifo.head[3]", SCAN_FLOP)
        netlist.connect("clk_core_buf", "u_lane2.u_fifo.head[3]", "CLK")

    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', f"DESIGN scan_{case} ;",
             "UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( 0 0 ) ( 400000 200000 ) ;"]
    lines += [f"COMPONENTS {len(netlist.components)} ;"] + netlist.components + ["END COMPONENTS"]
    lines += [f"PINS {len(ports)} ;"]
    lines += [f"    - {port} + NET {port} + DIRECTION {'OUTPUT' if port.startswith('scan_out') else 'INPUT'} "
              "+ USE SIGNAL ;" for port in ports]
    lines += ["END PINS", f"NETS {len(netlist.nets)} ;"]
    lines += [f"    - {net} {' '.join(pins)} + USE SIGNAL ;" for net, pins in netlist.nets.items()]
    lines += ["END NETS", "END DESIGN"]
    return "\n".join(lines) + "\n"


def main():
    if len(sys.argv) != 3 or sys.argv[1] not in LONG_LENGTH:
        sys.exit(f"usage: gen_scan.py {{{','.join(LONG_LENGTH)}}} OUT.def")
    text = build(sys.argv[1])
    with open(sys.argv[2], "w") as out:
        out.write(text)


if __name__ == "__main__":
    main()
