#!/usr/bin/env python3
# Usage: scripts/check_channels.py [TOP.def] [--partition LEVEL=FOLDER ...] [--outline MODULE=WIDTHxHEIGHT ...]

import argparse
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
LIMIT_UM = 8.0
PARTITIONS = {"cfr_lane": "lane", "cfr_projection": "projection"}
# The outlines frozen with the RTL (specification, RTL freeze), width by height in um.
FROZEN_UM = {"cfr_lane": (102.06, 102.06), "cfr_projection": (212.112, 61.29), "cfr_top": (228.042, 281.07)}


def read_outline(text, path):
    match = re.search(r"^DIEAREA\s+((?:\(\s*-?\d+\s+-?\d+\s*\)\s*)+);", text, re.M)
    if match is None:
        raise ValueError("%s has no DIEAREA" % path)
    points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", match.group(1))]
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    return points, units


def rectangle(points):
    """The box of an outline if the outline is a rectangle, else None."""
    if len(points) == 2:
        (x0, y0), (x1, y1) = points
        return (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
    xs = sorted({x for x, _ in points})
    ys = sorted({y for _, y in points})
    if len(points) == 4 and len(xs) == 2 and len(ys) == 2:
        return (xs[0], ys[0], xs[1], ys[1])
    return None


def macro_size(lef_path, name):
    with open(lef_path) as handle:
        text = handle.read()
    macro = re.search(r"^MACRO\s+%s\b(.*?)^END\s+%s\b" % (name, name), text, re.S | re.M)
    if macro is None:
        raise ValueError("%s has no macro %s" % (lef_path, name))
    if re.search(r"^\s*LAYER\s+OVERLAP\b", macro.group(1), re.M):
        raise ValueError("%s draws an OVERLAP shape, so its outline is not a plain rectangle" % name)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", macro.group(1), re.M)
    return float(size.group(1)), float(size.group(2))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("path", nargs="?", default=os.path.join(ROOT, "build", "flow", "top", "placed.def"), metavar="TOP.def")
    parser.add_argument("--partition", action="append", default=[], metavar="LEVEL=FOLDER",
                        help="take the placed layout and LEF of LEVEL from FOLDER in place of build/flow/LEVEL")
    parser.add_argument("--outline", action="append", default=[], metavar="MODULE=WIDTHxHEIGHT",
                        help="hold MODULE to this outline in um in place of its frozen one")
    arguments = parser.parse_args()
    path = arguments.path
    folders = {level: os.path.join(ROOT, "build", "flow", level) for level in PARTITIONS.values()}
    for entry in arguments.partition:
        level, _, folder = entry.partition("=")
        if level not in folders:
            parser.error("unknown level %s in --partition" % level)
        folders[level] = os.path.abspath(folder)
    outlines = dict(FROZEN_UM)
    for entry in arguments.outline:
        module, _, size = entry.partition("=")
        try:
            outlines[module] = tuple(float(value) for value in size.split("x"))
        except ValueError:
            parser.error("%s is not WIDTHxHEIGHT" % size)
        if module not in FROZEN_UM or len(outlines[module]) != 2:
            parser.error("--outline takes one of %s and WIDTHxHEIGHT" % ", ".join(sorted(FROZEN_UM)))
    failures = []

    def judge(ok, text):
        print("%s %s" % ("ok  " if ok else "FAIL", text))
        if not ok:
            failures.append(text)

    def judge_frozen(level, width, height):
        frozen = outlines[level]
        judge(abs(width - frozen[0]) < 1e-6 and abs(height - frozen[1]) < 1e-6,
              "%s outline is %.3f x %.3f um (%s %.3f x %.3f)"
              % (level, width, height, "frozen at" if frozen == FROZEN_UM[level] else "set to", frozen[0], frozen[1]))

    # OUTLINES
    # Every level's outline is a rectangle.
    try:
        with open(path) as handle:
            text = handle.read()
        die_points, units = read_outline(text, path)
        sizes = {}
        for master, level in PARTITIONS.items():
            level_def = os.path.join(folders[level], "placed.def")
            with open(level_def) as handle:
                points, _ = read_outline(handle.read(), level_def)
            judge(rectangle(points) is not None, "%s outline is %s" % (master, "a rectangle" if rectangle(points)
                                                                         else "%d corners" % len(points)))
            sizes[master] = macro_size(os.path.join(folders[level], "views", master + ".lef"), master)
            box = rectangle(points)
            if box is not None:
                judge_frozen(master, (box[2] - box[0]) / units, (box[3] - box[1]) / units)
    except (OSError, ValueError, AttributeError) as error:
        print("FAIL %s" % error)
        print("channels: FAIL")
        return 1
    die = rectangle(die_points)
    judge(die is not None, "top outline is %s" % ("a rectangle" if die else "%d corners" % len(die_points)))
    if die is None:
        print("channels: FAIL")
        return 1
    die = tuple(value / units for value in die)
    judge_frozen("cfr_top", die[2] - die[0], die[3] - die[1])

    # PARTITION BOXES
    boxes = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                             section.group(1) if section else "", re.M):
        name, master, x, y, orientation = match.groups()
        if master not in sizes:
            continue
        width, height = sizes[master]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        x0, y0 = int(x) / units, int(y) / units
        boxes[name] = (x0, y0, x0 + width, y0 + height)
    judge(len(boxes) == 5, "%d partition instances placed" % len(boxes))

    # GAPS
    # From each side of each partition to the nearest partition that faces it, or to the
    # die. Gaps to the west and east edges are the columns, the others are channels.
    gaps = {}
    for name, (x0, y0, x1, y1) in sorted(boxes.items()):
        for side in ("west", "east", "south", "north"):
            nearest, neighbour = None, None
            for other, (u0, v0, u1, v1) in boxes.items():
                if other == name:
                    continue
                if side in ("west", "east"):
                    facing = min(y1, v1) - max(y0, v0) > 0
                    distance = (x0 - u1) if side == "west" else (u0 - x1)
                else:
                    facing = min(x1, u1) - max(x0, u0) > 0
                    distance = (y0 - v1) if side == "south" else (v0 - y1)
                if facing and distance >= 0.0 and (nearest is None or distance < nearest):
                    nearest, neighbour = distance, other
            if neighbour is None:
                edge = {"west": x0 - die[0], "east": die[2] - x1, "south": y0 - die[1], "north": die[3] - y1}[side]
                kind = "%s column" % side if side in ("west", "east") else "%s edge" % side
                gaps[(kind, name)] = edge
            else:
                gaps[("channel", tuple(sorted((name, neighbour))))] = nearest

    for name, (x0, y0, x1, y1) in sorted(boxes.items()):
        for other, (u0, v0, u1, v1) in sorted(boxes.items()):
            if name < other and min(x1, u1) > max(x0, u0) and min(y1, v1) > max(y0, v0):
                judge(False, "%s and %s overlap" % (name, other))

    for (kind, where), width in sorted(gaps.items(), key=lambda item: (item[0][0], str(item[0][1]))):
        if kind == "channel":
            judge(width <= LIMIT_UM + 1e-9, "channel between %s and %s is %.3f um (at most %.0f)"
                  % (where[0], where[1], width, LIMIT_UM))
        else:
            judge(0.0 <= width <= LIMIT_UM + 1e-9, "%s beside %s is %.3f um (at most %.0f)" % (kind, where, width, LIMIT_UM))

    print("channels: %s" % ("PASS" if not failures else "FAIL, %d of the above" % len(failures)))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
