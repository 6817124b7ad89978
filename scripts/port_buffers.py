#!/usr/bin/env python3
# Kunene-RTI input port buffers and hold cells

import argparse
import collections
import fnmatch
import glob
import os
import re
import sys

HOLD = re.compile(r"^hold\d+$")
BUFFER = re.compile(r"^(BUF|HB)")
COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


class Failure(Exception):
    pass


def say(text):
    print("port_buffers: " + text, flush=True)


def read_settings(path):
    settings = {}
    with open(path) as stream:
        for line in stream:
            match = re.match(r"\s*set\s+(\w+)\s+(\{[^}]*\}|\S+)", line)
            if match:
                settings[match.group(1)] = match.group(2).strip("{}")
    if "input_delay_ports" not in settings:
        raise Failure("%s sets no input_delay_ports" % path)
    return settings["input_delay_ports"].split()


def read_lef(lef_dir):
    paths = sorted(glob.glob(os.path.join(lef_dir, "*.lef")))
    if not paths:
        raise Failure("no LEF files in %s" % lef_dir)
    sizes = {}
    outputs = collections.defaultdict(set)
    for path in paths:
        name = pin = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    name = words[1]
                elif name and words[0] == "SIZE":
                    if len(words) < 4 or words[2] != "BY":
                        raise Failure("%s: cannot parse '%s'" % (path, line.strip()))
                    sizes[name] = float(words[1]) * float(words[3])
                elif name and words[0] == "PIN" and len(words) > 1:
                    pin = words[1]
                elif name and pin and words[0] == "DIRECTION" and words[1].startswith("OUTPUT"):
                    outputs[name].add(pin)
                elif name and words[0] == "END" and words[1:2] == [pin]:
                    pin = None
                elif name and words[0] == "END" and words[1:2] == [name]:
                    name = None
    return sizes, outputs


# Collect a section's statements, each ending in a semicolon
def statements(stream, path, section):
    text = []
    for line in stream:
        stripped = line.strip()
        if stripped.startswith("END " + section):
            if text:
                raise Failure("%s: %s ends inside '%s'" % (path, section, " ".join(text)[:80]))
            return
        if not stripped or stripped.startswith("#"):
            continue
        text.append(stripped)
        if stripped.endswith(";"):
            yield text
            text = []
    raise Failure("%s ends inside its %s section" % (path, section))


def section_count(line, path):
    words = line.split()
    if len(words) < 2 or not words[1].isdigit():
        raise Failure("%s: cannot parse '%s'" % (path, line.strip()))
    return int(words[1])


# Read the cells and the connections of every net
# Only the part of a net before its first option names connections, so
# the routing that follows is skipped.
def read_def(path):
    masters = {}
    nets = {}
    counts = {}
    with open(path) as stream:
        for line in stream:
            if line.startswith("COMPONENTS"):
                expected = section_count(line, path)
                for text in statements(stream, path, "COMPONENTS"):
                    match = COMPONENT.match(text[0])
                    if not match:
                        raise Failure("%s: cannot parse component '%s'" % (path, text[0]))
                    masters[match.group(1)] = match.group(2)
                counts["COMPONENTS"] = (expected, len(masters))
            elif line.startswith("NETS"):
                expected = section_count(line, path)
                for text in statements(stream, path, "NETS"):
                    head = " ".join(text)
                    head = head.split(" + ", 1)[0].rstrip(" ;")
                    words = head.split(None, 2)
                    if len(words) < 2 or words[0] != "-":
                        raise Failure("%s: cannot parse net '%s'" % (path, text[0][:80]))
                    nets[words[1]] = CONNECTION.findall(words[2] if len(words) > 2 else "")
                counts["NETS"] = (expected, len(nets))
    for section in ("COMPONENTS", "NETS"):
        if section not in counts:
            raise Failure("%s has no %s section" % (path, section))
        expected, found = counts[section]
        if expected != found:
            raise Failure("%s lists %d %s, its header %d" % (path, found, section.lower(), expected))
    return masters, nets


def read_power(path):
    power = {}
    with open(path) as stream:
        columns = stream.readline().rstrip("\n").split("\t")
        if "instance" not in columns or "total_w" not in columns or "switching_w" not in columns:
            raise Failure("%s has no instance, switching_w and total_w columns" % path)
        name_column = columns.index("instance")
        total_column = columns.index("total_w")
        switching_column = columns.index("switching_w")
        for number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                power[fields[name_column]] = (float(fields[total_column]), float(fields[switching_column]))
            except (IndexError, ValueError):
                raise Failure("%s line %d: cannot parse '%s'" % (path, number, line.strip()[:80]))
    return power


class Layout:
    def __init__(self, name, def_path, power_path, sizes, outputs):
        self.name = name
        self.def_path = def_path
        self.power_path = power_path
        self.sizes = sizes
        self.outputs = outputs
        say("%s: reading %s" % (name, def_path))
        self.masters, nets = read_def(def_path)
        self.port_loads = {}
        self.loads = collections.defaultdict(list)
        self.driven = collections.defaultdict(list)
        for net, connections in nets.items():
            pins = [(inst, pin) for inst, pin in connections if inst != "PIN"]
            for port in [pin for inst, pin in connections if inst == "PIN"]:
                self.port_loads[port] = pins
            for inst, pin in pins:
                master = self.masters.get(inst)
                if master is None:
                    raise Failure("%s: net %s names %s, which is no component" % (def_path, net, inst))
                if pin in outputs.get(master, ()):
                    self.driven[inst].append(net)
                else:
                    self.loads[net].append(inst)
        say("%s: %d components, %d nets" % (name, len(self.masters), len(nets)))
        say("%s: reading the power of every instance from %s" % (name, power_path))
        self.power = read_power(power_path)

    def area(self, inst):
        master = self.masters[inst]
        if master not in self.sizes:
            raise Failure("%s: no LEF size for %s" % (self.name, master))
        return self.sizes[master]

    # The power file names instances without the DEF's escapes
    def watts(self, inst):
        for name in (inst, inst.replace("\\", "")):
            if name in self.power:
                return self.power[name]
        raise Failure("%s misses %s" % (self.power_path, inst))

    # Follow the hold cells that a port buffer drives to the cells they feed
    def behind(self, buffer):
        holds = []
        ends = []
        queue = list(self.driven[buffer])
        seen = set()
        while queue:
            net = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            for inst in self.loads[net]:
                if HOLD.match(inst):
                    if inst not in holds:
                        holds.append(inst)
                        queue.extend(self.driven[inst])
                elif inst not in ends:
                    ends.append(inst)
        return holds, ends


class Tally:
    def __init__(self):
        self.count = 0
        self.area = 0.0
        self.power = 0.0
        self.switching = 0.0
        self.masters = collections.Counter()

    def add(self, layout, inst):
        total, switching = layout.watts(inst)
        self.count += 1
        self.area += layout.area(inst)
        self.power += total * 1e6
        self.switching += switching * 1e6
        self.masters[layout.masters[inst]] += 1

    def __iadd__(self, other):
        self.count += other.count
        self.area += other.area
        self.power += other.power
        self.switching += other.switching
        self.masters.update(other.masters)
        return self


def measure(args):
    patterns = read_settings(args.settings)
    say("inputs matching %s" % " ".join(patterns))
    sizes, outputs = read_lef(args.lef_dir)
    layouts = [Layout(name, def_path, power_path, sizes, outputs) for name, def_path, power_path in args.layout]

    # Pick the same inputs in every layout
    # An input counts if it drives a cell in any layout, and then it must
    # have exactly one port buffer in all of them.
    ports = set()
    idle = set()
    for layout in layouts:
        for port, pins in layout.port_loads.items():
            if any(fnmatch.fnmatchcase(port, pattern) for pattern in patterns):
                (ports if pins else idle).add(port)
    idle -= ports
    if not ports:
        raise Failure("no input matches %s" % " ".join(patterns))
    say("%d inputs with a port buffer, %d matching inputs drive nothing" % (len(ports), len(idle)))

    rows = []
    per_port = []
    for layout in layouts:
        buffers = Tally()
        behind = Tally()
        loads = Tally()
        load_names = set()
        for port in sorted(ports):
            pins = layout.port_loads.get(port)
            if pins is None:
                raise Failure("%s has no port %s" % (layout.name, port))
            if len(pins) != 1:
                raise Failure("%s: %s drives %d cells, not one port buffer" % (layout.name, port, len(pins)))
            buffer = pins[0][0]
            master = layout.masters[buffer]
            if not BUFFER.match(master):
                raise Failure("%s: %s drives %s (%s), which is no buffer" % (layout.name, port, buffer, master))
            buffers.add(layout, buffer)
            holds, ends = layout.behind(buffer)
            for inst in holds:
                behind.add(layout, inst)
            for inst in ends:
                if inst not in load_names:
                    load_names.add(inst)
                    loads.add(layout, inst)
            per_port.append((layout.name, port, buffer, master, layout.area(buffer), layout.watts(buffer)[0],
                             len(holds)))
        every_hold = Tally()
        for inst in layout.masters:
            if HOLD.match(inst):
                every_hold.add(layout, inst)
        together = Tally()
        together += every_hold
        together += buffers
        say("%s: %d port buffers, %d hold cells behind them, %d hold cells in all, %d cells they feed"
            % (layout.name, buffers.count, behind.count, every_hold.count, loads.count))
        rows.append((layout, buffers, behind, every_hold, together, loads))
    return ports, idle, rows, per_port


def write_report(path, ports, idle, rows, per_port):
    lines = ["# Generated by scripts/port_buffers.py from %s"
             % ", ".join(layout.def_path for layout, *_ in rows)]
    titles = ("port buffers", "hold cells behind them", "all hold cells", "all hold cells and port buffers",
              "cells the port inputs feed")
    lines.append("%-10s %-32s %6s %10s %10s %12s" % ("layout", "cells", "count", "area um2", "power uW",
                                                    "switching uW"))
    for layout, *tallies in rows:
        for title, tally in zip(titles, tallies):
            lines.append("%-10s %-32s %6d %10.2f %10.2f %12.2f"
                         % (layout.name, title, tally.count, tally.area, tally.power, tally.switching))
    lines.append("")
    for layout, buffers, *_, loads in rows:
        masters = ", ".join("%s %d" % pair for pair in sorted(buffers.masters.items()))
        lines.append("%s port buffers by master: %s" % (layout.name, masters))
        masters = ", ".join("%s %d" % pair for pair in loads.masters.most_common(4))
        lines.append("%s cells the port inputs feed, by master: %s" % (layout.name, masters))
    lines.append("")
    lines.append("inputs: %d with a port buffer in every layout, %d matching inputs drive nothing (%s)"
                 % (len(ports), len(idle), " ".join(sorted(idle)[:3]) + (" ..." if len(idle) > 3 else "")))
    lines.append("power: total_w at TT on the workload from %s"
                 % ", ".join(layout.power_path for layout, *_ in rows))
    lines.append("hold cells behind a buffer: cells named hold<N> reached from its output through hold cells alone")
    lines.append("cells the port inputs feed: the other loads of the port buffers and of the hold cells behind them")
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    for line in lines[1:]:
        print(line)

    table = os.path.splitext(path)[0] + ".tsv"
    with open(table, "w") as stream:
        stream.write("# Generated by scripts/port_buffers.py\n")
        stream.write("layout\tport\tbuffer\tmaster\tarea_um2\ttotal_w\thold_cells\n")
        for layout, port, buffer, master, area, watts, holds in per_port:
            stream.write("%s\t%s\t%s\t%s\t%.5f\t%.6e\t%d\n" % (layout, port, buffer, master, area, watts, holds))
    say("wrote %s and %s" % (path, table))


def main():
    parser = argparse.ArgumentParser(description="Port buffers of the delay-cell inputs and the hold cells")
    parser.add_argument("--settings", required=True, help="flow settings that set input_delay_ports")
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--layout", nargs=3, action="append", required=True, metavar=("NAME", "DEF", "POWER"),
                        help="a routed DEF and sign-off's power of every instance; repeat to compare")
    parser.add_argument("--out", required=True, help="report file; the table per port goes beside it")
    args = parser.parse_args()

    try:
        ports, idle, rows, per_port = measure(args)
        if os.path.dirname(args.out):
            os.makedirs(os.path.dirname(args.out), exist_ok=True)
        write_report(args.out, ports, idle, rows, per_port)
    except (Failure, OSError) as error:
        say("FAIL %s" % error)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
