#!/usr/bin/env python3
"""Spoiled copy of a synthesized mxu netlist.

Usage: spoil_netlist.py NETLIST OUTPUT [PORT]

Follows PORT (reg_ack by default) back through buffers and inverters to the
flop that drives it and ties that flop's D input to an unknown value, so that
the port stays unknown after reset.
"""

import re
import sys

OUTPUT_PINS = {"Y", "Q", "QN"}
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*;\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;\s*$")
ATTRIBUTE = re.compile(r"\(\*.*?\*\)", re.S)


def main():
    netlist, output = sys.argv[1], sys.argv[2]
    port = sys.argv[3] if len(sys.argv) > 3 else "reg_ack"
    text = open(netlist).read()

    # Split the module body into statements
    statements = text.split(";")
    drivers = {}
    assigns = {}
    for index, statement in enumerate(statements):
        statement = ATTRIBUTE.sub("", statement)
        assign = ASSIGN.match(statement + ";")
        if assign:
            assigns[assign.group(1)] = assign.group(2)
            continue
        instance = INSTANCE.match(statement + ";")
        if not instance:
            continue
        master, name, body = instance.groups()
        pins = dict(PIN.findall(body))
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = (index, master, name, pins)

    # Walk back from the port to its flop
    net = port
    for _ in range(20):
        if net in assigns:
            net = assigns[net]
            continue
        if net not in drivers:
            sys.exit(f"spoil: nothing drives {net}")
        index, master, name, pins = drivers[net]
        print(f"spoil: {net} is driven by {master} {name}")
        if master.startswith(("DFF", "SDFH")):
            break
        if not master.startswith(("BUF", "INV", "HB")):
            sys.exit(f"spoil: {master} is not a buffer, inverter or flop")
        net = pins["A"]
    else:
        sys.exit(f"spoil: no flop found behind {port}")

    # Tie its D input to an unknown value
    statement = statements[index]
    spoiled, count = re.subn(r"\.D\s*\(\s*[^()]*?\s*\)", ".D(1'bx)", statement)
    if count != 1:
        sys.exit(f"spoil: {name} has no single D pin")
    statements[index] = spoiled
    open(output, "w").write(";".join(statements))
    print(f"spoil: tied D of {name} to 1'bx in {output}")


if __name__ == "__main__":
    main()
