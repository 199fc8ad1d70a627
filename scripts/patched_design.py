#!/usr/bin/env python3
"""Print the design description with its RTL and testbench taken from a patched copy of the sources."""
import json
import os
import sys

design_file, copy = sys.argv[1], sys.argv[2]
with open(design_file) as source:
    design = json.load(source)

def moved(paths):
    result = []
    for path in paths:
        patched = os.path.join(copy, path)
        if not os.path.exists(patched):
            sys.exit(f"no {patched}: the copy is not made")
        result.append(patched)
    return result

design["files"] = moved(design["files"])
design["bench"]["files"] = moved(design["bench"]["files"])
design["bench"]["inc"] = moved(design["bench"]["inc"])
json.dump(design, sys.stdout, indent=2)
print()
