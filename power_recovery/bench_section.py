#!/usr/bin/env python3
"""Compares the bench sections of the 3.0 design descriptions with those of release 2.1."""
import argparse
import filecmp
import json
import os
import re
import sys

# RTL NAMED BY THE BENCH
# A partition's bench names the RTL of the levels around it, and those files are the 3.0
# copy's, so they are not compared with 2.1's. The lane's bench names the top's own RTL and
# the projection partition's, the projection's bench names the top's and the lane's, and the
# top's bench names no RTL. Of these, the 3.0 patches change cfr_matrix_ram.sv and
# cfr_projection.sv (named by the lane's bench), cfr_weight_ram.sv, cfr_beamformer.sv,
# cfr_pulse_ram.sv, cfr_pulse_table.sv, cfr_canceller.sv, cfr_delay_ram.sv and
# cfr_delay_line.sv (named by the projection's bench), and cfr_input_buffer.sv,
# cfr_reset_pipe.sv and cfr_top.sv (named by both). The rest are as in 2.1:
# cfr_beat_station.sv, cfr_credit_return.sv, cfr_output_merge.sv, cfr_packet_parser.sv,
# cfr_matrix_queue.sv, cfr_peak_gather.sv, cfr_projection_engine.sv, cfr_slot_issue.sv,
# cfr_coef_queue.sv, cfr_combiner.sv, cfr_pulse_generator.sv, cfr_generator_bank.sv,
# cfr_lane_config.sv, cfr_peak_detector.sv, cfr_integer_sqrt.sv, cfr_pair_buffer.sv,
# cfr_split_multiplier.sv, cfr_peak_scaler.sv and cfr_lane.sv.

# CASE FOLDER
# The 3.0 bench reads the 3.0 cases. Its case folder and the comment line above it may differ
# from 2.1's, and the folder must be the one given; every other line is compared.

parser = argparse.ArgumentParser()
parser.add_argument("--copy", required=True, help="the 3.0 copy, as the descriptions name it")
parser.add_argument("--reference-copy", required=True, help="the 2.1 copy, as its descriptions name it")
parser.add_argument("--case-folder", required=True, help="the case folder that the 3.0 bench must read")
parser.add_argument("pairs", nargs="+", metavar="NEW OLD", help="a 3.0 description and the 2.1 one it must match")
arguments = parser.parse_args()
if len(arguments.pairs) % 2:
    parser.error("descriptions come in pairs, 3.0 first")

copy = arguments.copy.rstrip("/") + "/"
reference = arguments.reference_copy.rstrip("/") + "/"


def normalized(value):
    if isinstance(value, str):
        return reference + value[len(copy):] if value.startswith(copy) else value
    if isinstance(value, list):
        return [normalized(item) for item in value]
    if isinstance(value, dict):
        return {key: normalized(item) for key, item in value.items()}
    return value


def strings(value):
    if isinstance(value, str):
        yield value
    elif isinstance(value, list):
        for item in value:
            yield from strings(item)
    elif isinstance(value, dict):
        for item in value.values():
            yield from strings(item)


CASE_FOLDER = re.compile(r'^\s*localparam\s+string\s+CASE_FOLDER\s*=\s*"([^"]*)"\s*;\s*$')


def without_case_folder(path):
    with open(path) as handle:
        lines = handle.read().splitlines()
    found = [index for index, line in enumerate(lines) if CASE_FOLDER.match(line)]
    if len(found) != 1:
        return lines, None
    index = found[0]
    folder = CASE_FOLDER.match(lines[index]).group(1)
    start = index - 1 if index > 0 and lines[index - 1].strip().startswith("//") else index
    return lines[:start] + lines[index + 1:], folder


def same_bench(ours, theirs):
    ours_lines, ours_folder = without_case_folder(ours)
    theirs_lines, theirs_folder = without_case_folder(theirs)
    if ours_folder is None and theirs_folder is None:
        return filecmp.cmp(ours, theirs, shallow=False), None
    if ours_folder is None or theirs_folder is None:
        return False, "one of the two has no single case folder"
    if ours_folder != arguments.case_folder:
        return False, f"its case folder is {ours_folder}, not {arguments.case_folder}"
    return ours_lines == theirs_lines, None


def described(value):
    text = json.dumps(value)
    return text if len(text) <= 60 else text[:57] + "..."


def list_difference(new, old):
    missing = [item for item in old if item not in new]
    extra = [item for item in new if item not in old]
    parts = [f"{len(new)} entries against {len(old)}"]
    if missing:
        parts.append("missing " + ", ".join(described(item) for item in missing))
    if extra:
        parts.append("extra " + ", ".join(described(item) for item in extra))
    if not missing and not extra:
        parts.append("in another order")
    return ", ".join(parts)


faults = []
bench_files = set()
rtl_files = set()
designs = []

for new_path, old_path in zip(arguments.pairs[0::2], arguments.pairs[1::2]):
    sections = []
    for path in (new_path, old_path):
        try:
            with open(path) as handle:
                sections.append(json.load(handle)["bench"])
        except (OSError, ValueError, KeyError, TypeError) as error:
            faults.append(f"{path}: no bench section ({type(error).__name__}: {error})")
    if len(sections) < 2:
        continue
    new, old = sections
    name = os.path.splitext(os.path.basename(new_path))[0]
    designs.append(name)

    # KEYS
    # A 3.0 path into the 2.1 copy would compare equal once normalized, so it fails first.
    for path in strings(new):
        if path.startswith(reference):
            faults.append(f"{name}: {new_path} names 2.1's {path}")
    new = normalized(new)
    for key in sorted(set(new) | set(old)):
        if key not in new:
            faults.append(f"{name}: bench key {key} is missing from {new_path}")
        elif key not in old:
            faults.append(f"{name}: bench key {key} is not in 2.1's description {old_path}")
        elif new[key] != old[key]:
            if isinstance(new[key], list) and isinstance(old[key], list):
                detail = list_difference(new[key], old[key])
            else:
                detail = f"{described(new[key])} against {described(old[key])}"
            faults.append(f"{name}: bench key {key} differs from 2.1's, {detail}")

    # FILES
    # Every tb/ file of the 3.0 copy must equal 2.1's, but for the case folder.
    for key in ("files", "inc"):
        paths = new.get(key, [])
        if not isinstance(paths, list):
            faults.append(f"{name}: bench key {key} is not a list")
            continue
        for path in paths:
            if not isinstance(path, str):
                faults.append(f"{name}: bench {key} entry {described(path)} is not a path")
                continue
            ours = copy + path[len(reference):] if path.startswith(reference) else path
            if not os.path.exists(ours):
                faults.append(f"{name}: bench {key} entry {ours} does not exist")
            elif path.startswith(reference + "tb/"):
                if not os.path.exists(path):
                    faults.append(f"{name}: 2.1's {path} does not exist")
                else:
                    same, reason = same_bench(ours, path)
                    if reason:
                        faults.append(f"{name}: {ours}: {reason}")
                    elif not same:
                        faults.append(f"{name}: {ours} differs from 2.1's {path} beyond the case folder")
                    else:
                        bench_files.add(ours)
            elif path.startswith(reference + "rtl/"):
                rtl_files.add(ours)
            elif path.startswith(reference):
                faults.append(f"{name}: bench {key} entry {ours} is neither bench nor RTL of the copy")

for fault in faults:
    print(f"bench section: {fault}")
if faults or not designs:
    print(f"bench section: FAIL, {len(faults)} differences from release 2.1")
    sys.exit(1)
plural = "" if len(bench_files) == 1 else "s"
print(f"bench section: {', '.join(designs)} equal release 2.1's, with {len(bench_files)} bench file{plural} "
      f"identical but for the case folder {arguments.case_folder}, and {len(rtl_files)} RTL files from the 3.0 copy")
