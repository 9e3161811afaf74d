#!/usr/bin/env python3
"""Patch report of a metal-only change

Reads the routed database's DEF, the changed nets and the patch map that
flow/eco_metal.tcl wrote, and writes a reStructuredText report: the spares
used and left by type and region, each patch cell's spare, and each changed
net with the 10 um windows that its wires occupy. With --drc-windows, it
also names the windows that a sign-off DRC run checked, from the window
clips in that run's drc folder (read with the klayout module, so run it
with $PYTHON_EXE).

Usage: scripts/eco_report.py DEF NETS MAP RUN OUTPUT [--drc-windows FOLDER]
"""

import re
import sys
from collections import defaultdict

WINDOW_UM = 10.0


def region(group):
    """Name the region of a spare group."""
    if group.startswith("band_"):
        return "array band"
    if group.startswith("channel_"):
        return "bank channel " + group.split("_")[1]
    return group.replace("_", " ")


def read_def(path, wanted):
    """Return the DEF units, the spare components and the wanted nets' windows."""
    units = None
    spares = {}
    windows = defaultdict(set)
    section = None
    net = None
    last = None
    routing = False
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("UNITS DISTANCE MICRONS"):
                units = float(stripped.split()[3])
            elif stripped.startswith("COMPONENTS "):
                section = "components"
            elif stripped.startswith("NETS "):
                section = "nets"
            elif stripped.startswith("END "):
                section = None
            elif section == "components" and stripped.startswith("- spare_"):
                fields = stripped.split()
                spares[fields[1]] = fields[2]
            elif section == "nets":
                if stripped.startswith("- "):
                    name = stripped.split()[1]
                    net = name if name in wanted else None
                    last = None
                    routing = False
                if net is None:
                    continue
                if re.search(r"\b(ROUTED|NEW|FIXED|COVER)\b", stripped):
                    last = None
                    routing = True
                if not routing:
                    continue
                for x_text, y_text in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", stripped):
                    x = last[0] if x_text == "*" else float(x_text)
                    y = last[1] if y_text == "*" else float(y_text)
                    if last is not None:
                        mark_segment(windows[net], last, (x, y), units)
                    else:
                        mark_segment(windows[net], (x, y), (x, y), units)
                    last = (x, y)
    if units is None:
        raise SystemExit(f"eco-report: no units in {path}")
    return spares, windows


def mark_segment(cells, start, end, units):
    """Add the windows that a straight segment crosses."""
    x0, x1 = sorted((start[0] / units, end[0] / units))
    y0, y1 = sorted((start[1] / units, end[1] / units))
    for column in range(int(x0 // WINDOW_UM), int(x1 // WINDOW_UM) + 1):
        for row in range(int(y0 // WINDOW_UM), int(y1 // WINDOW_UM) + 1):
            cells.add((column, row))


def drc_windows(folder):
    """Return the 10 um windows whose clips a sign-off DRC run checked."""
    import glob
    import klayout.db as db
    clips = sorted(glob.glob(f"{folder}/window*.gds"))
    if not clips:
        raise SystemExit(f"eco-report: no window clips in {folder}")
    cells = set()
    for clip in clips:
        layout = db.Layout()
        layout.read(clip)
        top = layout.top_cell()

        # Take the window from the layer with the smallest extent
        # Long wires and rails reach past the clip, and the outline covers the die.
        boxes = [top.dbbox_per_layer(layer) for layer in layout.layer_indexes()]
        boxes = [box for box in boxes if not box.empty()]
        box = min(boxes, key=lambda entry: entry.width() * entry.height())
        centre_x = (box.left + box.right) / 2.0
        centre_y = (box.bottom + box.top) / 2.0
        cells.add((int(centre_x // WINDOW_UM), int(centre_y // WINDOW_UM)))
    print(f"eco-report: {len(clips)} DRC window clips read from {folder}")
    return cells


def main():
    arguments = sys.argv[1:]
    drc_file = None
    if "--drc-windows" in arguments:
        index = arguments.index("--drc-windows")
        drc_file = arguments[index + 1]
        del arguments[index:index + 2]
    if len(arguments) != 5:
        raise SystemExit(__doc__)
    def_path, nets_path, map_path, run, output = arguments
    nets = [line.strip() for line in open(nets_path) if line.strip()]
    patch = []
    for line in open(map_path):
        if line.startswith("#") or not line.strip():
            continue
        name, spare, master, x, y = line.split()
        patch.append((name, spare, master, float(x), float(y)))
    print(f"eco-report: reading {def_path} for {len(nets)} nets")
    spares, windows = read_def(def_path, set(nets))
    missing = [net for net in nets if not windows.get(net)]
    if missing:
        raise SystemExit("eco-report: no wires for " + ", ".join(missing[:5]))
    checked = set()
    if drc_file:
        checked = drc_windows(drc_file)

    # Count the spares by type and region
    used = {spare for _, spare, _, _, _ in patch}
    table = defaultdict(lambda: [0, 0])
    for spare, master in spares.items():
        group = re.match(r"spare_(.+?)_(tie_hold|clock_gate|[a-z0-9]+_\d+)$", spare)
        if not group or group.group(2) in ("tie_hold", "clock_gate"):
            continue
        kind = master.split("_ASAP7")[0]
        key = (region(group.group(1)), kind)
        table[key][0 if spare in used else 1] += 1

    # Write the report
    all_windows = set().union(*windows.values())
    with open(output, "w") as out:
        title = f"Metal change patch, run {run}"
        out.write(f"{title}\n{'=' * len(title)}\n\n")
        out.write(f"Written by ``scripts/eco_report.py`` from the routed database of run ``{run}``.\n")
        out.write(f"The patch uses {len(patch)} spares and changes {len(nets)} nets, whose wires\n")
        out.write(f"occupy {len(all_windows)} windows of 10 um.")
        if drc_file:
            out.write(f" The sign-off DRC checked {len(all_windows & checked)} of them.")
        out.write("\n\n")
        out.write(".. list-table:: Spares used and left\n   :header-rows: 1\n\n")
        out.write("   * - Region\n     - Type\n     - Used\n     - Left\n")
        for (place, kind), (taken, left) in sorted(table.items()):
            out.write(f"   * - {place}\n     - ``{kind}``\n     - {taken}\n     - {left}\n")
        out.write("\n.. list-table:: Patch cells\n   :header-rows: 1\n\n")
        out.write("   * - Patch cell\n     - Spare\n     - Place (um)\n")
        for name, spare, master, x, y in sorted(patch, key=lambda entry: entry[1]):
            out.write(f"   * - ``{name}``\n     - ``{spare}``\n     - {x:.1f}, {y:.1f}\n")
        out.write("\n.. list-table:: Changed nets and their 10 um windows (column, row from the die's origin)\n")
        out.write("   :header-rows: 1\n\n")
        out.write("   * - Net\n     - Windows\n")
        for net in nets:
            cells = sorted(windows[net])
            marks = ", ".join(f"{c} {r}{'' if not drc_file else (' checked' if (c, r) in checked else '')}"
                              for c, r in cells)
            out.write(f"   * - ``{net}``\n     - {marks}\n")
    print(f"eco-report: {len(patch)} spares, {len(nets)} nets, {len(all_windows)} windows, written to {output}")


if __name__ == "__main__":
    main()
