#!/usr/bin/env python3
import argparse
import math
import re
import sys

# KIT GRID
SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
MARGIN = 1.08                                   # die edge to core, four rows
PIN_LENGTH = 0.2
TRACKS = {                                      # layer: (offset, pitch, width)
    "M3": (0.009, 0.036, 0.018),
    "M4": (0.012, 0.048, 0.024),
}

# SIZE
# First synthesis of the tile: 2,994 um2 with 4,640 DFFHQNx1. The swap to
# SDFHx1 adds 0.0729 um2 a flop. Routed tiles grew 19 and 21% from the scan
# netlist, taps, clock tree and 2,200 to 2,850 hold buffers included, and
# landed at 53.1 and 52.3%. Sized for 22%, the tile of run r09 grew 22.1% and
# landed at 52.02% in 381 rows, so we size for 22.5%, which gives one more
# pair of rows (383).
SYNTH_AREA = 2994.0
FLOPS = 4640
SCAN_AREA = SYNTH_AREA + FLOPS * (0.3645 - 0.2916)
GROWTH = 1.225
ROUTED_UTILIZATION = 0.52

# The width is set by the 24 signal pins of each element column on the north
# and south edges. Each pin takes an M3 track with a free track beside it, 48
# of the 66 tracks of a column, and the rest between columns take the clock
# and scan pins.
CORE_SITES = 1408
CORE_WIDTH = CORE_SITES * SITE_WIDTH
CORE_ROWS = math.ceil(SCAN_AREA * GROWTH / ROUTED_UTILIZATION / CORE_WIDTH / ROW_HEIGHT)
CORE_HEIGHT = CORE_ROWS * ROW_HEIGHT
DIE_WIDTH = CORE_WIDTH + 2 * MARGIN
DIE_HEIGHT = CORE_HEIGHT + 2 * MARGIN

# ELEMENT COLUMNS
# Column bits from the element bits, most significant first: e4 e2 e1 e0 e3.
# Pairs at distance 8 sit in neighbouring columns, so each registered group of
# three Benes stages spans at most 18 columns (stages 4 to 6: 1 + 16 + 1)
# instead of 32 in element order (8 + 16 + 8), for the same total wire.
ELEMENTS = 32
BYTE = 8


def column_of(element):
    bit = [(element >> n) & 1 for n in range(5)]
    return bit[4] << 4 | bit[2] << 3 | bit[1] << 2 | bit[0] << 1 | bit[3]


COLUMN_WIDTH = CORE_WIDTH / ELEMENTS
SLOTS = 24                                      # data pins of a column on each edge
SLOT_PITCH = 2 * TRACKS["M3"][1]
CHAINS = 8                                      # per tile, one scan_in and scan_out each

# BROADCAST FIELDS, from the north edge down
# Port select and hold serve the input register and forward gates under the
# north pins, settings and return control the middle rows, and the bank write,
# take and reset vectors the banks above the south pins.
BC_FIELDS = [
    ("BC_SEL", 385, 1),
    ("BC_HOLD", 384, 1),
    ("BC_FWD_SET", 0, 144),
    ("BC_RET_SET", 144, 144),
    ("BC_RET_MASK", 288, 32),
    ("BC_RET_MOVE", 386, 1),
    ("BC_WRITE", 320, 32),
    ("BC_TAKE", 352, 32),
    ("BC_RST", 387, 1),
]
BC_WIDTH = 388

NORTH_BUSES = {"iss0_data": 0, "iss1_data": 1, "ret_data": 2}
SOUTH_BUSES = {"lane_op_data_a": 0, "lane_op_data_b": 1, "lane_res_data": 2}


def fmt(value):
    return f"{value:.3f}"


def die_area():
    return f"0 0 {fmt(DIE_WIDTH)} {fmt(DIE_HEIGHT)}"


def core_area():
    return f"{fmt(MARGIN)} {fmt(MARGIN)} {fmt(MARGIN + CORE_WIDTH)} {fmt(MARGIN + CORE_HEIGHT)}"


# Track slots of one die edge, with a free track kept beside every pin
class Edge:
    def __init__(self):
        self.used = {}

    def take(self, layer, coordinate):
        offset, pitch, _ = TRACKS[layer]
        used = self.used.setdefault(layer, set())
        start = round((coordinate - offset) / pitch)
        for step in range(0, 10000):
            for track in (start + step, start - step):
                if track < 0 or {track - 1, track, track + 1} & used:
                    continue
                used.add(track)
                return offset + track * pitch
        raise SystemExit(f"no free {layer} track near {coordinate}")


def broadcast_heights():
    order = []
    for _, first, width in BC_FIELDS:
        order.extend(range(first, first + width))
    if sorted(order) != list(range(BC_WIDTH)):
        raise SystemExit("broadcast field table does not cover every bit once")
    step = CORE_HEIGHT / BC_WIDTH
    top = MARGIN + CORE_HEIGHT
    return {bit: top - (rank + 0.5) * step for rank, bit in enumerate(order)}


def pin_plan(names):
    north, south, west, east = Edge(), Edge(), Edge(), Edge()
    heights = broadcast_heights()
    placed = []
    unknown = []

    def place(name, edge, layer, x, y):
        width = TRACKS[layer][2]
        if edge in (north, south):
            x = edge.take(layer, x)
            size = (width, PIN_LENGTH)
        else:
            y = edge.take(layer, y)
            size = (PIN_LENGTH, width)
        placed.append((name, layer, x, y, size))

    # Every north and south pin is on M3. The west tiles are mirrored at the
    # top, and no tile position there puts both the M3 and the M5 grid of a
    # mirrored tile on the top's tracks.
    # Signal pins first, then the test and clock pins between them
    ordered = sorted(names, key=lambda name: not re.match(r"(iss|ret|lane)", name))
    for name in ordered:
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        bus, index = (match.group(1), int(match.group(2))) if match else (name, None)
        if bus in NORTH_BUSES or bus in SOUTH_BUSES:
            element, bit = divmod(index, BYTE)
            order = NORTH_BUSES.get(bus, SOUTH_BUSES.get(bus))
            slot = bit * 3 + order
            centre = MARGIN + (column_of(element) + 0.5) * COLUMN_WIDTH
            x = centre + (slot - (SLOTS - 1) / 2) * SLOT_PITCH
            if bus in NORTH_BUSES:
                place(name, north, "M3", x, DIE_HEIGHT)
            else:
                place(name, south, "M3", x, 0.0)
        elif bus == "bcast_in":
            place(name, west, "M4", 0.0, heights[index])
        elif bus == "bcast_out":
            place(name, east, "M4", DIE_WIDTH, heights[index])
        elif name == "clk":
            place(name, north, "M3", DIE_WIDTH / 2, DIE_HEIGHT)
        elif name == "scan_en":
            place(name, north, "M3", DIE_WIDTH / 2 + 1.0, DIE_HEIGHT)
        elif bus in ("scan_in", "scan_out"):
            quarter = 0.25 if bus == "scan_in" else 0.75
            x = MARGIN + (index + quarter) * CORE_WIDTH / CHAINS
            place(name, north, "M3", x, DIE_HEIGHT)
        else:
            unknown.append(name)

    if unknown:
        raise SystemExit("no edge planned for ports: " + " ".join(unknown))

    # Matching heights across the tile, so a mirrored neighbour's pins face these
    inputs = {int(n[9:-1]): y for n, _, _, y, _ in placed if n.startswith("bcast_in[")}
    outputs = {int(n[10:-1]): y for n, _, _, y, _ in placed if n.startswith("bcast_out[")}
    if inputs != outputs:
        raise SystemExit("bcast_in and bcast_out pins are not at matching heights")
    return placed


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    commands.add_parser("die")
    commands.add_parser("core")
    pins = commands.add_parser("pins")
    pins.add_argument("ports")
    args = parser.parse_args()

    if args.command == "die":
        print(die_area())
    elif args.command == "core":
        print(core_area())
    elif args.command == "pins":
        with open(args.ports) as handle:
            names = handle.read().split()
        if not names:
            raise SystemExit(f"{args.ports} lists no ports")
        for name, layer, x, y, (width, height) in pin_plan(names):
            print(f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{fmt(x)} {fmt(y)}}} "
                  f"-pin_size {{{width} {height}}} -force_to_die_boundary")
    return 0


if __name__ == "__main__":
    sys.exit(main())
