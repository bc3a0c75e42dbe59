#!/usr/bin/env python3
"""Span hand-over against c + 1 for every kind of child."""

import argparse
import re
import subprocess
import sys

SPAN_LINE = re.compile(r"^\[\d+\] span (\d+) \(node (\d+), (internal|leaf) children\): (\d+) cycles, limit (\d+)")
RULES = {"internal": "internal_children", "leaf": "leaf_children"}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("bench", help="the built testbench")
    parser.add_argument("--log", required=True)
    parser.add_argument("--rays", type=int, default=256, help="rays in every shallow span of the case")
    arguments = parser.parse_args()

    # run the span spacing case with the goal for every child kind
    command = [arguments.bench, "+test=span_spacing", "+span_goal", "+errors=50", "+period_ns=1.25"]
    print(f"span_goal: running {' '.join(command)}")
    try:
        process = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                 timeout=600, check=False)
    except (OSError, subprocess.TimeoutExpired) as error:
        print(f"span_goal: FAILED: could not run the testbench: {error}")
        return 1
    with open(arguments.log, "w", encoding="utf-8") as handle:
        handle.write(process.stdout)

    # collect each shallow span's lane time by child kind
    spans = {kind: [] for kind in RULES}
    for line in process.stdout.splitlines():
        match = SPAN_LINE.match(line)
        if match:
            spans[match.group(3)].append((int(match.group(1)), int(match.group(4))))

    # judge each kind against c + 1
    goal = arguments.rays + 1
    failing = []
    for kind, rule in RULES.items():
        figures = spans[kind]
        if not figures:
            print(f"span_goal: FAIL {rule}: the log has no span with {kind} children")
            failing.append(rule)
            continue
        worst = max(cycles for _, cycles in figures)
        over = [f"span {number} {cycles}" for number, cycles in figures if cycles != goal]
        if over:
            print(f"span_goal: FAIL {rule}: {len(over)} of {len(figures)} spans of {arguments.rays} rays "
                  f"hold the lane longer than {goal} cycles, at most {worst} ({', '.join(over)})")
            failing.append(rule)
        else:
            print(f"span_goal: PASS {rule}: all {len(figures)} spans of {arguments.rays} rays take {goal} cycles")

    if failing:
        print(f"span_goal: FAILED: {', '.join(failing)}")
        return 1
    print("span_goal: every kind passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
