#!/usr/bin/env python3
"""usage: netlist_fault.py scan-enable|chain-swap|held-output NETLIST OUTPUT"""

import re
import sys

import scan_chains

OUTPUT_PORT = "resp_valid"


def connect(text, instance, pin, net):
    """Moves one pin of one instance to another net."""
    statement = re.search(r"\s%s\s*\((.*?)\);" % re.escape(instance), text, re.S)
    body = statement.group(1)
    changed, count = re.subn(r"\.%s\(\s*[^()]*?\s*\)" % pin, ".%s(%s)" % (pin, net), body)
    if count != 1:
        raise ValueError("%s has no pin %s" % (instance, pin))
    return text[:statement.start(1)] + changed + text[statement.end(1):]


def middle_flop(instances, chain):
    loads = scan_chains.index_loads(instances)
    members, _ = scan_chains.trace(instances, loads, chain)
    return members[len(members) // 2]


# a chain link cut in shift: one flop of chain 3 takes its functional input
def scan_enable(text, instances):
    flop = middle_flop(instances, 3)
    return connect(text, flop, "SE", "1'b0"), "%s takes D while shifting" % flop


# the links into the middle flops of chains 2 and 5 exchanged, so each chain ends on the other's output
def chain_swap(text, instances):
    first = middle_flop(instances, 2)
    second = middle_flop(instances, 5)
    first_link = instances[first][1]["SI"]
    second_link = instances[second][1]["SI"]
    text = connect(text, first, "SI", second_link)
    text = connect(text, second, "SI", first_link)
    return text, "links into %s and %s exchanged" % (first, second)


# the register behind an output port holds its value, so no reset reaches it
def held_output(text, instances):
    drivers = {}
    for name, (master, pins) in instances.items():
        for pin in ("Y", "QN"):
            if pin in pins:
                drivers[pins[pin]] = name
    net = OUTPUT_PORT
    for _ in range(16):
        name = drivers.get(net)
        if name is None:
            raise ValueError("%s has no driver" % net)
        master, pins = instances[name]
        if scan_chains.SCAN_FLOP.match(master):
            break
        if not (scan_chains.BUFFER.match(master) or scan_chains.INVERTER.match(master)):
            raise ValueError("%s is driven by %s, not a register" % (OUTPUT_PORT, master))
        net = pins["A"]
    else:
        raise ValueError("no register behind %s" % OUTPUT_PORT)

    # D = !QN keeps the value, since the flop stores !D on QN
    held = "held_%s" % OUTPUT_PORT
    text = connect(text, name, "D", held)
    inverter = " INVx1_ASAP7_75t_R held_%s_inverter (.A(%s), .Y(%s));\nendmodule\n" % (
        OUTPUT_PORT, pins["QN"], held)
    text = re.sub(r"\bendmodule\s*$", lambda _: inverter, text)
    return text, "%s holds its value" % name


FAULTS = {"scan-enable": scan_enable, "chain-swap": chain_swap, "held-output": held_output}


def main(arguments):
    if len(arguments) != 3 or arguments[0] not in FAULTS:
        print(__doc__.strip())
        return 2
    kind, netlist, output = arguments
    try:
        instances = scan_chains.read_netlist(netlist)
        with open(netlist) as file:
            text = file.read()
        text, change = FAULTS[kind](text, instances)
    except (OSError, ValueError, KeyError) as error:
        print("ERROR: %s" % error)
        return 2
    with open(output, "w") as file:
        file.write(text)
    print("%s: %s" % (output, change))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
