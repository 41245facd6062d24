#!/usr/bin/env python3
# Usage: power_recovery/breakdown.py LEVEL RUN_FOLDER [--partition NAME=RUN_FOLDER ...] [--config SIGNOFF.toml ...] [--depth N] [--out FILE]

import argparse
import collections
import glob
import hashlib
import json
import math
import os
import re
import sys
import tomllib

GROUPS = ("clock", "sequential", "combinational", "macro", "pad")
KINDS = ("internal", "switching", "leakage")
FIGURES = ["power_mw", "workload_ns"] + ["%s_power_mw" % name for name in KINDS + GROUPS]
HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]

# ASAP7 masters
SEQUENTIAL_CELL = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC_DFF)")
CLOCK_GATE_CELL = re.compile(r"^ICG")
PHYSICAL_CELL = re.compile(r"^(FILLER|DECAP|TAPCELL|TIEHI|TIELO)")
PHYSICAL_NAME = re.compile(r"^(FILLER_|TAP_|PHY_EDGE_)")
INSERTED_NAME = re.compile(r"^([A-Za-z_]+?)_?\d+$")
SYNTHESIS_NAME = re.compile(r"^_\d+_$")


class Failure(Exception):
    pass


def allowed(reference_mw):
    return max(0.005 * abs(reference_mw), 0.01)


def read_text(path):
    if not os.path.isfile(path):
        raise Failure("%s is missing" % path)
    with open(path) as handle:
        return handle.read()


# RUN FOLDER

def read_report(folder):
    path = os.path.join(folder, "report.json")
    try:
        report = json.loads(read_text(path))
    except json.JSONDecodeError as error:
        raise Failure("%s is not JSON: %s" % (path, error))
    figures = report.get("figures")
    if not isinstance(figures, dict):
        raise Failure("%s has no figures" % path)
    missing = [name for name in FIGURES if not isinstance(figures.get(name), (int, float))]
    if missing:
        raise Failure("%s lacks the figures %s" % (path, ", ".join(missing)))
    return report


def read_instances(folder):
    path = os.path.join(folder, "power", "instances.tsv")
    lines = read_text(path).splitlines()
    if not lines or lines[0].split("\t") != HEADER:
        raise Failure("%s: the first line is not the header %s" % (path, " ".join(HEADER)))
    rows = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(HEADER):
            raise Failure("%s line %d: %d fields, not %d" % (path, number, len(fields), len(HEADER)))
        name, cell = fields[:2]
        try:
            watts = [float(field) for field in fields[2:]]
        except ValueError:
            raise Failure("%s line %d: a power is not a number: %s" % (path, number, line))
        if not name or not cell or not all(math.isfinite(value) and value >= 0 for value in watts):
            raise Failure("%s line %d: an empty name or a power that is not a finite number of 0 or more: %s" % (path, number, line))
        if abs(sum(watts[:3]) - watts[3]) > 1e-6 * watts[3] + 1e-15:
            raise Failure("%s line %d: total_w is not internal_w + switching_w + leakage_w: %s" % (path, number, line))
        if name in rows:
            raise Failure("%s line %d: %s is listed twice" % (path, number, name))
        rows[name] = (cell, watts[0] * 1e3, watts[1] * 1e3, watts[2] * 1e3)
    if not rows:
        raise Failure("%s lists no instance" % path)
    return rows


def read_session(folder):
    """The activity file that the power session annotated, and the pins it left unannotated."""
    script = read_text(os.path.join(folder, "power", "power.tcl"))
    named = re.search(r'^set ::so::annotate "([^"]+)"', script, re.M)
    if named is None or not named.group(1).endswith("/activity/activity.tcl"):
        raise Failure("%s/power/power.tcl names no activity/activity.tcl to annotate" % folder)
    log = read_text(os.path.join(folder, "power", "power.log"))
    if not re.search(r"^SCRIPT FINISHED$", log, re.M) or re.search(r"^Error:", log, re.M):
        raise Failure("%s/power/power.log: the power session did not finish" % folder)
    unannotated = set(read_text(os.path.join(folder, "power", "unannotated.txt")).replace("\\", "").replace("/", ".").split())
    return os.path.join(folder, "activity", "activity.tcl"), unannotated


def read_activity(path):
    """{pin: toggles per second}, names as instances.tsv writes them with the pin after a dot."""
    activity = {}
    for line in read_text(path).splitlines():
        entry = re.match(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$', line)
        if entry:
            activity[re.sub(r"\\(.)", r"\1", entry.group(1))] = float(entry.group(2))
    if not activity:
        raise Failure("%s sets no activity" % path)
    return activity


def read_groups_record(folder):
    """Sign-off's own record of the clock and sequential instances, if the run kept it."""
    path = os.path.join(folder, "power", "clocks.log")
    if not os.path.isfile(path):
        return None
    record = {}
    for group, name in re.findall(r"^GROUP (\w+) (\S+)$", read_text(path), re.M):
        record[name] = group
    return record


# LIBERTY

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|\n|[^\s{}();:,"]+')


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def all(self, kind):
        return [group for group in self.groups if group.kind == kind]

    def walk(self, kind):
        for group in self.groups:
            if group.kind == kind:
                yield group
            yield from group.walk(kind)


def unquote(token):
    return token[1:-1] if token.startswith('"') else token


def parse_liberty(path):
    text = re.sub(r"/\*.*?\*/", " ", read_text(path), flags=re.S).replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    stack = [Group("", [])]
    index = 0

    def skip_newlines(position):
        while position < len(tokens) and tokens[position] == "\n":
            position += 1
        return position

    while index < len(tokens):
        token = tokens[index]
        if token in ("\n", ";"):
            index += 1
            continue
        if token == "}":
            if len(stack) == 1:
                raise Failure("%s: a } closes no group" % path)
            stack.pop()
            index += 1
            continue
        following = skip_newlines(index + 1)
        if following < len(tokens) and tokens[following] == ":":
            value = []
            index = following + 1
            while index < len(tokens) and tokens[index] not in (";", "\n", "}"):
                value.append(unquote(tokens[index]))
                index += 1
            stack[-1].attributes[token] = " ".join(value)
        elif following < len(tokens) and tokens[following] == "(":
            arguments, depth = [], 1
            index = following + 1
            while index < len(tokens) and depth:
                if tokens[index] == "(":
                    depth += 1
                elif tokens[index] == ")":
                    depth -= 1
                elif tokens[index] not in (",", "\n"):
                    arguments.append(unquote(tokens[index]))
                index += 1
            if depth:
                raise Failure("%s: a ( of %s is never closed" % (path, token))
            index = skip_newlines(index)
            if index < len(tokens) and tokens[index] == "{":
                group = Group(token, arguments)
                stack[-1].groups.append(group)
                stack.append(group)
                index += 1
            else:
                stack[-1].attributes[token] = arguments
        else:
            raise Failure("%s: cannot read the statement at %r" % (path, token))
    if len(stack) != 1:
        raise Failure("%s: a group is never closed" % path)
    libraries = stack[0].all("library")
    if len(libraries) != 1:
        raise Failure("%s holds %d libraries, not one" % (path, len(libraries)))
    return libraries[0]


def energy_scale(library, path):
    """Joules per unit of an internal power table, as OpenSTA takes it: capacitance unit times voltage unit squared."""
    volts = re.fullmatch(r"1(m?)V", str(library.attributes.get("voltage_unit", "")).replace(" ", ""))
    load = library.attributes.get("capacitive_load_unit")
    farads = {"ff": 1e-15, "pf": 1e-12}.get(str(load[1]).lower()) if isinstance(load, list) and len(load) == 2 else None
    if volts is None or farads is None:
        raise Failure("%s states no voltage_unit or capacitive_load_unit that can be read" % path)
    return float(load[0]) * farads * (1e-3 if volts.group(1) else 1.0) ** 2


def table_value(group, path, what):
    values = []
    for row in group.attributes.get("values", []):
        values += [float(value) for value in row.replace(" ", "").split(",") if value]
    if not values:
        raise Failure("%s: %s has no values" % (path, what))
    if max(values) - min(values) > 1e-9 * max(abs(value) for value in values):
        raise Failure("%s: %s depends on slew (%g to %g), so one energy per edge is not known" % (path, what, min(values), max(values)))
    return values[0]


class Macro:
    def __init__(self, name, path, clock_pins, has_power):
        self.name = name
        self.path = path
        self.clock_pins = clock_pins  # pin: (rise, fall) in pJ
        self.has_power = has_power


def read_macros(folder):
    macros = {}
    for path in sorted(glob.glob(os.path.join(folder, "power", "macro*.lib"))):
        library = parse_liberty(path)
        scale = None
        for cell in library.all("cell"):
            name = cell.arguments[0] if cell.arguments else ""
            if not name or name in macros:
                raise Failure("%s: cell %r has no name or is defined twice" % (path, name))
            clock_pins = {}
            for pin in cell.walk("pin"):
                if pin.attributes.get("clock") != "true":
                    continue
                edges = {"rise_power": 0.0, "fall_power": 0.0}
                for power in pin.all("internal_power"):
                    # A state-dependent clock energy would need the state's probability, which the run does not keep.
                    if "when" in power.attributes:
                        raise Failure("%s: the energy of %s/%s depends on the state (%s)" % (path, name, pin.arguments[0], power.attributes["when"]))
                    for edge in edges:
                        for table in power.all(edge):
                            scale = scale or energy_scale(library, path) / 1e-12
                            edges[edge] += table_value(table, path, "%s of %s/%s" % (edge, name, pin.arguments[0])) * scale
                clock_pins[pin.arguments[0]] = (edges["rise_power"], edges["fall_power"])
            macros[name] = Macro(name, path, clock_pins, any(True for _ in cell.walk("internal_power")))
    return macros


# CONFIGURATION

def read_constants(paths):
    """[power.macro_mw] of the sign-off configurations and what they include."""
    constants, source = {}, {}

    def load(path, seen):
        if path in seen:
            raise Failure("%s includes itself" % path)
        try:
            with open(path, "rb") as handle:
                data = tomllib.load(handle)
        except FileNotFoundError:
            raise Failure("%s is missing" % path)
        except tomllib.TOMLDecodeError as error:
            raise Failure("%s: %s" % (path, error))
        merged = {}
        included = data.get("include", [])
        for name in [included] if isinstance(included, str) else included:
            candidates = [name, os.path.join(os.path.dirname(path), name)]
            found = next((candidate for candidate in candidates if os.path.isfile(candidate)), None)
            if found is None:
                raise Failure("%s includes %s, which is missing" % (path, name))
            merged.update(load(found, seen | {path}))
        merged.update(data.get("power", {}).get("macro_mw", {}))
        return merged

    for path in paths:
        for master, milliwatts in load(path, frozenset()).items():
            if not isinstance(milliwatts, (int, float)) or milliwatts <= 0:
                raise Failure("%s: power.macro_mw.%s must be a power above zero" % (path, master))
            if master in constants and constants[master] != milliwatts:
                raise Failure("power.macro_mw.%s is %g in %s and %g in %s" % (master, constants[master], source[master], milliwatts, path))
            constants[master], source[master] = float(milliwatts), path
    return constants


# CLASSIFICATION

def group_of(name, cell, macros):
    if cell in macros:
        return "macro"
    if CLOCK_GATE_CELL.match(cell) or name.startswith("clkbuf_"):
        return "clock"
    if SEQUENTIAL_CELL.match(cell):
        return "sequential"
    return "combinational"


def unit_of(name, cell, macros, top, depth):
    if cell in macros:
        path = name.split(".")
        return ".".join(path[:-1][:depth]) or name
    if name.startswith("clkbuf_sram"):
        return "clkbuf_sram (SRAM clocks)"
    if name.startswith("clkbuf_"):
        return "clkbuf (clock tree)"
    if name.startswith("spare_"):
        return "spare cells"
    if PHYSICAL_NAME.match(name) or PHYSICAL_CELL.match(cell):
        return "fill, tap and tie"
    if SYNTHESIS_NAME.match(name):
        return "unnamed logic"
    if "." not in name:
        inserted = INSERTED_NAME.match(name)
        return "%s*" % inserted.group(1) if inserted else "%s (own)" % top
    return ".".join(name.split(".")[:-1][:depth])


def fold_arrays(units):
    """Merge the indexed copies of a generate block into one row when there are more than four of them."""
    copies = collections.defaultdict(set)
    for unit in units:
        indexed = re.match(r"^(.+\.[^.\[]+)\[(\d+)\]$", unit)
        if indexed:
            copies[indexed.group(1)].add(indexed.group(2))
    folded = {}
    for unit, row in units.items():
        indexed = re.match(r"^(.+\.[^.\[]+)\[(\d+)\]$", unit)
        key = "%s[*] (%d)" % (indexed.group(1), len(copies[indexed.group(1)])) if indexed and len(copies[indexed.group(1)]) > 4 else unit
        total = folded.setdefault(key, collections.Counter())
        total.update(row)
    return folded


# LEVEL

class Level:
    pass


def analyse(label, folder, partitions, constants, depth, seen=()):
    level = Level()
    level.label, level.folder, level.depth, level.problems, level.notes = label, folder, depth, [], []
    level.report = read_report(folder)
    level.figures = level.report["figures"]
    level.top = level.report.get("top", "?")
    level.rows = read_instances(folder)
    level.macros = read_macros(folder)
    activity_path, unannotated = read_session(folder)

    # Partitions
    level.partitions = {}
    blocks = {name: row for name, row in level.rows.items() if row[0] in level.macros and not level.macros[row[0]].has_power}
    for master in sorted({row[0] for row in blocks.values()}):
        if master not in partitions:
            raise Failure("%s: %s takes its power from its own run; pass that run with --partition %s=RUN_FOLDER" % (folder, master, master))
        if master in seen:
            raise Failure("%s holds itself" % master)
        inner = analyse(master, partitions[master], partitions, constants, depth, seen + (level.top,))
        if inner.top != master:
            raise Failure("--partition %s: %s signs off %s" % (master, partitions[master], inner.top))
        if inner.problems:
            raise Failure("the run of %s does not reconcile: %s" % (master, "; ".join(inner.problems)))
        copies = sorted(name for name, row in blocks.items() if row[0] == master)
        level.partitions[master] = (inner, copies)
        digest = hashlib.sha256(open(os.path.join(inner.folder, "report.json"), "rb").read()).hexdigest()
        run = os.path.basename(os.path.normpath(inner.folder))
        if digest in level.report.get("inputs", {}).values():
            level.notes.append("the report of %s is the one that this run lists among its inputs" % run)
        else:
            level.notes.append("the report of %s is not one that this run lists among its inputs" % run)
        if inner.figures["workload_ns"] != level.figures["workload_ns"]:
            level.notes.append("the run of %s covers %g ns of workload, this run %g ns" % (master, inner.figures["workload_ns"], level.figures["workload_ns"]))

    # Groups by kind
    level.groups = {group: collections.Counter() for group in GROUPS}
    for name, (cell, internal, switching, leakage) in level.rows.items():
        level.groups[group_of(name, cell, level.macros)].update(internal=internal, switching=switching, leakage=leakage)
    level.srams = {name: row for name, row in level.rows.items() if row[0] in level.macros and level.macros[row[0]].has_power}
    level.constant_of = {name: constants.get(row[0], 0.0) for name, row in level.srams.items()}
    level.constants = sum(level.constant_of.values())
    level.partition_mw = sum(inner.figures["power_mw"] * len(copies) for inner, copies in level.partitions.values())
    level.groups["macro"].update(constants=level.constants, partitions=level.partition_mw)
    for counter in level.groups.values():
        counter["total"] = sum(counter[part] for part in KINDS + ("constants", "partitions"))

    instances_mw = sum(row[1] + row[2] + row[3] for row in level.rows.values())
    gap = level.figures["power_mw"] - instances_mw - level.partition_mw
    level.gap = gap
    if abs(gap - level.constants) > allowed(max(gap, level.constants)):
        level.problems.append("power_mw exceeds the instances and partitions by %.4f mW, and the macro_mw constants of the %d SRAMs come to %.4f mW%s"
                              % (gap, len(level.srams), level.constants, "" if constants else "; pass the sign-off configuration with --config"))
    for group in GROUPS:
        reference = level.figures["%s_power_mw" % group]
        if abs(level.groups[group]["total"] - reference) > allowed(reference):
            level.problems.append("%s group: %.4f mW here, %.4f mW in report.json" % (group, level.groups[group]["total"], reference))
    for kind in KINDS:
        ours, reference = sum(counter[kind] for counter in level.groups.values()), level.figures["%s_power_mw" % kind]
        if abs(ours - reference) > allowed(reference):
            level.problems.append("%s power: %.4f mW here, %.4f mW in report.json" % (kind, ours, reference))

    record = read_groups_record(folder)
    level.record_differs = None
    if record is not None:
        level.record_differs = sorted(name for name, (cell, *_) in level.rows.items()
                                      if cell not in level.macros and group_of(name, cell, level.macros) != record.get(name, "combinational"))

    # SRAM clock pins
    activity = read_activity(activity_path)
    level.pins = []
    for name, (cell, internal, switching, leakage) in sorted(level.srams.items()):
        macro = level.macros[cell]
        if not macro.clock_pins:
            raise Failure("%s: %s has no clock pin" % (macro.path, cell))
        pins_mw = 0.0
        for pin, (rise, fall) in sorted(macro.clock_pins.items()):
            key = "%s.%s" % (name, pin)
            if key not in activity or key in unannotated:
                raise Failure("%s: the power session annotated no activity on %s" % (activity_path, key))
            per_second = activity[key]
            milliwatts = per_second / 2 * (rise + fall) * 1e-12 * 1e3
            level.pins.append((name, cell, pin, (rise + fall) / 2, per_second / 1e9, milliwatts))
            pins_mw += milliwatts
        if pins_mw > internal + allowed(internal):
            level.problems.append("%s: its clock pins come to %.4f mW, above its internal power of %.4f mW" % (name, pins_mw, internal))
        level.pins.append((name, cell, "rest", None, None, (internal - pins_mw, switching, leakage)))
    clock_pins = {pin for macro in level.macros.values() if macro.has_power for pin in macro.clock_pins}
    lost = {key.rsplit(".", 1)[0] for key in activity if "." in key and key.rsplit(".", 1)[1] in clock_pins} - set(level.rows)
    for name in sorted(lost):
        level.problems.append("the activity holds the SRAM clock pin of %s, which instances.tsv does not list" % name)

    # Units
    level.units = collections.defaultdict(collections.Counter)
    for name, (cell, internal, switching, leakage) in level.rows.items():
        unit = unit_of(name, cell, level.macros, level.top, depth)
        level.units[unit].update({"cells": 1, group_of(name, cell, level.macros): internal + switching + leakage})
        if name in blocks:
            level.units[unit]["macro"] += level.partitions[cell][0].figures["power_mw"]
    level.units = fold_arrays(level.units)
    return level


# SPLIT

def split(level):
    """The level's power in standard cells, SRAM clock pins, the rest of the SRAMs, constants and partitions."""
    parts = collections.Counter()
    for group in ("clock", "sequential", "combinational", "pad"):
        parts[group] += level.groups[group]["total"]
    for name, cell, pin, energy, rate, value in level.pins:
        if pin == "rest":
            parts["sram other"] += sum(value)
        else:
            parts["sram clock pins"] += value
            parts["clock pin count"] += 1
    parts["constants"] += level.constants
    parts["sram count"] += len(level.srams)
    return parts


def flattened(level):
    parts = split(level)
    for inner, copies in level.partitions.values():
        inner_parts = flattened(inner)
        for key, value in inner_parts.items():
            parts[key] += value * len(copies)
    return parts


# TEXT

def mw(value):
    return "%.3f" % (value if abs(value) >= 5e-4 else 0.0)


def delta(value):
    return "%+.4f" % (value if abs(value) >= 5e-5 else 0.0)


def number(text):
    try:
        float(text)
        return True
    except ValueError:
        return text == ""


def table(headers, rows):
    cells = [[str(cell) for cell in row] for row in [headers] + rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)

    numeric = [column > 0 and all(number(row[column]) for row in cells[1:]) for column in range(len(headers))]

    def line(row):
        return "  ".join(cell.rjust(width) if right else cell.ljust(width) for cell, width, right in zip(row, widths, numeric)).rstrip()

    return "\n".join([rule, line(cells[0]), rule] + [line(row) for row in cells[1:]] + [rule, ""])


def heading(text, underline):
    return "%s\n%s\n" % (text, underline * len(text))


def render(level):
    figures = level.figures
    out = [heading("Power of %s (%s), run folder %s" % (level.top, level.label, os.path.basename(os.path.normpath(level.folder))), "=")]
    total_item = next((item["text"] for item in level.report.get("checks", {}).get("power", {}).get("items", []) if item.get("name") == "total"), None)
    out.append("Written by power_recovery/breakdown.py from the sign-off run folder. "
               "Sign-off verdict %s. %s, over %g ns of workload.\n" % (level.report.get("verdict", "?"), total_item or "%.2f mW" % figures["power_mw"], figures["workload_ns"]))

    # Totals
    out.append(heading("Totals of the report", "-"))
    rows = [["power", mw(figures["power_mw"])]]
    rows += [[group, mw(figures["%s_power_mw" % group])] for group in GROUPS]
    rows += [[kind, mw(figures["%s_power_mw" % kind])] for kind in KINDS]
    rows.append(["macro_mw constants", mw(level.gap)])
    if level.partitions:
        rows.append(["partitions (own runs)", mw(level.partition_mw)])
    out.append("The constants are power_mw less the instances and the partitions.\n")
    out.append(table(["figure", "mW"], rows))

    # Groups by kind
    out.append(heading("Groups by kind", "-"))
    out.append("Groups: macro holds the cells of the run's macro Liberty, clock the ICG cells and the clkbuf instances, "
               "sequential the flip-flop and latch cells, and combinational the rest.")
    if level.record_differs is None:
        out.append("The run kept no group record (power/clocks.log) to compare with.\n")
    else:
        out.append("%d instances are grouped otherwise in the run's own record (power/clocks.log)%s.\n"
                   % (len(level.record_differs), ": " + ", ".join(level.record_differs[:10]) if level.record_differs else ""))
    columns = KINDS + ("constants", "partitions", "total")
    rows = []
    for group in GROUPS:
        counter = level.groups[group]
        reference = figures["%s_power_mw" % group]
        rows.append([group] + [mw(counter[column]) for column in columns] + [mw(reference), delta(counter["total"] - reference)])
    sums = {column: sum(level.groups[group][column] for group in GROUPS) for column in columns}
    rows.append(["total"] + [mw(sums[column]) for column in columns] + [mw(figures["power_mw"]), delta(sums["total"] - figures["power_mw"])])
    rows.append(["report.json"] + [mw(figures["%s_power_mw" % kind]) for kind in KINDS] + [mw(level.gap), mw(level.partition_mw), mw(figures["power_mw"]), "", ""])
    rows.append(["difference"] + [delta(sums[kind] - figures["%s_power_mw" % kind]) for kind in KINDS]
                + [delta(level.constants - level.gap), "", "", "", ""])
    out.append(table(["group"] + list(columns) + ["report.json", "difference"], rows))

    # Units
    out.append(heading("Units", "-"))
    parents = collections.Counter()
    for unit, counter in level.units.items():
        parents[unit.split(".")[0].split(" ")[0]] += sum(counter[group] for group in GROUPS)
    names = set(level.units)
    rows = []
    for unit in sorted(level.units, key=lambda unit: (-parents[unit.split(".")[0].split(" ")[0]], unit)):
        counter = level.units[unit]
        total = sum(counter[group] for group in GROUPS)
        label = "%s (own)" % unit if any(other.startswith(unit + ".") for other in names) else unit
        rows.append([label, counter["cells"]] + [mw(counter[group]) for group in GROUPS[:4]] + [mw(total), "%.1f" % (100 * total / figures["power_mw"])])
    if level.constants:
        rows.append(["macro_mw constants", len(level.srams), "", "", "", mw(level.constants), mw(level.constants), "%.1f" % (100 * level.constants / figures["power_mw"])])
    total = sum(sum(counter[group] for group in GROUPS) for counter in level.units.values()) + level.constants
    rows.append(["total", sum(counter["cells"] for counter in level.units.values())] + [mw(level.groups[group]["total"]) for group in GROUPS[:4]]
                + [mw(total), "%.1f" % (100 * total / figures["power_mw"])])
    out.append("Units are the module path to depth %d, and the cells the tools inserted are grouped by name. "
               "A partition counts with the power of its own run.\n" % level.depth)
    out.append(table(["unit", "cells", "clock", "sequential", "combinational", "macro", "total", "%"], rows))

    # SRAM clock pins
    if level.srams:
        out.append(heading("SRAM clock pins", "-"))
        out.append("A clock pin draws the Liberty's energy per edge (the mean of rise and fall) at the toggle rate that the power session annotated. "
                   "The rest row holds the SRAM's other pins, switching and leakage.\n")
        rows = []
        for name, cell, pin, energy, rate, value in level.pins:
            if pin == "rest":
                rows.append([name, cell, "rest", "", "", mw(value[0]), mw(value[1]), mw(value[2]), mw(sum(value))])
                if level.constant_of[name]:
                    rows.append([name, cell, "macro_mw", "", "", "", "", "", mw(level.constant_of[name])])
            else:
                rows.append([name, cell, pin, "%.4f" % energy, "%.4f" % rate, mw(value), "", "", mw(value)])
        parts = split(level)
        sram_rows = sum(row[1] + row[2] + row[3] for row in level.srams.values())
        rows.append(["clock pins", "", str(parts["clock pin count"]), "", "", "", "", "", mw(parts["sram clock pins"])])
        rows.append(["rest", "", "", "", "", "", "", "", mw(parts["sram other"])])
        rows.append(["SRAM instances", "", "", "", "", "", "", "", mw(parts["sram clock pins"] + parts["sram other"])])
        rows.append(["instances.tsv", "", "", "", "", "", "", "", mw(sram_rows)])
        rows.append(["macro_mw constants", "", "", "", "", "", "", "", mw(level.constants)])
        out.append(table(["instance", "master", "pin", "pJ/edge", "toggles/ns", "internal", "switching", "leakage", "mW"], rows))

    # Partitions
    if level.partitions:
        out.append(heading("Partitions", "-"))
        own = split(level)
        own_mw = figures["power_mw"] - level.partition_mw
        columns = [("own cells", own, 1)] + [("%s x%d" % (master, len(copies)), flattened(inner), len(copies))
                                             for master, (inner, copies) in sorted(level.partitions.items())]
        chip = flattened(level)
        keys = [("clock", "clock"), ("sequential", "sequential"), ("combinational", "combinational"), ("SRAM clock pins", "sram clock pins"),
                ("SRAM other", "sram other"), ("macro_mw constants", "constants")]
        rows = []
        for label, key in keys:
            rows.append([label] + [mw(parts[key] * copies) for _, parts, copies in columns] + [mw(chip[key])])
        totals = [sum(parts[key] for _, key in keys) * copies for _, parts, copies in columns]
        rows.append(["total"] + [mw(value) for value in totals] + [mw(sum(chip[key] for _, key in keys))])
        rows.append(["report.json"] + [mw(own_mw)] + [mw(inner.figures["power_mw"] * len(copies)) for inner, copies in
                                                     (level.partitions[master] for master in sorted(level.partitions))] + [mw(figures["power_mw"])])
        out.append("Each partition counts with its own run, times its copies (%s). The own cells' share is power_mw less the partition instances, %.3f - %.3f = %.3f mW.\n"
                   % (", ".join("%s: %s" % (master, " ".join(copies)) for master, (_, copies) in sorted(level.partitions.items())),
                      figures["power_mw"], level.partition_mw, own_mw))
        out.append(table(["part"] + [name for name, _, _ in columns] + ["chip"], rows))

    # Summary
    out.append(heading("Summary", "-"))
    parts = flattened(level)
    cells = sum(parts[group] for group in ("clock", "sequential", "combinational", "pad"))
    rows = [["standard cells", mw(cells), "%.1f" % (100 * cells / figures["power_mw"])],
            ["SRAM clock pins (%d)" % parts["clock pin count"], mw(parts["sram clock pins"]), "%.1f" % (100 * parts["sram clock pins"] / figures["power_mw"])],
            ["SRAM other", mw(parts["sram other"]), "%.1f" % (100 * parts["sram other"] / figures["power_mw"])],
            ["macro_mw constants (%d SRAMs)" % parts["sram count"], mw(parts["constants"]), "%.1f" % (100 * parts["constants"] / figures["power_mw"])]]
    total = cells + parts["sram clock pins"] + parts["sram other"] + parts["constants"]
    rows.append(["total", mw(total), "%.1f" % (100 * total / figures["power_mw"])])
    out.append(table(["part", "mW", "%"], rows))

    for note in level.notes:
        out.append("Note: %s.\n" % note)
    return "\n".join(out)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", help="a label for the level, such as lane")
    parser.add_argument("folder", metavar="RUN_FOLDER")
    parser.add_argument("--partition", action="append", default=[], metavar="NAME=RUN_FOLDER",
                        help="the sign-off run of a hardened block NAME that the level holds")
    parser.add_argument("--config", action="append", default=[], metavar="SIGNOFF.toml",
                        help="a sign-off configuration whose [power.macro_mw] constants apply")
    parser.add_argument("--depth", type=int, default=2, help="depth of the module path for a unit")
    parser.add_argument("--out", metavar="FILE")
    arguments = parser.parse_args()
    if arguments.out and os.path.exists(arguments.out):
        os.remove(arguments.out)
    try:
        partitions = {}
        for entry in arguments.partition:
            name, _, folder = entry.partition("=")
            if not name or not folder:
                raise Failure("--partition %s is not NAME=RUN_FOLDER" % entry)
            partitions[name] = folder
        if not os.path.isdir(arguments.folder):
            raise Failure("%s is not a folder" % arguments.folder)
        constants = read_constants(arguments.config)
        level = analyse(arguments.level, arguments.folder, partitions, constants, arguments.depth)
        used = {row[0] for row in level.srams.values()}
        for inner, _ in level.partitions.values():
            used |= {row[0] for row in inner.srams.values()}
        for master in sorted(set(constants) - used):
            level.notes.append("power.macro_mw.%s names no SRAM of these runs" % master)
        text = render(level)
    except Failure as failure:
        print("breakdown: FAIL, %s" % failure, file=sys.stderr)
        return 1
    print(text)
    if level.problems:
        for problem in level.problems:
            print("breakdown: FAIL, %s" % problem, file=sys.stderr)
        return 1
    if arguments.out:
        os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
        with open(arguments.out, "w") as handle:
            handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
