#!/usr/bin/env python3
# Testbench bad cases

import argparse
import os
import subprocess
import sys
import tempfile

CASES_DIR = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(CASES_DIR))

SYNC_MODULES = {
    1: "module window_sync_1ff (input logic clk, input logic d, output logic q);\n"
       "  always_ff @(posedge clk) q <= d;\n"
       "endmodule\n",
    3: "module window_sync_3ff (input logic clk, input logic d, output logic q);\n"
       "  logic first;\n  logic second;\n"
       "  always_ff @(posedge clk) begin\n    first <= d;\n    second <= first;\n    q <= second;\n  end\n"
       "endmodule\n",
    4: "module window_sync_4ff (input logic clk, input logic d, output logic q);\n"
       "  logic first;\n  logic second;\n  logic third;\n"
       "  always_ff @(posedge clk) begin\n    first <= d;\n    second <= first;\n    third <= second;\n"
       "    q <= third;\n  end\nendmodule\n",
}

# Synchronizer cases
# Name, file, synchronizer instance, flops, error line of the window check, description. The error line is
# a Python regular expression that some ERROR line of the bench must match.
SYNC_CASES = [
    ("window_core_reset_late", "rtl/kunene_rti.sv", "u_core_rst_sync", 3,
     r"not low while the core domain is in reset",
     "The core reset pin passes three flops, so the gated core outputs fall one core edge after the window."),
    ("window_fabric_reset_early", "rtl/kunene_rti.sv", "u_fabric_rst_sync", 1,
     r"AXI ready or valid output not low while the fabric domain is in reset",
     "The fabric reset pin passes one flop, so the AXI outputs rise one fabric edge before the window."),
    ("window_count_enable_late", "rtl/axi_regs.sv", "u_count_enable_sync", 4,
     r"count_enable to \d at fabric edge \d+ \(core edge 1 is \d+\): RAY_COUNT rose by \d+ for \d+ launches, "
     r"expected \d+ to \d+",
     "count_enable crosses through four flops, so launches after the window are counted by the old value."),
    ("window_snapshot_early", "rtl/event_counters.sv", "u_snapshot_req_sync", 1,
     r"RAY_COUNT read with its request at fabric edge \d+ returned \d+ launches, expected one of",
     "The snapshot request crosses through one flop, so the snapshot is taken one core edge before the window."),
    ("window_status_late", "rtl/axi_regs.sv", "u_core_reset_sync", 4,
     r"STATUS loaded at fabric edge \d+ read \w+, expected STATUS\[0\] [01]",
     "The core reset state crosses through four flops, so STATUS[0] changes one fabric edge after the window."),
    ("window_idle_late", "rtl/axi_regs.sv", "u_idle_sync", 4,
     r"STATUS loaded at fabric edge \d+ after the (set|clear) at edge \d+ returned the old flag",
     "The idle flag crosses through four flops, so STATUS[1] changes one fabric edge after the window."),
]

# Cases made by a sed script
# Name, file, error line, description. Each folder holds the sed script of its file.
SED_CASES = [
    ("read_response_early", "rtl/axi_regs.sv",
     r"s_axi_rresp and s_axi_rdata changed from \w+ \w+ to \w+ \w+ while s_axi_rvalid went from 0 to 0",
     "A counter read that waits for its snapshot sets s_axi_rresp to OKAY before s_axi_rvalid rises."),
    ("batch_node_limit_off", "rtl/compactor.sv",
     r"with dispatch stopped the block took \d+ node results, at most \d+ expected",
     "A batch takes the lanes of any number of node results, so the block takes more node results while "
     "dispatch is stopped."),
]

# Idle flag held after a hit
HIT_PATH = "rtl/hit_update.sv"
HIT_OLD = "  assign active = req_valid | cmp_valid;\n"
HIT_NEW = ("  logic cmp_valid_late;\n\n"
           "  always_ff @(posedge clk) begin\n    cmp_valid_late <= cmp_valid;\n  end\n\n"
           "  assign active = req_valid | cmp_valid | cmp_valid_late;\n")
HIT_ERROR = r"STATUS\[1\] rose \d+ core cycles later after a hit than after a miss, expected 10"

# Bad inputs of the check itself
# The check must give each row the verdict named. A comment changes no run, and the status case
# with the idle flag's error line fails the bench without printing that line.
HARMLESS_PATH = "rtl/axi_regs.sv"
HARMLESS_LINE = "\n// Register block of the host port\n"
CHECK_BAD_ROWS = [
    ("check_harmless_patch", "tests/cases/check_harmless_patch/fault.patch", "window_status_late",
     "FAIL fault missed"),
    ("check_wrong_error", "tests/cases/window_status_late/fault.patch", "window_idle_late",
     "FAIL fault caught without its error"),
]


def write_case(out, name, path, original, changed, description):
    with tempfile.TemporaryDirectory() as folder:
        before = os.path.join(folder, "before")
        after = os.path.join(folder, "after")
        with open(before, "w") as handle:
            handle.write(original)
        with open(after, "w") as handle:
            handle.write(changed)
        result = subprocess.run(["diff", "-u", "--label", f"a/{path}", "--label", f"b/{path}", before, after],
                                capture_output=True, text=True)
    if result.returncode != 1:
        sys.exit(f"gen_bench_faults: {name} changes nothing in {path}")
    os.makedirs(os.path.join(out, name), exist_ok=True)
    with open(os.path.join(out, name, "fault.patch"), "w") as handle:
        handle.write(f"{description}\nGenerated by tests/cases/gen_bench_faults.py.\n\n" + result.stdout)
    print(f"gen_bench_faults: {name} ({path})")
    return f"tests/cases/{name}/fault.patch"


def read_source(root, path):
    with open(os.path.join(root, path)) as handle:
        return handle.read()


def main():
    parser = argparse.ArgumentParser(prog="gen_bench_faults.py")
    parser.add_argument("root", nargs="?", default=ROOT, metavar="SOURCE_ROOT")
    parser.add_argument("--out", default=CASES_DIR, metavar="FOLDER",
                        help="folder of the table and the case folders (default tests/cases)")
    arguments = parser.parse_args()
    root = arguments.root
    out = arguments.out
    rows = []

    # Move one synchronizer to one side of its window
    for name, path, instance, flops, error, description in SYNC_CASES:
        original = read_source(root, path)
        old = f"sync_2ff {instance}"
        if original.count(old) != 1:
            sys.exit(f"gen_bench_faults: {old} is not in {path} once")
        changed = original.replace(old, f"window_sync_{flops}ff {instance}") + "\n" + SYNC_MODULES[flops]
        rows.append((name, write_case(out, name, path, original, changed, description), error, "PASS"))

    # Apply the sed scripts of the other bad cases
    for name, path, error, description in SED_CASES:
        script = os.path.join(CASES_DIR, name, os.path.basename(path).replace(".sv", ".sed"))
        original = read_source(root, path)
        changed = subprocess.run(["sed", "-f", script, os.path.join(root, path)], capture_output=True,
                                 text=True, check=True).stdout
        rows.append((name, write_case(out, name, path, original, changed, description), error, "PASS"))

    # Hold the idle flag one cycle longer after a hit
    original = read_source(root, HIT_PATH)
    if original.count(HIT_OLD) != 1:
        sys.exit(f"gen_bench_faults: the active flag is not in {HIT_PATH} once")
    rows.append(("window_hit_late",
                 write_case(out, "window_hit_late", HIT_PATH, original, original.replace(HIT_OLD, HIT_NEW),
                            "A hit holds the idle flag one core cycle longer, 11 cycles beyond a miss instead of 10."),
                 HIT_ERROR, "PASS"))

    # Add a comment that no run can see
    original = read_source(root, HARMLESS_PATH)
    write_case(out, "check_harmless_patch", HARMLESS_PATH, original, original + HARMLESS_LINE,
               "A comment at the end of the register block. No run can fail, so the bench fault check must.")

    # Give the check's bad rows the error line of another case
    errors = {row[0]: row[2] for row in rows}
    for name, patch, error_of, verdict in CHECK_BAD_ROWS:
        rows.append((name, patch, errors[error_of], verdict))

    # Write the table that make check-bench-faults reads
    table = os.path.join(out, "bench_faults.tsv")
    with open(table, "w") as handle:
        handle.write("# Generated by tests/cases/gen_bench_faults.py. Do not edit.\n")
        handle.write("# case\tpatch\terror line (regular expression)\tverdict of the check\n")
        for row in rows:
            handle.write("\t".join(row) + "\n")
    print(f"gen_bench_faults: {len(rows)} rows in {os.path.relpath(table, ROOT)}")


if __name__ == "__main__":
    main()
