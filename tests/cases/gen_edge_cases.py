#!/usr/bin/env python3
# Edge case generator

import argparse
import filecmp
import os
import shutil
import struct
import sys
import tempfile

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
sys.path.insert(0, os.path.join(ROOT, "model"))

import gen_cases  # noqa: E402
import kunene_model as model  # noqa: E402

FILES = ("meta.hex", "launch.hex", "tri.hex", "node.hex", "result.hex")
LANES = model.LANES_PER_WARP
TINY = 2.0 ** -126


def value(word):
    return struct.unpack("<f", struct.pack("<I", word))[0]


def hitting_triangle(case, ray, draw):
    # Draw until the model gives a hit for the ray
    while True:
        points = draw()
        triangle = model.Triangle(gen_cases.tri_words(points), 0)
        if model.intersect(ray, triangle, case.cull_mode).hit:
            return points


def copies(ray, warp, first, count):
    return [model.Ray(ray.origin, ray.shear, ray.tmax, ray.axes, warp, lane)
            for lane in range(first, first + count)]


def lane_mask(first, count):
    return ((1 << count) - 1) << first


def tie_triangles(case, table, count):
    # Find flat-edged triangles whose distance product is an exact tie that rounds down to even.
    # With B and C at the origin's depth, T' is U * Az with U = -1, so T' keeps the short mantissa of
    # Az while det' takes the fraction of the other two edges.
    rng = case.rng
    ray = gen_cases.raw_ray((0.0, 0.0, 0.0), (0.0, 0.0, 1.0), 1000.0, (0, 1, 2))
    found = []
    while len(found) < count:
        a = rng.randrange(1, 1 << 18) / float(1 << 18)
        b = rng.randrange(1, 1 << 18) / float(1 << 18)
        depth = rng.choice([1.5, 1.25, 3.0, 0.75])
        points = ((-a, -b, depth), (1.0, -1.0, 0.0), (0.0, 1.0, 0.0))
        test = model.intersect(ray, model.Triangle(gen_cases.tri_words(points), 0), case.cull_mode)
        if not test.hit:
            continue
        recip = model.reciprocal(test.det_prime, table)
        _, _, t_mantissa, _ = model.decode(test.t_prime)
        _, _, r_mantissa, _ = model.decode(recip)
        product = t_mantissa * r_mantissa
        shift = product.bit_length() - 24
        rest = product & ((1 << shift) - 1)
        if rest == 1 << (shift - 1) and not (product >> shift) & 1:
            found.append(points)
    return ray, found


def steep_ray(rng, warp, lane):
    # A ray whose z axis is not its largest direction component, so both shear constants exceed 1
    axes = rng.choice([(0, 1, 2), (1, 2, 0), (2, 0, 1), (1, 0, 2), (0, 2, 1), (0, 1, 3)])
    shear = (rng.choice([-1.0, 1.0]) * rng.uniform(2.0, 60.0),
             rng.choice([-1.0, 1.0]) * rng.uniform(2.0, 60.0),
             rng.choice([-1.0, 1.0]) * rng.uniform(0.25, 4.0))
    origin = tuple(rng.uniform(-20.0, 20.0) for _ in range(3))
    return gen_cases.raw_ray(origin, shear, 1.0e4, axes, warp, lane)


def on_steep_ray(rng, ray):
    # A small triangle across the ray at a random depth along its z axis
    kx, ky, kz = (model.axis(k) for k in ray.axes)
    origin = [value(word) for word in ray.origin]
    shear = [value(word) for word in ray.shear]
    depth = rng.uniform(1.0, 20.0) * (1.0 if shear[2] > 0 else -1.0)
    radius = rng.uniform(0.5, 2.0)
    corners = [(1.0, 0.0), (-0.5, 0.8660254037844386), (-0.5, -0.8660254037844386)]
    points = []
    for cu, cv in corners:
        point = [0.0, 0.0, 0.0]
        point[kz] = origin[kz] + depth
        point[kx] = origin[kx] + shear[0] * depth + radius * (cu + rng.uniform(-0.2, 0.2))
        point[ky] = origin[ky] + shear[1] * depth + radius * (cv + rng.uniform(-0.2, 0.2))
        points.append(tuple(point))
    points = tuple(points)
    return gen_cases.flip(points) if rng.random() < 0.5 else points


def build_fp_limits(table):
    # Rays in four adjacent lanes share a node result, so that both test lanes run each test
    case = gen_cases.CaseBuilder("fp_limits", 0x4B000040)
    rng = case.rng
    rays = []
    nodes = []

    # Products of infinity and a value below 1, with each vertex in turn far beyond the others
    infinite = gen_cases.raw_ray((0.0, 0.0, 0.0), (0.0, 0.0, 2.0 ** 100), gen_cases.POS_INF, (0, 1, 2))
    corners = [(-0.5, -0.5), (0.5, -0.5), (0.0, 0.5)]
    for far in range(3):
        points = tuple((x, y, 2.0 ** 30 if vertex == far else 1.0) for vertex, (x, y) in enumerate(corners))
        nodes.append((0, lane_mask(len(rays), 4), points))
        rays.extend(copies(infinite, 0, len(rays), 4))

    # Vertex depths whose difference from the origin is below the normal range
    low = gen_cases.raw_ray((0.0, 0.0, 3.0 * TINY), (0.0, 0.0, 1.0), 1000.0, (0, 1, 2))
    for points in (((-1.0, -1.0, 3.5 * TINY), (1.0, -1.0, 3.0 * TINY), (0.0, 1.0, 3.0 * TINY)),
                   ((0.0, 1.0, 3.5 * TINY), (-1.0, -1.0, 3.0 * TINY), (1.0, -1.0, 3.0 * TINY))):
        nodes.append((0, lane_mask(len(rays), 4), points))
        rays.extend(copies(low, 0, len(rays), 4))

    # Distance products that tie exactly between two values
    tie_ray, ties = tie_triangles(case, table, LANES - len(rays))
    for points in ties:
        nodes.append((0, 1 << len(rays), points))
        rays.extend(copies(tie_ray, 0, len(rays), 1))
    case.load(rays)

    # Vertices close to an origin off zero, so that the translations cancel leading bits
    near = gen_cases.raw_ray((1.0, 1.0, 1.0), (0.0, 0.0, 1.0), 1000.0, (0, 1, 2))
    case.load(copies(near, 1, 0, LANES))
    for number in range(LANES // 2):
        scale = 2.0 ** -(8 + number)

        def draw():
            points = ((1.0 - scale * rng.uniform(0.5, 1.5), 1.0 - scale * rng.uniform(0.5, 1.5),
                       1.0 + scale * rng.uniform(0.5, 3.0)),
                      (1.0 + scale * rng.uniform(0.5, 1.5), 1.0 - scale * rng.uniform(0.5, 1.5),
                       1.0 + scale * rng.uniform(0.5, 3.0)),
                      (1.0 + scale * rng.uniform(-0.3, 0.3), 1.0 + scale * rng.uniform(0.5, 1.5),
                       1.0 + scale * rng.uniform(0.5, 3.0)))
            return gen_cases.flip(points) if rng.random() < 0.5 else points

        nodes.append((1, lane_mask(2 * number, 2), hitting_triangle(case, near, draw)))

    # Shear constants above 1 in every ray bank
    steep = [steep_ray(rng, 2, lane) for lane in range(LANES)]
    case.load(steep)
    for lane, ray in enumerate(steep):
        nodes.append((2, 1 << lane, hitting_triangle(case, ray, lambda: on_steep_ray(rng, ray))))

    # Close each warp with its last node result
    last = {warp: position for position, (warp, _, _) in enumerate(nodes)}
    for position, (warp, mask, points) in enumerate(nodes):
        case.node(warp, mask, [points], end=last[warp] == position)
    return case


def build_slot_reuse(table):
    # Two warps with one test per ray, which the bench sends ahead of their triangles
    case = gen_cases.CaseBuilder("slot_reuse", 0x4B000041)
    rng = case.rng
    for warp in (4, 5):
        bundle = gen_cases.random_bundle(rng, warp)
        rays = case.load(bundle.rays)
        order = list(range(LANES))
        rng.shuffle(order)
        for position, lane in enumerate(order):
            u, v = bundle.coords[lane]
            points = hitting_triangle(case, rays[lane], lambda: gen_cases.small_triangle(
                rng, bundle, u, v, rng.uniform(2.0, 60.0), rng.uniform(0.05, 0.3)))
            case.node(warp, 1 << lane, [points], end=position == LANES - 1)
    return case


def build_held_launch(table):
    # Warp 2 loads again while warp 3 runs. The first launch of warp 3's next load is held until
    # warp 3 has drained, and the 32nd launch of warp 2 is accepted behind it.
    case = gen_cases.CaseBuilder("held_launch", 0x4B000042)
    rng = case.rng
    last_lane = LANES - 1

    # Warp 2, first load, one test on its last lane
    first = gen_cases.random_bundle(rng, 2)
    first_rays = case.load(first.rays)
    u, v = first.coords[last_lane]
    points = hitting_triangle(case, first_rays[last_lane], lambda: gen_cases.small_triangle(
        rng, first, u, v, rng.uniform(2.0, 60.0), 0.1))
    case.node(2, 1 << last_lane, [points], end=True)

    # Warp 3, a long load
    busy = gen_cases.random_bundle(rng, 3)
    case.load(busy.rays)
    for number in range(4):
        case.node(3, gen_cases.random_mask(rng, 30),
                  gen_cases.leaf(rng, busy, 1, (0.7, 1.9), (2.0, 60.0)), end=number == 3)
    launches_before = len(case.launches)

    # Warp 2, second load, whose last-lane ray is missed by the first load's ray of that lane
    second = gen_cases.random_bundle(rng, 2)
    second_rays = case.load(second.rays)
    u, v = second.coords[last_lane]
    while True:
        points = hitting_triangle(case, second_rays[last_lane], lambda: gen_cases.small_triangle(
            rng, second, u, v, rng.uniform(2.0, 60.0), 0.1))
        triangle = model.Triangle(gen_cases.tri_words(points), 0)
        if not model.intersect(first_rays[last_lane], triangle, case.cull_mode).hit:
            break
    case.node(2, 1 << last_lane, [points], end=True)

    # Warp 3, next load
    again = gen_cases.random_bundle(rng, 3)
    case.load(again.rays)
    case.node(3, 1 << 5, gen_cases.leaf(rng, again, 2, (0.7, 1.9), (2.0, 60.0)), end=True)

    # Put warp 3's first launch of its next load between warp 2's 31st and 32nd
    warp2 = case.launches[launches_before:launches_before + LANES]
    warp3 = case.launches[launches_before + LANES:]
    case.launches[launches_before:] = warp2[:-1] + warp3[:1] + warp2[-1:] + warp3[1:]
    return case


BUILDERS = [build_fp_limits, build_slot_reuse, build_held_launch]
NAMES = ["fp_limits", "slot_reuse", "held_launch"]


def generate(table, out):
    for builder in BUILDERS:
        case = builder(table)
        folder = os.path.join(out, case.name)
        meta, outcome, _ = gen_cases.write_case(case, table, folder)
        print(f"wrote {case.name}: {gen_cases.summary(meta, outcome)}")


def main():
    parser = argparse.ArgumentParser(description="Write the edge case folders.")
    parser.add_argument("--out", default=HERE, help="folder that receives the case folders")
    parser.add_argument("--check", action="store_true",
                        help="regenerate into a scratch folder and compare with --out")
    args = parser.parse_args()
    table = model.load_table()
    if not args.check:
        generate(table, args.out)
        return 0

    # Compare a fresh generation with the kept folders
    scratch = tempfile.mkdtemp(prefix="kunene_edge_")
    try:
        generate(table, scratch)
        different = 0
        for case_name in NAMES:
            for name in FILES:
                fresh = os.path.join(scratch, case_name, name)
                kept = os.path.join(args.out, case_name, name)
                if not os.path.exists(kept) or not filecmp.cmp(fresh, kept, shallow=False):
                    print(f"{case_name}/{name}: differs from a fresh generation")
                    different += 1
        print(f"{len(NAMES) * len(FILES) - different} files match, {different} differ")
        return 1 if different else 0
    finally:
        shutil.rmtree(scratch)


if __name__ == "__main__":
    sys.exit(main())
