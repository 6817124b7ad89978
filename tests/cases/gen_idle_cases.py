#!/usr/bin/env python3
# Idle flag case generator

import argparse
import filecmp
import os
import shutil
import sys
import tempfile

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
sys.path.insert(0, os.path.join(ROOT, "model"))

import gen_cases  # noqa: E402
import kunene_model as model  # noqa: E402

MODES = (1, 2)
FILES = ("meta.hex", "launch.hex", "tri.hex", "node.hex", "result.hex")


def one_mode_triangle(case, bundle, ray, hit_first):
    # Draw a triangle on the ray that hits in mode 1 alone or in mode 2 alone
    rng = case.rng
    u, v = bundle.coords[ray.lane]
    while True:
        points = gen_cases.small_triangle(rng, bundle, u, v, rng.uniform(2.0, 60.0),
                                          rng.uniform(0.05, 0.3))
        triangle = model.Triangle(gen_cases.tri_words(points), 0)
        hits = [model.intersect(ray, triangle, mode).hit for mode in MODES]
        if hits == [hit_first, not hit_first]:
            return points


def build_sweep(cull_mode):
    # Give every ray of one warp its own node result with one triangle, so
    # that each record tells in which mode its test ran. Tests alternate
    # between hits in mode 1 and hits in mode 2 in node order.
    case = gen_cases.CaseBuilder(f"idle_cull{cull_mode}", 0x4B000030, cull_mode=cull_mode)
    bundle = gen_cases.random_bundle(case.rng, 3)
    rays = case.load(bundle.rays)
    order = list(range(model.LANES_PER_WARP))
    case.rng.shuffle(order)
    for position, lane in enumerate(order):
        points = one_mode_triangle(case, bundle, rays[lane], position % 2 == 0)
        case.node(3, 1 << lane, [points], end=position == len(order) - 1)
    return case


def build_one(cull_mode):
    # One test that hits in mode 1 and misses in mode 2
    case = gen_cases.CaseBuilder(f"idle_one_cull{cull_mode}", 0x4B000031, cull_mode=cull_mode)
    bundle = gen_cases.random_bundle(case.rng, 5)
    rays = case.load(bundle.rays)
    lane = case.rng.randrange(model.LANES_PER_WARP)
    points = one_mode_triangle(case, bundle, rays[lane], True)
    case.node(5, 1 << lane, [points], end=True)
    return case


BUILDERS = [build_sweep, build_one]
NAMES = [f"{prefix}{mode}" for prefix in ("idle_cull", "idle_one_cull") for mode in MODES]


def generate(table, out):
    # The draws do not depend on the mode, so both folders of a pair hold the same streams
    for builder in BUILDERS:
        for mode in MODES:
            case = builder(mode)
            folder = os.path.join(out, case.name)
            meta, outcome, _ = gen_cases.write_case(case, table, folder)
            print(f"wrote {case.name}: {gen_cases.summary(meta, outcome)}")


def main():
    parser = argparse.ArgumentParser(description="Write the idle flag case folders.")
    parser.add_argument("--out", default=HERE, help="folder that receives the case folders")
    parser.add_argument("--check", action="store_true",
                        help="regenerate into a scratch folder and compare with --out")
    args = parser.parse_args()
    table = model.load_table()
    if not args.check:
        generate(table, args.out)
        return 0

    # Compare a fresh generation with the kept folders
    scratch = tempfile.mkdtemp(prefix="kunene_idle_")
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
