# Deliberately bad inputs for the checks of the lane's ECO: writes a copy of its routed DEF or netlist with one added register spoiled.
# Usage: python3 tests/cases/eco_lane_bad.py plain|unstitch DEF COPY REGISTER
#        python3 tests/cases/eco_lane_bad.py cut|noreset NETLIST COPY REGISTER

import re
import sys

OUTPUTS = {"Y", "QN", "CON", "SN", "H", "L"}
RESET = "reset"  # the lane's registered reset, active high


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def is_register(name, register):
    name = unescape(name).lstrip("\\")
    return name == register or name.startswith(register + "$")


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


def find_term(text, entries, inst, pin):
    pattern = term_pattern(inst, pin)
    for net, (start, end) in entries.items():
        if pattern.search(text, start, end):
            return net
    sys.exit("no net has %s %s" % (inst, pin))


def edit_nets(text, removals, additions):
    """Takes the terms of removals out of their nets and puts those of additions after the
    names of theirs, both as (net, inst, pin)."""
    entries = net_entries(text)
    changes = {}
    for net, inst, pin in removals:
        changes.setdefault(net, [[], []])[0].append((inst, pin))
    for net, inst, pin in additions:
        changes.setdefault(net, [[], []])[1].append((inst, pin))
    pieces = []
    position = 0
    for net, (start, end) in sorted(entries.items(), key=lambda item: item[1][0]):
        if net not in changes:
            continue
        entry = text[start:end]
        removed, added = changes[net]
        for inst, pin in removed:
            entry, count = term_pattern(inst, pin).subn("", entry)
            if count != 1:
                sys.exit("%s has no term %s %s" % (net, inst, pin))
        head = re.match(r"\s*-\s+\S+", entry).end()
        entry = entry[:head] + "".join(" ( %s %s )" % term for term in added) + entry[head:]
        pieces += [text[position:start], entry]
        position = end
    pieces.append(text[position:])
    return "".join(pieces)


def components(text):
    section = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.S | re.M)
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)", section.group(1), re.M):
        yield match, section.start(1)


def def_register(text, register):
    for match, offset in components(text):
        if is_register(match.group(1), register):
            return match, offset
    sys.exit("no component is the register %s" % register)


def make_plain(text, register):
    # A plain flip-flop of the same flavour in place of the scan flip-flop, which keeps
    # its clock, data and output but has no SI or SE.
    match, offset = def_register(text, register)
    inst, master = match.group(1), match.group(2)
    plain = re.sub(r"^SDFHx\d+", "DFFHQNx1", master)
    entries = net_entries(text)
    removals = [(find_term(text, entries, inst, pin), inst, pin) for pin in ("SI", "SE")]
    text = text[:offset + match.start(2)] + plain + text[offset + match.end(2):]
    print("%s made a %s" % (unescape(inst), plain))
    return edit_nets(text, removals, [])


def unstitch(text, register):
    # The chain is closed around the register, from the flop ahead of it to the one after
    # it, and its SI is tied low. Clock, data, SE and output stay as they were.
    inst = def_register(text, register)[0].group(1)
    masters = {match.group(1): match.group(2) for match, _ in components(text)}
    entries = net_entries(text)
    chain_in = find_term(text, entries, inst, "SI")
    chain_out = find_term(text, entries, inst, "QN")
    start, end = entries[chain_out]
    following = [found for found in re.findall(r"\(\s*(\S+)\s+SI\s*\)", text[start:end])
                 if masters.get(found, "").startswith("SDFH")]
    if len(following) != 1:
        sys.exit("the output of %s drives %d SI pins" % (register, len(following)))
    tie = None
    for net, (start, end) in entries.items():
        for found, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text[start:end]):
            if pin == "L" and masters.get(found, "").startswith("TIELO"):
                tie = net
                break
        if tie:
            break
    if tie is None:
        sys.exit("no tie-low net")
    print("%s taken off its chain, %s now follows the flop ahead of it" % (unescape(inst), unescape(following[0])))
    return edit_nets(text, [(chain_in, inst, "SI"), (chain_out, following[0], "SI")],
                     [(chain_in, following[0], "SI"), (tie, inst, "SI")])


# NETLIST

STATEMENT = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*((?:\\\S+\s)|[^()\s]*)\s*\)")


def cells(text):
    found = {}
    for match in STATEMENT.finditer(text):
        if match.group(1) in ("module", "input", "output", "wire"):
            continue
        pins = {pin: net.strip() for pin, net in CONNECTION.findall(match.group(3))}
        found[match.group(2).lstrip("\\")] = (match, pins)
    return found


def netlist_register(found, register):
    for name, (match, pins) in found.items():
        if is_register(name, register) and match.group(1).startswith("SDFH"):
            return name
    sys.exit("no scan flip-flop is the register %s" % register)


def replace_pin(text, match, pin, value):
    statement, count = re.subn(r"\.%s\s*\(\s*(?:\\\S+\s|[^()\s]*)\s*\)" % pin, ".%s(%s)" % (pin, value), match.group(0))
    if count != 1:
        sys.exit("%s has no pin %s" % (match.group(2), pin))
    return text[:match.start()] + statement + text[match.end():]


def cut(text, register):
    found = cells(text)
    name = netlist_register(found, register)
    print("cut the chain at %s" % name)
    return replace_pin(text, found[name][0], "SI", "1'b0")


def never_reset(text, register):
    # The gate nearest the register's D that takes the lane's reset gets the input that
    # leaves the register as it is: 0 for the reset, 1 for its complement.
    found = cells(text)
    name = netlist_register(found, register)
    drivers = {}
    for inst, (match, pins) in found.items():
        for pin, net in pins.items():
            if pin in OUTPUTS:
                drivers[net] = inst
    reset_qn = next((pins["QN"] for inst, (match, pins) in found.items() if is_register(inst, RESET)), None)
    if reset_qn is None:
        sys.exit("no register %s" % RESET)
    reset = {net for net, inst in drivers.items()
             if found[inst][0].group(1).startswith("INV") and found[inst][1].get("A") == reset_qn}

    frontier = [found[name][1]["D"]]
    for _ in range(4):
        further = []
        for net in frontier:
            inst = drivers.get(net)
            if inst is None or found[inst][0].group(1).startswith("SDFH"):
                continue
            for pin, source in sorted(found[inst][1].items()):
                if pin in OUTPUTS:
                    continue
                if source in reset or source == reset_qn:
                    value = "1'b0" if source in reset else "1'b1"
                    print("%s never clears: %s.%s tied to %s" % (name, inst, pin, value))
                    return replace_pin(text, found[inst][0], pin, value)
                further.append(source)
        frontier = further
    sys.exit("no gate ahead of %s takes the reset" % name)


MODES = {"plain": make_plain, "unstitch": unstitch, "cut": cut, "noreset": never_reset}

if len(sys.argv) != 5 or sys.argv[1] not in MODES:
    sys.exit("usage: eco_lane_bad.py plain|unstitch|cut|noreset SOURCE COPY REGISTER")
mode, source, target, register = sys.argv[1:5]
with open(source) as handle:
    text = handle.read()
text = MODES[mode](text, register)
with open(target, "w") as handle:
    handle.write(text)
