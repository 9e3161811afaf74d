#!/usr/bin/env python3
"""Pins of two LEF abstracts of one macro, compared pin by pin"""

import re
import sys
from decimal import Decimal, InvalidOperation, ROUND_HALF_EVEN

TOKEN = re.compile(r'"[^"]*"|;|[^\s;]+')
STEPS_PER_MICRON = 10000
MACRO_IGNORED = ("CLASS", "FOREIGN", "SYMMETRY", "SITE", "EEQ", "SOURCE", "PROPERTY", "FIXEDMASK")
PIN_IGNORED = ("TAPERRULE", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY", "PROPERTY")
OBSTRUCTION_KEYWORDS = ("LAYER", "RECT", "POLYGON", "VIA", "PATH", "WIDTH")
NAMED_BLOCKS = ("LAYER", "SITE", "VIA", "VIARULE", "NONDEFAULTRULE")
PLAIN_BLOCKS = ("UNITS", "PROPERTYDEFINITIONS", "SPACING")


class LefError(Exception):
    pass


class Tokens:
    """Tokens of one LEF file with their line numbers."""

    def __init__(self, path):
        self.items = []
        self.position = 0
        self.line = 0
        try:
            with open(path) as lef:
                for number, text in enumerate(lef, start=1):
                    for token in TOKEN.findall(text):
                        if token.startswith("#"):
                            break
                        self.items.append((token, number))
        except (OSError, UnicodeDecodeError) as error:
            raise LefError(f"cannot read the file ({error})")

    def done(self):
        return self.position >= len(self.items)

    def peek(self):
        if self.done():
            return None
        return self.items[self.position][0]

    def next(self, where):
        if self.done():
            raise LefError(f"the file ends inside {where}")
        token, self.line = self.items[self.position]
        self.position += 1
        return token

    def statement(self, where):
        fields = []
        while True:
            token = self.next(where)
            if token == ";":
                return fields
            fields.append(token)

    def skip_block(self, name, where):
        while True:
            token = self.next(where)
            if token == "END" and self.peek() == name:
                self.next(where)
                return


def length(token, tokens):
    """Convert a length in microns to an integer count of 1e-4 um."""
    try:
        value = Decimal(token)
    except InvalidOperation:
        raise LefError(f"line {tokens.line}: {token} is not a number")
    if not value.is_finite():
        raise LefError(f"line {tokens.line}: {token} is not a number")
    return int((value * STEPS_PER_MICRON).to_integral_value(rounding=ROUND_HALF_EVEN))


def microns(steps):
    text = str(Decimal(steps) / STEPS_PER_MICRON)
    if "." in text:
        text = text.rstrip("0").rstrip(".")
    return text


def split_mask(fields):
    if len(fields) >= 2 and fields[0] == "MASK":
        return fields[1], fields[2:]
    return None, fields


def read_rect(tokens, where):
    fields = tokens.statement(where)
    mask, fields = split_mask(fields)
    if len(fields) != 4:
        raise LefError(f"line {tokens.line}: RECT in {where} has {' '.join(fields)}, not four numbers")
    x1, y1, x2, y2 = (length(field, tokens) for field in fields)
    return ("RECT", mask, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))


def read_polygon(tokens, where):
    fields = tokens.statement(where)
    mask, fields = split_mask(fields)
    if len(fields) % 2 != 0 or len(fields) < 6:
        raise LefError(f"line {tokens.line}: POLYGON in {where} has {len(fields)} numbers")
    values = [length(field, tokens) for field in fields]
    points = list(zip(values[0::2], values[1::2]))

    # Drop a closing point that repeats the first
    if points[-1] == points[0]:
        points.pop()

    # Start at the same corner and turn the same way whatever the file's order
    candidates = []
    for order in (points, points[::-1]):
        for start in range(len(order)):
            candidates.append(tuple(order[start:] + order[:start]))
    return ("POLYGON", mask, min(candidates))


def describe(shape):
    kind, mask, values = shape
    if kind == "POLYGON":
        values = [value for point in values for value in point]
    words = [kind]
    if mask is not None:
        words += ["MASK", mask]
    words += [microns(value) for value in values]
    return " ".join(words)


def read_port(tokens, pin_name):
    where = f"a PORT of PIN {pin_name}"
    port_class = None
    layer = None
    shapes = set()
    while True:
        keyword = tokens.next(where)
        if keyword == "END":
            break
        if keyword == "CLASS":
            port_class = " ".join(tokens.statement(where))
        elif keyword == "LAYER":
            layer = " ".join(tokens.statement(where))
            if not layer:
                raise LefError(f"line {tokens.line}: LAYER without a name in {where}")
        elif keyword in ("RECT", "POLYGON"):
            if layer is None:
                raise LefError(f"line {tokens.line}: {keyword} before any LAYER in {where}")
            if keyword == "RECT":
                shape = read_rect(tokens, where)
            else:
                shape = read_polygon(tokens, where)
            shapes.add((layer, shape))
        else:
            raise LefError(f"line {tokens.line}: {keyword} in {where} is not understood")
    if not shapes:
        raise LefError(f"line {tokens.line}: {where} has no RECT or POLYGON")
    return (port_class or "", tuple(sorted(shapes)))


def read_pin(tokens, name):
    where = f"PIN {name}"
    pin = {"direction": None, "use": None, "shape": None, "ports": [], "ignored": 0}
    while True:
        keyword = tokens.next(where)
        if keyword == "END":
            end = tokens.next(where)
            if end != name:
                raise LefError(f"line {tokens.line}: END {end} closes {where}")
            break
        if keyword in ("DIRECTION", "USE", "SHAPE"):
            pin[keyword.lower()] = " ".join(tokens.statement(where))
        elif keyword == "PORT":
            pin["ports"].append(read_port(tokens, name))
        elif keyword.startswith("ANTENNA") or keyword in PIN_IGNORED:
            tokens.statement(where)
            pin["ignored"] += 1
        else:
            raise LefError(f"line {tokens.line}: {keyword} in {where} is not understood")
    if not pin["ports"]:
        raise LefError(f"line {tokens.line}: {where} has no PORT")
    pin["ports"].sort()
    return pin


def read_obstruction(tokens, macro_name):
    where = f"the OBS of MACRO {macro_name}"
    shapes = 0
    while True:
        keyword = tokens.next(where)
        if keyword == "END":
            return shapes
        if keyword not in OBSTRUCTION_KEYWORDS:
            raise LefError(f"line {tokens.line}: {keyword} in {where} is not understood")
        tokens.statement(where)
        if keyword != "LAYER":
            shapes += 1


def read_macro(tokens, name):
    where = f"MACRO {name}"
    macro = {"name": name, "size": None, "origin": (0, 0), "pins": {}, "ignored": 0, "obstructions": 0}
    while True:
        keyword = tokens.next(where)
        if keyword == "END":
            end = tokens.next(where)
            if end != name:
                raise LefError(f"line {tokens.line}: END {end} closes {where}")
            break
        if keyword == "PIN":
            pin_name = tokens.next(where)
            if pin_name in macro["pins"]:
                raise LefError(f"line {tokens.line}: PIN {pin_name} appears twice in {where}")
            pin = read_pin(tokens, pin_name)
            macro["ignored"] += pin.pop("ignored")
            macro["pins"][pin_name] = pin
        elif keyword == "OBS":
            macro["obstructions"] += read_obstruction(tokens, name)
        elif keyword == "SIZE":
            fields = tokens.statement(where)
            if len(fields) != 3 or fields[1] != "BY":
                raise LefError(f"line {tokens.line}: SIZE {' '.join(fields)} in {where} is not understood")
            macro["size"] = (length(fields[0], tokens), length(fields[2], tokens))
        elif keyword == "ORIGIN":
            fields = tokens.statement(where)
            if len(fields) != 2:
                raise LefError(f"line {tokens.line}: ORIGIN {' '.join(fields)} in {where} is not understood")
            macro["origin"] = (length(fields[0], tokens), length(fields[1], tokens))
        elif keyword in MACRO_IGNORED:
            tokens.statement(where)
        else:
            raise LefError(f"line {tokens.line}: {keyword} in {where} is not understood")
    if macro["size"] is None:
        raise LefError(f"{where} has no SIZE")
    if not macro["pins"]:
        raise LefError(f"{where} has no PIN")
    return macro


def read_lef(path):
    tokens = Tokens(path)
    macros = []
    while not tokens.done():
        keyword = tokens.next("the library")
        if keyword == "MACRO":
            macros.append(read_macro(tokens, tokens.next("a MACRO statement")))
        elif keyword == "END":
            end = tokens.next("the library")
            if end != "LIBRARY":
                raise LefError(f"line {tokens.line}: END {end} outside any section")
            break
        elif keyword in PLAIN_BLOCKS:
            tokens.skip_block(keyword, keyword)
        elif keyword in NAMED_BLOCKS:
            name = tokens.next(keyword)
            tokens.skip_block(name, f"{keyword} {name}")
        elif keyword == "BEGINEXT":
            while tokens.next("BEGINEXT") != "ENDEXT":
                pass
        else:
            tokens.statement(keyword)
    if len(macros) != 1:
        raise LefError(f"{len(macros)} MACRO sections where one is required")
    return macros[0]


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def compare_pin(name, reference, other):
    differences = []

    # Compare the pin's attributes
    for field in ("direction", "use", "shape"):
        if reference[field] != other[field]:
            differences.append(f"pin {name} {field.upper()} {reference[field] or 'none'} in reference, "
                               f"{other[field] or 'none'} in other")

    # Compare the layers
    reference_shapes = {shape for _, shapes in reference["ports"] for shape in shapes}
    other_shapes = {shape for _, shapes in other["ports"] for shape in shapes}
    reference_layers = {layer for layer, _ in reference_shapes}
    other_layers = {layer for layer, _ in other_shapes}
    if reference_layers != other_layers:
        differences.append(f"pin {name} LAYER {' and '.join(sorted(reference_layers))} in reference, "
                           f"{' and '.join(sorted(other_layers))} in other")

    # Compare the shapes on the layers that both sides use
    for layer in sorted(reference_layers & other_layers):
        only_reference = sorted(shape for on, shape in reference_shapes - other_shapes if on == layer)
        only_other = sorted(shape for on, shape in other_shapes - reference_shapes if on == layer)
        for first, second in zip(only_reference, only_other):
            differences.append(f"pin {name} {layer} {describe(first)} in reference, {describe(second)} in other")
        for shape in only_reference[len(only_other):]:
            differences.append(f"pin {name} {layer} {describe(shape)} only in reference")
        for shape in only_other[len(only_reference):]:
            differences.append(f"pin {name} {layer} {describe(shape)} only in other")

    # Compare how the shapes are grouped into ports
    if reference_shapes == other_shapes and reference["ports"] != other["ports"]:
        differences.append(f"pin {name} shapes grouped into {len(reference['ports'])} ports in reference, "
                           f"{len(other['ports'])} in other")
    return differences


def compare(reference, other):
    differences = []

    # Compare the macro
    if reference["name"] != other["name"]:
        differences.append(f"MACRO {reference['name']} in reference, {other['name']} in other")
    for field in ("size", "origin"):
        if reference[field] != other[field]:
            first = " BY ".join(microns(value) for value in reference[field])
            second = " BY ".join(microns(value) for value in other[field])
            differences.append(f"{field.upper()} {first} in reference, {second} in other")

    # Find pins on one side only
    reference_pins = reference["pins"]
    other_pins = other["pins"]
    for name in sorted(reference_pins.keys() - other_pins.keys(), key=natural):
        differences.append(f"pin {name} missing in other")
    for name in sorted(other_pins.keys() - reference_pins.keys(), key=natural):
        differences.append(f"pin {name} missing in reference")

    # Compare the pins on both sides
    for name in sorted(reference_pins.keys() & other_pins.keys(), key=natural):
        differences += compare_pin(name, reference_pins[name], other_pins[name])
    return differences


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: check_pins.py REFERENCE.lef OTHER.lef")

    # Read both abstracts
    macros = {}
    unreadable = 0
    for role, path in (("reference", sys.argv[1]), ("other", sys.argv[2])):
        print(f"check-pins: reading {role} {path}")
        try:
            macro = read_lef(path)
        except LefError as error:
            print(f"check-pins: {role} {path}: {error}")
            unreadable += 1
            continue
        size = " by ".join(microns(value) for value in macro["size"])
        print(f"check-pins: {role} has MACRO {macro['name']} of {size} um with {len(macro['pins'])} pins "
              f"and {macro['obstructions']} obstruction shapes")
        if macro["ignored"]:
            print(f"check-pins: {role} has {macro['ignored']} antenna or property statements in its pins, "
                  f"which are not compared")
        macros[role] = macro
    if unreadable:
        print(f"check-pins: FAIL: {unreadable} of 2 files not readable")
        sys.exit(1)

    # Compare and report the verdict
    differences = compare(macros["reference"], macros["other"])
    for difference in differences:
        print(f"check-pins: {difference}")
    if differences:
        print(f"check-pins: FAIL: {len(differences)} differences")
        sys.exit(1)
    print(f"check-pins: PASS: {len(macros['reference']['pins'])} pins equal")


if __name__ == "__main__":
    main()
