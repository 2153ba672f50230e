#!/usr/bin/env python3
"""usage: scan_chains.py NETLIST [CHAINS_FILE]"""

import re
import sys

CHAINS = 16
SCAN_FLOP = re.compile(r"SDF[HL]x\d+_ASAP7_75t_(R|L|SL)$")
BUFFER = re.compile(r"(BUF|HB)\w*_ASAP7_75t_(R|L|SL)$")
INVERTER = re.compile(r"(INV|CKINV)\w*_ASAP7_75t_(R|L|SL)$")
# the layout gates both ends of every chain with scan_mode, which the shift holds at 1
SCAN_GATE = re.compile(r"AND2x\d+_ASAP7_75t_(R|L|SL)$")
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")


def read_netlist(path):
    with open(path) as file:
        text = file.read()
    header = re.search(r"^\s*module\s+\S+\s*\(.*?\);", text, re.M | re.S)
    if not header:
        raise ValueError("%s is not a Verilog netlist" % path)
    instances = {}
    for master, name, body in INSTANCE.findall(text, header.end()):
        if master in ("input", "output", "wire", "assign", "module", "endmodule"):
            continue
        instances[name.strip()] = (master, {pin: net.strip() for pin, net in CONNECTION.findall(body)})
    if not instances:
        raise ValueError("no instances in %s" % path)
    return instances


def index_loads(instances):
    loads = {}
    for name, (master, pins) in instances.items():
        if SCAN_FLOP.match(master) and "SI" in pins:
            loads.setdefault(pins["SI"], []).append(("flop", name))
        elif (BUFFER.match(master) or INVERTER.match(master)) and "A" in pins:
            loads.setdefault(pins["A"], []).append(("gate", name))
        elif SCAN_GATE.match(master) and re.match(r"scan_(in|out)_gate_\d+$", name) and "B" in pins:
            loads.setdefault(pins["B"], []).append(("gate", name))
    return loads


def next_stops(net, instances, loads, inverted, depth=16):
    """Scan flops and the scan output that a net reaches directly or through buffers, inverters and scan gates."""
    stops = []
    if net is not None and net.startswith("scan_out["):
        stops.append(("end", net, inverted))
    for kind, name in loads.get(net, []):
        if kind == "flop":
            stops.append(("flop", name, inverted))
        elif depth > 0:
            master, pins = instances[name]
            flip = 1 if INVERTER.match(master) else 0
            stops += next_stops(pins.get("Y"), instances, loads, inverted ^ flip, depth - 1)
    return stops


def trace(instances, loads, chain):
    scan_in = "scan_in[%d]" % chain
    scan_out = "scan_out[%d]" % chain
    members = []
    inverted = 0
    net = scan_in
    while len(members) <= len(instances):
        stops = next_stops(net, instances, loads, inverted)
        if len(stops) != 1:
            where = members[-1] if members else scan_in
            raise ValueError("chain %d has %d successors after %s" % (chain, len(stops), where))
        kind, name, inverted = stops[0]
        if kind == "end" and name != scan_out:
            raise ValueError("chain %d ends on %s" % (chain, name))
        if kind == "end":
            return members, inverted

        # the flop itself inverts, because SDFH drives QN only
        members.append(name)
        inverted ^= 1
        net = instances[name][1].get("QN")
    raise ValueError("chain %d loops" % chain)


def main(arguments):
    if len(arguments) not in (1, 2):
        print(__doc__.strip())
        return 2
    try:
        instances = read_netlist(arguments[0])
    except (OSError, ValueError) as error:
        print("ERROR: %s" % error)
        return 2
    loads = index_loads(instances)
    scan_flops = {name for name, (master, _) in instances.items() if SCAN_FLOP.match(master)}

    lines = []
    stitched = []
    failed = False
    for chain in range(CHAINS):
        try:
            members, inverted = trace(instances, loads, chain)
        except ValueError as error:
            print("FAIL %s" % error)
            failed = True
            continue
        stitched += members
        lines.append("%d %d %d" % (chain, len(members), inverted))
        print("chain %2d: %5d flops, %s" % (chain, len(members), "inverting" if inverted else "not inverting"))

    missing = scan_flops - set(stitched)
    twice = len(stitched) - len(set(stitched))
    if missing or twice:
        print("FAIL %d of %d scan flops are on no chain, %d on two" % (len(missing), len(scan_flops), twice))
        failed = True
    if failed:
        return 1
    print("%d scan flops on %d chains" % (len(stitched), CHAINS))

    # one line per chain: number, length in flops, inversion
    if len(arguments) == 2:
        with open(arguments[1], "w") as file:
            file.write("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
