#!/usr/bin/env python3
# Usage: check_gds.py GDS --top NAME [--partition NAME=GDS ...] [--no-layout NAME ...]

import argparse
import sys

import klayout.db as db


def read(path):
    layout = db.Layout()
    layout.read(path)
    return layout


def shape_count(layout, cell):
    return sum(cell.shapes(layer).size() for layer in layout.layer_indexes())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--top", required=True)
    parser.add_argument("--partition", action="append", default=[], metavar="NAME=GDS")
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
    # same outline, shapes and instances.
    names = {cell.name for cell in called}
    for item in args.partition:
        name, path = item.split("=", 1)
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

    print("gds check: %s %s" % (args.gds, "failed" if failures else "passed"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
