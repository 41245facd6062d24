#!/usr/bin/env python3
"""Writes the 1.1 design descriptions, which name the patched copy's files from the project's root."""
import json
import os
import sys

source, out = sys.argv[1], sys.argv[2]


def rebase(path):
    if path.startswith(("rtl/", "tb/", "model/")):
        return os.path.join(source, path)
    return path


for name, target in (("design.json", "cfr_top.json"), ("designs/cfr_lane.json", "cfr_lane.json"),
                     ("designs/cfr_projection.json", "cfr_projection.json")):
    with open(os.path.join(source, name)) as handle:
        design = json.load(handle)
    design["files"] = [rebase(path) for path in design["files"]]
    design["bench"]["files"] = [rebase(path) for path in design["bench"]["files"]]
    design["model"] = rebase(design["model"])
    with open(os.path.join(out, target), "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
