# Deliberately bad input for scripts/check_gds.py: writes a copy of a GDS with one cell's shapes and instances removed, as a merge that lost a partition would leave it.
# Usage: python3 tests/cases/gds_empty_cell.py GDS CELL COPY

import sys

import klayout.db as db

source, name, target = sys.argv[1:4]
layout = db.Layout()
layout.read(source)
cell = layout.cell(name)
if cell is None or cell.bbox().empty():
    sys.exit("%s has no cell %s with shapes" % (source, name))
cell.prune_subcells()
cell.clear()
layout.write(target)
print("emptied %s in a copy of %s" % (name, source))
