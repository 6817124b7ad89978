#!/usr/bin/env python3
"""Kunene-RTI floorplan and scan check."""

import argparse
import glob
import math
import os
import re
import sys

SPARE = re.compile(r"spare_\d+_")

SRAM = "fakeram7_64x256"
REGFILE = "fakeregfile_128x64"
NORTH = ("core_clk", "core_rst_n", "s_axi_", "scan_")
SOUTH = ("launch_", "result_", "credit_", "core_id")
STREAM_WEST = ("tri_in_", "node_in_")
STREAM_EAST = ("tri_out_", "node_out_")
LAYERS = ["M%d" % index for index in range(1, 8)]
STREAMS = (("tri", 352), ("node", 64))
STAGE_SETTINGS = ("macro_halo", "stream_stage_width", "stream_stage_tolerance")
SHOWN = 4

# Turn pin shapes by orientation, x' = a x + b y and y' = c x + d y
PIN_TURNS = {"N": (1, 0, 0, 1), "S": (-1, 0, 0, -1), "E": (0, 1, -1, 0), "W": (0, -1, 1, 0),
             "FN": (-1, 0, 0, 1), "FS": (1, 0, 0, -1), "FE": (0, 1, 1, 0), "FW": (0, -1, -1, 0)}


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*set\s+(\w+)\s+(\{[^}]*\}|\S+)", line)
        if match:
            settings[match.group(1)] = match.group(2).strip("{}")
    return settings


def read_lef(lef_dir):
    """Sizes, classes and signal pin centres of every LEF macro."""
    macros = {}
    layers = {}
    for path in sorted(glob.glob(os.path.join(lef_dir, "*.lef"))):
        name = layer = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "LAYER" and name is None and len(words) == 2:
                layer = words[1]
                layers.setdefault(layer, {})
            elif layer and name is None and words[0] in ("WIDTH", "SPACING") and len(words) == 3:
                layers[layer].setdefault(words[0].lower(), float(words[1]))
            elif words[0] == "END" and len(words) == 2 and words[1] == layer:
                layer = None
            elif words[0] == "MACRO":
                name = words[1]
                macros[name] = {"pins": []}
            elif name and words[0] == "CLASS":
                macros[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif name and words[0] == "SIZE":
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "PIN":
                pin = words[1]
            elif name and pin and words[0] == "USE" and words[1] in ("POWER", "GROUND"):
                pin = None
            elif name and pin and words[0] == "RECT":
                x1, y1, x2, y2 = map(float, words[1:5])
                macros[name]["pins"].append(((x1 + x2) / 2, (y1 + y2) / 2))
                pin = None
            elif name and words[0] == "END" and len(words) == 2 and words[1] == name:
                name = None
    return macros, layers


def read_def(path):
    text = open(path).read()
    design = {"components": {}, "pins": {}, "blockages": [], "tracks": {}, "m7_straps": [], "nets": {},
              "m7_wires": []}
    design["units"] = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = tuple(int(value) for value in die.groups())
    for match in re.finditer(r"^TRACKS (X|Y) (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+)", text, re.M):
        axis, start, count, step, layer = match.groups()
        design["tracks"][(layer, axis)] = (int(start), int(count), int(step))
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", section.group(1) if section else "", re.M | re.S):
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        design["components"][name] = {
            "master": master,
            "status": place.group(1) if place else "UNPLACED",
            "origin": (int(place.group(2)), int(place.group(3))) if place else None,
            "orient": place.group(4) if place else None,
        }
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    for match in re.finditer(r"^\s*- (\S+) \+ NET (\S+)(.*?);", section.group(1) if section else "", re.M | re.S):
        name, net, rest = match.groups()
        if "USE POWER" in rest or "USE GROUND" in rest:
            continue
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", rest)
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        centre = None
        if layer and place:
            x1, y1, x2, y2 = (int(value) for value in layer.groups()[1:])
            a, b, c, d = PIN_TURNS[place.group(4)]
            shape_x, shape_y = (x1 + x2) / 2, (y1 + y2) / 2
            centre = (int(place.group(2)) + a * shape_x + b * shape_y, int(place.group(3)) + c * shape_x + d * shape_y)
        design["pins"][name] = {
            "net": net,
            "layer": layer.group(1) if layer else None,
            "location": (int(place.group(2)), int(place.group(3))) if place else None,
            "centre": centre,
        }
    section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.M | re.S)
    for match in re.finditer(r"- LAYER (\S+)[^;]*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
                             section.group(1) if section else ""):
        design["blockages"].append((match.group(1),) + tuple(int(value) for value in match.groups()[1:]))
    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    for match in re.finditer(r"(?:ROUTED|NEW) M7 (\d+) [^(]*\( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)",
                             section.group(1) if section else ""):
        design["m7_straps"].append((int(match.group(2)), int(match.group(1))))
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    for match in re.finditer(r"^\s*- (\S+)(.*?);", section.group(1) if section else "", re.M | re.S):
        name, rest = match.groups()
        for wire in re.finditer(r"(?:ROUTED|NEW) M7 (?:\d+ )?\( (-?\d+) (-?\d+) (?:-?\d+ )?\) \( \* ", rest):
            design["m7_wires"].append(int(wire.group(1)))
        rest = rest.split("+")[0]
        design["nets"][name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", rest)
    return design


class Checker:
    def __init__(self):
        self.failed = 0

    def report(self, name, passed, detail):
        print("%-5s %-24s %s" % ("pass" if passed else "FAIL", name, detail))
        if not passed:
            self.failed += 1


def core_box(design, settings):
    units = design["units"]
    margin_x = round(float(settings["core_margin_x"]) * units)
    margin_y = round(float(settings["core_margin_y"]) * units)
    llx, lly, urx, ury = design["die"]
    return (llx + margin_x, lly + margin_y, urx - margin_x, ury - margin_y)


def cell_area(design, lef, units):
    area = {"cells": 0.0, "macros": 0.0}
    for component in design["components"].values():
        macro = lef.get(component["master"])
        if macro is None or "size" not in macro:
            continue
        width, height = macro["size"]
        if macro.get("class", "").startswith("BLOCK"):
            area["macros"] += width * height
        elif not any(kind in macro.get("class", "") for kind in ("WELLTAP", "ENDCAP", "SPACER")):
            area["cells"] += width * height
    return area


def macro_box(component, lef, units):
    width, height = lef[component["master"]]["size"]
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    x, y = component["origin"]
    return (x, y, x + round(width * units), y + round(height * units))


def pin_side(component, lef):
    """Edge of the placed macro on which its signal pins lie."""
    width, height = lef[component["master"]]["size"]
    pins = lef[component["master"]]["pins"]
    mean_x = sum(x for x, _ in pins) / len(pins) / width - 0.5
    mean_y = sum(y for _, y in pins) / len(pins) / height - 0.5
    if abs(mean_x) >= abs(mean_y):
        side = "west" if mean_x < 0 else "east"
    else:
        side = "south" if mean_y < 0 else "north"
    flip = {"west": "east", "east": "west", "north": "north", "south": "south"}
    turn = {"west": "south", "south": "east", "east": "north", "north": "west"}
    orient = component["orient"]
    if orient.startswith("F"):
        side = flip[side]
        orient = orient[1:]
    for _ in range({"N": 0, "W": 1, "S": 2, "E": 3}[orient]):
        side = turn[side]
    return side


def find_macro(design, master, name):
    pattern = re.compile(r"(^|[./])%s[./]" % re.escape(name))
    found = [key for key, value in design["components"].items()
             if value["master"] == master and pattern.search(key.replace("\\", ""))]
    return found


def check_outline(check, design, settings, lef, label):
    units = design["units"]
    die_llx, die_lly, die_urx, die_ury = design["die"]
    wanted_die = (round(float(settings["die_width"]) * units), round(float(settings["die_height"]) * units))
    check.report("outline", (die_llx, die_lly) == (0, 0) and (die_urx, die_ury) == wanted_die,
                 "die %.3f x %.3f um, fixed outline %s x %s um"
                 % ((die_urx - die_llx) / units, (die_ury - die_lly) / units,
                    settings["die_width"], settings["die_height"]))
    llx, lly, urx, ury = core_box(design, settings)
    width = (urx - llx) / units
    height = (ury - lly) / units
    area = cell_area(design, lef, units)
    utilization = (area["cells"] + area["macros"]) / (width * height)
    target = float(settings["core_utilization"])
    tolerance = float(settings["utilization_tolerance"])
    if label == "floorplan":
        check.report("utilization", abs(utilization - target) <= tolerance,
                     "%.2f%% of the %.1f x %.1f um core (cells %.1f um2 with scan flops, macros %.1f um2), target %.0f%%"
                     % (100 * utilization, width, height, area["cells"], area["macros"], 100 * target))
        aspect = width / height
        wanted = float(settings["core_aspect"])
        check.report("aspect", abs(aspect / wanted - 1) <= float(settings["aspect_tolerance"]),
                     "core width over height %.3f, target %.3f" % (aspect, wanted))
    else:
        print("info  %-24s %.2f%% in this layout, cells %.1f um2 without fill" % ("utilization", 100 * utilization, area["cells"]))


def check_macros(check, design, settings, lef, lanes):
    units = design["units"]
    core = core_box(design, settings)
    llx, lly, urx, ury = core
    spacing = float(settings["macro_spacing"]) * units
    west = settings["west_column"].split()
    east = settings["east_column"].split()
    hits = settings["hit_banks"].split()
    wanted = [(SRAM, name) for name in west + east] + [(REGFILE, name) for name in hits]
    boxes = {}
    for master, name in wanted:
        found = find_macro(design, master, name)
        if len(found) != 1:
            check.report("macro " + name, False, "%d instances of %s found" % (len(found), master))
            continue
        component = design["components"][found[0]]
        if component["origin"] is None or component["status"] not in ("FIXED", "FIRM"):
            check.report("macro " + name, False, "not fixed in place")
            continue
        boxes[name] = (found[0], component, macro_box(component, lef, units))
    count = sum(1 for value in design["components"].values()
                if lef.get(value["master"], {}).get("class", "").startswith("BLOCK"))
    check.report("macro count", count == len(wanted) and len(boxes) == len(wanted),
                 "%d macros in the design, %d found by name" % (count, len(boxes)))

    for name, (instance, component, box) in boxes.items():
        inside = box[0] >= llx and box[1] >= lly and box[2] <= urx and box[3] <= ury
        check.report("inside core " + name, inside, "%s at %s" % (instance, tuple(v / units for v in box)))
        centre_x = (box[0] + box[2]) / 2
        side = pin_side(component, lef)
        facing = "east" if centre_x < (llx + urx) / 2 else "west"
        check.report("pins face centre " + name, side == facing,
                     "orientation %s puts the pins on the %s side" % (component["orient"], side))
        check.report("M4 pitch " + name, box[1] % 48 == 0, "y %.3f um" % (box[1] / units))

    names = sorted(boxes)
    closest = None
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            a = boxes[first][2]
            b = boxes[second][2]
            gap_x = max(b[0] - a[2], a[0] - b[2])
            gap_y = max(b[1] - a[3], a[1] - b[3])
            gap = max(gap_x, gap_y)
            if closest is None or gap < closest[0]:
                closest = (gap, first, second)
    if closest:
        check.report("macro spacing", closest[0] >= spacing,
                     "closest pair %s and %s, %.3f um apart (%s um needed)"
                     % (closest[1], closest[2], closest[0] / units, settings["macro_spacing"]))

    sram_height = lef[SRAM]["size"][1]
    snapped = math.ceil(float(settings["macro_spacing"]) / 0.048 - 1e-9) * 0.048
    column = 3 * sram_height + 2 * snapped
    three_high = lanes > 1 and (ury - lly) / units - 2 * float(settings["macro_edge_margin"]) >= column
    stacked = 3 if three_high else 2
    for edge, names, flush in (("west", west, llx), ("east", east, urx)):
        members = [boxes[name][2] for name in names[:stacked] if name in boxes]
        if len(members) != stacked:
            continue
        against = all((box[0] if edge == "west" else box[2]) == flush for box in members)
        ordered = all(members[index][1] > members[index + 1][3] for index in range(stacked - 1))
        check.report("%s column" % edge, against and ordered,
                     "%s, %d high, %s" % (" ".join(names[:stacked]), stacked,
                                          "against the edge, north to south" if against and ordered
                                          else "not against the edge in order"))
    south_limit = lly + (float(settings["macro_edge_margin"]) + 0.1) * units
    on_south = [hits[0], hits[1]] + ([] if three_high else [west[2], east[2]])
    for name in on_south:
        if name in boxes:
            check.report("south edge " + name, boxes[name][2][1] <= south_limit,
                         "bottom at %.3f um" % ((boxes[name][2][1] - lly) / units))
    if all(name in boxes for name in hits):
        middle = (boxes[hits[0]][2][2] + boxes[hits[1]][2][0]) / 2
        check.report("hit banks centred", abs(middle - (llx + urx) / 2) <= units,
                     "channel centre %.3f um from the core centre" % ((middle - (llx + urx) / 2) / units))
    return boxes


def check_pins(check, design, settings, boxes):
    units = design["units"]
    llx, lly, urx, ury = design["die"]
    sides = {}
    for name, pin in design["pins"].items():
        if pin["location"] is None:
            check.report("pin " + name, False, "not placed")
            continue
        x, y = pin["location"]
        distance = {"west": x - llx, "east": urx - x, "south": y - lly, "north": ury - y}
        sides[name] = min(distance, key=distance.get)

    def wrong(prefixes, side):
        return [name for name in sides if name.startswith(prefixes) and sides[name] != side]

    for prefixes, side in ((STREAM_WEST, "west"), (STREAM_EAST, "east"), (SOUTH, "south"), (NORTH, "north")):
        members = [name for name in sides if name.startswith(prefixes)]
        bad = wrong(prefixes, side)
        check.report("%s pins" % side, members and not bad,
                     "%d pins%s" % (len(members), ", wrong side: " + " ".join(bad[:4]) if bad else ""))
    others = [name for name in sides if not name.startswith(STREAM_WEST + STREAM_EAST + SOUTH + NORTH)]
    check.report("pins on known sides", not others, " ".join(others[:4]) or "every port has a side")

    layer = settings["stream_layer"]
    mismatched = []
    west = [name for name in design["pins"] if name.startswith(STREAM_WEST)]
    for name in west:
        twin = name.replace("_in_", "_out_", 1)
        first = design["pins"][name]
        second = design["pins"].get(twin)
        if (second is None or first["location"] is None or second["location"] is None
                or first["location"][1] != second["location"][1]
                or first["layer"] != layer or second["layer"] != layer):
            mismatched.append(name)
    check.report("stream pin twins", west and not mismatched,
                 "%d west pins matched on %s%s" % (len(west) - len(mismatched), layer,
                                                   ", unmatched: " + " ".join(mismatched[:4]) if mismatched else ""))
    middle = settings["west_column"].split()[1]
    if west and middle in boxes and not mismatched:
        box = boxes[middle][2]
        heights = [design["pins"][name]["location"][1] for name in west]
        band = (min(heights) + max(heights)) / 2
        centre = (box[1] + box[3]) / 2
        pitch = design["tracks"].get((layer, "Y"), (0, 0, 64))[2] * int(settings["stream_track_step"])
        check.report("stream band centred", abs(band - centre) <= pitch,
                     "band %.3f-%.3f um, middle macro centre %.3f um"
                     % (min(heights) / units, max(heights) / units, centre / units))


def stream_bits(direction):
    bits = []
    for stream, width in STREAMS:
        prefix = "%s_%s_" % (stream, direction)
        bits.append((prefix + "valid", "%svalid_q" % prefix))
        bits += [("%sdata[%d]" % (prefix, bit), "%sq[%d]" % (prefix, bit)) for bit in range(width)]
    return bits


def column_inner_edge(boxes, names, side):
    # Use only the macros against the die edge, because a two-high column
    # puts its third macro beside it on the south edge.
    found = [boxes[name][2] for name in names if name in boxes]
    if not found:
        return None
    if side == "west":
        outer = min(box[0] for box in found)
        return max(box[2] for box in found if box[0] == outer)
    outer = max(box[2] for box in found)
    return min(box[0] for box in found if box[2] == outer)


def summarize_stage(check, name, units, strip, reach, places, unmatched, expected, kind):
    over = [place for place in places if place[1] > 0 or place[2] > reach]
    over.sort(key=lambda place: max(place[1], place[2] - reach), reverse=True)
    worst_x = max((place[1] for place in places), default=0)
    worst_y = max((place[2] for place in places), default=0)
    detail = "%d of %d %s, strip %.3f-%.3f um, worst x overshoot %.3f um, worst y offset %.3f um" % (
        len(places), expected, kind, strip[0] / units, strip[1] / units, worst_x / units, worst_y / units)
    if over:
        detail += ", %d off: %s" % (len(over), " ".join(
            "%s (x %.3f y %.3f)" % (place[0], place[1] / units, place[2] / units) for place in over[:SHOWN]))
    if unmatched:
        detail += ", %d unmatched: %s" % (len(unmatched), " ".join(unmatched[:SHOWN]))
    check.report(name, not over and not unmatched and len(places) == expected, detail)


def check_stream_stages(check, design, settings, lef, boxes):
    absent = [name for name in STAGE_SETTINGS if name not in settings]
    if absent:
        check.report("stream stages", False, "settings lack %s" % " ".join(absent))
        return
    units = design["units"]
    halo = round(float(settings["macro_halo"]) * units)
    width = round(float(settings["stream_stage_width"]) * units)
    reach = float(settings["stream_stage_tolerance"]) * units

    # Find the strips inside the column halos
    west_edge = column_inner_edge(boxes, settings["west_column"].split(), "west")
    east_edge = column_inner_edge(boxes, settings["east_column"].split(), "east")
    if west_edge is None or east_edge is None:
        check.report("stream stages", False, "no macros found in the west or east column")
        return
    strips = {"west": (west_edge + halo, west_edge + halo + width),
              "east": (east_edge - halo - width, east_edge - halo)}
    print("check_floorplan: stream stages in %.3f-%.3f um (west) and %.3f-%.3f um (east), reach %s um"
          % (strips["west"][0] / units, strips["west"][1] / units,
             strips["east"][0] / units, strips["east"][1] / units, settings["stream_stage_tolerance"]))

    # Index the stage registers by bit
    registers = {}
    for name in design["components"]:
        match = re.match(r"u_stream_pipe\.((?:tri|node)_(?:in|out)_(?:valid_q|q\[\d+\]))(\$\S*)?$",
                         name.replace("\\", ""))
        if match:
            registers.setdefault(match.group(1), []).append(name)

    for side, direction in (("west", "in"), ("east", "out")):
        strip = strips[side]
        bits = stream_bits(direction)
        stage, buffers = [], []
        stage_unmatched, buffer_unmatched = [], []

        def place(label, component, pin_y):
            if component is None or component["origin"] is None:
                return None
            box = macro_box(component, lef, units)
            return (label, max(strip[0] - box[0], box[2] - strip[1], 0), abs((box[1] + box[3]) / 2 - pin_y))

        for pin_name, register in bits:
            pin = design["pins"].get(pin_name)
            if pin is None or pin["centre"] is None:
                stage_unmatched.append("%s (no pin)" % pin_name)
                buffer_unmatched.append("%s (no pin)" % pin_name)
                continue
            pin_y = pin["centre"][1]

            # Match the register to its pin
            found = registers.get(register, [])
            measured = place(register, design["components"][found[0]], pin_y) if len(found) == 1 else None
            if measured:
                stage.append(measured)
            else:
                state = {0: "missing", 1: "unplaced"}.get(len(found), "%d cells" % len(found))
                stage_unmatched.append("%s (%s)" % (register, state))

            # Take the one cell on the port net
            cells = [instance for instance, _ in design["nets"].get(pin["net"], []) if instance != "PIN"]
            if len(cells) != 1:
                buffer_unmatched.append("%s (%d cells)" % (pin_name, len(cells)))
                continue
            measured = place("%s of %s" % (cells[0], pin_name), design["components"].get(cells[0]), pin_y)
            if measured:
                buffers.append(measured)
            else:
                buffer_unmatched.append("%s (unplaced)" % cells[0])

        expected = {register for _, register in bits}
        extra = sorted("%s (extra)" % name for name in registers if "_%s_" % direction in name and name not in expected)
        summarize_stage(check, "stream stage " + side, units, strip, reach, stage, stage_unmatched + extra,
                        len(bits), "registers")
        summarize_stage(check, "port buffers " + side, units, strip, reach, buffers, buffer_unmatched,
                        len(bits), "buffers")


def check_reserved_tracks(check, design, settings, layers):
    units = design["units"]
    layer = settings["reserved_layer"]
    period = int(settings["reserved_period"])
    phase = int(settings["reserved_phase"])
    llx, lly, urx, ury = design["die"]
    track = design["tracks"].get((layer, "X"))
    if track is None:
        check.report("reserved tracks", False, "no %s tracks" % layer)
        return
    start, count, step = track
    blockages = [b[1:] for b in design["blockages"] if b[0] == layer]
    covered = []
    for index in range(count):
        x = start + index * step
        full = any(b[0] <= x <= b[2] and b[1] <= lly and b[3] >= ury for b in blockages)
        covered.append(full)
    missing = [index for index in range(count) if index % period == phase and not covered[index]]
    extra = [index for index in range(count) if index % period != phase and covered[index]]
    check.report("reserved %s tracks" % layer, not missing and not extra,
                 "%d of %d tracks blocked edge to edge, %d reserved ones open, %d free ones blocked"
                 % (sum(covered), count, len(missing), len(extra)))
    check.report("reserved period fits die", (urx - llx) % (period * step) == 0,
                 "die width %.3f um, period %.3f um" % ((urx - llx) / units, period * step / units))
    width = layers.get(layer, {}).get("width", 0.032) * units
    spacing = layers.get(layer, {}).get("spacing", 0.032) * units
    reserved = [start + index * step for index in range(count) if index % period == phase]
    clashes = []
    for x, strap_width in design["m7_straps"]:
        nearest = min(reserved, key=lambda value: abs(value - x))
        if abs(nearest - x) < (width + strap_width) / 2 + spacing:
            clashes.append(x)
    check.report("%s straps on free tracks" % layer, design["m7_straps"] and not clashes,
                 "%d straps, %d on or beside a reserved track" % (len(design["m7_straps"]), len(clashes)))
    if design["m7_wires"]:
        taken = [x for x in design["m7_wires"] if (x - start) % step == 0 and ((x - start) // step) % period == phase]
        check.report("%s signal wires" % layer, not taken,
                     "%d vertical wires, %d on reserved tracks" % (len(design["m7_wires"]), len(taken)))
    else:
        print("info  %-24s no %s signal wires yet" % ("%s signal wires" % layer, layer))


def check_layers(check, settings):
    low = settings.get("min_routing_layer")
    high = settings.get("max_routing_layer")
    ok = low in LAYERS and high in LAYERS and high == LAYERS[-1] and LAYERS.index(low) <= LAYERS.index(high)
    check.report("routing layers", ok, "signals route %s to %s, allowed M1 to M7 with M7 on top" % (low, high))


def read_spares_used(path):
    rows = [line.rstrip("\n").split("\t") for line in open(path) if line.strip() and not line.startswith("#")]
    if not rows or "instance" not in rows[0]:
        raise ValueError("%s has no header line with an instance column" % path)
    short = [row for row in rows[1:] if len(row) != len(rows[0])]
    if short:
        raise ValueError("%s: the row '%s' does not match its header" % (path, "\t".join(short[0])))
    column = rows[0].index("instance")
    print("check_floorplan: %d used spares listed in %s" % (len(rows) - 1, path))
    return {row[column] for row in rows[1:]}


def check_scan(check, design, used):
    components = design["components"]
    plain = [name for name, value in components.items()
             if re.match(r"(DFF|DHL|DLL)", value["master"])]
    scan = [name for name, value in components.items() if value["master"].startswith("SDF")]

    # Keep the spare flops apart
    # They stay off the chains, with every input but the clock tied low. A
    # spare flop that a metal fix uses is held to its list instead, and
    # counts as a scan flop once its scan input has left the tie net.
    tie_nets = {net for net, pins in design["nets"].items()
                if any(components.get(i, {}).get("master", "").startswith("TIELO") for i, _ in pins)}
    scan_inputs = {instance: net for net, pins in design["nets"].items() for instance, pin in pins if pin == "SI"}
    spares = [name for name in scan if SPARE.match(name) and name not in used]
    used_flops = [name for name in scan if SPARE.match(name) and name in used]
    stitched = [name for name in used_flops if scan_inputs.get(name) not in tie_nets]
    scan = [name for name in scan if not SPARE.match(name)] + stitched
    check.report("scan flops", scan and not plain,
                 "%d scan flops, %d plain flops or latches%s"
                 % (len(scan), len(plain), " such as " + plain[0] if plain else ""))

    loads = {}
    for net, pins in design["nets"].items():
        for instance, pin in pins:
            if instance != "PIN":
                loads.setdefault(net, []).append((instance, pin))
    by_pin = {}
    for net, pins in design["nets"].items():
        for instance, pin in pins:
            by_pin[(instance, pin)] = net

    # Follow the enable through buffers and inverter pairs
    enable_nets = set()
    port_net = next((net for net, pins in design["nets"].items() if ("PIN", "scan_en") in pins), None)
    queue = [(port_net, 0)] if port_net else []
    seen = set()
    while queue:
        net, inverted = queue.pop()
        if net is None or (net, inverted) in seen:
            continue
        seen.add((net, inverted))
        if not inverted:
            enable_nets.add(net)
        for instance, pin in loads.get(net, []):
            master = components.get(instance, {}).get("master", "")
            if pin == "A" and master.startswith(("BUF", "HB")):
                queue.append((by_pin.get((instance, "Y")), inverted))
            elif pin == "A" and master.startswith(("INV", "CKINV")):
                queue.append((by_pin.get((instance, "Y")), 1 - inverted))
    enables = scan + [name for name, value in components.items() if value["master"].startswith("ICG")]
    unreached = [name for name in enables if by_pin.get((name, "SE")) not in enable_nets]
    check.report("scan enable", port_net and not unreached,
                 "%d of %d scan and clock gate enables reach scan_en through buffers and inverter pairs%s"
                 % (len(enables) - len(unreached), len(enables), ", not: " + unreached[0] if unreached else ""))

    if spares:
        loose = [name for name in spares
                 if any(by_pin.get((name, pin)) not in tie_nets for pin in ("D", "SI", "SE"))]
        check.report("spare flops", not loose,
                     "%d spare flops off the chains, %d with an input not tied low%s"
                     % (len(spares), len(loose), ", such as " + loose[0] if loose else ""))
    if used:
        unknown = sorted(name for name in used if name not in components)
        idle = [name for name in used_flops if by_pin.get((name, "D")) in tie_nets]
        check.report("used spare flops", not unknown and not idle,
                     "%d of %d listed spares are flops, %d of them on the chains, %d with D still tied, "
                     "%d listed names match no cell%s"
                     % (len(used_flops), len(used), len(stitched), len(idle), len(unknown),
                        ", such as " + (idle + unknown)[0] if idle or unknown else ""))
    tied = [name for name in scan if by_pin.get((name, "SI")) in tie_nets]
    if len(tied) == len(scan):
        print("info  %-24s all %d scan inputs tied low, chains not stitched yet" % ("scan chains", len(tied)))
        return
    # Follow each chain from scan flop to scan flop
    # After repair a flop output also drives buffers of the functional logic,
    # so the next link is found by a search through buffers and inverters that
    # stops at the first scan input or scan output.
    def next_link(net, port_out):
        frontier = [net]
        seen_nets = set()
        found = []
        while frontier and not found:
            following = []
            for current in frontier:
                if current is None or current in seen_nets:
                    continue
                seen_nets.add(current)
                if ("PIN", port_out) in design["nets"].get(current, []):
                    return "PORT", None
                for instance, pin in loads.get(current, []):
                    master = components.get(instance, {}).get("master", "")
                    if pin == "SI" and master.startswith("SDF"):
                        found.append(instance)
                    elif pin == "A" and master.startswith(("BUF", "HB", "INV")):
                        following.append(by_pin.get((instance, "Y")))
            frontier = following
        if len(found) == 1:
            return "FLOP", found[0]
        return "LOST", None

    chains = 0
    visited = set()
    for port in sorted(n for n in design["pins"] if n.startswith("scan_in")):
        net = next((n for n, pins in design["nets"].items() if ("PIN", port) in pins), None)
        port_out = port.replace("scan_in", "scan_out")
        steps = 0
        while net is not None and steps <= len(components):
            kind, instance = next_link(net, port_out)
            if kind == "PORT":
                chains += 1
                break
            if kind == "LOST" or instance in visited:
                break
            visited.add(instance)
            net = by_pin.get((instance, "QN"))
            steps += 1
    check.report("scan chains", chains == 8 and len(visited) == len(scan),
                 "%d chains from scan_in to scan_out, %d of %d scan flops on them" % (chains, len(visited), len(scan)))


def main():
    parser = argparse.ArgumentParser(description="Check the floorplan and scan targets of a layout.")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--floorplan", required=True, help="DEF after the scan swap, before placement")
    parser.add_argument("--placed", required=True, help="DEF after placement or routing")
    parser.add_argument("--lanes", type=int, required=True)
    parser.add_argument("--spares-used", default=os.environ.get("SPARES_USED"),
                        help="list of the spare cells that a metal fix uses, with an instance column "
                        "(default: the SPARES_USED environment variable)")
    arguments = parser.parse_args()

    settings = read_settings(arguments.settings)
    lef, layers = read_lef(arguments.lef_dir)
    used = read_spares_used(arguments.spares_used) if arguments.spares_used else set()
    check = Checker()
    check_layers(check, settings)
    for label, path in (("floorplan", arguments.floorplan), ("placed", arguments.placed)):
        print("check_floorplan: %s %s" % (label, path))
        design = read_def(path)
        check_outline(check, design, settings, lef, label)
        if label == "floorplan":
            continue
        boxes = check_macros(check, design, settings, lef, arguments.lanes)
        check_pins(check, design, settings, boxes)
        check_stream_stages(check, design, settings, lef, boxes)
        check_reserved_tracks(check, design, settings, layers)
        check_scan(check, design, used)
    print("check_floorplan: %d failed" % check.failed)
    return 1 if check.failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, KeyError, ValueError, AttributeError) as error:
        print("check_floorplan: cannot check: %s" % error)
        sys.exit(2)
