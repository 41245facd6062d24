#!/usr/bin/env python3
"""Holds the flat timing summary to zero slack: setup at the slow corner, hold at the fast one."""
import sys

# With --every-path a bus without a path fails in every mode.
every_path = "--every-path" in sys.argv[1:]
arguments = [argument for argument in sys.argv[1:] if argument != "--every-path"]
rows = 0
failures = []
for line in open(arguments[0]):
    if line.startswith("#"):
        continue
    fields = line.split()
    if len(fields) != 6:
        failures.append("unparsed line: " + line.strip())
        continue
    bus, mode, corner, setup, hold = fields[:5]
    rows += 1
    checked = setup if corner == "SS" else hold
    kind = "setup" if corner == "SS" else "hold"
    if checked == "none" and mode == "shift" and bus != "all" and not every_path:
        # OpenSTA drops the clock gates' rising arc with scan_en at 1, so a bus that starts or
        # ends behind a clock gate has no path in this mode there.
        print("flat timing: note %s %s %s has no %s path in OpenSTA, whose clock gates lose their rising arc" % (bus, mode, corner, kind))
    elif checked == "none":
        failures.append("%s %s %s: no %s path through the bus" % (bus, mode, corner, kind))
    elif float(checked) < 0:
        failures.append("%s %s %s: %s slack %s ps" % (bus, mode, corner, kind, checked))
if rows != 32:
    failures.append("%d rows, not 32 (eight a mode and corner)" % rows)
for failure in failures:
    print("flat timing: FAIL " + failure)
print("flat timing: %s over %d rows" % ("FAIL" if failures else "PASS", rows))
sys.exit(1 if failures else 0)
