# Case definitions

import random

from fp16 import fp32_bits, fp32_float
from scene import Child, Node, Tree, box32, build_bvh, camera_rays, make_tags
from slab import ExactRay, Ray, exact_box
from casefile import Case


class TreeBuilder:
    """Bottom-up tree: children are added before their parent."""

    def __init__(self):
        self.nodes = []

    def node(self, child0, child1):
        self.nodes.append(Node([child0, child1]))
        return len(self.nodes) - 1

    def internal(self, box, address):
        return Child(box, False, address)

    def tree(self, root, reserved=0):
        return Tree(self.nodes, root, reserved)


def reversed_tree(tree):
    # renumber the nodes so that the root is not at address 0
    last = len(tree.nodes) - 1
    nodes = [None] * len(tree.nodes)
    for address, node in enumerate(tree.nodes):
        children = [Child(child.box, child.leaf,
                          child.reference if child.leaf else last - child.reference)
                    for child in node.children]
        nodes[last - address] = Node(children)
    return Tree(nodes, last - tree.root, tree.reserved)


# Rays on a line

def line_box(low, high):
    """Box that holds the line rays at x positions low .. high - 1."""
    return box32([low, 0.0, 0.0], [high, 1.0, 1.0])


def line_rays(positions, tags):
    rays = []
    for position, tag in zip(positions, tags):
        origin = [fp32_bits(value) for value in (position + 0.5, 0.5, -1.0)]
        direction = [fp32_bits(value) for value in (0.0, 0.0, 1.0)]
        rays.append(Ray(origin, direction, fp32_bits(0.0), fp32_bits(100.0), tag))
    return rays


def references(seed, count):
    rng = random.Random(seed)
    return rng.sample(range(1, 1 << 31), count)


# workload

def workload():
    rng = random.Random(2)
    boxes = []
    for _ in range(400):
        centre = [rng.uniform(-10, 10), rng.uniform(-10, 10), rng.uniform(-2, 2)]
        half = [rng.uniform(0.3, 1.0) * 0.6 for _ in range(3)]
        boxes.append(box32([centre[axis] - half[axis] for axis in range(3)],
                           [centre[axis] + half[axis] for axis in range(3)]))
    tree = build_bvh(boxes, references(20, len(boxes)))

    tiles = [(x, y) for y in range(4) for x in range(4)]
    tags = make_tags(256 * len(tiles), 1)
    rays = camera_rays([0.3, 0.2, -30.0], [0.0, 0.0, 0.0], [0.0, 1.0, 0.0], 25.0, 64, 64,
                       tiles, 1e4, tags)
    return Case("workload", tree, rays, summary=(
        "Sustained workload for the throughput figure. A 64 x 64 pixel camera view of 400 "
        "random boxes in a 20 x 20 x 4 slab, 30 units away with a 25 degree field of view, "
        "is sent as 16 tiles of 16 x 16 pixels, one tile a batch. The BVH is a median split "
        "over the boxes."))


# small

def small():
    rng = random.Random(5)
    boxes = []
    for _ in range(64):
        centre = [rng.uniform(-6, 6), rng.uniform(-6, 6), rng.uniform(-3, 3)]
        half = [rng.uniform(0.4, 1.2) for _ in range(3)]
        boxes.append(box32([centre[axis] - half[axis] for axis in range(3)],
                           [centre[axis] + half[axis] for axis in range(3)]))
    tree = reversed_tree(build_bvh(boxes, references(50, len(boxes)), reserved=0x5A5A5A5A))
    tags = make_tags(256, 9)
    rays = camera_rays([0.5, -0.3, -25.0], [0.0, 0.0, 0.0], [0.0, 1.0, 0.0], 30.0, 16, 16,
                       [(0, 0)], 1e4, tags)
    case = Case("small", tree, rays, summary=(
        "One batch of 256 camera rays (a single 16 x 16 tile) on a 63-node BVH over 64 "
        "boxes. The root is at the highest node address and every node carries 5a5a5a5a "
        "in its reserved field, which must be ignored. The case is meant for the t-max, "
        "register, reset and back-pressure runs."))
    case.updates = tmax_updates(case, rng)
    return case


def tmax_updates(case, rng):
    """New t-max values that cut some of a ray's leaves, plus a few without effect."""
    tree = case.tree
    leaves = {}
    for index, ray in enumerate(case.rays):
        exact = ExactRay(ray)
        entries = []
        for node in tree.nodes:
            for child in node.children:
                if child.leaf:
                    entry = exact_entry(exact, exact_box(child.box))
                    if entry is not None:
                        entries.append(entry)
        leaves[index] = sorted(set(entries))

    updates = []
    several = [index for index, entries in leaves.items() if len(entries) >= 2]
    chosen = rng.sample(several, min(13, len(several)))
    for index in chosen[:12]:
        entries = leaves[index]
        cut = float((entries[0] + entries[1]) / 2)
        updates.append((index, fp32_bits(cut)))

    # no effect: a larger t-max, and a ray that hits nothing
    single = [index for index, entries in leaves.items() if len(entries) == 1]
    empty = [index for index, entries in leaves.items() if not entries]
    if single:
        updates.append((single[0], fp32_bits(2e4)))
    if empty:
        updates.append((empty[0], fp32_bits(1.0)))

    # cut every leaf of one ray
    if len(chosen) > 12:
        updates.append((chosen[12], fp32_bits(0.0)))
    return sorted(updates)


def exact_entry(ray, box):
    enter = ray.tmin
    leave = ray.tmax
    for axis in range(3):
        direction = ray.direction[axis]
        if direction == 0:
            if not box[axis] <= ray.origin[axis] <= box[axis + 3]:
                return None
            continue
        near = (box[axis] - ray.origin[axis]) / direction
        far = (box[axis + 3] - ray.origin[axis]) / direction
        if direction < 0:
            near, far = far, near
        enter = max(enter, near)
        leave = min(leave, far)
    return enter if enter <= leave else None


# r1_sequence

def r1_sequence():
    build = TreeBuilder()
    refs = iter(references(11, 16))

    def leaf(low, high):
        return Child(line_box(low, high), True, next(refs))

    def pair(low, high, split, overlap):
        address = build.node(leaf(low, split + overlap), leaf(split, high))
        return build.internal(line_box(low, high), address)

    la = pair(0, 8, 4, 1)
    lb = pair(3, 12, 8, 0)
    ma = pair(6, 14, 10, 2)
    mb = pair(10, 20, 15, 0)
    left = build.internal(line_box(0, 12), build.node(la, lb))
    middle = build.internal(line_box(6, 20), build.node(ma, mb))
    root = build.node(left, middle)
    tree = build.tree(root)

    positions = list(range(20))
    random.Random(12).shuffle(positions)
    rays = line_rays(positions, make_tags(20, 12))
    return Case("r1_sequence", tree, rays, batch_size=20, summary=(
        "The span sequence of the design review's list-space finding R1, run through the "
        "final schedule. Root R splits into L and M, L and M each split into two nodes with "
        "leaf children, and the children's ray sets overlap. Twenty rays run parallel to z "
        "on a line in x, and each box holds a range of them. The batch closes by timeout."))


# r2_deep

def double_comb(levels, comb_a, comb_b, side_leaves, refs):
    """Two combs under the root; every comb node has the next comb node as child 0 and a
    side node with two leaf children as child 1."""
    build = TreeBuilder()

    def comb(ranges, leaves):
        below = None
        for level in reversed(range(levels)):
            low, high = ranges(level)
            first, second = leaves(level)
            side = build.node(Child(line_box(*first), True, next(refs)),
                              Child(line_box(*second), True, next(refs)))
            side_child = build.internal(line_box(low, high), side)
            if below is None:
                next_child = Child(line_box(low, high), True, next(refs))
            else:
                next_child = build.internal(line_box(*ranges(level + 1)), below)
            below = build.node(next_child, side_child)
        return build.internal(line_box(*ranges(0)), below)

    first = comb(comb_a, lambda level: side_leaves(comb_a, level))
    second = comb(comb_b, lambda level: side_leaves(comb_b, level))
    root = build.node(first, second)
    return build.tree(root)


def r2_deep():
    refs = iter(references(21, 400))

    def comb_a(level):
        return (0 if level < 8 else 160, 208 - level)

    def comb_b(level):
        return (0 if level < 8 else 160, 208 - level // 2)

    def side_leaves(ranges, level):
        low, high = ranges(level)
        return (low, high), (low + (high - low) // 2, high)

    tree = double_comb(40, comb_a, comb_b, side_leaves, refs)
    rng = random.Random(22)
    wide = list(range(160))
    rng.shuffle(wide)
    deep = list(range(160, 224))
    rng.shuffle(deep)
    rays = line_rays(wide + deep, make_tags(224, 22))
    return Case("r2_deep", tree, rays, batch_size=160, node_latency=12, summary=(
        "A BVH deeper than the stack allows, from the review's finding R2. Two combs of 40 "
        "levels hang under the root, and every comb node has the next comb node as child 0 "
        "and a side node with two leaf children as child 1, so every level pushes a "
        "sibling. Line rays select the levels they reach. In batch 1, 160 rays (positions "
        "0 to 159) fill the first 8 levels of both combs, and their 20-word side lists pile "
        "up in bank 3 until a span finds no room for its child lists. In batch 2, 64 rays "
        "(positions 160 to 223) go deep: position p stays in comb A down to level 207 - p "
        "and in comb B about twice as far, and the stack fills. Spans that cannot "
        "be placed send their rays out as overflow items, and the rays that left the combs "
        "above them keep all their leaves. Both batches close by timeout. The node-cache latency "
        "is 12 cycles."))


# r2_pressure

def r2_pressure():
    refs = iter(references(23, 40))
    build = TreeBuilder()

    # leaves under the side nodes lie beyond every ray
    def leaf(low, high):
        return Child(line_box(low, high), True, next(refs))

    def empty_node():
        return build.node(leaf(300, 301), leaf(300, 301))

    def internal(low, high, address):
        return build.internal(line_box(low, high), address)

    # comb A: all 256 rays, level 4 sends its last 20 rays to a leaf, level 5 has 8 rays below
    below = internal(0, 8, empty_node())
    for level in reversed(range(6)):
        if level == 4:
            side = leaf(236, 256)
        elif level == 5:
            side = internal(0, 8, empty_node())
        else:
            side = internal(0, 256, empty_node())
        below = internal(0, 256, build.node(below, side))
    comb_a = below

    # comb B: 192 rays, of which 16 reach level 4
    below = internal(176, 192, empty_node())
    for level in reversed(range(5)):
        low = 176 if level == 4 else 0
        below = internal(low, 192, build.node(below, internal(low, 192, empty_node())))
    comb_b = below

    tree = build.tree(build.node(comb_a, comb_b))
    positions = list(range(256)) * 8
    rays = line_rays(positions, make_tags(len(positions), 23))
    return Case("r2_pressure", tree, rays, summary=(
        "List-space overflow right behind a short span whose predecessor filled the leaf "
        "queue, for the leaf-queue credit of the overflow span's first rays. Two combs hang "
        "under the root, and each comb node has the next comb node as child 0 and a side node "
        "as child 1. Comb A holds all 256 rays of a batch and comb B 192 of them, so the side "
        "lists pile up in bank 3 at 32 and 24 words. At level 4 of comb A the side child is a "
        "leaf that the span's last 20 rays hit, and its list is released at once. Level 4 of "
        "comb B follows with 16 rays, and then level 5 of comb A finds no room for 32 words. "
        "It becomes an overflow span whose first 8 rays hit internal children. No ray reaches "
        "the leaves under the side nodes. The case has eight batches of 256 rays, one a "
        "slice."))


# r6_short

def r6_short():
    rng = random.Random(61)
    refs = iter(references(62, 2000))
    build = TreeBuilder()

    def subtree(low, high):
        size = high - low
        if size == 1 and rng.random() < 0.5:
            return Child(line_box(low, high), True, next(refs))

        # split into two ranges that overlap, touch or leave a gap
        if size == 1:
            left = Child(line_box(low, high), True, next(refs))
            right = Child(line_box(low, high), True, next(refs))
        else:
            first = rng.randint(1, size - 1)
            overlap = rng.choice([0, 0, 1, 2, -1])
            second = max(low, min(high - 1, low + first - overlap))
            left = subtree(low, low + first)
            right = subtree(second, high)
        address = build.node(left, right)
        return build.internal(line_box(low, high), address)

    top = subtree(0, 200)
    tree = Tree(build.nodes, top.reference)

    positions = []
    for count in (200, 200, 37):
        batch = list(range(200))
        rng.shuffle(batch)
        positions.extend(batch[:count])
    rays = line_rays(positions, make_tags(len(positions), 61))
    return Case("r6_short", tree, rays, batch_size=200, node_lead=2, summary=(
        "Short and odd-sized spans from the review's finding R6. A random binary partition "
        "of 200 line positions gives spans of every size from 1 to 9 rays, the word "
        "boundaries 15 to 17 and 23 to 25, and random sizes, with child ranges that overlap, "
        "touch or leave gaps. Three batches of 200, 200 and 37 rays, each closed by timeout, "
        "hold the positions in random slot order. NODE_LEAD is 2."))


# deep_order

def deep_order():
    refs = iter(references(31, 200))

    def comb_a(level):
        return (0, 9)

    def comb_b(level):
        return (8, 17)

    def side_leaves(ranges, level):
        low, high = ranges(level)
        return (low, high), (8, 9)

    tree = double_comb(20, comb_a, comb_b, side_leaves, refs)

    # four copies of both batches, so that every slice takes one
    positions = (list(range(1, 9)) + list(range(8, 16))) * 4
    rays = line_rays(positions, make_tags(len(positions), 31))
    return Case("deep_order", tree, rays, batch_size=8, node_lead=0, summary=(
        "Stack depth under the overlapped order. Two combs of 20 levels hang under the "
        "root, and one ray of each batch (line position 8) hits every box of both. The "
        "overlapped order walks both combs at once and pushes one side node a span, so the "
        "stack would reach its limit without the deep-stack rule. The other seven rays of a "
        "batch follow one comb only, so spans of eight rays and spans of one ray alternate, "
        "which exercises the pop timing of a one-ray span. Odd batches hold positions 1 to 8 "
        "and even batches positions 8 to 15. The two batches are sent four times with their "
        "own tags, eight batches in all, and each batch is still traversing when the next "
        "one closes, so every slice takes one and fills its stack. NODE_LEAD is 0."))


# tmax_timing

def tmax_timing():
    refs = iter(references(71, 2))
    build = TreeBuilder()
    first = Child(line_box(0, 32), True, next(refs))
    second = Child(line_box(24, 32), True, next(refs))
    root = build.node(first, second)
    tree = build.tree(root)
    rays = line_rays(list(range(32)), make_tags(32, 71))
    return Case("tmax_timing", tree, rays, batch_size=32, batch_timeout=16, summary=(
        "One node whose two children are leaves, so that a t-max cut shows in the root "
        "span's own results. Thirty-two rays on a line hit child 0, and the last eight also "
        "hit child 1, which keeps the lane streaming through the first 24 rays. The t-max "
        "run holds the root response back and cuts one ray at a set distance from it. The "
        "batch closes by timeout."))


# span_spacing

def span_spacing():
    refs = iter(references(81, 16))
    build = TreeBuilder()
    inf = float("inf")
    every = line_box(0, 256)
    empty = box32([inf] * 3, [-inf] * 3)

    # four levels of internal nodes, the lowest with two empty leaf children
    def level(depth):
        if depth == 3:
            address = build.node(Child(empty, True, next(refs)), Child(empty, True, next(refs)))
        else:
            address = build.node(level(depth + 1), level(depth + 1))
        return build.internal(every, address)

    top = level(0)
    tree = Tree(build.nodes, top.reference)
    rays = line_rays(list(range(256)), make_tags(256, 81))
    return Case("span_spacing", tree, rays, summary=(
        "Lane time of long spans issued back to back. A full tree of four levels of internal "
        "nodes (15 nodes) holds one batch of 256 line rays, and every internal box holds all "
        "of them, so every span has 256 rays. The eight lowest nodes have two leaf children "
        "with empty boxes (minimum +inf, maximum -inf), which no ray hits, so the batch sends "
        "only its end item. Every span after the root is taken in the shallow case, and the "
        "spacing of the node responses gives each span's lane time."))


# span_counts

def row_box(low, high):
    """Box at x 10 to 11 that holds the row rays low .. high."""
    return box32([10.0, low - 0.5, -100.0], [11.0, high + 0.5, 100.0])


def row_rays(count, tags):
    # ray i starts at (0, i, 0) and runs along +x
    rays = []
    for index, tag in zip(range(count), tags):
        origin = [fp32_bits(value) for value in (0.0, float(index), 0.0)]
        direction = [fp32_bits(value) for value in (1.0, 0.0, 0.0)]
        rays.append(Ray(origin, direction, fp32_bits(0.0), fp32_bits(float("inf")), tag))
    return rays


def span_counts():
    rng = random.Random(91)
    refs = iter(references(92, 32))
    build = TreeBuilder()
    inf = float("inf")
    empty = box32([inf] * 3, [-inf] * 3)

    # Draw each node's run of rays level by level. Node k in breadth-first order gets a count of
    # k modulo 8, so that every residue appears at each of levels 1 to 3 taken together and twice
    # at level 4.
    bounds = [(200, 255), (140, 199), (88, 139), (32, 87)]
    runs = [[(0, 255)]]
    number = 0
    for least, most in bounds:
        runs.append([])
        for low, high in runs[-2]:
            for _ in range(2):
                number += 1
                count = rng.randrange(least + (number - least) % 8, most + 1, 8)
                start = low + rng.randint(0, high - low + 1 - count)
                runs[-1].append((start, start + count - 1))

    # build bottom up, the lowest level with two empty leaf children
    below = [build.node(Child(empty, True, next(refs)), Child(empty, True, next(refs)))
             for _ in runs[-1]]
    for depth in reversed(range(len(bounds))):
        children = [build.internal(row_box(*run), address)
                    for run, address in zip(runs[depth + 1], below)]
        below = [build.node(children[index], children[index + 1])
                 for index in range(0, len(children), 2)]
    tree = Tree(build.nodes, below[0])
    rays = row_rays(256, make_tags(256, 91))
    return Case("span_counts", tree, rays, summary=(
        "Lane time of shallow spans of many sizes. One batch of 256 rays starts at (0, i, 0) "
        "for ray i and runs along +x. Five levels of internal nodes (31 nodes) form a full "
        "tree, and each child box spans x 10 to 11 and holds a run of its parent's rays in y, "
        "from 200 to 255 rays at level 1 down to 32 to 87 at level 4. Counts are drawn with a "
        "fixed seed so that every residue modulo 8 occurs among the 14 nodes of levels 1 to 3 "
        "and twice among the 16 of level 4. The nodes of level 4 have two leaf children with "
        "empty boxes, so the batch sends only its end item. Every span after the root is taken "
        "in the shallow case, and the spacing of the node responses gives each span's lane "
        "time."))


# leaf_share

def leaf_share():
    refs = iter(references(101, 2))
    build = TreeBuilder()
    every = line_box(0, 64)
    root = build.node(Child(every, True, next(refs)), Child(every, True, next(refs)))
    tree = build.tree(root)

    # eight batches of the same 64 positions, one a slice
    rays = line_rays(list(range(64)) * 8, make_tags(8 * 64, 101))
    return Case("leaf_share", tree, rays, batch_size=64, summary=(
        "Sharing of the leaf port among the slices. The root's two children are leaves whose "
        "boxes hold all 64 line positions, so every ray of a batch gives two leaf items from "
        "the root span alone. The positions are sent eight times with their own tags, eight "
        "batches of 64 rays, each closed by timeout, so that every slice takes one and holds "
        "128 leaf items behind a single node request."))


# numeric

def fp32(value):
    return fp32_bits(value)


def numeric_ray(origin, direction, tmin, tmax, tag):
    return Ray([fp32(value) for value in origin], [fp32(value) for value in direction],
               fp32(tmin), fp32(tmax), tag)


def nudge(value, steps):
    bits = fp32_bits(value)
    if value == 0 or steps == 0:
        return value
    magnitude = (bits & 0x7FFFFFFF) + steps
    return fp32_float((bits & 0x80000000) | max(0, min(magnitude, 0x7F7FFFFF)))


def numeric():
    inf = float("inf")
    hand_rays = [
        ((1000.4, 0.0, 0.0), (1.0, 1.0, 1.0), 0.0, 0.75),
        ((1000.4, 0.0, 0.0), (1.0, 1.0, 1.0), 0.0, 0.6),
        ((0.5, 0.5, -1.0), (0.0, 0.0, 1.0), 0.0, 100.0),
        ((0.5, 0.5, 5.0), (-0.0, -0.0, -1.0), 0.0, inf),
        ((0.0, 0.0, 0.0), (1e-6, 1.0, 0.0), 0.0, 100.0),
        ((0.0, 0.0, 0.0), (2.0 ** -16, 1.0, 1.0), 0.0, 100.0),
        ((0.0, 0.0, 0.0), (1.0 / 65504, 1.0, 1.0), 0.0, 100.0),
        ((0.0, 0.0, 0.0), (1.0 / 65536 + 2.0 ** -40, 1.0, 1.0), 0.0, 100.0),
        ((0.0, 0.0, 0.0), (1.6e-5, 1.0, 1.0), 0.0, 100.0),
        ((0.0, 0.0, 0.0), (1e-5, 1.0, 1.0), 0.0, 100.0),
        ((0.0, 0.0, 0.0), (1.0 / 65510, 1.0, 1.0), 0.0, 100.0),
        ((0.0, 0.0, 0.0), (1.0 / 65500, 1.0, 1.0), 0.0, 100.0),
        ((0.0, 0.0, 0.0), (1e30, 1.0, 1.0), 0.0, 100.0),
        ((0.0, 0.0, 0.0), (1e-40, 1.0, 1.0), 0.0, 100.0),
        ((70000.0, 0.0, 0.0), (-1.0, 0.001, 0.001), 0.0, inf),
        ((-70000.0, 0.0, 0.0), (1.0, 0.0, 0.0), 0.0, inf),
        ((65504.0, 1.0, 1.0), (-1.0, 0.0, 0.0), 0.0, 1e6),
        ((1e-7, -1e-7, 0.0), (1.0, 1.0, 1.0), 1e-7, 3e-6),
        ((0.0, 0.0, 0.0), (1.0, 1.0, 1.0), -5.0, 1e10),
        ((0.0, 0.0, 0.0), (1.0, 1.0, 1.0), 2.0, 1.0),
        ((0.0, 0.0, 0.0), (1.0, 1.0, 1.0), -inf, 0.0),
        ((-0.0, -0.0, -0.0), (-1.0, -1.0, -1.0), -0.0, 1e4),
        ((3.14159, 2.71828, -1.41421), (-0.3, 0.7, 0.2), 0.0, 50.0),
        ((0.0, 0.0, 0.0), (1.0, 1.0, 1.0), 0.0, 65504.0),
        ((0.0, 0.0, 0.0), (1.0, 1.0, 1.0), 0.0, 65520.0),
        ((0.5, 0.5, 0.5), (0.0, 0.0, 0.0), 0.0, 1.0),
        ((0.5, 0.5, 0.5), (-0.0, 0.0, -0.0), 1e-7, 0.0),
        ((-3.0, 0.25, 0.25), (1.0, -0.0, 0.0), 0.0, 10.0),
        ((2048.3, -2048.3, 0.1), (-1.0, 1.0, 0.0), 0.0, 5000.0),
        ((1.5, 1.5, 1.5), (-1e-3, -1e-3, -1e-3), 0.0, 2000.0),
    ]
    hand_boxes = [
        ((1001.0, -10.0, -10.0), (1002.0, 10.0, 10.0)),
        ((0.0, 0.0, 0.0), (1.0, 1.0, 1.0)),
        ((0.5, 0.0, 0.0), (0.5, 1.0, 1.0)),
        ((1e-6, 1e-6, 1e-6), (2e-6, 2e-6, 2e-6)),
        ((-1e30, -1.0, -1.0), (1e30, 1.0, 1.0)),
        ((65000.0, -1.0, -1.0), (66000.0, 1.0, 1.0)),
        ((-80000.0, -1.0, -1.0), (-60000.0, 1.0, 1.0)),
        ((1.0, 1.0, 1.0), (2.0, 2.0, 2.0)),
        ((-2.0, -2.0, -2.0), (-1.0, -1.0, -1.0)),
        ((-1.0, -1.0, -1.0), (1.0, 1.0, 1.0)),
        ((2.0, 0.0, 0.0), (1.0, 1.0, 1.0)),
        ((0.0, 0.0, 0.0), (1e-7, 1e-7, 1e-7)),
        ((-0.0, 0.25, 0.25), (0.0, 0.5, 0.5)),
        ((5000.0, 5000.0, 5000.0), (6000.0, 6000.0, 6000.0)),
        ((60000.0, 60000.0, 60000.0), (65504.0, 65504.0, 65504.0)),
        ((2040.0, -2050.0, -1.0), (2050.0, -2040.0, 1.0)),
        ((1e-6, -1.0, -1.0), (1.0, 1.0, 1.0)),
        ((2.0 ** -20, 0.0, 0.0), (1.0, 1.0, 1.0)),
    ]

    # random rays and boxes from corner values
    rng = random.Random(41)
    palette = [0.0, 6e-8, 1e-6, 2.0 ** -14, 1e-3, 0.1, 1.0 / 3, 0.5, 1.0, 1.5, 2.0, 3.7,
               10.0, 100.0, 1000.4, 2048.3, 30000.0, 65504.0, 65519.0, 65520.0, 1e5]

    def corner():
        value = rng.choice(palette) * rng.choice([1, -1])
        return nudge(value, rng.choice([0, 0, 1, -1, 3]))

    rays = [list(ray) for ray in hand_rays]
    while len(rays) < 64:
        origin = tuple(corner() for _ in range(3))
        direction = tuple(corner() for _ in range(3))
        tmin = rng.choice([0.0, -0.0, -1.0, 1e-7, corner()])
        tmax = rng.choice([inf, 1e4, abs(corner()), 65504.0])
        rays.append([origin, direction, tmin, tmax])

    boxes = [list(box) for box in hand_boxes]
    while len(boxes) < 48:
        # place a box on a random ray at a corner distance
        origin, direction, _, _ = rays[rng.randrange(len(rays))]
        distance = abs(corner())
        point = [origin[axis] + distance * direction[axis] for axis in range(3)]
        half = [abs(corner()) for _ in range(3)]
        low = [point[axis] - half[axis] for axis in range(3)]
        high = [point[axis] + half[axis] for axis in range(3)]
        if all(abs(value) < 3e38 for value in low + high):
            boxes.append([tuple(low), tuple(high)])

    # Append rays and boxes whose hit turns on a single lane step, so that the random ones above
    # keep their draw. Each box stands twice in a row, once as child 0 and once as child 1.
    unit = 2.0 ** -24
    rays += [
        [(0.0, 0.0, 0.0), (1.0, 1.0, 1.0), 0.0, 100.0],
        [(0.0, 0.0, -20000.0), (1.0, 1.0, 1.0), 0.0, 100.0],
        [(0.0, 0.0, 0.0), (1.0, 1.0, 1.0), 0.0, 10 * unit],
        [(0.0, 0.0, 0.0), (20000.0, 0.0, 0.0), 0.0, 0.01],
    ]
    corner_boxes = [
        ((-1.0, -1.0, inf), (1.0, 1.0, inf)),
        ((-1.0, -1.0, -inf), (1.0, 1.0, -inf)),
        ((-1.0, -1.0, 16 * unit), (1.0, 1.0, 1.0)),
        ((-1.0, 16 * unit, -1.0), (1.0, 1.0, 1.0)),
        ((1000.0, -1.0, -1.0), (2000.0, 1.0, 1.0)),
        ((unit, unit, unit), (1.0, 1.0, 1.0)),
    ]

    # one ray and box an axis, the other axes parallel and inside the box
    def along(axis, value, rest=0.0):
        return tuple(value if index == axis else rest for index in range(3))

    def slab(axis, low, high):
        return (along(axis, low, -1.0), along(axis, high, 1.0))

    for axis in range(3):
        # far bound equal to a negative t-min
        rays.append([along(axis, 0.0), along(axis, 1.0), -2.0, 10.0])
        corner_boxes.append(slab(axis, -3.0, -2.0))

        # origin whose next value up is 32800
        rays.append([along(axis, 32768.0), along(axis, 1.0), 0.0, 100.0])
        corner_boxes.append(slab(axis, 40000.0, 50000.0))

        # exact upper product 2 x nextup(1) against a t-min one step above it
        rays.append([along(axis, 0.0), along(axis, 1.0), 2.00390625, 10.0])
        corner_boxes.append(slab(axis, -1.0, 2.0))

        # exact lower product -2 x nextup(1) against a t-max one step below it
        rays.append([along(axis, -unit), along(axis, 1.0), -inf, -2.00390625])
        corner_boxes.append(slab(axis, -2.0, 5.0))

        # upper product of a rounded-up difference, 1.0009765625 - 2^-24, and nextup of
        # the magnitude 0x3C0F, which lands just above 1.017578125
        rays.append([along(axis, unit), along(axis, 0.985088985, 0.0), 1.017578125, 10.0])
        corner_boxes.append(slab(axis, 0.0, 1.0009765625))

    for box in corner_boxes:
        boxes += [list(box), list(box)]

    # chain of nodes, each with one test box and the next node under an unbounded box
    build = TreeBuilder()
    refs = iter([0x7FFFFFFF, 0] + references(42, len(boxes)))
    unbounded = box32([-3e38] * 3, [3e38] * 3)
    below = build.node(Child(box32(*boxes[-2]), True, next(refs)),
                       Child(box32(*boxes[-1]), True, next(refs)))
    for index in reversed(range(len(boxes) - 2)):
        test = Child(box32(*boxes[index]), True, next(refs))
        chain = build.internal(unbounded, below)
        below = build.node(test, chain) if index % 2 == 0 else build.node(chain, test)
    tree = build.tree(below)

    # one copy a slice
    batch = len(rays)
    rays = rays * 8
    tags = make_tags(len(rays), 41)
    rays = [numeric_ray(*ray, tag) for ray, tag in zip(rays, tags)]
    return Case("numeric", tree, rays, batch_size=batch, node_latency=1, node_lead=255, summary=(
        "FP16 corner cases. Every ray is tested against every box: the tree is a chain in "
        "which each node has one test box as a leaf child and the next node under an "
        "unbounded box (plus and minus 3e38). The first rays and boxes are hand-picked: "
        "the origin 1000.4 case of the review (a true hit that a single rounded origin "
        "loses), zero and negative-zero direction components, reciprocals at and around "
        "65504, huge and subnormal components, origins beyond the FP16 range, subnormal "
        "t values, an empty t interval, infinite t-min and t-max, flat and inverted boxes. "
        "Random picks from corner values with a few FP32 steps of noise follow, and boxes "
        "placed on those rays at corner distances. The last 19 rays and 42 boxes each make "
        "one lane step decide a hit: a box minimum of +inf or maximum of -inf on z, an origin "
        "near -20000, subnormal box minima a few steps above the origin's upper end with a "
        "t-max of 10 x 2^-24, a reciprocal below 2^-14, near bounds of exactly zero, and on "
        "each axis a t-min equal to a negative far bound, an origin of 32768, exact bound "
        "products one step from the t interval, and a rounded-up difference whose product "
        "lies just above an FP16 value. Each of these boxes stands once as child 0 and once "
        "as child 1. The rays are sent eight times with their own tags, one batch of 83 a "
        "slice. The node-cache latency is 1 cycle and NODE_LEAD is 255."))


CASES = {
    "workload": workload,
    "r1_sequence": r1_sequence,
    "r2_deep": r2_deep,
    "r2_pressure": r2_pressure,
    "r6_short": r6_short,
    "numeric": numeric,
    "deep_order": deep_order,
    "small": small,
    "tmax_timing": tmax_timing,
    "span_spacing": span_spacing,
    "span_counts": span_counts,
    "leaf_share": leaf_share,
}
