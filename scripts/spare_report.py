#!/usr/bin/env python3
# Kunene-RTI spare cell clusters

import argparse
import collections
import glob
import math
import os
import re
import sys

UNITS = ["u_lane0", "u_lane1", "u_dispatcher", "u_recip_unit", "u_hit_update", "u_compactor",
         "u_node_queue", "u_ray_store", "u_tri_staging", "u_stream_pipe", "u_drain", "u_axi_regs",
         "u_retire"]
TOP_LEVEL = "top"

# A kind can end in a digit (nand2), so the cell number follows an underscore
# wherever the name has one.
SPARE = re.compile(r"^spare_(\d{2})_([A-Za-z0-9]+?)_?(\d+)$")
REGISTER = re.compile(r"^(SDF|DFF|ASYNC_DFF|DHL|DLL)")
COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)(.*);$")
PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|COVER|UNPLACED)\s*(?:\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+))?")
ROTATED = {"E", "W", "FE", "FW"}

# Classes that the standard-cell area leaves out
PHYSICAL_CLASSES = ("CORE SPACER", "CORE WELLTAP", "ENDCAP", "BLOCK", "PAD", "COVER")


class Failure(Exception):
    pass


def say(text):
    print("spare_report: " + text, flush=True)


def read_lef(lef_dir):
    paths = sorted(glob.glob(os.path.join(lef_dir, "*.lef")))
    if not paths:
        raise Failure("no LEF files in %s" % lef_dir)
    sizes = {}
    classes = {}
    pins = collections.defaultdict(dict)
    for path in paths:
        name = None
        pin = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    name = words[1]
                elif name and words[0] == "PIN" and len(words) > 1:
                    pin = words[1]
                    pins[name][pin] = ["", "SIGNAL"]
                elif name and pin and words[0] in ("DIRECTION", "USE") and len(words) > 1:
                    pins[name][pin][0 if words[0] == "DIRECTION" else 1] = words[1].rstrip(";")
                elif name and pin and words[0] == "END" and words[1:2] == [pin]:
                    pin = None
                elif name and words[0] == "CLASS":
                    classes[name] = " ".join(words[1:]).rstrip(" ;").strip()
                elif name and words[0] == "SIZE":
                    if len(words) < 4 or words[2] != "BY":
                        raise Failure("%s: cannot parse '%s'" % (path, line.strip()))
                    sizes[name] = (float(words[1]), float(words[3]))
                elif name and words[0] == "END" and words[1:2] == [name]:
                    name = None
    masters = {name: (width, height, classes.get(name)) for name, (width, height) in sizes.items()}
    return masters, pins


def statements(stream, path):
    text = []
    for line in stream:
        stripped = line.strip()
        if stripped.startswith("END COMPONENTS"):
            if text:
                raise Failure("%s: COMPONENTS ends inside '%s'" % (path, " ".join(text)))
            return
        if not stripped or stripped.startswith("#"):
            continue
        text.append(stripped)
        if stripped.endswith(";"):
            yield " ".join(text)
            text = []
    raise Failure("%s ends inside its COMPONENTS section" % path)


def read_def(path):
    units = None
    components = []
    expected = None
    with open(path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                words = line.split()
                if len(words) < 2 or not words[1].isdigit():
                    raise Failure("%s: cannot parse '%s'" % (path, line.strip()))
                expected = int(words[1])
                for text in statements(stream, path):
                    match = COMPONENT.match(text)
                    if not match:
                        raise Failure("%s: cannot parse component '%s'" % (path, text))
                    name, master, rest = match.groups()
                    placement = PLACEMENT.search(rest)
                    place = None
                    if placement and placement.group(1) != "UNPLACED":
                        if placement.group(2) is None:
                            raise Failure("%s: cannot parse the placement of %s" % (path, name))
                        place = (int(placement.group(2)), int(placement.group(3)), placement.group(4))
                    components.append((name, master, place))
                break
    if units is None:
        raise Failure("%s has no UNITS DISTANCE MICRONS" % path)
    if expected is None:
        raise Failure("%s has no COMPONENTS section" % path)
    if len(components) != expected:
        raise Failure("%s lists %d components, its header %d" % (path, len(components), expected))
    return units, components


# A net statement lists its pins first and its wiring after the first "+",
# so only the words before it are read.
def read_nets(path):
    nets = {}
    with open(path) as stream:
        for line in stream:
            if line.startswith("NETS"):
                break
        else:
            raise Failure("%s has no NETS section" % path)
        pins = None
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "END" and words[1:2] == ["NETS"]:
                return nets
            if words[0] == "-":
                if len(words) < 2:
                    raise Failure("%s: cannot parse '%s'" % (path, line.strip()))
                pins = nets.setdefault(words[1], [])
                words = words[2:]
            elif pins is None:
                continue
            index = 0
            while index < len(words):
                if words[index] == "(" and index + 3 < len(words) and words[index + 3] == ")":
                    pins.append((words[index + 1], words[index + 2]))
                    index += 4
                elif words[index] == "+" or words[index].endswith(";"):
                    pins = None
                    break
                else:
                    raise Failure("%s: cannot parse the pins in '%s'" % (path, line.strip()))
    raise Failure("%s ends inside its NETS section" % path)


def read_used(path):
    with open(path) as stream:
        rows = [line.rstrip("\n").split("\t") for line in stream if line.strip() and not line.startswith("#")]
    if not rows or "instance" not in rows[0]:
        raise Failure("%s has no header line with an instance column" % path)
    header = rows[0]
    used = {}
    for number, row in enumerate(rows[1:], 2):
        if len(row) != len(header):
            raise Failure("%s: row %d has %d columns, the header %d" % (path, number, len(row), len(header)))
        entry = dict(zip(header, row))
        name = entry["instance"]
        if name in used:
            raise Failure("%s lists %s twice" % (path, name))
        used[name] = entry
    if not used:
        raise Failure("%s lists no spare cell" % path)
    return used


# The second lane's registers sit under its generate block (lane1.u_lane1),
# so every part of the name is searched, not only the first.
def unit_of(name):
    parts = name.replace("\\", "").split(".")[:-1]
    for part in parts:
        if part in UNITS:
            return part
    return TOP_LEVEL


def percentile(values, fraction):
    ordered = sorted(values)
    position = (len(ordered) - 1) * fraction
    low = math.floor(position)
    high = math.ceil(position)
    return ordered[low] + (ordered[high] - ordered[low]) * (position - low)


def centre(place, size, units):
    x, y, orient = place
    width, height = size[0], size[1]
    if orient in ROTATED:
        width, height = height, width
    return x / units + width / 2, y / units + height / 2


def report(args):
    # Read the cell sizes
    say("reading LEF sizes from %s" % args.lef_dir)
    masters, pins = read_lef(args.lef_dir)
    say("%d masters" % len(masters))

    # Read the layout
    say("reading %s" % args.def_path)
    units, components = read_def(args.def_path)
    say("%d components" % len(components))

    # Sort the components
    registers = collections.defaultdict(list)
    clusters = collections.defaultdict(list)
    kinds = collections.defaultdict(lambda: [0, 0.0, set()])
    spares = {}
    cell_count = 0
    cell_area = 0.0
    for name, master, place in components:
        if master not in masters:
            raise Failure("%s is a %s, which no LEF in %s defines" % (name, master, args.lef_dir))
        size = masters[master]
        if size[2] is None:
            raise Failure("the LEF of %s gives it no CLASS" % master)
        area = size[0] * size[1]
        physical = any(size[2].startswith(prefix) for prefix in PHYSICAL_CLASSES)
        if not physical:
            cell_count += 1
            cell_area += area
        if name.startswith("spare_"):
            match = SPARE.match(name)
            if not match:
                raise Failure("cannot read the cluster and kind of %s" % name)
            if place is None:
                raise Failure("spare cell %s is not placed" % name)
            if physical:
                raise Failure("spare cell %s is a %s of class %s" % (name, master, size[2]))
            number, kind, _ = match.groups()
            spares[name] = (number, kind, master)
            clusters[number].append(centre(place, size, units))
            kinds[kind][0] += 1
            kinds[kind][1] += area
            kinds[kind][2].add(master)
        elif REGISTER.match(master):
            if place is None:
                raise Failure("register %s is not placed" % name)
            registers[unit_of(name)].append(centre(place, size, units))

    # Check the clusters
    if not clusters:
        raise Failure("no spare cells (spare_<NN>_<kind><k>) in %s" % args.def_path)
    numbers = sorted(int(number) for number in clusters)
    empty = sorted(set(range(numbers[0], numbers[-1] + 1)) - set(numbers))
    if args.clusters is not None:
        empty = sorted(set(range(args.clusters)) - set(numbers))
        extra = [number for number in numbers if number >= args.clusters]
        if extra:
            raise Failure("clusters %s lie beyond the %d expected" % (
                ", ".join("%02d" % number for number in extra), args.clusters))
    if empty:
        listed = ", ".join("%02d" % number for number in empty)
        raise Failure(("cluster %s has no cells" if len(empty) == 1 else "clusters %s have no cells") % listed)
    missing = [unit for unit in UNITS if not registers.get(unit)]
    if missing:
        raise Failure("no registers found in %s" % ", ".join(missing))
    spare_count = sum(entry[0] for entry in kinds.values())
    spare_area = sum(entry[1] for entry in kinds.values())
    say("%d spare cells in %d clusters, %.2f um2" % (spare_count, len(clusters), spare_area))

    # Place each cluster at its centroid
    centroids = {}
    for number in sorted(clusters):
        points = clusters[number]
        centroids[number] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))

    # Give each cluster the unit of its nearest register
    owner = {}
    for number, (cx, cy) in centroids.items():
        best = None
        for unit, points in registers.items():
            for x, y in points:
                distance = abs(x - cx) + abs(y - cy)
                if best is None or distance < best[0]:
                    best = (distance, unit)
        owner[number] = best[1]
        say("cluster %s at (%.2f, %.2f) um, %d cells, nearest register in %s, %.2f um away" % (
            number, cx, cy, len(clusters[number]), best[1], best[0]))

    # Measure each register to its nearest cluster
    rows = []
    order = UNITS + ([TOP_LEVEL] if registers.get(TOP_LEVEL) else [])
    every = []
    for unit in order:
        distances = [min(abs(x - cx) + abs(y - cy) for cx, cy in centroids.values()) for x, y in registers[unit]]
        every.extend(distances)
        owned = sum(1 for number in owner if owner[number] == unit)
        rows.append((unit, len(distances), owned, percentile(distances, 0.5), percentile(distances, 0.9),
                     max(distances)))
        say("%-18s %6d registers %3d clusters  median %6.2f  p90 %6.2f  max %6.2f um" % rows[-1])
    rows.append(("all", len(every), len(clusters), percentile(every, 0.5), percentile(every, 0.9), max(every)))
    share = 100 * spare_area / cell_area
    say("standard cells without fill, taps and macros: %d, %.2f um2, of which spares %.3f%%" % (
        cell_count, cell_area, share))
    use = check_use(args, components, pins, spares, owner)
    return rows, kinds, (len(clusters), spare_count, spare_area, cell_count, cell_area, share), use


def pins_of(pins, master, direction, uses):
    return [pin for pin, (pin_direction, use) in sorted(pins[master].items())
            if pin_direction == direction and use in uses]


# Follow a clock net back through buffers, inverters and clock gates to its
# port, or give None where a net has no single driver.
def clock_root(net, nets, by_pin, cells, pins):
    seen = set()
    while net is not None and net not in seen:
        seen.add(net)
        drivers = [(instance, pin) for instance, pin in nets.get(net, [])
                   if instance == "PIN" or pins.get(cells.get(instance), {}).get(pin, [""])[0] == "OUTPUT"]
        if len(drivers) != 1:
            return None
        instance, pin = drivers[0]
        if instance == "PIN":
            return pin
        master = cells[instance]
        inputs = pins_of(pins, master, "INPUT", ("CLOCK",)) or pins_of(pins, master, "INPUT", ("SIGNAL",))
        if len(inputs) != 1:
            return None
        net = by_pin.get((instance, inputs[0]))
    return None


def check_use(args, components, pins, spares, owner):
    # Read the connections
    say("reading the nets of %s" % args.def_path)
    nets = read_nets(args.def_path)
    by_pin = {}
    for net, members in nets.items():
        for member in members:
            by_pin[member] = net
    cells = {name: master for name, master, _ in components}
    say("%d nets, %d pins on them" % (len(nets), len(by_pin)))

    # Match the list to the spare cells
    used = {}
    if args.spares_used:
        used = read_used(args.spares_used)
        say("%d spare cells listed as used in %s" % (len(used), args.spares_used))
    unknown = sorted(name for name in used if name not in spares)
    if unknown:
        raise Failure("no spare cell is named %s" % ", ".join(unknown))
    for name, entry in sorted(used.items()):
        number, kind, master = spares[name]
        if entry.get("master", master) != master:
            raise Failure("%s is listed as a %s but is a %s" % (name, entry["master"], master))
        cluster = re.search(r"(\d+)$", entry.get("cluster", number))
        if not cluster or int(cluster.group(1)) != int(number):
            raise Failure("%s is listed in cluster %s but belongs to cluster %s" % (name, entry["cluster"], number))

    # Find each cluster's tie net
    ties = collections.defaultdict(set)
    for name, (number, kind, master) in spares.items():
        if kind == "tie":
            ties[number].update(by_pin[(name, pin)] for pin in pins_of(pins, master, "OUTPUT", ("SIGNAL",))
                                if (name, pin) in by_pin)
    failures = []
    missing = sorted(set(number for number, _, _ in spares.values()) - set(ties))
    if missing:
        failures.append("clusters %s have no tie net" % ", ".join(missing))

    # Hold every spare to the list
    # An unused spare keeps every input but its clock on its cluster's tie
    # net, its output open and its clock on core_clk. A used one has an input
    # off the tie net and drives a net.
    by_kind = collections.Counter()
    by_cluster = collections.defaultdict(list)
    gates = 0
    for name in sorted(spares):
        number, kind, master = spares[name]
        if kind == "tie":
            if name in used:
                failures.append("listed spare %s is a tie cell, which has no input to use" % name)
            continue
        if not pins.get(master):
            raise Failure("the LEF of %s gives it no pins" % master)
        gates += 1
        inputs = pins_of(pins, master, "INPUT", ("SIGNAL",))
        outputs = pins_of(pins, master, "OUTPUT", ("SIGNAL",))
        off = [pin for pin in inputs if by_pin.get((name, pin)) not in ties[number]]
        unconnected = [pin for pin in inputs if (name, pin) not in by_pin]
        driven = [by_pin[(name, pin)] for pin in outputs
                  if (name, pin) in by_pin and len(nets[by_pin[(name, pin)]]) > 1]
        roots = [clock_root(by_pin.get((name, pin)), nets, by_pin, cells, pins)
                 for pin in pins_of(pins, master, "INPUT", ("CLOCK",))]
        clock = ", ".join(str(root) for root in roots)
        if name in used:
            role = used[name].get("role", "-")
            by_kind[kind] += 1
            by_cluster[number].append((name, kind, role))
            say("used %s (%s, cluster %s, %s): %s off the tie net, drives %s%s" % (
                name, kind, number, role, ", ".join(off) or "no input", ", ".join(driven) or "nothing",
                ", clocked from " + clock if roots else ""))
            if not off:
                failures.append("listed spare %s has every input still tied" % name)
            if unconnected:
                failures.append("listed spare %s leaves %s unconnected" % (name, ", ".join(unconnected)))
            if not driven:
                failures.append("listed spare %s drives nothing" % name)
        else:
            if off:
                failures.append("unlisted spare %s has %s off its tie net" % (name, ", ".join(off)))
            if driven:
                failures.append("unlisted spare %s drives %s" % (name, ", ".join(driven)))
            if any(root != "core_clk" for root in roots):
                failures.append("unlisted spare %s is clocked from %s, not core_clk" % (name, clock))

    # Report the used spares
    for failure in failures:
        say("FAIL " + failure)
    if failures:
        raise Failure("%d breaches of the spare rules among %d spare gates and flops" % (len(failures), gates))
    say("%d spare gates and flops, %d used as listed, the rest tied with open outputs" % (gates, len(used)))
    if used:
        say("used by kind: " + ", ".join("%s %d" % item for item in sorted(by_kind.items())))
        say("used by cluster: " + ", ".join("%s %d" % (number, len(by_cluster[number])) for number in sorted(by_cluster)))
    return {"listed": bool(args.spares_used), "kinds": by_kind, "clusters": by_cluster, "owner": owner,
            "count": len(used)}


def write_rst(path, source, rows, kinds, totals, use):
    clusters, spare_count, spare_area, cell_count, cell_area, share = totals
    lines = [".. Generated by scripts/spare_report.py from %s" % source, "",
             ".. list-table:: Registers to the nearest spare cluster centroid (Manhattan distance of cell centres)",
             "   :header-rows: 1", ""]
    header = ["Unit", "Registers", "Clusters nearest to its registers", "Median um", "90th percentile um", "Maximum um"]
    table = [header] + [[row[0], "{:,}".format(row[1]), str(row[2])] + ["%.2f" % value for value in row[3:]]
                        for row in rows]
    for cells in table:
        lines.append("   * - " + cells[0])
        lines.extend("     - " + cell for cell in cells[1:])
    lines += ["", ".. list-table:: Spare cells", "   :header-rows: 1", "",
              "   * - Kind", "     - Cells", "     - Masters", "     - Area um2"]
    for kind in sorted(kinds):
        count, area, names = kinds[kind]
        lines += ["   * - " + kind, "     - %d" % count, "     - " + ", ".join(sorted(names)),
                  "     - %.2f" % area]
    lines += ["   * - all (%d clusters)" % clusters, "     - %d" % spare_count, "     - -",
              "     - %.2f" % spare_area, "",
              "The spare cells take %.3f%% of the %s um2 of the layout's %s standard cells, which "
              "count every cell but fillers, decaps, taps, end caps and macros." % (
                  share, "{:,.2f}".format(cell_area), "{:,}".format(cell_count)), ""]
    if use["listed"]:
        lines += [".. list-table:: Used spare cells by kind", "   :header-rows: 1", "",
                  "   * - Kind", "     - Used", "     - Of"]
        for kind in sorted(kinds):
            lines += ["   * - " + kind, "     - %d" % use["kinds"][kind], "     - %d" % kinds[kind][0]]
        lines += ["   * - all", "     - %d" % use["count"], "     - %d" % spare_count, "",
                  ".. list-table:: Used spare cells by cluster", "   :header-rows: 1", "",
                  "   * - Cluster", "     - Nearest register in", "     - Used", "     - Cells and roles"]
        for number in sorted(use["clusters"]):
            members = use["clusters"][number]
            lines += ["   * - " + number, "     - " + use["owner"][number], "     - %d" % len(members),
                      "     - " + ", ".join("``%s`` (%s)" % (name, role) for name, _, role in members)]
        lines.append("")
    with open(path, "w") as stream:
        stream.write("\n".join(lines))


def write_tsv(path, source, rows, kinds, totals, use):
    clusters, spare_count, spare_area, cell_count, cell_area, share = totals
    header = ["group", "name", "registers", "clusters", "cells", "area_um2", "share_pct",
              "median_um", "p90_um", "max_um"]
    lines = ["# generated by scripts/spare_report.py from %s" % source, "\t".join(header)]
    for unit, count, owned, median, high, worst in rows:
        group = "registers" if unit == "all" else "unit"
        lines.append("\t".join([group, unit, str(count), str(owned), "-", "-", "-",
                                "%.3f" % median, "%.3f" % high, "%.3f" % worst]))
    for kind in sorted(kinds):
        count, area, _ = kinds[kind]
        lines.append("\t".join(["kind", kind, "-", "-", str(count), "%.4f" % area,
                                "%.4f" % (100 * area / cell_area), "-", "-", "-"]))
    lines.append("\t".join(["spares", "all", "-", str(clusters), str(spare_count), "%.4f" % spare_area,
                            "%.4f" % share, "-", "-", "-"]))
    lines.append("\t".join(["cells", "standard", "-", "-", str(cell_count), "%.4f" % cell_area,
                            "100.0000", "-", "-", "-"]))
    if use["listed"]:
        for kind in sorted(kinds):
            lines.append("\t".join(["used_kind", kind, "-", "-", str(use["kinds"][kind])] + ["-"] * 5))
        for number in sorted(use["clusters"]):
            lines.append("\t".join(["used_cluster", number, "-", "-", str(len(use["clusters"][number]))]
                                   + ["-"] * 5))
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Distance from each unit's registers to the spare cells")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--rst", required=True)
    parser.add_argument("--tsv", required=True)
    parser.add_argument("--clusters", type=int, help="expected cluster count, numbered from 00")
    parser.add_argument("--spares-used", help="list of the spare cells that a metal fix uses (a header line "
                        "with an instance column, tab-separated)")
    args = parser.parse_args()

    try:
        rows, kinds, totals, use = report(args)
    except (Failure, OSError, ValueError) as error:
        say("FAIL %s" % error)
        return 1

    # Write the tables
    for path in (args.rst, args.tsv):
        if os.path.dirname(path):
            os.makedirs(os.path.dirname(path), exist_ok=True)
    write_rst(args.rst, args.def_path, rows, kinds, totals, use)
    write_tsv(args.tsv, args.def_path, rows, kinds, totals, use)
    say("wrote %s and %s" % (args.rst, args.tsv))
    return 0


if __name__ == "__main__":
    sys.exit(main())
