#!/usr/bin/env python3
"""Kunene-RTI Liberty view check"""

import argparse
import fnmatch
import os
import shlex
import subprocess
import sys
import time

TOP = "kunene_rti"
LIMIT_PS = 10.0
SESSION_TIMEOUT_S = 1800

# Table points
# The first point is the constraints' own driver and loads. The others lie
# inside the view's slew and load axes for every port.
POINTS = [
    ("constraints", "", ""),
    ("slew40_load15", "40", "15"),
    ("slew160_load45", "160", "45"),
]

# Port groups, first match wins
GROUPS = [
    ("streams", ["tri_*", "node_*"]),
    ("south", ["launch_*", "result_*", "credit_*", "core_id*"]),
    ("AXI", ["s_axi_*"]),
    ("scan", ["scan_in*", "scan_out*", "scan_en"]),
    ("reset", ["core_rst_n"]),
]


def group_of(port):
    for name, patterns in GROUPS:
        if any(fnmatch.fnmatchcase(port, pattern) for pattern in patterns):
            return name
    return None


def read_table(path, failures):
    """Read one session's table as {port: state} and {(port, clock, arc): ps}."""
    states = {}
    arcs = {}
    if not os.path.isfile(path):
        failures.append(f"missing table {path}")
        return states, arcs
    with open(path) as table:
        for number, line in enumerate(table, 1):
            if line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) == 3 and fields[2] in ("constant", "untimed"):
                states[fields[0]] = fields[2]
                continue
            try:
                if len(fields) != 5:
                    raise ValueError
                port, _direction, clock, arc, value = fields
                arcs[(port, clock, arc)] = float(value)
                states[port] = "timed"
            except ValueError:
                failures.append(f"{path}:{number}: can't read '{line.rstrip()}'")
    if not states:
        failures.append(f"empty table {path}")
    return states, arcs


def run_session(command, environment, log_path):
    started = time.monotonic()
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, env=environment, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=SESSION_TIMEOUT_S)
            status = result.returncode
        except subprocess.TimeoutExpired:
            status = "time-out"
        except OSError as error:
            status = str(error)
    return status, time.monotonic() - started


def compare(corner, point, block, view, worst, failures):
    block_states, block_arcs = block
    view_states, view_arcs = view
    where = f"{corner} {point}"
    before = len(failures)
    largest = 0.0

    # Match the ports
    for port in sorted(set(block_states) | set(view_states)):
        if group_of(port) is None:
            failures.append(f"{where}: {port} is in no port group")
        if port not in view_states:
            failures.append(f"{where}: {port} is not a pin of the view")
        elif port not in block_states:
            failures.append(f"{where}: {port} is a pin of the view but no port of the block")
        elif block_states[port] != view_states[port]:
            failures.append(f"{where}: {port} is {block_states[port]} in the block and "
                            f"{view_states[port]} in the view")
        elif block_states[port] == "untimed":
            failures.append(f"{where}: {port} is timed neither in the block nor in the view")

    # Match the arcs
    for key in sorted(set(block_arcs) | set(view_arcs)):
        port, clock, arc = key
        if key not in view_arcs:
            failures.append(f"{where}: no {arc} arc to {clock} in the view for {port}")
            continue
        if key not in block_arcs:
            failures.append(f"{where}: {arc} arc to {clock} in the view for {port} has no path in the block")
            continue
        difference = view_arcs[key] - block_arcs[key]
        largest = max(largest, abs(difference))
        group = group_of(port) or "none"
        entry = (abs(difference), difference, port, clock, arc, point, block_arcs[key], view_arcs[key])
        if (corner, group) not in worst or entry[0] > worst[(corner, group)][0]:
            worst[(corner, group)] = entry
        if abs(difference) > LIMIT_PS:
            failures.append(f"{where}: {port} {arc} to {clock} is {view_arcs[key]:.1f} ps in the view "
                            f"and {block_arcs[key]:.1f} ps in the block ({difference:+.1f} ps)")
    constant = sorted(port for port, state in block_states.items()
                      if state == "constant" and view_states.get(port) == "constant")
    if constant:
        print(f"check_liberty: {corner} {point}: held constant by the constraints, no arcs: "
              f"{' '.join(constant)}", flush=True)
    print(f"check_liberty: {corner} {point}: {len(block_arcs)} arcs compared, largest difference "
          f"{largest:.1f} ps, {len(failures) - before} failures", flush=True)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--router", required=True, help="command line of the router for the timing sessions")
    parser.add_argument("--build", required=True, help="build folder with the routed block")
    parser.add_argument("--views", help="folder of the views (default BUILD/views)")
    parser.add_argument("--view", action="append", default=[], metavar="CORNER=LIB",
                        help="one corner's view in place of the one in --views")
    parser.add_argument("--corners", default="ss,tt,ff")
    parser.add_argument("--out", required=True, help="folder for tables and logs")
    parser.add_argument("--period", default=os.environ.get("CORE_PERIOD_PS"),
                        help="core period in ps for the functional constraints (default CORE_PERIOD_PS)")
    args = parser.parse_args()
    try:
        if args.period is None or float(args.period) <= 0:
            raise ValueError
    except ValueError:
        print(f"check_liberty: FAIL no core period: give --period or CORE_PERIOD_PS in ps, not {args.period}",
              flush=True)
        return 2

    build = os.path.abspath(args.build)
    views = os.path.abspath(args.views or os.path.join(build, "views"))
    corners = args.corners.split(",")
    chosen = dict(item.split("=", 1) for item in args.view)
    if set(chosen) - set(corners):
        parser.error(f"--view names a corner outside --corners {args.corners}")
    out = os.path.abspath(args.out)
    os.makedirs(out, exist_ok=True)
    command = shlex.split(args.router) + [os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                                    "check_liberty.tcl")]

    failures = []
    worst = {}
    started = time.monotonic()
    print(f"check_liberty: core period {args.period} ps", flush=True)
    for corner in corners:
        view_path = os.path.abspath(chosen.get(corner, os.path.join(views, f"{TOP}_{corner}.lib")))
        if not os.path.isfile(view_path):
            failures.append(f"{corner}: missing view {view_path}")
            print(f"check_liberty: {corner}: FAIL missing view {view_path}", flush=True)
            continue
        for point, slew, load in POINTS:
            tables = {}
            for side in ("block", "view"):
                name = f"{corner}.{side}.{point}"
                table = os.path.join(out, f"{name}.tsv")
                if os.path.exists(table):
                    os.remove(table)
                environment = dict(os.environ, BUILD_DIR=build, CORE_PERIOD_PS=args.period,
                                   LIBERTY_CORNER=corner, LIBERTY_SIDE=side,
                                   LIBERTY_SLEW=slew, LIBERTY_LOAD=load, LIBERTY_TABLE=table,
                                   LIBERTY_VIEW=view_path)
                print(f"check_liberty: {corner} {side} at {point}", flush=True)
                status, seconds = run_session(command, environment, os.path.join(out, f"{name}.log"))
                if status != 0:
                    failures.append(f"{corner} {side} at {point}: session ended with {status}, "
                                    f"see {name}.log")
                    print(f"check_liberty: FAIL {name} session ended with {status}", flush=True)
                    break
                tables[side] = read_table(table, failures)
                print(f"check_liberty: {len(tables[side][1])} arcs in {seconds:.0f} s", flush=True)
            if len(tables) == 2:
                compare(corner, point, tables["block"], tables["view"], worst, failures)

    # Report the worst difference by corner and group
    print()
    print(f"{'corner':6} {'group':8} {'worst':>8}  {'port':24} {'arc':10} {'clock':10} {'point':15} "
          f"{'block':>8} {'view':>8}")
    for corner in corners:
        for group, _patterns in GROUPS:
            if (corner, group) not in worst:
                print(f"{corner:6} {group:8} {'none':>8}")
                failures.append(f"{corner}: no arc compared in group {group}")
                continue
            _size, difference, port, clock, arc, point, block_ps, view_ps = worst[(corner, group)]
            print(f"{corner:6} {group:8} {difference:+8.1f}  {port:24} {arc:10} {clock:10} {point:15} "
                  f"{block_ps:8.1f} {view_ps:8.1f}")
    print()
    print(f"check_liberty: limit {LIMIT_PS:.0f} ps at a core period of {args.period} ps, "
          f"{time.monotonic() - started:.0f} s in all")

    with open(os.path.join(out, "failures.txt"), "w") as listing:
        listing.writelines(f"{failure}\n" for failure in failures)
    if failures:
        shown = failures[:40]
        for failure in shown:
            print(f"check_liberty: FAIL {failure}")
        if len(failures) > len(shown):
            print(f"check_liberty: FAIL and {len(failures) - len(shown)} more in {out}/failures.txt")
        print(f"check_liberty: FAIL ({len(failures)}) at {args.period} ps")
        return 1
    print(f"check_liberty: PASS at {args.period} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
