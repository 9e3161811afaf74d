#!/usr/bin/env python3
"""Design description of the 1,105.92 MHz grade, written from design.json"""

import json
import sys

PERIOD_NS = 0.904225
SOURCE = "design.json"
TARGET = "design_1106.json"

# Read the 983.04 MHz description
with open(SOURCE) as stream:
    design = json.load(stream)
print(f"grade-design: read {SOURCE}")

# Set the functional clock's period and target
clocks = [clock for clock in design["clocks"] if clock["port"] == "clk"]
if len(clocks) != 1:
    sys.exit(f"grade-design: {SOURCE} has {len(clocks)} clocks on clk, not 1")
clocks[0]["period_ns"] = PERIOD_NS
clocks[0]["target_ns"] = PERIOD_NS

# Name the grade's functional constraints
design["flow"]["sdc"] = ["constraints/func_1106.sdc"]

# Write the grade's description
with open(TARGET, "w") as stream:
    json.dump(design, stream, indent=2)
    stream.write("\n")
print(f"grade-design: wrote {TARGET} with clk at {PERIOD_NS} ns")
