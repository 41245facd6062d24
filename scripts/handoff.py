#!/usr/bin/env python3
# Usage: printf '%s\n' ROW ... | scripts/handoff.py [--release NAME] [--require LEVEL:KIND ...] OUT_DIR
# ROW: level|kind|corner|mode|source|file|name, where source is flow:TARGET[+SCRIPT],
# eco:TARGET[+SCRIPT], g4:TARGET[+SCRIPT] or pulse:TARGET[+SCRIPT] (+SCRIPT when the view is
# written here from the target's database), signoff:RUN_FOLDER or repository.

import argparse
import functools
import hashlib
import json
import os
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FIELDS = ("level", "kind", "corner", "mode", "source", "file", "name")
# Every level hands over exactly these views, as (kind, corner, mode).
REQUIRED = [("gds", "-", "-"), ("lef", "-", "-"), ("netlist", "-", "-"),
            ("liberty", "SS", "func"), ("liberty", "TT", "func"), ("liberty", "FF", "func"),
            ("spef", "SS", "-"), ("spef", "FF", "-"), ("sdc", "-", "func"), ("sdc", "-", "shift"),
            ("sdc-written", "-", "func"), ("sdc-written", "-", "shift")]


@functools.lru_cache(maxsize=None)
def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def read_rows(stream):
    rows = []
    for line in stream:
        line = line.strip()
        if not line:
            continue
        values = line.split("|")
        if len(values) != len(FIELDS):
            raise ValueError("a row has %d fields, not %d: %s" % (len(values), len(FIELDS), line))
        rows.append(dict(zip(FIELDS, values)))
    return rows


def check_run(folder, judge):
    """A sign-off run passes when its report says PASS and it was made from the layout
    files that the flow holds now. Gives the build files that it read, with their digests."""
    report_path = os.path.join(folder, "report.json")
    if not os.path.isfile(report_path):
        judge(False, "sign-off run %s has no report.json" % folder)
        return None
    try:
        with open(report_path) as handle:
            report = json.load(handle)
    except ValueError as error:
        judge(False, "%s does not parse: %s" % (report_path, error))
        return None
    verdict = report.get("verdict")
    judge(verdict == "PASS", "sign-off run %s: verdict %s" % (folder, verdict))

    # The runs copied from must be of the layouts handed over, so every build file that
    # the run read must still hold what it read then.
    inputs = {path: digest for path, digest in report.get("inputs", {}).items() if path.startswith("build/")}
    if not inputs:
        judge(False, "sign-off run %s lists no build inputs" % folder)
    changed = [path for path, digest in sorted(inputs.items())
               if not os.path.isfile(os.path.join(ROOT, path)) or sha256(os.path.join(ROOT, path)) != digest]
    judge(bool(inputs) and not changed, "sign-off run %s read the %d build files that the flow holds now%s" % (
        folder, len(inputs), "" if not changed else ", but %s changed since" % ", ".join(changed)))
    return inputs


def check_layouts(rows, read, judge):
    """Each level's GDS must be the one that its own sign-off runs read, and every GDS, LEF
    and Liberty taken as the flow left it one that a run of this handoff read. A view of
    another layout or release then fails beside a run that passed on its own."""
    def digest(row):
        path = os.path.abspath(row["file"])
        return sha256(path) if os.path.isfile(path) and os.path.getsize(path) else None

    def was_read(run, row):
        key = os.path.relpath(os.path.abspath(row["file"]), ROOT)
        return read.get(run) is not None and digest(row) is not None and read[run].get(key) == digest(row)

    for level in sorted({row["level"] for row in rows}):
        own = [row for row in rows if row["level"] == level]
        runs = sorted({row["source"].split(":", 1)[1] for row in own if row["source"].startswith("signoff:")})
        for row in own:
            if row["kind"] != "gds" or digest(row) is None:
                continue
            for run in runs:
                if read.get(run) is not None:
                    judge(was_read(run, row), "%s: sign-off run %s %s the GDS handed over, %s" % (
                        level, run, "read" if was_read(run, row) else "did not read", row["file"]))

        taken = [row for row in own if row["kind"] in ("gds", "lef", "liberty") and digest(row) is not None
                 and row["source"].split(":", 1)[0] in ("flow", "eco", "g4", "pulse") and "+" not in row["source"]]
        unread = [row["file"] for row in taken if not any(was_read(run, row) for run in read)]
        if unread:
            judge(False, "%s: no sign-off run of this handoff read %s" % (level, " ".join(unread)))
        else:
            judge(True, "%s: sign-off runs of this handoff read every GDS, LEF and Liberty file taken from the flow (%d)" % (
                level, len(taken)))


def git(*args):
    return subprocess.run(("git",) + args, cwd=ROOT, check=True, capture_output=True, text=True).stdout.strip()


def main():
    parser = argparse.ArgumentParser(usage="printf '%%s\\n' ROW ... | %(prog)s [--release NAME] [--require LEVEL:KIND ...] OUT_DIR")
    parser.add_argument("out")
    parser.add_argument("--release", help="named in the manifest's header, for a release other than the first")
    parser.add_argument("--require", action="append", default=[], metavar="LEVEL:KIND",
                        help="a view of one level beyond those that every level hands over")
    args = parser.parse_args()
    out = args.out
    failures = []

    def judge(ok, text):
        print("%s %s" % ("ok  " if ok else "FAIL", text))
        if not ok:
            failures.append(text)

    rows = read_rows(sys.stdin)

    # COMPLETE LIST
    extra = [tuple(text.split(":", 1)) for text in args.require]
    if any(len(view) != 2 for view in extra):
        parser.error("--require takes LEVEL:KIND")
    for level in sorted({row["level"] for row in rows} | {level for level, _ in extra}):
        have = [(row["kind"], row["corner"], row["mode"]) for row in rows if row["level"] == level]
        required = REQUIRED + [(kind, "-", "-") for name, kind in extra if name == level]
        missing = [" ".join(view) for view in required if view not in have]
        judge(not missing, "%s lists every view%s" % (level, "" if not missing else ", not %s" % ", ".join(missing)))
    if not rows:
        judge(False, "no views listed")

    # SIGN-OFF RUNS
    runs = sorted({row["source"].split(":", 1)[1] for row in rows if row["source"].startswith("signoff:")})
    read = {run: check_run(run, judge) for run in runs}
    check_layouts(rows, read, judge)

    # FILES
    for row in rows:
        path = row["file"]
        size = os.path.getsize(path) if os.path.isfile(path) else None
        if size is None or size == 0:
            view = " ".join(value for value in (row["level"], row["kind"], row["corner"], row["mode"]) if value != "-")
            judge(False, "%s: %s is %s" % (view, path, "missing" if size is None else "empty"))

    try:
        commit = git("rev-parse", "HEAD")
        tree = "dirty" if git("status", "--porcelain", "--untracked-files=no") else "clean"
    except (OSError, subprocess.CalledProcessError) as error:
        judge(False, "git gives no commit: %s" % error)

    if failures:
        print("handoff: failed, %d findings, nothing copied" % len(failures))
        return 1

    # COPY AND MANIFEST
    # The manifest is written last, so a folder without one is an unfinished handoff.
    manifest = os.path.join(out, "MANIFEST.tsv")
    if os.path.exists(manifest):
        os.remove(manifest)
    writer = "make handoff" if not args.release else "make handoff-%s" % args.release
    lines = ["# %swritten by %s (scripts/handoff.py)" % ("release %s, " % args.release if args.release else "", writer),
             "\t".join(("file", "level", "kind", "corner", "mode", "source", "read_from", "bytes", "sha256", "commit", "tree"))]
    total = 0
    for row in rows:
        target = os.path.join(out, row["level"], row["name"])
        os.makedirs(os.path.dirname(target), exist_ok=True)
        shutil.copyfile(row["file"], target)
        size = os.path.getsize(target)
        digest = sha256(target)
        if size == 0 or digest != sha256(row["file"]):
            print("FAIL %s differs from %s after the copy" % (target, row["file"]))
            return 1
        total += size
        lines.append("\t".join((os.path.relpath(target, out), row["level"], row["kind"], row["corner"], row["mode"],
                                row["source"], row["file"], str(size), digest, commit, tree)))
    with open(manifest, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("handoff: %s%d files, %.1f MB, commit %s (%s tree), manifest %s" % (
        "release %s, " % args.release if args.release else "", len(rows), total / 1e6, commit[:12], tree, manifest))
    return 0


if __name__ == "__main__":
    sys.exit(main())
