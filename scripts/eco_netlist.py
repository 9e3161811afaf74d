#!/usr/bin/env python3
"""Patch netlist reader

Reads the structural netlist that synthesis writes for a metal change and
writes it as Tcl lists for flow/eco_metal.tcl: each cell with its master and
pin nets, and each port bit with its net. Nets that an assign joins get one
name, a port bit's name where there is one. A constant or an unread line
stops the reader.

Usage: scripts/eco_netlist.py NETLIST OUTPUT
"""

import re
import sys

IDENTIFIER = r"(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)"


def bits(expression, widths):
    """Expand a net expression into bit names."""
    expression = expression.strip()
    if expression.startswith("{"):
        result = []
        for part in split_concatenation(expression[1:-1]):
            result.extend(bits(part, widths))
        return result
    if re.match(r"^\d+'[bhd]", expression):
        raise ValueError(f"constant {expression}")
    match = re.match(r"^(" + IDENTIFIER + r")\s*(?:\[(\d+)(?::(\d+))?\])?$", expression)
    if not match:
        raise ValueError(f"unread net expression {expression}")
    name = match.group(1).lstrip("\\").strip()
    if match.group(2) is None:
        width = widths.get(name)
        if width is None:
            return [name]
        high, low = width
        return [f"{name}[{index}]" for index in range(high, low - 1, -1)]
    high = int(match.group(2))
    low = int(match.group(3)) if match.group(3) is not None else high
    step = -1 if high >= low else 1
    return [f"{name}[{index}]" for index in range(high, low + step, step)]


def split_concatenation(text):
    parts = []
    depth = 0
    current = ""
    for character in text:
        if character == "," and depth == 0:
            parts.append(current)
            current = ""
            continue
        depth += character == "{"
        depth -= character == "}"
        current += character
    parts.append(current)
    return [part for part in parts if part.strip()]


OUTPUT_PINS = ("Y", "QN", "Q", "H", "L")


def master_is_flop(master):
    return master.startswith(("DFF", "SDF"))


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    text = open(sys.argv[1]).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    widths = {}
    ports = []
    cells = []
    parent = {}

    def find(name):
        while parent.get(name, name) != name:
            name = parent[name]
        return name

    # Read the declarations, cells and assigns
    statements = [statement.strip() for statement in text.split(";")]
    for statement in statements:
        if not statement or statement.startswith("module") or statement == "endmodule":
            continue
        declaration = re.match(r"^(input|output|wire)\s*(?:\[(\d+):(\d+)\])?\s*(" + IDENTIFIER + r")$", statement)
        if declaration:
            kind, high, low, name = declaration.groups()
            name = name.lstrip("\\").strip()
            if high is not None:
                widths[name] = (int(high), int(low))
            if kind != "wire":
                ports.append((kind, name))
            continue
        assign = re.match(r"^assign\s+(.+?)\s*=\s*(.+)$", statement, flags=re.S)
        if assign:
            left = bits(assign.group(1), widths)
            right = bits(assign.group(2), widths)
            if len(left) != len(right):
                raise ValueError(f"assign of unequal widths: {statement}")
            for target, source in zip(left, right):
                parent[find(target)] = find(source)
            continue
        cell = re.match(r"^(" + IDENTIFIER + r")\s+(" + IDENTIFIER + r")\s*\((.*)\)$", statement, flags=re.S)
        if cell:
            master, name, body = cell.groups()
            pins = re.findall(r"\.(\w+)\s*\(([^()]*)\)", body)
            cells.append((name.lstrip("\\").strip(), master, [(pin, bits(net, widths)) for pin, net in pins]))
            continue
        if statement.startswith("endmodule"):
            continue
        raise ValueError(f"unread statement: {statement[:80]}")

    # Name each joined net after a port bit where there is one
    port_bits = []
    for kind, name in ports:
        for bit in bits(name, widths):
            port_bits.append((kind, bit))
    preferred = {}
    for kind, bit in port_bits:
        if kind == "input":
            preferred.setdefault(find(bit), bit)
    for kind, bit in port_bits:
        preferred.setdefault(find(bit), bit)

    def canonical(bit):
        root = find(bit)
        return preferred.get(root, root)

    # Sweep gates whose outputs reach no pin and no output port
    # A kept wire of the delta ends the mapping's cones, and the mapping may
    # feed its loads from another signal and leave the wire's gate unread.
    outputs = {canonical(bit) for kind, bit in port_bits if kind == "output"}
    swept = 0
    while True:
        read = set(outputs)
        for name, master, pins in cells:
            for pin, net in pins:
                if pin not in OUTPUT_PINS:
                    read.update(canonical(bit) for bit in net)
        dead = [cell for cell in cells
                if not master_is_flop(cell[1])
                and all(canonical(bit) not in read
                        for pin, net in cell[2] if pin in OUTPUT_PINS for bit in net)]
        if not dead:
            break
        for cell in dead:
            print(f"eco-netlist: {cell[0]} ({cell[1]}) drives nothing, swept")
        cells = [cell for cell in cells if cell not in dead]
        swept += len(dead)

    # Write the Tcl lists
    with open(sys.argv[2], "w") as handle:
        handle.write("# Written by scripts/eco_netlist.py from " + sys.argv[1] + "\n")
        handle.write("set patch_ports {\n")
        for kind, bit in port_bits:
            handle.write(f"  {{{kind} {{{bit}}} {{{canonical(bit)}}}}}\n")
        handle.write("}\nset patch_cells {\n")
        for name, master, pins in cells:
            pin_list = " ".join(f"{pin} {{{canonical(net[0])}}}" for pin, net in pins if len(net) == 1)
            if any(len(net) != 1 for _, net in pins):
                raise ValueError(f"cell {name} has a pin on more than one bit")
            handle.write(f"  {{{{{name}}} {master} {{{pin_list}}}}}\n")
        handle.write("}\n")
    print(f"eco-netlist: {len(cells)} cells and {len(port_bits)} port bits written to {sys.argv[2]}, "
          f"{swept} swept")


if __name__ == "__main__":
    try:
        main()
    except ValueError as error:
        sys.exit(f"eco-netlist: {error}")
