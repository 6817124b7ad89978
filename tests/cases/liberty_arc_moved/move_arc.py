#!/usr/bin/env python3
"""Move one arc of a Liberty view"""

import re
import sys

PIN = "launch_valid"
TIMING_TYPE = "setup_rising"
SHIFT_PS = 15.0


def group_end(text, start):
    """Index just past the brace that closes the group opened at or after start."""
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    raise SystemExit(f"move_arc: unclosed group at offset {start}")


def shift_values(match):
    numbers = re.sub(r"-?\d+(\.\d*)?(e-?\d+)?",
                     lambda number: f"{float(number.group(0)) + SHIFT_PS:g}", match.group(1))
    return f'values("{numbers}")'


def main():
    source, target = sys.argv[1:3]
    with open(source) as view:
        text = view.read()

    # Find the pin and its one timing group of that type
    pins = [match.start() for match in re.finditer(rf'pin\("{re.escape(PIN)}"\)\s*\{{', text)]
    if len(pins) != 1:
        raise SystemExit(f"move_arc: found {len(pins)} pins {PIN}")
    pin_end = group_end(text, pins[0])
    groups = []
    for match in re.finditer(r"timing\(\)\s*\{", text[pins[0]:pin_end]):
        start = pins[0] + match.start()
        end = group_end(text, start)
        if re.search(rf"timing_type\s*:\s*{TIMING_TYPE}\s*;", text[start:end]):
            groups.append((start, end))
    if len(groups) != 1:
        raise SystemExit(f"move_arc: found {len(groups)} {TIMING_TYPE} groups on {PIN}")

    # Shift every table of that group
    start, end = groups[0]
    group, tables = re.subn(r'values\("([^)]*)"\)', shift_values, text[start:end], flags=re.S)
    if not tables:
        raise SystemExit(f"move_arc: no tables in the {TIMING_TYPE} group of {PIN}")
    header = text.index("\n") + 1
    note = f"/* {PIN} {TIMING_TYPE} moved by {SHIFT_PS:g} ps by tests/cases/liberty_arc_moved/move_arc.py */\n"
    with open(target, "w") as view:
        view.write(text[:header] + note + text[header:start] + group + text[end:])
    print(f"move_arc: {PIN} {TIMING_TYPE} moved by {SHIFT_PS:g} ps in {tables} tables, written to {target}")


if __name__ == "__main__":
    main()
