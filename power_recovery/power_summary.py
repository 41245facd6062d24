#!/usr/bin/env python3
# Usage: power_recovery/power_summary.py FOLDER --label TEXT --limits LIMITS.toml --minimum PERCENT [--signoff REPORT.json]

import argparse
import json
import os
import re
import sys
import tomllib

GROUPS = ("clock", "sequential", "combinational", "macro", "pad")
KINDS = ("internal", "switching", "leakage")


class Failure(Exception):
    pass


def read_text(path):
    if not os.path.isfile(path):
        raise Failure("%s is missing" % path)
    with open(path) as handle:
        return handle.read()


def read_power(folder):
    """{group or kind or "total": mW}, from the router's report in JSON."""
    path = os.path.join(folder, "report_power.json")
    try:
        report = json.loads(read_text(path))
    except json.JSONDecodeError as error:
        raise Failure("%s is not JSON: %s" % (path, error))
    figures = {}
    try:
        for group in GROUPS:
            figures[group] = report[group.capitalize()]["total"] * 1e3
        for kind in KINDS:
            figures[kind] = report["Total"][kind] * 1e3
        figures["total"] = report["Total"]["total"] * 1e3
    except (KeyError, TypeError) as error:
        raise Failure("%s lacks the figure %s" % (path, error))
    if abs(sum(figures[group] for group in GROUPS) - figures["total"]) > 1e-3 * figures["total"] + 1e-6:
        raise Failure("%s: the groups do not add up to the total" % path)
    return figures


def read_annotation(folder):
    """Pins with activity of their own, and all pins counted."""
    path = os.path.join(folder, "annotation.txt")
    counts = {}
    for line in read_text(path).splitlines():
        match = re.match(r"^\s*(\w+)\s+(\d+)\s*$", line)
        if match:
            counts[match.group(1)] = int(match.group(2))
        elif line.strip() and not line.startswith("Unannotated pins"):
            raise Failure("%s: unparsed line: %s" % (path, line))
    if "unannotated" not in counts:
        raise Failure("%s has no count of unannotated pins" % path)
    pins = sum(counts.values())
    if pins == 0:
        raise Failure("%s counts no pins" % path)
    return pins - counts["unannotated"], pins


def read_constants(folder, limits_path):
    """mW that sign-off adds for the SRAMs, and a note for each SRAM that has no constant."""
    try:
        limits = tomllib.loads(read_text(limits_path))
    except tomllib.TOMLDecodeError as error:
        raise Failure("%s is not TOML: %s" % (limits_path, error))
    table = limits.get("power", {}).get("macro_mw", {})
    path = os.path.join(folder, "macros.txt")
    constants = 0.0
    notes = []
    for line in read_text(path).splitlines():
        match = re.match(r"^(\S+) (\d+)$", line)
        if not match:
            raise Failure("%s: unparsed line: %s" % (path, line))
        master, count = match.group(1), int(match.group(2))
        if master in table:
            constants += table[master] * count
            notes.append("%d x %s at %.2f mW" % (count, master, table[master]))
        else:
            notes.append("%d x %s without a constant in %s" % (count, master, limits_path))
    return constants, notes


def read_duration(path):
    text = read_text(path)
    duration = re.search(r"\(DURATION (\d+)\)", text)
    timescale = re.search(r"\(TIMESCALE (\d+) (fs|ps|ns)\)", text)
    if not duration or not timescale:
        raise Failure("%s has no DURATION or TIMESCALE" % path)
    return int(duration.group(1)) * int(timescale.group(1)) * {"fs": 1e-6, "ps": 1e-3, "ns": 1.0}[timescale.group(2)]


def comparison(estimate, path):
    """The estimate against a sign-off report, or a note why it cannot be set against it."""
    try:
        figures = json.loads(read_text(path))["figures"]
    except (json.JSONDecodeError, KeyError, TypeError):
        return ["no comparison: %s has no figures" % path]
    if not isinstance(figures.get("power_mw"), (int, float)):
        return ["no comparison: %s has no power figures" % path]
    rows = [("total", "power_mw", estimate["power_mw"])]
    rows += [(name, "%s_power_mw" % name, estimate[name]) for name in KINDS + GROUPS[:3]]
    rows.append(("macro with constants", "macro_power_mw", estimate["macro"] + estimate["constants"]))
    rows.append(("workload ns", "workload_ns", estimate["workload_ns"]))
    lines = ["%-22s %9s %9s %9s %7s" % ("figure", "estimate", "signoff", "change", "%")]
    for name, key, value in rows:
        if not isinstance(figures.get(key), (int, float)):
            return ["no comparison: %s lacks figures.%s" % (path, key)]
        reference = figures[key]
        share = 100.0 * (value - reference) / reference if reference else 0.0
        lines.append("%-22s %9.2f %9.2f %+9.2f %+7.1f" % (name, value, reference, value - reference, share))
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("--label", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--activity", required=True)
    parser.add_argument("--minimum", type=float, required=True)
    parser.add_argument("--signoff")
    arguments = parser.parse_args()

    try:
        figures = read_power(arguments.folder)
        annotated, pins = read_annotation(arguments.folder)
        constants, notes = read_constants(arguments.folder, arguments.limits)
        workload_ns = read_duration(arguments.activity)
    except (Failure, OSError) as error:
        print("estimate %s: FAIL, %s" % (arguments.label, error))
        return 1

    share = 100.0 * annotated / pins
    figures.update(power_mw=figures["total"] + constants, constants=constants, annotated_pins=annotated, pins=pins,
                   annotated_pct=share, workload_ns=workload_ns)
    line = "estimate %s: total %.2f mW" % (arguments.label, figures["power_mw"])
    line += "".join(" %s %.2f" % (name, figures[name]) for name in KINDS + GROUPS[:4])
    line += " constants %.2f, annotated %.1f %% of %d pins" % (constants, share, pins)
    lines = [line, "constants: " + ", ".join(notes) if notes else "constants: no SRAM in the layout"]
    if figures["pad"]:
        lines.append("pad %.2f mW" % figures["pad"])

    status = 0
    if share < arguments.minimum:
        lines.append("estimate %s: FAIL, %d of %d pins (%.1f %%) have activity from the simulation, under %.0f %%, "
                     "so the estimate would rest on default activity" % (arguments.label, annotated, pins, share, arguments.minimum))
        status = 1
    elif arguments.signoff and os.path.isfile(arguments.signoff):
        rows = comparison(figures, arguments.signoff)
        if len(rows) > 1:
            lines.append("against %s (sign-off's total and macro carry the constants):" % arguments.signoff)
        lines += rows
    elif arguments.signoff:
        lines.append("no comparison: no sign-off report at %s" % arguments.signoff)

    print("\n".join(lines))
    with open(os.path.join(arguments.folder, "summary.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(os.path.join(arguments.folder, "summary.json"), "w") as handle:
        rounded = {name: round(value, 4) for name, value in figures.items()}
        json.dump({"label": arguments.label, "passed": status == 0, "figures": rounded}, handle, indent=2)
        handle.write("\n")
    return status


if __name__ == "__main__":
    sys.exit(main())
