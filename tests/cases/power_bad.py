# Deliberately bad input for the floorplan check of release 3.0: writes a copy of a placed DEF whose core has lost its lowest rows.
# Usage: python3 tests/cases/power_bad.py rows DEF COPY MICRONS

import re
import sys

# ROWS
# Every row that starts less than MICRONS above the lowest is dropped, so the core is that
# much shorter while every cell stays where it was placed.
def drop_rows(text, microns):
    scale = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    rows = list(re.finditer(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s[^;]*;\n", text, re.M))
    if not rows:
        sys.exit("the DEF has no rows")
    lowest = min(int(row.group(2)) for row in rows)
    limit = lowest + round(microns * scale)
    dropped = [row for row in rows if int(row.group(2)) < limit]
    if len(dropped) == len(rows):
        sys.exit("%s um would drop every row" % microns)
    print("%d of %d rows below y %d dropped" % (len(dropped), len(rows), limit))
    for row in reversed(dropped):
        text = text[:row.start()] + text[row.end():]
    return text


if len(sys.argv) != 5 or sys.argv[1] != "rows":
    sys.exit("usage: power_bad.py rows DEF COPY MICRONS")
source, target, microns = sys.argv[2], sys.argv[3], float(sys.argv[4])
with open(source) as handle:
    text = handle.read()
with open(target, "w") as handle:
    handle.write(drop_rows(text, microns))
