#!/usr/bin/env python3
# Kunene-RTI pin and reserved M7 track check

import argparse
import re
import sys

STREAMS = [("tri_in_valid", "tri_out_valid", 1), ("tri_in_data", "tri_out_data", 352),
           ("node_in_valid", "node_out_valid", 1), ("node_in_data", "node_out_data", 64)]

# DEF orientations as maps of (x, y)
ORIENT = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


def read_settings(path):
    settings = {}
    with open(path) as stream:
        for line in stream:
            match = re.match(r"\s*set\s+(reserved_layer|reserved_period|reserved_phase)\s+(\S+)", line)
            if match:
                settings[match.group(1)] = match.group(2)
    for name in ("reserved_layer", "reserved_period", "reserved_phase"):
        if name not in settings:
            raise SystemExit(f"check_pins_m7: FAIL {name} is not set in {path}")
    return settings["reserved_layer"], int(settings["reserved_period"]), int(settings["reserved_phase"])


def read_lef(path, layer):
    """Width of the layer in microns and the fixed vias' shapes on it."""
    width = None
    vias = {}
    current_layer = None
    via = None
    via_layer = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "LAYER" and via is None:
                current_layer = words[1]
            elif words[0] == "WIDTH" and current_layer == layer and width is None:
                width = float(words[1])
            elif words[0] == "VIA" and len(words) >= 2:
                via = words[1]
                vias[via] = []
            elif words[0] == "LAYER" and via is not None:
                via_layer = words[1]
            elif words[0] == "RECT" and via is not None and via_layer == layer:
                vias[via].append(tuple(float(value) for value in words[1:5]))
            elif words[0] == "END" and via is not None and len(words) > 1 and words[1] == via:
                via = None
            elif words[0] == "END" and len(words) > 1 and words[1] == current_layer:
                current_layer = None
    if width is None:
        raise SystemExit(f"check_pins_m7: FAIL no width for {layer} in {path}")
    return width, vias


def statements(text, section):
    """The statements of a DEF section, each as a list of words."""
    match = re.search(rf"^{section}\s+\d+\s*;(.*?)^END {section}", text, re.S | re.M)
    if not match:
        return []
    body = match.group(1).replace("(", " ( ").replace(")", " ) ")
    result = []
    for chunk in body.split(";"):
        words = chunk.split()
        if words and words[0] == "-":
            result.append(words[1:])
    return result


def points(words, start):
    """Reads '( x y )' groups and the words between them from a position."""
    found = []
    index = start
    while index < len(words) and words[index] == "(":
        end = words.index(")", index)
        found.append(words[index + 1:end])
        index = end + 1
    return found, index


def def_vias(text, layer):
    shapes = {}
    for words in statements(text, "VIAS"):
        name = words[0]
        shapes[name] = []
        if "VIARULE" in words:
            value = {}
            for key, count in (("CUTSIZE", 2), ("LAYERS", 3), ("CUTSPACING", 2), ("ENCLOSURE", 4),
                               ("ROWCOL", 2), ("ORIGIN", 2), ("OFFSET", 4)):
                if key in words:
                    at = words.index(key)
                    value[key] = words[at + 1:at + 1 + count]
            cut_x, cut_y = (int(v) for v in value["CUTSIZE"])
            space_x, space_y = (int(v) for v in value["CUTSPACING"])
            rows, columns = (int(v) for v in value["ROWCOL"])
            bottom_x, bottom_y, top_x, top_y = (int(v) for v in value["ENCLOSURE"])
            origin_x, origin_y = (int(v) for v in value.get("ORIGIN", ["0", "0"]))
            offsets = [int(v) for v in value.get("OFFSET", ["0", "0", "0", "0"])]
            half_x = (columns * cut_x + (columns - 1) * space_x) / 2
            half_y = (rows * cut_y + (rows - 1) * space_y) / 2
            bottom, _, top = value["LAYERS"]
            for metal, enclose_x, enclose_y, offset_x, offset_y in (
                    (bottom, bottom_x, bottom_y, offsets[0], offsets[1]),
                    (top, top_x, top_y, offsets[2], offsets[3])):
                if metal == layer:
                    center_x = origin_x + offset_x
                    center_y = origin_y + offset_y
                    shapes[name].append((center_x - half_x - enclose_x, center_y - half_y - enclose_y,
                                         center_x + half_x + enclose_x, center_y + half_y + enclose_y))
        index = 1
        while index < len(words):
            if words[index] == "RECT" and words[index + 1] == layer:
                corners, index = points(words, index + 2)
                (x1, y1), (x2, y2) = ([int(v) for v in corner] for corner in corners)
                shapes[name].append((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
            else:
                index += 1
    return shapes


def pin_rects(text):
    """Pin name to a list of (layer, rect) in database units."""
    pins = {}
    for words in statements(text, "PINS"):
        name = words[0]
        shapes = []
        pending = []
        index = 1
        while index < len(words):
            word = words[index]
            if word == "LAYER":
                layer = words[index + 1]
                index = words.index("(", index)
                corners, index = points(words, index)
                (x1, y1), (x2, y2) = ([int(v) for v in corner] for corner in corners)
                pending.append((layer, (x1, y1, x2, y2)))
            elif word in ("PLACED", "FIXED", "COVER"):
                corners, index = points(words, index + 1)
                origin_x, origin_y = (int(v) for v in corners[0])
                transform = ORIENT[words[index]]
                for layer, (x1, y1, x2, y2) in pending:
                    ax, ay = transform(x1, y1)
                    bx, by = transform(x2, y2)
                    shapes.append((layer, (origin_x + min(ax, bx), origin_y + min(ay, by),
                                           origin_x + max(ax, bx), origin_y + max(ay, by))))
                pending = []
                index += 1
            else:
                index += 1
        pins[name] = shapes
    return pins


def routed_shapes(text, section, layer, default_width, lef_vias, vias, rule_widths):
    """Rects on the layer from the wires, patches and vias of NETS or SPECIALNETS."""
    shapes = []
    special = section == "SPECIALNETS"
    for words in statements(text, section):
        net = words[0]
        rule_width = default_width
        if "NONDEFAULTRULE" in words:
            rule_width = rule_widths.get(words[words.index("NONDEFAULTRULE") + 1], default_width)
        index = 1
        while index < len(words):
            word = words[index]
            if special and word == "RECT" and words[index - 1] == "+":
                rect_layer = words[index + 1]
                corners, index = points(words, index + 2)
                if rect_layer == layer:
                    (x1, y1), (x2, y2) = ([int(v) for v in corner] for corner in corners)
                    shapes.append((net, (x1, y1, x2, y2)))
                continue
            if word not in ("ROUTED", "FIXED", "COVER", "NEW", "SHIELD"):
                index += 1
                continue
            index += 1
            if word == "SHIELD":
                index += 1
            wire_layer = words[index]
            index += 1
            width = rule_width
            if special:
                width = int(words[index])
                index += 1
            while index < len(words) and words[index] not in ("(", "NEW"):
                if words[index] == "TAPER":
                    width = default_width
                index += 1
            previous = None
            while index < len(words) and words[index] not in ("NEW", "+"):
                word = words[index]
                if word == "(":
                    end = words.index(")", index)
                    values = words[index + 1:end]
                    x = previous[0] if values[0] == "*" else int(values[0])
                    y = previous[1] if values[1] == "*" else int(values[1])
                    extension = int(values[2]) if len(values) > 2 else (0 if special else width / 2)
                    if previous is not None and wire_layer == layer:
                        half = width / 2
                        if previous[0] == x:
                            shapes.append((net, (x - half, min(previous[1], y) - extension,
                                                 x + half, max(previous[1], y) + extension)))
                        else:
                            shapes.append((net, (min(previous[0], x) - extension, y - half,
                                                 max(previous[0], x) + extension, y + half)))
                    previous = (x, y)
                    index = end + 1
                elif word == "RECT":
                    corners, index = points(words, index + 1)
                    x1, y1, x2, y2 = (int(v) for v in corners[0])
                    if wire_layer == layer:
                        shapes.append((net, (previous[0] + x1, previous[1] + y1,
                                             previous[0] + x2, previous[1] + y2)))
                elif word in ("MASK", "VIRTUAL"):
                    index += 2 if word == "MASK" else 1
                else:
                    rects = vias.get(word)
                    if rects is None:
                        rects = [tuple(v * 1000 for v in rect) for rect in lef_vias.get(word, [])]
                    for x1, y1, x2, y2 in rects:
                        shapes.append((net, (previous[0] + x1, previous[1] + y1,
                                             previous[0] + x2, previous[1] + y2)))
                    index += 1
                    if index < len(words) and words[index] in ORIENT:
                        index += 1
    return shapes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--edge-pins", required=True, help="table of the north and south pin places")
    args = parser.parse_args()

    layer, period, phase = read_settings(args.settings)
    print(f"check_pins_m7: reading {args.def_file}")
    with open(args.def_file) as stream:
        text = stream.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                     text).groups()]
    failures = 0

    # Match the west and east stream pins
    pins = pin_rects(text)
    pairs = 0
    for west_name, east_name, width in STREAMS:
        names = [(west_name, east_name)] if width == 1 else \
            [(f"{west_name}[{bit}]", f"{east_name}[{bit}]") for bit in range(width)]
        for west, east in names:
            pairs += 1
            if not pins.get(west) or not pins.get(east):
                print(f"check_pins_m7: FAIL {west} or {east} has no placed shape")
                failures += 1
                continue
            west_layer, west_rect = pins[west][0]
            east_layer, east_rect = pins[east][0]
            problems = []
            if west_layer != east_layer:
                problems.append(f"layers {west_layer} and {east_layer}")
            if (west_rect[1], west_rect[3]) != (east_rect[1], east_rect[3]):
                problems.append(f"offsets {west_rect[1] / units:.3f} and {east_rect[1] / units:.3f} um")
            if west_rect[0] != die[0]:
                problems.append("west pin off the west edge")
            if east_rect[2] != die[2]:
                problems.append("east pin off the east edge")
            if problems:
                print(f"check_pins_m7: FAIL {west} and {east}: {', '.join(problems)}")
                failures += 1
    print(f"check_pins_m7: {pairs} stream pin pairs checked")

    # Hold the north and south pins to their table
    table = {}
    with open(args.edge_pins) as stream:
        for number, line in enumerate(stream, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                print(f"check_pins_m7: FAIL {args.edge_pins} line {number} does not parse")
                return 1
            name, pin_layer, *values = fields
            x, y, width, height = (float(value) * units for value in values)
            table[name] = (pin_layer, (round(x - width / 2), round(y - height / 2),
                                       round(x + width / 2), round(y + height / 2)))
    if not table:
        print(f"check_pins_m7: FAIL {args.edge_pins} holds no pins")
        return 1
    stream_names = {name for west, east, width in STREAMS for name in
                    ([west, east] if width == 1 else
                     [f"{side}[{bit}]" for side in (west, east) for bit in range(width)])}
    moved = 0
    for name, shapes in sorted(pins.items()):
        if name in stream_names or name in ("VDD", "VSS"):
            continue
        if name not in table:
            print(f"check_pins_m7: FAIL {name} is not in {args.edge_pins}")
            moved += 1
            continue
        want_layer, want = table[name]
        if len(shapes) != 1 or shapes[0][0] != want_layer or \
                any(abs(have - expected) > 1 for have, expected in zip(shapes[0][1], want)):
            have = ", ".join(f"{pin_layer} {tuple(v / units for v in rect)}" for pin_layer, rect in shapes)
            print(f"check_pins_m7: FAIL {name} at {have}, not at {want_layer} {tuple(v / units for v in want)}")
            moved += 1
    for name in sorted(set(table) - set(pins)):
        print(f"check_pins_m7: FAIL {name} of {args.edge_pins} is not in the layout")
        moved += 1
    print(f"check_pins_m7: {len(table)} north and south pins checked against {args.edge_pins}")
    if moved:
        print(f"check_pins_m7: FAIL {moved} north and south pins off their places")
        failures += 1

    # Find the reserved tracks
    track = re.search(rf"TRACKS X (-?\d+) DO (\d+) STEP (\d+) LAYER {layer} ;", text)
    if not track:
        print(f"check_pins_m7: FAIL no vertical {layer} tracks in the DEF")
        return 1
    start, count, step = (int(v) for v in track.groups())
    reserved = [start + index * step for index in range(count) if index % period == phase]
    default_width, lef_vias = read_lef(args.tech_lef, layer)
    half = default_width * units / 2
    print(f"check_pins_m7: {len(reserved)} of {count} {layer} tracks reserved")

    # Collect every shape on the layer
    rule_widths = {}
    for words in statements(text, "NONDEFAULTRULES"):
        for at, word in enumerate(words):
            if word == "LAYER" and words[at + 1] == layer and words[at + 2] == "WIDTH":
                rule_widths[words[0]] = int(words[at + 3])
    vias = def_vias(text, layer)
    shapes = routed_shapes(text, "NETS", layer, int(default_width * units), lef_vias, vias, rule_widths)
    shapes += routed_shapes(text, "SPECIALNETS", layer, int(default_width * units), lef_vias, vias, {})
    for name, rects in pins.items():
        shapes += [(f"pin {name}", rect) for pin_layer, rect in rects if pin_layer == layer]
    print(f"check_pins_m7: {len(shapes)} {layer} shapes from wires, vias and pins")

    # Look for shapes on reserved tracks
    reserved.sort()
    hits = 0
    for net, (x1, y1, x2, y2) in shapes:
        low = min(x1, x2)
        high = max(x1, x2)
        for x in reserved:
            if x - half >= high:
                break
            if low < x + half and high > x - half:
                hits += 1
                if hits <= 20:
                    print(f"check_pins_m7: FAIL {net} on the reserved track at x {x / units:.3f} um")
                break
    if hits:
        print(f"check_pins_m7: FAIL {hits} shapes on reserved {layer} tracks")
        failures += 1

    if failures:
        print(f"check_pins_m7: FAIL ({failures})")
        return 1
    print("check_pins_m7: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
