#!/usr/bin/env python3
# Kunene-RTI reference model

import argparse
import math
import os
import sys
from dataclasses import dataclass
from fractions import Fraction

CORE_ID = 5
LANES_PER_WARP = 32
WARPS = 8
SLOTS = 64
MAX_COUNT = 16

QNAN = 0x7FC00000
POS_INF = 0x7F800000
SIGN = 0x80000000
NO_HIT = (POS_INF, 0xFFFFFFFF)

HERE = os.path.dirname(os.path.abspath(__file__))
DEFAULT_TABLE = os.path.join(HERE, "recip_table.csv")
TABLE_ENV = "KUNENE_RECIP_TABLE"


# FP32 operand decode

def decode(bits):
    # Return (kind, sign, mantissa, exponent) with value = mantissa * 2^exponent.
    # Subnormal inputs decode as zero of the same sign.
    sign = bits >> 31
    biased = (bits >> 23) & 0xFF
    fraction = bits & 0x7FFFFF
    if biased == 255:
        return ("nan" if fraction else "inf", sign, 0, 0)
    if biased == 0:
        return ("zero", sign, 0, 0)
    return ("normal", sign, fraction | 0x800000, biased - 150)


def is_nan(bits):
    return (bits & 0x7F800000) == 0x7F800000 and (bits & 0x7FFFFF) != 0


def round_pack(sign, mantissa, exponent, events=None):
    # Round the exact value (-1)^sign * mantissa * 2^exponent to 24 bits with
    # an unbounded exponent, then flush or saturate on the rounded exponent.
    shift = mantissa.bit_length() - 24
    if shift > 0:
        kept = mantissa >> shift
        rest = mantissa & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if rest > half or (rest == half and kept & 1):
            kept += 1
            if kept == 1 << 24:
                kept >>= 1
                shift += 1
    else:
        kept = mantissa << -shift
    biased = exponent + shift + 150

    if biased < 1:
        if events is not None:
            events["flush"] = events.get("flush", 0) + 1
        return sign << 31
    if biased > 254:
        if events is not None:
            events["overflow"] = events.get("overflow", 0) + 1
        return (sign << 31) | POS_INF
    return (sign << 31) | (biased << 23) | (kept & 0x7FFFFF)


# FP32 operations

def fp_add(a, b, events=None):
    kind_a, sign_a, mant_a, exp_a = decode(a)
    kind_b, sign_b, mant_b, exp_b = decode(b)

    # Propagate specials
    if kind_a == "nan" or kind_b == "nan":
        return QNAN
    if kind_a == "inf" and kind_b == "inf":
        return QNAN if sign_a != sign_b else (sign_a << 31) | POS_INF
    if kind_a == "inf":
        return (sign_a << 31) | POS_INF
    if kind_b == "inf":
        return (sign_b << 31) | POS_INF

    # Handle zero operands
    if kind_a == "zero" and kind_b == "zero":
        return (sign_a & sign_b) << 31
    if kind_a == "zero":
        return b
    if kind_b == "zero":
        return a

    # Add exactly, then round
    exponent = min(exp_a, exp_b)
    value_a = mant_a << (exp_a - exponent)
    value_b = mant_b << (exp_b - exponent)
    total = (-value_a if sign_a else value_a) + (-value_b if sign_b else value_b)
    if total == 0:
        return 0
    return round_pack(1 if total < 0 else 0, abs(total), exponent, events)


def fp_sub(a, b, events=None):
    return fp_add(a, b ^ SIGN, events)


def fp_mul(a, b, events=None):
    kind_a, sign_a, mant_a, exp_a = decode(a)
    kind_b, sign_b, mant_b, exp_b = decode(b)
    sign = sign_a ^ sign_b

    # Propagate specials
    if kind_a == "nan" or kind_b == "nan":
        return QNAN
    if (kind_a == "inf" and kind_b == "zero") or (kind_a == "zero" and kind_b == "inf"):
        return QNAN
    if kind_a == "inf" or kind_b == "inf":
        return (sign << 31) | POS_INF
    if kind_a == "zero" or kind_b == "zero":
        return sign << 31

    return round_pack(sign, mant_a * mant_b, exp_a + exp_b, events)


# Ordered comparisons

def order_key(bits):
    kind, sign, _, _ = decode(bits)
    magnitude = 0 if kind == "zero" else bits & 0x7FFFFFFF
    return -magnitude if sign else magnitude


def fp_lt(a, b):
    return not (is_nan(a) or is_nan(b)) and order_key(a) < order_key(b)


def fp_le(a, b):
    return not (is_nan(a) or is_nan(b)) and order_key(a) <= order_key(b)


def fp_gt(a, b):
    return fp_lt(b, a)


def fp_ge(a, b):
    return fp_le(b, a)


# Beat layouts

def field(value, low, width):
    return (value >> low) & ((1 << width) - 1)


@dataclass(frozen=True)
class Ray:
    origin: tuple
    shear: tuple
    tmax: int
    axes: tuple
    warp: int
    lane: int
    reserved: int = 0

    def beat(self):
        words = list(self.origin) + list(self.shear) + [self.tmax]
        value = 0
        for position, word in enumerate(words):
            value |= (word & 0xFFFFFFFF) << (32 * position)
        kx, ky, kz = self.axes
        value |= kx << 224 | ky << 226 | kz << 228
        value |= self.warp << 230 | self.lane << 233
        value |= self.reserved << 238
        return value

    @classmethod
    def from_beat(cls, beat):
        words = [field(beat, 32 * k, 32) for k in range(7)]
        return cls(
            origin=tuple(words[0:3]),
            shear=tuple(words[3:6]),
            tmax=words[6],
            axes=(field(beat, 224, 2), field(beat, 226, 2), field(beat, 228, 2)),
            warp=field(beat, 230, 3),
            lane=field(beat, 233, 5),
            reserved=field(beat, 238, 18),
        )


@dataclass(frozen=True)
class Triangle:
    vertices: tuple
    index: int
    slot: int = 0
    core: int = CORE_ID
    reserved: int = 0

    def beat(self):
        value = 0
        for position, word in enumerate(self.vertices):
            value |= (word & 0xFFFFFFFF) << (32 * position)
        value |= self.index << 288
        value |= self.slot << 320
        value |= self.core << 326
        value |= self.reserved << 332
        return value

    @classmethod
    def from_beat(cls, beat):
        return cls(
            vertices=tuple(field(beat, 32 * k, 32) for k in range(9)),
            index=field(beat, 288, 32),
            slot=field(beat, 320, 6),
            core=field(beat, 326, 6),
            reserved=field(beat, 332, 20),
        )


@dataclass(frozen=True)
class NodeResult:
    warp: int
    mask: int
    first: int
    count: int
    end: bool
    core: int = CORE_ID
    reserved: int = 0

    def beat(self):
        value = self.core
        value |= self.warp << 6
        value |= self.mask << 9
        value |= self.first << 41
        value |= self.count << 47
        value |= int(self.end) << 52
        value |= self.reserved << 53
        return value

    @classmethod
    def from_beat(cls, beat):
        return cls(
            warp=field(beat, 6, 3),
            mask=field(beat, 9, 32),
            first=field(beat, 41, 6),
            count=field(beat, 47, 5),
            end=bool(field(beat, 52, 1)),
            core=field(beat, 0, 6),
            reserved=field(beat, 53, 11),
        )

    def lanes(self):
        return [lane for lane in range(LANES_PER_WARP) if self.mask >> lane & 1]


# Watertight test

@dataclass
class TestResult:
    hit: bool
    t_prime: int
    det_prime: int
    values: dict


def axis(k):
    return 2 if k == 3 else k


def intersect(ray, triangle, cull_mode, events=None):
    origin = ray.origin
    sx, sy, sz = ray.shear
    kx, ky, kz = (axis(k) for k in ray.axes)
    values = {}

    # Translate the vertices to the ray origin
    translated = []
    for vertex in range(3):
        point = triangle.vertices[3 * vertex:3 * vertex + 3]
        translated.append([fp_sub(point[k], origin[k], events) for k in range(3)])
    a_, b_, c_ = translated

    # Shear into ray space
    sheared = []
    for point in translated:
        px = fp_sub(point[kx], fp_mul(sx, point[kz], events), events)
        py = fp_sub(point[ky], fp_mul(sy, point[kz], events), events)
        sheared.append((px, py))
    (ax, ay), (bx, by), (cx, cy) = sheared

    # Edge functions
    u = fp_sub(fp_mul(cx, by, events), fp_mul(cy, bx, events), events)
    v = fp_sub(fp_mul(ax, cy, events), fp_mul(ay, cx, events), events)
    w = fp_sub(fp_mul(bx, ay, events), fp_mul(by, ax, events), events)

    # Scaled z, determinant and numerator
    az = fp_mul(sz, a_[kz], events)
    bz = fp_mul(sz, b_[kz], events)
    cz = fp_mul(sz, c_[kz], events)
    det = fp_add(fp_add(u, v, events), w, events)
    t = fp_add(fp_add(fp_mul(u, az, events), fp_mul(v, bz, events), events),
               fp_mul(w, cz, events), events)

    # Fold the determinant sign
    sign = det >> 31
    det_prime = det & 0x7FFFFFFF
    t_prime = t ^ (sign << 31)
    bound = fp_mul(ray.tmax, det_prime, events)

    # Cull and range test
    below = fp_lt(u, 0) or fp_lt(v, 0) or fp_lt(w, 0)
    above = fp_gt(u, 0) or fp_gt(v, 0) or fp_gt(w, 0)
    if cull_mode == 1:
        culled = below
    elif cull_mode == 2:
        culled = above
    else:
        culled = below and above
    hit = (not culled and fp_gt(det_prime, 0) and fp_ge(t_prime, 0)
           and fp_le(t_prime, bound))

    values.update(ax=ax, ay=ay, bx=bx, by=by, cx=cx, cy=cy, u=u, v=v, w=w,
                  az=az, bz=bz, cz=cz, det=det, t=t, det_prime=det_prime,
                  t_prime=t_prime, bound=bound, culled=culled)
    return TestResult(hit, t_prime, det_prime, values)


# Reciprocal coefficient table

class TableError(Exception):
    pass


def table_path():
    return os.environ.get(TABLE_ENV, DEFAULT_TABLE)


def load_table(path=None):
    path = path or table_path()
    if not os.path.exists(path):
        raise TableError(f"reciprocal table {path} not found")
    entries = {}
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if not line or line.startswith("#") or line.startswith("seg"):
                continue
            seg, c0, c1, c2 = (int(text, 0) for text in line.split(","))
            entries[seg] = (c0, c1, c2)

    # Check the entries against the coefficient widths
    if sorted(entries) != list(range(128)):
        raise TableError(f"{path}: segments 0 to 127 expected")
    for seg, (c0, c1, c2) in entries.items():
        if not (0 <= c0 < 1 << 28 and 0 <= c1 < 1 << 22 and 0 <= c2 < 1 << 16):
            raise TableError(f"{path}: segment {seg} exceeds the coefficient widths")
    return [entries[seg] for seg in range(128)]


def reciprocal_mantissa(fraction, table):
    c0, c1, c2 = table[fraction >> 16]
    x = fraction & 0xFFFF
    t1 = (x * c2) >> 16
    t2 = c1 - t1
    t3 = (x * t2) >> 16
    p = c0 - t3
    if t2 < 0 or p < 0:
        raise TableError(f"negative intermediate for fraction 0x{fraction:06x}")
    return min((p + 4) >> 3, (1 << 24) - 1)


def reciprocal(det_prime, table):
    if det_prime >> 31 or not fp_gt(det_prime, 0) or is_nan(det_prime):
        raise ValueError(f"reciprocal of 0x{det_prime:08x}")
    biased = det_prime >> 23
    fraction = det_prime & 0x7FFFFF
    if biased == 255:
        return 0
    if fraction == 0:
        exponent = 254 - biased
        return exponent << 23 if exponent >= 1 else 0
    exponent = 253 - biased
    if exponent < 1:
        return 0
    return (exponent << 23) | (reciprocal_mantissa(fraction, table) & 0x7FFFFF)


def distance(t_prime, det_prime, table, events=None):
    return fp_mul(t_prime, reciprocal(det_prime, table), events)


# Hit records

def record_key(record):
    dist, index = record
    return ((dist & 0x7FFFFFFF) << 32) | index


def update_record(old, new):
    return new if record_key(new) < record_key(old) else old


def result_beats(warp, records):
    beats = []
    for number in range(8):
        data = 0
        for k in range(4):
            dist, index = records[4 * number + k]
            data |= ((index << 32) | dist) << (64 * k)
        beats.append((warp, number == 7, data))
    return beats


def result_word(beat):
    warp, last, data = beat
    return (int(last) << 259) | (warp << 256) | data


# Producer rules

class ProducerError(Exception):
    pass


def split_loads(launches):
    # Group each warp's launches into loads of 32, in send order
    loads = {warp: [] for warp in range(WARPS)}
    open_load = {}
    for position, ray in enumerate(launches):
        current = open_load.setdefault(ray.warp, {})
        if ray.lane in current:
            raise ProducerError(f"launch {position}: lane {ray.lane} of warp {ray.warp} "
                                f"twice in one load")
        current[ray.lane] = ray
        if len(current) == LANES_PER_WARP:
            loads[ray.warp].append(current)
            del open_load[ray.warp]
    for warp, current in open_load.items():
        raise ProducerError(f"warp {warp}: last load has {len(current)} launches")
    return loads


def check_streams(launches, triangles, nodes, core_id=CORE_ID):
    loads = split_loads(launches)

    # Check the triangle ring
    for position, triangle in enumerate(triangles):
        if triangle.slot != position % SLOTS:
            raise ProducerError(f"triangle {position} in slot {triangle.slot}, "
                                f"ring order needs {position % SLOTS}")
        if triangle.core != core_id:
            raise ProducerError(f"triangle {position} addressed to core {triangle.core}")

    # Check node ranges and load groups
    ring = 0
    groups = {warp: [[]] for warp in range(WARPS)}
    for position, node in enumerate(nodes):
        if node.core != core_id:
            raise ProducerError(f"node result {position} addressed to core {node.core}")
        if node.count > MAX_COUNT:
            raise ProducerError(f"node result {position} has count {node.count}")
        if node.first != ring % SLOTS:
            raise ProducerError(f"node result {position} starts at slot {node.first}, "
                                f"ring order needs {ring % SLOTS}")
        ring += node.count
        groups[node.warp][-1].append(position)
        if node.end:
            groups[node.warp].append([])
    if ring != len(triangles):
        raise ProducerError(f"node results cover {ring} triangles, {len(triangles)} sent")
    for warp in range(WARPS):
        if groups[warp][-1]:
            raise ProducerError(f"warp {warp}: node results after its last end-of-warp")
        groups[warp].pop()
        if len(groups[warp]) != len(loads[warp]):
            raise ProducerError(f"warp {warp}: {len(loads[warp])} loads but "
                                f"{len(groups[warp])} end-of-warp node results")

    check_schedule(launches, nodes)
    return loads, groups


def check_schedule(launches, nodes):
    # Replay both streams in order: a launch waits for the previous load of
    # its warp to end, and a node result waits for all launches of its load.
    # Streams that cannot both finish would hang the block.
    launched = [0] * WARPS
    ended = [0] * WARPS
    next_launch = 0
    next_node = 0
    while next_launch < len(launches) or next_node < len(nodes):
        progress = False
        while next_launch < len(launches):
            warp = launches[next_launch].warp
            if launched[warp] // LANES_PER_WARP > ended[warp]:
                break
            launched[warp] += 1
            next_launch += 1
            progress = True
        while next_node < len(nodes):
            node = nodes[next_node]
            if launched[node.warp] < LANES_PER_WARP * (ended[node.warp] + 1):
                break
            ended[node.warp] += int(node.end)
            next_node += 1
            progress = True
        if not progress:
            raise ProducerError(f"streams stall at launch {next_launch} "
                                f"and node result {next_node}")


# Block model

@dataclass
class Outcome:
    results: list
    tests: int
    hits: int
    records_hit: int
    events: dict


def run(launches, triangles, nodes, cull_mode, table, core_id=CORE_ID, events=None,
        observer=None):
    loads, groups = check_streams(launches, triangles, nodes, core_id)

    # Map every node result to its load and its first triangle
    load_of = {}
    for warp in range(WARPS):
        for number, group in enumerate(groups[warp]):
            for position in group:
                load_of[position] = loads[warp][number]
    records = {}
    start = 0
    tests = 0
    hits = 0
    results = []
    records_hit = 0

    for position, node in enumerate(nodes):
        load = load_of[position]
        key = id(load)
        if key not in records:
            records[key] = [NO_HIT] * LANES_PER_WARP
        current = records[key]

        # Test every active ray against every triangle of the leaf
        for lane in node.lanes():
            for offset in range(node.count):
                triangle = triangles[start + offset]
                test = intersect(load[lane], triangle, cull_mode, events)
                tests += 1
                dist = None
                if test.hit:
                    hits += 1
                    dist = distance(test.t_prime, test.det_prime, table, events)
                    current[lane] = update_record(current[lane], (dist, triangle.index))
                if observer:
                    observer(node, load[lane], triangle, test, dist)
        start += node.count

        # Drain on the end-of-warp node result
        if node.end:
            records_hit += sum(record != NO_HIT for record in current)
            results.extend(result_beats(node.warp, current))
            del records[key]

    return Outcome(results, tests, hits, records_hit, events or {})


# Register view

ID_BLOCK = 0x4B52

# Function revision of each release
# Release 1.2 adds STATUS[1] and is the first to change the function. Release
# 2.3 holds launch_ready low behind a held launch.
FUNCTION_REVISION = {"1.0": (1, 0), "1.1": (1, 0), "1.2": (1, 1), "2.0": (1, 1), "2.1": (1, 1),
                     "2.2": (1, 1), "2.3": (1, 2)}
RELEASE = "2.3"


def id_value(revision):
    major, minor = revision
    return (ID_BLOCK << 16) | (major << 8) | minor


@dataclass
class IdleLatency:
    core_period_ns: Fraction
    fabric_period_ns: Fraction
    core_edges: int
    core_earliest_ns: Fraction
    core_latest_ns: Fraction
    first_load_edge: int
    settled_load_edge: int
    response_gap_edges: int
    write_gap_edges: int

    @property
    def first_load_ns(self):
        return self.first_load_edge * self.fabric_period_ns

    @property
    def settled_load_ns(self):
        return self.settled_load_edge * self.fabric_period_ns

    @property
    def response_gap_ns(self):
        return self.response_gap_edges * self.fabric_period_ns

    @property
    def extra_wait_ns(self):
        return max(0, self.response_gap_edges - self.write_gap_edges) * self.fabric_period_ns


def idle_latency(core_period_ns, fabric_period_ns):
    # Time STATUS[1] from the fabric edge at which a CTRL write changes dispatch_enable.
    # The chain is the same for a clear, which lets the flag rise once nothing is in flight,
    # and for a set, which lowers it. A sample that lands on the edge of its input may take
    # either value, so it counts as taken for the earliest figures and as missed for the latest.
    core = Fraction(str(core_period_ns))
    fabric = Fraction(str(fabric_period_ns))

    # Count the enable synchronizer and idle_state on core_clk
    core_edges = 3
    core_earliest = (core_edges - 1) * core
    core_latest = core_edges * core

    # Count u_idle_sync and the read data register on s_axi_aclk
    # Both ends are fabric edges, so the first sample is the first fabric edge at or after
    # the core edge (earliest) or strictly after it (latest).
    first_load = math.ceil(core_earliest / fabric) + 2
    settled_load = math.floor(core_latest / fabric) + 3

    # Relate the set's write edge to the write responses
    # The set's response is taken no sooner than one fabric edge after its write edge, and a poll
    # read accepted with or after the clear's response loads its data one fabric edge later.
    # The register file takes its next write only after a response, so two write responses are
    # at least three fabric edges apart.
    response_gap = settled_load - 2
    write_gap = 3

    return IdleLatency(core, fabric, core_edges, core_earliest, core_latest, first_load,
                       settled_load, response_gap, write_gap)


# Case files

META_FIELDS = ("n_launch", "n_tri", "n_node", "n_result", "cull_mode", "n_tests",
               "flags", "seed", "n_hits")
DIGITS = {"launch": 64, "tri": 88, "node": 16, "result": 65, "meta": 8}


def read_hex(path, digits):
    values = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if len(text) != digits:
                raise ProducerError(f"{path}:{number}: {len(text)} digits, {digits} expected")
            values.append(int(text, 16))
    return values


def write_hex(path, values, digits):
    with open(path, "w", newline="\n") as handle:
        for value in values:
            if value >> (4 * digits):
                raise ValueError(f"{path}: value wider than {digits} digits")
            handle.write(f"{value:0{digits}x}\n")


@dataclass
class Case:
    meta: dict
    launches: list
    triangles: list
    nodes: list
    results: list


def read_case(folder):
    meta_values = read_hex(os.path.join(folder, "meta.hex"), DIGITS["meta"])
    if len(meta_values) != len(META_FIELDS):
        raise ProducerError(f"{folder}/meta.hex: {len(meta_values)} lines")
    meta = dict(zip(META_FIELDS, meta_values))
    launches = [Ray.from_beat(v) for v in read_hex(os.path.join(folder, "launch.hex"), 64)]
    triangles = [Triangle.from_beat(v) for v in read_hex(os.path.join(folder, "tri.hex"), 88)]
    nodes = [NodeResult.from_beat(v) for v in read_hex(os.path.join(folder, "node.hex"), 16)]
    results = read_hex(os.path.join(folder, "result.hex"), 65)
    return Case(meta, launches, triangles, nodes, results)


def check_case(folder, table):
    # Recompute a case folder and compare every count and result beat
    case = read_case(folder)
    meta = case.meta
    counts = {"n_launch": len(case.launches), "n_tri": len(case.triangles),
              "n_node": len(case.nodes), "n_result": len(case.results)}
    problems = [f"{name} is {meta[name]}, files hold {value}"
                for name, value in counts.items() if meta[name] != value]
    if meta["cull_mode"] > 3:
        problems.append(f"cull_mode {meta['cull_mode']}")

    outcome = run(case.launches, case.triangles, case.nodes, meta["cull_mode"], table)
    if outcome.tests != meta["n_tests"]:
        problems.append(f"n_tests is {meta['n_tests']}, model counts {outcome.tests}")
    if outcome.hits != meta["n_hits"]:
        problems.append(f"n_hits is {meta['n_hits']}, model counts {outcome.hits}")
    expected = [result_word(beat) for beat in outcome.results]
    if len(expected) != len(case.results):
        problems.append(f"{len(case.results)} result beats, model gives {len(expected)}")
    for number, (want, have) in enumerate(zip(expected, case.results)):
        if want != have:
            problems.append(f"result beat {number} differs from the model")
            break
    return outcome, problems


# Command line

def command_check(args):
    table = load_table(args.table)
    failed = 0
    for folder in args.folders:
        outcome, problems = check_case(folder, table)
        name = os.path.basename(os.path.normpath(folder))
        if problems:
            failed += 1
            for problem in problems:
                print(f"{name}: FAIL {problem}")
        else:
            rate = 100.0 * outcome.hits / max(outcome.tests, 1)
            print(f"{name}: ok, {outcome.tests} tests, {outcome.hits} hits ({rate:.1f}%)")
    print(f"{len(args.folders) - failed} passed, {failed} failed")
    return 1 if failed else 0


def command_trace(args):
    # Print every intermediate of one test, for comparison with a lane trace
    table = load_table(args.table)
    ray = Ray.from_beat(int(args.ray, 16))
    triangle = Triangle.from_beat(int(args.triangle, 16))
    test = intersect(ray, triangle, args.cull)
    for name, value in test.values.items():
        if isinstance(value, bool):
            print(f"{name:10s} {value}")
        else:
            print(f"{name:10s} 0x{value:08x}")
    print(f"{'hit':10s} {test.hit}")
    if test.hit:
        recip = reciprocal(test.det_prime, table)
        print(f"{'recip':10s} 0x{recip:08x}")
        print(f"{'distance':10s} 0x{fp_mul(test.t_prime, recip):08x}")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Kunene-RTI reference model")
    parser.add_argument("--table", help=f"reciprocal table (default ${TABLE_ENV} "
                                        f"or model/recip_table.csv)")
    commands = parser.add_subparsers(dest="command", required=True)
    check = commands.add_parser("check", help="recompute case folders")
    check.add_argument("folders", nargs="+")
    trace = commands.add_parser("trace", help="print the intermediates of one test")
    trace.add_argument("ray", help="256-bit launch beat in hex")
    trace.add_argument("triangle", help="352-bit triangle beat in hex")
    trace.add_argument("--cull", type=int, default=0)
    args = parser.parse_args()

    try:
        if args.command == "check":
            return command_check(args)
        return command_trace(args)
    except (TableError, ProducerError) as error:
        print(f"error: {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
