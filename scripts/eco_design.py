#!/usr/bin/env python3
"""Print a design description whose RTL and bench paths point into a patched copy."""
import json
import sys

description, prefix = sys.argv[1], sys.argv[2].rstrip("/")
design = json.load(open(description))


def moved(path):
    if not (path.startswith("rtl/") or path.startswith("tb/")):
        sys.exit(f"eco_design: {path} lies outside rtl/ and tb/")
    return f"{prefix}/{path}"


design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["model"] = moved(design["model"])
json.dump(design, sys.stdout, indent=2)
print()
