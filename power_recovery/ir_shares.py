#!/usr/bin/env python3
# Usage: power_recovery/ir_shares.py [--run LEVEL=FOLDER ...]

import argparse
import json
import math
import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
MODULES = {"lane": "cfr_lane", "projection": "cfr_projection", "top": "cfr_top"}
# The static drop from a bump to a cell is shared between the top's grid and a partition's
# own, in % of VDD on either rail (Integration notes, Power).
SHARES = {"lane": 1.0, "projection": 1.0, "top": 2.0}
BUDGET = 3.0


def shown(path):
    return os.path.relpath(path, ROOT) if path.startswith(ROOT + os.sep) else path


def read_drop(folder, module):
    path = os.path.join(folder, "report.json")
    if not os.path.isfile(path):
        raise ValueError("%s is missing" % shown(path))
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        raise ValueError("%s is not a readable JSON report (%s)" % (shown(path), error))
    if not isinstance(report, dict) or report.get("top") != module:
        found = report.get("top") if isinstance(report, dict) else None
        raise ValueError("%s is a run of %s, not of %s" % (shown(path), found or "no top", module))
    figures = report.get("figures")
    value = figures.get("ir_drop_pct") if isinstance(figures, dict) else None
    if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value):
        raise ValueError("%s has no figure ir_drop_pct" % shown(path))
    return float(value), shown(path)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", action="append", default=[], metavar="LEVEL=FOLDER",
                        help="read LEVEL's sign-off report from FOLDER in place of build/signoff/MODULE_3_0")
    arguments = parser.parse_args()
    folders = {level: os.path.join(ROOT, "build", "signoff", module + "_3_0") for level, module in MODULES.items()}
    for entry in arguments.run:
        level, _, folder = entry.partition("=")
        if level not in MODULES or not folder:
            parser.error("--run takes LEVEL=FOLDER, with a level of %s" % ", ".join(MODULES))
        folders[level] = os.path.abspath(folder)
    failures = []

    def judge(ok, text):
        print("%s %s" % ("ok  " if ok else "FAIL", text))
        if not ok:
            failures.append(text)

    # DROPS
    drops = {}
    for level, module in MODULES.items():
        try:
            drop, path = read_drop(folders[level], module)
        except ValueError as error:
            judge(False, "%s: %s" % (module, error))
            continue
        drops[level] = drop
        print("     %s: IR drop %.2f%% in %s (its share of %.1f%% is sign-off's limit)" % (module, drop, path, SHARES[level]))

    # SUM
    # A cell in a partition sees the top's drop and its partition's.
    partitions = [level for level in ("lane", "projection") if level in drops]
    if "top" not in drops or len(partitions) < 2:
        judge(False, "top and partition together: not judged, a level's drop is unknown")
    else:
        larger = max(partitions, key=lambda level: drops[level])
        total = drops["top"] + drops[larger]
        judge(total <= BUDGET, "top and %s together: %.2f%% + %.2f%% = %.2f%% (at most %.1f%%)"
              % (MODULES[larger], drops["top"], drops[larger], total, BUDGET))

    print("IR shares: %s" % ("PASS" if not failures else "FAIL, %d of the above" % len(failures)))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
