#!/usr/bin/env python3
# Credit loop counterexample report
#
# Reads the counterexample that the reset proof wrote (a VCD file) and prints, cycle by cycle, rst_n, the
# synchronizer output and the top's reset copy, then the first cycle and half in which the credit checks fail with
# every term of the failing sum. Exits 0 only when that failure follows a core reset that the synchronizer held low
# for exactly one cycle.
import re
import sys

HALVES = 32
TERMS = ("credit", "issued", "pushes", "queued", "pending", "returned", "entries")


# Read the wanted signals at the start of every step (each step is 10 time units, clk rising at 5)
def read_vcd(path, wanted):
    scope = []
    codes = {}
    steps = []
    values = {}
    time = None
    with open(path) as vcd:
        for line in vcd:
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope":
                scope.append(words[2])
            elif words[0] == "$upscope":
                scope.pop()
            elif words[0] == "$var":
                name = ".".join(scope[1:] + [words[4]])
                if name in wanted:
                    codes.setdefault(words[3], []).append(name)
            elif words[0].startswith("#"):
                if time is not None and time % 10 == 0:
                    steps.append(dict(values))
                time = int(words[0][1:])
            elif words[0][0] == "b" and len(words) > 1:
                for name in codes.get(words[1], []):
                    values[name] = words[0][1:]
            elif words[0][0] in "01xz" and words[0][1:] in codes:
                for name in codes[words[0][1:]]:
                    values[name] = words[0][0]
    if time is not None and time % 10 == 0:
        steps.append(dict(values))
    return steps


def number(text):
    return int(re.sub("[xz]", "0", text), 2)


# Split a 32-element array of 8-bit counts, element 0 in the top bits as the trace writes it
def elements(text):
    value = number(text)
    return [(value >> (8 * (HALVES - 1 - h))) & 0xff for h in range(HALVES)]


def main():
    path = sys.argv[1]
    depth = int(sys.argv[2])
    wanted = {"rst_n", "reset_sync_n", "core_reset_n", "u_credit_check.reset_seen", "u_credit_check.full"}
    wanted |= {"u_credit_check." + term for term in TERMS}
    steps = read_vcd(path, wanted)
    if not steps:
        print("reset_trace: no steps in " + path)
        return 1

    # Print the resets
    print("cycle  rst_n  reset_sync_n  core_reset_n")
    for cycle, step in enumerate(steps):
        print(f"{cycle:5d}  {step['rst_n']:>5s}  {step['reset_sync_n']:>12s}  {step['core_reset_n']:>12s}")

    # Find the first failing half out of reset
    for cycle, step in enumerate(steps):
        if step["u_credit_check.reset_seen"] != "1" or step["core_reset_n"] != "1":
            continue
        terms = {term: elements(step["u_credit_check." + term]) for term in TERMS}
        full = number(step["u_credit_check.full"])
        for half in range(HALVES):
            total = sum(terms[term][half] for term in TERMS if term != "entries")
            is_full = (full >> (HALVES - 1 - half)) & 1
            room = terms["entries"][half] + terms["pushes"][half] <= depth
            if total == depth and room and not (is_full and terms["pushes"][half]):
                continue
            table = half // 2
            print(f"Failure in cycle {cycle}: half {half} (table {table}, bank {table // 4}, "
                  f"half {half % 2} of the table), credit sum {total} against depth {depth}")
            for term in TERMS:
                print(f"  {term:9s} {terms[term][half]}")

            # Measure the reset at the synchronizer output before the failure
            low = 0
            ended = None
            for back in range(cycle - 1, -1, -1):
                if steps[back]["reset_sync_n"] == "0":
                    low += 1
                    ended = back
                elif low:
                    break
            if not low:
                print("No reset at the synchronizer output before the failure")
                return 1
            print(f"Reset at the synchronizer output: {low} cycle(s) low, last low in cycle {ended}")
            return 0 if low == 1 else 1

    print("reset_trace: no failing half found in " + path)
    return 1


if __name__ == "__main__":
    sys.exit(main())
