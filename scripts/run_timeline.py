#!/usr/bin/env python3
"""Time line of a build: every flow stage and sign-off run, from the birth of its log and the date of its result."""

import json
import os
import sys


def birth(path):
    stat = os.stat(path)
    born = getattr(stat, "st_birthtime", None)
    if born is None:
        import subprocess
        born = float(subprocess.run(["stat", "-c", "%W", path], capture_output=True, text=True, check=True).stdout)
    if born <= 0:
        sys.exit(f"TIMELINE FAIL the file system gives no birth time for {path}")
    return born


def stage_log(result):
    folder, name = os.path.split(result)
    if os.path.basename(folder) == "views":
        return os.path.join(os.path.dirname(folder), "logs", "views.log")
    stem = {"vars.tcl": "0_vars", "1_synth.v": "1_synth", "3_place.png": "3_picture"}.get(name, os.path.splitext(name)[0])
    return os.path.join(folder, "logs", stem + ".log")


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: run_timeline.py BUILD_DIR")
    build = sys.argv[1]
    print(f"Reading the stages and sign-off runs in {build}")
    rows = []
    for root, folders, files in os.walk(build):
        folders[:] = [folder for folder in folders if folder not in ("signoff", "orfs", "rtl", "bench", "formal")]
        for name in files:
            if not name.endswith(".hash"):
                continue
            result = os.path.join(root, name[:-5])
            log = stage_log(result)
            if not os.path.exists(log):
                sys.exit(f"TIMELINE FAIL no log {log} for {result}")
            rows.append((birth(log), os.path.getmtime(os.path.join(root, name)), os.path.relpath(result, build), ""))

    signoff = os.path.join(build, "signoff")
    for run in sorted(os.listdir(signoff)) if os.path.isdir(signoff) else []:
        marker = os.path.join(signoff, run, ".signoff")
        report = os.path.join(signoff, run, "report.json")
        if not os.path.exists(marker):
            continue
        # A run rewrites the marker as it starts, in a folder that may be older than the run
        start = os.path.getmtime(marker)
        if not os.path.exists(report) or os.path.getmtime(report) < start:
            rows.append((start, start, f"signoff/{run}", "running"))
            continue
        data = json.load(open(report))
        slowest = max(data["checks"].items(), key=lambda item: item[1].get("seconds") or 0)
        note = f"{data['verdict']}, slowest {slowest[0]} {slowest[1].get('seconds') or 0:.0f} s"
        rows.append((start, os.path.getmtime(report), f"signoff/{run}", note))

    if not rows:
        sys.exit(f"TIMELINE FAIL nothing built in {build}")
    origin = min(row[0] for row in rows)
    print(f"{'start':>7} {'end':>7} {'seconds':>7}  item")
    for start, end, name, note in sorted(rows):
        print(f"{start - origin:7.0f} {end - origin:7.0f} {end - start:7.0f}  {name}  {note}")
    print(f"last end {max(row[1] for row in rows) - origin:.0f} s after the first start")


main()
