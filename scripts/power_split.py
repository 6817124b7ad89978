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


# Clock cells by kind
# The tree builder names each cell after the net at the root of its tree:
# the clock port, or the gated net of a clock gate for the trees behind the
# lanes' gates. A leaf drives register clock pins.
TREE_CELL = re.compile(r"^clkbuf_(leaf_)?[\d_f]*?(core_clk|s_axi_aclk|_\d+_)$")
LANE_GATE = re.compile(r"^(lane\d+\.)?u_lane\d+\.u_clock_gate\.u_icg$")
MACRO_GATE = re.compile(r"^u_\w+\.u_\w+_bank\d+\.u_(clock|read|write)_gate\.u_icg$")
CLOCK_CELLS = [
    ("port trunks", re.compile(r"^(stage|launch)_clock_trunk$")),
    ("port trunk leaves", re.compile(r"^(stage|launch)_clock_leaf_\d+$")),
    ("macro clock buffers", re.compile(r"^u_\w+\.u_\w+_bank\d+\.u_macro(_\w+)?_clock_buffer$")),
]
CLOCK_KINDS = ["register tree levels", "register tree leaves", "lane tree levels", "lane tree leaves",
               "port trunks", "port trunk leaves", "fabric tree", "macro clock gates",
               "macro clock buffers", "lane clock gates", "inverters"]
LEAF_KINDS = ["register tree leaves", "lane tree leaves", "port trunk leaves"]
SPEF_NAME = re.compile(r"^\*\d+$")


def clock_kind(name, cell):
    """Kind of a clock cell, and the gated net at the root of its tree if any."""
    if cell.startswith("INV"):
        return "inverters", None
    tree = TREE_CELL.match(name)
    if tree:
        part = "leaves" if tree.group(1) else "levels"
        root = tree.group(2)
        if root == CORE_CLOCK:
            return f"register tree {part}", None
        if root == "s_axi_aclk":
            return "fabric tree", None
        return f"lane tree {part}", root
    if CLOCK_GATE_CELL.match(cell):
        if MACRO_GATE.match(name):
            return "macro clock gates", None
        if LANE_GATE.match(name):
            return "lane clock gates", None
        return None, None
    for kind, pattern in CLOCK_CELLS:
        if pattern.match(name):
            return kind, None
    return None, None


def sort_clock_cells(run, paths):
    say(f"reading {paths['report']}")
    _, figures = read_report(need(paths["report"]))
    say(f"reading {paths['instances']}")
    instances = read_instances(need(paths["instances"]))
    say(f"reading {paths['groups']}")
    _, clock = read_groups(need(paths["groups"]))
    kinds = {}
    roots = {}
    for name in sorted(clock):
        if name not in instances:
            raise Failure(f"{run}: clock cell {name} is not in instances.tsv")
        cell = instances[name][0]
        kind, root = clock_kind(name, cell)
        if kind is None:
            raise Failure(f"{run}: clock cell {name} ({cell}) fits no kind")
        kinds[name] = kind
        if root:
            roots[name] = root
    say(f"{run}: {len(kinds)} clock cells sorted into {len(set(kinds.values()))} kinds")
    return {"figures": figures, "instances": instances, "kinds": kinds, "roots": roots}


# Clock nets from the parasitics
# The net capacitance excludes the pins, so it is the wire alone.

def read_clock_nets(path, drivers):
    names = {}
    scale = None
    wire_only = False
    nets = {}
    gate_nets = {}
    net = None
    in_map = False
    with open(path) as stream:
        for line_number, line in enumerate(stream, 1):
            if net is None and not line.startswith("*D_NET"):
                if line.startswith("*DESIGN_FLOW"):
                    wire_only = "PIN_CAP NONE" in line
                if line.startswith("*C_UNIT"):
                    words = line.split()
                    unit = {"PF": 1.0, "FF": 1e-3}.get(words[-1].upper())
                    if len(words) != 3 or unit is None:
                        raise Failure(f"{path}:{line_number}: can't read {line.strip()}")
                    scale = number(words[1], path) * unit
                if line.startswith("*NAME_MAP"):
                    in_map = True
                elif in_map and line.startswith("*"):
                    words = line.split(None, 1)
                    if SPEF_NAME.match(words[0]) and len(words) == 2:
                        names[words[0]] = re.sub(r"\\(.)", r"\1", words[1].strip())
                    else:
                        in_map = False
                continue
            words = line.split()
            if line.startswith("*D_NET"):
                if len(words) != 3:
                    raise Failure(f"{path}:{line_number}: can't parse {line.strip()}")
                net = {"name": names.get(words[1], words[1]), "cap": number(words[2], path),
                       "driver": None, "loads": []}
            elif line.startswith("*I ") and len(words) >= 3:
                instance, _, pin = words[1].rpartition(":")
                instance = names.get(instance, instance)
                if words[2] == "O":
                    net["driver"] = (instance, pin)
                else:
                    net["loads"].append((instance, pin, words[-1]))
            elif line.startswith("*END"):
                driver = net["driver"]
                if driver and driver[0] in drivers:
                    nets[driver[0]] = net
                    if driver[1] == "GCLK":
                        gate_nets[net["name"]] = driver[0]
                net = None
    if scale is None:
        raise Failure(f"{path}: no capacitance unit")
    if not wire_only:
        raise Failure(f"{path}: the net capacitance may include pins, no PIN_CAP NONE")
    for net in nets.values():
        net["cap"] *= scale
    return nets, gate_nets


def read_voltage(path):
    with open(path) as stream:
        text = stream.read()
    unit = re.search(r'^\s*voltage_unit\s*:\s*"?1V"?\s*;', text, re.M)
    voltage = re.search(r"^\s*nom_voltage\s*:\s*([\d.]+)\s*;", text, re.M)
    if not unit or not voltage:
        raise Failure(f"{path}: no nominal voltage in V")
    return float(voltage.group(1))


def split_clock(run, paths, sorted_cells):
    instances = sorted_cells["instances"]
    kinds = sorted_cells["kinds"]
    figures = sorted_cells["figures"]
    voltage = read_voltage(need(paths["macro0"]))
    say(f"reading {paths['activity']}")
    activity = read_activity(need(paths["activity"]))
    say(f"reading {paths['parasitics']}")
    nets, gate_nets = read_clock_nets(need(paths["parasitics"]), set(kinds))

    # Check the root of every gated tree
    for name, root in sorted_cells["roots"].items():
        gate = gate_nets.get(root)
        if gate is None or not LANE_GATE.match(gate):
            raise Failure(f"{run}: tree cell {name} hangs on {root}, which no lane clock gate drives")

    # Sum each kind
    # The wire's share of the switching power is half its capacitance times
    # the square of the voltage, per toggle of the driving pin.
    split = {kind: collections.Counter() for kind in CLOCK_KINDS}
    leaves = collections.defaultdict(collections.Counter)
    for name, kind in kinds.items():
        net = nets.get(name)
        if net is None:
            raise Failure(f"{run}: no net driven by clock cell {name} in {paths['parasitics']}")
        pin = f"{name}.{net['driver'][1]}"
        if pin not in activity:
            raise Failure(f"{run}: no activity on {pin}")
        internal, switching, leakage, total = instances[name][1]
        wire = 0.5 * net["cap"] * 1e-12 * voltage ** 2 * activity[pin][0] * 1e3
        if wire > switching + PRINTED_TOLERANCE_MW:
            raise Failure(f"{run}: wire power {mw(wire)} mW of {name} exceeds its switching power")
        counts = split[kind]
        counts["cells"] += 1
        counts["internal"] += internal
        counts["wire"] += wire
        counts["pins"] += switching - wire
        counts["leakage"] += leakage
        counts["total"] += total
        counts["wire pF"] += net["cap"]
        if kind in LEAF_KINDS:
            registers = collections.Counter(unit_of(load) for load, load_pin, cell in net["loads"]
                                            if load_pin == "CLK" and not CLOCK_GATE_CELL.match(cell))
            # A leaf that drives a lane's gate alone counts under the lane.
            owners = registers or collections.Counter(unit_of(load) for load, _, _ in net["loads"])
            if not owners:
                raise Failure(f"{run}: leaf {name} drives nothing")
            unit = owners.most_common(1)[0][0]
            leaves[unit]["leaves"] += 1
            leaves[unit]["registers"] += sum(registers.values())
            leaves[unit]["power"] += total
    clock_total = sum(counts["total"] for counts in split.values())
    if abs(clock_total - figures["clock_power_mw"]) > PRINTED_TOLERANCE_MW:
        raise Failure(f"{run}: clock kinds sum to {mw(clock_total)} mW, report.json gives "
                      f"{mw(figures['clock_power_mw'])} mW")
    say(f"{run}: clock group {mw(clock_total)} mW in {len(kinds)} cells, {voltage:g} V, "
        f"{CORE_CLOCK} at {activity[CORE_CLOCK][0] / 2e6:.1f} MHz")
    return split, leaves


def change(before, after):
    return f"{after - before:+.3f}"


def compare_clock(before_run, after_run, before_paths, after_paths):
    # Sort both runs' cells before the long reads
    before_cells = sort_clock_cells(before_run, before_paths)
    after_cells = sort_clock_cells(after_run, after_paths)
    before, before_leaves = split_clock(before_run, before_paths, before_cells)
    after, after_leaves = split_clock(after_run, after_paths, after_cells)

    document = Document("Clock group by cell kind")
    document.line(f"Before: {before_run}. After: {after_run}. Powers are in mW.")

    # Power by kind
    document.section("Power by kind")
    rows = []
    for kind in CLOCK_KINDS:
        old, new = before[kind], after[kind]
        rows.append([kind, old["cells"], new["cells"], mw(old["total"]), mw(new["total"]),
                     change(old["total"], new["total"]), mw(old["wire"]), mw(new["wire"])])
    old_total = sum(before[kind]["total"] for kind in CLOCK_KINDS)
    new_total = sum(after[kind]["total"] for kind in CLOCK_KINDS)
    rows.append(["clock group", sum(before[kind]["cells"] for kind in CLOCK_KINDS),
                 sum(after[kind]["cells"] for kind in CLOCK_KINDS), mw(old_total), mw(new_total),
                 change(old_total, new_total), mw(sum(before[kind]["wire"] for kind in CLOCK_KINDS)),
                 mw(sum(after[kind]["wire"] for kind in CLOCK_KINDS))])
    document.table(["kind", "cells before", "cells after", "before", "after", "change", "wire before",
                    "wire after"], rows)
    document.line("The wire columns are the switching power that the wire of each driven net takes.")

    # Power by part
    document.section("Power by part")
    rows = []
    for part in ("internal", "wire", "pins", "leakage", "total"):
        old = sum(before[kind][part] for kind in CLOCK_KINDS)
        new = sum(after[kind][part] for kind in CLOCK_KINDS)
        rows.append([part, mw(old), mw(new), change(old, new)])
    old = sum(before[kind]["wire pF"] for kind in CLOCK_KINDS)
    new = sum(after[kind]["wire pF"] for kind in CLOCK_KINDS)
    rows.append(["wire capacitance (pF)", mw(old), mw(new), change(old, new)])
    document.table(["part", "before", "after", "change"], rows)
    document.line("The pins part is the switching power left once the wire is taken out, the input "
                  "pins that the clock cells drive.")

    # Leaves by unit
    document.section("Leaves by unit")
    units = sorted(set(before_leaves) | set(after_leaves),
                   key=lambda unit: -(after_leaves[unit]["power"] - before_leaves[unit]["power"]))
    rows = []
    for unit in units:
        old, new = before_leaves[unit], after_leaves[unit]
        rows.append([unit, old["leaves"], f"{old['registers'] / old['leaves']:.1f}" if old["leaves"] else "",
                     new["leaves"], f"{new['registers'] / new['leaves']:.1f}" if new["leaves"] else "",
                     mw(old["power"]), mw(new["power"]), change(old["power"], new["power"])])
    document.table(["unit", "leaves before", "registers per leaf", "leaves after", "registers per leaf",
                    "before", "after", "change"], rows)
    document.line("Each leaf counts under the unit that holds most of the registers it drives.")
    return document


def run_paths(run):
    return {
        "report": os.path.join(run, "report.json"),
        "instances": os.path.join(run, "power", "instances.tsv"),
        "groups": os.path.join(run, "power", "clocks.log"),
        "activity": os.path.join(run, "activity", "activity.tcl"),
        "macro0": os.path.join(run, "power", "macro0.lib"),
        "macro1": os.path.join(run, "power", "macro1.lib"),
        "parasitics": os.path.join(run, "parasitics", "TT.spef"),
    }


def main():
    parser = argparse.ArgumentParser(description="Split the power figure of one sign-off run.")
    parser.add_argument("run", help="sign-off run folder")
    parser.add_argument("--limits", help="limits file with [power.macro_mw]")
    parser.add_argument("--clock-before", metavar="RUN",
                        help="compare the clock group by cell kind with this earlier run, and split nothing else")
    parser.add_argument("--rst", help="write the tables to this reStructuredText file")
    options = parser.parse_args()
    if not options.limits and not options.clock_before:
        parser.error("give --limits, or --clock-before for the clock comparison")

    try:
        run = options.run.rstrip("/")
        paths = run_paths(run)
        if options.clock_before:
            before = options.clock_before.rstrip("/")
            document = compare_clock(before, run, run_paths(before), paths)
        else:
            paths["limits"] = options.limits
            document = write_split(run, paths)
    except (Failure, OSError) as error:
        say(f"FAIL {error}")
        return 1

    if options.rst:
        os.makedirs(os.path.dirname(os.path.abspath(options.rst)), exist_ok=True)
        with open(options.rst, "w") as stream:
            sources = f"{options.clock_before.rstrip('/')} and {run}" if options.clock_before else run
            stream.write(f".. Generated by scripts/power_split.py from {sources}\n\n")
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
