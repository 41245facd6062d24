# Deliberately bad input for scripts/check_scan_shift.py: writes a copy of a placed netlist with two scan flip-flops swapped or one chain cut.
# Usage: python3 tests/cases/scan_shift_bad.py swap|cut NETLIST COPY

import re
import sys

FLOP = re.compile(r"^(\s*SDFH\S+\s+)(\\\S+|\S+)(\s+\()", re.M)

mode, source, target = sys.argv[1:4]
with open(source) as handle:
    text = handle.read()
flops = list(FLOP.finditer(text))
if len(flops) < 3:
    sys.exit("%s has fewer than three scan flip-flops" % source)

if mode == "swap":
    # The first flop and the one in the middle of the file trade names, so each stands
    # where the layout has the other.
    first, second = flops[0], flops[len(flops) // 2]
    pieces = [text[:first.start(2)], second.group(2), text[first.end(2):second.start(2)], first.group(2),
              text[second.end(2):]]
    print("swapped %s and %s" % (first.group(2), second.group(2)))
elif mode == "cut":
    # The flop in the middle of the file takes a constant on SI, which cuts its chain.
    middle = flops[len(flops) // 2]
    end = text.index(";", middle.end())
    instance = re.sub(r"\.SI\([^)]*\)", ".SI(1'b0)", text[middle.start():end])
    pieces = [text[:middle.start()], instance, text[end:]]
    print("cut the chain at %s" % middle.group(2))
else:
    sys.exit("mode is swap or cut")

with open(target, "w") as handle:
    handle.write("".join(pieces))
