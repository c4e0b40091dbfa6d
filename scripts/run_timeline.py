#!/usr/bin/env python3
"""Timeline of a build: flow stages and sign-off runs, from their results and the make log."""

import argparse
import json
import os
import re
import sys


def stage_durations(make_log):
    durations = {}
    for line in open(make_log, errors="replace"):
        match = re.match(r"Built (\S+) in (\d+) s", line.strip())
        if match:
            durations[os.path.normpath(match.group(1))] = int(match.group(2))
    return durations


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("build")
    parser.add_argument("make_log")
    parser.add_argument("--prefix", default="build", help="build folder as the make log names it")
    args = parser.parse_args()

    print(f"Reading {args.make_log} and {args.build}")
    durations = stage_durations(args.make_log)
    if not durations:
        sys.exit(f"TIMELINE FAIL no built stage in {args.make_log}")
    rows = []
    for name, seconds in durations.items():
        path = os.path.join(args.build, os.path.relpath(name, args.prefix))
        hash_file = path + ".hash"
        if not os.path.exists(hash_file):
            sys.exit(f"TIMELINE FAIL {hash_file} is missing")
        end = os.path.getmtime(hash_file)
        rows.append((end - seconds, end, os.path.relpath(name, args.prefix), ""))

    signoff_dir = os.path.join(args.build, "signoff")
    for run in sorted(os.listdir(signoff_dir)) if os.path.isdir(signoff_dir) else []:
        report = os.path.join(signoff_dir, run, "report.json")
        if not os.path.exists(report):
            continue
        files = [os.path.join(root, name) for root, _, names in os.walk(os.path.join(signoff_dir, run)) for name in names]
        start = min(os.path.getmtime(path) for path in files)
        checks = json.load(open(report))["checks"]
        slowest = max(checks.items(), key=lambda item: item[1].get("seconds") or 0)
        verdict = json.load(open(report))["verdict"]
        rows.append((start, os.path.getmtime(report), f"signoff/{run}",
                     f"{verdict}, slowest check {slowest[0]} {slowest[1].get('seconds') or 0:.0f} s"))

    origin = min(row[0] for row in rows)
    print(f"{'start':>7} {'end':>7} {'seconds':>7}  item")
    for start, end, name, note in sorted(rows):
        print(f"{start - origin:7.0f} {end - origin:7.0f} {end - start:7.0f}  {name}  {note}")
    print(f"last end {max(row[1] for row in rows) - origin:.0f} s after the first start")


main()
