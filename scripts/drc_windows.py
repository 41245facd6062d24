#!/usr/bin/env python3
"""Windows and markers of sign-off DRC draws, and how much of the die the draws cover together."""
import collections
import statistics
import sys
from pathlib import Path

import klayout.db as db

BOUNDARY_LAYER = 235


def windows(folder):
    found = {}
    for gds in sorted(Path(folder).glob("window*.gds")):
        layout = db.Layout()
        layout.read(str(gds))
        top = layout.top_cell()
        # Each window's GDS keeps the die boundary and the straps that cross it, so the
        # window is taken as the median edges of its layers' extents.
        edges = []
        for index in layout.layer_indexes():
            layer_box = top.dbbox_per_layer(index)
            if layout.get_info(index).layer != BOUNDARY_LAYER and not layer_box.empty():
                edges.append((layer_box.left, layer_box.bottom, layer_box.right, layer_box.top))
        if not edges:
            sys.exit(f"drc windows: no shapes in {gds}")
        left, bottom, right, top_edge = (statistics.median(values) for values in zip(*edges))
        box = db.DBox(left, bottom, right, top_edge)
        found[gds.stem] = (round(box.center().x), round(box.center().y))
    return found


def markers(folder):
    path = Path(folder) / "violations.txt"
    if not path.is_file():
        sys.exit(f"drc windows: missing {path}")
    rules = collections.Counter()
    for line in path.read_text().splitlines():
        fields = line.split()
        if len(fields) != 5:
            sys.exit(f"drc windows: unparsed line in {path}: {line}")
        rules[fields[0]] += 1
    return rules


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: drc_windows.py NAME=DRC_FOLDER ...")
    covered = set()
    for argument in sys.argv[1:]:
        name, folder = argument.split("=", 1)
        drawn = windows(folder)
        if not drawn:
            sys.exit(f"drc windows: no window in {folder}")
        rules = markers(folder)
        new = set(drawn.values()) - covered
        covered |= set(drawn.values())
        print(f"{name}: {len(drawn)} windows, {len(new)} not in an earlier draw, "
              f"{sum(rules.values())} markers in {len(rules)} rules")
        for rule, count in sorted(rules.items()):
            print(f"  {rule} {count}")
        print("  window centres (um) " + " ".join("%d,%d" % centre for centre in sorted(drawn.values())))
    print(f"together: {len(covered)} distinct windows")


if __name__ == "__main__":
    main()
