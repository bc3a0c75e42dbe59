# Case evaluation and case files

import os

from fp16 import fp16_round, fp16_value, fp32_value, RU
from slab import ExactRay, convert_box, convert_ray, exact_box, exact_hit, lane_hit
from traverse import DEEP_THRESHOLD, KIND_END, KIND_LEAF, leaf_item, traverse_batches


class ConservativeError(AssertionError):
    pass


class TraversalError(AssertionError):
    pass


class Case:
    def __init__(self, name, tree, rays, batch_size=256, node_latency=4, batch_timeout=64,
                 node_lead=16, updates=None, summary=""):
        self.name = name
        self.tree = tree
        self.rays = rays
        self.batch_size = batch_size
        self.node_latency = node_latency
        self.batch_timeout = batch_timeout
        self.node_lead = node_lead
        self.updates = updates or []
        self.summary = summary
        tags = [ray.tag for ray in rays]
        assert len(set(tags)) == len(tags), "tags must be unique"
        assert len(tree.nodes) < 1 << 31


class Result:
    """Everything the model predicts for one case."""

    def __init__(self, case, threshold=DEEP_THRESHOLD):
        self.case = case
        tree = case.tree
        rays = case.rays
        self.tags = [ray.tag for ray in rays]

        # convert rays and child boxes
        self.records = [convert_ray(ray) for ray in rays]
        self.boxes = [[convert_box(child.box) for child in node.children] for node in tree.nodes]
        self.exact_boxes = [[exact_box(child.box) for child in node.children]
                            for node in tree.nodes]
        self.cache = {}

        # traverse in batches
        self.batches = traverse_batches(tree, self.tags, self.tester, case.batch_size,
                                        threshold=threshold)
        self.items = [item for batch in self.batches for item in batch.items]
        self.overflowed = {batch.first + slot for batch in self.batches
                           for slot in batch.overflowed}

        # every ray that did not overflow gets exactly its reachable leaves
        self.check_reachable(self.items, self.overflowed, self.tester)

        # exact FP32 traversal
        self.exact_rays = [ExactRay(ray) for ray in rays]
        self.exact_items = self.exact_traverse(self.exact_rays, self.tester)
        self.exact_without_updates = self.exact_items
        self.check_conservative(self.exact_items, self.items, self.overflowed, "expect")

        # t-max updates applied before traversal
        self.updated_items = None
        if case.updates:
            updated = list(self.records)
            updated_exact = list(self.exact_rays)
            for index, value in case.updates:
                old = self.records[index]
                new = fp16_round(fp32_value(value), RU)
                if fp16_value(new) < old.tmax_value:
                    updated[index] = old.with_tmax(new)
                tmax = value if fp32_value(value) < fp32_value(rays[index].tmax) else None
                updated_exact[index] = ExactRay(rays[index], tmax)
            updated_cache = {}

            def updated_tester(ray, node, child):
                key = (ray, node, child)
                if key not in updated_cache:
                    updated_cache[key] = lane_hit(updated[ray], self.boxes[node][child])
                return updated_cache[key]

            batches = traverse_batches(tree, self.tags, updated_tester, case.batch_size,
                                       threshold=threshold)
            self.updated_items = [item for batch in batches for item in batch.items]
            self.updated_overflowed = {batch.first + slot for batch in batches
                                       for slot in batch.overflowed}
            self.check_reachable(self.updated_items, self.updated_overflowed, updated_tester)
            self.exact_items = self.exact_traverse(updated_exact, updated_tester)
            self.check_conservative(self.exact_items, self.updated_items,
                                    self.updated_overflowed, "t-max")
            self.check_conservative(self.exact_items, self.items, self.overflowed, "expect")

    def tester(self, ray, node, child):
        key = (ray, node, child)
        if key not in self.cache:
            self.cache[key] = lane_hit(self.records[ray], self.boxes[node][child])
        return self.cache[key]

    def check_reachable(self, items, overflowed, tester):
        tree = self.case.tree
        found = {}
        for item in items:
            if item >> 62 == KIND_LEAF:
                found.setdefault((item >> 31) & 0xFFFF, []).append(item)
        for index, tag in enumerate(self.tags):
            reachable = []
            pending = [tree.root]
            while pending:
                address = pending.pop()
                for child_index, child in enumerate(tree.nodes[address].children):
                    if not tester(index, address, child_index):
                        continue
                    if child.leaf:
                        reachable.append(leaf_item(KIND_LEAF, child.reference, tag))
                    else:
                        pending.append(child.reference)
            reported = sorted(found.get(tag, []))
            if index in overflowed:
                missing = set(reported) - set(reachable)
            else:
                missing = set(reported) ^ set(reachable)
                if len(reported) != len(reachable):
                    missing.add(0)
            if missing:
                raise TraversalError("ray %d (tag %04x): leaf items differ from the leaves "
                                     "it reaches" % (index, tag))

    def exact_traverse(self, exact_rays, tester):
        tree = self.case.tree
        items = []
        for index, ray in enumerate(exact_rays):
            pending = [tree.root]
            while pending:
                address = pending.pop()
                for child_index, child in enumerate(tree.nodes[address].children):
                    if not exact_hit(ray, self.exact_boxes[address][child_index]):
                        continue
                    if not tester(index, address, child_index):
                        raise ConservativeError(
                            "exact hit missed by the FP16 test: ray %d (tag %04x), node %d, "
                            "child %d" % (index, self.tags[index], address, child_index))
                    if child.leaf:
                        items.append(leaf_item(KIND_LEAF, child.reference, self.tags[index]))
                    else:
                        pending.append(child.reference)
        return items

    def check_conservative(self, exact_items, items, overflowed, label):
        reported = set(items)
        overflow_tags = {self.tags[index] for index in overflowed}
        for item in exact_items:
            tag = (item >> 31) & 0xFFFF
            if item not in reported and tag not in overflow_tags:
                raise ConservativeError("%s: exact hit %016x is not among the model's items"
                                        % (label, item))

    # Statistics

    def statistics(self):
        spans = [record for batch in self.batches for record in batch.records]
        tests = sum(batch.box_tests for batch in self.batches)
        leaves = sum(1 for item in self.items if item >> 62 == KIND_LEAF)
        overflow = len(self.items) - leaves
        exact = set(self.exact_without_updates)
        lane_only = sum(1 for item in set(self.items)
                        if item >> 62 == KIND_LEAF and item not in exact)
        return {
            "rays": len(self.case.rays),
            "batches": len(self.batches),
            "nodes": len(self.case.tree.nodes),
            "tree depth": self.case.tree.depth(),
            "spans": len(spans),
            "mean span": tests / len(spans),
            "box tests": tests,
            "leaf items": leaves,
            "leaf items a test": leaves / tests,
            "overflow items": overflow,
            "overflow spans": sum(1 for record in spans if record.overflow),
            "max stack depth": max(batch.max_depth for batch in self.batches),
            "deep-case spans": sum(1 for record in spans if record.case == "deep"),
            "list words high water": max(max(batch.high_water) for batch in self.batches),
            "exact items": len(self.exact_items),
            "FP16-only leaf items": lane_only,
        }


# Hex files

def header(name):
    return "// generated by model/generate.py --case %s; do not edit\n" % name


def hex_lines(values, digits):
    return "".join("%0*x\n" % (digits, value) for value in values)


SPAN_CASES = {"empty": 0, "shallow": 1, "deep": 2}


def end_item(count):
    return leaf_item(KIND_END, count, 0)


def case_files(result):
    case = result.case
    name = case.name
    files = {}

    meta = [
        len(case.rays),
        len(case.tree.nodes),
        case.tree.root,
        case.node_latency,
        case.batch_timeout,
        case.node_lead,
        len(result.items),
        len(result.exact_items),
        case.batch_size,
        len(case.updates),
        sum(batch.box_tests for batch in result.batches),
        sum(len(batch.records) for batch in result.batches),
    ]
    files["meta.hex"] = header(name) + hex_lines(meta, 8)

    rays = [(ray.tag << 256) | ray.data_word() for ray in case.rays]
    files["rays.hex"] = header(name) + hex_lines(rays, 68)

    nodes = [case.tree.node_word(address) for address in range(len(case.tree.nodes))]
    files["nodes.hex"] = header(name) + hex_lines(nodes, 128)

    files["expect.hex"] = header(name) + hex_lines(sorted(result.items), 16)
    files["exact.hex"] = header(name) + hex_lines(sorted(result.exact_items), 16)

    order = []
    for batch in result.batches:
        order.extend(batch.items)
        order.append(end_item(batch.count))
    files["order.hex"] = header(name) + hex_lines(order, 16)

    spans = []
    for number, batch in enumerate(result.batches):
        for record in batch.records:
            spans.append((number << 48) | (SPAN_CASES[record.case] << 44)
                         | (record.span.count << 32) | record.span.node)
    files["spans.hex"] = header(name) + hex_lines(spans, 16)

    if case.updates:
        updates = [value | (case.rays[index].tag << 47) for index, value in case.updates]
        files["tmax.hex"] = header(name) + hex_lines(updates, 16)
        files["tmax_expect.hex"] = header(name) + hex_lines(sorted(result.updated_items), 16)
    return files


def write_case(folder, files):
    os.makedirs(folder, exist_ok=True)
    for name in os.listdir(folder):
        if name.endswith(".hex") and name not in files:
            os.remove(os.path.join(folder, name))
    for name, text in files.items():
        with open(os.path.join(folder, name), "w") as handle:
            handle.write(text)
