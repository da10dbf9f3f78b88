"""Scan flush of a routed netlist"""

import argparse
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist  # noqa: E402

HERE = Path(__file__).resolve().parent
LEVELS = {
    "strip": {"top": "corner_strip", "chains": range(4), "define": []},
    "top": {"top": "corner_detector", "chains": range(20), "define": ["+define+FLUSH_TOP"]},
}
# Pattern bits beyond the longest chain, each compared at the expected length
MARGIN = 256


def say(text):
    print(f"scan-flush: {text}", flush=True)


def run(command, log, timeout, what):
    """Run a tool with its output in LOG; a non-zero exit or a time-out ends the check"""
    start = time.monotonic()
    with open(log, "w") as stream:
        try:
            status = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            say(f"FAIL: {what} did not finish in {timeout} s, log in {log}")
            sys.exit(1)
        except FileNotFoundError:
            say(f"FAIL: {command[0]} not found for {what}")
            sys.exit(1)
    seconds = time.monotonic() - start
    if status != 0:
        with open(log) as stream:
            tail = stream.readlines()[-15:]
        sys.stdout.writelines("    " + line for line in tail)
        say(f"FAIL: {what} exited with {status}, log in {log}")
        sys.exit(1)
    return seconds


def stitched_lengths(report, chains):
    """Cells per chain in the flow's stitching report: one 'CHAIN CELL' line per cell"""
    lengths = {chain: 0 for chain in chains}
    order = {chain: [] for chain in chains}
    with open(report) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.split(maxsplit=1)
            if len(fields) != 2 or not fields[0].isdigit() or int(fields[0]) not in lengths:
                say(f"FAIL: {report}:{number} is not a chain line of chains {chains[0]} to {chains[-1]}: {line.strip()}")
                sys.exit(1)
            chain = int(fields[0])
            lengths[chain] += 1
            order[chain].append(re.sub(r"\\(.)", r"\1", fields[1].strip()))
    return lengths, order


def cell_models(liberty, macro_liberty, work):
    """Cell models from the kit's Liberty, and empty macros from theirs"""
    cells = work / "cells.v"
    stubs = work / "macros.v"
    script = [f"read_liberty -ignore_miss_func {liberty}", f"write_verilog -noattr {cells}", "design -reset"]
    script += [f"read_liberty -lib {lib}" for lib in macro_liberty]
    script += [f"write_verilog -noattr -blackboxes {stubs}"]
    run(["yosys", "-q", "-p", "; ".join(script)], work / "models.log", 300, "the cell models")
    return [cells, HERE / "clock_gate.v", stubs]


def verilate(level, sources, work, threads, timeout):
    objects = work / "obj"
    shutil.rmtree(objects, ignore_errors=True)
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN",
               "--x-assign", "unique", "--x-initial", "unique", "--top-module", "flush_tb",
               "-j", str(threads), "--build-jobs", str(threads), "--threads", "1",
               "-Mdir", str(objects), "-o", "flush_tb"] + LEVELS[level]["define"] + [str(path) for path in sources]
    seconds = run(command, work / "build.log", timeout, "the Verilator build")
    say(f"{level}: built in {seconds:.0f} s")
    return objects / "flush_tb"


def measured_lag(inputs, outputs, length, cycles):
    """Every lag at which the output gives the pattern back; the wanted one is the chain's length"""
    lags = []
    for lag in range(1, cycles - MARGIN // 2 + 1):
        if all(outputs[t] == inputs[t - lag + 1] for t in range(lag - 1, cycles)):
            lags.append(lag)
    return lags


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=LEVELS, required=True)
    parser.add_argument("--netlist", type=Path, required=True, help="routed netlist of the level")
    parser.add_argument("--report", type=Path, required=True, help="stitching report of the level")
    parser.add_argument("--strip-netlist", type=Path, help="partition netlist, linked into the top")
    parser.add_argument("--strip-report", type=Path, help="partition stitching report")
    parser.add_argument("--liberty", type=Path, required=True)
    parser.add_argument("--macro-liberty", type=Path, nargs="*", default=[])
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--build-timeout", type=int, default=3600)
    parser.add_argument("--run-timeout", type=int, default=1800)
    args = parser.parse_args()

    level = LEVELS[args.level]
    chains = list(level["chains"])
    args.work.mkdir(parents=True, exist_ok=True)
    inputs = [args.netlist, args.report, args.liberty] + args.macro_liberty
    if args.level == "top":
        if not args.strip_netlist or not args.strip_report:
            say("FAIL: the top needs --strip-netlist and --strip-report")
            sys.exit(1)
        inputs += [args.strip_netlist, args.strip_report]
    if missing := [str(path) for path in inputs if not path.is_file()]:
        say(f"FAIL: missing {', '.join(missing)}")
        sys.exit(1)
    failed = 0

    # Read the netlists and the stitching reports
    say(f"{args.level}: reading {args.netlist}")
    try:
        modules = netlist.read_netlist(args.netlist)
        strip_module = None
        if args.strip_netlist:
            strip_module = netlist.read_netlist(args.strip_netlist).get("corner_strip")
    except netlist.NetlistError as error:
        say(f"FAIL: {error}")
        sys.exit(1)
    module = modules.get(level["top"])
    if module is None:
        say(f"FAIL: no module {level['top']} in {args.netlist}")
        sys.exit(1)
    expected, order = stitched_lengths(args.report, chains[-4:] if args.level == "top" else chains)
    strip_expected = {}
    if args.level == "top":
        if strip_module is None:
            say(f"FAIL: no module corner_strip in {args.strip_netlist}")
            sys.exit(1)
        strip_expected, _ = stitched_lengths(args.strip_report, list(range(4)))
        for chain in chains[:16]:
            expected[chain] = strip_expected[chain % 4]
    cells = netlist.scan_cell_count(module)
    stitched = sum(expected[chain] for chain in chains if args.level == "strip" or chain >= 16)
    say(f"{args.level}: {cells} scan cells in the netlist, {stitched} in the stitching report")
    if cells != stitched:
        say("FAIL: the netlist and the stitching report differ in their scan cells")
        failed += 1

    # Trace each chain through the netlist
    strip_traced = {}
    if strip_module is not None:
        for chain in netlist.trace_chains(strip_module, 4):
            if not chain.error:
                strip_traced[chain.index] = chain.length
    traced = {chain.index: chain for chain in netlist.trace_chains(module, len(chains), strip_traced)}
    for chain in chains:
        found = traced[chain]
        if found.error:
            say(f"chain {chain}: trace {found.error}")
        elif found.inverted:
            say(f"chain {chain}: trace finds an odd number of inverters")
        elif found.length != expected[chain]:
            say(f"chain {chain}: trace finds {found.length} cells, the report {expected[chain]}")
        elif chain in order and found.cells != order[chain]:
            say(f"chain {chain}: trace finds the report's cells in another order")

    # Build the bench with the kit's cells
    say(f"{args.level}: cell models from {args.liberty.name}")
    sources = cell_models(args.liberty, args.macro_liberty, args.work)
    sources += [args.netlist] + ([args.strip_netlist] if args.level == "top" else [])
    sources += [HERE / "flush_tb.sv"]
    say(f"{args.level}: building the bench in Verilator, log in {args.work / 'build.log'}")
    binary = verilate(args.level, sources, args.work, args.threads, args.build_timeout)

    # Shift the pattern through every chain
    cycles = max(expected.values()) + MARGIN
    trace = args.work / "shift.txt"
    say(f"{args.level}: shifting {cycles} cycles, log in {args.work / 'run.log'}")
    seconds = run([str(binary), f"+cycles={cycles}", f"+trace={trace}", "+verilator+rand+reset+2",
                   "+verilator+seed+7"], args.work / "run.log", args.run_timeout, "the flush")
    say(f"{args.level}: shifted in {seconds:.1f} s")

    # Compare each output with its input, delayed by the chain's length
    samples = {chain: ([], []) for chain in chains}
    with open(trace) as stream:
        rows = stream.readlines()
    if len(rows) != cycles:
        say(f"FAIL: {trace} has {len(rows)} of {cycles} cycles")
        sys.exit(1)
    for number, row in enumerate(rows):
        fields = row.split()
        if len(fields) != 3 or int(fields[0]) != number or re.search(r"[^0-9a-f]", fields[1] + fields[2]):
            say(f"FAIL: {trace}:{number + 1} is not a cycle line: {row.strip()}")
            sys.exit(1)
        into, out = int(fields[1], 16), int(fields[2], 16)
        for chain in chains:
            samples[chain][0].append((into >> chain) & 1)
            samples[chain][1].append((out >> chain) & 1)
    for chain in chains:
        lags = measured_lag(*samples[chain], expected[chain], cycles)
        trace_note = traced[chain].error or ("inverted" if traced[chain].inverted else "")
        good = lags == [expected[chain]] and not trace_note and traced[chain].length == expected[chain]
        failed += not good
        seen = ", ".join(map(str, lags[:4])) if lags else "none"
        line = f"chain {chain:2d}: length {expected[chain]:4d}, traced {traced[chain].length:4d}, " \
               f"pattern back after {seen}: {'PASS' if good else 'FAIL'}"
        if trace_note:
            line += f" (trace {trace_note})"
        say(line)

    if failed:
        say(f"{args.level}: FAIL, {failed} of {len(chains)} chains or checks failed")
        sys.exit(1)
    say(f"{args.level}: PASS, all {len(chains)} chains give the pattern back after their length")


if __name__ == "__main__":
    main()
