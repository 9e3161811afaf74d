#!/usr/bin/env python3
"""Spare cell library

Writes a Liberty file that holds only the named cells, taken from the kit's
typical-corner libraries, so that synthesis maps a metal change onto the
spare cell types alone.

Usage: scripts/spare_liberty.py OUTPUT CELL...
"""

import gzip
import os
import re
import sys


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def cell_blocks(text):
    """Yield each cell's name and its whole group, braces matched."""
    for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", text):
        depth = 0
        for index in range(match.end() - 1, len(text)):
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
                if depth == 0:
                    yield match.group(1), text[match.start():index + 1]
                    break


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    output = sys.argv[1]
    wanted = sys.argv[2:]
    folder = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lib/NLDM")
    found = {}
    header = None

    # Collect the cells from every typical library
    for name in sorted(os.listdir(folder)):
        if "_TT_" not in name or "SRAM" in name or "FAKE" in name:
            continue
        text = read_text(os.path.join(folder, name))
        first = re.search(r"\n\s*cell\s*\(", text)
        for cell, block in cell_blocks(text):
            if cell in wanted and cell not in found:
                found[cell] = block
                if header is None and first:
                    header = text[:first.start()]
    missing = [cell for cell in wanted if cell not in found]
    if missing:
        sys.exit("spare-liberty: cells not found in the kit: " + " ".join(missing))

    # Write the header of the first library with the cells
    header = re.sub(r"library\s*\(\s*[A-Za-z0-9_]+\s*\)", "library (mxu_spares)", header, count=1)
    with open(output, "w") as handle:
        handle.write(header)
        for cell in wanted:
            handle.write(found[cell])
            handle.write("\n")
        handle.write("\n}\n")
    print(f"spare-liberty: {len(wanted)} cells written to {output}")


if __name__ == "__main__":
    main()
