# BVH and ray generation

import math

from fp16 import fp32_bits, fp32_float
from slab import Ray


class Child:
    def __init__(self, box, leaf, reference):
        self.box = list(box)
        self.leaf = leaf
        self.reference = reference

    def reference_word(self):
        return (0x80000000 if self.leaf else 0) | self.reference


class Node:
    def __init__(self, children):
        assert len(children) == 2
        self.children = children


class Tree:
    def __init__(self, nodes, root, reserved=0):
        self.nodes = nodes
        self.root = root
        self.reserved = reserved

    def node_word(self, address):
        node = self.nodes[address]
        word = 0
        for index, child in enumerate(node.children):
            for axis, bits in enumerate(child.box):
                word |= bits << (192 * index + 32 * axis)
            word |= child.reference_word() << (384 + 32 * index)
        word |= self.reserved << 448
        word |= address << 480
        return word

    def depth(self):
        def walk(address):
            below = [walk(child.reference) for child in self.nodes[address].children
                     if not child.leaf]
            return 1 + max(below, default=0)
        return walk(self.root)


# FP32 boxes

def box32(low, high):
    return [fp32_bits(value) for value in low] + [fp32_bits(value) for value in high]


def union32(boxes):
    low = [min((box[axis] for box in boxes), key=lambda bits: fp32_float(bits))
           for axis in range(3)]
    high = [max((box[axis + 3] for box in boxes), key=lambda bits: fp32_float(bits))
            for axis in range(3)]
    return low + high


def centre(box):
    return [(fp32_float(box[axis]) + fp32_float(box[axis + 3])) / 2 for axis in range(3)]


# Median-split BVH over primitive boxes

def build_bvh(boxes, references, reserved=0):
    nodes = []

    def build(items):
        address = len(nodes)
        nodes.append(None)

        # split at the median of the longest centroid axis
        centres = [centre(boxes[item]) for item in items]
        spans = [max(point[axis] for point in centres) - min(point[axis] for point in centres)
                 for axis in range(3)]
        axis = spans.index(max(spans))
        order = sorted(range(len(items)), key=lambda index: (centres[index][axis], items[index]))
        half = len(items) // 2
        groups = [[items[index] for index in order[:half]],
                  [items[index] for index in order[half:]]]

        children = []
        for group in groups:
            if len(group) == 1:
                children.append(Child(boxes[group[0]], True, references[group[0]]))
            else:
                child_address = build(group)
                children.append(Child(union32([boxes[item] for item in group]), False,
                                      child_address))
        nodes[address] = Node(children)
        return address

    root = build(list(range(len(boxes))))
    return Tree(nodes, root, reserved)


# Camera rays in 16 x 16 tiles

def normalise(vector):
    length = math.sqrt(sum(value * value for value in vector))
    return [value / length for value in vector]


def cross(left, right):
    return [left[1] * right[2] - left[2] * right[1],
            left[2] * right[0] - left[0] * right[2],
            left[0] * right[1] - left[1] * right[0]]


def camera_rays(eye, target, up, field, width, height, tiles, tmax, tags):
    forward = normalise([target[axis] - eye[axis] for axis in range(3)])
    right = normalise(cross(forward, up))
    upward = cross(right, forward)
    scale = math.tan(math.radians(field) / 2)
    origin = [fp32_bits(value) for value in eye]

    rays = []
    for tile_x, tile_y in tiles:
        for row in range(16):
            for column in range(16):
                pixel_x = tile_x * 16 + column
                pixel_y = tile_y * 16 + row
                u = (2 * (pixel_x + 0.5) / width - 1) * scale
                v = (1 - 2 * (pixel_y + 0.5) / height) * scale * height / width
                direction = [forward[axis] + u * right[axis] + v * upward[axis]
                             for axis in range(3)]
                rays.append(Ray(origin, [fp32_bits(value) for value in direction],
                                fp32_bits(0.0), fp32_bits(tmax), tags[len(rays)]))
    return rays


# Unique 16-bit tags in a scrambled order

def make_tags(count, seed):
    assert count <= 65536
    return [((index * 40503) + seed * 7919) & 0xFFFF for index in range(count)]
