#!/usr/bin/env python3
"""Write a floorplan that breaks most rules of the floorplan check."""

import os
import sys

UNITS = 1000
DIE = (0, 0, 200000, 120000)
MARGIN_X = 1728
MARGIN_Y = 1620

SETTINGS = """# Floorplan check case with wrong settings
set die_width 229.824
set die_height 154.440
set core_utilization 0.52
set core_aspect 1.5
set core_margin_x 1.728
set core_margin_y 1.62
set utilization_tolerance 0.005
set aspect_tolerance 0.01
set macro_spacing 2.0
set macro_edge_margin 2.0
set west_column {u_tri_bank0 u_tri_bank1 u_ray_bank0}
set east_column {u_ray_bank3 u_ray_bank2 u_ray_bank1}
set hit_banks {u_hit_bank0 u_hit_bank1}
set stream_layer M6
set stream_track_step 2
set reserved_layer M7
set reserved_period 3
set reserved_phase 0
set min_routing_layer M2
set max_routing_layer M8
"""

# Macros: name, master, x, y, orientation
# The second staging bank overlaps the first, ray bank 0 faces the west
# edge, ray bank 2 stands 1 um under ray bank 3, and a hit bank leaves the core.
MACROS = [
    ("u_tri_staging.u_tri_bank0.u_macro", "fakeram7_64x256", 1728, 50000, "FN"),
    ("u_tri_staging.u_tri_bank1.u_macro", "fakeram7_64x256", 1728, 20000, "FN"),
    ("u_ray_store.u_ray_bank0.u_macro", "fakeram7_64x256", 40000, 1632, "N"),
    ("u_ray_store.u_ray_bank3.u_macro", "fakeram7_64x256", 165022, 51840, "N"),
    ("u_ray_store.u_ray_bank2.u_macro", "fakeram7_64x256", 165022, 4032, "N"),
    ("u_ray_store.u_ray_bank1.u_macro", "fakeram7_64x256", 120000, 1632, "N"),
    ("u_hit_update.u_hit_bank0.u_macro", "fakeregfile_128x64", 90000, 1632, "FN"),
    ("u_hit_update.u_hit_bank1.u_macro", "fakeregfile_128x64", 195000, 1632, "N"),
]

# Cells: a plain flop that the scan swap missed and a scan flop whose enable
# is tied off
CELLS = [
    ("plain_flop", "DFFHQNx1_ASAP7_75t_L", 60000, 60000),
    ("scan_flop", "SDFHx1_ASAP7_75t_L", 62000, 60000),
    ("tie", "TIELOx1_ASAP7_75t_L", 64000, 60000),
]

# Pins: name, direction, layer, x, y
# The stream twins sit at different offsets and launch_valid is on the north.
PINS = [
    ("tri_in_valid", "INPUT", "M6", 250, 50016),
    ("tri_out_valid", "OUTPUT", "M6", 199750, 50080),
    ("launch_valid", "INPUT", "M5", 100020, 99750),
    ("scan_en", "INPUT", "M5", 100500, 99750),
]


def main():
    folder = sys.argv[1] if len(sys.argv) > 1 else os.path.dirname(os.path.abspath(__file__))
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, "settings.tcl"), "w") as settings:
        settings.write(SETTINGS)
    lines = ["VERSION 5.8 ;", "DIVIDERCHAR \"/\" ;", "BUSBITCHARS \"[]\" ;", "DESIGN kunene_rti ;",
             "UNITS DISTANCE MICRONS %d ;" % UNITS, "DIEAREA ( %d %d ) ( %d %d ) ;" % DIE]
    tracks = (DIE[2] - 16) // 64 + 1
    lines.append("TRACKS X 16 DO %d STEP 64 LAYER M7 ;" % tracks)
    lines.append("TRACKS Y 16 DO %d STEP 64 LAYER M6 ;" % ((DIE[3] - 16) // 64 + 1))
    lines.append("COMPONENTS %d ;" % (len(MACROS) + len(CELLS)))
    for name, master, x, y, orient in MACROS:
        lines.append("    - %s %s + FIXED ( %d %d ) %s ;" % (name, master, x, y, orient))
    for name, master, x, y in CELLS:
        lines.append("    - %s %s + PLACED ( %d %d ) N ;" % (name, master, x, y))
    lines.append("END COMPONENTS")
    lines.append("PINS %d ;" % len(PINS))
    for name, direction, layer, x, y in PINS:
        lines.append("    - %s + NET %s + DIRECTION %s + USE SIGNAL" % (name, name, direction))
        lines.append("      + PORT")
        lines.append("        + LAYER %s ( -16 -250 ) ( 16 250 )" % layer)
        lines.append("        + FIXED ( %d %d ) N ;" % (x, y))
    lines.append("END PINS")
    # Block only every sixth M7 track, half of the reserved ones
    reserved = [index for index in range(tracks) if index % 6 == 0]
    lines.append("BLOCKAGES %d ;" % len(reserved))
    for index in reserved:
        x = 16 + 64 * index
        lines.append("    - LAYER M7 RECT ( %d %d ) ( %d %d ) ;" % (x - 16, DIE[1], x + 16, DIE[3]))
    lines.append("END BLOCKAGES")
    # Put one M7 strap on a reserved track
    lines.append("SPECIALNETS 1 ;")
    lines.append("    - VDD ( * VDD ) + USE POWER")
    lines.append("      + ROUTED M7 32 + SHAPE STRIPE ( 5776 %d ) ( 5776 %d ) ;" % (MARGIN_Y, DIE[3] - MARGIN_Y))
    lines.append("END SPECIALNETS")
    lines.append("NETS 3 ;")
    lines.append("    - scan_en ( PIN scan_en ) ( plain_flop D ) ;")
    lines.append("    - zero ( tie L ) ( scan_flop SE ) ( scan_flop SI ) ;")
    lines.append("    - launch_valid ( PIN launch_valid ) ( scan_flop D ) ;")
    lines.append("END NETS")
    lines.append("END DESIGN")
    with open(os.path.join(folder, "bad.def"), "w") as output:
        output.write("\n".join(lines) + "\n")
    print("generate: wrote settings.tcl and bad.def in %s" % folder)


if __name__ == "__main__":
    main()
