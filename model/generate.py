#!/usr/bin/env python3
# Test case generator

import argparse
import collections
import os
import sys
import time

import slab
from casefile import Result, case_files, write_case
from slab import exact_hit
from cases import CASES
from throughput import ROUND_TRIP, estimate
from traverse import DEEP_THRESHOLD, STACK_ENTRIES

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
GOAL = 6400


# reStructuredText helpers

def table(headers, rows):
    cells = [[str(value) for value in row] for row in [headers] + rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(cells[0], widths)).rstrip(),
             rule]
    for row in cells[1:]:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines) + "\n"


def section(title, level="-"):
    return "\n%s\n%s\n\n" % (title, level * len(title))


def number(value):
    if isinstance(value, float):
        if value >= 1000:
            return "{:,.0f}".format(value)
        return "%.1f" % value if value >= 10 else "%.3f" % value
    return "{:,}".format(value)


# Case-specific sections

def workload_section(result):
    statistics = result.statistics()
    if (statistics["mean span"] < 32 or statistics["leaf items a test"] > 0.1
            or statistics["overflow items"]):
        raise ValueError("workload outside the plan's conditions")
    figures = estimate(result.batches, result.case.batch_timeout)
    tests = [batch.box_tests for batch in result.batches]
    records = [record for batch in result.batches for record in batch.records]
    short = sum(1 for record in records if record.span.count + 1 < ROUND_TRIP)
    rate = figures["figure"] / 1000
    text = section("Expected throughput")
    text += (
        "The estimate replays the batches on the per-span cost model. A span of c rays "
        "whose successor is the stack top at its reservation (the shallow case) holds the "
        "lane for c + 1 cycles, or for the %d-cycle round trip from the pushes ahead of it "
        "to its successor's node arriving when that is longer. A span whose successor is "
        "chosen after its own pushes (empty stack, or the deep case) holds it for c + %d "
        "cycles. A batch adds 8 cycles of lane drain. Batches are loaded over the shared "
        "ray port at one ray a cycle into the lowest-numbered idle slice, and a slice does "
        "not traverse while it loads. The box tests of a batch are spread evenly over its "
        "traversal and counted from the cycle that the last slice's first batch closes to "
        "the cycle that the last ray is accepted.\n\n" % (ROUND_TRIP, ROUND_TRIP))
    rows = [
        ["box tests a batch (mean)", number(sum(tests) / len(tests))],
        ["traversal cycles a batch (mean)", number(figures["mean traversal cycles"])],
        ["lane efficiency while traversing", "%.3f" % figures["lane efficiency"]],
        ["measuring window (cycles)", "%d to %d" % (figures["window begin"],
                                                    figures["window end"])],
        ["box tests in the window", number(figures["box tests in window"])],
        ["spans shorter than the round trip", "%d of %d" % (short, len(records))],
        ["box tests per 1,000 cycles, 8 slices", number(figures["figure"])],
        ["same with a 32-cycle round trip",
         number(estimate(result.batches, result.case.batch_timeout, 32)["figure"])],
        ["locked goal", number(GOAL)],
        ["leaf items a cycle at that rate", "%.2f" % (rate * statistics["leaf items a test"])],
        ["node requests a cycle at that rate", "%.2f" % (rate * len(records) / sum(tests))],
    ]
    text += table(["quantity", "value"], rows)
    text += ("\nThe load time of a batch (256 cycles against about %s of traversal) and the "
             "short spans at tile edges take most of the difference to the peak of 8,000. "
             "The leaf and node ports, one item a cycle each, stay well below their limit. "
             "The generator refuses a workload with a mean span under 32 rays, more than 0.1 "
             "leaf items a test or any overflow.\n"
             % number(figures["mean traversal cycles"]))
    return text


def span_log_section(result, title):
    text = section(title)
    rows = []
    for batch in result.batches:
        for record in batch.records:
            top = "-" if record.top is None else "%d (bank %d)" % (record.top.node,
                                                                   record.top.bank)
            if record.children:
                placed = ", ".join("bank %d at %d" % child for child in record.children)
            else:
                placed = "overflow (%s)" % record.overflow
            pushed = " ".join(str(index) for index in record.pushed) or "-"
            rows.append(["S%d" % record.number, record.span.node, record.span.bank,
                         record.span.start, record.span.count, record.case, record.depth,
                         top, placed, "%d/%d" % tuple(record.hits), pushed])
    text += table(["span", "node", "bank", "start", "count", "case", "depth", "top",
                   "child lists", "hits", "pushed"], rows)
    return text


def r1_section(result):
    text = span_log_section(result, "Span sequence")
    text += ("\nStart is in words. Depth and top are taken at the reservation point, and the "
             "child lists are the reservations of children 0 and 1. Every trim and release of "
             "this sequence was found at its bank's top.\n")
    return text


def overflow_section(result):
    text = section("Overflow spans")
    rows = []
    for batch in result.batches:
        for record in batch.records:
            if record.overflow:
                rows.append(["%d" % (result.batches.index(batch) + 1), "S%d" % record.number,
                             record.span.node, record.span.count, record.depth, record.overflow,
                             "%d/%d" % tuple(record.hits)])
    text += table(["batch", "span", "node", "count", "depth", "cause", "internal hits"], rows)
    text += ("\nEach ray of an overflow span that hits an internal child gets exactly one "
             "overflow item with the span's node address. %d of %d rays overflowed.\n"
             % (len(result.overflowed), len(result.case.rays)))
    return text


def deep_order_section(result):
    without = Result(result.case, threshold=STACK_ENTRIES + 1)
    rows = []
    for label, run in (("%d (design)" % DEEP_THRESHOLD, result),
                       ("none (always overlapped)", without)):
        statistics = run.statistics()
        rows.append([label, statistics["max stack depth"], statistics["overflow spans"],
                     statistics["overflow items"], statistics["deep-case spans"]])
    text = section("Deep-stack rule")
    text += table(["DEEP_THRESHOLD", "max depth", "overflow spans", "overflow items",
                   "deep-case spans"], rows)
    text += ("\nWithout the rule the overlapped order keeps one side node of each comb on "
             "the stack for every level and runs out of stack before level 20. With it the "
             "slice walks one comb depth first once the stack holds %d entries.\n"
             % DEEP_THRESHOLD)
    text += span_log_section(result, "Span sequence")
    return text


def r6_section(result):
    sizes = collections.Counter(record.span.count for batch in result.batches
                                for record in batch.records)
    wanted = list(range(1, 10)) + [15, 16, 17, 23, 24, 25]
    if any(size not in sizes for size in wanted):
        raise ValueError("r6_short lacks a span size of %s" % wanted)
    text = section("Span sizes")
    rows = [[size, sizes[size]] for size in sorted(sizes) if size <= 40]
    text += table(["rays", "spans"], rows)
    larger = sum(count for size, count in sizes.items() if size > 40)
    text += "\n%d further spans hold more than 40 rays.\n" % larger
    return text


def numeric_section(result):
    lane = 0
    exact = 0
    for (ray, node, child), hit in result.cache.items():
        lane += hit
        exact += exact_hit(result.exact_rays[ray], result.exact_boxes[node][child])
    text = section("Box tests")
    text += table(["quantity", "count"], [
        ["ray and child box pairs tested", len(result.cache)],
        ["FP16 hits", lane],
        ["exact FP32 hits", exact],
    ])
    text += ("\nEvery exact hit is also an FP16 hit. The difference is the margin of the "
             "outward rounding.\n")
    return text


def small_section(result):
    case = result.case
    text = section("T-max updates")
    text += ("tmax.hex holds %d updates, at most one a ray. The line for a ray is sent after "
             "that ray has been accepted, with the ray's slice, generation and slot filled "
             "into the handle. The reported leaf items of such a ray must lie between the "
             "items of tmax_expect.hex (update applied before traversal) and those of "
             "expect.hex (no update). exact.hex is computed with the updated t-max, so its "
             "items must be reported whenever the update lands.\n\n" % len(case.updates))
    before = collections.Counter((item >> 31) & 0xFFFF for item in result.items)
    after = collections.Counter((item >> 31) & 0xFFFF for item in result.updated_items)
    rows = []
    for index, value in case.updates:
        ray = case.rays[index]
        rows.append(["%04x" % ray.tag, "%08x" % ray.tmax, "%08x" % value,
                     before[ray.tag], after[ray.tag]])
    text += table(["tag", "old t-max", "new t-max", "items", "items after"], rows)
    return text


def tmax_timing_section(result):
    return span_log_section(result, "Span sequence")


def span_spacing_section(result):
    text = span_log_section(result, "Span sequence")
    text += ("\nThe testbench measures each span's lane time as the spacing of its node response "
             "from the next one, and holds every span whose successor is taken in the shallow "
             "case to c + 1 cycles, whatever the kind of its children.\n")
    return text


def span_counts_section(result):
    tree = result.case.tree
    followed = {"internal": collections.Counter(), "leaf": collections.Counter()}
    for batch in result.batches:
        for record in batch.records:
            if record.case != "shallow":
                continue
            leaves = any(child.leaf for child in tree.nodes[record.span.node].children)
            followed["leaf" if leaves else "internal"][record.span.count % 8] += 1
    if any(len(followed[kind]) < 8 for kind in followed):
        raise ValueError("span_counts lacks a residue of the span count modulo 8")
    text = span_log_section(result, "Span sequence")
    text += section("Span counts modulo 8")
    text += ("The spans counted here are those whose successor is taken in the shallow case, "
             "which the testbench holds to c + 1 cycles each.\n\n")
    rows = [[residue, followed["internal"][residue], followed["leaf"][residue]]
            for residue in range(8)]
    rows.append(["all", sum(followed["internal"].values()), sum(followed["leaf"].values())])
    text += table(["c mod 8", "internal children", "leaf children"], rows)
    return text


def leaf_share_section(result):
    counts = [len(batch.items) for batch in result.batches]
    if len(counts) != 8 or any(count != 128 for count in counts):
        raise ValueError("leaf_share needs eight batches of 128 leaf items each")
    text = section("Leaf items")
    text += ("Each batch is one span of 64 rays on the root, and every ray gives an item for "
             "both children, 128 items a batch. The testbench holds the leaf port closed until "
             "every slice has taken its batch, opens it, and from then on until the first end "
             "item judges the share of the port that each slice gets.\n")
    return text


EXTRA = {
    "workload": workload_section,
    "r1_sequence": r1_section,
    "r2_deep": overflow_section,
    "r2_pressure": overflow_section,
    "deep_order": deep_order_section,
    "r6_short": r6_section,
    "numeric": numeric_section,
    "small": small_section,
    "tmax_timing": tmax_timing_section,
    "span_spacing": span_spacing_section,
    "span_counts": span_counts_section,
    "leaf_share": leaf_share_section,
}


def case_readme(result, statistics):
    case = result.case
    text = ".. generated by model/generate.py --case %s; do not edit\n\n" % case.name
    text += "%s\n%s\n\n" % (case.name, "=" * len(case.name))
    text += case.summary + "\n"

    text += section("Settings")
    text += table(["setting", "value"], [
        ["rays", number(len(case.rays))],
        ["batch size", case.batch_size],
        ["nodes", len(case.tree.nodes)],
        ["root node", case.tree.root],
        ["node-cache latency", case.node_latency],
        ["BATCH_TIMEOUT", case.batch_timeout],
        ["NODE_LEAD", case.node_lead],
        ["t-max updates", len(case.updates)],
    ])

    text += section("Model results")
    text += table(["statistic", "value"],
                  [[name, number(value)] for name, value in statistics.items()])
    text += EXTRA[case.name](result)
    return text


# Command line

def build(name):
    started = time.time()
    case = CASES[name]()
    result = Result(case)
    statistics = result.statistics()
    files = case_files(result)
    files["README.rst"] = case_readme(result, statistics)
    return case, result, statistics, files, time.time() - started


def report(name, statistics, seconds):
    print("%-12s %5.1f s  rays %d  spans %d  mean span %.1f  box tests %d  leaf/test %.3f  "
          "max depth %d  overflow %d" % (
              name, seconds, statistics["rays"], statistics["spans"],
              statistics["mean span"], statistics["box tests"],
              statistics["leaf items a test"], statistics["max stack depth"],
              statistics["overflow items"]))
    sys.stdout.flush()


def main():
    parser = argparse.ArgumentParser(description="Write the test cases of the reference model.")
    parser.add_argument("--all", action="store_true", help="every case")
    parser.add_argument("--case", action="append", default=[], choices=sorted(CASES))
    parser.add_argument("--out", default=os.path.join(ROOT, "tests", "cases"))
    parser.add_argument("--fault", choices=slab.FAULT_NAMES,
                        help="deliberate model fault, for the self-check only")
    parser.add_argument("--log", help="folder for span logs")
    arguments = parser.parse_args()

    names = list(CASES) if arguments.all else arguments.case
    if not names:
        parser.error("give --all or --case")
    if arguments.fault:
        slab.FAULTS.add(arguments.fault)

    for name in names:
        case, result, statistics, files, seconds = build(name)
        write_case(os.path.join(arguments.out, name), files)
        report(name, statistics, seconds)
        if arguments.log:
            os.makedirs(arguments.log, exist_ok=True)
            with open(os.path.join(arguments.log, name + ".txt"), "w") as handle:
                for number_, batch in enumerate(result.batches, 1):
                    handle.write("batch %d\n" % number_)
                    for record in batch.records:
                        handle.write(record.line() + "\n")


if __name__ == "__main__":
    main()
