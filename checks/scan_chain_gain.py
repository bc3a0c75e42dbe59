#!/usr/bin/env python3
# Scan chains gained by a metal-only patch

import argparse
import collections
import sys

LIMIT = 350
RECORD_COLUMNS = ["instance", "master", "pin", "net_before", "net_after"]


def fail(text):
    print(f"scan chain gain: FAIL, {text}", flush=True)
    sys.exit(1)


def read_table(path, columns):
    try:
        with open(path) as handle:
            lines = [line.rstrip("\n") for line in handle if line.strip() and not line.lstrip().startswith("#")]
    except OSError as error:
        fail(str(error))
    if not lines or lines[0].split("\t")[:len(columns)] != columns:
        fail(f"{path} does not begin with the header {' '.join(columns)}")
    header = lines[0].split("\t")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(header):
            fail(f"{path}: unread row {number} '{line}'")
        rows.append(dict(zip(header, fields)))
    if not rows:
        fail(f"{path} holds no rows")
    return rows


# chain members in shift order, and the lengths that the chain record gives
def read_chains(folder):
    order = collections.defaultdict(list)
    for row in read_table(f"{folder}/scan_order.tsv", ["chain", "position", "instance"]):
        order[int(row["chain"])].append((int(row["position"]), row["instance"]))
    chains = {chain: [name for _, name in sorted(members)] for chain, members in order.items()}
    lengths = {int(row["chain"]): int(row["length"])
               for row in read_table(f"{folder}/scan_chains.tsv", ["chain", "length", "parity"])}
    for chain, members in chains.items():
        if lengths.get(chain) != len(members):
            fail(f"chain {chain} holds {len(members)} flops in {folder}/scan_order.tsv, its record gives "
                 f"{lengths.get(chain)}")
    return chains


def main():
    parser = argparse.ArgumentParser(description="Find the chain links that a metal-only patch added.")
    parser.add_argument("--before", required=True, help="layout folder that the patch started from")
    parser.add_argument("--after", required=True, help="patched layout folder")
    parser.add_argument("--record", required=True, help="the patch's record")
    arguments = parser.parse_args()

    # Spare flops of the record are the flops that the chains must gain.
    record = read_table(arguments.record, RECORD_COLUMNS)
    flops = sorted({row["instance"] for row in record
                    if row["instance"].startswith("spare_dff") and row["pin"] == "SI"})
    print(f"scan chain gain: {len(flops)} spare flops joined by their scan input in {arguments.record}: "
          f"{', '.join(flops) or 'none'}", flush=True)
    if not flops:
        fail("the record joins no spare flop to a chain")

    before = read_chains(arguments.before)
    after = read_chains(arguments.after)
    if set(before) != set(after):
        fail(f"the chains are {sorted(after)}, where the start layout has {sorted(before)}")

    # Each chain must keep its flops in their order, and only the record's flops may join.
    gained = []
    for chain in sorted(after):
        old, new = before[chain], after[chain]
        if old == new:
            continue
        added = [name for name in new if name not in old]
        kept = [name for name in new if name in old]
        if kept != old:
            fail(f"chain {chain} lost or reordered flops of the start layout")
        for name in added:
            if name not in flops:
                fail(f"chain {chain} gained {name}, which the record does not join")
            position = new.index(name)
            previous = new[position - 1] if position > 0 else "the scan input"
            following = new[position + 1] if position + 1 < len(new) else "the scan output"
            print(f"scan chain gain: chain {chain} gained {name} between {previous} and {following}, "
                  f"{len(old)} to {len(new)} flops", flush=True)
            gained.append(name)
        if len(new) > LIMIT:
            fail(f"chain {chain} holds {len(new)} flops, over the specification's {LIMIT}")
    missing = sorted(set(flops) - set(gained))
    if missing:
        fail(f"{', '.join(missing)} joined by the record but in no chain of {arguments.after}")
    print(f"scan chain gain: PASS, {len(gained)} flops gained, every chain at most {LIMIT} flops", flush=True)


if __name__ == "__main__":
    main()
