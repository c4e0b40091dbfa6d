#!/usr/bin/env python3
"""Detailed routing summary from an OpenROAD log."""

import re
import sys


def seconds(text):
    hours, minutes, secs = (int(part) for part in text.split(":"))
    return hours * 3600 + minutes * 60 + secs


def parse(path):
    passes = []
    current = None
    table = None
    total = None
    threads = None
    slack = {}
    for line in open(path, errors="replace"):
        match = re.match(r"(setup|hold) +(slow|fast) +(max|min) +worst +(-?[\d.]+)", line)
        if match:
            slack[f"{match.group(1)} {match.group(2)}"] = float(match.group(4))
            continue
        match = re.search(r"ORD-0030\] Using (\d+) thread", line)
        if match:
            threads = int(match.group(1))
        match = re.search(r"DRT-0195\] Start (\d+)\w* [a-z ]*iteration", line)
        if match:
            current = {"pass": int(match.group(1)), "violations": None, "layers": {}}
            passes.append(current)
            continue
        match = re.search(r"DRT-0199\]\s+Number of violations = (\d+)", line)
        if match and current is not None:
            current["violations"] = int(match.group(1))
            continue
        if line.startswith("Viol/Layer") and current is not None:
            table = line.split()[1:]
            continue
        if table is not None:
            fields = line.split()
            if len(fields) == len(table) + 1 or (len(fields) > len(table) and not fields[-len(table)].isalpha()):
                values = fields[-len(table):]
                if all(value.isdigit() for value in values):
                    kind = " ".join(fields[:-len(table)])
                    for layer, value in zip(table, values):
                        current["layers"].setdefault(layer, {})[kind] = int(value)
                    continue
            table = None
        match = re.search(r"DRT-0267\] cpu time = ([\d:]+), elapsed time = ([\d:]+)", line)
        if match and current is not None and "elapsed" not in current:
            current["cpu"] = seconds(match.group(1))
            current["elapsed"] = seconds(match.group(2))
            continue
        match = re.search(r"DRT-0267\] cpu time = ([\d:]+), elapsed time = ([\d:]+)", line)
        if match:
            total = (seconds(match.group(1)), seconds(match.group(2)))
    return threads, passes, total, slack


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: route_stats.py LOG [LOG ...]")
    failed = False
    for path in sys.argv[1:]:
        threads, passes, total, slack = parse(path)
        if not passes or passes[0]["violations"] is None or "elapsed" not in passes[0]:
            print(f"ROUTE STATS FAIL {path}: no detailed routing pass found")
            failed = True
            continue
        first = passes[0]
        by_layer = {layer: sum(kinds.values()) for layer, kinds in first["layers"].items()}
        print(f"{path}: {threads} threads, {len(passes)} passes")
        print("  pass  elapsed_s  cpu_s  violations")
        for entry in passes:
            print(f"  {entry['pass']:4d}  {entry.get('elapsed', 0):9d}  {entry.get('cpu', 0):5d}  {entry['violations']}")
        if total:
            print(f"  routing total: elapsed {total[1]} s, cpu {total[0]} s")
        print("  first pass by layer: " + ", ".join(f"{layer} {count}" for layer, count in by_layer.items() if count))
        kinds = {}
        for layer_kinds in first["layers"].values():
            for kind, count in layer_kinds.items():
                kinds[kind] = kinds.get(kind, 0) + count
        print("  first pass by kind: " + ", ".join(f"{kind} {count}" for kind, count in kinds.items() if count))
        m2 = first["layers"].get("M2", {})
        print("  first pass on M2: " + ", ".join(f"{kind} {count}" for kind, count in m2.items() if count))
        if slack:
            print("  after routing (ps): " + ", ".join(f"{name} {value:+.1f}" for name, value in slack.items()))
    sys.exit(1 if failed else 0)


main()
