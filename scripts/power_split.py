#!/usr/bin/env python3
# Power split of a sign-off run

import argparse
import collections
import json
import os
import re
import statistics
import sys
import tomllib

TOTAL_TOLERANCE_MW = 0.01
PRINTED_TOLERANCE_MW = 0.0005
CORE_CLOCK = "core_clk"
TOP_LEVEL = "(top level)"
PHYSICAL_CELL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
CLOCK_GATE_CELL = re.compile(r"^ICG")
QUIET_FLOPS_NEEDED = 3

MACROS = [
    "u_ray_store.u_ray_bank0.u_macro",
    "u_ray_store.u_ray_bank1.u_macro",
    "u_ray_store.u_ray_bank2.u_macro",
    "u_ray_store.u_ray_bank3.u_macro",
    "u_tri_staging.u_tri_bank0.u_macro",
    "u_tri_staging.u_tri_bank1.u_macro",
    "u_hit_update.u_hit_bank0.u_macro",
    "u_hit_update.u_hit_bank1.u_macro",
]

# Enable of each macro clock pin
MACRO_CLOCK_ENABLE = {"clk": "ce_in", "rclk": "ren_in", "wclk": "wen_in"}

# Top-level cells by name
TOP_LEVEL_CLASSES = [
    ("unnamed logic", re.compile(r"^_\d+_$")),
    ("repair buffers", re.compile(r"^(rebuffer|split|place|wire)\d+$")),
    ("port buffers", re.compile(r"^(input|output|port_buffer)\d+$")),
    ("hold cells", re.compile(r"^hold\d+$")),
    ("spare cells", re.compile(r"^spare_")),
]


# Register groups that a clock gate could take
# Each gate names its flops and the registers whose duty (the fraction of
# cycles high) or edges per core cycle give its load enable. A gate with
# several registers sums them, which can only overstate the enable, and
# "scale" counts the events per edge or per register.
class Gate:
    def __init__(self, flops, source, registers, scale=1.0, exact=True):
        self.flops = re.compile(flops)
        self.source = source
        self.registers = registers
        self.scale = scale
        self.exact = exact


def stage_gate(stage, register):
    return Gate(r"^u_recip_unit\.s%d_" % stage, "duty", [f"u_recip_unit.valid_pipe[{register}]"])


REGISTER_GROUPS = [
    ("reciprocal stages s1 to s7 and result (u_recip_unit)", "valid_pipe[0] to [6], duty",
     [stage_gate(1, 0)] + [stage_gate(stage, stage - 2) for stage in range(2, 8)]
     + [Gate(r"^u_recip_unit\.upd_(distance|index|id|tag)\[", "duty", ["u_recip_unit.valid_pipe[6]"])]),
    ("hit valid bits ray_valid (u_hit_update)", "cmp_valid plus u_ray_store.clear_valid_q, duty",
     [Gate(r"^u_hit_update\.ray_valid\[", "duty",
           ["u_hit_update.cmp_valid", "u_ray_store.clear_valid_q"], exact=False)]),
    ("retire table entries (u_retire)", "tail[0], edges",
     [Gate(r"^u_retire\.entry_(warp|first|count|eow)\[", "edges", ["u_retire.tail[0]"])]),
    ("retire test counters left (u_retire)", "both lanes' exit_valid, hit_done_valid, node_event, duty",
     [Gate(r"^u_retire\.left\[", "duty",
           ["u_lane0.exit_valid", "lane1.u_lane1.exit_valid", "u_hit_update.hit_done_valid",
            "u_axi_regs.u_event_counters.node_event"], exact=False)]),
    ("node queue entries (u_node_queue)", "twice node_event, duty",
     [Gate(r"^u_node_queue\.entry_q\[", "duty", ["u_axi_regs.u_event_counters.node_event"],
           scale=2.0, exact=False)]),
    ("compactor fill registers (u_compactor)", "fill_used[0], edges",
     [Gate(r"^u_compactor\.fill_(warp|lane|tag|first|count)\[", "edges", ["u_compactor.fill_used[0]"],
           exact=False)]),
    ("compactor batch registers (u_compactor)", "fill_used[0], edges",
     [Gate(r"^u_compactor\.batch_(warp|lane|tag|first|count)\[", "edges", ["u_compactor.fill_used[0]"],
           exact=False)]),
    ("event counters (u_axi_regs.u_event_counters)", "test_event, hit_event, node_event, launch_event, duty",
     [Gate(r"^u_axi_regs\.u_event_counters\.test_count\[", "duty",
           ["u_axi_regs.u_event_counters.test_event[0]", "u_axi_regs.u_event_counters.test_event[1]"],
           exact=False),
      Gate(r"^u_axi_regs\.u_event_counters\.hit_count\[", "duty",
           ["u_axi_regs.u_event_counters.hit_event[0]", "u_axi_regs.u_event_counters.hit_event[1]"],
           exact=False),
      Gate(r"^u_axi_regs\.u_event_counters\.node_count\[", "duty", ["u_axi_regs.u_event_counters.node_event"]),
      Gate(r"^u_axi_regs\.u_event_counters\.ray_count\[", "duty",
           ["u_axi_regs.u_event_counters.launch_event"])]),
    ("event snapshot (u_axi_regs.u_event_counters)", "half the edges of u_snapshot_req_sync.q",
     [Gate(r"^u_axi_regs\.u_event_counters\.snapshot\[", "edges",
           ["u_axi_regs.u_event_counters.u_snapshot_req_sync.q"], scale=0.5)]),
]


class Failure(Exception):
    pass


def say(text):
    print("power_split: " + text, flush=True)


def need(path):
    if not os.path.isfile(path):
        raise Failure(f"missing file {path}")
    return path


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise Failure(f"{where}: not a number: {text}")


# Sign-off report

def read_report(path):
    try:
        with open(path) as stream:
            report = json.load(stream)
    except ValueError as error:
        raise Failure(f"{path}: not JSON: {error}")
    figures = report.get("figures") if isinstance(report, dict) else None
    if not isinstance(figures, dict):
        raise Failure(f"{path}: no figures")
    keys = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
            "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw"]
    missing = [key for key in keys if not isinstance(figures.get(key), (int, float))]
    if missing:
        raise Failure(f"{path}: no figure {', '.join(missing)}")
    return report.get("name", "?"), figures


# Per-instance power
# Every line holds an instance, its cell and four powers in W.

def read_instances(path):
    instances = {}
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or len(header) != 6:
            raise Failure(f"{path}:1: unexpected header {' '.join(header)}")
        for line_number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise Failure(f"{path}:{line_number}: {len(fields)} fields, expected 6")
            where = f"{path}:{line_number}"
            powers = [number(field, where) * 1e3 for field in fields[2:]]
            instances[fields[0]] = (fields[1], powers)
    if not instances:
        raise Failure(f"{path}: no instances")
    return instances


# Sign-off groups
# The clock step of the sign-off's power check lists every register and
# every cell that drives a clock. Macros go to their own group first.

def read_groups(path):
    sequential = set()
    clock = set()
    finished = False
    with open(path) as stream:
        for line_number, line in enumerate(stream, 1):
            words = line.split()
            if words[:1] != ["GROUP"]:
                finished = finished or line.startswith("SCRIPT FINISHED")
                continue
            if len(words) != 3 or words[1] not in ("sequential", "clock"):
                raise Failure(f"{path}:{line_number}: can't parse {line.strip()}")
            (sequential if words[1] == "sequential" else clock).add(words[2])
    if not finished:
        raise Failure(f"{path}: the clock step did not finish")
    if not sequential or not clock:
        raise Failure(f"{path}: no sequential or no clock group")
    return sequential, clock


# Workload activity
# The lines up to the loop that applies them each set one pin's toggle rate
# (per second) and duty.

ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


def read_activity(path):
    activity = {}
    with open(path) as stream:
        for line_number, line in enumerate(stream, 1):
            if line.startswith("foreach "):
                break
            match = ACTIVITY.match(line.rstrip("\n"))
            if not match:
                raise Failure(f"{path}:{line_number}: can't parse {line.strip()[:80]}")
            where = f"{path}:{line_number}"
            name = re.sub(r"\\(.)", r"\1", match.group(1))
            activity[name] = (number(match.group(2), where), number(match.group(3), where))
    if CORE_CLOCK not in activity:
        raise Failure(f"{path}: no activity on {CORE_CLOCK}")
    return activity


# Macro views

LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


def liberty_statements(tokens, index, path):
    statements = []
    while index < len(tokens):
        name = tokens[index]
        if name == "}":
            return statements, index + 1
        if name == ";":
            index += 1
            continue
        mark = tokens[index + 1] if index + 1 < len(tokens) else None
        if mark == ":" and index + 2 < len(tokens):
            statements.append((name, tokens[index + 2], None))
            index += 3
        elif mark == "(":
            close = index + 2
            while close < len(tokens) and tokens[close] != ")":
                close += 1
            if close >= len(tokens):
                raise Failure(f"{path}: unclosed arguments of {name}")
            arguments = [token for token in tokens[index + 2:close] if token != ","]
            index = close + 1
            body = None
            if index < len(tokens) and tokens[index] == "{":
                body, index = liberty_statements(tokens, index + 1, path)
            statements.append((name, arguments, body))
        else:
            raise Failure(f"{path}: can't parse the statement at {name}")
    return statements, index


def liberty_unit(statements, name, path):
    for key, value, _ in statements:
        if key == name:
            return value
    raise Failure(f"{path}: no {name}")


def read_macro_view(path):
    """Cell name and the energy per edge of each clock pin, in J."""
    with open(path) as stream:
        text = stream.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = [token.strip('"') for token in LIBERTY_TOKEN.findall(text)]
    statements, _ = liberty_statements(tokens, 0, path)
    if len(statements) != 1 or statements[0][0] != "library" or statements[0][2] is None:
        raise Failure(f"{path}: no library group")
    library = statements[0][2]

    # Energy unit, volt times the load unit
    voltage = re.fullmatch(r"(\d+(?:\.\d+)?)(mV|V)", liberty_unit(library, "voltage_unit", path))
    load = liberty_unit(library, "capacitive_load_unit", path)
    load_scale = {"pf": 1e-12, "ff": 1e-15}.get(load[1].lower()) if len(load) == 2 else None
    if not voltage or load_scale is None:
        raise Failure(f"{path}: can't read the voltage or load unit")
    energy_unit = float(voltage.group(1)) * (1e-3 if voltage.group(2) == "mV" else 1.0)
    energy_unit *= number(load[0], path) * load_scale

    cells = [(arguments, body) for key, arguments, body in library if key == "cell" and body]
    if len(cells) != 1:
        raise Failure(f"{path}: {len(cells)} cells, expected 1")
    cell, body = cells[0][0][0], cells[0][1]
    clock_pins = {}
    for key, arguments, pin in body:
        if key != "pin" or pin is None:
            continue
        attributes = {name: value for name, value, inner in pin if inner is None}
        if attributes.get("clock") != "true":
            continue
        energies = []
        for name, _, power in pin:
            if name != "internal_power" or power is None:
                continue
            for edge, _, table in power:
                if edge not in ("rise_power", "fall_power") or table is None:
                    continue
                values = [number(value, path) for key, row, _ in table if key == "values"
                          for text in row for value in text.replace(",", " ").split()]
                if not values:
                    raise Failure(f"{path}: {edge} of pin {arguments[0]} has no values")
                # The run gives no slew at the pin, so the table must not depend on it.
                if max(values) - min(values) > 1e-9 * max(abs(value) for value in values):
                    raise Failure(f"{path}: {edge} of pin {arguments[0]} varies with slew")
                energies.append((edge, values[0] * energy_unit))
        # Conditional tables would need the state of the macro, which the run does not give.
        if sorted(edge for edge, _ in energies) != ["fall_power", "rise_power"]:
            raise Failure(f"{path}: clock pin {arguments[0]} needs exactly one rise and one fall energy")
        clock_pins[arguments[0]] = sum(energy for _, energy in energies) / 2
    if not clock_pins:
        raise Failure(f"{path}: cell {cell} has no clock pin")
    return cell, clock_pins


# Fixed macro power

def read_fixed_power(path):
    try:
        with open(path, "rb") as stream:
            limits = tomllib.load(stream)
    except tomllib.TOMLDecodeError as error:
        raise Failure(f"{path}: {error}")
    fixed = limits.get("power", {}).get("macro_mw")
    if not isinstance(fixed, dict) or not fixed:
        raise Failure(f"{path}: no [power.macro_mw] table")
    goal = None
    for entry in limits.get("goal", []):
        if entry.get("figure") == "power_mw" and "max" in entry:
            goal = float(entry["max"])
    return {cell: float(value) for cell, value in fixed.items()}, goal


def unit_of(name):
    parts = name.split(".")[:-1]
    for index, part in enumerate(parts):
        if part.startswith("u_"):
            return ".".join(parts[:index + 1])
    return parts[0] if parts else TOP_LEVEL


# Tables
# Every table is a reStructuredText simple table, so the same text goes to
# the terminal and to the record.

def render(headers, rows):
    cells = [headers] + [[str(value) for value in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(headers, widths)).rstrip(), rule]
    for row in cells[1:]:
        lines.append("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def mw(value):
    return f"{value:.3f}"


def percent(value):
    return f"{100 * value:.2f}%"


class Document:
    def __init__(self, title):
        self.parts = [title, "=" * len(title)]

    def section(self, title):
        self.parts += ["", title, "-" * len(title)]
        say(title)

    def table(self, headers, rows):
        text = render(headers, rows)
        self.parts += ["", text]
        print(text, flush=True)

    def line(self, text):
        self.parts += ["", text]
        say(text)


def register_duty(name, flops_by_name, activity, source, core_hz):
    instance = flops_by_name.get(name)
    if instance is None:
        raise Failure(f"register {name} not found among the flops")
    for pin, inverted in (("Q", False), ("QN", True)):
        toggles_duty = activity.get(f"{instance}.{pin}")
        if toggles_duty is not None:
            toggles, duty = toggles_duty
            if source == "edges":
                return toggles / core_hz
            return 1.0 - duty if inverted else duty
    raise Failure(f"register {name} has no activity on its output")


def main():
    parser = argparse.ArgumentParser(description="Split the power figure of one sign-off run.")
    parser.add_argument("run", help="sign-off run folder")
    parser.add_argument("--limits", required=True, help="limits file with [power.macro_mw]")
    parser.add_argument("--rst", help="write the tables to this reStructuredText file")
    options = parser.parse_args()

    try:
        run = options.run.rstrip("/")
        paths = {
            "report": os.path.join(run, "report.json"),
            "instances": os.path.join(run, "power", "instances.tsv"),
            "groups": os.path.join(run, "power", "clocks.log"),
            "activity": os.path.join(run, "activity", "activity.tcl"),
            "macro0": os.path.join(run, "power", "macro0.lib"),
            "macro1": os.path.join(run, "power", "macro1.lib"),
            "limits": options.limits,
        }
        document = write_split(run, paths)
    except (Failure, OSError) as error:
        say(f"FAIL {error}")
        return 1

    if options.rst:
        os.makedirs(os.path.dirname(os.path.abspath(options.rst)), exist_ok=True)
        with open(options.rst, "w") as stream:
            stream.write(f".. Generated by scripts/power_split.py from {run}\n\n")
            stream.write("\n".join(document.parts) + "\n")
        say(f"wrote {options.rst}")
    say("passed")
    return 0


def write_split(run, paths):
    # Read the figure and the instance table
    say(f"reading {paths['report']}")
    name, figures = read_report(need(paths["report"]))
    say(f"reading {paths['instances']}")
    instances = read_instances(need(paths["instances"]))
    fixed_per_cell, goal = read_fixed_power(need(paths["limits"]))

    # Add the fixed macro power
    # The limits name every macro cell that the sign-off adds power for, so
    # the total can be checked before any other input is read.
    macro_cells = collections.Counter(cell for cell, _ in instances.values() if cell in fixed_per_cell)
    if not macro_cells:
        raise Failure(f"no macro of {paths['limits']} in the instance table")
    fixed = sum(fixed_per_cell[cell] * count for cell, count in macro_cells.items())
    fixed_text = " and ".join(f"{count} x {fixed_per_cell[cell]:g} mW ({cell})"
                              for cell, count in sorted(macro_cells.items()))
    instance_total = sum(powers[3] for _, powers in instances.values())
    total = instance_total + fixed
    if abs(total - figures["power_mw"]) > TOTAL_TOLERANCE_MW:
        raise Failure(f"instance power {mw(instance_total)} mW plus fixed macro power {mw(fixed)} mW "
                      f"is {mw(total)} mW, report.json gives {mw(figures['power_mw'])} mW")

    # Read the groups, the activity and the macro views
    say(f"reading {paths['groups']}")
    sequential, clock = read_groups(need(paths["groups"]))
    say(f"reading {paths['activity']}")
    activity = read_activity(need(paths["activity"]))
    views = {}
    for key in ("macro0", "macro1"):
        cell, clock_pins = read_macro_view(need(paths[key]))
        if cell not in fixed_per_cell:
            raise Failure(f"no fixed power for macro {cell} in {paths['limits']}")
        views[cell] = clock_pins
    if set(macro_cells) - set(views):
        raise Failure(f"no macro view of {sorted(set(macro_cells) - set(views))[0]}")
    core_hz = activity[CORE_CLOCK][0] / 2
    say(f"{len(instances)} instances, {len(activity)} pins with activity, "
        f"{CORE_CLOCK} at {core_hz / 1e6:.1f} MHz on the workload")

    missing = [group for group in (sequential | clock) if group not in instances]
    if missing:
        raise Failure(f"{len(missing)} grouped instances are not in instances.tsv, such as {missing[0]}")

    # Sort every instance into its sign-off group
    groups = collections.defaultdict(lambda: [0.0] * 4)
    for instance, (cell, powers) in instances.items():
        if cell in views:
            group = "macro"
        elif instance in clock:
            group = "clock"
        elif instance in sequential:
            group = "sequential"
        else:
            group = "combinational"
        for index in range(4):
            groups[group][index] += powers[index]
    all_instances = [sum(groups[group][index] for group in groups) for index in range(4)]

    # Compare each group at the printed precision
    comparisons = [
        ("clock", groups["clock"][3], figures["clock_power_mw"]),
        ("sequential", groups["sequential"][3], figures["sequential_power_mw"]),
        ("combinational", groups["combinational"][3], figures["combinational_power_mw"]),
        ("macro", groups["macro"][3] + fixed, figures["macro_power_mw"]),
        ("internal", all_instances[0], figures["internal_power_mw"]),
        ("switching", all_instances[1], figures["switching_power_mw"]),
        ("leakage", all_instances[2], figures["leakage_power_mw"]),
    ]
    for group, ours, theirs in comparisons:
        if abs(ours - theirs) > PRINTED_TOLERANCE_MW:
            raise Failure(f"{group} power is {mw(ours)} mW here, report.json gives {mw(theirs)} mW")

    document = Document(f"Power split of {name}")
    document.line(f"Run folder {run}, {CORE_CLOCK} at {core_hz / 1e6:.1f} MHz on the workload. "
                  "Powers are in mW.")

    # Power by sign-off group
    document.section("Power by group")
    rows = []
    for label, group, signoff in (("clock", "clock", "clock_power_mw"),
                                  ("sequential", "sequential", "sequential_power_mw"),
                                  ("combinational", "combinational", "combinational_power_mw"),
                                  ("macro views", "macro", None)):
        powers = groups[group]
        rows.append([label] + [mw(value) for value in powers] + [mw(figures[signoff]) if signoff else ""])
    rows.append(["fixed macro power", "", "", "", mw(fixed), ""])
    rows.append(["macro (views and fixed)", "", "", "", mw(groups["macro"][3] + fixed),
                 mw(figures["macro_power_mw"])])
    rows.append(["total"] + [mw(value) for value in all_instances[:3]] + [mw(total), mw(figures["power_mw"])])
    document.table(["group", "internal", "switching", "leakage", "total", "report.json"], rows)
    document.line(f"The fixed macro power is {fixed_text}, added to the macro group's total only.")

    # Power by unit
    document.section("Power by unit")
    kinds = ["clock tree", "flops", "clock gates", "combinational", "macros"]
    units = collections.defaultdict(collections.Counter)
    cells_in_unit = collections.Counter()
    top_level = collections.defaultdict(lambda: [0, 0.0])
    for instance, (cell, powers) in instances.items():
        if cell in views:
            kind = "macros"
        elif CLOCK_GATE_CELL.match(cell):
            kind = "clock gates"
        elif instance in clock:
            kind = "clock tree"
        elif instance in sequential:
            kind = "flops"
        else:
            kind = "combinational"
        unit = unit_of(instance)
        units[unit][kind] += powers[3]
        if PHYSICAL_CELL.match(cell):
            continue
        cells_in_unit[unit] += 1
        if unit == TOP_LEVEL:
            label = kind if kind != "combinational" else next(
                (label for label, pattern in TOP_LEVEL_CLASSES if pattern.match(instance)), "other")
            top_level[label][0] += 1
            top_level[label][1] += powers[3]
    order = sorted(units, key=lambda unit: (unit == TOP_LEVEL, -sum(units[unit].values())))
    rows = [[unit, cells_in_unit[unit]] + [mw(units[unit][kind]) for kind in kinds]
            + [mw(sum(units[unit].values()))] for unit in order]
    rows.append(["fixed macro power", ""] + [""] * 4 + [mw(fixed), mw(fixed)])
    sums = [sum(units[unit][kind] for unit in units) for kind in kinds]
    rows.append(["total", sum(cells_in_unit.values())] + [mw(value) for value in sums[:4]]
                + [mw(sums[4] + fixed), mw(sum(sums) + fixed)])
    document.table(["unit", "cells"] + kinds + ["total"], rows)
    rows = [[label, count, mw(power)] for label, (count, power)
            in sorted(top_level.items(), key=lambda item: -item[1][1])]
    document.line("Cells without a unit prefix, by name:")
    document.table(["top-level cells", "cells", "total"], rows)

    # Power by macro
    document.section("Power by macro")
    pin_rows = []
    macro_rows = []
    macro_saving = 0.0
    clock_gate_names = [instance for instance, (cell, _) in instances.items() if CLOCK_GATE_CELL.match(cell)]
    if not clock_gate_names:
        raise Failure("no clock gate in instances.tsv to take a gate's power from")
    gate_power = statistics.mean(instances[instance][1][3] for instance in clock_gate_names)
    for macro in MACROS:
        if macro not in instances:
            raise Failure(f"macro {macro} not found in instances.tsv")
        cell, powers = instances[macro]
        if cell not in views:
            raise Failure(f"macro {macro} is a {cell}, which no macro view defines")
        clock_power = 0.0
        toggles_text = []
        access_text = []
        for pin, energy in sorted(views[cell].items()):
            enable = MACRO_CLOCK_ENABLE.get(pin)
            if enable is None:
                raise Failure(f"no enable known for clock pin {pin} of {cell}")
            for needed in (pin, enable):
                if f"{macro}.{needed}" not in activity:
                    raise Failure(f"no activity on {macro}.{needed}")
            toggles = activity[f"{macro}.{pin}"][0]
            access = activity[f"{macro}.{enable}"][1]
            pin_power = energy * toggles * 1e3
            saving = pin_power * (1.0 - access)
            clock_power += pin_power
            macro_saving += saving - gate_power
            toggles_text.append(f"{pin} {toggles / 1e9:.3f}")
            access_text.append(f"{enable.split('_')[0]} {percent(access)}")
            pin_rows.append([f"{macro.rsplit('.', 1)[0]}.{pin}", enable, percent(access), mw(pin_power),
                             mw(saving), mw(saving - gate_power)])
        macro_rows.append([macro.rsplit(".", 1)[0], cell, ", ".join(toggles_text), ", ".join(access_text),
                           mw(powers[3]), mw(clock_power), percent(clock_power / powers[3])])
    document.table(["macro", "view", "clock toggles per ns", "access rate", "view power", "clock pins",
                    "clock share"], macro_rows)
    energies = ", ".join(f"{pin} {energy * 1e12:.3f} pJ" for cell in sorted(views)
                         for pin, energy in sorted(views[cell].items()))
    document.line(f"Energy per clock edge in the macro views: {energies}. The access rate is the duty "
                  "of the enable pin on the workload, the fraction of time it is high, which stands in "
                  "for the fraction of clock edges with the enable high.")

    # Saving of macro clock gates
    document.section("Saving of macro clock gates")
    document.table(["clock pin", "enable", "access rate", "pin power", "saving", "less one gate"], pin_rows)
    document.line(f"One clock gate is taken at {gate_power * 1e3:.3f} uW, the mean power of the "
                  f"{len(clock_gate_names)} clock gates in the run. All macro clock gates save "
                  f"{mw(macro_saving)} mW.")

    # Saving of register clock gates
    document.section("Saving of register clock gates")
    flops = {instance for instance in sequential
             if instance in instances and instances[instance][0] not in views}
    flops_by_name = {instance.split("$", 1)[0]: instance for instance in flops}
    pins_of = collections.defaultdict(dict)
    for pin_name, value in activity.items():
        instance, _, pin = pin_name.rpartition(".")
        if instance in flops:
            pins_of[instance][pin] = value

    # Take each flop cell's clock pin energy from its quiet flops
    # A flop whose data, scan and output pins never toggle spends its internal
    # power on the clock pin alone.
    per_cycle = collections.defaultdict(list)
    quiet = collections.defaultdict(list)
    for instance in flops:
        pins = pins_of.get(instance, {})
        if "CLK" not in pins or pins["CLK"][0] == 0:
            continue
        energy = instances[instance][1][0] * 1e-3 / (pins["CLK"][0] / 2)
        per_cycle[instances[instance][0]].append(energy)
        if all(toggles == 0 for pin, (toggles, _) in pins.items() if pin != "CLK"):
            quiet[instances[instance][0]].append(energy)
    clock_energy = {}
    basis_of = {}
    for cell in sorted(per_cycle):
        if len(quiet[cell]) >= QUIET_FLOPS_NEEDED:
            clock_energy[cell] = statistics.median(quiet[cell])
            basis_of[cell] = f"median of {len(quiet[cell])} quiet flops"
        else:
            clock_energy[cell] = min(per_cycle[cell])
            basis_of[cell] = "lowest of its flops (estimate)"

    def clock_pin_mw(instance):
        clock_pin = pins_of[instance].get("CLK")
        if clock_pin is None:
            raise Failure(f"flop {instance} has no activity on CLK")
        return clock_energy[instances[instance][0]] * clock_pin[0] / 2 * 1e3

    # Sum the clock pins of every flop
    pin_total = collections.Counter()
    flop_total = collections.Counter()
    for instance in flops:
        cell = instances[instance][0]
        if cell in clock_energy:
            pin_total[cell] += clock_pin_mw(instance)
            flop_total[cell] += instances[instance][1][3]
    energy_rows = [[cell, len(per_cycle[cell]), f"{clock_energy[cell] * 1e15:.3f}", mw(pin_total[cell]),
                    mw(flop_total[cell]), basis_of[cell]] for cell in sorted(clock_energy)]
    energy_rows.append(["all", sum(len(per_cycle[cell]) for cell in clock_energy), "",
                        mw(sum(pin_total.values())), mw(sum(flop_total.values())), ""])

    rows = []
    register_saving = 0.0
    for label, source_text, gates in REGISTER_GROUPS:
        count = 0
        pin_power = 0.0
        saving = 0.0
        enabled = 0.0
        exact = True
        for gate in gates:
            members = [instance for instance in flops if gate.flops.match(instance)]
            if not members:
                raise Failure(f"group {label}: no flop matches {gate.flops.pattern}")
            rate = gate.scale * sum(register_duty(register, flops_by_name, activity, gate.source, core_hz)
                                    for register in gate.registers)
            rate = min(rate, 1.0)
            power = sum(clock_pin_mw(instance) for instance in members)
            count += len(members)
            pin_power += power
            enabled += power * rate
            saving += power * (1.0 - rate) - gate_power
            exact = exact and gate.exact
        register_saving += saving
        rate_text = percent(enabled / pin_power) if pin_power else "-"
        rows.append([label, count, len(gates), mw(pin_power), rate_text, mw(saving),
                     "measured" if exact else "estimate", source_text])
    document.table(["group", "flops", "gates", "clock pins", "enable rate", "saving less gates", "basis",
                    "enable from"], rows)
    document.line("Clock pin energy per cycle of each flop cell, in fJ, from flops whose other pins "
                  "never toggle on the workload, and the power of all flops of the cell:")
    document.table(["flop cell", "flops", "energy per cycle", "clock pins", "flop power", "taken from"],
                   energy_rows)

    # Sum the savings
    document.section("Predicted power")
    predicted = figures["power_mw"] - macro_saving - register_saving
    rows = [["as signed off", "", mw(figures["power_mw"])],
            ["macro clock gates", mw(macro_saving), mw(figures["power_mw"] - macro_saving)],
            ["register clock gates", mw(register_saving), mw(predicted)]]
    document.table(["change", "saving", "power after"], rows)
    if goal is not None:
        document.line(f"The predicted {mw(predicted)} mW stands against the goal of {goal:g} mW.")
    return document


if __name__ == "__main__":
    sys.exit(main())
