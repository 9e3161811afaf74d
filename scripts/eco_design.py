#!/usr/bin/env python3
"""Design description of the patched copy, named from the project root"""

import json
import sys

source, target, copy = sys.argv[1:]

# Read the patched description
with open(f"{copy}/{source}") as stream:
    design = json.load(stream)
print(f"eco-design: read {copy}/{source}")

# Name the copy's sources and cases from the project root
design["files"] = [f"{copy}/{name}" for name in design["files"]]
design["model"] = f"{copy}/{design['model']}"
bench = design["bench"]
bench["files"] = [f"{copy}/{name}" for name in bench["files"]]
bench["data"] = [f"{copy}/{name}" for name in bench["data"]]

# Keep each run's name and give it the copy's case through +case
runs = {}
for entry in bench["plusargs"]:
    words = entry.split()
    name = ",".join(word[1:] for word in words)
    cases = [word.partition("=")[2] for word in words if word.startswith("+test=")]
    runs[name] = " ".join(words + [f"+case={copy}/tests/cases/{case}.txt" for case in cases])
bench["plusargs"] = runs

# Write the copy's description
with open(target, "w") as stream:
    json.dump(design, stream, indent=2)
    stream.write("\n")
print(f"eco-design: wrote {target} with {len(runs)} bench runs")
