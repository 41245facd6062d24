#!/usr/bin/env python3
"""The top's own power share of release 3.0: the top run's power less that of its four lanes and its projection partition."""
import argparse
import json
import math
import sys

KEY = "cfr_top_3_0_own_power"
LANES = 4

parser = argparse.ArgumentParser()
parser.add_argument("top", help="report.json of the top's sign-off run")
parser.add_argument("lane", help="report.json of the lane's sign-off run")
parser.add_argument("projection", help="report.json of the projection partition's sign-off run")
parser.add_argument("bound", type=float, help="the most the top's own share may draw, in mW")
parser.add_argument("--pending", default="signoff/pending", help="the list of open sign-off items")
arguments = parser.parse_args()


def fail(text):
    print(f"own power share: FAIL, {text}")
    sys.exit(1)


# FIGURES
# Each report must be of the level it stands for, so that swapped paths fail.
power = {}
for level, top, path in (("top", "cfr_top", arguments.top), ("lane", "cfr_lane", arguments.lane),
                         ("projection", "cfr_projection", arguments.projection)):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except FileNotFoundError:
        fail(f"the {level} report {path} is missing")
    except (OSError, ValueError) as error:
        fail(f"the {level} report {path} cannot be read ({error})")
    if not isinstance(report, dict) or report.get("top") != top:
        fail(f"{path} is not a report of {top}")
    figures = report.get("figures")
    value = figures.get("power_mw") if isinstance(figures, dict) else None
    if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value):
        fail(f"{path} has no figures.power_mw")
    power[level] = value

share = power["top"] - LANES * power["lane"] - power["projection"]
print(f"own power share: top {power['top']:.3f} mW, lane {power['lane']:.3f} mW ({LANES} placed), "
      f"projection {power['projection']:.3f} mW, own share {share:.3f} mW, at most {arguments.bound:.2f} mW")

# PENDING LIST
# A row is the key, then its reason after white space. Sign-off ignores a key without a colon.
try:
    with open(arguments.pending) as handle:
        rows = [line.split(None, 1) for line in handle if line.strip()]
except OSError as error:
    fail(f"the pending list {arguments.pending} cannot be read ({error})")
listed = [row for row in rows if row[0] == KEY]
reason = listed[0][1].strip() if listed and len(listed[0]) > 1 else ""

# VERDICT
if share <= arguments.bound:
    if listed:
        fail(f"{share:.2f} mW meets the bound, but {KEY} is still listed in {arguments.pending}, so its row must be removed")
    print(f"own power share: PASS, {share:.2f} mW against at most {arguments.bound:.2f} mW")
elif not listed:
    fail(f"{share:.2f} mW is above {arguments.bound:.2f} mW, and {KEY} is not listed in {arguments.pending}")
elif not reason:
    fail(f"{share:.2f} mW is above {arguments.bound:.2f} mW, and the row of {KEY} in {arguments.pending} gives no reason")
else:
    print(f"own power share: OPEN, listed in {arguments.pending}, {share:.2f} mW against at most "
          f"{arguments.bound:.2f} mW ({reason})")
