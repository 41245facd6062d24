#!/usr/bin/env python3
"""Hand-made mutants of the release 1.1 bypass logic under the 1.1 bench.

The sign-off command's drawn mutants land on no line of the bypass logic, so this script
makes one mutant of each of its decisions in a copy of the patched sources, runs the 1.1
bench (tb/run.sh) on it, and fails unless every mutant is killed: the bench must build,
and at least one run must read BENCH FAIL. A mutant whose edit does not match its source
exactly once, or whose bench does not build, is an error, never a kill.

Usage: eco/bypass_mutants.py SOURCE OUT [--jobs N] [--only NAME ...] [--null]
  SOURCE  the patched sources (build/eco/source)
  OUT     a folder of its own, emptied first
  --null  adds a mutant whose edit changes nothing; it must survive, so the run fails
"""
import argparse
import concurrent.futures
import os
import re
import shutil
import subprocess
import sys

# name, file, text in the patched source, its replacement, the decision that it breaks
MUTANTS = [
    ("copy_every_token", "rtl/cfr_lane.sv",
     "end else if (in_token & (in_slot[2:0] == '0)) begin", "end else if (in_token) begin",
     "the held copy is taken with every token, not with token 8w+8"),
    ("copy_slot_one", "rtl/cfr_lane.sv",
     "end else if (in_token & (in_slot[2:0] == '0)) begin",
     "end else if (in_token & (in_slot[2:0] == 3'd1)) begin",
     "the held copy is taken with the next token"),
    ("live_register", "rtl/cfr_lane.sv",
     ".bypass           (record_bypass),", ".bypass           (bypass),",
     "the records read the register, not the held copy"),
    ("arm_held_copy", "rtl/cfr_lane.sv",
     ".bypass         (bypass),", ".bypass         (record_bypass),",
     "the arming reads the held copy, not the register at the arming token"),
    ("no_record_mask", "rtl/cfr_peak_detector.sv",
     "& !bypass[second_record]", "",
     "a bypassed antenna still reports peaks"),
    ("record_mask_other", "rtl/cfr_peak_detector.sv",
     "& !bypass[second_record]", "& !bypass[!second_record]",
     "the records of the other antenna of the lane are masked"),
    ("no_arm_mask", "rtl/cfr_coef_queue.sv",
     "found & ~bypass & {2{arming}}", "found & {2{arming}}",
     "a bypassed antenna still arms coefficients"),
    ("bypass_no_reset", "rtl/cfr_lane_config.sv",
     "      bypass <= '0;\n", "",
     "reset leaves the bypass register"),
    ("copy_no_reset", "rtl/cfr_lane.sv",
     "      record_bypass <= '0;", "      record_bypass <= record_bypass;",
     "reset leaves the held copy"),
    ("address_low_bits", "rtl/cfr_lane_config.sv",
     "(address == REGISTER_BYPASS)", "(address[1:0] == REGISTER_BYPASS[1:0])",
     "a write to address 7 reaches the bypass register"),
    ("bits_swapped", "rtl/cfr_lane_config.sv",
     "bypass <= data[1:0];", "bypass <= {data[0], data[1]};",
     "data bit 0 bypasses antenna 2k+1"),
]

# The bad input: an edit that leaves the logic as it is, which no bench can kill.
NULL_MUTANT = ("null_edit", "rtl/cfr_lane.sv",
               "      record_bypass <= '0;", "      record_bypass <= 2'b00;",
               "none: the same value written another way")

COPIED = ["rtl", "tb", "model", "designs", "design.json"]


def make_copy(source, folder, mutant):
    name, path, old, new, _ = mutant
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    for entry in COPIED:
        origin = os.path.join(source, entry)
        if os.path.isdir(origin):
            shutil.copytree(origin, os.path.join(folder, entry), symlinks=True)
        elif os.path.exists(origin):
            shutil.copy(origin, os.path.join(folder, entry))
    for linked in ("tests", "tools"):
        os.symlink(os.path.realpath(os.path.join(source, linked)), os.path.join(folder, linked))
    target = os.path.join(folder, path)
    with open(target) as handle:
        text = handle.read()
    count = text.count(old)
    if count != 1:
        return f"its text is found {count} times in {path}"
    with open(target, "w") as handle:
        handle.write(text.replace(old, new))
    return None


def run_mutant(source, out, mutant, bench_jobs):
    name = mutant[0]
    folder = os.path.join(out, name)
    error = make_copy(source, folder, mutant)
    if error:
        return name, "error", error
    log = os.path.join(out, name + ".log")
    env = dict(os.environ, BENCH_JOBS=str(bench_jobs))
    with open(log, "w") as handle:
        result = subprocess.run([os.path.join(folder, "tb", "run.sh")], stdout=handle,
                                stderr=subprocess.STDOUT, env=env)
    with open(log) as handle:
        text = handle.read()
    if "bench: build failed" in text or "bench: built in" not in text:
        return name, "error", f"the bench did not build, see {log}"
    failing = re.findall(r"^(\S+)\s+[0-9.]+ s\s+BENCH FAIL", text, re.M)
    passing = re.findall(r"^(\S+)\s+[0-9.]+ s\s+BENCH PASS", text, re.M)
    if not failing and not passing:
        return name, "error", f"no run result in {log}"
    if failing and result.returncode != 0:
        return name, "killed", "failing runs: " + " ".join(failing)
    if not failing and result.returncode == 0:
        return name, "survived", f"all {len(passing)} runs pass"
    return name, "error", f"bench exit {result.returncode} with {len(failing)} failing runs, see {log}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("out")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--bench-jobs", type=int, default=2)
    parser.add_argument("--only", nargs="*")
    parser.add_argument("--null", action="store_true")
    args = parser.parse_args()

    mutants = [m for m in MUTANTS if not args.only or m[0] in args.only]
    if args.null:
        mutants.append(NULL_MUTANT)
    if not mutants:
        print("bypass mutants: FAIL, no mutant selected")
        return 1
    if not os.path.isfile(os.path.join(args.source, "tb", "run.sh")):
        print(f"bypass mutants: FAIL, {args.source} holds no bench")
        return 1
    shutil.rmtree(args.out, ignore_errors=True)
    os.makedirs(args.out)

    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(run_mutant, args.source, args.out, m, args.bench_jobs) for m in mutants]
        for future in futures:
            name, verdict, detail = future.result()
            results[name] = (verdict, detail)

    for name, _, _, _, decision in mutants:
        verdict, detail = results[name]
        print(f"{name:18s} {verdict:8s} {decision}; {detail}")
    killed = sum(1 for verdict, _ in results.values() if verdict == "killed")
    if killed == len(mutants):
        print(f"bypass mutants: PASS, {killed} of {len(mutants)} killed")
        return 0
    print(f"bypass mutants: FAIL, {killed} of {len(mutants)} killed")
    return 1


if __name__ == "__main__":
    sys.exit(main())
