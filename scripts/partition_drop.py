#!/usr/bin/env python3
# Worst static drop at each partition of the top

import argparse
import csv
import sys
from pathlib import Path

PARTITIONS = ["u_bank0", "u_bank1", "u_bank2", "u_bank3", "u_index"]


def fail(text):
    print(f"PARTITION DROP FAIL {text}")
    sys.exit(1)


parser = argparse.ArgumentParser(description="Worst drop at each partition's supply pins from signoff's ir results")
parser.add_argument("ir_dir", type=Path, help="the ir folder of a signoff run of bpu_top")
parser.add_argument("--supply", type=float, default=0.7, help="supply voltage in V")
args = parser.parse_args()

# Read each rail's node voltages and keep the worst node of every partition
rows = []
for net in ["VDD", "VSS"]:
    path = args.ir_dir / f"{net}.voltage.csv"
    if not path.is_file():
        fail(f"{path} not found")
    print(f"Reading {path}")
    worst = {}
    with path.open() as handle:
        reader = csv.DictReader(handle)
        if reader.fieldnames is None or not {"Instance", "X location", "Y location", "Voltage"} <= set(reader.fieldnames):
            fail(f"{path} lacks the columns Instance, X location, Y location and Voltage")
        for line, record in enumerate(reader, start=2):
            try:
                voltage = float(record["Voltage"])
                x = float(record["X location"])
                y = float(record["Y location"])
            except (TypeError, ValueError):
                fail(f"{path} line {line} cannot be read")
            if record["Instance"] not in PARTITIONS:
                continue
            drop = args.supply - voltage if net == "VDD" else voltage
            if record["Instance"] not in worst or drop > worst[record["Instance"]][0]:
                worst[record["Instance"]] = (drop, x, y)
    missing = [name for name in PARTITIONS if name not in worst]
    if missing:
        fail(f"{path} has no node of {', '.join(missing)}")
    for name in PARTITIONS:
        drop, x, y = worst[name]
        rows.append((net, name, drop, x, y))

# Print the table
print(f"{'rail':<5} {'partition':<10} {'drop mV':>8} {'drop %':>7}  worst node (um)")
for net, name, drop, x, y in rows:
    print(f"{net:<5} {name:<10} {1000 * drop:8.2f} {100 * drop / args.supply:7.2f}  ({x:.3f}, {y:.3f})")
print("PARTITION DROP PASS")
