#!/usr/bin/env python3
"""Writes the derivative top's bump array as the power sources of its sign-off configuration."""
import argparse

# Every fourth M9 strap of each rail, as pdn_top.tcl lays them over the die's width.
VDD_X = [7.0, 50.2, 93.4, 136.6, 179.8, 223.0]
VSS_X = [25.6, 68.8, 112.0, 155.2, 198.4]
PAD_POINTS = [-6.4, -3.2, 0.0, 3.2, 6.4]


def rows(height, pitch):
    count = int(round(height / pitch))
    margin = (height - (count - 1) * pitch) / 2
    return [round(margin + pitch * index, 1) for index in range(count)]


def sources(columns, centres):
    points = [["M9", x, round(y + offset, 1)] for y in centres for x in columns for offset in PAD_POINTS]
    lines = ["  " + ", ".join('["M9", %.1f, %.1f]' % (x, y) for _, x, y in points[i:i + 5])
             for i in range(0, len(points), 5)]
    return "[\n" + ",\n".join(lines) + "\n]"


parser = argparse.ArgumentParser()
parser.add_argument("--height", type=float, default=316.17)
parser.add_argument("--pitch", type=float, default=40.0)
args = parser.parse_args()
centres = rows(args.height, args.pitch)
print("# Written by g4/bumps.py --height %g --pitch %g: bump rows at y = %s um."
      % (args.height, args.pitch, ", ".join("%g" % y for y in centres)))
print("[power]")
print("sources.VDD = " + sources(VDD_X, centres))
print("sources.VSS = " + sources(VSS_X, centres))
