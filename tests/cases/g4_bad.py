# Deliberately bad inputs for the derivative G4's own checks: writes a copy of a placed DEF or a netlist with one fault.
# Usage: python3 tests/cases/g4_bad.py pin DEF COPY PIN MICRONS
#        python3 tests/cases/g4_bad.py region DEF COPY CONFIG REGION
#        python3 tests/cases/g4_bad.py spare-untied|spare-kind DEF COPY CELL
#        python3 tests/cases/g4_bad.py channel DEF COPY MICRONS
#        python3 tests/cases/g4_bad.py hold NETLIST COPY REGISTER

import fnmatch
import re
import sys

KINDS = {"INVx2": "INVx3", "BUFx2": "BUFx3", "NAND2x1": "NAND2xp5", "DFFHQNx1": "DFFHQNx2"}
REGISTER = re.compile(r"^(SDFH|DFFH)")


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def units(text):
    return int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))


def section(text, name):
    match = re.search(r"^%s \d+ ;\n(.*?)^END %s" % (name, name), text, re.S | re.M)
    if match is None:
        sys.exit("the DEF has no %s section" % name)
    return match.start(1), match.end(1)


def components(text):
    """Every component as (name, master, x, y, start and end of its location)."""
    start, end = section(text, "COMPONENTS")
    found = []
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", re.M)
    for match in pattern.finditer(text, start, end):
        found.append((match.group(1), match.group(2), int(match.group(3)), int(match.group(4)), match.start(3), match.end(4)))
    return found


def move_component(text, component, x, y):
    name, _, _, _, start, end = component
    return text[:start] + "%d %d" % (x, y) + text[end:]


# PIN
# A pin of the west edge moved north along it, keeping its layer and shape.
def move_pin(text, pin, microns):
    start, end = section(text, "PINS")
    pattern = re.compile(r"^\s*-\s+%s\s+\+\s+NET[^;]*?\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)" % re.escape(pin), re.M)
    match = pattern.search(text, start, end)
    if match is None:
        sys.exit("no placed pin %s" % pin)
    y = int(match.group(2)) + round(microns * units(text))
    print("%s moved from y %d to %d" % (pin, int(match.group(2)), y))
    return text[:match.start(2)] + str(y) + text[match.end(2):]


# WIDTH
# The die's east edge moved east, with every pin where it was.
def widen_die(text, microns):
    match = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    if match is None:
        sys.exit("the DIEAREA is not a rectangle of two points")
    width = int(match.group(3)) + round(microns * units(text))
    print("the east edge moved from x %s to %d" % (match.group(3), width))
    return text[:match.start(3)] + str(width) + text[match.end(3):]


# REGION
# The first register of a unit moved onto a cell of another unit that stands outside all of
# the first unit's boxes.
def regions(config):
    with open(config) as handle:
        lines = re.sub(r"\\\n\s*", " ", handle.read()).split("\n")
    value = ""
    for line in lines:
        match = re.match(r"^\s*export\s+TOP_REGIONS\s*=\s*(.*)$", line)
        if match:
            value = match.group(1).strip()
    found = {}
    for entry in value.split():
        name, patterns, boxes = entry.split(":")
        found[name] = (patterns.split(","), [tuple(float(v) for v in box.split(",")) for box in boxes.split(";")])
    if not found:
        sys.exit("%s sets no TOP_REGIONS" % config)
    return found


def move_out_of_region(text, config, region):
    table = regions(config)
    if region not in table:
        sys.exit("no region %s in %s" % (region, config))
    scale = units(text)
    patterns, boxes = table[region]

    def member(name, patterns):
        return any(fnmatch.fnmatchcase(unescape(name), pattern) for pattern in patterns)

    def inside(x, y):
        return any(x1 * scale <= x <= x2 * scale and y1 * scale <= y <= y2 * scale for x1, y1, x2, y2 in boxes)

    cells = components(text)
    register = next((cell for cell in cells if REGISTER.match(cell[1]) and member(cell[0], patterns)), None)
    if register is None:
        sys.exit("region %s has no register" % region)
    others = [pattern for name, (found, _) in table.items() if name != region for pattern in found]
    target = next((cell for cell in cells if member(cell[0], others) and not inside(cell[2], cell[3])), None)
    if target is None:
        sys.exit("no cell of another region stands outside region %s" % region)
    print("%s of region %s moved to (%d, %d), where %s stands" % (unescape(register[0]), region, target[2], target[3],
                                                                 unescape(target[0])))
    return move_component(text, register, target[2], target[3])


# SPARE CELLS
# One input of a spare cell taken off its group's tie net and put on the net of rst_n, or
# one spare cell made of another kind with the same pins.
def untie_spare(text, cell):
    start, end = section(text, "NETS")
    entries = list(re.finditer(r"^\s*-\s+(\S+)(.*?);\s*$", text[start:end], re.S | re.M))
    tie = next((entry for entry in entries if re.search(r"\(\s*%s\s+\w+\s*\)" % re.escape(cell), entry.group(2))
                and re.search(r"\(\s*\S+_tie\s+L\s*\)", entry.group(2))), None)
    reset = next((entry for entry in entries if re.search(r"\(\s*PIN\s+rst_n\s*\)", entry.group(2))), None)
    if tie is None or reset is None:
        sys.exit("no tie net of %s, or no net of rst_n" % cell)
    term = re.search(r" \(\s*%s\s+(\w+)\s*\)" % re.escape(cell), tie.group(0))
    pin = term.group(1)
    changed_tie = tie.group(0)[:term.start()] + tie.group(0)[term.end():]
    head = re.match(r"\s*-\s+\S+", reset.group(0)).end()
    changed_reset = reset.group(0)[:head] + " ( %s %s )" % (cell, pin) + reset.group(0)[head:]
    print("%s %s moved from %s to %s" % (cell, pin, tie.group(1), reset.group(1)))
    pieces = sorted([(tie.start(), tie.end(), changed_tie), (reset.start(), reset.end(), changed_reset)])
    result = text[:start]
    position = 0
    body = text[start:end]
    for first, last, replacement in pieces:
        result += body[position:first] + replacement
        position = last
    return result + body[position:] + text[end:]


def change_kind(text, cell):
    start, end = section(text, "COMPONENTS")
    pattern = re.compile(r"^(\s*-\s+%s\s+)([A-Za-z0-9]+)(_ASAP7_75t_\w+)" % re.escape(cell), re.M)
    match = pattern.search(text, start, end)
    if match is None or match.group(2) not in KINDS:
        sys.exit("no spare cell %s of a kind in %s" % (cell, ", ".join(sorted(KINDS))))
    print("%s made a %s" % (cell, KINDS[match.group(2)]))
    return text[:match.start(2)] + KINDS[match.group(2)] + text[match.end(2):]


# CHANNEL
# The north lanes and the die's north edge moved north, which widens the channel between
# those lanes and the projection partition.
def widen_channel(text, microns):
    shift = round(microns * units(text))
    for lane in ("u_lane0", "u_lane1"):
        cell = next((cell for cell in components(text) if cell[0] == lane), None)
        if cell is None:
            sys.exit("no placed %s" % lane)
        text = move_component(text, cell, cell[2], cell[3] + shift)
    match = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    if match is None:
        sys.exit("the DIEAREA is not a rectangle of two points")
    text = text[:match.start(4)] + str(int(match.group(4)) + shift) + text[match.end(4):]
    print("u_lane0, u_lane1 and the north edge moved north by %d" % shift)
    return text


# HOLD
# A scan flip-flop of a netlist takes its own QN on D, so that a register which starts
# unknown stays unknown through reset, while the cells around it are as they were.
def hold(text, register):
    pattern = re.compile(r"^\s*SDFH\S+\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
    for match in pattern.finditer(text):
        name = match.group(1).strip().lstrip("\\")
        if name != register and not name.startswith(register + "$"):
            continue
        output = re.search(r"\.QN\(\s*(\\\S+\s|[^()\s]+)\s*\)", match.group(2))
        data = re.search(r"\.D\(\s*(\\\S+\s|[^()\s]+)\s*\)", match.group(2))
        if output is None or data is None:
            sys.exit("%s has no connected QN or D" % name)
        start = match.start(2) + data.start()
        end = match.start(2) + data.end()
        print("%s holds its own QN %s on D" % (name, output.group(1).strip()))
        return text[:start] + ".D(%s)" % output.group(1) + text[end:]
    sys.exit("no scan flip-flop is the register %s" % register)


USAGE = "usage: g4_bad.py pin|width|region|spare-untied|spare-kind|channel|hold SOURCE COPY ..."
if len(sys.argv) < 4:
    sys.exit(USAGE)
mode, source, target = sys.argv[1:4]
arguments = sys.argv[4:]
with open(source) as handle:
    text = handle.read()
if mode == "pin" and len(arguments) == 2:
    text = move_pin(text, arguments[0], float(arguments[1]))
elif mode == "width" and len(arguments) == 1:
    text = widen_die(text, float(arguments[0]))
elif mode == "region" and len(arguments) == 2:
    text = move_out_of_region(text, *arguments)
elif mode == "spare-untied" and len(arguments) == 1:
    text = untie_spare(text, arguments[0])
elif mode == "spare-kind" and len(arguments) == 1:
    text = change_kind(text, arguments[0])
elif mode == "channel" and len(arguments) == 1:
    text = widen_channel(text, float(arguments[0]))
elif mode == "hold" and len(arguments) == 1:
    text = hold(text, arguments[0])
else:
    sys.exit(USAGE)
with open(target, "w") as handle:
    handle.write(text)
