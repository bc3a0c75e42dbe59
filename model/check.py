#!/usr/bin/env python3
# Reference model self-check

import argparse
import os
import random
import sys
import time

import slab
from casefile import ConservativeError, TraversalError
from cases import CASES, line_box, line_rays, nudge
from fp16 import fp32_bits
from generate import ROOT, build
from scene import Child, Node, Tree, box32
from slab import ExactRay, Ray, convert_box, convert_ray, exact_box, exact_hit, lane_hit
from traverse import ListRuleError, traverse_batches, words

CASE_FOLDER = os.path.join(ROOT, "tests", "cases")


def compare_case(name, committed):
    """Regenerate one case and list its differences from the committed files."""
    try:
        _, _, _, files, seconds = build(name)
    except (ConservativeError, TraversalError, ListRuleError) as error:
        return ["model check failed: %s" % str(error).splitlines()[0]], 0.0

    problems = []
    folder = os.path.join(committed, name)
    present = set(os.listdir(folder)) if os.path.isdir(folder) else set()
    for missing in sorted(set(files) - present):
        problems.append("%s: not committed" % missing)
    for extra in sorted(name for name in present - set(files) if name.endswith(".hex")):
        problems.append("%s: committed but no longer generated" % extra)

    for file_name in sorted(set(files) & present):
        with open(os.path.join(folder, file_name)) as handle:
            old = handle.read().splitlines()
        new = files[file_name].splitlines()
        if old == new:
            continue
        differing = [line for line in range(max(len(old), len(new)))
                     if line >= len(old) or line >= len(new) or old[line] != new[line]]
        problems.append("%s: %d lines differ (committed %d lines, model %d)"
                        % (file_name, len(differing), len(old), len(new)))
        for line in differing[:3]:
            problems.append("    line %d: committed %s, model %s" % (
                line + 1, old[line] if line < len(old) else "-",
                new[line] if line < len(new) else "-"))
    return problems, seconds


# Random FP16 test pairs against the exact test

def corner(rng):
    palette = [0.0, 6e-8, 1e-6, 2.0 ** -14, 1e-3, 0.1, 0.5, 1.0, 1.5, 3.7, 10.0, 1000.4,
               2048.3, 30000.0, 65504.0, 65520.0, 1e5, 1e-5, 1.0 / 65510]
    value = rng.choice(palette) * rng.choice([1, -1])
    return nudge(value, rng.choice([0, 1, -1, 2, -5]))


def fuzz_lane(count, seed):
    rng = random.Random(seed)
    hits = 0
    for trial in range(count):
        origin = [corner(rng) for _ in range(3)]
        direction = [corner(rng) for _ in range(3)]
        ray = Ray([fp32_bits(value) for value in origin],
                  [fp32_bits(value) for value in direction],
                  fp32_bits(rng.choice([0.0, -1.0, 1e-7])),
                  fp32_bits(rng.choice([float("inf"), 1e4, abs(corner(rng))])), 0)
        distance = abs(corner(rng))
        point = [origin[axis] + distance * direction[axis] for axis in range(3)]
        half = [abs(corner(rng)) for _ in range(3)]
        box = box32([point[axis] - half[axis] for axis in range(3)],
                    [point[axis] + half[axis] for axis in range(3)])
        if not exact_hit(ExactRay(ray), exact_box(box)):
            continue
        hits += 1
        if not lane_hit(convert_ray(ray), convert_box(box)):
            fields = ray.origin + ray.direction + [ray.tmin, ray.tmax]
            raise ConservativeError("pair %d: exact hit missed, ray %s box %s" % (
                trial, " ".join("%08x" % bits for bits in fields),
                " ".join("%08x" % bits for bits in box)))
    return hits


# Random trees through the list rules, with small stacks and banks to reach every limit

def random_tree(rng, size):
    nodes = []

    def subtree(low, high):
        if high - low == 1 and rng.random() < 0.5:
            return Child(line_box(low, high), True, rng.getrandbits(31))
        if high - low == 1:
            children = [Child(line_box(low, high), True, rng.getrandbits(31)),
                        subtree(low, high)]
        else:
            first = rng.randint(low + 1, high - 1)
            second = max(low + 1, min(high - 1, first - rng.choice([0, 1, 3, -1, 8])))
            children = [subtree(low, first), subtree(second, high)]
        rng.shuffle(children)
        nodes.append(Node(children))
        return Child(line_box(low, high), False, len(nodes) - 1)

    top = subtree(0, size) if size > 1 else subtree(0, 2)
    return Tree(nodes, top.reference)


def fuzz_traversal(count, seed):
    rng = random.Random(seed)
    spans = 0
    overflow = {"stack": 0, "list space": 0}
    for _ in range(count):
        size = rng.randint(1, 256)
        tree = random_tree(rng, size)
        positions = [rng.randrange(size) for _ in range(rng.randint(1, 256))]
        rays = line_rays(positions, list(range(len(positions))))
        records = [convert_ray(ray) for ray in rays]
        boxes = [[convert_box(child.box) for child in node.children] for node in tree.nodes]

        def tester(ray, node, child):
            return lane_hit(records[ray], boxes[node][child])

        batch_size = rng.choice([len(rays), rng.randint(1, 256)])
        tight = words(min(batch_size, len(rays)))
        batches = traverse_batches(tree, [ray.tag for ray in rays], tester, batch_size,
                                   threshold=rng.choice([2, 8, 16, 40]),
                                   stack_entries=rng.choice([6, 12, 32]),
                                   bank_words=rng.choice([tight, tight + 3, 256]))
        spans += sum(len(batch.records) for batch in batches)
        for batch in batches:
            for record in batch.records:
                if record.overflow:
                    overflow[record.overflow] += 1
    return spans, overflow


def main():
    parser = argparse.ArgumentParser(description="Compare the model with the committed cases.")
    parser.add_argument("--case", action="append", default=[], choices=sorted(CASES))
    parser.add_argument("--cases", default=CASE_FOLDER, help="committed case folder")
    parser.add_argument("--fault", choices=slab.FAULT_NAMES,
                        help="run with a deliberate model fault, which must fail")
    parser.add_argument("--fuzz", type=int, default=30, help="random trees through the list rules")
    parser.add_argument("--pairs", type=int, default=10000, help="random FP16 test pairs")
    parser.add_argument("--seed", type=int, default=1, help="seed of the random checks")
    arguments = parser.parse_args()
    if arguments.fault:
        slab.FAULTS.add(arguments.fault)
        print("model fault selected: %s" % arguments.fault)

    passed = 0
    failed = 0
    for name in arguments.case or list(CASES):
        print("case %-12s ..." % name, end=" ")
        sys.stdout.flush()
        problems, seconds = compare_case(name, arguments.cases)
        if problems:
            failed += 1
            print("FAIL")
            for problem in problems:
                print("    " + problem)
        else:
            passed += 1
            print("ok (%.1f s)" % seconds)

    # run random pairs through the conservative-rounding check
    if arguments.pairs:
        print("random box tests  ...", end=" ")
        sys.stdout.flush()
        started = time.time()
        try:
            hits = fuzz_lane(arguments.pairs, arguments.seed)
            passed += 1
            print("ok, %d exact hits of %d pairs kept (%.1f s)" % (hits, arguments.pairs,
                                                                  time.time() - started))
        except ConservativeError as error:
            failed += 1
            print("FAIL\n    %s" % error)

    # run random trees through the list rules
    if arguments.fuzz:
        print("random trees      ...", end=" ")
        sys.stdout.flush()
        started = time.time()
        try:
            spans, overflow = fuzz_traversal(arguments.fuzz, arguments.seed)
            passed += 1
            print("ok, %d trees, %d spans, overflow spans: %d stack, %d list space (%.1f s)" % (
                arguments.fuzz, spans, overflow["stack"], overflow["list space"],
                time.time() - started))
        except ListRuleError as error:
            failed += 1
            print("FAIL\n    %s" % error)

    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
