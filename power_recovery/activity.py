#!/usr/bin/env python3
# Usage: power_recovery/activity.py SIMULATION.saif NETLIST --module NAME --scope PATH --out PINS.saif

import argparse
import re
import sys

STATES = ("T0", "T1", "TX", "TC")


class Failure(Exception):
    pass


# SAIF

def saif_tokens(text):
    for match in re.finditer(r"[()]|(?:\\.|[^\s()\\])+", text):
        token = match.group(0)
        if token in "()":
            yield token
        else:
            yield re.sub(r"\\(.)", r"\1", token)


def parse_saif(path):
    """The file as nested lists, names unescaped."""
    with open(path) as handle:
        tokens = saif_tokens(handle.read())
    stack = [[]]
    for token in tokens:
        if token == "(":
            stack.append([])
        elif token == ")":
            if len(stack) < 2:
                raise Failure("%s: a closing parenthesis without its opening one" % path)
            group = stack.pop()
            stack[-1].append(group)
        else:
            stack[-1].append(token)
    if len(stack) != 1 or len(stack[0]) != 1 or not stack[0][0] or stack[0][0][0] != "SAIFILE":
        raise Failure("%s is not one SAIFILE group" % path)
    return stack[0][0]


def field(group, key):
    for entry in group:
        if isinstance(entry, list) and entry and entry[0] == key:
            return entry
    return None


def scope_nets(saif, path, scope):
    """{net: (T0, T1, TX, TC)} of the instance at the scope, which is a dotted or slashed path."""
    group = saif
    for name in re.split(r"[./]", scope):
        group = next((entry for entry in group if isinstance(entry, list) and entry[:2] == ["INSTANCE", name]), None)
        if group is None:
            raise Failure("%s has no instance %s on the path %s" % (path, name, scope))
    nets = {}
    for entry in group:
        if not (isinstance(entry, list) and entry and entry[0] == "NET"):
            continue
        for net in entry[1:]:
            values = {item[0]: item[1] for item in net[1:] if isinstance(item, list) and len(item) == 2}
            if any(state not in values for state in STATES):
                raise Failure("%s: net %s of %s lacks one of %s" % (path, net[0], scope, " ".join(STATES)))
            nets[net[0]] = tuple(int(values[state]) for state in STATES)
    if not nets:
        raise Failure("%s: the instance %s has no nets" % (path, scope))
    return nets


# NETLIST

VERILOG_TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},.:;]")


def verilog_tokens(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    position = 0
    for match in VERILOG_TOKEN.finditer(text):
        if text[position:match.start()].strip():
            raise Failure("unparsed netlist text: %s" % text[position:match.start()].strip()[:80])
        position = match.end()
        token = match.group(0)
        yield token[1:] if token.startswith("\\") else token


def parse_expression(tokens, index):
    """The bits of one connection, most significant first, and the index after it."""
    token = tokens[index]
    if token == "{":
        bits = []
        index += 1
        while tokens[index] != "}":
            part, index = parse_expression(tokens, index)
            bits += part
            if tokens[index] == ",":
                index += 1
        return bits, index + 1
    if re.match(r"1'[bB][01]$", token):
        return ["1'b" + token[-1]], index + 1
    if not re.match(r"[^\s()\[\]{},.:;']+$", token):
        raise Failure("unparsed connection at %s" % " ".join(tokens[index:index + 6]))
    if tokens[index + 1] == "[" and tokens[index + 3] == "]":
        return ["%s[%s]" % (token, tokens[index + 2])], index + 4
    if tokens[index + 1] == "[":
        raise Failure("unparsed connection at %s" % " ".join(tokens[index:index + 6]))
    return [token], index + 1


def parse_netlist(path, module):
    """The module's ports as bits, and its instances as (name, {pin: net})."""
    with open(path) as handle:
        text = handle.read()
    body = re.search(r"^\s*module\s+%s\b(.*?)^\s*endmodule" % re.escape(module), text, re.S | re.M)
    if body is None:
        raise Failure("%s has no module %s" % (path, module))
    statements = []
    current = []
    for token in verilog_tokens(body.group(1)):
        if token == ";":
            statements.append(current)
            current = []
        else:
            current.append(token)

    ports = []
    instances = []
    for statement in statements[1:]:
        if not statement:
            continue
        if statement[0] in ("input", "output", "inout"):
            names = [token for token in statement[1:] if token != ","]
            if names and names[0] == "[":
                high, low = int(names[1]), int(names[3])
                step = -1 if high >= low else 1
                for name in names[5:]:
                    ports += ["%s[%d]" % (name, bit) for bit in range(high, low + step, step)]
            else:
                ports += names
            continue
        if statement[0] == "wire":
            continue
        if len(statement) < 4 or statement[2] != "(" or statement[-1] != ")":
            raise Failure("%s: unparsed statement %s" % (path, " ".join(statement[:8])))
        name = statement[1]
        pins = {}
        index = 3
        while index < len(statement) - 1:
            if statement[index] == ",":
                index += 1
                continue
            if statement[index] != "." or statement[index + 2] != "(":
                raise Failure("%s: unparsed pin of %s at %s" % (path, name, " ".join(statement[index:index + 6])))
            pin = statement[index + 1]
            if statement[index + 3] == ")":
                index += 4
                continue
            bits, index = parse_expression(statement, index + 3)
            if statement[index] != ")":
                raise Failure("%s: unparsed pin %s of %s" % (path, pin, name))
            index += 1
            if len(bits) == 1:
                pins[pin] = bits[0]
            else:
                for bit, net in zip(range(len(bits) - 1, -1, -1), bits):
                    pins["%s[%d]" % (pin, bit)] = net
        instances.append((name, pins))
    if not instances:
        raise Failure("%s: module %s has no instances" % (path, module))
    return ports, instances


# PIN ACTIVITY
# The simulator writes the nets of the partition's own module, and the router's reader gives
# activity only to pins of the instances that the file names. Each pin of a cell or SRAM is
# therefore written under its instance with the activity of its net.

def escape(name):
    return re.sub(r"([^A-Za-z0-9_])", r"\\\1", name)


def constant(value, duration):
    return (0, duration, 0, 0) if value == "1" else (duration, 0, 0, 0)


def entry(name, values):
    return "(%s %s)" % (escape(name), " ".join("(%s %d)" % pair for pair in zip(STATES, values)))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("saif")
    parser.add_argument("netlist")
    parser.add_argument("--module", required=True)
    parser.add_argument("--scope", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        saif = parse_saif(arguments.saif)
        duration = field(saif, "DURATION")
        timescale = field(saif, "TIMESCALE")
        if duration is None or timescale is None:
            raise Failure("%s has no DURATION or TIMESCALE" % arguments.saif)
        duration = int(duration[1])
        nets = scope_nets(saif, arguments.saif, arguments.scope)
        ports, instances = parse_netlist(arguments.netlist, arguments.module)
    except (Failure, OSError, ValueError, IndexError) as error:
        print("activity: FAIL, %s" % error)
        return 1

    # Names with a slash would be split by the reader, which takes it as the divider.
    slashed = [name for name, _ in instances if "/" in name]
    if slashed:
        print("activity: FAIL, %d instance names hold a '/', such as %s" % (len(slashed), slashed[0]))
        return 1

    lines = ["(SAIFILE", '(SAIFVERSION "2.0")', '(DIRECTION "backward")', '(PROGRAM_NAME "power_recovery/activity.py")',
             "(DIVIDER / )", "(TIMESCALE %s)" % " ".join(timescale[1:]), "(DURATION %d)" % duration]
    path = re.split(r"[./]", arguments.scope)
    lines += ["(INSTANCE %s" % escape(name) for name in path]
    lines.append("(NET")
    found = 0
    for port in ports:
        if port in nets:
            lines.append(entry(port, nets[port]))
            found += 1
    lines.append(")")

    pins = 0
    matched = 0
    missing = set()
    for name, connections in instances:
        rows = []
        for pin, net in connections.items():
            pins += 1
            if net.startswith("1'b"):
                values = constant(net[-1], duration)
            elif net in nets:
                values = nets[net]
            else:
                missing.add(net)
                continue
            matched += 1
            rows.append(entry(pin, values))
        if rows:
            lines += ["(INSTANCE %s" % escape(name), "(NET"] + rows + [")", ")"]
    lines += [")"] * (len(path) + 1)

    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("activity: %d of %d ports and %d of %d connected pins of %d instances have a net in the simulation"
          % (found, len(ports), matched, pins, len(instances)))
    if missing:
        print("activity: %d nets of the netlist are not in the simulation, such as %s" % (len(missing), sorted(missing)[0]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
