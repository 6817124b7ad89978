#!/usr/bin/env python3
# Testbench copy with the design's ID

import argparse
import json
import os
import re
import sys

ID_RTL = re.compile(r"^\s*localparam logic \[31:0\] ID_VALUE = 32'h([0-9A-Fa-f_]+);", re.MULTILINE)
ID_BENCH = re.compile(r"^(\s*localparam logic \[31:0\] ID_VALUE = 32'h)([0-9A-Fa-f_]+)(;)", re.MULTILINE)


def say(message):
    print(f"bench_copy: {message}", flush=True)


def fail(message):
    say(f"FAIL {message}")
    sys.exit(1)


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")


def write_if_changed(path, text):
    if os.path.isfile(path) and read(path) == text:
        return False
    with open(path, "w") as handle:
        handle.write(text)
    return True


def main():
    parser = argparse.ArgumentParser(description="Copy the testbench with the ID value of the RTL.")
    parser.add_argument("--design", default="design.json", help="design description")
    parser.add_argument("--registers", default="rtl/axi_regs.sv", help="RTL file that holds ID_VALUE")
    parser.add_argument("--out", required=True, help="folder of the copy and its design description")
    args = parser.parse_args()

    # Read the ID of the RTL
    found = ID_RTL.findall(read(args.registers))
    if len(found) != 1:
        fail(f"{args.registers} gives ID_VALUE {len(found)} times, expected once")
    rtl_id = found[0]

    # Find the one testbench file
    try:
        design = json.loads(read(args.design))
        bench_files = list(design["bench"]["files"])
    except (ValueError, KeyError, TypeError) as error:
        fail(f"cannot read the bench files of {args.design}: {type(error).__name__} {error}")
    if len(bench_files) != 1:
        fail(f"{args.design} names {len(bench_files)} bench files, expected one")
    bench = bench_files[0]

    # Replace the expected ID, which must stand exactly once
    text = read(bench)
    matches = ID_BENCH.findall(text)
    if len(matches) != 1:
        fail(f"{bench} gives ID_VALUE {len(matches)} times, expected once")
    copy_text = ID_BENCH.sub(lambda match: match.group(1) + rtl_id + match.group(3), text)

    # Write the copy and a design description that names it
    os.makedirs(args.out, exist_ok=True)
    copy = os.path.join(args.out, os.path.basename(bench))
    design["bench"]["files"] = [copy]
    design_copy = os.path.join(args.out, os.path.basename(args.design))
    changed = write_if_changed(copy, copy_text)
    changed = write_if_changed(design_copy, json.dumps(design, indent=2) + "\n") or changed
    state = "written" if changed else "unchanged"
    say(f"{copy} expects ID 32'h{rtl_id} where {bench} expects 32'h{matches[0][1]}, {design_copy} names it ({state})")


if __name__ == "__main__":
    main()
