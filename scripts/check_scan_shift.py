#!/usr/bin/env python3
# Usage: scripts/check_scan_shift.py [LEVEL ...] [--netlist MODULE=FILE ...] [--layout LEVEL=DEF ...]
#                                    [--used-spares LEVEL=LIST ...] [--out FOLDER]

import argparse
import concurrent.futures
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BUILD = os.path.join(ROOT, "build")
CHAINS = 8
ALTERNATING = 16  # bits of 1010... ahead of the walking one

LEVELS = {
    "lane": {"module": "cfr_lane", "partitions": {}},
    "projection": {"module": "cfr_projection", "partitions": {}},
    "top": {"module": "cfr_top", "partitions": {"cfr_lane": "lane", "cfr_projection": "projection"}},
}
MODELS = {
    "cfr_lane": ["fakeram7_128x64.sv", "fakeregfile_128x64.sv", "fakeram7_256x32.sv"],
    "cfr_projection": ["fakeram_256x64.sv"],
    "cfr_top": [],
}
CELL_FILES = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
              "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SEQ_RVT_TT_220101.v",
              "asap7sc7p5t_SIMPLE_RVT_TT_201020.v"]
# Live and tied inputs of the masters that serve a NAND in a used spare's scan multiplexer.
NAND_PINS = {"NAND2x1": (("A", "B"), ()), "OAI21x1": (("A1", "B"), ("A2",)), "AOI21x1": (("A1", "A2"), ("B",))}


class ScanError(Exception):
    pass


# CONNECTIVITY

def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    masters = {}
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)", components.group(1), re.M):
        masters[unescape(match.group(1))] = match.group(2)

    # Each net as its list of (instance, pin), with PIN for a port of the design.
    nets = {}
    pin_net = {}
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    for entry in section.group(1).split(";"):
        entry = entry.strip()
        if not entry.startswith("-"):
            continue
        name = unescape(entry[1:].split()[0])
        terms = [(unescape(inst), unescape(pin)) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry)]
        nets[name] = terms
        for term in terms:
            pin_net[term] = name
    return masters, nets, pin_net


def read_netlist(path, module):
    """The connectivity of a flat placed netlist, in the form that read_def gives."""
    with open(path) as handle:
        text = handle.read()
    body = re.search(r"^module\s+%s\s*\(.*?\);(.*?)^endmodule" % re.escape(module), text, re.S | re.M)
    if body is None:
        raise ScanError("%s has no module %s" % (path, module))
    body = body.group(1)
    nets = {}
    pin_net = {}

    def connect(inst, pin, net):
        net = net.strip().lstrip("\\").strip()
        if not net or "'" in net:
            return
        nets.setdefault(net, []).append((inst, pin))
        pin_net[(inst, pin)] = net

    declaration = re.compile(r"^\s*(?:input|output)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);", re.M)
    for high, low, names in declaration.findall(body):
        for name in (name.strip() for name in names.split(",")):
            if high:
                for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    connect("PIN", "%s[%d]" % (name, bit), "%s[%d]" % (name, bit))
            else:
                connect("PIN", name, name)

    masters = {}
    statement = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
    for master, inst, ports in statement.findall(body):
        if master in ("input", "output", "wire", "module"):
            continue
        inst = inst.lstrip("\\")
        masters[inst] = master
        for pin, expression in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", ports):
            expression = expression.strip()
            if expression.startswith("{"):
                parts = [part.strip() for part in expression[1:-1].split(",")]
                for bit, part in enumerate(reversed(parts)):
                    connect(inst, "%s[%d]" % (pin, bit), part)
            else:
                connect(inst, pin, expression)
    return masters, nets, pin_net


# USED SPARES
# A list of the spares that an ECO used, one line a cell after a header: cell, master, group,
# role, kind, category and, for a flip-flop, the cell whose QN is its scan input.

def read_used_spares(path):
    if not os.path.isfile(path):
        raise ScanError("the list of used spares %s is missing" % path)
    with open(path) as handle:
        lines = handle.read().rstrip("\n").split("\n")
    if not lines[0].startswith("cell\tmaster\tgroup\trole\tkind\tcategory"):
        raise ScanError("%s has no header line" % path)
    used = {}
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) < 6 or not fields[0] or not fields[4]:
            raise ScanError("%s: unparsed line %r" % (path, line))
        used[unescape(fields[0])] = {"master": fields[1], "role": fields[3], "kind": fields[4],
                                     "scan_input": unescape(fields[6]) if len(fields) > 6 else ""}
    if not used:
        raise ScanError("%s names no cell" % path)
    return used


def base_master(master):
    return re.sub(r"_ASAP7_75t_[A-Z]+$", "", master)


def scan_stage(inst, pin, masters, nets, pin_net, used, enables):
    """The used flip-flop behind a pin of a used NAND, as (flop, problem). A scan NAND has
    scan_en on its other live input and its tied input on a tie-low net; it drives a next NAND,
    that an AOI21 on B, and that the flop's D. Both are None where the NAND is no scan NAND."""
    live, tied = NAND_PINS.get(base_master(masters.get(inst, "")), ((), ()))
    if used[inst]["kind"] != "NAND" or not any(pin_net.get((inst, other)) in enables for other in live):
        return None, None

    def tied_low(cell, input_pin):
        return any(masters.get(driver, "").startswith("TIELO") and driver_pin == "L"
                   for driver, driver_pin in nets.get(pin_net.get((cell, input_pin)), []))

    def load(cell, kind, pins):
        for other, other_pin in nets.get(pin_net.get((cell, "Y")), []):
            if other in used and used[other]["kind"] == kind:
                allowed = NAND_PINS.get(base_master(masters[other]), ((), ()))[0] if kind == "NAND" else pins
                if other_pin in allowed:
                    return other
        return None

    if pin not in live:
        return None, "%s, which takes the chain on %s, where it must be tied low" % (inst, pin)
    if pin_net.get((inst, pin)) in enables:
        return None, "%s, which takes the chain on its scan_en input %s" % (inst, pin)
    for other in tied:
        if not tied_low(inst, other):
            return None, "%s, whose %s is off the tie-low net" % (inst, other)
    following = load(inst, "NAND", ())
    if following is None:
        return None, "%s, which drives no next NAND" % inst
    for other in NAND_PINS.get(base_master(masters[following]), ((), ()))[1]:
        if not tied_low(following, other):
            return None, "%s, whose %s is off the tie-low net" % (following, other)
    gate = load(following, "AOI", ("B",))
    if gate is None:
        return None, "%s, which drives no AOI21 on B" % following
    flop = load(gate, "DFF", ("D",))
    if flop is None:
        return None, "%s, which drives no used flip-flop on D" % gate
    return flop, None


def trace_level(path, partition_masters, module=None, used=None):
    """Chains of one level, each a list of steps in order from scan_in[k].

    A step is ("flop", instance, inversions, inverting) or ("partition", instance, inversions),
    where inversions counts the inverters from the previous step to this one. A scan
    flip-flop inverts (QN = ~SI); a used spare flip-flop behind its scan multiplexer does not."""
    masters, nets, pin_net = read_netlist(path, module) if module else read_def(path)
    partitions = {inst: master for inst, master in masters.items() if master in partition_masters}
    flops = sorted(name for name, master in masters.items() if master.startswith("SDFH"))
    used = used or {}
    enables = set()
    if used:
        for cell, entry in sorted(used.items()):
            if entry["kind"] == "DFF" and not masters.get(cell, "").startswith("DFF"):
                raise ScanError("%s: the used flip-flop %s is not a DFF here" % (os.path.basename(path), cell))
        flops = sorted(flops + [cell for cell, entry in used.items() if entry["kind"] == "DFF"])
        enables = {pin_net[(inst, "SE")] for inst, master in masters.items()
                   if master.startswith("SDFH") and (inst, "SE") in pin_net}
    chains = []
    for chain in range(CHAINS):
        steps = []
        net = pin_net.get(("PIN", "scan_in[%d]" % chain))
        if net is None:
            raise ScanError("%s: scan_in[%d] is not connected" % (path, chain))
        seen = set()
        while True:
            found = []
            problems = []
            frontier = [(net, 0)]
            for _ in range(16):
                further = []
                for current, inversions in frontier:
                    for inst, pin in nets.get(current, []):
                        if inst == "PIN":
                            if pin.startswith("scan_out["):
                                found.append(("end", pin, inversions))
                            continue
                        master = masters.get(inst, "")
                        if inst in used:
                            flop, problem = scan_stage(inst, pin, masters, nets, pin_net, used, enables)
                            if flop is not None:
                                found.append(("stage", flop, inversions))
                                continue
                            if problem is not None:
                                problems.append(problem)
                        if master.startswith("SDFH") and pin == "SI":
                            found.append(("flop", inst, inversions))
                        elif master in partition_masters and pin.startswith("scan_in["):
                            found.append(("partition", inst, inversions, pin))
                        elif re.match(r"(BUF|HB|INV)", master) and pin == "A":
                            output = pin_net.get((inst, "Y"))
                            if output is not None:
                                further.append((output, inversions + master.startswith("INV")))
                        elif master.startswith("AO22") and pin == "A2":
                            # the top's select gate ahead of a partition, which passes A2 in shift
                            output = pin_net.get((inst, "Y"))
                            if output is not None:
                                further.append((output, inversions))
                frontier = further
                if not frontier:
                    break
            if len(found) != 1:
                where = steps[-1][1] if steps else "scan_in[%d]" % chain
                if not found and problems:
                    raise ScanError("%s: chain %d after %s stops at the scan multiplexer of %s"
                                    % (os.path.basename(path), chain, where, problems[0]))
                what = "nothing" if not found else ", ".join(item[1] for item in found)
                raise ScanError("%s: chain %d after %s reaches %s" % (os.path.basename(path), chain, where, what))
            step = found[0]
            if step[0] == "end":
                if step[1] != "scan_out[%d]" % chain:
                    raise ScanError("chain %d ends at %s" % (chain, step[1]))
                steps.append(("end", step[1], step[2]))
                break
            if step[1] in seen:
                raise ScanError("chain %d runs into a loop at %s" % (chain, step[1]))
            seen.add(step[1])
            if step[0] in ("flop", "stage"):
                steps.append(("flop", step[1], step[2], step[0] == "flop"))
                net = pin_net.get((step[1], "QN"))
            else:
                if step[3] != "scan_in[%d]" % chain:
                    raise ScanError("chain %d enters %s at %s" % (chain, step[1], step[3]))
                steps.append(step[:3])
                net = pin_net.get((step[1], "scan_out[%d]" % chain))
            if net is None:
                raise ScanError("chain %d stops at %s" % (chain, step[1]))
        chains.append(steps)
    return flops, partitions, chains


def stitched_lengths(count):
    # The flow cuts the scan flip-flops into eight bands of equal size.
    return [(chain + 1) * count // CHAINS - chain * count // CHAINS for chain in range(CHAINS)]


def expand(level, traces, chain, partitions=()):
    """The flops of one chain of a level in order, each as (partitions, flat name,
    inverters ahead of its SI, whether it inverts), and the inverters of the whole chain."""
    flops = []
    inversions = 0
    for step in traces[level]["chains"][chain]:
        kind, name, count = step[:3]
        inversions += count
        if kind == "flop":
            flops.append((partitions, name, inversions, step[3]))
        elif kind == "partition":
            inner, inner_inversions = expand(traces[level]["partitions"][name], traces, chain, partitions + (name,))
            flops.extend((path, flat, inversions + count_before, inverting)
                         for path, flat, count_before, inverting in inner)
            inversions += inner_inversions
        else:
            return flops, inversions
    raise ScanError("chain %d of %s has no end" % (chain, level))


# BENCH

def port_declarations(path, module):
    with open(path) as handle:
        text = handle.read()
    body = re.search(r"module\s+%s\s*\((.*?)\);(.*?)endmodule" % module, text, re.S)
    if body is None:
        raise ScanError("%s has no module %s" % (path, module))
    ports = []
    for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", body.group(2), re.M):
        for name in names.split(","):
            ports.append((direction, width, name.strip()))
    return ports


def reference(flop):
    partitions, flat = flop[:2]
    return "dut." + "".join(name + "." for name in partitions) + "\\" + flat + " .QN"


def display_name(flop):
    return ".".join(flop[0] + (flop[1],))


def write_bench(path, module, ports, chains):
    # Every chain takes 1010... for ALTERNATING edges and then zeros, with its walking one
    # CHAIN edges after the end of the alternating bits, so that flops at the same place in
    # two chains see the one at different edges.
    lengths = [len(flops) for flops, _ in chains]
    edges = ALTERNATING + CHAINS + max(lengths) + 8
    lines = ["`timescale 1ns/10ps", "module scan_shift_tb;", "",
             "  reg clk = 1'b0;", "  reg [7:0] scan_in;", "  wire [7:0] scan_out;",
             "  integer edges = 0;", "  integer errors = 0;", "  integer index;", "  integer chain;",
             "  integer arrival [0:7];", "  reg [7:0] pattern [0:%d];" % (edges - 1), ""]

    connections = []
    for direction, width, name in ports:
        if name == "clk":
            connections.append(".clk(clk)")
        elif name == "scan_in":
            connections.append(".scan_in(scan_in)")
        elif name == "scan_out":
            connections.append(".scan_out(scan_out)")
        elif name in ("scan_en", "rst_n"):
            connections.append(".%s(1'b1)" % name)
        elif direction == "input":
            connections.append(".%s(%s)" % (name, "{%s{1'b0}}" % width_of(width)))
        else:
            connections.append(".%s()" % name)
    lines.append("  %s dut (%s);" % (module, ",\n    ".join(connections)))
    lines += ["", "  always #5 clk = ~clk;", ""]

    # PATTERN
    lines += ["  initial begin",
              "    for (index = 0; index < %d; index = index + 1)" % edges,
              "      for (chain = 0; chain < 8; chain = chain + 1)",
              "        pattern[index][chain] = (index < %d) ? ~index[0] : (index == %d + chain);"
              % (ALTERNATING, ALTERNATING),
              "    for (chain = 0; chain < 8; chain = chain + 1) arrival[chain] = -1;",
              "    scan_in = pattern[0];",
              "  end", ""]

    # SHIFT
    # The input for the next edge is set at the falling edge, and every check is made
    # there too, after the edge that was counted.
    lines += ["  always @(posedge clk) edges <= edges + 1;", "",
              "  always @(negedge clk) begin",
              "    scan_in <= (edges < %d) ? pattern[edges] : 8'b0;" % edges]
    for chain, (flops, inversions) in enumerate(chains):
        length = len(flops)
        polarity = (sum(flop[3] for flop in flops) + inversions) % 2
        bit = "pattern[edges - %d][%d]" % (length, chain)
        lines += ["    if (edges >= %d && edges < %d) begin" % (length, edges),
                  "      if (scan_out[%d] === (1'b%d ^ %s) && %s) arrival[%d] = edges;"
                  % (chain, polarity, bit, bit, chain),
                  "      if (scan_out[%d] !== (1'b%d ^ %s)) begin" % (chain, polarity, bit),
                  "        errors = errors + 1;",
                  "        if (errors <= 20) $display(\"chain %d: scan_out is %%b after edge %%0d, expected %%b\", scan_out[%d], edges, 1'b%d ^ %s);"
                  % (chain, chain, polarity, bit),
                  "      end", "    end"]

    # FLOP BY FLOP
    # Each flop must hold the walking one at its edge and a zero at the next. A flop that
    # stands earlier in its chain than the layout says holds zeros at both edges. The value
    # is flipped by every inverting flop up to this one and every inverter ahead of it.
    checks = {}
    for chain, (flops, _) in enumerate(chains):
        flips = 0
        for position, flop in enumerate(flops, start=1):
            flips += flop[3]
            arrival = ALTERNATING + chain + position
            checks.setdefault(arrival, []).append((chain, position, flop, (1 + flips + flop[2]) % 2))
            checks.setdefault(arrival + 1, []).append((chain, position, flop, (flips + flop[2]) % 2))
    lines.append("    case (edges)")
    for edge in sorted(checks):
        lines.append("      %d: begin" % edge)
        for chain, position, flop, expected in checks[edge]:
            lines.append("        if (%s !== 1'b%d) begin errors = errors + 1; "
                         "if (errors <= 20) $display(\"chain %d: flop %d (%s) holds QN %%b after edge %d, expected %d\", %s); end"
                         % (reference(flop), expected, chain, position, display_name(flop), edge, expected,
                            reference(flop)))
        lines.append("      end")
    lines += ["      default: ;", "    endcase", "  end", ""]

    # VERDICT
    lines += ["  initial begin",
              "    wait (edges == %d);" % (edges + 1),
              "    #1;"]
    for chain, (flops, _) in enumerate(chains):
        lines.append("    $display(\"chain %d: %d flops, walking one out after %%0d edges\", arrival[%d] - %d);"
                     % (chain, len(flops), chain, ALTERNATING + chain))
    lines += ["    if (errors == 0) $display(\"scan shift: PASS\");",
              "    else $display(\"scan shift: FAIL, %0d mismatches\", errors);",
              "    $finish;", "  end", "", "endmodule"]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return edges


def width_of(width):
    if not width:
        return 1
    high, low = (int(value) for value in width[1:-1].split(":"))
    return abs(high - low) + 1


# CELL MODELS

def cell_models(work):
    """The kit's RVT models, and copies renamed for the LVT and SLVT cells, which have the
    same function. The copies are made at run time and stay in the build folder."""
    source = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "verilog", "stdcell")
    folder = os.path.join(work, "cells")
    os.makedirs(folder, exist_ok=True)
    files = [os.path.join(source, name) for name in CELL_FILES]
    for flavour in ("L", "SL"):
        target = os.path.join(folder, "cells_%s.v" % flavour)
        with open(target, "w") as output:
            for name in CELL_FILES:
                with open(os.path.join(source, name)) as handle:
                    text = handle.read()
                text = re.sub(r"\bprimitive\b.*?\bendprimitive\b", "", text, flags=re.S)
                output.write(re.sub(r"_ASAP7_75t_R\b", "_ASAP7_75t_" + flavour, text))
        files.append(target)
    return files


# LEVELS

def run_level(level, netlists, layouts, cells, work, used_lists):
    module = LEVELS[level]["module"]
    folder = os.path.join(work, level)
    os.makedirs(folder, exist_ok=True)

    traces = {}
    problems = []
    needed = [level] + sorted(set(LEVELS[level]["partitions"].values()))
    report = []
    for name in needed:
        definition = layouts.get(name, os.path.join(BUILD, "flow", name, "placed.def"))
        if not os.path.isfile(definition):
            raise ScanError("%s is missing" % definition)
        used = read_used_spares(used_lists[name]) if name in used_lists else None
        flops, partitions, chains = trace_level(definition, LEVELS[name]["partitions"], used=used)
        traces[name] = {"chains": chains,
                        "partitions": {inst: LEVELS[name]["partitions"][master] for inst, master in partitions.items()}}
        own = [sum(1 for step in steps if step[0] == "flop") for steps in chains]
        # An ECO inserts its registers into the flow's chains, so a layout given on the
        # command line need not keep the bands, but it must still chain every flop.
        if name in layouts:
            if sum(own) != len(flops):
                raise ScanError("%s: chains of %s flops hold %d of its %d %s"
                                % (name, own, sum(own), len(flops),
                                   "scan and used spare flip-flops" if used else "scan flip-flops"))
        elif own != stitched_lengths(len(flops)):
            raise ScanError("%s: chains of %s flops, the stitching by bands gives %s"
                            % (name, own, stitched_lengths(len(flops))))
        report.append((name, own))

        # The netlist that is simulated must have the chains of the layout, step by step.
        # A difference is reported, and the simulation still runs.
        netlist = netlists[LEVELS[name]["module"]]
        try:
            _, _, netlist_chains = trace_level(netlist, LEVELS[name]["partitions"], LEVELS[name]["module"], used)
        except ScanError as error:
            problems.append("%s: the netlist %s" % (name, error))
            continue
        for chain, (layout_steps, netlist_steps) in enumerate(zip(chains, netlist_chains)):
            layout_order = [step[:2] for step in layout_steps] + [None]
            netlist_order = [step[:2] for step in netlist_steps] + [None]
            for position, (expected, found) in enumerate(zip(layout_order, netlist_order), start=1):
                if expected != found:
                    problems.append("%s: chain %d differs from the layout at step %d: %s in the netlist, %s in the layout"
                                    % (name, chain, position, found[1] if found else "the end",
                                       expected[1] if expected else "the end"))
                    break

    chains = [expand(level, traces, chain) for chain in range(CHAINS)]
    lines = ["%s: %s" % (level, "  ".join("%-11s" % name for name, _ in report) + "  total")]
    for chain in range(CHAINS):
        lines.append("  chain %d  %s  %5d" % (chain, "  ".join("%11d" % own[chain] for _, own in report),
                                             len(chains[chain][0])))

    # SIMULATION
    bench = os.path.join(folder, "scan_shift_tb.v")
    sources = [netlists[module]] + [netlists[LEVELS[name]["module"]] for name in needed[1:]]
    models = sorted({model for name in needed for model in MODELS[LEVELS[name]["module"]]})
    edges = write_bench(bench, module, port_declarations(netlists[module], module), chains)
    command = ["iverilog", "-g2012", "-o", os.path.join(folder, "scan_shift.vvp"), "-s", "scan_shift_tb", bench]
    command += sources + [os.path.join(ROOT, "rtl", "models", model) for model in models]
    for cell_file in cells:
        command += ["-l", cell_file]
    log = os.path.join(folder, "simulation.log")
    with open(log, "w") as handle:
        built = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
        if built.returncode != 0:
            raise ScanError("%s: the bench did not build, see %s" % (level, log))
        subprocess.run(["vvp", "-n", os.path.join(folder, "scan_shift.vvp")], stdout=handle, stderr=subprocess.STDOUT)
    with open(log) as handle:
        output = [line.rstrip() for line in handle if re.match(r"(chain \d|scan shift:)", line)]
    lines.append("  %d edges simulated, log in %s" % (edges, os.path.relpath(log, ROOT)))
    lines += ["  " + line for line in output]
    if not any(line.startswith("scan shift:") for line in output):
        lines.append("  scan shift: FAIL, the simulation gave no verdict")
    lines += ["  FAIL " + problem for problem in problems]
    return "scan shift: PASS" in output and not problems, lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("levels", nargs="*", metavar="LEVEL", help="lane, projection or top; all by default")
    parser.add_argument("--netlist", action="append", default=[], metavar="MODULE=FILE",
                        help="simulate FILE in place of the placed netlist of MODULE")
    parser.add_argument("--layout", action="append", default=[], metavar="LEVEL=DEF",
                        help="take the chains of LEVEL from DEF in place of its placed layout")
    parser.add_argument("--used-spares", action="append", default=[], metavar="LEVEL=LIST",
                        help="walk the scan multiplexers of the spares that LIST names as used in LEVEL")
    parser.add_argument("--out", default=os.path.join(BUILD, "checks", "scan_shift"), help="work folder")
    arguments = parser.parse_args()
    levels = arguments.levels or list(LEVELS)
    unknown = [level for level in levels if level not in LEVELS]
    if unknown:
        parser.error("unknown level %s" % ", ".join(unknown))

    netlists = {LEVELS[name]["module"]: os.path.join(BUILD, "flow", name, "placed.v") for name in LEVELS}
    for entry in arguments.netlist:
        module, _, path = entry.partition("=")
        netlists[module] = os.path.abspath(path)
    layouts = {}
    for entry in arguments.layout:
        name, _, path = entry.partition("=")
        if name not in LEVELS:
            parser.error("unknown level %s in --layout" % name)
        layouts[name] = os.path.abspath(path)
    used_lists = {}
    for entry in arguments.used_spares:
        name, _, path = entry.partition("=")
        if name not in LEVELS or not path:
            parser.error("--used-spares takes LEVEL=LIST, with a level of %s" % ", ".join(LEVELS))
        used_lists[name] = os.path.abspath(path)
    # A partition needs its own netlist, the top every level's.
    needed = set()
    for level in levels:
        needed |= set(netlists) if level == "top" else {LEVELS[level]["module"]}
    for path in (netlists[module] for module in sorted(needed)):
        if not os.path.isfile(path):
            print("scan shift: FAIL, %s is missing" % path)
            return 1

    cells = cell_models(arguments.out)
    failed = 0
    # One simulation a level, three at most side by side.
    with concurrent.futures.ThreadPoolExecutor(max_workers=3) as pool:
        futures = {level: pool.submit(run_level, level, netlists, layouts, cells, arguments.out, used_lists)
                   for level in levels}
        for level in levels:
            try:
                passed, lines = futures[level].result()
            except ScanError as error:
                passed, lines = False, ["%s: %s" % (level, error)]
            print("\n".join(lines))
            failed += not passed
    print("scan shift: %s" % ("PASS" if failed == 0 else "FAIL at %d of %d levels" % (failed, len(levels))))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
