#!/usr/bin/env python3
"""Design description of the ECO revision for sign-off, with its paths taken from the project root."""
import json
import sys

design_file, folder = sys.argv[1], sys.argv[2]
with open(design_file) as stream:
    design = json.load(stream)


def moved(path):
    return f"{folder}/{path}"


# Sources, bench, specification and model come from the patched copy; the
# flow's configuration and constraints are the base revision's.
design["files"] = [moved(path) for path in design["files"]]
design["inc"] = [moved(path) for path in design["inc"]]
for key in ("files", "inc", "data"):
    design["bench"][key] = [moved(path) for path in design["bench"][key]]
design["spec"] = moved(design["spec"])
design["model"] = moved(design["model"])

json.dump(design, sys.stdout, indent=2)
print()
