#!/usr/bin/env python3
import argparse
import math
import pathlib
import re
import sys

# KIT GRID
SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
CORE_MARGIN = 4 * ROW_HEIGHT                    # die edge to core

# ROW OF BLOCKS
# West to east. The west tiles are mirrored so that every tile takes the
# broadcast on its spine-facing edge.
WEST_TILES = ["u_tile3", "u_tile2", "u_tile1", "u_tile0"]
EAST_TILES = ["u_tile4", "u_tile5", "u_tile6", "u_tile7"]
CHANNEL_SITES = 74                              # about 4 um between neighbours
END_SITES = 74                                  # least die edge to the outer tiles

# The north strip carries the top clock trunk over every tile and the port
# buffers of the register-file pins. The south strip holds the lane pins' port
# buffers in eight rows beyond the tiles' 2 um row halo. About 770 BUFx2 meet
# each tile edge, a third of those rows over the tile's width, and the rest is
# left for hold buffers.
CLOCK_STRIP = 8.0
ROW_HALO = 2.0
PORT_BUFFER_ROWS = 8
SOUTH_STRIP = CORE_MARGIN + math.ceil(ROW_HALO / ROW_HEIGHT) * ROW_HEIGHT + PORT_BUFFER_ROWS * ROW_HEIGHT

# SPINE
# Synthesis of the top: 2,336 um2 of shared logic with 2,884 DFFHQNx1.
# The swap to SDFHx1 adds 0.0729 um2 a flop, and the kit has grown 8 to 24%
# from the scan netlist to routing, so we size the spine for the middle of
# that range at the tile's 52%, over the full core height.
SPINE_SYNTH_AREA = 2336.0
SPINE_FLOPS = 2884
SPINE_SCAN_AREA = SPINE_SYNTH_AREA + SPINE_FLOPS * (0.3645 - 0.2916)
GROWTH = 1.16
SPINE_UTILIZATION = 0.52

# BUMPS
# A 50 um grid fixed to the die origin, one 20 um pad in the middle of each
# cell that lies wholly on the die. Columns alternate VDD and VSS from the west.
BUMP_PITCH = 50.0
BUMP_SIZE = 20.0
BUMP_NETS = ["VDD", "VSS"]

# M9 straps under each pad, 1.6 um wide on a 4 um pitch, five to a pad. Each
# pad of a rail feeds about 5,000 um2, 14 to 18 mA at 2 to 2.5 W/mm2, and the
# wide M8 mesh below spreads it across the 100 um to the next pad column of
# the same rail.
M9_WIDTH = 1.6
M9_OFFSETS = [-8.0, -4.0, 0.0, 4.0, 8.0]


def fmt(value):
    return f"{value:.3f}"


def tile_size(lef):
    text = pathlib.Path(lef).read_text()
    match = re.search(r"MACRO\s+vcn_tile\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S)
    if not match:
        raise SystemExit(f"{lef} has no vcn_tile macro with a SIZE")
    return float(match.group(1)), float(match.group(2))


class Floorplan:
    def __init__(self, tile_width, tile_height):
        self.tile_width = tile_width
        self.tile_height = tile_height
        self.channel = CHANNEL_SITES * SITE_WIDTH
        self.end = END_SITES * SITE_WIDTH

        core_height = self.die_height() - 2 * CORE_MARGIN
        spine_width = SPINE_SCAN_AREA * GROWTH / SPINE_UTILIZATION / core_height
        self.spine_width = math.ceil(spine_width / SITE_WIDTH) * SITE_WIDTH

        # The die is a whole number of bump cells wide, so that the outer pad
        # columns stand over the end tiles. At 714 um the last cell held no pad,
        # and the east tile drew its VDD from a column 90 um from the die edge
        # (3.19% in the flat run). The two end margins take up the difference.
        least = self.die_width()
        width = math.ceil(least / BUMP_PITCH) * BUMP_PITCH
        self.end += math.ceil((width - least) / 2 / SITE_WIDTH) * SITE_WIDTH

    def die_height(self):
        height = SOUTH_STRIP + self.tile_height + CLOCK_STRIP
        return math.ceil(height / ROW_HEIGHT) * ROW_HEIGHT

    def die_width(self):
        tiles = len(WEST_TILES) + len(EAST_TILES)
        channels = tiles                        # seven between tiles, one more for the spine
        return 2 * self.end + tiles * self.tile_width + channels * self.channel + self.spine_width

    def tiles(self):
        step = self.tile_width + self.channel
        places = []
        x = self.end
        for name in WEST_TILES:
            places.append((name, x, SOUTH_STRIP, "MY"))
            x += step
        spine_x = x
        x += self.spine_width + self.channel
        for name in EAST_TILES:
            places.append((name, x, SOUTH_STRIP, "R0"))
            x += step
        return places, spine_x

    def spine(self):
        _, x = self.tiles()
        return (x, CORE_MARGIN, x + self.spine_width, self.die_height() - CORE_MARGIN)

    def bumps(self):
        columns = int(self.die_width() // BUMP_PITCH)
        rows = int(self.die_height() // BUMP_PITCH)
        pads = []
        for column in range(columns):
            for row in range(rows):
                x = (column + 0.5) * BUMP_PITCH
                y = (row + 0.5) * BUMP_PITCH
                pads.append((BUMP_NETS[column % 2], x, y))
        return pads

    def m9_straps(self):
        straps = {net: [] for net in BUMP_NETS}
        for net, x, _ in self.bumps():
            for offset in M9_OFFSETS:
                centre = round(x + offset, 3)
                if centre not in straps[net]:
                    straps[net].append(centre)
        return straps

    def sources(self):
        points = {net: [] for net in BUMP_NETS}
        for net, x, y in self.bumps():
            for offset in M9_OFFSETS:
                points[net].append((x + offset, y))
        return points


def write_make(plan, path):
    width = plan.die_width()
    height = plan.die_height()
    lines = [
        f"export DIE_AREA = 0 0 {fmt(width)} {fmt(height)}",
        f"export CORE_AREA = {fmt(CORE_MARGIN)} {fmt(CORE_MARGIN)} "
        f"{fmt(width - CORE_MARGIN)} {fmt(height - CORE_MARGIN)}",
    ]
    path.write_text("\n".join(lines) + "\n")


def write_tcl(plan, path):
    places, _ = plan.tiles()
    lines = [f"set tile_places {{{' '.join(f'{n} {fmt(x)} {fmt(y)} {o}' for n, x, y, o in places)}}}"]
    lines.append(f"set spine_box {{{' '.join(fmt(v) for v in plan.spine())}}}")
    straps = plan.m9_straps()
    for net in BUMP_NETS:
        lines.append(f"set m9_straps({net}) {{{' '.join(fmt(x) for x in straps[net])}}}")
    lines.append(f"set m9_width {M9_WIDTH}")
    lines.append(f"set bump_size {BUMP_SIZE}")
    pads = " ".join(f"{{{net} {fmt(x)} {fmt(y)}}}" for net, x, y in plan.bumps())
    lines.append(f"set bumps {{{pads}}}")
    path.write_text("\n".join(lines) + "\n")


def write_sources(plan, path):
    lines = ["# Generated by flow/top/floorplan.py from the tile LEF; do not edit.", "[power]"]
    for net, points in plan.sources().items():
        body = ", ".join(f'["M9", {x:.3f}, {y:.3f}]' for x, y in points)
        lines.append(f"sources.{net} = [{body}]")
    path.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile-lef", required=True)
    parser.add_argument("--out", required=True, help="folder for floorplan.mk and floorplan.tcl")
    parser.add_argument("--sources", help="sign-off include with the bump source points")
    args = parser.parse_args()

    plan = Floorplan(*tile_size(args.tile_lef))
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    write_make(plan, out / "floorplan.mk")
    write_tcl(plan, out / "floorplan.tcl")
    if args.sources:
        write_sources(plan, pathlib.Path(args.sources))

    print(f"die {fmt(plan.die_width())} x {fmt(plan.die_height())} um, "
          f"tile {fmt(plan.tile_width)} x {fmt(plan.tile_height)}, spine {fmt(plan.spine_width)}, "
          f"channel {fmt(plan.channel)}, {len(plan.bumps())} bumps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
