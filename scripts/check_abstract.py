#!/usr/bin/env python3
# Kunene-RTI LEF abstract check

import argparse
import bisect
import re
import sys

from check_pins_m7 import (STREAMS, pin_rects, read_lef, read_settings, routed_shapes, statements,
                           def_vias)

SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
SHOWN = 20


def say(message):
    print(f"check_abstract: {message}", flush=True)


def to_units(text, units):
    value = float(text) * units
    if abs(value - round(value)) > 1e-6:
        raise ValueError(f"{text} is off the {1 / units:g} um grid")
    return round(value)


def read_abstract(path, units):
    """The macro of a LEF abstract, read line by line in database units."""
    macro = {"name": None, "size": None, "origin": (0, 0), "pins": {}, "obstructions": {}}
    unparsed = []
    context = "library"
    pin = None
    layer = None
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split("#", 1)[0].replace(";", " ; ").split()
            if not words:
                continue
            keyword = words[0]
            try:
                if context == "library":
                    if keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE") \
                            and words[-1] == ";":
                        pass
                    elif words == ["UNITS"]:
                        context = "units"
                    elif keyword == "MACRO" and len(words) == 2 and macro["name"] is None:
                        macro["name"] = words[1]
                        context = "macro"
                    elif words == ["END", "LIBRARY"]:
                        context = "done"
                    else:
                        raise ValueError("unexpected statement")
                elif context == "units":
                    if words[:2] == ["DATABASE", "MICRONS"] and words[-1] == ";":
                        if int(words[2]) != units:
                            raise ValueError(f"LEF database units {words[2]} against DEF units {units}")
                    elif words == ["END", "UNITS"]:
                        context = "library"
                    else:
                        raise ValueError("unexpected statement")
                elif context == "macro":
                    if keyword in ("CLASS", "FOREIGN", "SYMMETRY", "SITE") and words[-1] == ";":
                        pass
                    elif keyword == "ORIGIN" and len(words) == 4:
                        macro["origin"] = (to_units(words[1], units), to_units(words[2], units))
                    elif keyword == "SIZE" and len(words) == 5 and words[2] == "BY":
                        macro["size"] = (to_units(words[1], units), to_units(words[3], units))
                    elif keyword == "PIN" and len(words) == 2:
                        pin = {"direction": None, "use": None, "shapes": []}
                        if words[1] in macro["pins"]:
                            raise ValueError(f"pin {words[1]} given twice")
                        macro["pins"][words[1]] = pin
                        pin_name = words[1]
                        context = "pin"
                    elif words == ["OBS"]:
                        layer = None
                        context = "obstruction"
                    elif words == ["END", macro["name"]]:
                        context = "library"
                    else:
                        raise ValueError("unexpected statement")
                elif context == "pin":
                    if keyword in ("DIRECTION", "USE") and len(words) == 3:
                        pin[keyword.lower()] = words[1]
                    elif (keyword == "SHAPE" or keyword.startswith("ANTENNA")) and words[-1] == ";":
                        pass
                    elif words == ["PORT"]:
                        layer = None
                        context = "port"
                    elif words == ["END", pin_name]:
                        context = "macro"
                    else:
                        raise ValueError("unexpected statement")
                elif context in ("port", "obstruction"):
                    if keyword == "LAYER" and words[-1] == ";":
                        layer = words[1]
                    elif keyword == "CLASS" and context == "port" and words[-1] == ";":
                        pass
                    elif keyword == "RECT" and words[-1] == ";" and layer is not None:
                        values = words[1:-1]
                        if values[:1] == ["MASK"]:
                            values = values[2:]
                        if len(values) != 4:
                            raise ValueError("a rectangle needs four numbers")
                        x1, y1, x2, y2 = (to_units(value, units) for value in values)
                        rect = (min(x1, x2) + macro["origin"][0], min(y1, y2) + macro["origin"][1],
                                max(x1, x2) + macro["origin"][0], max(y1, y2) + macro["origin"][1])
                        if context == "port":
                            pin["shapes"].append((layer, rect))
                        else:
                            macro["obstructions"].setdefault(layer, []).append(rect)
                    elif words == ["END"]:
                        context = "pin" if context == "port" else "macro"
                    else:
                        raise ValueError("unexpected statement")
                else:
                    raise ValueError("text after END LIBRARY")
            except (ValueError, IndexError) as error:
                unparsed.append(f"line {number}: {error}: {line.strip()}")
    if context not in ("done", "library"):
        unparsed.append(f"end of file inside {context}")
    if macro["name"] is None:
        unparsed.append("no MACRO")
    if macro["size"] is None:
        unparsed.append("no SIZE")
    return macro, unparsed


def read_layout_pins(text, origin):
    """DEF pins with direction, use and placed shapes, relative to the die corner."""
    pins = {}
    unparsed = []
    shapes = pin_rects(text)
    for words in statements(text, "PINS"):
        name = words[0]
        placed = shapes.get(name, [])
        if "POLYGON" in words or "VIA" in words or words.count("LAYER") != len(placed):
            unparsed.append(f"pin {name}: shapes without a placement, or a polygon or via")
        pins[name] = {
            "direction": words[words.index("DIRECTION") + 1] if "DIRECTION" in words else None,
            "use": words[words.index("USE") + 1] if "USE" in words else "SIGNAL",
            "shapes": [(layer, (x1 - origin[0], y1 - origin[1], x2 - origin[0], y2 - origin[1]))
                       for layer, (x1, y1, x2, y2) in placed],
        }
    return pins, unparsed


def read_layer_rules(path, layer):
    """Pitch and spacing of a routing layer in the technology LEF, in microns."""
    with open(path) as stream:
        text = re.sub(r'"[^"]*"', " ", stream.read())
    match = re.search(rf"^\s*LAYER\s+{layer}\s*$(.*?)^\s*END\s+{layer}\s*$", text, re.S | re.M)
    if not match:
        raise SystemExit(f"check_abstract: FAIL no layer {layer} in {path}")
    rules = {}
    for statement in match.group(1).split(";"):
        words = statement.split()
        if len(words) >= 2 and words[0] in ("PITCH", "SPACING") and words[0] not in rules:
            if words[0] == "SPACING" and len(words) != 2:
                continue
            rules[words[0]] = float(words[1])
    for name in ("PITCH", "SPACING"):
        if name not in rules:
            raise SystemExit(f"check_abstract: FAIL no {name} for {layer} in {path}")
    return rules["PITCH"], rules["SPACING"]


def edges(rect, size):
    x1, y1, x2, y2 = rect
    found = [name for name, touches in (("west", x1 == 0), ("east", x2 == size[0]),
                                        ("south", y1 == 0), ("north", y2 == size[1])) if touches]
    return "+".join(found) or "none"


def describe(shape, size, units):
    layer, (x1, y1, x2, y2) = shape
    edge = edges(shape[1], size)
    offset = y1 if edge in ("west", "east") else x1
    return (f"{layer} {edge} edge at {offset / units:.3f} um, "
            f"{(x2 - x1) / units:.3f} x {(y2 - y1) / units:.3f} um")


def uncovered(shape, covers):
    """True when part of the shape lies outside every cover rectangle."""
    x1, y1, x2, y2 = shape
    cuts = sorted({x1, x2} | {x for cover in covers for x in (cover[0], cover[2]) if x1 < x < x2})
    for left, right in zip(cuts, cuts[1:]):
        spans = sorted((cover[1], cover[3]) for cover in covers if cover[0] <= left and cover[2] >= right)
        reach = y1
        for low, high in spans:
            if low > reach:
                break
            reach = max(reach, high)
        if reach < y2:
            return True
    return False


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--settings", required=True)
    args = parser.parse_args()
    failed = []

    # Read the routed layout
    say(f"reading {args.def_file}")
    with open(args.def_file) as stream:
        text = stream.read()
    design = re.search(r"^DESIGN\s+(\S+)\s*;", text, re.M)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)\s*;", text, re.M)
    die = re.search(r"^DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.M)
    pin_count = re.search(r"^PINS\s+(\d+)\s*;", text, re.M)
    for name, match in (("DESIGN", design), ("UNITS", units), ("DIEAREA", die), ("PINS", pin_count)):
        if not match:
            say(f"FAIL the DEF has no {name} section, or one that cannot be read")
            say("FAIL")
            return 1
    units = int(units.group(1))
    die = [int(value) for value in die.groups()]
    die_size = (die[2] - die[0], die[3] - die[1])
    layout_pins, unparsed = read_layout_pins(text, die[:2])
    if len(layout_pins) != int(pin_count.group(1)):
        unparsed.append(f"PINS declares {pin_count.group(1)} pins, {len(layout_pins)} read")
    say(f"{len(layout_pins)} pins in the DEF, die {die_size[0] / units:.3f} x {die_size[1] / units:.3f} um")

    # Read the abstract
    say(f"reading {args.lef}")
    abstract, lef_unparsed = read_abstract(args.lef, units)
    unparsed += [f"LEF {problem}" for problem in lef_unparsed]
    say(f"{len(abstract['pins'])} pins in the LEF, "
        f"{sum(len(rects) for rects in abstract['obstructions'].values())} obstruction rectangles")
    if unparsed:
        for problem in unparsed[:SHOWN]:
            say(f"FAIL unparsed {problem}")
        say(f"parsing: FAIL (lines or pins not understood: {len(unparsed)})")
        failed.append("parsing")
    else:
        say("parsing: PASS")

    # Compare the outline with the die
    size = abstract["size"]
    if abstract["name"] != design.group(1):
        say(f"FAIL macro {abstract['name']} against design {design.group(1)}")
        failed.append("outline")
    if size != die_size:
        shown = "none" if size is None else f"{size[0] / units:.3f} x {size[1] / units:.3f} um"
        say(f"FAIL SIZE {shown} against die {die_size[0] / units:.3f} x {die_size[1] / units:.3f} um")
        failed.append("outline")
    say(f"outline: {'FAIL' if 'outline' in failed else 'PASS'}")
    if size is None:
        size = die_size

    # Match every pin of the layout
    misses = []
    signal_count = 0
    for name in sorted(set(layout_pins) | set(abstract["pins"])):
        layout = layout_pins.get(name)
        view = abstract["pins"].get(name)
        if view is None:
            misses.append(f"{name} is missing from the LEF")
            continue
        if layout is None:
            misses.append(f"{name} is in the LEF but not in the DEF")
            continue
        if layout["direction"] != view["direction"]:
            misses.append(f"{name}: direction {view['direction']} against {layout['direction']}")
        if layout["use"] != (view["use"] or "SIGNAL"):
            misses.append(f"{name}: use {view['use']} against {layout['use']}")
        if layout["use"] in SUPPLIES.values():
            continue
        signal_count += 1
        if not layout["shapes"]:
            misses.append(f"{name} has no placed shape in the DEF")
            continue
        for shape in layout["shapes"]:
            if edges(shape[1], die_size) == "none":
                misses.append(f"{name} is off every edge in the DEF: {describe(shape, die_size, units)}")
        if sorted(layout["shapes"]) != sorted(view["shapes"]):
            misses.append(f"{name}: LEF {'; '.join(describe(s, size, units) for s in sorted(view['shapes']))}"
                          f" against DEF {'; '.join(describe(s, die_size, units) for s in sorted(layout['shapes']))}")
    for miss in misses[:SHOWN]:
        say(f"FAIL {miss}")
    say(f"{len(layout_pins)} DEF pins checked, {signal_count} of them signal pins by edge, layer, offset and size")
    if misses:
        say(f"pins: FAIL (misses: {len(misses)})")
        failed.append("pins")
    else:
        say("pins: PASS")

    # Pair the west and east stream pins
    misses = []
    pairs = 0
    for west_name, east_name, bits in STREAMS:
        names = [(west_name, east_name)] if bits == 1 else \
            [(f"{west_name}[{bit}]", f"{east_name}[{bit}]") for bit in range(bits)]
        for west, east in names:
            pairs += 1
            west_shapes = abstract["pins"].get(west, {}).get("shapes")
            east_shapes = abstract["pins"].get(east, {}).get("shapes")
            if not west_shapes or not east_shapes:
                misses.append(f"{west} or {east} has no shape in the LEF")
                continue
            if len(west_shapes) != 1 or len(east_shapes) != 1:
                misses.append(f"{west} or {east} has more than one shape")
                continue
            (west_layer, west_rect), (east_layer, east_rect) = west_shapes[0], east_shapes[0]
            problems = []
            if west_layer != east_layer:
                problems.append(f"layers {west_layer} and {east_layer}")
            if (west_rect[1], west_rect[3]) != (east_rect[1], east_rect[3]):
                problems.append(f"offsets {west_rect[1] / units:.3f} and {east_rect[1] / units:.3f} um")
            if west_rect[0] != 0:
                problems.append("west pin off the west edge")
            if east_rect[2] != size[0]:
                problems.append("east pin off the east edge")
            if problems:
                misses.append(f"{west} and {east}: {', '.join(problems)}")
    for miss in misses[:SHOWN]:
        say(f"FAIL {miss}")
    say(f"{pairs} stream pin pairs checked in the LEF")
    if misses:
        say(f"stream pins: FAIL ({len(misses)} of {pairs} pairs)")
        failed.append("stream pins")
    else:
        say("stream pins: PASS")

    # Find the reserved tracks and their keep-out
    layer, period, phase = read_settings(args.settings)
    pitch, spacing = read_layer_rules(args.tech_lef, layer)
    width, lef_vias = read_lef(args.tech_lef, layer)
    pitch, spacing, width = (round(value * units) for value in (pitch, spacing, width))
    track = re.search(rf"^TRACKS X (-?\d+) DO (\d+) STEP (\d+) LAYER {layer}\s*;", text, re.M)
    if not track:
        say(f"FAIL no vertical {layer} tracks in the DEF")
        say("FAIL")
        return 1
    start, count, step = (int(value) for value in track.groups())
    start -= die[0]
    if step != pitch:
        say(f"FAIL {layer} tracks step {step} against the pitch {pitch} of the technology LEF")
        failed.append("reserved tracks")
    reach = width // 2 + spacing
    reserved = [start + index * step for index in range(count) if index % period == phase]
    say(f"{len(reserved)} of {count} {layer} tracks reserved, each kept open "
        f"{reach / units:.3f} um to either side")

    # Add the neighbours' reserved tracks
    # Abutted copies carry the same reserved tracks, and the spacing of those
    # next to the shared edge reaches into this outline.
    neighbours = [x + shift for shift in (-size[0], size[0]) for x in reserved
                  if x + shift - reach < size[0] and x + shift + reach > 0]
    say(f"reserved tracks of abutted copies whose spacing reaches into the outline: {len(neighbours)}")

    # Look for abstract shapes in the keep-out
    blocking = [("obstruction", rect) for rect in abstract["obstructions"].get(layer, [])]
    blocking += [(f"pin {name}", rect) for name, pin in abstract["pins"].items()
                 for shape_layer, rect in pin["shapes"] if shape_layer == layer]
    if not abstract["obstructions"].get(layer):
        say(f"FAIL the LEF has no {layer} obstruction")
        failed.append("reserved tracks")
    blocking.sort(key=lambda item: item[1][0])
    lefts = [rect[0] for _, rect in blocking]
    widest = max((rect[2] - rect[0] for _, rect in blocking), default=0)
    for check, tracks, where in (("reserved tracks", reserved, ""),
                                 ("abutted tracks", neighbours, "of an abutted copy ")):
        blocked = {}
        for x in tracks:
            low, high = max(x - reach, 0), min(x + reach, size[0])
            first = bisect.bisect_left(lefts, low - widest)
            for owner, rect in blocking[first:]:
                if rect[0] >= high:
                    break
                if rect[2] > low:
                    blocked.setdefault(x, (owner, rect))
        for x, (owner, rect) in sorted(blocked.items())[:SHOWN]:
            say(f"FAIL {owner} {rect[0] / units:.3f} to {rect[2] / units:.3f} um is within the spacing of the "
                f"reserved track {where}at x {x / units:.3f} um")
        say(f"{len(tracks) - len(blocked)} of {len(tracks)} reserved tracks {where}open")
        if blocked:
            failed.append(check)
        say(f"{check}: {'FAIL' if check in failed else 'PASS'}")

    # Compare the supply pins
    misses = []
    for name, use in SUPPLIES.items():
        layout = layout_pins.get(name)
        view = abstract["pins"].get(name)
        if layout is None or view is None:
            misses.append(f"{name} is missing from the {'DEF' if layout is None else 'LEF'}")
            continue
        if view["use"] != use or layout["use"] != use:
            misses.append(f"{name}: use {view['use']} in the LEF and {layout['use']} in the DEF, not {use}")
        layout_shapes = set(layout["shapes"])
        view_shapes = set(view["shapes"])
        if not view_shapes:
            misses.append(f"{name} has no shape in the LEF")
        for shape_layer, rect in sorted(layout_shapes - view_shapes)[:SHOWN]:
            misses.append(f"{name}: {shape_layer} {[value / units for value in rect]} is missing from the LEF")
        for shape_layer, rect in sorted(view_shapes - layout_shapes)[:SHOWN]:
            misses.append(f"{name}: {shape_layer} {[value / units for value in rect]} is not in the DEF")
        layers = sorted({shape_layer for shape_layer, _ in view_shapes})
        say(f"{name}: {len(view_shapes)} shapes on {', '.join(layers) or 'no layer'} in the LEF, "
            f"{len(layout_shapes)} in the DEF")
    for miss in misses[:SHOWN]:
        say(f"FAIL {miss}")
    if misses:
        say(f"supply pins: FAIL (misses: {len(misses)})")
        failed.append("supply pins")
    else:
        say("supply pins: PASS")

    # Cover the block's own M7 metal
    # The views script rebuilds the M7 obstruction from the track blockages
    # rather than from the metal, so every wire and via on that layer must
    # still lie under it or under a pin.
    rule_widths = {}
    for words in statements(text, "NONDEFAULTRULES"):
        for at, word in enumerate(words):
            if word == "LAYER" and words[at + 1] == layer and words[at + 2] == "WIDTH":
                rule_widths[words[0]] = int(words[at + 3])
    vias = def_vias(text, layer)
    shapes = routed_shapes(text, "NETS", layer, width, lef_vias, vias, rule_widths)
    shapes += routed_shapes(text, "SPECIALNETS", layer, width, lef_vias, vias, {})
    covers = sorted((rect for _, rect in blocking), key=lambda rect: rect[0])
    cover_lefts = [rect[0] for rect in covers]
    widest = max((rect[2] - rect[0] for rect in covers), default=0)
    exposed = []
    for net, rect in shapes:
        x1, y1, x2, y2 = (round(rect[0]) - die[0], round(rect[1]) - die[1],
                          round(rect[2]) - die[0], round(rect[3]) - die[1])
        if x1 >= x2 or y1 >= y2:
            continue
        first = bisect.bisect_left(cover_lefts, x1 - widest)
        near = [cover for cover in covers[first:bisect.bisect_left(cover_lefts, x2)]
                if cover[2] > x1 and cover[3] > y1 and cover[1] < y2]
        if uncovered((x1, y1, x2, y2), near):
            exposed.append((net, (x1, y1, x2, y2)))
    for net, rect in exposed[:SHOWN]:
        say(f"FAIL {layer} shape of {net} at {[value / units for value in rect]} um is not covered")
    say(f"{len(shapes)} {layer} shapes of wires and vias checked against the abstract")
    if exposed:
        say(f"{layer} cover: FAIL (shapes exposed: {len(exposed)})")
        failed.append(f"{layer} cover")
    else:
        say(f"{layer} cover: PASS")

    # Give the verdict
    if failed:
        say(f"FAIL ({', '.join(dict.fromkeys(failed))})")
        return 1
    say("PASS")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except OSError as error:
        say(f"FAIL {error}")
        sys.exit(1)
