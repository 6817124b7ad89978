# Reference model checks

import os
import random
import re
import shutil
import struct
import subprocess
import sys
from fractions import Fraction

import numpy as np
import pytest

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)

import kunene_model as model  # noqa: E402

ROOT = os.path.dirname(HERE)
CASES = os.path.join(ROOT, "tests", "cases")
CASE_NAMES = ["workload", "sparse", "backpressure", "fp_cull0", "fp_cull1", "fp_cull2",
              "review", "reset_traffic", "reset_after", "random"]


def f32(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


def value(bits):
    return struct.unpack("<f", struct.pack("<I", bits))[0]


@pytest.fixture(scope="module")
def table():
    return model.load_table()


# Hand-worked FP32 results

ADD_CASES = [
    (0x3F800000, 0x40000000, 0x40400000),   # 1 + 2 = 3
    (0x3F800000, 0x33800000, 0x3F800000),   # 1 + 2^-24 ties to even, stays 1
    (0x3F800001, 0x33800000, 0x3F800002),   # odd last bit ties up
    (0x3F800000, 0x34400000, 0x3F800002),   # 1 + 1.5 * 2^-23 rounds up
    (0x3F800000, 0xBF800000, 0x00000000),   # x - x = +0
    (0x80000000, 0x80000000, 0x80000000),   # -0 + -0 = -0
    (0x80000000, 0x00000000, 0x00000000),   # -0 + +0 = +0
    (0x80000001, 0x00000001, 0x00000000),   # subnormals are zeros
    (0x80000001, 0x80000001, 0x80000000),
    (0x3F800000, 0x007FFFFF, 0x3F800000),   # 1 + subnormal = 1
    (0x00C00000, 0x80800000, 0x00000000),   # 1.5 * 2^-126 - 2^-126 = 2^-127, flushed
    (0x80C00000, 0x00800000, 0x80000000),   # flushed with the sign of the exact result
    (0x01000000, 0x80800000, 0x00800000),   # 2^-125 - 2^-126 = 2^-126 stays normal
    (0x7F7FFFFF, 0x73000000, 0x7F800000),   # max + half ulp ties up to infinity
    (0x7F7FFFFF, 0x72FFFFFF, 0x7F7FFFFF),   # just below the tie stays finite
    (0xFF7FFFFF, 0xF3000000, 0xFF800000),
    (0x7F800000, 0xFF800000, 0x7FC00000),   # inf - inf
    (0x7F800000, 0x7F800000, 0x7F800000),
    (0xFF800000, 0x3F800000, 0xFF800000),
    (0x7F800001, 0x3F800000, 0x7FC00000),   # every NaN becomes the canonical NaN
    (0xFFFFFFFF, 0x7F800000, 0x7FC00000),
    (0x4B800000, 0xBF800000, 0x4B7FFFFF),   # 2^24 - 1 is exact
    (0x4B800000, 0x3F800000, 0x4B800000),   # 2^24 + 1 ties to even
]

MUL_CASES = [
    (0x3FC00000, 0x3FC00000, 0x40100000),   # 1.5 * 1.5 = 2.25
    (0x3F7FFFFF, 0x00800000, 0x00000000),   # (1 - 2^-24) * 2^-126 is tiny after rounding
    (0x3F7FFFFE, 0x00800001, 0x00800000),   # tiny before rounding, normal after
    (0x3F000000, 0x00800000, 0x00000000),   # 2^-127 flushed
    (0xBF000000, 0x00800000, 0x80000000),
    (0x7F7FFFFF, 0x40000000, 0x7F800000),   # overflow
    (0xFF7FFFFF, 0x40000000, 0xFF800000),
    (0x00000000, 0x7F800000, 0x7FC00000),   # 0 * inf
    (0x00000001, 0xFF800000, 0x7FC00000),   # subnormal * inf is 0 * inf
    (0x80000000, 0x3F800000, 0x80000000),   # signs XOR for zeros
    (0x80000000, 0x80000000, 0x00000000),
    (0x00400000, 0xBF800000, 0x80000000),   # subnormal input keeps its sign as zero
    (0xFF800000, 0xBF800000, 0x7F800000),
    (0x7FC00000, 0x00000000, 0x7FC00000),
    (0x3F800001, 0x3F800001, 0x3F800002),   # (1 + 2^-23)^2 rounds down
    (0x3F800003, 0x3F800003, 0x3F800006),
]


@pytest.mark.parametrize("a, b, expected", ADD_CASES)
def test_add_hand_values(a, b, expected):
    assert model.fp_add(a, b) == expected
    assert model.fp_add(b, a) == expected


@pytest.mark.parametrize("a, b, expected", MUL_CASES)
def test_mul_hand_values(a, b, expected):
    assert model.fp_mul(a, b) == expected
    assert model.fp_mul(b, a) == expected


def test_sub_is_add_of_negation():
    assert model.fp_sub(0x40400000, 0x3F800000) == 0x40000000
    assert model.fp_sub(0x00000000, 0x00000000) == 0x00000000
    assert model.fp_sub(0x80000000, 0x00000000) == 0x80000000
    assert model.fp_sub(0x00000000, 0x80000000) == 0x00000000
    assert model.fp_sub(0x7F800000, 0x7F800000) == 0x7FC00000
    assert model.fp_sub(0x3F800000, 0x3F800000) == 0x00000000


def test_flush_events_are_counted():
    events = {}
    model.fp_mul(0x3F000000, 0x00800000, events)
    model.fp_mul(0x7F7FFFFF, 0x40000000, events)
    assert events == {"flush": 1, "overflow": 1}


def test_comparisons():
    pos_zero, neg_zero, one, nan = 0x00000000, 0x80000000, 0x3F800000, 0x7FC00000
    assert not model.fp_lt(neg_zero, pos_zero)
    assert model.fp_le(neg_zero, pos_zero) and model.fp_ge(neg_zero, pos_zero)
    assert model.fp_lt(0xBF800000, neg_zero)
    assert model.fp_gt(0x7F800000, 0x7F7FFFFF)
    assert model.fp_le(0x7F800000, 0x7F800000)
    for other in (pos_zero, one, nan, 0x7F800000):
        assert not model.fp_lt(nan, other) and not model.fp_le(nan, other)
        assert not model.fp_gt(other, nan) and not model.fp_ge(other, nan)


# Agreement with numpy where the flush rules do not matter

def random_normal(rng):
    sign = rng.getrandbits(1) << 31
    exponent = rng.choice([rng.randint(1, 254), rng.randint(100, 154), rng.randint(120, 134)])
    return sign | exponent << 23 | rng.getrandbits(23)


def numpy_agrees(bits):
    # Only normal results above the smallest normal are compared, because
    # numpy rounds subnormal results on a coarser grid
    magnitude = bits & 0x7FFFFFFF
    return 0x00800000 < magnitude < 0x7F800000


@pytest.mark.parametrize("operation", ["add", "sub", "mul"])
def test_against_numpy(operation):
    rng = random.Random(17)
    ops = {"add": (model.fp_add, np.add), "sub": (model.fp_sub, np.subtract),
           "mul": (model.fp_mul, np.multiply)}
    ours, theirs = ops[operation]
    a = np.array([random_normal(rng) for _ in range(20000)], dtype=np.uint32)
    b = np.array([random_normal(rng) for _ in range(20000)], dtype=np.uint32)
    if operation != "mul":
        # Give half of the sums close exponents so that cancellation happens
        b[::2] = (a[::2] & 0x80000000) ^ (a[::2] & 0x7F800000) ^ 0x80000000 \
            | (b[::2] & 0x007FFFFF)
    with np.errstate(all="ignore"):
        expected = theirs(a.view(np.float32), b.view(np.float32)).view(np.uint32)
    compared = 0
    for x, y, want in zip(a.tolist(), b.tolist(), expected.tolist()):
        if not numpy_agrees(want):
            continue
        assert ours(x, y) == want, f"{operation} 0x{x:08x} 0x{y:08x}"
        compared += 1
    assert compared > 15000


def test_numpy_differs_only_by_flush():
    # The cases where numpy keeps a subnormal or rounds up to the smallest normal
    with np.errstate(all="ignore"):
        gradual = (np.array([0x3F7FFFFF], np.uint32).view(np.float32)
                   * np.array([0x00800000], np.uint32).view(np.float32)).view(np.uint32)
    assert gradual[0] == 0x00800000
    assert model.fp_mul(0x3F7FFFFF, 0x00800000) == 0x00000000


# Reciprocal

def test_table_widths(table):
    assert len(table) == 128
    for c0, c1, c2 in table:
        assert c0 < 1 << 28 and c1 < 1 << 22 and c2 < 1 << 16


def test_reciprocal_mantissa_within_one_ulp(table):
    # r approximates 2^47 / (2^23 + f); every 61st fraction plus segment edges
    fractions = set(range(1, 1 << 23, 61))
    for seg in range(128):
        for x in (0, 1, 0x7FFF, 0x8000, 0xFFFE, 0xFFFF):
            fractions.add(seg << 16 | x)
    fractions.discard(0)
    worst = 0.0
    for fraction in sorted(fractions):
        r = model.reciprocal_mantissa(fraction, table)
        assert 1 << 23 <= r < 1 << 24
        worst = max(worst, abs(r - 2.0 ** 47 / (2 ** 23 + fraction)))
    assert worst < 1.0


def test_reciprocal_against_division(table):
    rng = random.Random(5)
    for _ in range(5000):
        det = rng.randint(1, 252) << 23 | rng.getrandbits(23)
        recip = model.reciprocal(det, table)
        exact = 1.0 / value(det)
        ulp = 2.0 ** (((recip >> 23) & 0xFF) - 150)
        assert abs(value(recip) - exact) < ulp, f"det' 0x{det:08x}"


def test_reciprocal_special_cases(table):
    assert model.reciprocal(0x7F800000, table) == 0x00000000
    assert model.reciprocal(0x40800000, table) == 0x3E800000      # 1/4
    assert model.reciprocal(0x3F800000, table) == 0x3F800000      # 1/1
    assert model.reciprocal(0x00800000, table) == 0x7E800000      # 1/2^-126 = 2^126
    assert model.reciprocal(0x7E800000, table) == 0x00800000      # e = 253, f = 0
    assert model.reciprocal(0x7F000000, table) == 0x00000000      # e = 254, f = 0
    assert model.reciprocal(0x7EC00000, table) == 0x00000000      # e = 253, f != 0
    assert model.reciprocal(0x7E400000, table) >> 23 == 1         # e = 252, f != 0
    assert model.reciprocal(0x00C00000, table) >> 23 == 252       # e = 1, f != 0
    with pytest.raises(ValueError):
        model.reciprocal(0x00000000, table)
    with pytest.raises(ValueError):
        model.reciprocal(0x7FC00000, table)


def test_missing_table_is_an_error(tmp_path):
    with pytest.raises(model.TableError):
        model.load_table(str(tmp_path / "absent.csv"))
    short = tmp_path / "short.csv"
    short.write_text("seg,c0,c1,c2\n0,1,2,3\n")
    with pytest.raises(model.TableError):
        model.load_table(str(short))


# Watertight test

def z_ray(tmax=1000.0, origin=(0.0, 0.0, 0.0)):
    return model.Ray(origin=tuple(f32(x) for x in origin), shear=(0, 0, f32(1.0)),
                     tmax=f32(tmax), axes=(0, 1, 2), warp=0, lane=0)


def triangle(points, index=7):
    return model.Triangle(tuple(f32(x) for point in points for x in point), index)


BACK = ((-1.0, -1.0, 5.0), (1.0, -1.0, 5.0), (0.0, 1.0, 5.0))
FRONT = (BACK[0], BACK[2], BACK[1])
EDGE = ((0.0, -1.0, 5.0), (0.0, 1.0, 5.0), (2.0, 0.0, 5.0))
ASIDE = ((2.0, -1.0, 5.0), (4.0, -1.0, 5.0), (3.0, 1.0, 5.0))


def test_known_hit_worked_by_hand(table):
    test = model.intersect(z_ray(), triangle(BACK), 0)
    values = test.values
    assert (values["u"], values["v"], values["w"]) == (f32(-1.0), f32(-1.0), f32(-2.0))
    assert values["det"] == f32(-4.0)
    assert values["t"] == f32(-20.0)
    assert test.hit and test.det_prime == f32(4.0) and test.t_prime == f32(20.0)
    assert model.distance(test.t_prime, test.det_prime, table) == f32(5.0)


def test_distance_with_table(table):
    # det' = 3 goes through the table
    points = ((-1.0, -1.0, 5.0), (1.0, -1.0, 5.0), (0.0, 0.5, 5.0))
    test = model.intersect(z_ray(), triangle(points), 0)
    assert test.hit and test.det_prime == f32(3.0) and test.t_prime == f32(15.0)
    dist = value(model.distance(test.t_prime, test.det_prime, table))
    assert abs(dist - 5.0) <= 2 * 2.0 ** -21


def test_known_misses():
    assert not model.intersect(z_ray(), triangle(ASIDE), 0).hit
    assert not model.intersect(z_ray(tmax=4.0), triangle(BACK), 0).hit
    behind = tuple((x, y, -z) for x, y, z in BACK)
    assert not model.intersect(z_ray(), triangle(behind), 0).hit
    degenerate = ((0.0, 0.0, 1.0), (0.0, 0.0, 2.0), (1.0, 1.0, 3.0))
    test = model.intersect(z_ray(), triangle(degenerate), 0)
    assert test.det_prime == 0 and not test.hit


def test_bound_is_inclusive():
    assert model.intersect(z_ray(tmax=5.0), triangle(BACK), 0).hit
    below = value(f32(5.0) - 1)
    assert not model.intersect(z_ray(tmax=below), triangle(BACK), 0).hit


@pytest.mark.parametrize("mode, back, front, edge", [
    (0, True, True, True),
    (1, False, True, True),
    (2, True, False, False),
    (3, True, True, True),
])
def test_culling_modes(mode, back, front, edge):
    ray = z_ray()
    assert model.intersect(ray, triangle(BACK), mode).hit == back
    assert model.intersect(ray, triangle(FRONT), mode).hit == front
    assert model.intersect(ray, triangle(EDGE), mode).hit == edge
    assert not model.intersect(ray, triangle(ASIDE), mode).hit


def test_edge_zero_is_inside():
    test = model.intersect(z_ray(), triangle(EDGE), 0)
    assert test.values["w"] & 0x7FFFFFFF == 0 or test.values["v"] & 0x7FFFFFFF == 0 \
        or test.values["u"] & 0x7FFFFFFF == 0
    assert test.hit


def test_special_inputs_miss():
    nan_vertex = model.Triangle((0x7FC00000,) + triangle(BACK).vertices[1:], 1)
    assert not model.intersect(z_ray(), nan_vertex, 0).hit
    nan_tmax = model.Ray((0, 0, 0), (0, 0, f32(1.0)), 0x7FC00000, (0, 1, 2), 0, 0)
    assert not model.intersect(nan_tmax, triangle(BACK), 0).hit
    inf_origin = model.Ray((0x7F800000, 0, 0), (0, 0, f32(1.0)), f32(10.0), (0, 1, 2), 0, 0)
    assert not model.intersect(inf_origin, triangle(BACK), 0).hit


def test_zero_numerator_keeps_its_sign(table):
    # The triangle plane holds the origin at z = -0, so T = +0 and det < 0
    points = ((-1.0, -1.0, -0.0), (1.0, -1.0, -0.0), (0.0, 1.0, -0.0))
    test = model.intersect(z_ray(), triangle(points), 0)
    assert test.hit and test.t_prime == 0x80000000
    assert model.distance(test.t_prime, test.det_prime, table) == 0x80000000


def numpy_intersect(ray, tri):
    # The same operation sequence in numpy float32, which matches the model
    # whenever no operand or result is subnormal
    def f(bits):
        return np.array([bits], np.uint32).view(np.float32)[0]

    def bits(number):
        return int(np.array([number], np.float32).view(np.uint32)[0])

    origin = [f(x) for x in ray.origin]
    sx, sy, sz = (f(x) for x in ray.shear)
    kx, ky, kz = (model.axis(k) for k in ray.axes)
    with np.errstate(all="ignore"):
        moved = [[f(tri.vertices[3 * n + k]) - origin[k] for k in range(3)] for n in range(3)]
        sheared = [(p[kx] - sx * p[kz], p[ky] - sy * p[kz]) for p in moved]
        (ax, ay), (bx, by), (cx, cy) = sheared
        u = cx * by - cy * bx
        v = ax * cy - ay * cx
        w = bx * ay - by * ax
        az, bz, cz = (sz * p[kz] for p in moved)
        det = (u + v) + w
        t = (u * az + v * bz) + w * cz
        det_prime = np.abs(det)
        t_prime = -t if det < 0 or (det == 0 and np.signbit(det)) else t
        bound = f(ray.tmax) * det_prime
    values = dict(ax=ax, ay=ay, bx=bx, by=by, cx=cx, cy=cy, u=u, v=v, w=w, az=az, bz=bz,
                  cz=cz, det=det, t=t, det_prime=det_prime, t_prime=t_prime, bound=bound)
    words = {name: bits(number) for name, number in values.items()}
    subnormal = any((word & 0x7F800000) == 0 and (word & 0x7FFFFF) != 0
                    for word in words.values())
    culled = (min(u, v, w) < 0) and (max(u, v, w) > 0)
    hit = bool(not culled and det_prime > 0 and t_prime >= 0 and t_prime <= bound)
    return words, hit, subnormal


def test_intersect_against_numpy():
    sys.path.insert(0, HERE)
    import gen_cases

    rng = random.Random(23)
    compared = 0
    hits = 0
    for _ in range(3000):
        bundle = gen_cases.random_bundle(rng, 0, (1.0e4, 30.0))
        ray = bundle.rays[rng.randrange(32)]
        for points in gen_cases.leaf(rng, bundle, 2, (0.5, 2.0), (-5.0, 60.0)):
            tri = model.Triangle(gen_cases.tri_words(points), 0)
            words, hit, subnormal = numpy_intersect(ray, tri)
            if subnormal or any(model.is_nan(word) for word in words.values()):
                continue
            test = model.intersect(ray, tri, 0)
            for name, word in words.items():
                assert test.values[name] == word, name
            assert test.hit == hit
            compared += 1
            hits += hit
    assert compared > 5000 and hits > 500


def test_axis_index_three_is_z():
    ray = z_ray()
    three = model.Ray(ray.origin, ray.shear, ray.tmax, (0, 1, 3), 0, 0)
    for points in (BACK, FRONT, EDGE, ASIDE):
        assert model.intersect(three, triangle(points), 1).values == \
            model.intersect(ray, triangle(points), 1).values


# Hit records

def test_record_update_rule():
    no_hit = model.NO_HIT
    near = (f32(2.0), 9)
    assert model.update_record(no_hit, near) == near
    assert model.update_record(near, (f32(3.0), 1)) == near
    assert model.update_record(near, (f32(2.0), 8)) == (f32(2.0), 8)
    assert model.update_record(near, (f32(2.0), 10)) == near
    assert model.update_record(no_hit, (0x7FC00000, 0)) == no_hit
    assert model.update_record(no_hit, (0x7F800000, 3)) == (0x7F800000, 3)
    assert model.update_record((0x00000000, 5), (0x80000000, 4)) == (0x80000000, 4)


def test_beats_round_trip():
    ray = model.Ray((1, 2, 3), (4, 5, 6), 7, (3, 2, 1), 6, 29, 0x2ABCD)
    assert model.Ray.from_beat(ray.beat()) == ray
    tri = model.Triangle(tuple(range(100, 109)), 0xDEADBEEF, 63, 5, 0xFFFFF)
    assert model.Triangle.from_beat(tri.beat()) == tri
    node = model.NodeResult(7, 0x80000001, 62, 16, True, 5, 0x7FF)
    assert model.NodeResult.from_beat(node.beat()) == node
    assert node.beat() >> 64 == 0 and tri.beat() >> 352 == 0 and ray.beat() >> 256 == 0


# Producer rules

def small_streams():
    rays = [model.Ray((0, 0, 0), (0, 0, f32(1.0)), f32(100.0), (0, 1, 2), 0, lane)
            for lane in range(32)]
    tri = model.Triangle(triangle(BACK).vertices, 11, 0)
    nodes = [model.NodeResult(0, 1, 0, 1, True)]
    return rays, [tri], nodes


def test_small_run(table):
    rays, tris, nodes = small_streams()
    outcome = model.run(rays, tris, nodes, 0, table)
    assert outcome.tests == 1 and outcome.hits == 1
    assert len(outcome.results) == 8
    first = outcome.results[0]
    assert first[0] == 0 and not first[1]
    assert first[2] & 0xFFFFFFFFFFFFFFFF == 11 << 32 | f32(5.0)
    assert first[2] >> 64 & 0xFFFFFFFFFFFFFFFF == 0xFFFFFFFF7F800000
    assert outcome.results[7][1]


def test_producer_faults_are_rejected(table):
    rays, tris, nodes = small_streams()
    with pytest.raises(model.ProducerError, match="slot"):
        model.run(rays, [model.Triangle(tris[0].vertices, 11, 3)], nodes, 0, table)
    with pytest.raises(model.ProducerError, match="twice"):
        model.run(rays[:1] + rays, tris, nodes, 0, table)
    with pytest.raises(model.ProducerError, match="end-of-warp"):
        model.run(rays, tris, [model.NodeResult(0, 1, 0, 1, False)], 0, table)
    with pytest.raises(model.ProducerError, match="core"):
        model.run(rays, tris, [model.NodeResult(0, 1, 0, 1, True, core=4)], 0, table)

    # A relaunch listed before the end-of-warp of the load it follows
    relaunch = [model.Ray(r.origin, r.shear, r.tmax, r.axes, 0, r.lane) for r in rays]
    nodes = [model.NodeResult(0, 1, 0, 1, True), model.NodeResult(0, 0, 1, 0, True)]
    model.run(rays + relaunch, tris, nodes, 0, table)
    other = [model.Ray(r.origin, r.shear, r.tmax, r.axes, 1, r.lane) for r in rays]
    stalled = [model.NodeResult(1, 0, 0, 0, True), model.NodeResult(0, 1, 0, 1, True),
               model.NodeResult(0, 0, 1, 0, True)]
    with pytest.raises(model.ProducerError, match="stall"):
        model.run(rays + relaunch + other, tris, stalled, 0, table)


# Register view

def test_id_by_function_revision():
    assert model.id_value(model.FUNCTION_REVISION["1.0"]) == 0x4B520100
    assert model.id_value(model.FUNCTION_REVISION["1.1"]) == 0x4B520100
    assert model.id_value(model.FUNCTION_REVISION["1.2"]) == 0x4B520101
    assert model.id_value(model.FUNCTION_REVISION["2.2"]) == 0x4B520101
    assert model.id_value(model.FUNCTION_REVISION["2.3"]) == 0x4B520102


def test_id_matches_rtl():
    with open(os.path.join(ROOT, "rtl", "axi_regs.sv")) as handle:
        found = re.search(r"ID_VALUE = 32'h([0-9A-Fa-f_]+);", handle.read())
    assert found, "no ID_VALUE in rtl/axi_regs.sv"
    rtl_id = int(found.group(1).replace("_", ""), 16)
    assert rtl_id == model.id_value(model.FUNCTION_REVISION[model.RELEASE])


def test_idle_latency_at_design_clocks():
    latency = model.idle_latency(1.0, 2.0)
    assert latency.core_edges == 3
    assert (latency.core_earliest_ns, latency.core_latest_ns) == (2, 3)
    assert (latency.first_load_edge, latency.first_load_ns) == (3, 6)
    assert (latency.settled_load_edge, latency.settled_load_ns) == (4, 8)
    assert (latency.response_gap_edges, latency.response_gap_ns) == (2, 4)
    assert latency.extra_wait_ns == 0


def test_idle_latency_with_slow_core():
    latency = model.idle_latency(2.5, 2.0)
    assert (latency.core_earliest_ns, latency.core_latest_ns) == (5, Fraction(15, 2))
    assert (latency.first_load_edge, latency.first_load_ns) == (5, 10)
    assert (latency.settled_load_edge, latency.settled_load_ns) == (6, 12)
    assert latency.response_gap_edges == 4
    assert latency.extra_wait_ns == 2


def simulate_idle_flag(core, fabric, offset, on_edge_taken):
    # Step the flops from CTRL to the read data register through the edges of both clocks,
    # after a write that changes dispatch_enable at time 0. Return the time at which
    # idle_state changes and the fabric edges whose read loads show the new value.
    horizon = 8 * (core + fabric)
    core_edges = {offset + k * core for k in range(int(horizon / core) + 1)}
    fabric_edges = {k * fabric for k in range(int(horizon / fabric) + 1)}
    enable_sync = [0, 0]
    idle_state = 0
    idle_sync = [0, 0]
    idle_time = None
    shown = []
    for time in sorted(core_edges | fabric_edges):
        new_idle_state = idle_state
        if time in core_edges:
            taken = time > 0 or on_edge_taken
            new_idle_state = enable_sync[1]
            enable_sync = [1 if taken else 0, enable_sync[0]]
            if new_idle_state and idle_time is None:
                idle_time = time
        if time in fabric_edges and time > 0:
            landed = new_idle_state != idle_state
            sample = new_idle_state if landed and on_edge_taken else idle_state
            if idle_sync[1]:
                shown.append(int(time / fabric))
            idle_sync = [sample, idle_sync[0]]
        idle_state = new_idle_state
    return idle_time, shown


@pytest.mark.parametrize("core, fabric", [(1, 2), (Fraction(5, 2), 2), (Fraction(4, 3), 2),
                                          (1, 4), (Fraction(3, 4), 2)])
def test_idle_latency_matches_edge_simulation(core, fabric):
    core, fabric = Fraction(core), Fraction(fabric)
    offsets = {core * k / 64 for k in range(64)}
    offsets |= {(m * fabric - j * core) % core for m in range(8) for j in (2, 3)}
    times = []
    first = []
    for offset in sorted(offsets):
        for on_edge_taken in (False, True):
            idle_time, shown = simulate_idle_flag(core, fabric, offset, on_edge_taken)
            times.append(idle_time)
            first.append(shown[0])
            assert shown == list(range(shown[0], shown[0] + len(shown)))
    latency = model.idle_latency(core, fabric)
    assert (min(times), max(times)) == (latency.core_earliest_ns, latency.core_latest_ns)
    assert (min(first), max(first)) == (latency.first_load_edge, latency.settled_load_edge)


# Generated cases

def test_every_case_is_present():
    missing = [name for name in CASE_NAMES
               if not os.path.exists(os.path.join(CASES, name, "result.hex"))]
    assert not missing, f"missing cases {missing}; run model/gen_cases.py"


@pytest.mark.parametrize("name", CASE_NAMES)
def test_case_matches_model(name, table):
    outcome, problems = model.check_case(os.path.join(CASES, name), table)
    assert not problems
    case = model.read_case(os.path.join(CASES, name))
    assert all(t.core == model.CORE_ID for t in case.triangles)
    assert all(n.core == model.CORE_ID for n in case.nodes)
    assert case.meta["flags"] == (1 if name == "review" else 0)
    expected_mode = {"fp_cull1": 1, "fp_cull2": 2, "random": 3}.get(name, 0)
    assert case.meta["cull_mode"] == expected_mode
    assert outcome.records_hit <= case.meta["n_hits"] <= case.meta["n_tests"]


def test_tampered_case_is_rejected(tmp_path, table):
    folder = tmp_path / "workload"
    shutil.copytree(os.path.join(CASES, "workload"), folder)
    lines = (folder / "result.hex").read_text().splitlines()
    last = lines[3][-1]
    lines[3] = lines[3][:-1] + ("0" if last != "0" else "1")
    (folder / "result.hex").write_text("\n".join(lines) + "\n")
    _, problems = model.check_case(str(folder), table)
    assert any("result beat 3" in problem for problem in problems)

    meta = (folder / "meta.hex").read_text().splitlines()
    meta[5] = f"{int(meta[5], 16) + 1:08x}"
    meta[8] = f"{int(meta[8], 16) ^ 0x8:08x}"
    (folder / "meta.hex").write_text("\n".join(meta) + "\n")
    _, problems = model.check_case(str(folder), table)
    assert any("n_tests" in problem for problem in problems)
    assert any("n_hits" in problem for problem in problems)

    (folder / "meta.hex").write_text("\n".join(meta[:8]) + "\n")
    with pytest.raises(model.ProducerError, match="8 lines"):
        model.check_case(str(folder), table)


def drains(outcome):
    records = []
    for start in range(0, len(outcome.results), 8):
        beats = outcome.results[start:start + 8]
        lanes = []
        for _, _, data in beats:
            for k in range(4):
                word = data >> (64 * k) & 0xFFFFFFFFFFFFFFFF
                lanes.append((word & 0xFFFFFFFF, word >> 32))
        records.append((beats[0][0], lanes))
    return records


def run_case(name, table, observer=None):
    case = model.read_case(os.path.join(CASES, name))
    outcome = model.run(case.launches, case.triangles, case.nodes, case.meta["cull_mode"],
                        table, observer=observer)
    return case, outcome


def test_workload_shape(table):
    case, outcome = run_case("workload", table)
    assert 5000 <= outcome.tests <= 7000
    assert 0.10 <= outcome.hits / outcome.tests <= 0.30
    assert all(n.count == 16 and 24 <= bin(n.mask).count("1") <= 32 for n in case.nodes)
    assert len(case.launches) == 256


def test_sparse_shape(table):
    hits = {}
    case, outcome = run_case("sparse", table,
                             lambda n, r, t, test, d: hits.__setitem__(id(n), test.hit))
    assert 280 <= len(case.nodes) <= 320
    assert all(n.count == 1 and bin(n.mask).count("1") == 1 for n in case.nodes)
    assert outcome.hits > 0.7 * outcome.tests
    ends = [n for n in case.nodes if n.end]
    assert len(ends) == 8 and all(hits[id(n)] for n in ends)


def test_review_shape(table):
    hits = {}
    case, outcome = run_case("review", table,
                             lambda n, r, t, test, d: hits.setdefault(id(n), []).append(test.hit))
    ends = [n for n in case.nodes if n.end]

    # Node results ahead of triangles, single-test end-of-warp hits
    assert case.meta["flags"] & 1
    single = [n for n in ends if n.count == 1 and bin(n.mask).count("1") == 1]
    assert len(single) >= 3 and all(hits[id(n)] == [True] for n in single)
    first_slot = {}
    ring = 0
    for n in case.nodes:
        first_slot[id(n)] = ring
        ring += n.count
    single_ids = {id(n) for n in single}
    checked = 0
    for (warp, lanes), n in zip(drains(outcome), ends):
        if id(n) in single_ids and warp >= 3:
            checked += 1
            lane = n.mask.bit_length() - 1
            assert lanes[lane][1] == case.triangles[first_slot[id(n)]].index
    assert checked == 5

    # A relaunch whose first node result is an empty end-of-warp
    empty = [position for position, n in enumerate(case.nodes)
             if n.end and n.mask == 0 and n.count == 0]
    assert empty
    warp = case.nodes[empty[0]].warp
    earlier = [n for n in case.nodes[:empty[0]] if n.warp == warp]
    assert earlier and earlier[-1].end
    records = [lanes for w, lanes in drains(outcome) if w == warp]
    assert len(records) == 3 and all(r == model.NO_HIT for r in records[1])
    assert any(r != model.NO_HIT for r in records[0])

    # Many hits on one ray, all of them hits
    single_ray = [n for n in case.nodes if bin(n.mask).count("1") == 1 and n.count >= 8]
    assert len(single_ray) >= 4 and all(all(hits[id(n)]) for n in single_ray)


def test_random_shape(table):
    case, outcome = run_case("random", table)
    assert any(n.count == 0 for n in case.nodes) and any(n.mask == 0 for n in case.nodes)
    assert len(case.launches) > 256
    assert 1500 <= outcome.tests <= 2500


def test_generator_is_reproducible():
    result = subprocess.run([sys.executable, os.path.join(HERE, "gen_cases.py"), "--check"],
                            capture_output=True, text=True)
    assert result.returncode == 0, result.stdout + result.stderr
