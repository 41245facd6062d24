#!/usr/bin/env python3
"""Counts, layer by layer, the routed nets whose wires differ between two DEFs of one block."""
import argparse
import collections
import re
import sys


def routes(path):
    """Net name to {layer: sorted wire and via statements} from the NETS section."""
    nets = {}
    with open(path) as handle:
        text = handle.read()
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if section is None:
        sys.exit(f"changed layers: FAIL, {path} has no NETS section")
    for entry in section.group(1).split(";"):
        entry = entry.strip()
        if not entry.startswith("-"):
            continue
        name = entry.split()[1]
        layers = collections.defaultdict(list)
        for piece in re.findall(r"(?:ROUTED|NEW)\s+(\S+)(.*?)(?=\s+NEW\s|\s*$)", entry, re.S):
            layers[piece[0]].append(" ".join(piece[1].split()))
        nets[name] = {layer: sorted(items) for layer, items in layers.items()}
    return nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start")
    parser.add_argument("final")
    arguments = parser.parse_args()
    start = routes(arguments.start)
    final = routes(arguments.final)
    changed = collections.Counter()
    changed_nets = set()
    for name in set(start) | set(final):
        before = start.get(name, {})
        after = final.get(name, {})
        for layer in set(before) | set(after):
            if before.get(layer) != after.get(layer):
                changed[layer] += 1
                changed_nets.add(name)
    for layer in sorted(changed):
        print(f"{layer:8s} {changed[layer]:4d} nets changed")
    print(f"nets with changed wires: {len(changed_nets)} of {len(final)}")


if __name__ == "__main__":
    main()
