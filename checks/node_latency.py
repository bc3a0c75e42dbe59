#!/usr/bin/env python3
# Node latency from the bench runs of sign-off

import argparse
import glob
import json
import os
import re
import sys

LATENCY_LIMIT = 14
FIGURE = re.compile(r"^FIGURE node_latency_max (\d+)\s*$", re.M)


def main():
    parser = argparse.ArgumentParser(description="Hold the largest node latency that the bench measured to 14 cycles.")
    parser.add_argument("runs", nargs="+", help="sign-off run folders (build/signoff/NAME)")
    arguments = parser.parse_args()

    failures = []
    worst = None
    for folder in arguments.runs:
        name = os.path.basename(os.path.normpath(folder))

        # read the run's own figure
        try:
            with open(os.path.join(folder, "report.json")) as handle:
                figures = json.load(handle).get("figures", {})
        except (OSError, ValueError) as error:
            print(f"node latency: {name}: cannot read its report.json: {error}", flush=True)
            failures.append(name)
            continue
        figure = figures.get("bench_max_node_latency_max", figures.get("bench_node_latency_max"))
        if figure is None:
            print(f"node latency: {name}: report.json has no bench_node_latency_max (did the bench run?)", flush=True)
            failures.append(name)
            continue
        print(f"node latency: {name}: report.json gives {figure:g} cycles", flush=True)

        # read every bench log, on the RTL and on the netlists
        logs = sorted(glob.glob(os.path.join(folder, "bench", "*.log"))
                      + glob.glob(os.path.join(folder, "gatesim", "*", "*.log")))
        values = []
        for path in logs:
            with open(path, errors="replace") as handle:
                values += [(int(value), path) for value in FIGURE.findall(handle.read())]
        if values:
            largest, where = max(values)
            print(f"node latency: {name}: {len(values)} figures in {len(logs)} logs, largest {largest} "
                  f"({os.path.relpath(where, folder)})", flush=True)
        else:
            print(f"node latency: {name}: no FIGURE line in {len(logs)} logs", flush=True)
        run_worst = max([figure] + [value for value, _ in values])
        worst = run_worst if worst is None else max(worst, run_worst)
        if run_worst > LATENCY_LIMIT:
            failures.append(name)

    if worst is not None:
        print(f"node latency: largest {worst:g} cycles (at most {LATENCY_LIMIT})", flush=True)
    if failures:
        print(f"node latency: FAIL ({', '.join(failures)})", flush=True)
        return 1
    print("node latency: PASS", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
