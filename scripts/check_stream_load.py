#!/usr/bin/env python3
# Kunene-RTI stream output load check

import argparse
import os
import re
import sys
import tomllib

TOLERANCE_FF = 1e-6
SHOWN = 5
CAPACITANCE_ATTRIBUTES = ("capacitance", "rise_capacitance", "fall_capacitance")
RANGE_ATTRIBUTES = ("rise_capacitance_range", "fall_capacitance_range")
UNIT_SCALE_FF = {"ff": 1.0, "pf": 1000.0}


class Unreadable(Exception):
    pass


def say(message):
    print(f"check_stream_load: {message}", flush=True)


def stream_ports(direction):
    names = [f"tri_{direction}_valid", f"node_{direction}_valid"]
    names += [f"tri_{direction}_data[{bit}]" for bit in range(352)]
    names += [f"node_{direction}_data[{bit}]" for bit in range(64)]
    return names


STREAM_INPUTS = stream_ports("in")
STREAM_OUTPUTS = stream_ports("out")
OUTPUT_OF = {name: name.replace("_in_", "_out_", 1) for name in STREAM_INPUTS}


def glob_regex(pattern):
    # Brackets in a port pattern are bus indices, not character classes.
    parts = [".*" if char == "*" else "." if char == "?" else re.escape(char) for char in pattern]
    return re.compile("".join(parts) + r"\Z")


def format_ff(value):
    return f"{value:.3f}".rstrip("0").rstrip(".") + " fF"


def format_range(values):
    low, high = min(values), max(values)
    if high - low <= TOLERANCE_FF:
        return format_ff(low)
    return f"{format_ff(low)[:-3]} to {format_ff(high)}"


# Liberty reader

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


def liberty_tokens(path):
    try:
        with open(path) as stream:
            text = stream.read()
    except OSError as error:
        raise Unreadable(f"can't read {path}: {error.strerror}")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return [token[1:-1] if token.startswith('"') else token for token in TOKEN.findall(text)]


def parse_statements(tokens, index, path):
    """Statements up to the closing brace: (kind, name, arguments or value, body)."""
    statements = []
    while index < len(tokens):
        name = tokens[index]
        if name == "}":
            return statements, index + 1
        if name == ";":
            index += 1
            continue
        if index + 1 >= len(tokens):
            raise Unreadable(f"{path}: ends after {name}")
        mark = tokens[index + 1]
        if mark == ":":
            if index + 2 >= len(tokens):
                raise Unreadable(f"{path}: attribute {name} has no value")
            statements.append(("attribute", name, tokens[index + 2], None))
            index += 3
            if index < len(tokens) and tokens[index] == ";":
                index += 1
        elif mark == "(":
            close = index + 2
            while close < len(tokens) and tokens[close] != ")":
                close += 1
            if close >= len(tokens):
                raise Unreadable(f"{path}: unclosed argument list of {name}")
            arguments = [token for token in tokens[index + 2:close] if token != ","]
            index = close + 1
            if index < len(tokens) and tokens[index] == "{":
                body, index = parse_statements(tokens, index + 1, path)
                statements.append(("group", name, arguments, body))
            else:
                statements.append(("complex", name, arguments, None))
                if index < len(tokens) and tokens[index] == ";":
                    index += 1
        else:
            raise Unreadable(f"{path}: can't parse the statement at {name} {mark}")
    return statements, index


def to_float(text, what, path):
    try:
        return float(text)
    except ValueError:
        raise Unreadable(f"{path}: {what} is not a number: {text}")


def pin_capacitance(attributes, name, path):
    """The largest capacitance that the attributes of one pin give, in the view's unit."""
    values = []
    for key in CAPACITANCE_ATTRIBUTES:
        if key in attributes:
            values.append(to_float(attributes[key], f"{key} of {name}", path))
    for key in RANGE_ATTRIBUTES:
        if key in attributes:
            bounds = attributes[key]
            if len(bounds) != 2:
                raise Unreadable(f"{path}: {key} of {name} does not hold two values")
            values += [to_float(bound, f"{key} of {name}", path) for bound in bounds]
    if not values:
        raise Unreadable(f"{path}: pin {name} has no capacitance")
    return max(values)


def own_attributes(body):
    attributes = {}
    for kind, name, value, _ in body:
        if kind == "attribute":
            attributes[name] = value
        elif kind == "complex" and name in RANGE_ATTRIBUTES:
            attributes[name] = value
    return attributes


def bus_bits(bus, member, path):
    """Bit names that a pin group inside a bus covers, from names such as A[3], A[7:0] or 3."""
    match = re.fullmatch(r"(?:(\S+?))?\[?(\d+)(?::(\d+))?\]?", member)
    if not match or (match.group(1) and match.group(1) != bus):
        raise Unreadable(f"{path}: can't read the pin {member} of bus {bus}")
    first = int(match.group(2))
    last = int(match.group(3)) if match.group(3) else first
    step = 1 if last >= first else -1
    return [f"{bus}[{bit}]" for bit in range(first, last + step, step)]


def read_view(path, cell_name):
    """Every pin of the cell with its direction and largest capacitance in fF."""
    tokens = liberty_tokens(path)
    statements, _ = parse_statements(tokens, 0, path)
    libraries = [statement for statement in statements if statement[:2] == ("group", "library")]
    if len(libraries) != 1:
        raise Unreadable(f"{path}: found {len(libraries)} library groups")
    library = libraries[0][3]

    # Capacitance unit
    scale = None
    for kind, name, arguments, _ in library:
        if kind == "complex" and name == "capacitive_load_unit" and len(arguments) == 2:
            unit = arguments[1].lower()
            if unit not in UNIT_SCALE_FF:
                raise Unreadable(f"{path}: unknown capacitance unit {arguments[1]}")
            scale = to_float(arguments[0], "capacitive_load_unit", path) * UNIT_SCALE_FF[unit]
    if scale is None:
        raise Unreadable(f"{path}: no capacitive_load_unit")

    # Cell and bus types
    cells = [body for kind, name, arguments, body in library
             if kind == "group" and name == "cell" and arguments == [cell_name]]
    if len(cells) != 1:
        raise Unreadable(f"{path}: found {len(cells)} cells {cell_name}")
    bus_types = {}
    for kind, name, arguments, body in library + cells[0]:
        if kind == "group" and name == "type" and arguments:
            attributes = own_attributes(body)
            if "bit_from" not in attributes or "bit_to" not in attributes:
                raise Unreadable(f"{path}: bus type {arguments[0]} has no bit range")
            bus_types[arguments[0]] = (int(attributes["bit_from"]), int(attributes["bit_to"]))

    # Pins, single and in buses
    # An attribute of a bus holds for every bit that does not set its own.
    pins = {}

    def add_pin(name, attributes):
        if name in pins:
            raise Unreadable(f"{path}: pin {name} is given twice")
        direction = attributes.get("direction")
        if direction is None:
            raise Unreadable(f"{path}: pin {name} has no direction")
        pins[name] = (direction, pin_capacitance(attributes, name, path) * scale)

    for kind, name, arguments, body in cells[0]:
        if kind != "group":
            continue
        if name == "pin":
            for pin_name in arguments:
                add_pin(pin_name, own_attributes(body))
        elif name == "bus":
            if len(arguments) != 1:
                raise Unreadable(f"{path}: bus group with {len(arguments)} names")
            bus = arguments[0]
            shared = own_attributes(body)
            bus_type = shared.get("bus_type")
            if bus_type not in bus_types:
                raise Unreadable(f"{path}: bus {bus} has no known bus_type")
            first, last = bus_types[bus_type]
            step = 1 if last >= first else -1
            remaining = [f"{bus}[{bit}]" for bit in range(first, last + step, step)]
            for member_kind, member_name, members, member_body in body:
                if member_kind != "group" or member_name != "pin":
                    continue
                for member in members:
                    for bit in bus_bits(bus, member, path):
                        if bit not in remaining:
                            raise Unreadable(f"{path}: pin {bit} lies outside bus {bus} or is given twice")
                        remaining.remove(bit)
                        add_pin(bit, {**shared, **own_attributes(member_body)})
            for bit in remaining:
                add_pin(bit, shared)
    return pins


def stream_inputs_of(pins, path):
    found = {name for name in pins if name.startswith(("tri_in_", "node_in_"))}
    if not found:
        raise Unreadable(f"{path}: no stream input pins found")
    missing = sorted(set(STREAM_INPUTS) - found)
    extra = sorted(found - set(STREAM_INPUTS))
    if missing or extra or len(found) != len(STREAM_INPUTS):
        detail = ", ".join(missing[:SHOWN] + extra[:SHOWN])
        raise Unreadable(f"{path}: {len(found)} stream input pins, not {len(STREAM_INPUTS)} ({detail})")
    for name in STREAM_INPUTS:
        if pins[name][0] != "input":
            raise Unreadable(f"{path}: stream pin {name} has direction {pins[name][0]}")
        if pins[name][1] <= 0:
            raise Unreadable(f"{path}: stream input {name} presents no capacitance")
    missing = [name for name in STREAM_OUTPUTS if name not in pins or pins[name][0] != "output"]
    if missing:
        raise Unreadable(f"{path}: {len(missing)} stream outputs missing, such as {missing[0]}")
    return {name: pins[name][1] for name in STREAM_INPUTS}


# Constraint reader
# The constraints run in a Tcl interpreter of their own in which only the
# commands that decide a port load do anything. Every other command returns
# an empty string, and sourced files are skipped, so that a load that comes
# from them stays unresolved and fails below.

class SdcLoads:
    def __init__(self, path, ports):
        self.path = path
        self.ports = ports
        self.collections = {}
        self.slots = {}
        # Take loads in fF, the unit of the kit's libraries, until set_units says otherwise.
        self.scale = 1.0
        self.error = None
        self.skipped = []

    def fail(self, message):
        self.error = message
        raise RuntimeError(message)

    def match_ports(self, pattern):
        regex = glob_regex(pattern)
        return [name for name in self.ports if regex.match(name) or regex.match(name.split("[", 1)[0])]

    def new_collection(self, names):
        handle = f"sdc_ports_{len(self.collections)}"
        self.collections[handle] = list(dict.fromkeys(names))
        return handle

    def get_ports(self, *arguments):
        patterns = []
        for argument in arguments:
            if argument == "-quiet":
                continue
            if argument.startswith("-"):
                self.fail(f"get_ports option {argument} is not understood")
            patterns += self.interpreter.splitlist(argument)
        names = []
        for pattern in patterns:
            names += self.match_ports(pattern)
        return self.new_collection(names)

    def all_outputs(self, *arguments):
        if arguments:
            self.fail("all_outputs with options is not understood")
        return self.new_collection([name for name, (direction, _) in self.ports.items() if direction == "output"])

    def set_units(self, *arguments):
        for option, value in zip(arguments, arguments[1:]):
            if option != "-capacitance":
                continue
            match = re.fullmatch(r"(\d*\.?\d*)\s*([fFpP][fF])", value)
            if not match:
                self.fail(f"set_units -capacitance {value} is not understood")
            self.scale = float(match.group(1) or 1) * UNIT_SCALE_FF[match.group(2).lower()]
        return ""

    def set_load(self, *arguments):
        corners, edges, kind = [], [], "pin"
        positional = []
        for argument in arguments:
            if argument in ("-min", "-max"):
                corners.append(argument[1:])
            elif argument in ("-rise", "-fall"):
                edges.append(argument[1:])
            elif argument in ("-pin_load", "-wire_load"):
                kind = argument[1:-5]
            elif argument.startswith("-") and not re.fullmatch(r"-[\d.]+(e-?\d+)?", argument):
                self.fail(f"set_load option {argument} is not understood")
            else:
                positional.append(argument)
        if len(positional) != 2:
            self.fail(f"set_load {' '.join(arguments)} is not understood")
        try:
            value = float(positional[0]) * self.scale
        except ValueError:
            self.fail(f"set_load value '{positional[0]}' is not a number")
        names = []
        for item in self.interpreter.splitlist(positional[1]):
            if item in self.collections:
                names += self.collections[item]
            elif item in self.ports:
                names.append(item)
            else:
                self.fail(f"set_load objects '{positional[1]}' are not understood")
        if not names:
            self.fail(f"set_load objects '{positional[1]}' name no port")
        for name in names:
            for corner in corners or ("min", "max"):
                for edge in edges or ("rise", "fall"):
                    self.slots.setdefault(name, {})[(kind, corner, edge)] = value
        return ""

    def skip_source(self, *arguments):
        self.skipped.append(" ".join(arguments))
        return ""

    def read(self):
        try:
            import tkinter
        except ImportError:
            raise Unreadable("Python has no Tcl interpreter (tkinter), so the constraints can't be read")
        if not os.path.isfile(self.path):
            raise Unreadable(f"can't read {self.path}")
        self.interpreter = tkinter.Tcl()
        self.interpreter.eval("rename source read_constraints; catch {rename exit {}}")
        self.interpreter.eval("proc unknown {args} { return {} }")
        commands = {"get_ports": self.get_ports, "all_outputs": self.all_outputs, "set_units": self.set_units,
                    "set_load": self.set_load, "source": self.skip_source, "exit": lambda *arguments: ""}
        for name, function in commands.items():
            self.interpreter.createcommand(name, function)
        try:
            self.interpreter.call("read_constraints", os.path.abspath(self.path))
        except tkinter.TclError as error:
            trace = self.interpreter.getvar("errorInfo")
            lines = re.findall(r'\(file "[^"]*" line (\d+)\)', trace)
            where = f"{self.path}:{lines[-1]}" if lines else self.path
            raise Unreadable(f"{where}: {self.error or error}")
        return self.max_loads()

    def max_loads(self):
        """The late load of each stream output, on its lighter edge."""
        loads = {}
        for name in STREAM_OUTPUTS:
            slots = self.slots.get(name, {})
            if not any(corner == "max" for _, corner, _ in slots):
                raise Unreadable(f"{self.path}: stream output {name} gets no load")
            loads[name] = min(slots.get(("pin", "max", edge), 0.0) + slots.get(("wire", "max", edge), 0.0)
                              for edge in ("rise", "fall"))
        return loads


# Sign-off configuration reader

def read_toml(path):
    try:
        with open(path, "rb") as stream:
            return tomllib.load(stream)
    except OSError as error:
        raise Unreadable(f"can't read {path}: {error.strerror}")
    except tomllib.TOMLDecodeError as error:
        raise Unreadable(f"{path}: {error}")


def config_modes(path):
    """The constraints and variables of each mode of the configuration."""
    modes = {}
    for mode in read_toml(path).get("mode", []):
        sdcs = mode.get("sdc", [])
        sdcs = [sdcs] if isinstance(sdcs, str) else sdcs
        if "name" not in mode or not sdcs:
            raise Unreadable(f"{path}: a [[mode]] entry has no name or no sdc")
        modes[mode["name"]] = (sdcs, {name: str(value) for name, value in mode.get("vars", {}).items()})
    if not modes:
        raise Unreadable(f"{path}: no [[mode]] entries")
    return modes


def config_sdc_loads(path, ports):
    """The stream output loads that each mode's constraints give with the mode's variables."""
    sources = {}
    for mode, (sdcs, variables) in config_modes(path).items():
        saved = {name: os.environ.get(name) for name in variables}
        os.environ.update(variables)
        try:
            for sdc in sdcs:
                reader = SdcLoads(sdc, ports)
                setting = " ".join(f"{name}={value}" for name, value in variables.items())
                sources[f"{sdc} in {path} mode {mode}" + (f" ({setting})" if setting else "")] = reader.read()
        finally:
            for name, value in saved.items():
                if value is None:
                    os.environ.pop(name, None)
                else:
                    os.environ[name] = value
    return sources


def config_loads(path):
    """The load_ff that binds each stream output in each mode of the configuration."""
    config = read_toml(path)
    entries = list(config.get("timing", {}).get("port", []))
    includes = config.get("include", [])
    for include in [includes] if isinstance(includes, str) else includes:
        entries += read_toml(include).get("timing", {}).get("port", [])
    modes = list(config_modes(path))

    # Take the first entry that matches and gives a load
    sources = {}
    for mode in modes:
        loads = {}
        for name in STREAM_OUTPUTS:
            for entry in entries:
                if "load_ff" not in entry or ("modes" in entry and mode not in entry["modes"]):
                    continue
                patterns = entry.get("name", [])
                patterns = [patterns] if isinstance(patterns, str) else patterns
                if any(glob_regex(pattern).match(name) for pattern in patterns):
                    loads[name] = float(entry["load_ff"])
                    break
            else:
                raise Unreadable(f"{path}: no [[timing.port]] load_ff for {name} in mode {mode}")
        sources[f"{path} mode {mode}"] = loads
    return sources


def compare_sources(sources):
    """Lines for every source whose loads differ from those of the first."""
    names = list(sources)
    reference = sources[names[0]]
    lines = []
    for name in names[1:]:
        differ = [port for port in STREAM_OUTPUTS if abs(sources[name][port] - reference[port]) > TOLERANCE_FF]
        for port in differ[:SHOWN]:
            lines.append(f"{port} gets {format_ff(sources[name][port])} in {name}"
                         f" but {format_ff(reference[port])} in {names[0]}")
        if len(differ) > SHOWN:
            lines.append(f"and {len(differ) - SHOWN} more stream outputs differ in {name}")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sdc", nargs="+", required=True, help="constraints that set the stream output load")
    parser.add_argument("--config", action="append", required=True,
                        help="sign-off configuration of a grade, with [[timing.port]] loads; once for each grade")
    parser.add_argument("--cell", default="kunene_rti")
    parser.add_argument("views", nargs="+", help="Liberty views of the block")
    args = parser.parse_args()

    # Read the views
    capacitances = {}
    ports = None
    for view in args.views:
        say(f"reading {view}")
        pins = read_view(view, args.cell)
        capacitances[view] = stream_inputs_of(pins, view)
        values = capacitances[view].values()
        say(f"{view}: {len(pins)} pins, {len(values)} stream inputs of {format_range(values)}")
        if ports is None:
            ports = pins
        elif set(pins) != set(ports):
            raise Unreadable(f"{view}: the pins differ from those of {args.views[0]}")

    # Resolve the stream output load of every source
    sources = {}
    for sdc in args.sdc:
        say(f"reading {sdc}")
        reader = SdcLoads(sdc, ports)
        sources[sdc] = reader.read()
        for skipped in reader.skipped:
            say(f"{sdc}: skipped source {skipped}")
        say(f"{sdc}: stream output load {format_range(sources[sdc].values())}")
    for config in args.config:
        say(f"reading {config}")
        for name, loads in config_sdc_loads(config, ports).items():
            sources[name] = loads
            say(f"{name}: stream output load {format_range(loads.values())}")
        for name, loads in config_loads(config).items():
            sources[name] = loads
            say(f"{name}: stream output load {format_range(loads.values())}")

    # Compare the sources
    failed = False
    disagreements = compare_sources(sources)
    for line in disagreements:
        say(f"sources disagree: {line}")
    if disagreements:
        failed = True
    else:
        say(f"{len(sources)} sources agree")

    # Compare each stream input with the load on the output that drives it
    # Where the sources disagree, the lightest load counts.
    loads = {port: min(source[port] for source in sources.values()) for port in STREAM_OUTPUTS}
    load_text = format_range(loads.values())
    worst = None
    for view in args.views:
        inputs = capacitances[view]
        pin = max(STREAM_INPUTS, key=lambda name: inputs[name])
        over = [name for name in STREAM_INPUTS if inputs[name] > loads[OUTPUT_OF[name]] + TOLERANCE_FF]
        verdict = "FAIL" if over else "PASS"
        say(f"{view}: worst stream input {pin} {format_ff(inputs[pin])}")
        say(f"{view}: {len(over)} of {len(STREAM_INPUTS)} stream inputs above the {load_text} load: {verdict}")
        if over:
            failed = True
        if worst is None or inputs[pin] > worst[2]:
            worst = (view, pin, inputs[pin])
    say(f"worst stream input over all views: {worst[1]} {format_ff(worst[2])} in {worst[0]}")

    say("FAIL" if failed else "PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Unreadable as error:
        say(f"FAIL can't check: {error}")
        sys.exit(2)
    except Exception as error:
        say(f"FAIL can't check: {type(error).__name__}: {error}")
        sys.exit(2)
