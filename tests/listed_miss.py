#!/usr/bin/env python3
"""Run a check and hold its failing rules to the rows of the pending list.

A rule that fails counts as a listed miss only if signoff/pending has a row KEY:RULE for it.
The check's own verdict is kept and printed; this script decides only how CI counts it:

  exit 0  the check passed and no row names it
  exit 3  the check failed, and every failing rule has a row (a listed miss, still printed as such)
  exit 1  anything else: a failing rule without a row, a row under which nothing fails, a check
          that passed while a row names it, or output that can't be read (no verdict line, a crash)

The check must print one line per rule, 'PREFIX: PASS|FAIL RULE: text', and a verdict line that
ends in 'passed' or 'FAILED: RULE, RULE'. Lines of other forms are passed through.
"""

import argparse
import re
import subprocess
import sys

LISTED = 3


def listed_rules(pending, key):
    """Rules with a row KEY:RULE in the pending list."""
    rules = {}
    try:
        with open(pending, encoding="utf-8") as handle:
            for line in handle:
                text = line.strip()
                if not text or text.startswith("#"):
                    continue
                row_key, _, reason = text.partition(" ")
                name, _, rule = row_key.partition(":")
                if name == key and rule:
                    rules[rule] = reason.strip()
    except OSError as error:
        print(f"listed miss: FAIL can't read the pending list: {error}")
        sys.exit(1)
    return rules


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--key", required=True, help="the row key's first part, the check's make target")
    parser.add_argument("--prefix", required=True, help="the check's line prefix, such as check_floorplan")
    parser.add_argument("command", nargs=argparse.REMAINDER)
    arguments = parser.parse_args()
    command = arguments.command[1:] if arguments.command[:1] == ["--"] else arguments.command
    if not command:
        parser.error("no check command given")

    rows = listed_rules(arguments.pending, arguments.key)
    process = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, check=False)
    sys.stdout.write(process.stdout)

    prefix = re.escape(arguments.prefix)
    rule_line = re.compile(rf"^{prefix}: (PASS|FAIL) ([^:]+): ")
    verdict_line = re.compile(rf"^{prefix}: .*\b(passed|FAILED: (.+))$")
    failing = set()
    verdicts = []
    for line in process.stdout.splitlines():
        match = rule_line.match(line)
        if match and match.group(1) == "FAIL":
            failing.add(match.group(2).strip())
        match = verdict_line.match(line)
        if match:
            verdicts.append(set() if match.group(1) == "passed" else {rule.strip() for rule in match.group(2).split(",")})

    name = arguments.key
    if not verdicts:
        print(f"listed miss: FAIL {name}: no verdict line in the check's output (exit {process.returncode})")
        return 1
    named = set().union(*verdicts)
    if named != failing:
        print(f"listed miss: FAIL {name}: the verdict names {sorted(named)} but the rule lines fail {sorted(failing)}")
        return 1
    if (process.returncode == 0) != (not failing):
        print(f"listed miss: FAIL {name}: exit {process.returncode} disagrees with the failing rules {sorted(failing)}")
        return 1

    unlisted = sorted(failing - set(rows))
    stale = sorted(set(rows) - failing)
    if unlisted:
        print(f"listed miss: FAIL {name}: failing rules with no row in {arguments.pending}: {', '.join(unlisted)}")
    if stale:
        print(f"listed miss: FAIL {name}: rows under which nothing fails, to be removed: {', '.join(stale)}")
    if unlisted or stale:
        return 1
    if not failing:
        print(f"listed miss: {name} passed, and no row names it")
        return 0
    for rule in sorted(failing):
        print(f"listed miss: {name} FAILED on {rule}, a listed miss in {arguments.pending}: {rows[rule]}")
    return LISTED


if __name__ == "__main__":
    sys.exit(main())
