#!/usr/bin/env python3
"""Write the design description of a speed grade from a release's description.

The grade keeps the release's sources, bench and runs, and changes only the clock: the clock entry takes the
grade's period, every bench run gets the simulator argument +period_ns=PERIOD added at its end, and the flow
names the grade's functional constraints. A partition's description can take its bench files from another
description, so that the partition's bench runs the same patched top and bench as the grade's top.
"""

import argparse
import json
import os
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, help="the release's design description")
    parser.add_argument("--period", required=True, help="the grade's core clock period in ns, as the bench reads it")
    parser.add_argument("--sdc", required=True, help="the grade's functional constraints")
    parser.add_argument("--bench-from", help="a description whose bench files replace those of --design, "
                        "each file taken where its path ends as the original's does")
    parser.add_argument("--bench-base", help="the description that --bench-from was patched from: the sources "
                        "that --bench-from adds to it join the bench")
    parser.add_argument("--sources-in", help="a folder of patched sources from which the description's own files "
                        "are taken, each at its path inside the folder")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    design = json.load(open(args.design))
    clocks = design.get("clocks", [])
    if len(clocks) != 1 or clocks[0].get("port") != "clk":
        sys.exit(f"grade_design: {args.design} must name exactly one clock, clk")
    clocks[0]["period_ns"] = float(args.period)
    clocks[0]["target_ns"] = float(args.period)

    bench = design.get("bench")
    if not bench or not bench.get("plusargs"):
        sys.exit(f"grade_design: {args.design} has no bench runs")
    argument = f"+period_ns={args.period}"
    for run in bench["plusargs"]:
        if "+period_ns=" in run:
            sys.exit(f"grade_design: the run '{run}' already sets a period")
    bench["plusargs"] = [f"{run} {argument}" for run in bench["plusargs"]]

    own_files = set(design["files"])
    if args.sources_in:
        design["files"] = [f"{args.sources_in}/{name}" for name in design["files"]]
        missing = [name for name in design["files"] if not os.path.isfile(name)]
        if missing:
            sys.exit(f"grade_design: {len(missing)} sources are not in {args.sources_in}, the first {missing[0]}")

    if args.bench_from:
        other = json.load(open(args.bench_from))
        other_files = other["bench"]["files"] + other["files"]
        files = []
        for name in bench["files"]:
            matches = [o for o in other_files if o.endswith("/" + name) or o == name]
            if len(matches) != 1:
                sys.exit(f"grade_design: {name} has {len(matches)} matches in {args.bench_from}")
            files.append(matches[0])
        # Take the sources that the patches add to the top too, such as a new unit, ahead of the model and bench
        if not args.bench_base:
            sys.exit("grade_design: --bench-from needs --bench-base")
        base = set(json.load(open(args.bench_base))["files"])
        for name in other["files"]:
            tail = name.split("/src/", 1)[-1]
            if tail not in base and tail not in own_files:
                position = next((i for i, f in enumerate(files) if "/model/" in f or "/tb/" in f), len(files))
                files.insert(position, name)
        bench["files"] = files
        design["model"] = next(f for f in files if f.endswith(design["model"]))

    design["flow"]["sdc"] = [args.sdc]
    with open(args.out, "w") as stream:
        json.dump(design, stream, indent=2)
        stream.write("\n")
    print(f"grade_design: {args.out}: clk at {args.period} ns, {len(bench['plusargs'])} bench runs with {argument}")


if __name__ == "__main__":
    main()
