#!/usr/bin/env python3
# Counterexample inputs

import re
import sys

SHOWN_STEPS = 6


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: counterexample.py MAP COUNTEREXAMPLE [INPUT ...]")
    map_path, trace_path, names = sys.argv[1], sys.argv[2], sys.argv[3:]

    # Map each AIGER input to its port bit
    bits = {}
    for line in open(map_path):
        fields = line.split()
        if fields and fields[0] == "input":
            bits[int(fields[1])] = (fields[3], int(fields[2]))

    # Read the input values of every step
    values = {}
    length = None
    for line in open(trace_path):
        line = line.strip()
        found = re.match(r"# COUNTEREXAMPLE LENGTH: (\d+)", line)
        if found:
            length = int(found.group(1))
            continue
        found = re.match(r"pi(\d+)@(\d+)=([01])$", line)
        if found:
            index, step, value = (int(group) for group in found.groups())
            if index in bits:
                name, bit = bits[index]
                values.setdefault((name, step), 0)
                values[(name, step)] |= value << bit
    if length is None:
        sys.exit("counterexample.py: no length in " + trace_path)
    missing = [name for name in names if (name, 0) not in values]
    if missing:
        sys.exit("counterexample.py: no input " + " ".join(missing))

    print(f"outputs differ at step {length - 1}, in clock cycle {length // 2}")
    for step in range(max(0, length - SHOWN_STEPS), length):
        shown = " ".join(f"{name}={values[(name, step)]:#x}" for name in names)
        print(f"step {step}: {shown}")


if __name__ == "__main__":
    main()
