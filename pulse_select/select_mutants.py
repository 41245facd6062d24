#!/usr/bin/env python3
import argparse
import concurrent.futures
import os
import shutil
import sys

# Copies and bench runs are those of release 1.1's bypass mutants: a mutant is killed when the
# bench builds and an entry fails, and an edit that does not match once is an error. No
# bytecode is written, so that eco/ stays as released.
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), os.pardir, "eco"))

from bypass_mutants import run_mutant  # noqa: E402

ODD_ENABLE = "if (register_write & ((address == REGISTER_PULSE_SELECT) | (address == REGISTER_PULSE_SELECT_ODD))) begin"
BANK_SELECT = ".arm_select      ((a == 0) ? arm_select : arm_select_odd),"

# name, file, text in the patched source, its replacement, the decision that it breaks
MUTANTS = [
    ("odd_address_low_bits", "rtl/cfr_lane_config.sv", ODD_ENABLE,
     ODD_ENABLE.replace("(address == REGISTER_PULSE_SELECT_ODD)", "(address[2:0] == REGISTER_PULSE_SELECT_ODD[2:0])"),
     "addresses 12 and 0x84 reach register 4"),
    ("odd_address_five", "rtl/cfr_pkg.sv",
     "REGISTER_PULSE_SELECT_ODD = 8'd4;", "REGISTER_PULSE_SELECT_ODD = 8'd5;",
     "register 4 decoded at address 5"),
    ("odd_enable_no_register_two", "rtl/cfr_lane_config.sv", ODD_ENABLE,
     "if (register_write & (address == REGISTER_PULSE_SELECT_ODD)) begin",
     "register 2 no longer sets antenna 2k+1"),
    ("odd_enable_no_register_four", "rtl/cfr_lane_config.sv", ODD_ENABLE,
     "if (register_write & (address == REGISTER_PULSE_SELECT)) begin",
     "register 4 is ignored, as in release 2.0"),
    ("odd_enable_any_target", "rtl/cfr_lane_config.sv", ODD_ENABLE,
     ODD_ENABLE.replace("if (register_write &", "if (take &"),
     "weight and pulse-table words to addresses 2 and 4 set the select"),
    ("odd_data_bits", "rtl/cfr_lane_config.sv",
     "        pulse_select_odd <= data[2:0];", "        pulse_select_odd <= {data[2], data[0], data[1]};",
     "data bits 0 and 1 of the select swapped"),
    ("odd_select_no_reset", "rtl/cfr_lane_config.sv",
     "      pulse_select_odd <= '0;\n", "",
     "reset leaves the select of antenna 2k+1"),
    ("arm_odd_from_even", "rtl/cfr_coef_queue.sv",
     "      arm_select_odd <= pulse_select_odd;", "      arm_select_odd <= pulse_select;",
     "the arming copy of antenna 2k+1 takes antenna 2k's select"),
    ("arm_odd_live", "rtl/cfr_canceller.sv", BANK_SELECT,
     ".arm_select      ((a == 0) ? arm_select : pulse_select_odd),",
     "antenna 2k+1's generators read the register, not the copy taken at the arming token"),
    ("odd_bank_even_select", "rtl/cfr_canceller.sv", BANK_SELECT,
     ".arm_select      (arm_select),",
     "antenna 2k+1's generators take antenna 2k's select"),
    ("banks_swapped", "rtl/cfr_canceller.sv", BANK_SELECT,
     ".arm_select      ((a == 0) ? arm_select_odd : arm_select),",
     "each antenna's generators take the other antenna's select"),
]

# The bad input: an edit that leaves the logic as it is, which no bench can kill.
NULL_MUTANT = ("null_edit", "rtl/cfr_lane_config.sv",
               "      pulse_select_odd <= '0;", "      pulse_select_odd <= 3'b000;",
               "none: the same value written another way")


def main():
    parser = argparse.ArgumentParser(description="Mutants of the 2.1 pulse-select logic under the 2.1 bench.")
    parser.add_argument("source")
    parser.add_argument("out")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--bench-jobs", type=int, default=2)
    parser.add_argument("--only", nargs="*")
    parser.add_argument("--null", action="store_true", help="add an edit that changes nothing, which must survive")
    args = parser.parse_args()

    mutants = [m for m in MUTANTS if not args.only or m[0] in args.only]
    if args.only and len(mutants) != len(args.only):
        print("select mutants: FAIL, unknown mutant among %s" % " ".join(args.only))
        return 1
    if args.null:
        mutants.append(NULL_MUTANT)
    if not mutants:
        print("select mutants: FAIL, no mutant selected")
        return 1
    if not os.path.isfile(os.path.join(args.source, "tb", "run.sh")):
        print(f"select mutants: FAIL, {args.source} holds no bench")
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
        print(f"{name:28s} {verdict:8s} {decision}; {detail}")
    killed = sum(1 for verdict, _ in results.values() if verdict == "killed")
    if killed == len(mutants):
        print(f"select mutants: PASS, {killed} of {len(mutants)} killed")
        return 0
    print(f"select mutants: FAIL, {killed} of {len(mutants)} killed")
    return 1


if __name__ == "__main__":
    sys.exit(main())
