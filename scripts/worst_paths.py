#!/usr/bin/env python3
"""Five worst setup paths at SS and hold paths at FF of a sign-off run, with what dominates each."""
import re
import sys
from pathlib import Path

STAGE = re.compile(r"^\s*(?:\d+\s+[\d.]+\s+)?[\d.]+\s+(-?[\d.]+)\s+(-?[\d.]+)\s+[v^]\s+(\S+)\s+\((\S+)\)")
ADDER = re.compile(r"^(FA|HA|MAJ|XOR|XNOR)")
BUFFER = re.compile(r"^(BUF|HB)")


def paths(report):
    text = Path(report).read_text()
    blocks = re.split(r"(?m)^Startpoint: ", text)[1:]
    if not blocks:
        sys.exit(f"worst paths: no path in {report}")
    for block in blocks:
        start = block.split()[0]
        end = re.search(r"Endpoint: (\S+)", block).group(1)
        slack = re.search(r"(-?[\d.]+)\s+slack \((MET|VIOLATED)\)", block)
        if not slack:
            sys.exit(f"worst paths: no slack for {start} in {report}")
        launch, capture = block.split("data arrival time", 1)
        yield start, end, float(slack.group(1)), launch, capture


def data_stages(launch):
    """Stages after the startpoint's clock pin, or after the input delay."""
    stages = []
    started = False
    external = 0.0
    for line in launch.splitlines():
        delay = re.match(r"^\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(?:[v^]\s+)?input external delay", line)
        if delay:
            external = float(delay.group(1))
            started = True
            stages = []
            continue
        stage = STAGE.match(line)
        if not stage:
            continue
        pin, cell = stage.group(3), stage.group(4)
        if pin.endswith("/CLK") or pin.endswith("/GCLK") or "clkbuf" in pin:
            if not started:
                stages = []
            continue
        started = True
        stages.append((float(stage.group(1)), pin, cell))
    return external, stages


def clock_arrival(block):
    """Arrival at the last clock pin, counted from its own edge."""
    arrival = 0.0
    edge = 0.0
    for line in block.splitlines():
        rise = re.match(r"^\s+(-?[\d.]+)\s+(-?[\d.]+)\s+clock \S+ \(rise edge\)", line)
        if rise:
            edge = float(rise.group(2))
        stage = STAGE.match(line)
        if stage and (stage.group(3).endswith("/CLK") or stage.group(3).endswith("/GCLK")):
            arrival = float(stage.group(2)) - edge
    return arrival


def dominant(start, end, external, stages, setup):
    cells = [cell.split("_ASAP7")[0] for _, _, cell in stages]
    adders = sum(1 for cell in cells if ADDER.match(cell))
    buffers = sum(delay for delay, _, cell in stages if BUFFER.match(cell.split("_ASAP7")[0]))
    total = sum(delay for delay, _, _ in stages) or 1e-9
    if start in ("rst_n",) or "reset" in start:
        return "reset fanout"
    if start == "scan_en":
        return "scan select"
    if any(cell.startswith("fake") for cell in cells) or "fake" in start:
        return "SRAM clock-to-output"
    if not setup:
        if end.endswith("/SI") or (stages and stages[-1][1].endswith("/SI")):
            return "scan hop (Q to SI)"
        return "short path, held by hold buffers" if any("hold" in pin for _, pin, _ in stages) else "short path"
    if end.endswith("/ENA"):
        budget = f"port budget ({external * 1000:.0f} ps outside) into " if external > 0 else ""
        return budget + "a clock gate's enable, which the gate's early clock shortens"
    if adders >= 4:
        return f"multiplier or adder ({adders} adder cells)"
    if external > 0:
        return f"port budget ({external * 1000:.0f} ps outside) and wire"
    if buffers / total > 0.4:
        return "channel wire (repeaters)"
    return "logic"


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: worst_paths.py SIGNOFF_RUN_DIR COUNT")
    run = Path(sys.argv[1])
    count = int(sys.argv[2])
    for kind, corner in (("setup", "SS"), ("hold", "FF")):
        report = run / "timing" / "func" / corner / f"{kind}.rpt"
        if not report.is_file():
            sys.exit(f"worst paths: missing {report}")
        print(f"{run.name} {kind} {corner}")
        found = list(paths(report))[:count]
        if len(found) < count:
            sys.exit(f"worst paths: {report} has {len(found)} paths, {count} wanted")
        for start, end, slack, launch, capture in found:
            external, stages = data_stages(launch)
            endpin = stages[-1][1] if stages else end
            skew = clock_arrival(capture) - clock_arrival(launch)
            largest = max(stages, key=lambda stage: stage[0]) if stages else (0.0, "-", "-")
            print(f"  {slack * 1000:+7.1f} ps  {start} -> {endpin}  stages {len(stages)}  "
                  f"data {sum(d for d, _, _ in stages) * 1000:.0f} ps  skew {skew * 1000:+.0f} ps  "
                  f"largest {largest[0] * 1000:.0f} ps {largest[2].split('_ASAP7')[0]}  "
                  f"{dominant(start, endpin, external, stages, kind == 'setup')}")


if __name__ == "__main__":
    main()
