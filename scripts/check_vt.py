#!/usr/bin/env python3
# Kunene-RTI threshold voltage share check

import argparse
import re
import sys

MAX_SLVT_SHARE = 0.35

# Cells that carry no logic
PHYSICAL = re.compile(r"^(FILLER|FILLERxp5|TAPCELL|DECAP)")
FLAVOUR = re.compile(r"_ASAP7_75t_(L|SL|R)$")


def count_cells(def_path):
    counts = {"L": 0, "SL": 0, "R": 0}
    in_components = False
    with open(def_path) as stream:
        for line in stream:
            if line.startswith("COMPONENTS"):
                in_components = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not in_components:
                continue
            match = re.match(r"\s*-\s+\S+\s+(\S+)", line)
            if not match:
                continue
            master = match.group(1)
            flavour = FLAVOUR.search(master)
            if flavour is None or PHYSICAL.match(master):
                continue
            counts[flavour.group(1)] += 1
    if not in_components:
        raise SystemExit(f"check_vt: FAIL no COMPONENTS in {def_path}")
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    args = parser.parse_args()

    print(f"check_vt: reading {args.def_file}")
    counts = count_cells(args.def_file)
    total = sum(counts.values())
    if total == 0:
        print("check_vt: FAIL no standard cells found")
        return 1
    share = counts["SL"] / total
    print(f"check_vt: {total} logic cells, LVT {counts['L']}, SLVT {counts['SL']}, RVT {counts['R']}")
    print(f"check_vt: SLVT share {100 * share:.1f}%, limit {100 * MAX_SLVT_SHARE:.0f}%")
    if share > MAX_SLVT_SHARE:
        print("check_vt: FAIL SLVT share over the limit")
        return 1
    print("check_vt: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
