#!/usr/bin/env python3
"""Registers that a change adds or removes

Compares the registers of the base's and the patched RTL's synthesized
netlists by name, and holds the added ones to the registers of the patch
netlist, whose names lack the unit instance prefix. Fails when a register
is removed, or when an added register has no patch register or the reverse.
Changed next-state logic of kept registers is not judged here: the sign-off's
equivalence check of the changed database against the patched synthesis does.

Usage: scripts/eco_compare.py BASE.v PATCHED.v PATCH.v
"""

import re
import sys

CELL = re.compile(r"^\s*(\S+)\s+\\?(\S+?)\s*\($", re.M)
KIND = re.compile(r"\$_[A-Z0-9_]+_$")


def registers(path):
    """Return the RTL names of a netlist's flops."""
    names = set()
    for master, name in CELL.findall(open(path).read()):
        if master.startswith(("DFF", "SDF")) or "$_DFF" in name or "$_SDFF" in name:
            names.add(KIND.sub("", name).replace("\\", ""))
    return names


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    base = registers(sys.argv[1])
    patched = registers(sys.argv[2])
    patch = registers(sys.argv[3])
    added = sorted(patched - base)
    removed = sorted(base - patched)
    print(f"eco-compare: {len(base)} base registers, {len(patched)} patched, "
          f"{len(added)} added, {len(removed)} removed, {len(patch)} in the patch netlist")
    for name in added:
        print(f"eco-compare: added {name}")
    misses = [f"removed {name}" for name in removed]
    for name in added:
        if not any(name.endswith("." + own) or name == own for own in patch):
            misses.append(f"{name} has no patch register")
    for own in patch:
        if not any(name.endswith("." + own) or name == own for name in added):
            misses.append(f"patch register {own} is not added by the patched RTL")
    for miss in misses:
        print(f"eco-compare: MISS {miss}")
    if misses:
        sys.exit("eco-compare: FAIL")
    print("eco-compare: PASS, the patch holds exactly the added registers")


if __name__ == "__main__":
    main()
