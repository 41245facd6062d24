#!/usr/bin/env python3
# Usage: scripts/check_slvt.py [NETLIST.v | LAYOUT.def | --config SIGNOFF.toml ...]
# A sign-off configuration stands for the final layout that it names under [files] def.

import os
import re
import sys
import tomllib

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


def layout_of_config(path):
    try:
        with open(path, "rb") as handle:
            return os.path.join(ROOT, tomllib.load(handle)["files"]["def"]), None
    except (OSError, tomllib.TOMLDecodeError, KeyError, TypeError) as error:
        return None, "%s names no layout under [files] def (%s)" % (path, type(error).__name__)


def main():
    arguments = sys.argv[1:]
    paths = []
    labels = []
    failed = 0
    missing_configs = 0
    while arguments:
        argument = arguments.pop(0)
        if argument == "--config":
            if not arguments:
                print("FAIL --config names no configuration")
                return 1
            config = arguments.pop(0)
            path, error = layout_of_config(config)
            if error:
                print("FAIL %s" % error)
                failed += 1
                missing_configs += 1
                continue
            paths.append(path)
            labels.append("%s (%s)" % (os.path.splitext(os.path.basename(config))[0], os.path.relpath(path, ROOT)))
        else:
            paths.append(argument)
            labels.append(os.path.relpath(argument, ROOT))
    if not paths and not failed:
        paths = [os.path.join(ROOT, "build", "flow", level, "placed.v") for level in LEVELS]
        labels = [os.path.relpath(path, ROOT) for path in paths]
    for path, name in zip(paths, labels):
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
    items = len(paths) + missing_configs
    print("SLVT share: %s" % ("PASS" if failed == 0 else "FAIL, %d of %d" % (failed, items)))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
