# Deliberately bad input for scripts/check_top_lef.tcl: writes a copy of the top's LEF with the supplies' M9 pin shapes back under one M9 obstruction box (covered), without them (bare), or without the M9 obstruction (open).
# Usage: python3 tests/cases/top_lef_bad.py covered|bare|open LEF COPY

import re
import sys

mode, source, target = sys.argv[1:4]
if mode not in ("covered", "bare", "open"):
    sys.exit("unknown mode %s" % mode)
with open(source) as handle:
    lines = handle.read().split("\n")

out = []
pin = None
index = 0
while index < len(lines):
    line = lines[index]
    match = re.match(r"  PIN (\S+)$", line)
    if match:
        pin = match.group(1)
    elif line == "  OBS":
        pin = "OBS"

    # M9 port of a supply
    if mode == "bare" and pin in ("VDD", "VSS") and line == "    PORT" and lines[index + 1].strip() == "LAYER M9 ;":
        end = lines.index("    END", index)
        index = end + 1
        continue

    # M9 obstruction
    if pin == "OBS" and line.strip() == "LAYER M9 ;":
        end = index + 1
        while lines[end].strip().startswith("RECT"):
            end += 1
        boxes = [[float(value) for value in text.split()[1:5]] for text in lines[index + 1:end]]
        if mode == "covered":
            out.append(line)
            out.append("     RECT  %g %g %g %g ;" % (min(box[0] for box in boxes), min(box[1] for box in boxes),
                                                   max(box[2] for box in boxes), max(box[3] for box in boxes)))
        elif mode == "bare":
            out.extend(lines[index:end])
        index = end
        continue

    out.append(line)
    index += 1

if out == lines:
    sys.exit("%s has nothing to change for %s" % (source, mode))
with open(target, "w") as handle:
    handle.write("\n".join(out))
print("wrote %s: %s, from %s" % (target, mode, source))
