#!/usr/bin/env python3
# Testbench case generator

import argparse
import filecmp
import math
import os
import random
import shutil
import struct
import sys
import tempfile
from collections import Counter

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)

import kunene_model as model  # noqa: E402

ROOT = os.path.dirname(HERE)
CASES = os.path.join(ROOT, "tests", "cases")
FULL_MASK = 0xFFFFFFFF


# FP32 words

class Raw:
    def __init__(self, bits):
        self.bits = bits


POS_ZERO = Raw(0x00000000)
NEG_ZERO = Raw(0x80000000)
POS_INF = Raw(0x7F800000)
NEG_INF = Raw(0xFF800000)
QNAN = Raw(0x7FC00000)
SNAN = Raw(0x7F800001)
NEG_NAN = Raw(0xFFC00000)
DENORMAL = Raw(0x00000001)
NEG_DENORMAL = Raw(0x80000001)
BIG_DENORMAL = Raw(0x007FFFFF)
MIN_NORMAL = Raw(0x00800000)
MAX_NORMAL = Raw(0x7F7FFFFF)


def word(value):
    if isinstance(value, Raw):
        return value.bits
    if not isinstance(value, float):
        raise TypeError(f"give {value!r} as a float or a Raw word")
    return struct.unpack("<I", struct.pack("<f", value))[0]


def next_up(value):
    return Raw(word(value) + 1)


def next_down(value):
    return Raw(word(value) - 1)


# Vector helpers

def add(a, b):
    return tuple(x + y for x, y in zip(a, b))


def scale(a, s):
    return tuple(x * s for x in a)


def cross(a, b):
    return (a[1] * b[2] - a[2] * b[1], a[2] * b[0] - a[0] * b[2], a[0] * b[1] - a[1] * b[0])


def normalize(a):
    length = math.sqrt(sum(x * x for x in a))
    return scale(a, 1.0 / length)


def random_unit(rng):
    while True:
        vector = tuple(rng.uniform(-1.0, 1.0) for _ in range(3))
        length = math.sqrt(sum(x * x for x in vector))
        if 0.2 < length <= 1.0:
            return scale(vector, 1.0 / length)


# Rays and triangles

def watertight_ray(origin, direction, tmax, warp, lane):
    # Derive the permutation and shear of the watertight test from a direction
    kz = max(range(3), key=lambda k: abs(direction[k]))
    kx = (kz + 1) % 3
    ky = (kx + 1) % 3
    if direction[kz] < 0.0:
        kx, ky = ky, kx
    shear = (direction[kx] / direction[kz], direction[ky] / direction[kz], 1.0 / direction[kz])
    return model.Ray(origin=tuple(word(x) for x in origin), shear=tuple(word(x) for x in shear),
                     tmax=word(tmax), axes=(kx, ky, kz), warp=warp, lane=lane)


def raw_ray(origin, shear, tmax, axes, warp=0, lane=0):
    return model.Ray(origin=tuple(word(x) for x in origin), shear=tuple(word(x) for x in shear),
                     tmax=word(tmax), axes=tuple(axes), warp=warp, lane=lane)


def tri_words(points):
    return tuple(word(x) for point in points for x in point)


def flip(points):
    return (points[0], points[2], points[1])


def flip_words(words):
    return words[0:3] + words[6:9] + words[3:6]


class Bundle:
    # Coherent rays of one warp through an 8 x 4 tile around a forward direction
    def __init__(self, rng, warp, origin, forward, spread, tmax_choices):
        self.origin = origin
        self.forward = normalize(forward)
        helper = (0.0, 0.0, 1.0) if abs(self.forward[2]) < 0.9 else (1.0, 0.0, 0.0)
        self.right = normalize(cross(self.forward, helper))
        self.up = cross(self.right, self.forward)
        self.spread = spread
        self.coords = []
        self.rays = []
        for lane in range(model.LANES_PER_WARP):
            u = (lane % 8 - 3.5) / 3.5 + rng.uniform(-0.05, 0.05)
            v = (lane // 8 - 1.5) / 1.5 + rng.uniform(-0.05, 0.05)
            tmax = rng.choice(tmax_choices)
            self.coords.append((u, v))
            self.rays.append(watertight_ray(origin, self.direction(u, v), tmax, warp, lane))

    def direction(self, u, v):
        offset = add(scale(self.right, u * self.spread), scale(self.up, v * self.spread))
        return add(self.forward, offset)

    def point(self, u, v, depth):
        return add(self.origin, scale(self.direction(u, v), depth))


def random_bundle(rng, warp, tmax_choices=(1.0e4,)):
    origin = tuple(rng.uniform(-40.0, 40.0) for _ in range(3))
    return Bundle(rng, warp, origin, random_unit(rng), rng.uniform(0.05, 0.3), tmax_choices)


def quad(rng, bundle, size, depth_range):
    # Two triangles over a patch of the tile, corners at slightly different depths
    width = rng.uniform(*size)
    height = rng.uniform(*size)
    u0 = rng.uniform(-1.2, 1.2 - width)
    v0 = rng.uniform(-1.2, 1.2 - height)
    depth = rng.uniform(*depth_range)
    corners = [(u0, v0), (u0 + width, v0), (u0 + width, v0 + height), (u0, v0 + height)]
    points = [bundle.point(u, v, depth * (1.0 + rng.uniform(-0.1, 0.1))) for u, v in corners]
    first = (points[0], points[1], points[2])
    second = (points[0], points[2], points[3])
    if rng.random() < 0.5:
        return [flip(first), flip(second)]
    return [first, second]


def leaf(rng, bundle, count, size, depth_range):
    triangles = []
    while len(triangles) < count:
        triangles.extend(quad(rng, bundle, size, depth_range))
    return triangles[:count]


def small_triangle(rng, bundle, u, v, depth, radius):
    # A triangle whose centre lies on direction (u, v), so the ray through it hits
    corners = [(1.0, 0.0), (-0.5, 0.8660254037844386), (-0.5, -0.8660254037844386)]
    points = []
    for cu, cv in corners:
        du = radius * (cu + rng.uniform(-0.2, 0.2))
        dv = radius * (cv + rng.uniform(-0.2, 0.2))
        points.append(bundle.point(u + du, v + dv, depth * (1.0 + rng.uniform(-0.05, 0.05))))
    points = tuple(points)
    return flip(points) if rng.random() < 0.5 else points


# Case assembly

class CaseBuilder:
    def __init__(self, name, seed, cull_mode=0, flags=0):
        self.name = name
        self.seed = seed
        self.cull_mode = cull_mode
        self.flags = flags
        self.rng = random.Random(seed)
        self.launches = []
        self.triangles = []
        self.nodes = []
        self.ring = 0
        self.loads = {}
        self.indices = set()
        self.random_reserved = False

    def reserved(self, width):
        return self.rng.getrandbits(width) if self.random_reserved else 0

    def load(self, rays, order=None):
        warp = rays[0].warp
        if warp in self.loads:
            raise ValueError(f"{self.name}: warp {warp} loaded twice without an end-of-warp")
        rays = [model.Ray(r.origin, r.shear, r.tmax, r.axes, warp, lane, self.reserved(18))
                for lane, r in enumerate(rays)]
        for lane in order or range(model.LANES_PER_WARP):
            self.launches.append(rays[lane])
        self.loads[warp] = rays
        return rays

    def index(self, value=None):
        if value is None:
            value = self.rng.getrandbits(32)
            while value in self.indices or value == 0xFFFFFFFF:
                value = self.rng.getrandbits(32)
        if value in self.indices:
            raise ValueError(f"{self.name}: triangle index 0x{value:08x} used twice")
        self.indices.add(value)
        return value

    def node(self, warp, mask, triangles, end=False):
        # Append a node result and its triangles. An entry is a point triple,
        # a word tuple, or a (words, index) pair that fixes the index.
        if warp not in self.loads:
            raise ValueError(f"{self.name}: node result for warp {warp} without a load")
        first = self.ring % model.SLOTS
        for entry in triangles:
            if isinstance(entry, tuple) and len(entry) == 2 and isinstance(entry[1], int):
                words, index = entry[0], self.index(entry[1])
            else:
                words, index = entry, self.index()
            if not isinstance(words[0], int):
                words = tri_words(words)
            self.triangles.append(model.Triangle(words, index, self.ring % model.SLOTS,
                                                 model.CORE_ID, self.reserved(20)))
            self.ring += 1
        self.nodes.append(model.NodeResult(warp, mask, first, len(triangles), end,
                                           model.CORE_ID, self.reserved(11)))
        if end:
            del self.loads[warp]

    def ray(self, warp, lane):
        return self.loads[warp][lane]


def random_mask(rng, popcount):
    lanes = rng.sample(range(model.LANES_PER_WARP), popcount)
    return sum(1 << lane for lane in lanes)


def traffic(case, plan, popcount, count, size, depth_range=(2.0, 60.0),
            tmax_choices=(1.0e4,), shuffle_lanes=False, empty_rate=0.0):
    # Run the planned loads (warp -> node results per load) with interleaved
    # node results. A warp with another load is relaunched right after its
    # end-of-warp node result.
    rng = case.rng
    loads = {warp: list(counts) for warp, counts in plan.items()}
    bundles = {}
    pending = {}

    def launch(warp):
        bundles[warp] = random_bundle(rng, warp, tmax_choices)
        order = list(range(model.LANES_PER_WARP))
        if shuffle_lanes:
            rng.shuffle(order)
        case.load(bundles[warp].rays, order)
        pending[warp] = loads[warp].pop(0)

    for warp in sorted(plan):
        launch(warp)
    while pending:
        warp = rng.choice(sorted(pending))
        pending[warp] -= 1
        end = pending[warp] == 0

        # Draw the mask and the leaf
        lanes = rng.randint(*popcount)
        leaf_count = rng.randint(*count)
        if rng.random() < empty_rate:
            if rng.random() < 0.5:
                lanes = 0
            else:
                leaf_count = 0
        triangles = leaf(rng, bundles[warp], leaf_count, size, depth_range)
        case.node(warp, random_mask(rng, lanes), triangles, end)

        if end:
            del pending[warp]
            if loads[warp]:
                launch(warp)


# Cases

def build_workload():
    case = CaseBuilder("workload", 0x4B000001)
    plan = {warp: [2] for warp in range(6)}
    plan.update({6: [1], 7: [1]})
    traffic(case, plan, (24, 32), (16, 16), (0.7, 1.9))
    return case


def build_sparse():
    case = CaseBuilder("sparse", 0x4B000002)
    rng = case.rng
    bundles = [random_bundle(rng, warp) for warp in range(8)]
    for bundle in bundles:
        case.load(bundle.rays)

    # Spread 300 single tests over the warps; the last one of each warp hits
    owners = [warp for warp in range(8) for _ in range(37)] + [0, 3, 5, 6]
    rng.shuffle(owners)
    last = {warp: position for position, warp in enumerate(owners)}
    for position, warp in enumerate(owners):
        bundle = bundles[warp]
        lane = rng.randrange(model.LANES_PER_WARP)
        u, v = bundle.coords[lane]
        end = last[warp] == position
        while True:
            depth = rng.uniform(1.0, 80.0)
            radius = rng.uniform(0.05, 0.3)
            kind = "hit" if end or rng.random() < 0.85 else rng.choice(["aside", "behind"])
            if kind == "aside":
                u, v = u + 4.0 * radius, v - 3.0 * radius
            if kind == "behind":
                depth = -depth
            points = small_triangle(rng, bundle, u, v, depth, radius)
            test = model.intersect(bundle.rays[lane], model.Triangle(tri_words(points), 0),
                                   case.cull_mode)
            if test.hit or not end:
                break
        case.node(warp, 1 << lane, [points], end)
    return case


def build_backpressure():
    case = CaseBuilder("backpressure", 0x4B000003)
    plan = {0: [1, 2], 1: [1], 2: [2, 1], 3: [1], 4: [1, 1], 5: [2], 6: [1, 1], 7: [1]}
    traffic(case, plan, (8, 20), (4, 12), (0.7, 1.9))
    return case


def build_reset_traffic():
    case = CaseBuilder("reset_traffic", 0x4B000004)
    plan = {warp: [case.rng.randint(1, 2)] for warp in range(8)}
    traffic(case, plan, (8, 20), (4, 10), (0.7, 1.9))
    return case


def build_reset_after():
    case = CaseBuilder("reset_after", 0x4B000005)
    plan = {warp: [case.rng.randint(1, 2)] for warp in range(8)}
    traffic(case, plan, (2, 8), (2, 7), (0.7, 1.9))
    return case


def build_random():
    case = CaseBuilder("random", 0x4B000006, cull_mode=3)
    case.random_reserved = True
    plan = {warp: [case.rng.randint(1, 2) for _ in range(case.rng.randint(1, 3))]
            for warp in range(8)}
    traffic(case, plan, (0, 28), (0, 16), (0.5, 2.2), depth_range=(-10.0, 60.0),
            tmax_choices=(1.0e4, 1.0e4, 30.0, 8.0), shuffle_lanes=True, empty_rate=0.15)
    return case


# FP32 edge cases

def facing(z, index=None, front=False):
    points = ((-1.0, -1.0, z), (1.0, -1.0, z), (0.0, 1.0, z))
    words = tri_words(flip(points) if front else points)
    return words if index is None else (words, index)


def scaled(x_scale, y_scale, z, apex=1.0):
    # det' of the back-facing shape is (2 + 2 * apex) * x_scale * y_scale
    return tri_words(((-x_scale, -y_scale, z), (x_scale, -y_scale, z), (0.0, apex * y_scale, z)))


def fraction_triangle(fraction, z):
    # Gives det' = 2 * (1 + fraction / 2^23) exactly
    return scaled(1.0, 1.0, z, apex=fraction / 2.0 ** 23)


def fp_groups():
    z_ray = raw_ray((0.0, 0.0, 0.0), (0.0, 0.0, 1.0), 1000.0, (0, 1, 2))
    groups = []

    def group(label, ray, triangles):
        groups.append((label, ray, triangles))

    # Facing and equal distances
    group("facing", z_ray, [
        facing(5.0), facing(5.0, front=True), facing(9.0), facing(2.0, front=True),
        (facing(5.0), 0x00000200), (facing(5.0), 0x00000100), (facing(5.0, front=True), 0x00000180),
        (facing(2.0), 0xFFFFFFFF), (facing(2.0, front=True), 0xFFFFFFFE),
        tri_words(((-1.0, -1.0, 3.0), (1.0, -1.0, 5.0), (0.0, 1.0, 7.0))),
        tri_words(((-1.0, -1.0, -3.0), (1.0, -1.0, -3.0), (0.0, 1.0, -3.0))),
    ])

    # Edges and vertices on the ray
    group("edges", z_ray, [
        tri_words(((0.0, -1.0, 5.0), (0.0, 1.0, 5.0), (2.0, 0.0, 5.0))),
        tri_words(((0.0, 1.0, 5.0), (0.0, -1.0, 5.0), (-2.0, 0.0, 5.0))),
        tri_words(((-1.0, 0.0, 4.0), (1.0, 0.0, 4.0), (0.0, 1.0, 4.0))),
        tri_words(((1.0, 0.0, 4.0), (-1.0, 0.0, 4.0), (0.0, -1.0, 4.0))),
        tri_words(((0.0, 0.0, 7.0), (1.0, -1.0, 7.0), (1.0, 1.0, 7.0))),
        tri_words(((0.0, 0.0, 7.0), (1.0, 1.0, 7.0), (1.0, -1.0, 7.0))),
        tri_words(((NEG_ZERO, -1.0, 6.0), (NEG_ZERO, 1.0, 6.0), (2.0, 0.0, 6.0))),
        tri_words(((DENORMAL, -1.0, 6.5), (NEG_DENORMAL, 1.0, 6.5), (-2.0, 0.0, 6.5))),
        tri_words(((0.0, 0.0, 1.0), (0.0, 0.0, 2.0), (1.0, 1.0, 3.0))),
        tri_words(((-1.0, 0.0, 4.0), (1.0, 0.0, 4.0), (2.0, 0.0, 4.0))),
        tri_words(((1.0, 1.0, 4.0), (2.0, 2.0, 5.0), (3.0, 3.0, 6.0))),
        tri_words(((-1.0, -1.0, 5.0), (1.0, 1.0, 5.0), (-1.0, 1.0, 5.0))),
        tri_words(((-1.0, -1.0, 5.0), (-1.0, 1.0, 5.0), (1.0, 1.0, 5.0))),
    ])

    # Zero numerator and bounds
    group("zero_t", z_ray, [
        facing(0.0), facing(0.0, front=True), tri_words(((-1.0, -1.0, NEG_ZERO),
                                                         (1.0, -1.0, NEG_ZERO),
                                                         (0.0, 1.0, NEG_ZERO))),
        tri_words(((-1.0, 1.0, NEG_ZERO), (1.0, 1.0, NEG_ZERO), (0.0, -1.0, NEG_ZERO))),
        facing(-1.0), facing(5.0),
    ])
    for tmax in (0.0, NEG_ZERO, DENORMAL, NEG_INF, QNAN, -1.0):
        ray = raw_ray((0.0, 0.0, 0.0), (0.0, 0.0, 1.0), tmax, (0, 1, 2))
        group("tmax_special", ray, [facing(0.0), facing(NEG_ZERO, front=True), facing(5.0)])
    for tmax in (5.0, next_down(5.0)):
        ray = raw_ray((0.0, 0.0, 0.0), (0.0, 0.0, 1.0), tmax, (0, 1, 2))
        group("bound", ray, [
            facing(5.0), facing(5.0, front=True), facing(next_up(5.0)), facing(next_down(5.0)),
            scaled(1.0, 1.0, 5.0, apex=0.5), scaled(1.0, 1.0, 5.0, apex=0.25),
            scaled(1.0, 1.0, 5.0, apex=0.75),
        ])

    # Reciprocal segments and fraction extremes
    fractions = [1, 2, 0xFFFF, 0x10000, 0x10001, 0x1FFFF, 0x3FFFFF, 0x400000, 0x400001,
                 0x555555, 0x2AAAAA, 0x7F0000, 0x7EFFFF, 0x7FFFFE, 0x7FFFFF, 0x14633]
    group("recip_fraction", z_ray, [fraction_triangle(f, 3.0) for f in fractions])
    far_ray = raw_ray((0.25, -0.125, -2.0), (0.0, 0.0, 1.0), 1.0e6, (0, 1, 2))
    group("recip_fraction", far_ray, [fraction_triangle(f, 1234.5) for f in fractions])

    # Reciprocal exponents near the top and bottom of the range
    group("recip_exponent", raw_ray((0.0, 0.0, 0.0), (0.0, 0.0, 1.0), POS_INF, (0, 1, 2)), [
        scaled(2.0 ** 62, 2.0 ** 62, 1.0),
        scaled(2.0 ** 62, 2.0 ** 63, 1.0),
        scaled(2.0 ** 62, 2.0 ** 62, 1.0, apex=0.5),
        scaled(2.0 ** 62, 2.0 ** 63, 1.0, apex=0.5),
        scaled(2.0 ** 61, 2.0 ** 62, 1.0, apex=0.5),
        scaled(2.0 ** 63, 2.0 ** 63, 2.0 ** -30),
        scaled(2.0 ** 64, 2.0 ** 64, 1.0),
        scaled(2.0 ** 62, 2.0 ** 62, 2.0 ** 10),
        tri_words(((0.0, 0.0, 1.0), (2.0 ** -63, -(2.0 ** -63), 1.0), (0.0, 2.0 ** -63, 1.0))),
        tri_words(((0.0, 0.0, 1.0), (1.5 * 2.0 ** -63, -(2.0 ** -63), 1.0),
                   (0.0, 2.0 ** -63, 1.0))),
        tri_words(((0.0, 0.0, 2.0 ** 100), (2.0 ** -63, -(2.0 ** -63), 2.0 ** 100),
                   (0.0, 2.0 ** -63, 2.0 ** 100))),
        tri_words(((0.0, 0.0, MAX_NORMAL), (1.5 * 2.0 ** -63, -(2.0 ** -63), MAX_NORMAL),
                   (0.0, 2.0 ** -63, MAX_NORMAL))),
        facing(MAX_NORMAL), facing(1.0e30),
        scaled(2.0 ** -63, 2.0 ** -63, 2.0 ** -63),
        scaled(1.0e-20, 1.0e-20, 5.0),
    ])

    # Infinite, NaN and subnormal inputs
    group("special_vertex", z_ray, [
        tri_words(((POS_INF, -1.0, 5.0), (1.0, -1.0, 5.0), (0.0, 1.0, 5.0))),
        tri_words(((-1.0, NEG_INF, 5.0), (1.0, -1.0, 5.0), (0.0, 1.0, 5.0))),
        tri_words(((-1.0, -1.0, POS_INF), (1.0, -1.0, 5.0), (0.0, 1.0, 5.0))),
        tri_words(((-1.0, -1.0, 5.0), (1.0, -1.0, 5.0), (0.0, 1.0, NEG_INF))),
        tri_words(((QNAN, -1.0, 5.0), (1.0, -1.0, 5.0), (0.0, 1.0, 5.0))),
        tri_words(((-1.0, -1.0, 5.0), (1.0, SNAN, 5.0), (0.0, 1.0, 5.0))),
        tri_words(((-1.0, -1.0, 5.0), (1.0, -1.0, 5.0), (0.0, 1.0, NEG_NAN))),
        tri_words(((DENORMAL, BIG_DENORMAL, 5.0), (1.0, -1.0, 5.0), (-1.0, 1.0, 5.0))),
        tri_words(((-1.0, -1.0, BIG_DENORMAL), (1.0, -1.0, DENORMAL), (0.0, 1.0, NEG_DENORMAL))),
        tri_words(((MIN_NORMAL, MIN_NORMAL, 5.0), (1.0, -1.0, 5.0), (-1.0, 1.0, 5.0))),
        tri_words(((-1.0e38, -1.0e38, 5.0), (1.0e38, -1.0e38, 5.0), (0.0, 1.0e38, 5.0))),
        tri_words(((-3.0e38, -1.0, 5.0), (3.0e38, -1.0, 5.0), (0.0, 1.0, 5.0))),
    ])
    special_rays = [
        ((POS_INF, 0.0, 0.0), (0.0, 0.0, 1.0), 1000.0),
        ((0.0, 0.0, NEG_INF), (0.0, 0.0, 1.0), 1000.0),
        ((QNAN, 0.0, 0.0), (0.0, 0.0, 1.0), 1000.0),
        ((DENORMAL, NEG_DENORMAL, BIG_DENORMAL), (0.0, 0.0, 1.0), 1000.0),
        ((NEG_ZERO, NEG_ZERO, NEG_ZERO), (NEG_ZERO, NEG_ZERO, 1.0), 1000.0),
        ((0.0, 0.0, 0.0), (DENORMAL, NEG_DENORMAL, 1.0), 1000.0),
        ((0.0, 0.0, 0.0), (POS_INF, 0.0, 1.0), 1000.0),
        ((0.0, 0.0, 0.0), (0.0, QNAN, 1.0), 1000.0),
        ((0.0, 0.0, 0.0), (0.0, 0.0, NEG_ZERO), 1000.0),
        ((0.0, 0.0, 0.0), (0.0, 0.0, DENORMAL), 1000.0),
        ((0.0, 0.0, 0.0), (0.0, 0.0, 1.0e-30), 1000.0),
        ((0.0, 0.0, 0.0), (0.0, 0.0, 1.0e30), 1.0e38),
        ((1.0e30, 1.0e30, 1.0e30), (0.0, 0.0, 1.0), 1000.0),
        ((0.5, 0.25, -1.0e-30), (0.0, 0.0, 1.0), 1000.0),
    ]
    for origin, shear, tmax in special_rays:
        ray = raw_ray(origin, shear, tmax, (0, 1, 2))
        group("special_ray", ray, [facing(5.0), facing(5.0, front=True), facing(0.0),
                                   tri_words(((0.0, -1.0, 5.0), (0.0, 1.0, 5.0),
                                              (2.0, 0.0, 5.0)))])

    # Axis permutations, index 3 and reversed direction
    y_ray = raw_ray((0.0, 0.0, 0.0), (0.0, 0.0, 1.0), 1000.0, (3, 0, 1))
    group("axes", y_ray, [
        tri_words(((-1.0, 5.0, -1.0), (0.0, 5.0, 1.0), (1.0, 5.0, -1.0))),
        tri_words(((-1.0, 5.0, -1.0), (1.0, 5.0, -1.0), (0.0, 5.0, 1.0))),
        tri_words(((0.0, 4.0, -1.0), (0.0, 4.0, 1.0), (2.0, 4.0, 0.0))),
    ])
    group("axes", raw_ray((0.0, 0.0, 0.0), (0.0, 0.0, 1.0), 1000.0, (0, 1, 3)),
          [facing(5.0), facing(5.0, front=True)])
    group("axes", raw_ray((0.0, 0.0, 10.0), (NEG_ZERO, NEG_ZERO, -1.0), 1000.0, (1, 0, 2)),
          [facing(5.0), facing(5.0, front=True), facing(10.0), facing(12.0)])
    group("axes", raw_ray((0.0, 0.0, 0.0), (0.0, 0.0, 1.0), 1000.0, (3, 3, 3)),
          [facing(5.0), facing(5.0, front=True)])

    # Repeat the bound and reciprocal groups front-facing, for culling mode 1
    for label, ray, triangles in list(groups):
        if label in ("bound", "recip_fraction", "recip_exponent"):
            group(label, ray, [flip_words(words) for words in triangles])
    return groups


def build_fp(cull_mode):
    case = CaseBuilder(f"fp_cull{cull_mode}", 0x4B000010, cull_mode=cull_mode)
    rng = case.rng
    groups = fp_groups()
    warps = 4

    # Place the edge rays in lanes, then fill the rest with rays near the z axis
    lanes = [[] for _ in range(warps)]
    for number, entry in enumerate(groups):
        lanes[number % warps].append(entry)
    pool = [words for _, _, triangles in groups for words in triangles]
    pool = [entry[0] if len(entry) == 2 else entry for entry in pool]
    for warp in range(warps):
        rays = []
        for lane in range(model.LANES_PER_WARP):
            if lane < len(lanes[warp]):
                ray = lanes[warp][lane][1]
                rays.append(model.Ray(ray.origin, ray.shear, ray.tmax, ray.axes, warp, lane))
                continue
            origin = (rng.uniform(-2.0, 2.0), rng.uniform(-2.0, 2.0), rng.uniform(-8.0, -1.0))
            target = (rng.uniform(-0.8, 0.8), rng.uniform(-0.8, 0.8), 5.0)
            direction = add(target, scale(origin, -1.0))
            rays.append(watertight_ray(origin, direction, rng.choice([1.0e3, 12.0]), warp, lane))
        case.load(rays)

    # One node result per edge group, then every ray against a mixed leaf
    for warp in range(warps):
        for lane, (_, _, triangles) in enumerate(lanes[warp]):
            for start in range(0, len(triangles), 16):
                case.node(warp, 1 << lane, triangles[start:start + 16])
    for warp in range(warps):
        case.node(warp, FULL_MASK, rng.sample(pool, 16), end=True)
    return case


# Design-review case

def at_depth(bundle, lane, depth, radius=0.2):
    u, v = bundle.coords[lane]
    corners = ((u - radius, v - radius), (u + radius, v - radius), (u, v + radius))
    return tuple(bundle.point(cu, cv, depth) for cu, cv in corners)


def build_review():
    case = CaseBuilder("review", 0x4B000020, flags=1)
    rng = case.rng
    bundles = {warp: random_bundle(rng, warp) for warp in range(8)}
    for warp in range(8):
        case.load(bundles[warp].rays)

    def hit_leaf(warp, lane, depth):
        while True:
            bundle = bundles[warp]
            u, v = bundle.coords[lane]
            points = small_triangle(rng, bundle, u, v, depth, 0.1)
            if model.intersect(case.ray(warp, lane), model.Triangle(tri_words(points), 0),
                               case.cull_mode).hit:
                return points

    def dense(warp, count=8):
        case.node(warp, random_mask(rng, rng.randint(12, 32)),
                  leaf(rng, bundles[warp], count, (0.7, 1.9), (2.0, 60.0)))

    # Warp 0 holds one test in its only node result, which hits
    case.node(0, 1 << 9, [hit_leaf(0, 9, 20.0)], end=True)

    # Warp 1 sends every hit to lane 13, in both distance orders and with ties
    ray_lane = 13
    bundle = bundles[1]
    case.node(1, 1 << ray_lane, [at_depth(bundle, ray_lane, 60.0 - k) for k in range(16)])
    dense(2)
    case.node(1, 1 << ray_lane, [at_depth(bundle, ray_lane, 20.0 + k) for k in range(16)])
    tie = at_depth(bundle, ray_lane, 15.0)
    case.node(1, 1 << ray_lane, [(tie, 0x00003000 - k) for k in range(8)]
              + [(tie, 0x00004000 + k) for k in range(8)])
    dense(3)
    tie = at_depth(bundle, ray_lane, 12.0)
    case.node(1, 1 << ray_lane, [(tie, 0x00002000 + 0x10 * (k % 2) - k) for k in range(12)]
              + [at_depth(bundle, ray_lane, 12.0 + 0.5 * k) for k in range(4)])
    case.node(1, 1 << ray_lane, [(tie, 0x00000010), at_depth(bundle, ray_lane, 30.0)], end=True)

    # Warp 2 drains, relaunches with an empty first node result, and relaunches again
    dense(2)
    case.node(2, 1 << 4, [hit_leaf(2, 4, 7.0)], end=True)
    bundles[2] = random_bundle(rng, 2)
    case.load(bundles[2].rays)
    case.node(2, 0, [], end=True)
    bundles[2] = random_bundle(rng, 2)
    case.load(bundles[2].rays)
    dense(4)
    case.node(2, 0, leaf(rng, bundles[2], 3, (0.7, 1.9), (2.0, 60.0)))
    case.node(2, FULL_MASK, [])
    dense(2)
    case.node(2, 1 << 31, [hit_leaf(2, 31, 3.0)], end=True)

    # Warps 3 to 7 carry dense traffic and end with a single closest hit
    for warp in (3, 4, 5, 6, 7):
        dense(warp, 10)
    for warp in (3, 4, 5, 6, 7):
        dense(warp, 6)
        lane = rng.randrange(model.LANES_PER_WARP)
        case.node(warp, 1 << lane, [hit_leaf(warp, lane, 1.5)], end=True)
    return case


BUILDERS = {
    "workload": build_workload,
    "sparse": build_sparse,
    "backpressure": build_backpressure,
    "fp_cull0": lambda: build_fp(0),
    "fp_cull1": lambda: build_fp(1),
    "fp_cull2": lambda: build_fp(2),
    "review": build_review,
    "reset_traffic": build_reset_traffic,
    "reset_after": build_reset_after,
    "random": build_random,
}


# Output

def coverage():
    # Count the edge conditions that a case reaches
    counts = Counter()

    def observe(node, ray, triangle, test, dist):
        values = test.values
        if test.det_prime == 0:
            counts["det'=0"] += 1
        if any(values[name] & 0x7FFFFFFF == 0 for name in ("u", "v", "w")) and test.det_prime:
            counts["edge=0"] += 1
        if any(model.is_nan(values[name]) for name in ("u", "v", "w", "det", "t")):
            counts["nan"] += 1
        if not test.hit:
            return
        if test.t_prime & 0x7FFFFFFF == 0:
            counts["T'=0"] += 1
        if test.t_prime == values["bound"]:
            counts["T'=bound"] += 1
        biased = test.det_prime >> 23
        if biased == 255:
            counts["recip inf"] += 1
        elif test.det_prime & 0x7FFFFF == 0:
            counts["recip pow2"] += 1
        if 252 <= biased <= 254:
            counts["recip e>=252"] += 1
        if dist == model.QNAN:
            counts["t nan"] += 1
        if dist == model.POS_INF:
            counts["t inf"] += 1
        if dist == 0x80000000:
            counts["t -0"] += 1

    return counts, observe


def write_case(case, table, folder):
    events = {}
    counts, observe = coverage()
    outcome = model.run(case.launches, case.triangles, case.nodes, case.cull_mode, table,
                        events=events, observer=observe)
    meta = [len(case.launches), len(case.triangles), len(case.nodes), len(outcome.results),
            case.cull_mode, outcome.tests, case.flags, case.seed, outcome.hits]

    # Write the five files
    os.makedirs(folder, exist_ok=True)
    model.write_hex(os.path.join(folder, "meta.hex"), meta, 8)
    model.write_hex(os.path.join(folder, "launch.hex"), [r.beat() for r in case.launches], 64)
    model.write_hex(os.path.join(folder, "tri.hex"), [t.beat() for t in case.triangles], 88)
    model.write_hex(os.path.join(folder, "node.hex"), [n.beat() for n in case.nodes], 16)
    model.write_hex(os.path.join(folder, "result.hex"),
                    [model.result_word(beat) for beat in outcome.results], 65)

    # Read the files back through the model
    _, problems = model.check_case(folder, table)
    if problems:
        raise SystemExit(f"{case.name}: written files disagree with the model: {problems[0]}")
    counts.update({name: value for name, value in events.items()})
    return meta, outcome, counts


def summary(meta, outcome):
    rate = 100.0 * outcome.hits / max(outcome.tests, 1)
    return (f"launch {meta[0]:4d}  tri {meta[1]:4d}  node {meta[2]:4d}  "
            f"result {meta[3]:4d}  tests {meta[5]:5d}  hits {meta[8]:5d} ({rate:4.1f}%)  "
            f"records hit {outcome.records_hit}")


def generate(names, table, out):
    for name in names:
        folder = os.path.join(out, name)
        case = BUILDERS[name]()
        meta, outcome, counts = write_case(case, table, folder)
        print(f"wrote {os.path.relpath(folder):24s} " + summary(meta, outcome))
        if name.startswith("fp_"):
            print("  " + ", ".join(f"{key} {value}" for key, value in sorted(counts.items())))


def meta_difference(fresh, kept):
    # Name the meta fields that changed, or the line count when it changed
    with open(fresh) as handle:
        want = [line.strip() for line in handle if line.strip()]
    with open(kept) as handle:
        have = [line.strip() for line in handle if line.strip()]
    if len(have) != len(want):
        return f"{len(have)} lines kept, {len(want)} expected"
    names = [name for name, a, b in zip(model.META_FIELDS, want, have) if a != b]
    return "fields " + ", ".join(names)


def main():
    parser = argparse.ArgumentParser(description="Write the testbench case folders.")
    parser.add_argument("names", nargs="*", help="cases to write (default all)")
    parser.add_argument("--out", default=CASES, help="folder that receives the case folders")
    parser.add_argument("--table", help="reciprocal table (default model/recip_table.csv)")
    parser.add_argument("--check", action="store_true",
                        help="regenerate into a scratch folder and compare with --out")
    args = parser.parse_args()
    names = args.names or list(BUILDERS)
    unknown = [name for name in names if name not in BUILDERS]
    if unknown:
        parser.error(f"unknown case {unknown[0]}")

    try:
        table = model.load_table(args.table)
    except model.TableError as error:
        print(f"error: {error}", file=sys.stderr)
        return 1

    if not args.check:
        generate(names, table, args.out)
        return 0

    # Compare a fresh generation with the committed folders
    scratch = tempfile.mkdtemp(prefix="kunene_cases_")
    try:
        generate(names, table, scratch)
        different = 0
        for name in names:
            for file_name in ("meta.hex", "launch.hex", "tri.hex", "node.hex", "result.hex"):
                fresh = os.path.join(scratch, name, file_name)
                kept = os.path.join(args.out, name, file_name)
                if not os.path.exists(kept) or not filecmp.cmp(fresh, kept, shallow=False):
                    print(f"{name}/{file_name}: differs from a fresh generation")
                    different += 1
                    if file_name == "meta.hex" and os.path.exists(kept):
                        print("  " + meta_difference(fresh, kept))
        print(f"{5 * len(names) - different} files match, {different} differ")
        return 1 if different else 0
    finally:
        shutil.rmtree(scratch)


if __name__ == "__main__":
    sys.exit(main())
