#!/usr/bin/env python3
# Kunene-RTI placement picture by unit

import argparse
import collections
import glob
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

UNITS = [
    ("u_lane0", 0x1f77b4),
    ("u_lane1", 0xff7f0e),
    ("u_dispatcher", 0x2ca02c),
    ("u_recip_unit", 0xd62728),
    ("u_hit_update", 0x9467bd),
    ("u_compactor", 0x8c564b),
    ("u_node_queue", 0xe377c2),
    ("u_ray_store", 0x17becf),
    ("u_tri_staging", 0xbcbd22),
    ("u_stream_pipe", 0x393b79),
    ("u_drain", 0xffd700),
    ("u_axi_regs", 0xff00ff),
    ("u_retire", 0x98df8a),
]
OTHER = "other"
OTHER_COLOUR = 0xb4b4b4
UNIT_NAMES = {name for name, _ in UNITS}

# Synthesized gates and the gates that timing repair remaps carry no unit in
# their names, so they take one from their nets.
GATE = re.compile(r"^(_\d+_|remap\d+)$")
PHYSICAL_CLASSES = ("CORE SPACER", "CORE WELLTAP", "ENDCAP")

# Nets wider than this are selects, enables and resets that span units.
MAX_NET_CELLS = 40
CLOCK_PINS = {"CLK", "GCLK"}

LABEL_HEIGHT = 3.0
LEGEND_HEIGHT = 4.0
MARGIN = 6.0


def read_lef(lef_dir):
    sizes = {}
    classes = {}
    for path in sorted(glob.glob(os.path.join(lef_dir, "*.lef"))):
        name = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
            elif name and words[0] == "CLASS":
                classes[name] = " ".join(words[1:]).rstrip(" ;")
            elif name and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes, classes


def statements(stream):
    """Yield DEF statements of the current section, one string each."""
    text = []
    for line in stream:
        if line.startswith("END "):
            return
        text.append(line)
        if line.rstrip().endswith(";"):
            yield " ".join(text)
            text = []


def read_def(path):
    units = 1000.0
    die = None
    components = []
    nets = []
    with open(path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                die = [value / units for value in numbers[:4]]
            elif line.startswith("COMPONENTS"):
                for text in statements(stream):
                    match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|COVER)\s+"
                                     r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", text)
                    if match:
                        name, master, x, y, orient = match.groups()
                        components.append((name, master, int(x) / units, int(y) / units, orient))
            elif line.startswith("NETS"):
                nets = read_nets(stream)
    if die is None or not components:
        sys.exit("unit_picture: FAIL no die area or no placed components in %s" % path)
    return die, components, nets


def read_nets(stream):
    """Instances on each signal net, from the connections before the first '+'."""
    nets = []
    cells = None
    connecting = False
    clock = False
    for line in stream:
        if line.startswith("END NETS"):
            break
        stripped = line.lstrip()
        if stripped.startswith("- "):
            cells = set()
            connecting = True
            clock = False
            words = stripped.split(None, 2)
            stripped = words[2] if len(words) > 2 else ""
        if connecting:
            head, plus, tail = stripped.partition("+")
            for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
                if instance != "PIN" and pin not in CLOCK_PINS:
                    cells.add(instance)
            if plus:
                connecting = False
                clock = "USE CLOCK" in tail
        elif "+ USE CLOCK" in stripped:
            clock = True
        if stripped.rstrip().endswith(";") and cells is not None:
            if not clock and 1 < len(cells) <= MAX_NET_CELLS:
                nets.append(cells)
            cells = None
    return nets


def unit_of(name):
    for part in name.replace("\\", "").split(".")[:-1]:
        if part in UNIT_NAMES:
            return part
    return None


def attribute(names, nets):
    """Give each gate the unit that most of its net neighbours hold."""
    order = {name: index for index, (name, _) in enumerate(UNITS)}
    index = {name: number for number, name in enumerate(names)}
    units = [unit_of(name) for name in names]
    open_cells = {number for number, unit in enumerate(units) if unit is None}
    net_cells = [[index[name] for name in cells if name in index] for cells in nets]
    cell_nets = collections.defaultdict(list)
    for number, cells in enumerate(net_cells):
        for cell in cells:
            if cell in open_cells:
                cell_nets[cell].append(number)

    # Grow the units one net at a time
    rounds = 0
    while True:
        found = {}
        for cell in open_cells:
            votes = collections.Counter()
            for net in cell_nets[cell]:
                for other in net_cells[net]:
                    if units[other] is not None:
                        votes[units[other]] += 1
            if votes:
                found[cell] = min(votes, key=lambda unit: (-votes[unit], order[unit]))
        if not found:
            break
        for cell, unit in found.items():
            units[cell] = unit
        open_cells -= set(found)
        rounds += 1
    return units, rounds


def write_label(shapes, text, x, y, height, rotate=False, centre=True):
    place = db.DText(text, db.DTrans(db.DTrans.R90 if rotate else db.DTrans.R0, db.DVector(x, y)))
    place.size = height
    place.halign = db.HAlign.HAlignCenter if centre else db.HAlign.HAlignLeft
    place.valign = db.VAlign.VAlignCenter
    shapes.insert(place)


def main():
    parser = argparse.ArgumentParser(description="Draw the placed cells of each unit")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1600)
    args = parser.parse_args()

    # Read the libraries and the layout
    print("unit_picture: reading LEF sizes from %s" % args.lef_dir)
    sizes, classes = read_lef(args.lef_dir)
    print("unit_picture: reading %s" % args.def_path)
    die, components, nets = read_def(args.def_path)
    print("unit_picture: %d components, %d signal nets of %d cells or fewer"
          % (len(components), len(nets), MAX_NET_CELLS))

    # Sort the components
    macros = []
    cells = []
    for name, master, x, y, orient in components:
        if master not in sizes:
            sys.exit("unit_picture: FAIL no LEF size for %s (%s)" % (master, name))
        kind = classes.get(master, "")
        if kind.startswith(PHYSICAL_CLASSES):
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = (x, y, x + width, y + height)
        if kind.startswith("BLOCK"):
            macros.append((name, master, box))
        else:
            cells.append((name, box))
    names = [name for name, _ in cells]
    print("unit_picture: %d logic cells, %d macros" % (len(cells), len(macros)))
    if len(macros) != 8:
        sys.exit("unit_picture: FAIL expected 8 macros, found %d" % len(macros))

    # Attribute the gates
    # Repair, hold and clock buffers keep their own names and stay grey, but
    # they still pass votes between the gates on either side of them.
    found, rounds = attribute(names, nets)
    colour_of = {}
    counts = collections.Counter()
    by_name = collections.Counter()
    for number, name in enumerate(names):
        plain = name.replace("\\", "")
        if unit_of(plain):
            unit = unit_of(plain)
            by_name[unit] += 1
        elif GATE.match(plain) and found[number]:
            unit = found[number]
        else:
            unit = OTHER
        colour_of[name] = unit
        counts[unit] += 1
    loose = sum(1 for number, name in enumerate(names) if GATE.match(name) and not found[number])
    print("unit_picture: gates attributed in %d rounds, %d gates without a unit" % (rounds, loose))
    for unit, _ in UNITS:
        print("unit_picture: %-14s %6d cells, %5d of them by name" % (unit, counts[unit], by_name[unit]))
    print("unit_picture: %-14s %6d cells" % (OTHER, counts[OTHER]))
    for unit, _ in UNITS:
        if counts[unit] == 0:
            sys.exit("unit_picture: FAIL no cells found for %s" % unit)

    # Build the drawing
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("unit_picture")
    layers = {}
    for number, (unit, _) in enumerate(UNITS + [(OTHER, OTHER_COLOUR)]):
        layers[unit] = layout.layer(number + 1, 0)
    outline_layer = layout.layer(100, 0)
    text_layer = layout.layer(101, 0)

    def frame(x1, y1, x2, y2):
        corners = [db.DPoint(x1, y1), db.DPoint(x2, y1), db.DPoint(x2, y2), db.DPoint(x1, y2), db.DPoint(x1, y1)]
        return db.DPath(corners, 0.6)

    # Draw the cells, grey first
    for name, (x1, y1, x2, y2) in sorted(cells, key=lambda cell: colour_of[cell[0]] != OTHER):
        top.shapes(layers[colour_of[name]]).insert(db.DBox(x1, y1, x2, y2))

    # Outline and label the macros
    # A label runs along a macro that is more than twice as tall as wide.
    for name, master, (x1, y1, x2, y2) in macros:
        parts = name.replace("\\", "").split(".")
        title = parts[-2] if len(parts) > 1 else parts[-1]
        top.shapes(outline_layer).insert(frame(x1, y1, x2, y2))
        write_label(top.shapes(text_layer), title, (x1 + x2) / 2, (y1 + y2) / 2, LABEL_HEIGHT,
                    rotate=(y2 - y1) > 2 * (x2 - x1))

    # Outline the die
    die_x1, die_y1, die_x2, die_y2 = die
    top.shapes(outline_layer).insert(frame(die_x1, die_y1, die_x2, die_y2))

    # Add the legend
    legend_x = die_x2 + MARGIN
    legend_y = die_y2 - LEGEND_HEIGHT
    captions = []
    for unit in [name for name, _ in UNITS] + [OTHER]:
        top.shapes(layers[unit]).insert(db.DBox(legend_x, legend_y, legend_x + LEGEND_HEIGHT, legend_y + LEGEND_HEIGHT))
        caption = "%s  %d" % (unit, counts[unit])
        if unit == OTHER:
            caption = "clock tree, hold and repair buffers, top level  %d" % counts[unit]
        captions.append(caption)
        write_label(top.shapes(text_layer), caption, legend_x + LEGEND_HEIGHT * 1.6, legend_y + LEGEND_HEIGHT / 2,
                    LEGEND_HEIGHT * 0.8, centre=False)
        legend_y -= LEGEND_HEIGHT * 2.2
    top.shapes(outline_layer).insert(frame(legend_x, legend_y, legend_x + LEGEND_HEIGHT, legend_y + LEGEND_HEIGHT))
    write_label(top.shapes(text_layer), "macro", legend_x + LEGEND_HEIGHT * 1.6, legend_y + LEGEND_HEIGHT / 2,
                LEGEND_HEIGHT * 0.8, centre=False)

    # Name the source
    source = "generated by scripts/unit_picture.py from %s" % os.path.basename(args.def_path)
    write_label(top.shapes(text_layer), source, legend_x, die_y1 + LEGEND_HEIGHT / 2, LEGEND_HEIGHT * 0.6,
                centre=False)
    captions.append(source)
    longest = max(len(caption) for caption in captions)
    legend_right = legend_x + LEGEND_HEIGHT * 2.0 + longest * 0.6 * LEGEND_HEIGHT

    # Render the picture
    # Solid fills keep the PNG small, because stipples defeat its compression.
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-font", "3")
    view.set_config("apply-text-trans", "true")
    view.set_config("text-color", "#000000")
    view.show_layout(layout, False)
    view.max_hier()
    colours = dict(UNITS)
    colours[OTHER] = OTHER_COLOUR
    for unit, layer in layers.items():
        node = lay.LayerPropertiesNode()
        node.source = "%d/0@1" % (layout.get_info(layer).layer)
        node.fill_color = colours[unit]
        node.frame_color = colours[unit]
        node.dither_pattern = 0
        view.insert_layer(view.end_layers(), node)
    for layer, width in ((outline_layer, 2), (text_layer, 1)):
        node = lay.LayerPropertiesNode()
        node.source = "%d/0@1" % (layout.get_info(layer).layer)
        node.fill_color = 0x000000
        node.frame_color = 0x000000
        node.dither_pattern = 0
        node.width = width
        view.insert_layer(view.end_layers(), node)
    extent = db.DBox(die_x1 - MARGIN, die_y1 - MARGIN, legend_right, die_y2 + MARGIN)
    height = int(round(args.width * extent.height() / extent.width()))
    view.zoom_box(extent)
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    view.save_image(args.out, args.width, height)
    size = os.path.getsize(args.out)
    print("unit_picture: wrote %s (%d x %d px, %d kB)" % (args.out, args.width, height, size // 1024))


if __name__ == "__main__":
    main()
