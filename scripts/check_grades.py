#!/usr/bin/env python3
# Design descriptions of the two grades

import argparse
import json
import sys

CORE_CLOCK = "core_clk"
PERIOD_KEYS = ("period_ns", "target_ns")


def fail(message):
    print(f"check_grades: FAIL {message}", flush=True)
    sys.exit(1)


def read(path):
    try:
        with open(path) as handle:
            return json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")


def core_clock(design, path):
    clocks = design.get("clocks") if isinstance(design, dict) else None
    found = [index for index, clock in enumerate(clocks or [])
             if isinstance(clock, dict) and clock.get("port") == CORE_CLOCK]
    if len(found) != 1:
        fail(f"{path} names {CORE_CLOCK} {len(found)} times in its clocks")
    return found[0]


# Walk both descriptions together
# Every difference is listed, with the path of the key, so one run shows
# all of them.
def compare(first, second, path, skip, differences):
    if path in skip:
        return
    if isinstance(first, dict) and isinstance(second, dict):
        for key in sorted(set(first) | set(second)):
            child = f"{path}.{key}" if path else key
            if key not in first or key not in second:
                if child not in skip:
                    differences.append((child, first.get(key, "(missing)"), second.get(key, "(missing)")))
                continue
            compare(first[key], second[key], child, skip, differences)
    elif isinstance(first, list) and isinstance(second, list):
        for index in range(max(len(first), len(second))):
            child = f"{path}[{index}]"
            if index >= len(first) or index >= len(second):
                differences.append((child, first[index] if index < len(first) else "(missing)",
                                    second[index] if index < len(second) else "(missing)"))
                continue
            compare(first[index], second[index], child, skip, differences)
    elif type(first) is not type(second) or first != second:
        differences.append((path, first, second))


def main():
    parser = argparse.ArgumentParser(description="Check that two design descriptions differ only in the core period.")
    parser.add_argument("base", help="design description of the 1,000 MHz grade")
    parser.add_argument("fast", help="design description of the 1,100 MHz grade")
    args = parser.parse_args()

    # Read both descriptions
    print(f"check_grades: reading {args.base} and {args.fast}", flush=True)
    base = read(args.base)
    fast = read(args.fast)
    base_index = core_clock(base, args.base)
    fast_index = core_clock(fast, args.fast)
    if base_index != fast_index:
        fail(f"{CORE_CLOCK} is clock {base_index} in {args.base} and clock {fast_index} in {args.fast}")

    # Compare all but the core period
    skip = {f"clocks[{base_index}].{key}" for key in PERIOD_KEYS}
    differences = []
    compare(base, fast, "", skip, differences)
    for path, first, second in differences:
        print(f"check_grades: FAIL {path} differs: {json.dumps(first)} in {args.base}, "
              f"{json.dumps(second)} in {args.fast}")

    # Report the periods
    clock_base = base["clocks"][base_index]
    clock_fast = fast["clocks"][fast_index]
    for key in PERIOD_KEYS:
        if key not in clock_base or key not in clock_fast:
            fail(f"{CORE_CLOCK} has no {key} in both descriptions")
        print(f"check_grades: {CORE_CLOCK} {key} {clock_base[key]} in {args.base}, {clock_fast[key]} in {args.fast}")
    if differences:
        count = len(differences)
        print(f"check_grades: FAIL {count} difference{'s' if count != 1 else ''} beside the core period", flush=True)
        sys.exit(1)
    print("check_grades: PASS the descriptions differ only in the core period")


if __name__ == "__main__":
    main()
