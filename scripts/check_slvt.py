#!/usr/bin/env python3
# Usage: scripts/check_slvt.py [NETLIST.v | LAYOUT.def ...]

import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
LEVELS = ["lane", "projection", "top"]
LIMIT_PERCENT = 32.0

# Standard cells carry the flavour in their name. Taps, fillers and decaps have no
# function and are left out, as are the SRAMs and the partitions.
CELL = re.compile(r"_ASAP7_75t_(L|R|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def masters_of_netlist(text):
    masters = []
    for module in re.finditer(r"^module\s+(\S+)\s*\(.*?^endmodule", text, re.S | re.M):
        for match in re.finditer(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", module.group(0), re.M):
            if match.group(1) not in ("module", "input", "output", "inout", "wire", "assign"):
                masters.append(match.group(1))
    return masters


def masters_of_def(text):
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if section is None:
        return []
    return [match.group(1) for match in re.finditer(r"^\s*-\s+\S+\s+(\S+)", section.group(1), re.M)]


def main():
    paths = sys.argv[1:] or [os.path.join(ROOT, "build", "flow", level, "placed.v") for level in LEVELS]
    failed = 0
    for path in paths:
        name = os.path.relpath(path, ROOT)
        if not os.path.isfile(path):
            print("FAIL %s is missing" % name)
            failed += 1
            continue
        with open(path) as handle:
            text = handle.read()
        masters = masters_of_def(text) if path.endswith(".def") else masters_of_netlist(text)
        flavours = {"L": 0, "R": 0, "SL": 0}
        others = 0
        for master in masters:
            match = CELL.search(master)
            if match and not PHYSICAL.match(master):
                flavours[match.group(1)] += 1
            elif not match:
                others += 1
        cells = sum(flavours.values())
        if cells == 0:
            print("FAIL %s has no standard cells" % name)
            failed += 1
            continue
        share = 100.0 * flavours["SL"] / cells
        verdict = "ok  " if share <= LIMIT_PERCENT else "FAIL"
        failed += share > LIMIT_PERCENT
        print("%s %s: %d of %d cells SLVT, %.2f%% (at most %.0f%%); LVT %d, RVT %d; %d macros or partitions left out"
              % (verdict, name, flavours["SL"], cells, share, LIMIT_PERCENT, flavours["L"], flavours["R"], others))
    print("SLVT share: %s" % ("PASS" if failed == 0 else "FAIL, %d of %d" % (failed, len(paths))))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
