#!/usr/bin/env python3
"""Writes a synthesized patch netlist as a Tcl list of cells: name, master and pin-net pairs."""
import re
import sys

netlist, out = sys.argv[1], sys.argv[2]
text = open(netlist).read()
body = text.split(");", 1)[1]
cells = []
for master, name, pins in re.findall(r"^\s*(\w+ASAP7\w*)\s+(\\?\S+)\s*\((.*?)\);", body, re.S | re.M):
    pairs = re.findall(r"\.(\w+)\(([^()]*)\)", pins)
    if any(not net.strip() or "'" in net for _, net in pairs):
        sys.exit("patch cell %s has an open or constant pin" % name)
    cells.append("  {%s %s {%s}}" % (name.lstrip("\\"), master, " ".join("%s {%s}" % (pin, net.strip()) for pin, net in pairs)))
if re.search(r"^\s*assign\b", body, re.M):
    sys.exit("the patch netlist has an assign, which the ECO cannot place")
with open(out, "w") as handle:
    handle.write("set patch_cells {\n%s\n}\n" % "\n".join(cells))
print("%d patch cells" % len(cells))
