#!/usr/bin/env python3
# Kunene-RTI row seam check

import argparse
import concurrent.futures
import glob
import math
import os
import re
import subprocess
import sys
import time
from collections import Counter
from xml.etree import ElementTree

import klayout.db as db
import klayout.rdb as rdb

STREAMS = [("tri_in_valid", "tri_out_valid"), ("tri_in_data", "tri_out_data"),
           ("node_in_valid", "node_out_valid"), ("node_in_data", "node_out_data")]

# Rules that stock ASAP7 blocks break too
# The sign-off's DRC counts their markers but does not judge them, so the seam
# check lists them and fails only on the other rules.
STOCK_RULES = {"LIG.LISD.S.7", "LIG.S.4-5", "M1.S.2", "M4.S.3", "M4.S.4", "M4.S.5", "M5.S.5",
               "V0.S.1", "V2.M3.AUX.2", "V4.M5.AUX.2", "V5.M6.AUX.2"}

DECK_END = "ROW SEAM DECK FINISHED"
SHOWN = 5

# The horizontal rails and straps end at the core edge or at the last vertical
# strap, which pdngen keeps within a micron of it.
EDGE_REACH = 1.0

failures = []


def say(text):
    print(f"check_row: {text}", flush=True)


def fail(text):
    failures.append(text)
    say(f"FAIL {text}")


def need(path, what):
    if not os.path.isfile(path):
        raise SystemExit(f"check_row: FAIL {what} {path} is missing")
    return path


def read_settings(path):
    settings = {}
    with open(path) as stream:
        for line in stream:
            match = re.match(r"\s*set\s+(\w+)\s+(\{[^}]*\}|\S+)", line)
            if match:
                settings[match.group(1)] = match.group(2).strip("{}")
    return settings


def strap_options(text):
    words = text.split()
    return {words[at].lstrip("-"): float(words[at + 1]) for at in range(0, len(words) - 1, 2)}


def read_tracks(path):
    """Layer to (x offset, x pitch) in microns from the platform's track script."""
    tracks = {}
    with open(path) as stream:
        for line in stream:
            match = re.match(r"\s*make_tracks\s+(\S+)\s+-x_offset\s+(\S+)\s+-x_pitch\s+(\S+)", line)
            if match:
                tracks.setdefault(match.group(1), (float(match.group(2)), float(match.group(3))))
    return tracks


def read_layer_map(path):
    """LEF layer names and purposes to GDS (layer, datatype) from the platform's technology file."""
    text = ElementTree.parse(path).getroot().findtext("./reader-options/lefdef/layer-map")
    if not text:
        raise SystemExit(f"check_row: FAIL no LEF/DEF layer map in {path}")
    return {name: (int(layer), int(datatype))
            for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", text)}


def read_site_width(lef_dir, site):
    for path in sorted(glob.glob(os.path.join(lef_dir, "*.lef"))):
        with open(path) as stream:
            match = re.search(rf"^SITE {re.escape(site)}\b.*?SIZE\s+(\S+)\s+BY", stream.read(), re.S | re.M)
        if match:
            return float(match.group(1))
    raise SystemExit(f"check_row: FAIL no site {site} in {lef_dir}")


def read_layer_width(path, layer):
    with open(path) as stream:
        match = re.search(rf"^LAYER {re.escape(layer)}\s*$(.*?)^END {re.escape(layer)}", stream.read(), re.S | re.M)
    width = re.search(r"^\s*WIDTH\s+(\S+)\s*;", match.group(1), re.M) if match else None
    if width is None:
        raise SystemExit(f"check_row: FAIL no width for {layer} in {path}")
    return float(width.group(1))


def read_lef(path):
    """Macro name, size, and pin and obstruction rects of the first macro of a LEF file."""
    macro = {"pins": {}, "obs": {}, "use": {}}
    pin = layer = None
    in_obs = False
    with open(path) as stream:
        for line in stream:
            words = line.replace(";", " ").split()
            if not words:
                continue
            key = words[0]
            if key == "MACRO" and "name" not in macro:
                macro["name"] = words[1]
            elif key == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif key == "PIN":
                pin = words[1]
                macro["pins"][pin] = []
            elif key == "USE" and pin:
                macro["use"][pin] = words[1]
            elif key == "OBS":
                in_obs = True
            elif key == "LAYER":
                layer = words[1]
            elif key == "RECT":
                rect = tuple(float(value) for value in words[1:5])
                if in_obs:
                    macro["obs"].setdefault(layer, []).append(rect)
                elif pin:
                    macro["pins"][pin].append((layer, rect))
            elif key == "END" and len(words) == 2 and words[1] == pin:
                pin = None
            elif key == "END" and in_obs and len(words) == 1:
                in_obs = False
    if "name" not in macro or "size" not in macro:
        raise SystemExit(f"check_row: FAIL no macro with a SIZE in {path}")
    return macro


def read_row_def(path):
    with open(path) as stream:
        text = stream.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise SystemExit(f"check_row: FAIL no COMPONENTS in {path}")
    copies = []
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)\s*;",
                             section.group(1)):
        name, master, x, y, orient = match.groups()
        copies.append({"name": name, "master": master, "x": int(x) / units, "y": int(y) / units,
                       "orient": orient})
    return sorted(copies, key=lambda copy: copy["x"])


def bit_names(pins, base):
    if base in pins:
        return {None: base}
    bits = {}
    for name in pins:
        match = re.fullmatch(re.escape(base) + r"\[(\d+)\]", name)
        if match:
            bits[int(match.group(1))] = name
    return bits


def stream_pairs(pins):
    """(east pin, west pin) names of every stream bit, from the abstract."""
    pairs = []
    for west, east in STREAMS:
        west_bits = bit_names(pins, west)
        east_bits = bit_names(pins, east)
        if not west_bits or set(west_bits) != set(east_bits):
            raise SystemExit(f"check_row: FAIL the abstract's {west} and {east} bits differ or are missing")
        pairs += [(east_bits[bit], west_bits[bit]) for bit in sorted(west_bits, key=lambda bit: bit or 0)]
    return pairs


def same(a, b, tolerance=1e-4):
    return abs(a - b) <= tolerance


def check_placements(copies, expected, macro, settings, tracks, site_width):
    width, height = macro["size"]
    layer = settings["reserved_layer"]
    period = tracks[layer][1] * int(settings["reserved_period"])
    say(f"{len(copies)} copies of {macro['name']}, {width:.3f} x {height:.3f} um each")
    for size, step, what in ((width, site_width, "sites"), (width, period, f"reserved {layer} periods")):
        if not same(size / step, round(size / step), 1e-6):
            fail(f"the die width {width:.3f} um is not a whole number of {what} ({step:.3f} um)")
        else:
            say(f"the die width is {round(width / step)} {what}")
    if len(copies) != expected or len(copies) < 2:
        fail(f"the row holds {len(copies)} copies, not {expected}")
    for copy in copies:
        if copy["master"] != macro["name"] or copy["orient"] != "N" or not same(copy["y"], copies[0]["y"]):
            fail(f"{copy['name']} is {copy['master']} {copy['orient']} at y {copy['y']:.3f}, "
                 f"expected {macro['name']} N in line with the row")
    for left, right in zip(copies, copies[1:]):
        gap = right["x"] - left["x"] - width
        if not same(gap, 0):
            fail(f"{left['name']} and {right['name']} are not abutted ({gap * 1000:+.0f} nm between them)")
    say("copy origins at x " + ", ".join(f"{copy['x']:.3f}" for copy in copies) + " um")


def check_abstract_pins(copies, macro, pairs):
    width = macro["size"][0]
    for left, right in zip(copies, copies[1:]):
        matched = missed = 0
        for east, west in pairs:
            east_shapes = macro["pins"][east]
            west_shapes = macro["pins"][west]
            if len(east_shapes) != 1 or len(west_shapes) != 1:
                fail(f"{east} or {west} has {len(east_shapes)} and {len(west_shapes)} shapes in the abstract")
                continue
            (east_layer, (ex1, ey1, ex2, ey2)), (west_layer, (wx1, wy1, wx2, wy2)) = east_shapes[0], west_shapes[0]
            problems = []
            if east_layer != west_layer:
                problems.append(f"layers {east_layer} and {west_layer}")
            if not (same(ey1, wy1) and same(ey2, wy2) and same(ex2 - ex1, wx2 - wx1)):
                problems.append("shapes differ")
            if not (same(ex2, width) and same(left["x"] + ex2, right["x"] + wx1)):
                problems.append(f"edges {left['x'] + ex2:.3f} and {right['x'] + wx1:.3f} um")
            if not problems:
                matched += 1
                continue
            missed += 1
            if missed <= SHOWN:
                say(f"  {left['name']}/{east} on {right['name']}/{west}: {', '.join(problems)}")
        say(f"abstract, {left['name']} | {right['name']}: {matched} of {len(pairs)} stream pin pairs meet")
        if matched != len(pairs):
            fail(f"{len(pairs) - matched} stream pin pairs of the abstract miss at {left['name']} | {right['name']}")


def gds_copies(layout, top, macro_name, copies):
    """Origins in microns of the GDS placements, checked against the DEF."""
    origins = []
    for inst in top.each_inst():
        if inst.cell.name != macro_name:
            fail(f"the row GDS places {inst.cell.name}")
            continue
        trans = inst.dcplx_trans
        if trans.angle != 0 or trans.is_mirror() or not same(trans.mag, 1.0):
            fail(f"a GDS copy of {macro_name} is rotated, mirrored or scaled ({trans})")
        origins.append((trans.disp.x, trans.disp.y))
    origins.sort()
    expected = [(copy["x"], copy["y"]) for copy in copies]
    if len(origins) != len(expected) or any(not (same(a[0], b[0]) and same(a[1], b[1]))
                                            for a, b in zip(origins, expected)):
        fail("the GDS placements " + ", ".join(f"({x:.3f}, {y:.3f})" for x, y in origins)
             + " differ from the DEF's " + ", ".join(f"({x:.3f}, {y:.3f})" for x, y in expected))
    else:
        say(f"the GDS places the {len(origins)} copies where the DEF does")
    return origins


def check_gds_pins(layout, top, origins, width, height, pairs, layer_map):
    dbu = layout.dbu
    east_names = {east: west for east, west in pairs}
    west_names = {west: east for east, west in pairs}
    pin_layers = {name[:-4]: spec for name, spec in layer_map.items() if name.endswith(".PIN")}
    uncovered = 0
    for index in range(len(origins) - 1):
        left_edge = origins[index][0] + width
        right_edge = origins[index + 1][0]
        zone = db.DBox(min(left_edge, right_edge) - 1.0, origins[index][1],
                       max(left_edge, right_edge) + 1.0, origins[index][1] + height)
        found = {"east": {}, "west": {}}
        for metal, spec in pin_layers.items():
            pin_index = layout.find_layer(*spec)
            drawn_index = layout.find_layer(*layer_map[metal])
            if pin_index is None:
                continue
            drawn = db.Region(top.begin_shapes_rec_touching(drawn_index, zone.to_itype(dbu))) \
                if drawn_index is not None else db.Region()
            shapes = top.begin_shapes_rec_touching(pin_index, zone.to_itype(dbu))
            while not shapes.at_end():
                shape = shapes.shape()
                name = shape.property(1)
                box = shape.bbox().transformed(shapes.trans())
                copy_x = shapes.path()[0].inst().dcplx_trans.disp.x if shapes.path() else None
                side = "east" if copy_x is not None and same(copy_x, origins[index][0]) else "west"
                if name in (east_names if side == "east" else west_names):
                    found[side][name] = (metal, box.to_dtype(dbu))
                    if not (db.Region(box) - drawn).is_empty():
                        uncovered += 1
                shapes.next()
        matched = missed = 0
        for east, west in pairs:
            if east not in found["east"] or west not in found["west"]:
                missed += 1
                if missed <= SHOWN:
                    say(f"  {east} or {west} has no pin shape at seam {index + 1}")
                continue
            (east_metal, east_box), (west_metal, west_box) = found["east"][east], found["west"][west]
            if (east_metal == west_metal and same(east_box.bottom, west_box.bottom)
                    and same(east_box.top, west_box.top) and same(east_box.width(), west_box.width())
                    and same(east_box.right, west_box.left)):
                matched += 1
                continue
            missed += 1
            if missed <= SHOWN:
                say(f"  {east} {east_metal} {east_box} and {west} {west_metal} {west_box} do not meet")
        say(f"GDS, seam {index + 1} at x {left_edge:.3f} um: {matched} of {len(pairs)} stream pin pairs meet")
        if matched != len(pairs):
            fail(f"{len(pairs) - matched} GDS stream pin pairs miss at seam {index + 1}")
    if uncovered:
        fail(f"{uncovered} stream pin shapes at the seams have no drawn metal under them")
    else:
        say("drawn metal lies under every stream pin shape at the seams")


def box_key(box):
    return (round(box.left, 4), round(box.bottom, 4), round(box.right, 4), round(box.top, 4))


def grid_shapes(layout, block, layer_map, settings, macro):
    """Rails and straps of the block's own grid, as boxes in microns relative to the block."""
    dbu = layout.dbu

    def boxes(metal):
        index = layout.find_layer(*layer_map[metal])
        if index is None:
            return []
        return [shape.bbox().to_dtype(dbu) for shape in block.shapes(index).each()
                if not shape.is_text()]

    rail = float(settings["rail_width"])
    m5 = strap_options(settings["m5_strap"])
    m6 = strap_options(settings["m6_strap"])
    m7 = float(settings["m7_width"])
    rails = [box for box in boxes("M1") if same(box.height(), rail) and box.width() > box.height()]
    rail_keys = {box_key(box) for box in rails}
    grid = {
        "M1 rails": rails,
        "M2 rails": [box for box in boxes("M2") if box_key(box) in rail_keys],
        "M5 straps": [box for box in boxes("M5") if same(box.width(), m5["width"]) and box.height() > box.width()],
        "M6 straps": [box for box in boxes("M6") if same(box.height(), m6["width"]) and box.width() > box.height()],
    }
    supply = [rect for pin, use in macro["use"].items() if use in ("POWER", "GROUND")
              for layer, rect in macro["pins"][pin] if layer == settings["reserved_layer"]]
    drawn = {box_key(box): box for box in boxes(settings["reserved_layer"]) if same(box.width(), m7)}
    straps = []
    for rect in supply:
        box = drawn.get(tuple(round(value, 4) for value in rect))
        if box is None:
            fail(f"the abstract's supply pin at x {rect[0]:.3f} um has no drawn {settings['reserved_layer']} strap")
        else:
            straps.append(box)
    grid["M7 straps"] = straps
    for name, shapes in grid.items():
        if not shapes:
            fail(f"no {name} found in the block")
    return grid


def check_strap_pattern(grid, settings, tracks):
    """Holds the M5, M6 and M7 straps to the pitches and offsets of the power grid settings."""
    core_x = float(settings["core_margin_x"])
    core_y = float(settings["core_margin_y"])
    for name, key, base, vertical in (("M5 straps", "m5_strap", core_x, True),
                                      ("M6 straps", "m6_strap", core_y, False)):
        options = strap_options(settings[key])
        centres = sorted(box.center().x if vertical else box.center().y for box in grid[name])
        first = base + options["offset"]
        second = options["width"] + options["spacing"]
        steps = []
        for centre in centres:
            for delta in (0.0, second):
                step = (centre - first - delta) / options["pitch"]
                if same(step, round(step), 1e-5):
                    steps.append((delta, round(step)))
                    break
            else:
                fail(f"{name[:2]} strap at {centre:.3f} um is off its {options['pitch']} um pitch")
        for delta in (0.0, second):
            taken = sorted(step for at, step in steps if at == delta)
            if taken != list(range(len(taken))):
                fail(f"{name} skip a place on the pitch")
        say(f"{name}: {len(centres)} on the {options['pitch']} um pitch from {first:.3f} um")
    layer = settings["reserved_layer"]
    offset, pitch = tracks[layer]
    period = int(settings["reserved_period"])
    phase = int(settings["reserved_phase"])
    m7_pitch = float(settings["m7_pitch"])
    centres = sorted(box.center().x for box in grid["M7 straps"])
    for centre in centres:
        track = (centre - offset) / pitch
        if not same(track, round(track), 1e-5) or round(track) % period == phase:
            fail(f"{layer} strap at {centre:.3f} um is off a free track")
    pairs = [centres[at:at + 2] for at in range(0, len(centres), 2)]
    if any(len(pair) != 2 or not same(pair[1] - pair[0], pitch) for pair in pairs) or \
            any(not same(b[0] - a[0], m7_pitch) for a, b in zip(pairs, pairs[1:])):
        fail(f"{layer} straps are not pairs of adjacent tracks on the {m7_pitch} um pitch")
    say(f"M7 straps: {len(centres)} in pairs of free tracks on the {m7_pitch} um pitch")


def check_grid_seams(grid, origins, width, settings):
    core_left = float(settings["core_margin_x"])
    core_right = width - core_left
    for name, shapes in grid.items():
        if not shapes:
            continue
        vertical = name in ("M5 straps", "M7 straps")
        for index in range(len(origins) - 1):
            (left_x, left_y), (right_x, right_y) = origins[index], origins[index + 1]
            seam = f"seam {index + 1}"
            if vertical:
                first = min(box.left for box in shapes)
                last = max(box.left for box in shapes)
                step = right_x + first - (left_x + last)
                design = width - last + first
                lined = same(left_y, right_y)
                if same(step, design) and lined:
                    say(f"{seam}, {name}: {len(shapes)} a copy, the next copy's first {step:.3f} um "
                        "east of the last as designed")
                else:
                    fail(f"{seam}, {name}: the next copy's first is {step:.3f} um east of the last, "
                         f"where the design places it {design:.3f} um")
                continue
            # Pair the last piece at each y in the west copy with the first in the east copy
            east = {}
            west = {}
            for box in shapes:
                level = (round(box.bottom, 4), round(box.top, 4))
                if box.right >= core_right - EDGE_REACH:
                    east[level] = max(east.get(level, box.right), box.right)
                if box.left <= core_left + EDGE_REACH:
                    west[level] = min(west.get(level, box.left), box.left)
            gaps = [right_x + west[level] - (left_x + east[level]) for level in east if level in west]
            designed = [width + west[level] - east[level] for level in east if level in west]
            lined = same(left_y, right_y)
            if set(east) == set(west) and lined and all(same(a, b) for a, b in zip(gaps, designed)):
                say(f"{seam}, {name}: {len(gaps)} of {len(east)} meet at the same y, "
                    f"{min(gaps):.3f} to {max(gaps):.3f} um apart as designed")
            else:
                error = max((abs(a - b) for a, b in zip(gaps, designed)), default=0.0)
                fail(f"{seam}, {name}: {len(gaps) if lined else 0} of {len(east)} meet at the same y, "
                     f"up to {error * 1000:.0f} nm off the design's spacing")


def check_reserved(layout, block, origins, macro, settings, tracks, layer_map, row_width, wire_width):
    dbu = layout.dbu
    layer = settings["reserved_layer"]
    offset, pitch = tracks[layer]
    period = int(settings["reserved_period"])
    phase = int(settings["reserved_phase"])
    span = pitch * period
    first = offset + pitch * phase
    count = int((row_width - first) // span) + 1
    say(f"{count} reserved {layer} tracks across the row, every {span:.3f} um from {first:.3f} um")

    # Check the phase of every copy
    for index, (x, _) in enumerate(origins):
        periods = x / span
        if not same(periods, round(periods), 1e-6):
            fail(f"copy {index} at x {x:.3f} um is {x - span * int(periods):.3f} um off the reserved period")
    if all(same(x / span, round(x / span), 1e-6) for x, _ in origins):
        say("every copy starts on a whole reserved period: " + ", ".join(str(round(x / span)) for x, _ in origins))

    # Find metal on the reserved tracks
    half = wire_width / 2

    def on_tracks(x1, x2):
        low = max(0, math.floor((x1 - first - half) / span))
        high = math.ceil((x2 - first + half) / span)
        return [j for j in range(low, high + 1) if x1 < first + j * span + half and x2 > first + j * span - half]

    local = []
    for name in (layer, f"{layer}.PIN"):
        index = layout.find_layer(*layer_map[name])
        if index is None:
            continue
        shapes = block.begin_shapes_rec(index)
        while not shapes.at_end():
            if not shapes.shape().is_text():
                box = shapes.shape().bbox().transformed(shapes.trans()).to_dtype(dbu)
                local.append((box.left, box.right))
            shapes.next()
    abstract = [(x1, x2) for rect_layer, rects in macro["obs"].items() if rect_layer == layer
                for x1, _, x2, _ in rects]
    abstract += [(x1, x2) for shapes in macro["pins"].values() for rect_layer, (x1, _, x2, _) in shapes
                 if rect_layer == layer]
    for source, boxes in (("GDS", local), ("abstract", abstract)):
        taken = set()
        for x, _ in origins:
            for x1, x2 in boxes:
                taken.update(on_tracks(x + x1, x + x2))
        if taken:
            fail(f"{len(taken)} reserved {layer} tracks of the row carry {source} metal, the first at "
                 f"x {first + min(taken) * span:.3f} um")
        else:
            say(f"{source}: none of {count} reserved tracks carries {layer} ({len(boxes)} shapes a copy)")


def rule_name(category):
    """The deck leaves one name blank and doubles several into their text."""
    name = category.name()
    if not name.strip():
        return category.description.split(" : ")[0].strip()
    if " : " in name:
        name = name.split(" : ")[0].strip()
        half = len(name) // 2
        if len(name) % 2 == 0 and name[:half] == name[half:]:
            name = name[:half]
    return name


def marker_box(value):
    for test, read in (("is_box", "box"), ("is_edge_pair", "edge_pair"), ("is_edge", "edge"),
                       ("is_polygon", "polygon"), ("is_path", "path")):
        if getattr(value, test)():
            return getattr(value, read)().bbox()
    return None


def write_deck(source, path):
    """The kit's deck made flat and single-threaded, with a line that shows it ran to the end."""
    text = ElementTree.parse(source).getroot().findtext("text")
    if not text or "report(" not in text:
        raise SystemExit(f"check_row: FAIL no DRC script in {source}")
    text = re.sub(r"^(tiles|tile_borders|deep|verbose)\b.*$", "", text, flags=re.M)
    text = re.sub(r"^threads\(.*\)$", "threads(1)", text, flags=re.M)
    with open(path, "w") as stream:
        stream.write(f"# Generated by scripts/check_row.py from {source}\n")
        stream.write(text + f'\nputs "{DECK_END}"\n')


def cut_window(layout, top, box, path, name):
    """Copies every shape that touches the box whole, so that no cut edge reads as a fault."""
    window = db.Layout()
    window.dbu = layout.dbu
    cell = window.create_cell(name)
    count = 0
    for index in layout.layer_indexes():
        target = cell.shapes(window.layer(layout.get_info(index)))
        shapes = top.begin_shapes_rec_touching(index, box.to_itype(layout.dbu))
        while not shapes.at_end():
            target.insert(shapes.shape(), shapes.trans())
            count += 1
            shapes.next()
    window.write(path)
    return count


def run_deck(deck, gds, report, log, timeout):
    start = time.time()
    command = ["klayout", "-b", "-r", deck, "-rd", f"in_gds={gds}", "-rd", f"report_file={report}"]
    with open(log, "w") as stream:
        try:
            result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=timeout)
            code = result.returncode
        except subprocess.TimeoutExpired:
            code = "time-out"
    return code, time.time() - start


def check_drc(layout, top, origins, width, height, args):
    # The deck runs in its own folder, so every path it gets is absolute
    args.out = os.path.abspath(args.out)
    os.makedirs(args.out, exist_ok=True)
    deck = os.path.join(args.out, "seam.drc")
    write_deck(args.deck, deck)
    half = args.window
    margin = args.margin
    windows = []
    for index in range(len(origins) - 1):
        low = min(origins[index][0] + width, origins[index + 1][0])
        high = max(origins[index][0] + width, origins[index + 1][0])
        bottom = min(origins[index][1], origins[index + 1][1])
        inner = db.DBox(low - half, bottom, high + half, bottom + height)
        name = f"seam{index + 1}"
        gds = os.path.join(args.out, f"{name}.gds")
        count = cut_window(layout, top, inner.enlarged(margin, margin), gds, name)
        say(f"{name}: window x {inner.left:.3f} to {inner.right:.3f} um, full height, {count} shapes")
        windows.append({"name": name, "gds": gds, "inner": inner, "seam": (low, high),
                        "report": os.path.join(args.out, f"{name}.lyrdb"),
                        "log": os.path.join(args.out, f"{name}.log")})

    # Run the deck on each window
    say(f"running {deck} on {len(windows)} windows, {args.jobs} at a time")
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        runs = {pool.submit(run_deck, deck, window["gds"], window["report"], window["log"], args.timeout): window
                for window in windows}
        for done in concurrent.futures.as_completed(runs):
            window = runs[done]
            code, seconds = done.result()
            with open(window["log"]) as stream:
                finished = DECK_END in stream.read()
            window["ok"] = code == 0 and finished and os.path.isfile(window["report"])
            say(f"{window['name']}: deck {'finished' if window['ok'] else 'FAILED'} in {seconds:.0f} s "
                f"(exit {code})")
            if not window["ok"]:
                fail(f"the deck did not finish on {window['name']}, see {window['log']}")

    # Sort the markers by rule and place
    rule_sets = []
    judged_on_seam = []
    stock_on_seam = Counter()
    stock_in_window = Counter()
    judged_off_seam = Counter()
    for window in windows:
        if not window.get("ok"):
            continue
        database = rdb.ReportDatabase("seam")
        database.load(window["report"])
        categories = {category.rdb_id(): rule_name(category) for category in database.each_category()}
        rule_sets.append(set(categories.values()))
        low, high = window["seam"]
        inner = window["inner"]
        seen = set()
        for item in database.each_item():
            rule = categories[item.category_id()]
            box = None
            for value in item.each_value():
                box = marker_box(value)
                if box is not None:
                    break
            if box is None:
                fail(f"a {rule} marker in {window['name']} has no shape")
                continue
            key = (rule, round(box.left, 4), round(box.bottom, 4), round(box.right, 4), round(box.top, 4))
            if key in seen or not box.touches(inner):
                continue
            seen.add(key)
            on_seam = box.left <= high and box.right >= low
            if rule in STOCK_RULES:
                stock_in_window[rule] += 1
                stock_on_seam[rule] += on_seam
            elif on_seam:
                judged_on_seam.append((window["name"], rule, box))
            else:
                judged_off_seam[rule] += 1
    if not rule_sets:
        fail("no DRC report could be read")
        return
    rules = set.union(*rule_sets)
    if any(found != rules for found in rule_sets):
        fail("the deck ran different rules in different windows")
    if STOCK_RULES - rules:
        fail("the deck ran none of " + ", ".join(sorted(STOCK_RULES - rules)))
    say(f"{len(rules)} rules ran, {len(rules - STOCK_RULES)} judged and {len(STOCK_RULES & rules)} "
        f"that stock blocks break")
    for name, rule, box in judged_on_seam[:20]:
        fail(f"{rule} marker on {name} at {box}")
    if judged_on_seam:
        fail(f"{len(judged_on_seam)} markers of judged rules touch a seam")
    else:
        say("no marker of a judged rule touches a seam")
    for rule, count in sorted(judged_off_seam.items()):
        fail(f"{count} {rule} markers in the seam windows, off the seam")
    say("markers of the unjudged rules:")
    say(f"  {'rule':<13} {'windows':>8} {'seams':>6}")
    for rule in sorted(STOCK_RULES):
        say(f"  {rule:<13} {stock_in_window[rule]:>8} {stock_on_seam[rule]:>6}")


def note_gaps(layout, block, layer_map, platform, width):
    """Says what the deck cannot see in this GDS."""
    datatypes = sorted({layout.get_info(index).datatype for index in layout.layer_indexes()
                        if not block.bbox_per_layer(index).empty()})
    pin_types = sorted({spec[1] for name, spec in layer_map.items() if name.endswith(".PIN")})
    say(f"note: the block's GDS uses datatypes {', '.join(map(str, datatypes))}, with pin shapes on "
        f"{', '.join(map(str, pin_types))}. The deck reads datatype 0 alone, so it checks a pin only "
        "through the drawn metal under it.")
    for child in sorted({inst.cell.name for inst in block.each_inst() if inst.cell.bbox().empty()}):
        lef = os.path.join(platform, "lef", f"{child}.lef")
        if not os.path.isfile(lef):
            say(f"note: {child} is an empty cell in the GDS, and the deck sees none of its layout")
            continue
        size_x, size_y = read_lef(lef)["size"]
        distance = width
        for inst in block.each_inst():
            if inst.cell.name == child:
                box = db.DBox(0, 0, size_x, size_y).transformed(inst.dcplx_trans)
                distance = min(distance, box.left, width - box.right)
        say(f"note: {child} is an empty cell in the GDS, and the deck sees none of its layout. "
            f"The nearest instance stands {distance:.3f} um from the die edge, so its own shapes are not "
            "checked against the neighbour's across a seam.")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
    parser.add_argument("--copies", type=int, default=4)
    parser.add_argument("--deck")
    parser.add_argument("--out", required=True)
    parser.add_argument("--window", type=float, default=5.0, help="microns on each side of a seam")
    parser.add_argument("--margin", type=float, default=1.0)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=float, default=1800)
    args = parser.parse_args()
    start = time.time()
    args.deck = args.deck or os.path.join(args.platform, "drc", "asap7.lydrc")

    # Read the settings and the platform
    for path, what in ((args.def_file, "row DEF"), (args.gds, "row GDS"), (args.lef, "abstract"),
                       (args.settings, "settings"), (args.deck, "DRC deck")):
        need(path, what)
    settings = read_settings(args.settings)
    for key in ("reserved_layer", "reserved_period", "reserved_phase", "site", "core_margin_x", "core_margin_y",
                "rail_width", "m5_strap", "m6_strap", "m7_width", "m7_pitch"):
        if key not in settings:
            raise SystemExit(f"check_row: FAIL {key} is not set in {args.settings}")
    tracks = read_tracks(need(os.path.join(args.platform, "openRoad", "make_tracks.tcl"), "track script"))
    if settings["reserved_layer"] not in tracks:
        raise SystemExit(f"check_row: FAIL no {settings['reserved_layer']} tracks in the track script")
    layer_map = read_layer_map(need(os.path.join(args.platform, "KLayout", "asap7.lyt"), "technology file"))
    site_width = read_site_width(os.path.join(args.platform, "lef"), settings["site"])
    tech_lef = settings.get("tech_lef", "").replace("$platform", args.platform)
    wire_width = read_layer_width(need(tech_lef, "technology LEF"), settings["reserved_layer"])

    # Check the placements
    say(f"reading {args.def_file}")
    macro = read_lef(args.lef)
    copies = read_row_def(args.def_file)
    check_placements(copies, args.copies, macro, settings, tracks, site_width)
    pairs = stream_pairs(macro["pins"])
    check_abstract_pins(copies, macro, pairs)

    # Read the row GDS
    say(f"reading {args.gds}")
    layout = db.Layout()
    layout.read(args.gds)
    tops = layout.top_cells()
    block = layout.cell(macro["name"])
    if len(tops) != 1 or block is None:
        raise SystemExit(f"check_row: FAIL {args.gds} needs one top cell and a cell {macro['name']}")
    top = tops[0]
    width, height = macro["size"]
    origins = gds_copies(layout, top, macro["name"], copies)
    say(f"read the GDS ({time.time() - start:.0f} s)")

    # Check the seams
    check_gds_pins(layout, top, origins, width, height, pairs, layer_map)
    grid = grid_shapes(layout, block, layer_map, settings, macro)
    check_strap_pattern(grid, settings, tracks)
    check_grid_seams(grid, origins, width, settings)
    row_width = max(x for x, _ in origins) + width - min(x for x, _ in origins)
    check_reserved(layout, block, origins, macro, settings, tracks, layer_map, row_width, wire_width)
    check_drc(layout, top, origins, width, height, args)
    note_gaps(layout, block, layer_map, args.platform, width)

    say(f"{time.time() - start:.0f} s")
    if failures:
        say(f"FAIL ({len(failures)} misses)")
        return 1
    say("PASS")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except SystemExit:
        raise
    except Exception as error:
        print(f"check_row: FAIL {type(error).__name__}: {error}")
        sys.exit(1)
