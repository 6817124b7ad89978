#!/usr/bin/env python3
# FP32 pipe vector generator

import argparse
import os
import random
import sys
from collections import Counter

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
sys.path.insert(0, os.path.join(ROOT, "model"))

import kunene_model as model  # noqa: E402

SEED = 0x4B0021
ADD_FILE = "fp_add.vec"
MUL_FILE = "fp_mul.vec"
SIGN = model.SIGN
ZEROS = (0x00000000, 0x80000000)
INFINITIES = (0x7F800000, 0xFF800000)
MIN_NORMAL = 0x00800000
MAX_NORMAL = 0x7F7FFFFF


def word(sign, biased, fraction):
    return (sign << 31) | (biased << 23) | fraction


def normal(rng, low=1, high=254):
    return word(rng.getrandbits(1), rng.randint(low, high), rng.getrandbits(23))


def denormal(rng):
    return word(rng.getrandbits(1), 0, rng.randint(1, 0x7FFFFF))


def nan(rng):
    # Take quiet and signalling payloads alike
    fraction = rng.choice([0x400000, 0x000001, 0x7FFFFF, rng.randint(1, 0x7FFFFF)])
    return word(rng.getrandbits(1), 255, fraction)


def with_mantissa(sign, biased, mantissa):
    return word(sign, biased, mantissa & 0x7FFFFF)


def odd_mantissa(rng, length):
    # Odd number of exactly length bits, placed as a 24-bit mantissa
    if length == 1:
        value = 1
    else:
        value = (1 << (length - 1)) | (rng.getrandbits(length - 1) | 1)
    return value << (24 - length)


def rounding(mantissa):
    # Classify the rounding of an exact mantissa to 24 bits
    shift = mantissa.bit_length() - 24
    if shift <= 0:
        return "exact"
    kept = mantissa >> shift
    rest = mantissa & ((1 << shift) - 1)
    half = 1 << (shift - 1)
    up = rest > half or (rest == half and kept & 1)
    if up and kept + 1 == 1 << 24:
        return "carry"
    if rest == half:
        return "tie"
    return "up" if up else "down"


def exact_sum(a, b, subtract):
    # Exact sum of two normal operands as a magnitude, or 0
    _, sign_a, mant_a, exp_a = model.decode(a)
    _, sign_b, mant_b, exp_b = model.decode(b ^ (SIGN if subtract else 0))
    exponent = min(exp_a, exp_b)
    value_a = mant_a << (exp_a - exponent)
    value_b = mant_b << (exp_b - exponent)
    return abs((-value_a if sign_a else value_a) + (-value_b if sign_b else value_b))


class Vectors:
    def __init__(self):
        self.add = []
        self.mul = []
        self.add_classes = Counter()
        self.mul_classes = Counter()

    def add_one(self, name, a, b, subtract):
        expected = model.fp_sub(a, b) if subtract else model.fp_add(a, b)
        self.add.append((name, subtract, a, b, expected))
        self.add_classes[name] += 1

    def add_same(self, name, a, b, subtract):
        # One sum in four forms of equal magnitude, two of them through the subtract input
        self.add_one(name, a, b, subtract)
        self.add_one(name, b, a, subtract)
        self.add_one(name, a, b ^ SIGN, 1 - subtract)
        self.add_one(name, b, a ^ SIGN, 1 - subtract)

    def add_pair(self, name, a, b):
        # Both operand orders, each added and subtracted
        for subtract in (0, 1):
            self.add_one(name, a, b, subtract)
            self.add_one(name, b, a, subtract)

    def mul_one(self, name, a, b):
        self.mul.append((name, a, b, model.fp_mul(a, b)))
        self.mul_classes[name] += 1

    def mul_pair(self, name, a, b):
        self.mul_one(name, a, b)
        self.mul_one(name, b, a)


# Adder classes

def add_random(vectors, rng):
    for _ in range(30000):
        vectors.add_one("random_bits", rng.getrandbits(32), rng.getrandbits(32), rng.getrandbits(1))
    for _ in range(30000):
        vectors.add_one("random_normal", normal(rng), normal(rng), rng.getrandbits(1))


def add_exponent_differences(vectors, rng):
    # Every difference the normal range allows, densest up to 40
    for difference in range(254):
        samples = 40 if difference <= 40 else 8
        for number in range(samples):
            big = rng.randint(difference + 1, 254)
            a = normal(rng, big, big)
            b = normal(rng, big - difference, big - difference)
            if number == 0:
                a = word(a >> 31, big, 0x7FFFFF)
                b = word(b >> 31, big - difference, 0x7FFFFF)
            elif number == 1:
                a = word(a >> 31, big, 0)
                b = word(b >> 31, big - difference, 0)
            vectors.add_pair("exponent_difference", a, b)


def add_cancellation(vectors, rng):
    # Exact cancellation, then sums that lose up to 24 leading bits
    for _ in range(1500):
        a = normal(rng)
        vectors.add_pair("cancellation", a, a)
        vectors.add_pair("cancellation", a, a ^ SIGN)
    for _ in range(3000):
        a = normal(rng, 2, 254)
        if rng.getrandbits(1):
            b = a ^ rng.randint(1, (1 << rng.randint(1, 23)) - 1)
        else:
            b = word(a >> 31, ((a >> 23) & 0xFF) - 1, rng.getrandbits(23))
        vectors.add_pair("near_cancellation", a, b ^ (rng.getrandbits(1) << 31))


def add_zeros(vectors, rng):
    others = list(ZEROS) + [denormal(rng) for _ in range(4)] + list(INFINITIES) + [nan(rng)]
    others += [normal(rng) for _ in range(200)] + [MIN_NORMAL, MAX_NORMAL]
    for zero in ZEROS:
        for other in others:
            vectors.add_pair("zero", zero, other)


def add_denormals(vectors, rng):
    for _ in range(600):
        others = [denormal(rng), rng.choice(ZEROS), normal(rng), normal(rng, 1, 3),
                  rng.choice(INFINITIES), nan(rng)]
        for other in others:
            vectors.add_pair("denormal", denormal(rng), other)


def add_infinities(vectors, rng):
    for infinity in INFINITIES:
        for other in INFINITIES + ZEROS + (MAX_NORMAL, MAX_NORMAL | SIGN):
            vectors.add_pair("infinity", infinity, other)
        for _ in range(150):
            vectors.add_pair("infinity", infinity, rng.choice([normal(rng), denormal(rng), nan(rng)]))


def add_nans(vectors, rng):
    kinds = [lambda: nan(rng), lambda: normal(rng), lambda: denormal(rng),
             lambda: rng.choice(ZEROS), lambda: rng.choice(INFINITIES)]
    for _ in range(300):
        for kind in kinds:
            vectors.add_pair("nan", nan(rng), kind())


def add_overflow(vectors, rng):
    # Large operands of one sign, then the last carry into exponent 255
    for _ in range(1500):
        a = normal(rng, 250, 254) & ~SIGN
        b = normal(rng, 240, 254) & ~SIGN
        sign = rng.getrandbits(1) << 31
        vectors.add_pair("overflow", a | sign, b | sign)
    for shift in range(22, 28):
        for _ in range(40):
            small = word(0, 254 - shift, rng.getrandbits(23))
            sign = rng.getrandbits(1) << 31
            vectors.add_pair("overflow", (MAX_NORMAL - rng.randint(0, 3)) | sign, small | sign)


def add_underflow(vectors, rng):
    # Differences of close operands near the bottom of the range, flushed or just normal
    found = Counter()
    while found["underflow"] < 2500 or found["underflow_edge"] < 500:
        a = normal(rng, 1, 26)
        if rng.getrandbits(1):
            b = a ^ rng.randint(1, (1 << rng.randint(1, 23)) - 1)
        else:
            b = normal(rng, max(1, ((a >> 23) & 0xFF) - 1), (a >> 23) & 0xFF)
        b = (b & ~SIGN) | (a & SIGN)
        if exact_sum(a, b, 1) == 0:
            continue
        result = model.fp_sub(a, b)
        if result & ~SIGN == 0:
            name = "underflow"
        elif (result >> 23) & 0xFF <= 2:
            name = "underflow_edge"
        else:
            continue
        if found[name] < (2500 if name == "underflow" else 500):
            found[name] += 1
            vectors.add_same(name, a, b, 1)


def add_rounding(vectors, rng):
    # Ties and carries out of the fraction, found by the exact sum
    found = Counter()
    while found["tie"] < 2000 or found["carry"] < 2000:
        difference = rng.randint(1, 26)
        big = rng.randint(difference + 1, 254)
        a = normal(rng, big, big)
        low = min(23, max(0, difference - rng.randint(0, 2)))
        b = with_mantissa(rng.getrandbits(1), big - difference, odd_mantissa(rng, 24 - low))
        if rng.getrandbits(1):
            a = word(a >> 31, big, 0x7FFFFF - rng.getrandbits(rng.randint(0, 6)))
        subtract = rng.getrandbits(1)
        kind = rounding(exact_sum(a, b, subtract))
        if kind in ("tie", "carry") and found[kind] < 2000:
            found[kind] += 1
            vectors.add_same(kind, a, b, subtract)


def add_sticky(vectors, rng):
    # Shift out a guard and one more set bit, at every place below it
    # The guard is placed one bit either side of the difference as well, for sums that lose their
    # leading bit or carry out. The larger fraction is then near all ones, so that a sum carries.
    for difference in range(2, 25):
        for offset in (-1, 0, 1):
            guard = min(23, difference - 1 + offset)
            for place in range(guard):
                big = rng.randint(difference + 1, 254)
                a = normal(rng, big, big)
                if offset == 1:
                    a = word(a >> 31, big, 0x7FFFFF - rng.getrandbits(max(0, 23 - difference)))
                upper = rng.getrandbits(23) & ~((2 << guard) - 1)
                mantissa = upper | (rng.choice((1, 1, 0)) << guard) | (1 << place)
                b = with_mantissa(rng.getrandbits(1), big - difference, mantissa)
                vectors.add_pair("sticky_position", a, b)


# Multiplier classes

def mul_random(vectors, rng):
    for _ in range(25000):
        vectors.mul_one("random_bits", rng.getrandbits(32), rng.getrandbits(32))
    for _ in range(25000):
        a = normal(rng)
        exponent_a = (a >> 23) & 0xFF
        vectors.mul_one("random_normal", a, normal(rng, max(1, 128 - exponent_a), min(254, 381 - exponent_a)))


def mul_specials(vectors, rng):
    for _ in range(400):
        pool = [normal(rng), denormal(rng), rng.choice(ZEROS), rng.choice(INFINITIES), nan(rng),
                rng.choice([MIN_NORMAL, MAX_NORMAL]) | (rng.getrandbits(1) << 31)]
        for other in pool:
            vectors.mul_pair("zero", rng.choice(ZEROS), other)
            vectors.mul_pair("denormal", denormal(rng), other)
            vectors.mul_pair("infinity", rng.choice(INFINITIES), other)
            vectors.mul_pair("nan", nan(rng), other)


def mul_range(vectors, rng):
    # Products whose biased exponent lands at either end of the range
    for target in list(range(-30, 4)) + list(range(250, 260)):
        name = "underflow" if target < 128 else "overflow"
        for _ in range(60):
            low = max(1, target + 127 - 254)
            high = min(254, target + 127 - 1)
            exponent_a = rng.randint(low, high)
            a = normal(rng, exponent_a, exponent_a)
            b = normal(rng, target + 127 - exponent_a, target + 127 - exponent_a)
            if rng.getrandbits(1):
                a = word(a >> 31, exponent_a, 0x7FFFFF - rng.getrandbits(rng.randint(0, 8)))
            vectors.mul_pair(name, a, b)


def mul_rounding(vectors, rng):
    # Ties from short odd mantissas, carries from products just below 2^47
    # A product at or above 2^47 is at most (2^24 - 1)^2, which never rounds up to 2^48.
    found = Counter()
    while found["tie"] < 1500:
        length_a = rng.randint(2, 24)
        length_b = 25 - length_a + rng.getrandbits(1)
        if length_b > 24 or length_b < 1:
            continue
        mantissa_a = odd_mantissa(rng, length_a)
        mantissa_b = odd_mantissa(rng, length_b)
        if rounding(mantissa_a * mantissa_b) != "tie":
            continue
        exponent_a = rng.randint(64, 190)
        a = with_mantissa(rng.getrandbits(1), exponent_a, mantissa_a)
        b = with_mantissa(rng.getrandbits(1), rng.randint(64, 190), mantissa_b)
        vectors.mul_pair("tie", a, b)
        found["tie"] += 1
    while found["carry"] < 1500:
        mantissa_a = rng.randint(1 << 23, (1 << 24) - 1)
        mantissa_b = -(-((1 << 47) - (1 << 22)) // mantissa_a) + rng.randint(0, 1)
        if not (1 << 23) <= mantissa_b < 1 << 24 or rounding(mantissa_a * mantissa_b) != "carry":
            continue
        a = with_mantissa(rng.getrandbits(1), rng.randint(64, 190), mantissa_a)
        b = with_mantissa(rng.getrandbits(1), rng.randint(64, 190), mantissa_b)
        vectors.mul_pair("carry", a, b)
        found["carry"] += 1


def mul_sticky(vectors, rng):
    # Products whose discarded bits are the guard and one more set bit, at every place below it
    # The low bits of b are solved from an odd a, modulo the discarded bits and the last kept bit.
    for shift in (23, 24):
        modulus = 1 << (shift + 1)
        for place in range(shift - 1):
            made = 0
            while made < 40:
                mantissa_a = rng.randint(1 << 23, (1 << 24) - 1) | 1
                low = (rng.getrandbits(1) << shift) | (1 << (shift - 1)) | (1 << place)
                mantissa_b = low * pow(mantissa_a, -1, modulus) % modulus
                if mantissa_b >> 23 != 1 or (mantissa_a * mantissa_b).bit_length() != 24 + shift:
                    continue
                a = with_mantissa(rng.getrandbits(1), rng.randint(64, 190), mantissa_a)
                b = with_mantissa(rng.getrandbits(1), rng.randint(64, 190), mantissa_b)
                vectors.mul_pair("sticky_position", a, b)
                made += 1


def mul_boundary_rounding(vectors, rng):
    # Round up into exponent 1 and into exponent 255
    for target, name in ((0, "underflow"), (254, "overflow")):
        for _ in range(300):
            mantissa_a = rng.randint(1 << 23, (1 << 24) - 1)
            mantissa_b = -(-((1 << 47) - (1 << 22)) // mantissa_a)
            if mantissa_b >= 1 << 24:
                continue
            exponent_a = rng.randint(max(1, target - 126), min(254, target + 126))
            exponent_b = target + 127 - exponent_a
            if not 1 <= exponent_b <= 254:
                continue
            a = with_mantissa(rng.getrandbits(1), exponent_a, mantissa_a)
            b = with_mantissa(rng.getrandbits(1), exponent_b, mantissa_b)
            vectors.mul_pair(name, a, b)


def write(path, header, lines):
    with open(path, "w") as handle:
        handle.write(f"// Written by tests/cases/gen_fp_vectors.py, seed {SEED:#x}\n")
        handle.write(f"// {header}\n")
        for line in lines:
            handle.write(line + "\n")


def main():
    parser = argparse.ArgumentParser(description="Write FP32 add and multiply vectors from the model.")
    parser.add_argument("--out", required=True, help="folder for the vector files")
    args = parser.parse_args()

    rng = random.Random(SEED)
    vectors = Vectors()

    # Draw the adder classes
    for step in (add_random, add_exponent_differences, add_cancellation, add_zeros, add_denormals,
                 add_infinities, add_nans, add_overflow, add_underflow, add_rounding, add_sticky):
        step(vectors, rng)
    print(f"gen_fp_vectors: {len(vectors.add)} add vectors", flush=True)

    # Draw the multiplier classes
    for step in (mul_random, mul_specials, mul_range, mul_rounding, mul_sticky, mul_boundary_rounding):
        step(vectors, rng)
    print(f"gen_fp_vectors: {len(vectors.mul)} multiply vectors", flush=True)

    # Write both files
    os.makedirs(args.out, exist_ok=True)
    write(os.path.join(args.out, ADD_FILE), "class subtract a b expected",
          (f"{name} {subtract} {a:08x} {b:08x} {expected:08x}"
           for name, subtract, a, b, expected in vectors.add))
    write(os.path.join(args.out, MUL_FILE), "class a b expected",
          (f"{name} {a:08x} {b:08x} {expected:08x}" for name, a, b, expected in vectors.mul))

    # Report the classes
    for unit, classes in (("add", vectors.add_classes), ("mul", vectors.mul_classes)):
        for name, count in sorted(classes.items()):
            print(f"gen_fp_vectors: {unit} {name} {count}")
        print(f"gen_fp_vectors: {unit} total {sum(classes.values())}")


if __name__ == "__main__":
    main()
