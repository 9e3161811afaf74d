#!/usr/bin/env python3
"""DEF text work of the metal-only ECO route stage (flow/eco_route.tcl).

hold INPUT.def NETS RULES SCRATCH.def [KEEPOUTS]
    Write the scratch DEF: every net not listed becomes a special net whose
    wires are special wires of the same shapes, and the listed nets keep
    their connections without wiring. KEEPOUTS lists layer blockages, one
    'LAYER x1 y1 x2 y2' in database units a line.
wires ROUTED.def NETS WIRES
    Write the listed nets' wiring, and the definitions of the block vias that
    it uses, as one command a line for the wire encoder.
compare BEFORE.def AFTER.def NETS [ROUTED.def]
    Compare two DEFs of the block net by net. Only the listed nets may
    differ, and each of them must. With ROUTED.def, the listed nets' wiring
    must also equal their wiring there.
"""

import re
import sys

TOKEN = re.compile(r"\S+")
ORIENTS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")


class DefError(Exception):
    pass


def read_lines(path):
    try:
        with open(path) as text:
            return text.read().split("\n")
    except OSError as error:
        raise DefError(f"cannot read {path}: {error.strerror}")


def read_names(path):
    names = []
    for line in read_lines(path):
        name = line.strip()
        if name and not name.startswith("#"):
            names.append(name)
    if not names:
        raise DefError(f"{path} lists no nets")
    if len(set(names)) != len(names):
        raise DefError(f"{path} lists a net twice")
    return names


class Rules:
    """Wire widths, rule spacings and via layers from the session's database."""

    def __init__(self, path):
        self.width = {}
        self.spacing = {}
        self.rule = {}
        self.via = {}
        for number, line in enumerate(read_lines(path), start=1):
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "layer" and len(fields) == 4:
                self.width[fields[1]] = int(fields[2])
                self.spacing[fields[1]] = int(fields[3])
            elif fields[0] == "rule" and len(fields) == 5:
                self.rule[(fields[1], fields[2])] = (int(fields[3]), int(fields[4]))
            elif fields[0] == "via" and len(fields) == 4:
                self.via[fields[1]] = (fields[2], fields[3])
            else:
                raise DefError(f"{path}:{number}: cannot read '{line}'")


class Design:
    """A DEF split into its sections, with the net entries by name."""

    def __init__(self, path):
        self.path = path
        self.lines = read_lines(path)
        self.sections = {}
        start = None
        for index, line in enumerate(self.lines):
            fields = line.split()
            if not fields or line.startswith(" "):
                continue
            if fields[0] in ("VIAS", "NONDEFAULTRULES", "COMPONENTS", "PINS", "BLOCKAGES",
                             "SPECIALNETS", "NETS", "REGIONS", "GROUPS", "FILLS"):
                start = (fields[0], index)
            elif fields[0] == "END" and start and len(fields) == 2 and fields[1] == start[0]:
                self.sections[start[0]] = (start[1], index)
                start = None
        for name in ("COMPONENTS", "PINS", "NETS"):
            if name not in self.sections:
                raise DefError(f"{path}: no {name} section")
        self.nets = self.entries("NETS")
        self.special = self.entries("SPECIALNETS") if "SPECIALNETS" in self.sections else {}
        self.vias = self.entries("VIAS") if "VIAS" in self.sections else {}

    def entries(self, section):
        begin, end = self.sections[section]
        entries = {}
        name = None
        for line in self.lines[begin + 1:end]:
            if line.startswith("    - "):
                if name is not None:
                    raise DefError(f"{self.path}: entry {name} in {section} has no end")
                name = line.split()[1]
                if name in entries:
                    raise DefError(f"{self.path}: {name} twice in {section}")
                entries[name] = [line]
            elif name is not None:
                entries[name].append(line)
            elif line.strip():
                raise DefError(f"{self.path}: cannot read '{line}' in {section}")
            if name is not None and line.rstrip().endswith(";"):
                name = None
        if name is not None:
            raise DefError(f"{self.path}: entry {name} in {section} has no end")
        return entries

    def section_lines(self, name):
        begin, end = self.sections[name]
        return self.lines[begin:end + 1]


class Net:
    """One NETS entry: its connections, its other statements and its wiring."""

    def __init__(self, lines):
        tokens = TOKEN.findall(" ".join(lines))
        if tokens[0] != "-" or tokens[-1] != ";":
            raise DefError(f"cannot read net entry '{lines[0]}'")
        self.name = tokens[1]
        self.connections = []
        self.options = []
        self.rule = None
        self.wiring = []
        index = 2
        while tokens[index] == "(":
            close = tokens.index(")", index)
            self.connections.append(tokens[index:close + 1])
            index = close + 1
        while tokens[index] != ";":
            if tokens[index] != "+":
                raise DefError(f"net {self.name}: cannot read '{tokens[index]}'")
            key = tokens[index + 1]
            following = index + 2
            while tokens[following] not in ("+", ";"):
                following += 1
            if key == "ROUTED":
                self.wiring = tokens[index + 2:following]
            elif key in ("USE", "SOURCE", "WEIGHT"):
                self.options.append(tokens[index:following])
            elif key == "NONDEFAULTRULE":
                self.rule = tokens[index + 2]
                self.options.append(tokens[index:following])
            else:
                raise DefError(f"net {self.name}: statement + {key} is not handled")
            index = following

    def header(self, rule=True):
        words = ["-", self.name]
        for connection in self.connections:
            words.extend(connection)
        for option in self.options:
            if rule or option[1] != "NONDEFAULTRULE":
                words.extend(option)
        return "    " + " ".join(words)


def split_paths(wiring, name):
    """Cut the wiring after + ROUTED into its paths at each NEW."""
    paths = [[]]
    for token in wiring:
        if token == "NEW":
            paths.append([])
        else:
            paths[-1].append(token)
    if not paths[0]:
        raise DefError(f"net {name}: empty wiring")
    return paths


def read_point(tokens, index, previous, name):
    """Read '( x y [ext] )' with '*' for the previous value."""
    close = tokens.index(")", index)
    values = tokens[index + 1:close]
    if len(values) not in (2, 3):
        raise DefError(f"net {name}: cannot read point {' '.join(tokens[index:close + 1])}")
    x = previous[0] if values[0] == "*" else int(values[0])
    y = previous[1] if values[1] == "*" else int(values[1])
    extension = int(values[2]) if len(values) == 3 else None
    return (x, y, extension), close + 1


def wire_shapes(net, rules):
    """Give the rectangles and vias of a net's regular wiring.

    A segment is as wide as the net's rule on its layer (the layer's own
    width on a TAPER path) and extends past each end by half its width
    unless the point gives its own extension, as the database draws it.
    """
    rectangles = []
    vias = []
    for path in split_paths(net.wiring, net.name):
        layer = path[0]
        index = 1
        taper = False
        if index < len(path) and path[index] == "TAPER":
            taper = True
            index += 1
        point = None
        while index < len(path):
            token = path[index]
            if layer not in rules.width:
                raise DefError(f"net {net.name}: layer {layer} is not a routing layer")
            width = rules.width[layer]
            if net.rule and not taper:
                width = rules.rule.get((net.rule, layer), (width, 0))[0]
            if token == "(":
                previous = point or (0, 0, None)
                following, index = read_point(path, index, previous, net.name)
                if point is not None:
                    rectangles.append(segment(layer, width, point, following, net.name))
                point = following
            elif token == "RECT":
                if point is None or path[index + 1] != "(" or path[index + 6] != ")":
                    raise DefError(f"net {net.name}: cannot read RECT")
                dx1, dy1, dx2, dy2 = (int(value) for value in path[index + 2:index + 6])
                x, y = point[0], point[1]
                rectangles.append((layer, x + dx1, y + dy1, x + dx2, y + dy2))
                index += 7
            elif token in rules.via:
                if point is None:
                    raise DefError(f"net {net.name}: via {token} before any point")
                if index + 1 < len(path) and path[index + 1] in ORIENTS:
                    raise DefError(f"net {net.name}: rotated via {token} is not handled")
                bottom, top = rules.via[token]
                if layer not in (bottom, top):
                    raise DefError(f"net {net.name}: via {token} does not touch {layer}")
                vias.append((bottom, token, point[0], point[1]))
                layer = top if layer == bottom else bottom
                point = (point[0], point[1], None)
                index += 1
            else:
                raise DefError(f"net {net.name}: cannot read '{token}' in its wiring")
    return rectangles, vias


def segment(layer, width, start, end, name):
    if width % 2:
        raise DefError(f"net {name}: odd wire width {width} on {layer}")
    half = width // 2
    (x1, y1, e1), (x2, y2, e2) = start, end
    e1 = half if e1 is None else e1
    e2 = half if e2 is None else e2
    if y1 == y2 and x1 != x2:
        if x1 > x2:
            x1, x2, e1, e2 = x2, x1, e2, e1
        return (layer, x1 - e1, y1 - half, x2 + e2, y1 + half)
    if x1 == x2 and y1 != y2:
        if y1 > y2:
            y1, y2, e1, e2 = y2, y1, e2, e1
        return (layer, x1 - half, y1 - e1, x1 + half, y2 + e2)
    raise DefError(f"net {name}: segment ({x1} {y1}) ({x2} {y2}) is not a plain wire")


def special_paths(rectangle):
    """Draw a rectangle as special wire paths, which end flush at their points.

    A path's width must be even, since the reader halves it. A rectangle
    that is odd both ways becomes two overlapping paths one unit narrower.
    """
    layer, x1, y1, x2, y2 = rectangle
    if x2 <= x1 or y2 <= y1:
        return []
    horizontal = f"{layer} {y2 - y1} ( {x1} {(y1 + y2) // 2} ) ( {x2} {(y1 + y2) // 2} )"
    vertical = f"{layer} {x2 - x1} ( {(x1 + x2) // 2} {y1} ) ( {(x1 + x2) // 2} {y2} )"
    # Run the path along the longer side, as the wire ran
    if x2 - x1 >= y2 - y1 and (y2 - y1) % 2 == 0:
        return [horizontal]
    if (x2 - x1) % 2 == 0:
        return [vertical]
    if (y2 - y1) % 2 == 0:
        return [horizontal]
    return (special_paths((layer, x1, y1, x2 - 1, y2))
            + special_paths((layer, x1 + 1, y1, x2, y2)))


def read_keepouts(path, rules):
    """Read layer blockages as DEF blockage entries."""
    entries = []
    for number, line in enumerate(read_lines(path), start=1):
        fields = line.split()
        if not fields:
            continue
        if len(fields) != 5 or not re.fullmatch(r"\w+", fields[0]) \
                or not all(re.fullmatch(r"-?\d+", value) for value in fields[1:]):
            raise DefError(f"{path}:{number}: cannot read '{line}'")
        layer, x1, y1, x2, y2 = fields
        entries.append(f"    - LAYER {layer} RECT ( {x1} {y1} ) ( {x2} {y2} ) ;")
    return entries


def hold(input_def, nets_file, rules_file, scratch_def, keepouts_file=None):
    design = Design(input_def)
    rules = Rules(rules_file)
    patch = read_names(nets_file)
    missing = [name for name in patch if name not in design.nets]
    if missing:
        raise DefError(f"{len(missing)} listed nets are not regular nets of {input_def}, "
                       f"first {missing[0]}")
    patch = set(patch)
    held = []
    guards = []
    shapes = 0
    for name, lines in design.nets.items():
        net = Net(lines)
        if name in patch:
            continue
        rectangles, vias = wire_shapes(net, rules) if net.wiring else ([], [])
        paths = [line for rectangle in rectangles for line in special_paths(rectangle)]
        paths += [f"{bottom} 0 ( {x} {y} ) {via}" for bottom, via, x, y in vias]
        shapes += len(paths)
        text = [net.header(rule=False)]
        if paths:
            text.append("      + ROUTED " + paths[0])
            text.extend("      NEW " + path for path in paths[1:])
        text[-1] += " ;"
        held.extend(text)
        # Keep the rule's wider spacing by a guard around its wires
        # The router sees special wires with the layer's own spacing only.
        # A blockage grown by the extra spacing, with the layer's width as its
        # rule width, keeps new wires at the rule's distance.
        if net.rule:
            for layer, x1, y1, x2, y2 in rectangles:
                width, spacing = rules.rule.get((net.rule, layer), (0, 0))
                extra = spacing - rules.spacing[layer]
                if extra > 0:
                    guards.append(f"    - LAYER {layer} + DESIGNRULEWIDTH {rules.width[layer]} "
                                  f"RECT ( {x1 - extra} {y1 - extra} ) ( {x2 + extra} {y2 + extra} ) ;")
    keepouts = read_keepouts(keepouts_file, rules) if keepouts_file else []
    guards.extend(keepouts)
    output = []
    begin_nets, end_nets = design.sections["NETS"]
    skip_until = -1
    for index, line in enumerate(design.lines[:begin_nets]):
        if index <= skip_until:
            continue
        fields = line.split()
        if fields[:1] == ["SPECIALNETS"]:
            begin, end = design.sections["SPECIALNETS"]
            output.append(f"SPECIALNETS {len(design.special) + len(design.nets) - len(patch)} ;")
            output.extend(design.lines[begin + 1:end])
            output.extend(held)
            output.append("END SPECIALNETS")
            skip_until = end
        elif fields[:1] == ["BLOCKAGES"]:
            begin, end = design.sections["BLOCKAGES"]
            output.append(f"BLOCKAGES {int(fields[1]) + len(guards)} ;")
            output.extend(design.lines[begin + 1:end])
            output.extend(guards)
            output.append("END BLOCKAGES")
            skip_until = end
        elif fields[:1] == ["COMPONENTS"] and guards and "BLOCKAGES" not in design.sections:
            output.append(f"BLOCKAGES {len(guards)} ;")
            output.extend(guards)
            output.append("END BLOCKAGES")
            output.append(line)
        else:
            output.append(line)
    if "SPECIALNETS" not in design.sections:
        output.append(f"SPECIALNETS {len(design.nets) - len(patch)} ;")
        output.extend(held)
        output.append("END SPECIALNETS")
    output.append(f"NETS {len(patch)} ;")
    for name in sorted(patch):
        output.append(Net(design.nets[name]).header() + " ;")
    output.append("END NETS")
    output.append("END DESIGN")
    with open(scratch_def, "w") as text:
        text.write("\n".join(output) + "\n")
    print(f"eco_def: {len(design.nets) - len(patch)} nets held as special nets with {shapes} "
          f"shapes, {len(guards) - len(keepouts)} rule guards and {len(keepouts)} keep-outs, "
          f"{len(patch)} nets left to route")


def wires(routed_def, nets_file, wires_file):
    design = Design(routed_def)
    output = []
    used = set()
    unrouted = []
    for name in read_names(nets_file):
        if name not in design.nets:
            raise DefError(f"net {name} is not a regular net of {routed_def}")
        net = Net(design.nets[name])
        output.append(f"net {name}")
        if not net.wiring and len(net.connections) > 1:
            unrouted.append(name)
        for path in split_paths(net.wiring, name) if net.wiring else []:
            layer = path[0]
            index = 1
            rule = net.rule or "-"
            if index < len(path) and path[index] == "TAPER":
                rule = "-"
                index += 1
            output.append(f"path {layer} {rule}")
            point = (0, 0, None)
            while index < len(path):
                token = path[index]
                if token == "(":
                    point, index = read_point(path, index, point, name)
                    extension = "" if point[2] is None else f" {point[2]}"
                    output.append(f"point {point[0]} {point[1]}{extension}")
                elif token == "RECT":
                    output.append("rect " + " ".join(path[index + 2:index + 6]))
                    index += 7
                elif token in ORIENTS or token in ("VIRTUAL", "MASK", "STYLE", "TAPERRULE"):
                    raise DefError(f"net {name}: '{token}' in its wiring is not handled")
                else:
                    output.append(f"via {token}")
                    used.add(token)
                    index += 1
    # Define the block vias that the wiring uses
    # Each RECT of a via entry is one box of that via.
    definitions = []
    for via in sorted(used & set(design.vias)):
        tokens = TOKEN.findall(" ".join(design.vias[via]))
        if "RECT" not in tokens or "VIARULE" in tokens:
            raise DefError(f"via {via} is not defined by its shapes")
        boxes = []
        index = 0
        while index < len(tokens):
            if tokens[index] == "RECT":
                layer = tokens[index + 1]
                x1, y1 = tokens[index + 3], tokens[index + 4]
                x2, y2 = tokens[index + 7], tokens[index + 8]
                boxes.append(f"box {via} {layer} {x1} {y1} {x2} {y2}")
                index += 10
            else:
                index += 1
        definitions.append(f"blockvia {via} {len(boxes)}")
        definitions.extend(boxes)
    with open(wires_file, "w") as text:
        text.write("\n".join(definitions + output) + "\n")
    for name in unrouted:
        print(f"eco_def: net {name} has no wiring")
    if unrouted:
        raise DefError(f"{len(unrouted)} listed nets were left unrouted")
    print(f"eco_def: wiring of {len(read_names(nets_file))} nets written, "
          f"{len(used & set(design.vias))} block vias used")


def compare(before_def, after_def, nets_file, routed_def=None):
    before = Design(before_def)
    after = Design(after_def)
    patch = set(read_names(nets_file))
    failures = []
    # Compare the listed nets' wiring with the scratch session's
    if routed_def:
        routed = Design(routed_def)
        for name in sorted(patch):
            if name not in routed.nets or name not in after.nets:
                failures.append(f"listed net {name} is missing")
            elif Net(routed.nets[name]).wiring != Net(after.nets[name]).wiring:
                failures.append(f"listed net {name} is wired otherwise than routed")
    # Compare everything outside the nets line by line
    outside = []
    for design in (before, after):
        begin, end = design.sections["NETS"]
        vias = design.sections.get("VIAS", (0, -1))
        kept = [line for index, line in enumerate(design.lines)
                if not (begin <= index <= end or vias[0] <= index <= vias[1])]
        outside.append(kept)
    if outside[0] != outside[1]:
        for number, (old, new) in enumerate(zip(outside[0], outside[1])):
            if old != new:
                failures.append(f"outside the nets: '{old[:80]}' became '{new[:80]}'")
                break
        else:
            failures.append("outside the nets: the line counts differ")
    # Every via of the input stays as it was
    for via, lines in before.vias.items():
        if after.vias.get(via) != lines:
            failures.append(f"via {via} changed or went missing")
    added_vias = sorted(set(after.vias) - set(before.vias))
    if set(before.nets) != set(after.nets):
        failures.append(f"net names differ: {len(set(before.nets) ^ set(after.nets))} nets")
    rerouted = sorted(name for name in before.nets
                      if name in after.nets and before.nets[name] != after.nets[name])
    changed = [name for name in rerouted if name not in patch]
    unchanged = sorted(name for name in patch if name not in rerouted)
    for name in changed[:10]:
        failures.append(f"net {name} is not listed but its entry changed")
    for name in unchanged[:10]:
        failures.append(f"listed net {name} has the same entry as before")
    print(f"eco_def: {len(before.nets)} nets compared, {len(rerouted)} rerouted, "
          f"{len(patch)} listed, {len(changed)} others changed, {len(added_vias)} vias added")
    for failure in failures:
        print(f"eco_def: {failure}")
    if failures:
        raise DefError(f"{after_def} differs from {before_def} beyond the listed nets")
    print("eco_def: every net but the listed ones is as before")


def main():
    commands = {"hold": (hold, (4, 5)), "wires": (wires, (3,)), "compare": (compare, (3, 4))}
    if len(sys.argv) < 2 or sys.argv[1] not in commands \
            or len(sys.argv) - 2 not in commands[sys.argv[1]][1]:
        sys.exit(__doc__)
    function = commands[sys.argv[1]][0]
    try:
        function(*sys.argv[2:])
    except DefError as error:
        sys.exit(f"eco_def: {error}")


if __name__ == "__main__":
    main()
