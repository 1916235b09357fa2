#!/usr/bin/env python3
"""Book slice floorplan: slice outline, macro places and pin order.

The slice is laid out along its data flow. Ports and their registers sit
at the west edge, then the own-order array, then the eight level banks in
two columns of four with the level logic between them, then the four
order-table SRAMs in two columns of two around the compare channel, flush
with the north, south and east edges. Both macro kinds have every pin on
their west edge, so the column nearer the logic between a pair is mirrored.

With --die or --core the script prints that area for config.mk. Otherwise it reads
the ports of the synthesized netlist and writes the Tcl that places them
and the macros, which that Tcl finds in the database by master.
"""

import argparse
import re
import sys
from pathlib import Path

# Placement grid of the kit
SITE_WIDTH = 0.054
ROW_HEIGHT = 0.270
M4_PITCH, M4_OFFSET = 0.048, 0.012
M6_PITCH, M6_OFFSET = 0.064, 0.016

# Outline. The height is set by two 84 um SRAMs stacked with room for a row
# of pins between them. The width gives 53% utilization after scan
# insertion: the first synthesis of the slice came to 19,022 um2 of cells and
# macros with scan flops, and 3,788 sites by 650 rows make a 35,899 um2 core.
SITES = 3788
ROWS = 652
WIDTH = round(SITES * SITE_WIDTH, 3)
HEIGHT = round(ROWS * ROW_HEIGHT, 3)

# Channels between macro columns, wide enough for the logic that meets
# them and for about five hold buffers on every SRAM input
SRAM_CHANNEL = 24.0
BANK_CHANNEL = 22.0
TABLE_LOGIC = 24.0

# Cells and macros over the core, after scan insertion, aim at 53%. The
# placed slice must stay within this band, repair buffers included.
UTILIZATION_BAND = (0.50, 0.58)

# Rows start one row in from the north and south edges. A supply rail on
# the die edge itself would lie half outside, and pdngen would drop its vias.
CORE_INSET = ROW_HEIGHT

# Pins
PIN_LENGTH = 0.2
PIN_WIDTH = {"M4": 0.024, "M6": 0.032}
GROUP_GAP = 2.0
STRAP_CLEARANCE = 0.1

# West-edge pin groups in data-flow order, north to south. The clock pin
# sits alone at the middle of the edge, so that the slice tree is the same
# from either end and the top reaches the upper and lower pairs alike.
INPUT_GROUPS = [
    ("events", ["ev_valid", "ev_data", "ev_credit"]),
    ("notifies", ["nt_valid", "nt_data", "nt_credit"]),
]
OUTPUT_GROUPS = [
    ("level updates", ["lvl_valid", "lvl_data", "lvl_credit"]),
    ("queue-position updates", ["qpos_valid", "qpos_data", "qpos_credit"]),
    ("configuration", ["cfg_valid", "cfg_write", "cfg_addr", "cfg_wdata",
                       "cfg_ack", "cfg_err", "cfg_rdata", "stale_set", "init_done"]),
    ("control", ["rst_n", "scan_en", "test_mode", "scan_in", "scan_out"]),
]
CLOCK = "clk"


def lef_size(lef, macro):
    text = Path(lef).read_text()
    found = re.search(r"MACRO %s\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)" % macro, text, re.S)
    if not found:
        sys.exit(f"floorplan: no SIZE for {macro} in {lef}")
    return float(found.group(1)), float(found.group(2))


def snap_down(value, pitch, offset=0.0):
    return round(offset + int((value - offset) / pitch + 1e-9) * pitch, 3)


def netlist_ports(netlist, top):
    """Ports of the top module, each as its direction and list of bits."""
    text = Path(netlist).read_text()
    module = re.search(r"^module\s+%s\s*\((.*?)^endmodule" % re.escape(top), text, re.S | re.M)
    if not module:
        sys.exit(f"floorplan: no module {top} in {netlist}")
    ports = {}
    for direction, msb, lsb, name in re.findall(
            r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", module.group(1), re.M):
        if msb:
            low, high = sorted((int(msb), int(lsb)))
            ports[name] = (direction, [f"{name}[{bit}]" for bit in range(low, high + 1)])
        else:
            ports[name] = (direction, [name])
    return ports


def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def m6_straps(pdn_tcl):
    """Horizontal M6 supply pairs of the core grid, as (low, high) in y.

    pdngen centres the first strap of a pair at the offset from the core's
    south edge, and the second one width plus spacing above it.
    """
    text = Path(pdn_tcl).read_text()
    found = re.search(r"add_pdn_stripe\s+-grid\s+\S+\s+-layer\s+M6\s+-width\s+([\d.]+)\s+"
                      r"-spacing\s+([\d.]+)\s+-pitch\s+([\d.]+)\s+-offset\s+([\d.]+)", text)
    if not found:
        sys.exit(f"floorplan: no M6 strap in {pdn_tcl}")
    width, spacing, pitch, offset = (float(value) for value in found.groups())
    straps = []
    low = CORE_INSET + offset - width / 2
    while low < HEIGHT:
        straps.append((low, low + 2 * width + spacing))
        low += pitch
    return straps


def macro_places(ram_size, bank_size):
    """(x, y, orientation) slots, west column first, north first."""
    ram_width, ram_height = ram_size
    bank_width, bank_height = bank_size

    # Order-table SRAMs, flush with the north, south and east edges. A macro
    # sits on a multiple of the M4 pitch, so its pins fall on M4 tracks.
    ram_east = round(WIDTH - ram_width, 3)
    ram_west = round(ram_east - SRAM_CHANNEL - ram_width, 3)
    ram_north = snap_down(HEIGHT - ram_height, M4_PITCH)
    rams = [(ram_west, ram_north, "MY"), (ram_west, 0.0, "MY"),
            (ram_east, ram_north, "R0"), (ram_east, 0.0, "R0")]

    # Level banks, spread evenly over the height
    bank_east = round(ram_west - TABLE_LOGIC - bank_width, 3)
    bank_west = round(bank_east - BANK_CHANNEL - bank_width, 3)
    gap = (HEIGHT - 4 * bank_height) / 5
    rows = [snap_down(HEIGHT - (index + 1) * (gap + bank_height), M4_PITCH) for index in range(4)]
    banks = [(bank_west, y, "MY") for y in rows] + [(bank_east, y, "R0") for y in rows]

    return rams, banks


def pin_places(ports, straps):
    """(pin, layer, y) for every port bit on the west edge."""
    def bits(groups):
        ordered = []
        for label, names in groups:
            group = []
            for name in names:
                if name not in ports:
                    sys.exit(f"floorplan: port {name} of group {label} is not in the netlist")
                group.extend(reversed(ports[name][1]))
            ordered.append(group)
        return ordered

    def free_m6(y):
        return all(y + PIN_WIDTH["M6"] / 2 + STRAP_CLEARANCE <= low or
                   y - PIN_WIDTH["M6"] / 2 - STRAP_CLEARANCE >= high for low, high in straps)

    def spread(groups, top, bottom, used):
        places = []
        count = sum(len(group) for group in groups)
        span = top - bottom - GROUP_GAP * (len(groups) + 1)
        step = span / count
        y = top - GROUP_GAP
        for group in groups:
            for index, pin in enumerate(group):
                layer = "M4" if index % 2 == 0 else "M6"
                pitch, offset = (M4_PITCH, M4_OFFSET) if layer == "M4" else (M6_PITCH, M6_OFFSET)
                track = snap_down(y, pitch, offset)
                while (layer, track) in used or (layer == "M6" and not free_m6(track)):
                    track = round(track - pitch, 3)
                used.add((layer, track))
                places.append((pin, layer, track))
                y -= step
            y -= GROUP_GAP
        return places

    middle = snap_down(HEIGHT / 2, M6_PITCH, M6_OFFSET)
    while not free_m6(middle):
        middle = round(middle - M6_PITCH, 3)
    used = {("M6", middle)}
    places = [(CLOCK, "M6", middle)]
    places += spread(bits(INPUT_GROUPS), HEIGHT, middle + 1.0, used)
    places += spread(bits(OUTPUT_GROUPS), middle - 1.0, 0.0, used)

    listed = {pin for pin, _, _ in places}
    missing = [bit for _, names in ports.values() for bit in names if bit not in listed]
    if missing:
        sys.exit(f"floorplan: ports in no pin group: {' '.join(missing[:8])}")
    return places


def tcl_name(name):
    return "{" + name + "}"


def write_pins(path, places):
    with open(path, "w") as out:
        out.write("# West-edge pins, written by floorplan.py\n")
        for pin, layer, y in places:
            out.write(f"place_pin -pin_name {tcl_name(pin)} -layer {layer} "
                      f"-location {{0 {y:.3f}}} -pin_size {{{PIN_LENGTH} {PIN_WIDTH[layer]}}} "
                      f"-force_to_die_boundary\n")


def east_pocket(ram_size):
    """The gap between the two east SRAMs, closed by the die edge."""
    ram_width, ram_height = ram_size
    ram_north = snap_down(HEIGHT - ram_height, M4_PITCH)
    return (round(WIDTH - ram_width, 3), ram_height, WIDTH, ram_north)


def write_macros(path, rams, banks, pocket):
    with open(path, "w") as out:
        out.write("# Macro places, written by floorplan.py\n")
        out.write("# Instances of each master are found in the database and taken in name\n"
                  "# order, so way 0 and bank 0 get the first place of their lists.\n")
        out.write("proc place_macros { master places } {\n"
                  "  set found {}\n"
                  "  foreach inst [[ord::get_db_block] getInsts] {\n"
                  "    if { [[$inst getMaster] getName] eq $master } {\n"
                  "      lappend found [list [string map {\\\\ {}} [$inst getName]] $inst]\n"
                  "    }\n"
                  "  }\n"
                  "  if { [llength $found] != [llength $places] } {\n"
                  "    utl::error FLW 930 \"[llength $found] $master in the design, [llength $places] places\"\n"
                  "  }\n"
                  "  foreach entry [lsort -dictionary -index 0 $found] place $places {\n"
                  "    lassign $place x y orient\n"
                  "    set inst [lindex $entry 1]\n"
                  "    $inst setOrient $orient\n"
                  "    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]\n"
                  "    $inst setPlacementStatus FIRM\n"
                  "  }\n"
                  "}\n")
        for master, slots in (("fakeram_256x128", rams), ("fakeregfile_128x64", banks)):
            places = " ".join(f"{{{x:.3f} {y:.3f} {orient}}}" for x, y, orient in slots)
            out.write(f"place_macros {master} {{{places}}}\n")
        # Cells in the east pocket route out through its mouth, in front of
        # both SRAMs' pins, where r26's global route overflowed with the
        # pocket 37% full (r23: 4%). A soft blockage keeps the global placer
        # out of it.
        x0, y0, x1, y1 = pocket
        out.write("set pocket [odb::dbBlockage_create [ord::get_db_block] "
                  f"[ord::microns_to_dbu {x0:.3f}] [ord::microns_to_dbu {y0:.3f}] "
                  f"[ord::microns_to_dbu {x1:.3f}] [ord::microns_to_dbu {y1:.3f}]]\n")
        out.write("$pocket setSoft\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--die", action="store_true", help="print the die area and stop")
    parser.add_argument("--core", action="store_true", help="print the core area and stop")
    parser.add_argument("--netlist")
    parser.add_argument("--top", default="book_slice")
    parser.add_argument("--ram-lef")
    parser.add_argument("--bank-lef")
    parser.add_argument("--pdn")
    parser.add_argument("--pins-out")
    parser.add_argument("--macros-out")
    args = parser.parse_args()

    if args.die:
        print(f"0 0 {WIDTH:.3f} {HEIGHT:.3f}")
        return
    if args.core:
        print(f"0 {CORE_INSET:.3f} {WIDTH:.3f} {HEIGHT - CORE_INSET:.3f}")
        return

    ports = netlist_ports(args.netlist, args.top)
    ram_size = lef_size(args.ram_lef, "fakeram_256x128")
    rams, banks = macro_places(ram_size, lef_size(args.bank_lef, "fakeregfile_128x64"))
    write_pins(args.pins_out, pin_places(ports, m6_straps(args.pdn)))
    write_macros(args.macros_out, rams, banks, east_pocket(ram_size))


if __name__ == "__main__":
    main()
