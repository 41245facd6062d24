#!/usr/bin/env python3
# Usage: check_gds.py GDS --top NAME [--partition NAME=GDS ...] [--def DEF] [--no-layout NAME ...]

import argparse
import sys

import klayout.db as db

# DEF orientations as KLayout's rotation and mirror codes
ORIENTATIONS = {"N": 0, "W": 1, "S": 2, "E": 3, "FS": 4, "FE": 5, "FN": 6, "FW": 7}


def read(path):
    layout = db.Layout()
    layout.read(path)
    return layout


def shape_count(layout, cell):
    return sum(cell.shapes(layer).size() for layer in layout.layer_indexes())


def def_placements(path, masters):
    """Orientation code and lower-left corner, in DEF units, of every component of the
    given masters."""
    places = {master: [] for master in masters}
    units = None
    inside = False
    statement = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not inside:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = int(words[3])
                inside = words[:1] == ["COMPONENTS"]
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                break
            statement += words
            if not statement or not statement[-1].endswith(";"):
                continue
            if len(statement) > 2 and statement[2] in places:
                status = next((index for index, word in enumerate(statement) if word in ("FIXED", "PLACED")), None)
                if status is None:
                    raise ValueError("%s: %s is not placed" % (path, statement[1]))
                x, y, orientation = statement[status + 2], statement[status + 3], statement[status + 5]
                places[statement[2]].append((ORIENTATIONS[orientation], int(x), int(y)))
            statement = []
    if units is None:
        raise ValueError("%s gives no UNITS DISTANCE MICRONS" % path)
    return units, places


def gds_placements(layout, top, cell, units):
    """The same for every placement of a cell directly in the top, from its outline."""
    places = []
    for inst in top.each_inst():
        if inst.cell_index != cell.cell_index():
            continue
        for trans in inst.cell_inst.each_trans():
            box = cell.bbox().transformed(trans)
            places.append((trans.rot, round(box.left * layout.dbu * units), round(box.bottom * layout.dbu * units)))
    return places


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--top", required=True)
    parser.add_argument("--partition", action="append", default=[], metavar="NAME=GDS")
    parser.add_argument("--def", dest="def_file", metavar="DEF",
                        help="the layout's DEF, where each partition must be placed as in the GDS")
    parser.add_argument("--no-layout", action="append", default=[], metavar="NAME",
                        help="a macro that the kit draws no layout for, so its cell may be empty")
    args = parser.parse_args()
    failures = []

    def judge(ok, text):
        print("%s %s" % ("ok  " if ok else "FAIL", text))
        if not ok:
            failures.append(text)

    layout = read(args.gds)
    tops = [cell.name for cell in layout.top_cells()]
    judge(tops == [args.top], "%s has the top cell %s (found %s)" % (args.gds, args.top, ", ".join(tops) or "none"))
    top = layout.cell(args.top)
    if top is None:
        print("gds check: %s failed" % args.gds)
        return 1

    # EMPTY REFERENCES
    # A cell is empty when neither it nor any cell below it holds a shape.
    called = [layout.cell(index) for index in top.called_cells()]
    empty = sorted(cell.name for cell in called if cell.bbox().empty())
    unexpected = [name for name in empty if name not in args.no_layout]
    judge(not top.bbox().empty(), "%s holds shapes" % args.top)
    judge(not unexpected, "%d cells below %s, %d of them empty where a layout is due%s" % (
        len(called), args.top, len(unexpected), "" if not unexpected else " (%s)" % ", ".join(unexpected)))
    if empty and not unexpected:
        print("     empty, as the kit has no layout for them: %s" % ", ".join(empty))

    # PARTITIONS
    # Each partition's cell in the merged top must be the partition's own GDS, with the
    # same outline, shapes and instances, and placed where the DEF places it.
    names = {cell.name for cell in called}
    partitions = [item.split("=", 1) for item in args.partition]
    if args.def_file:
        units, def_places = def_placements(args.def_file, [name for name, path in partitions])
    for name, path in partitions:
        if name not in names:
            judge(False, "%s is placed in %s" % (name, args.top))
            continue
        merged = layout.cell(name)
        own_layout = read(path)
        own = own_layout.cell(name)
        if own is None:
            judge(False, "%s has the cell %s" % (path, name))
            continue
        merged_box = merged.dbbox()
        own_box = own.dbbox()
        judge(not merged_box.empty() and merged_box == own_box,
              "%s in %s has the outline of its own GDS (%s against %s um)" % (name, args.top, merged_box, own_box))
        counts = (shape_count(layout, merged), merged.child_instances())
        own_counts = (shape_count(own_layout, own), own.child_instances())
        judge(counts == own_counts, "%s in %s has %d shapes and %d instances (own GDS %d and %d)" % (
            name, args.top, counts[0], counts[1], own_counts[0], own_counts[1]))
        if args.def_file:
            places = sorted(gds_placements(layout, top, merged, units))
            wanted = sorted(def_places[name])
            if places and places == wanted:
                judge(True, "%s in %s is placed as in %s (%d placements)" % (name, args.top, args.def_file, len(places)))
            else:
                judge(False, "%s in %s is not placed as in %s (%d placements, %d in the DEF)" % (
                    name, args.top, args.def_file, len(places), len(wanted)))
                print("     GDS (orientation, x, y): %s\n     DEF: %s" % (places, wanted))

    print("gds check: %s %s" % (args.gds, "failed" if failures else "passed"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
