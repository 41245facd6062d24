# Deliberately bad inputs for the checks of the 2.1 lane: writes a copy of its routed DEF or netlist with one used spare spoiled.
# Usage: python3 tests/cases/pulse_select_bad.py offchain DEF|NETLIST COPY LIST FLOP
#        python3 tests/cases/pulse_select_bad.py swap DEF|NETLIST COPY CELL PIN PIN
#        python3 tests/cases/pulse_select_bad.py invert NETLIST COPY CELL PIN
#        python3 tests/cases/pulse_select_bad.py hold NETLIST COPY CELL

import re
import sys


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_list(path):
    with open(path) as handle:
        rows = [line.rstrip("\n").split("\t") for line in handle][1:]
    return {row[0]: {"master": row[1], "group": int(row[2]), "role": row[3], "kind": row[4],
                     "scan_input": row[6] if len(row) > 6 else ""} for row in rows}


# DEF

def net_entries(text):
    """Start and end of every net entry in the NETS section, by the net's name."""
    section = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.S | re.M)
    entries = {}
    for match in re.finditer(r"^\s*-\s+(\S+)(.*?);\s*$", section.group(1), re.S | re.M):
        entries[match.group(1)] = (section.start(1) + match.start(), section.start(1) + match.end())
    return entries


def term_pattern(inst, pin):
    return re.compile(r" \(\s*%s\s+%s\s*\)" % (re.escape(inst), re.escape(pin)))


class Layout:
    def __init__(self, text):
        self.text = text
        self.entries = net_entries(text)

    def net_of(self, inst, pin):
        pattern = term_pattern(inst, pin)
        for net, (start, end) in self.entries.items():
            if pattern.search(self.text, start, end):
                return net
        sys.exit("no net has %s %s" % (inst, pin))

    def moves(self, changes):
        """Each change as (inst, pin, from net, to net)."""
        edits = {}
        for inst, pin, source, target in changes:
            edits.setdefault(source, [[], []])[0].append((inst, pin))
            edits.setdefault(target, [[], []])[1].append((inst, pin))
        pieces = []
        position = 0
        for net, (start, end) in sorted(self.entries.items(), key=lambda item: item[1][0]):
            if net not in edits:
                continue
            entry = self.text[start:end]
            removed, added = edits[net]
            for inst, pin in removed:
                entry, count = term_pattern(inst, pin).subn("", entry)
                if count != 1:
                    sys.exit("%s has no term %s %s" % (net, inst, pin))
            head = re.match(r"\s*-\s+\S+", entry).end()
            entry = entry[:head] + "".join(" ( %s %s )" % term for term in added) + entry[head:]
            pieces += [self.text[position:start], entry]
            position = end
        pieces.append(self.text[position:])
        return "".join(pieces)


# NETLIST

CONNECTION = r"\.%s\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)"


class Netlist:
    def __init__(self, text):
        self.text = text

    def statement(self, inst):
        name = "\\" + inst + " " if re.search(r"[^\w$]", inst) else inst
        match = re.search(r"^\s*\w+\s+%s\s*\((.*?)\);" % re.escape(name), self.text, re.S | re.M)
        if match is None:
            sys.exit("no cell %s in the netlist" % inst)
        return match

    def net_of(self, inst, pin):
        found = re.search(CONNECTION % pin, self.statement(inst).group(1))
        if found is None or not found.group(1).strip():
            sys.exit("%s has no connected pin %s" % (inst, pin))
        return found.group(1).strip()

    def connect(self, inst, pin, net):
        match = self.statement(inst)
        body, count = re.subn(CONNECTION % pin, lambda _: ".%s(%s)" % (pin, net + " " if net.startswith("\\") else net),
                              match.group(1))
        if count != 1:
            sys.exit("%s has no pin %s" % (inst, pin))
        self.text = self.text[:match.start(1)] + body + self.text[match.end(1):]

    def moves(self, changes):
        for inst, pin, _, target in changes:
            self.connect(inst, pin, target)
        return self.text


def design(path):
    with open(path) as handle:
        text = handle.read()
    return Layout(text) if path.endswith(".def") else Netlist(text)


def escaped(view, name):
    """A cell name as the view writes it: with escaped brackets in a DEF."""
    return re.sub(r"([\[\]])", r"\\\1", unescape(name)) if isinstance(view, Layout) else unescape(name)


# OFF THE CHAIN
# The stage after FLOP takes its scan input from the flop ahead of FLOP, and FLOP's scan NAND
# takes its group's tie-low net where it had the chain, so that FLOP is on no chain while its
# clock, data and output stay as they were.
def off_chain(view, used, flop):
    if used.get(flop, {}).get("kind") != "DFF":
        sys.exit("%s is no used flip-flop of the list" % flop)
    following = [cell for cell, entry in used.items() if entry["kind"] == "DFF" and unescape(entry["scan_input"]) == flop]
    if len(following) != 1:
        sys.exit("%s is the scan input of %d used flip-flops" % (flop, len(following)))
    scan_role = {entry["role"]: cell for cell, entry in used.items()}
    nand = scan_role.get(used[flop]["role"].replace("_odd_", "_scan_"))
    following_nand = scan_role.get(used[following[0]]["role"].replace("_odd_", "_scan_"))
    if nand is None or following_nand is None:
        sys.exit("no scan NAND of %s or %s in the list" % (flop, following[0]))
    ahead = escaped(view, used[flop]["scan_input"])
    ahead_net = view.net_of(ahead, "QN")
    flop_net = view.net_of(flop, "QN")
    tie_net = view.net_of("spare_g%02d_tie" % used[nand]["group"], "L")
    pin = scan_pin(view, nand, ahead_net)
    following_pin = scan_pin(view, following_nand, flop_net)
    print("%s taken off its chain: %s %s on %s, %s %s on %s" % (flop, nand, pin, tie_net, following_nand, following_pin, ahead_net))
    return view.moves([(nand, pin, ahead_net, tie_net), (following_nand, following_pin, flop_net, ahead_net)])


def scan_pin(view, cell, net):
    for pin in ("A", "B", "A1", "A2"):
        if isinstance(view, Layout):
            start, end = view.entries[net]
            if term_pattern(cell, pin).search(view.text, start, end):
                return pin
        elif re.search(CONNECTION % pin, view.statement(cell).group(1)) and view.net_of(cell, pin) == net:
            return pin
    sys.exit("%s takes no pin from %s" % (cell, net))


# SWAPPED PINS
def swap(view, cell, first, second):
    first_net = view.net_of(cell, first)
    second_net = view.net_of(cell, second)
    print("%s %s on %s and %s on %s" % (cell, first, second_net, second, first_net))
    return view.moves([(cell, first, first_net, second_net), (cell, second, second_net, first_net)])


# INVERTER AHEAD OF A PIN
def invert(view, cell, pin):
    net = view.net_of(cell, pin)
    inverted = "pulse_select_bad_inverted"
    view.connect(cell, pin, inverted)
    statement = view.statement(cell)
    view.text = (view.text[:statement.start()] + " INVx2_ASAP7_75t_R pulse_select_bad_inverter (.A(%s),\n    .Y(%s));\n"
                 % (net + " " if net.startswith("\\") else net, inverted) + view.text[statement.start():])
    module = re.search(r"^module\s+\w+\s*\(.*?\);\n", view.text, re.S | re.M)
    view.text = view.text[:module.end()] + " wire %s;\n" % inverted + view.text[module.end():]
    print("%s %s takes %s through an inverter" % (cell, pin, net))
    return view.text


# HOLD
# The flip-flop takes its own QN on D, so that it stays unknown through reset.
def hold(view, cell):
    output = view.net_of(cell, "QN")
    view.connect(cell, "D", output)
    print("%s holds its own QN %s on D" % (cell, output))
    return view.text


USAGE = "usage: pulse_select_bad.py offchain|swap|invert|hold SOURCE COPY ..."
if len(sys.argv) < 4:
    sys.exit(USAGE)
mode, source, target = sys.argv[1:4]
arguments = sys.argv[4:]
view = design(source)
if mode == "offchain" and len(arguments) == 2:
    text = off_chain(view, read_list(arguments[0]), arguments[1])
elif mode == "swap" and len(arguments) == 3:
    text = swap(view, *arguments)
elif mode == "invert" and len(arguments) == 2 and isinstance(view, Netlist):
    text = invert(view, *arguments)
elif mode == "hold" and len(arguments) == 1 and isinstance(view, Netlist):
    text = hold(view, arguments[0])
else:
    sys.exit(USAGE)
with open(target, "w") as handle:
    handle.write(text)
