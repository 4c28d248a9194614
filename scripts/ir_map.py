#!/usr/bin/env python3
import argparse
import math
import os
import re
import sys
import tomllib

import numpy

RAILS = ("VDD", "VSS")
COLUMNS = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
ORIENTATIONS = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX"}
SUPPLY_LINE = re.compile(r"^Supply voltage\s*:\s*(\S+)\s*V\s*$")
TOLERANCE_UM = 0.005
SUPPLY_TOLERANCE_V = 0.0005


class CannotRun(Exception):
    pass


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise CannotRun(f"cannot read {path}: {error.strerror}")


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise CannotRun(f"{where}: '{text}' is not a number")
    if not math.isfinite(value):
        raise CannotRun(f"{where}: '{text}' is not a finite number")
    return value


# VOLTAGE FILES

def read_voltages(path, rail):
    text = read_text(path)
    lines = text.split("\n")
    if lines and lines[-1] == "":
        lines.pop()
    else:
        raise CannotRun(f"{path}: the last line has no line end, so the file may be cut short")
    if not lines or lines[0].split(",") != COLUMNS:
        raise CannotRun(f"{path}: the header is not {','.join(COLUMNS)}")

    names, x, y, volts = [], [], [], []
    for line_number, line in enumerate(lines[1:], start=2):
        fields = line.split(",")
        where = f"{path} line {line_number}"
        if len(fields) != len(COLUMNS) or not fields[0] or not fields[1] or not fields[2]:
            raise CannotRun(f"{where}: line not understood: '{line[:80]}'")
        if fields[1] != rail:
            raise CannotRun(f"{where}: terminal {fields[1]} of {fields[0]} in the file of {rail}")
        names.append(fields[0])
        x.append(number(fields[3], where))
        y.append(number(fields[4], where))
        volts.append(number(fields[5], where))
    if not names:
        raise CannotRun(f"{path}: no rows, so the net is empty")
    return {"names": numpy.array(names, dtype=object), "x": numpy.array(x), "y": numpy.array(y),
            "volts": numpy.array(volts)}


def stated_supply(log_path):
    if not os.path.exists(log_path):
        return None
    for line in read_text(log_path).splitlines():
        match = SUPPLY_LINE.match(line.strip())
        if match:
            return number(match.group(1), log_path)
    return None


# TILE ABSTRACT
# The macro's size and the rectangles of its supply pins on the pin layer

def read_lef(path, master, pin_layer):
    text = read_text(path)
    macro = re.search(rf"^MACRO {master}$(.*?)^END {master}$", text, re.M | re.S)
    if not macro:
        raise CannotRun(f"{path}: no MACRO {master}")
    size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", macro.group(1), re.M)
    if not size:
        raise CannotRun(f"{path}: MACRO {master} has no SIZE")
    origin = re.search(r"^\s*ORIGIN (\S+) (\S+) ;", macro.group(1), re.M)
    if origin and (number(origin.group(1), path) or number(origin.group(2), path)):
        raise CannotRun(f"{path}: the macro origin is not 0 0")

    straps = {}
    for rail in RAILS:
        pin = re.search(rf"^\s*PIN {rail}$(.*?)^\s*END {rail}$", macro.group(1), re.M | re.S)
        layer = None
        straps[rail] = []
        for words in (line.split() for line in (pin.group(1).splitlines() if pin else [])):
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif layer == pin_layer and words[:1] == ["RECT"] and len(words) == 6 and words[5] == ";":
                x1, y1, x2, y2 = (number(word, path) for word in words[1:5])
                straps[rail].append((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
            elif layer == pin_layer and words[:1] in (["RECT"], ["POLYGON"], ["VIA"]):
                raise CannotRun(f"{path}: '{' '.join(words)}' in pin {rail} is not read")
        if not straps[rail]:
            raise CannotRun(f"{path}: pin {rail} of {master} has no shape on {pin_layer}")
        straps[rail] = numpy.array(straps[rail])
    return (number(size.group(1), path), number(size.group(2), path)), straps


# TOP PLACEMENT

def read_def_placements(path, master):
    try:
        text = read_text(path)
    except UnicodeDecodeError:
        raise CannotRun(f"{path} is not a text DEF")
    units = re.search(r"^UNITS DISTANCE MICRONS (\S+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \) ;", text, re.M)
    components = re.search(r"^COMPONENTS \d+ ;$(.*?)^END COMPONENTS$", text, re.M | re.S)
    if not units or not die or not components:
        raise CannotRun(f"{path}: no UNITS DISTANCE MICRONS, rectangular DIEAREA or COMPONENTS section")
    micron = number(units.group(1), path)

    placements = {}
    for name, rest in re.findall(rf"^\s*- (\S+) {master}\b([^;]*);", components.group(1), re.M):
        placed = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (\S+) (\S+) \) (\S+)", rest)
        if not placed:
            raise CannotRun(f"{path}: {name} is not placed")
        if placed.group(3) not in ORIENTATIONS:
            raise CannotRun(f"{path}: {name} is placed {placed.group(3)}, and only N, FN, S and FS are read")
        placements[name] = (number(placed.group(1), path) / micron, number(placed.group(2), path) / micron,
                            placed.group(3))
    if not placements:
        raise CannotRun(f"{path}: no component of {master}")
    return placements, [number(value, path) / micron for value in die.groups()]


def to_top(x, y, placement, size):
    origin_x, origin_y, orientation = placement
    width, height = size
    if orientation in ("FN", "S"):
        x = width - x
    if orientation in ("S", "FS"):
        y = height - y
    return origin_x + x, origin_y + y


def placed_box(placement, size):
    corners = [to_top(x, y, placement, size) for x, y in ((0, 0), size)]
    low_x, high_x = sorted(corner[0] for corner in corners)
    low_y, high_y = sorted(corner[1] for corner in corners)
    return low_x, low_y, high_x, high_y


# NEAREST PIN STRAP

def nearest_strap_points(x, y, straps):
    best_distance = numpy.full(x.shape, numpy.inf)
    point_x = numpy.zeros(x.shape)
    point_y = numpy.zeros(y.shape)
    for x1, y1, x2, y2 in straps:
        on_x = numpy.clip(x, x1, x2)
        on_y = numpy.clip(y, y1, y2)
        distance = numpy.hypot(x - on_x, y - on_y)
        closer = distance < best_distance
        best_distance[closer] = distance[closer]
        point_x[closer] = on_x[closer]
        point_y[closer] = on_y[closer]
    return point_x, point_y


def nearest_node_drop(point_x, point_y, node_x, node_y, node_drop):
    result = numpy.empty(point_x.shape)
    step = max(1, 2_000_000 // len(node_x))
    for start in range(0, len(point_x), step):
        stop = start + step
        distance = (point_x[start:stop, None] - node_x[None, :]) ** 2 \
            + (point_y[start:stop, None] - node_y[None, :]) ** 2
        result[start:stop] = node_drop[numpy.argmin(distance, axis=1)]
    return result


# ANALYSIS

def limit_of(path):
    try:
        return float(tomllib.loads(read_text(path))["limits"]["ir_drop_pct"])
    except (tomllib.TOMLDecodeError, KeyError, TypeError, ValueError):
        raise CannotRun(f"{path}: no [limits] ir_drop_pct")


def drop_of(rail, volts, supply):
    return supply - volts if rail == "VDD" else volts


def analyse(args):
    size, straps = read_lef(args.tile_lef, args.tile_master, args.pin_layer)
    placements, die = read_def_placements(args.top_def, args.tile_master)
    if args.instances:
        missing = [name for name in args.instances if name not in placements]
        if missing:
            raise CannotRun(f"{args.top_def}: no placed {args.tile_master} named {', '.join(missing)}")
        placements = {name: placements[name] for name in args.instances}

    for name, placement in placements.items():
        low_x, low_y, high_x, high_y = placed_box(placement, size)
        if low_x < die[0] - TOLERANCE_UM or low_y < die[1] - TOLERANCE_UM \
                or high_x > die[2] + TOLERANCE_UM or high_y > die[3] + TOLERANCE_UM:
            raise CannotRun(f"{name} at {low_x:.3f} {low_y:.3f} to {high_x:.3f} {high_y:.3f} lies outside the die")

    tile = {}
    top = {}
    for rail in RAILS:
        tile[rail] = read_voltages(os.path.join(args.tile_ir, f"{rail}.voltage.csv"), rail)
        top[rail] = read_voltages(os.path.join(args.top_ir, f"{rail}.voltage.csv"), rail)
        outside = (tile[rail]["x"] < -TOLERANCE_UM) | (tile[rail]["x"] > size[0] + TOLERANCE_UM) \
            | (tile[rail]["y"] < -TOLERANCE_UM) | (tile[rail]["y"] > size[1] + TOLERANCE_UM)
        if outside.any():
            index = int(numpy.argmax(outside))
            raise CannotRun(f"{args.tile_ir}/{rail}.voltage.csv: {tile[rail]['names'][index]} at "
                            f"{tile[rail]['x'][index]:.3f} {tile[rail]['y'][index]:.3f} lies outside the "
                            f"{size[0]} x {size[1]} um abstract")

    # Supply, which the sign-off logs must state alike if they state it
    supply = args.supply
    stated = []
    for level, folder in (("tile", args.tile_ir), ("top", args.top_ir)):
        value = stated_supply(os.path.join(folder, "VDD.log"))
        if value is not None and abs(value - supply) > SUPPLY_TOLERANCE_V:
            raise CannotRun(f"the {level}'s VDD.log states a supply of {value} V, not {supply} V")
        stated.append(f"{value:.3f} V" if value is not None else "none")
    notes = [f"supply {supply:.3f} V, given as an argument; the tile's VDD.log states {stated[0]}, "
             f"the top's {stated[1]}"]

    for rail in RAILS:
        for level, data, folder in (("tile", tile[rail], args.tile_ir), ("top", top[rail], args.top_ir)):
            drop = drop_of(rail, data["volts"], supply)
            if drop.min() < -SUPPLY_TOLERANCE_V:
                index = int(numpy.argmin(drop))
                raise CannotRun(f"{folder}/{rail}.voltage.csv: {data['names'][index]} reads "
                                f"{data['volts'][index]} V, beyond the {supply} V supply or below ground")
            share = limit_of(args.tile_limits if level == "tile" else args.top_limits)
            notes.append(f"own worst drop of the {level} on {rail} {1000 * drop.max():.2f} mV "
                         f"({100 * drop.max() / supply:.3f}%), against its share of {share:.2f}%")

    results = []
    maps = {}
    for rail in RAILS:
        tile_drop = drop_of(rail, tile[rail]["volts"], supply)
        strap_x, strap_y = nearest_strap_points(tile[rail]["x"], tile[rail]["y"], straps[rail])
        for name, placement in placements.items():
            rows = top[rail]["names"] == name
            if not rows.any():
                raise CannotRun(f"{args.top_ir}/{rail}.voltage.csv: no row for {name}")
            node_x = top[rail]["x"][rows]
            node_y = top[rail]["y"][rows]
            low_x, low_y, high_x, high_y = placed_box(placement, size)
            if ((node_x < low_x - TOLERANCE_UM) | (node_x > high_x + TOLERANCE_UM)
                    | (node_y < low_y - TOLERANCE_UM) | (node_y > high_y + TOLERANCE_UM)).any():
                raise CannotRun(f"{args.top_ir}/{rail}.voltage.csv: a row of {name} lies outside its placement "
                                f"in {args.top_def}")
            node_drop = drop_of(rail, top[rail]["volts"][rows], supply)

            point_x, point_y = to_top(strap_x, strap_y, placement, size)
            top_drop = nearest_node_drop(point_x, point_y, node_x, node_y, node_drop)
            total = top_drop + tile_drop
            worst = int(numpy.argmax(total))
            cell_x, cell_y = to_top(tile[rail]["x"], tile[rail]["y"], placement, size)
            maps[(name, rail)] = (cell_x, cell_y, total)
            results.append({
                "instance": name, "orientation": ORIENTATIONS[placement[2]], "rail": rail,
                "nodes": int(rows.sum()),
                "worst_mv": 1000 * total[worst], "worst_pct": 100 * total[worst] / supply,
                "top_mv": 1000 * top_drop[worst], "tile_mv": 1000 * tile_drop[worst],
                "top_range_mv": (1000 * top_drop.min(), 1000 * top_drop.max()),
                "tile_x": tile[rail]["x"][worst], "tile_y": tile[rail]["y"][worst],
                "top_x": cell_x[worst], "top_y": cell_y[worst], "cell": tile[rail]["names"][worst],
            })
    return supply, notes, results, maps, placements, size, die


# TABLE

def write_table(path, verdict, lines):
    text = "\n".join([verdict] + lines) + "\n"
    with open(path, "w") as handle:
        handle.write(text)
    sys.stdout.write(text)


def table_lines(args, supply, notes, results):
    limit_mv = supply * args.limit_pct * 10
    lines = [
        f"Generated by scripts/ir_map.py from {args.tile_ir}, {args.top_ir}, {args.top_def} and {args.tile_lef}.",
        f"Drop per tile instance = top drop at the nearest {args.pin_layer} pin strap of the rail, taken from the "
        "nearest row of that instance in the top's file, + the tile's own drop at the cell.",
        "The sum leaves out drop along the tile's pins between the top's straps, which neither run sees "
        "(design review, R13).",
        f"limit {args.limit_pct:.2f}% of supply = {limit_mv:.2f} mV per rail and instance",
    ] + notes + [""]
    header = ("instance", "orient", "rail", "worst_mV", "pct", "top_mV", "tile_mV", "top_nodes",
              "top_range_mV", "tile_x_um", "tile_y_um", "top_x_um", "top_y_um", "cell")
    rows = [header]
    for result in results:
        rows.append((
            result["instance"], result["orientation"], result["rail"], f"{result['worst_mv']:.2f}",
            f"{result['worst_pct']:.3f}", f"{result['top_mv']:.2f}", f"{result['tile_mv']:.2f}",
            str(result["nodes"]), "{:.2f}-{:.2f}".format(*result["top_range_mv"]),
            f"{result['tile_x']:.3f}", f"{result['tile_y']:.3f}", f"{result['top_x']:.3f}", f"{result['top_y']:.3f}",
            result["cell"]))
    lines += aligned(rows)
    return held_to_limit(results, supply, args.limit_pct, lines)


def aligned(rows):
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    return ["  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip() for row in rows]


# The verdict, with the results over the limit appended to the table
def held_to_limit(results, supply, limit_pct, lines):
    over = [result for result in results if result["worst_pct"] > limit_pct]
    if over:
        lines.append("")
        lines += [f"over the limit: {result['instance']} {result['rail']} {result['worst_mv']:.2f} mV "
                  f"({result['worst_pct']:.3f}%)" for result in over]
    worst = max(results, key=lambda result: result["worst_pct"])
    word = "FAILED" if over else "PASSED"
    verdict = (f"{word}: worst static drop {worst['worst_mv']:.2f} mV ({worst['worst_pct']:.3f}% of "
               f"{supply:.3f} V) on {worst['rail']} in {worst['instance']}, limit {limit_pct:.2f}%")
    return verdict, lines, not over


# PICTURES

COLOURS = [(0.0, (0x30, 0x12, 0x3B)), (0.25, (0x46, 0x86, 0xFA)), (0.5, (0x1A, 0xE4, 0xB6)),
           (0.75, (0xFA, 0xBA, 0x39)), (1.0, (0x7A, 0x04, 0x03))]
LEVELS = 24


def colour(fraction):
    for (low, low_colour), (high, high_colour) in zip(COLOURS, COLOURS[1:]):
        if fraction <= high:
            share = (fraction - low) / (high - low)
            channels = [round(a + (b - a) * share) for a, b in zip(low_colour, high_colour)]
            return (channels[0] << 16) | (channels[1] << 8) | channels[2]
    return (COLOURS[-1][1][0] << 16) | (COLOURS[-1][1][1] << 8) | COLOURS[-1][1][2]


def draw_rail(path, rail, supply, limit_pct, results, maps, placements, size, die, bin_um):
    import klayout.db as db

    scale_mv = max(supply * limit_pct * 10, max(result["worst_mv"] for result in results if result["rail"] == rail))
    layout, cell, level_layers, frame_layer, mark_layer, text_layer = map_layout("ir_map")

    # Drop maps, binned in each instance's own frame
    for name, placement in placements.items():
        cell_x, cell_y, total = maps[(name, rail)]
        origin_x, origin_y = placed_box(placement, size)[:2]
        draw_bins(cell, level_layers, cell_x, cell_y, total, (origin_x, origin_y), size, (origin_x, origin_y),
                  bin_um, scale_mv)
        cell.shapes(frame_layer).insert(db.DBox(origin_x, origin_y, origin_x + size[0], origin_y + size[1]))

        result = next(item for item in results if item["instance"] == name and item["rail"] == rail)
        for mark, layer in ((1.5, mark_layer), (2.5, frame_layer)):
            cell.shapes(layer).insert(db.DBox(result["top_x"] - mark, result["top_y"] - mark,
                                              result["top_x"] + mark, result["top_y"] + mark))
        label_y = max(die[3], origin_y + size[1])
        cell.shapes(text_layer).insert(db.DText(f"{name} {result['orientation']}",
                                                db.DTrans(origin_x + 1, label_y + 10)))
        cell.shapes(text_layer).insert(db.DText(f"{result['worst_mv']:.2f} mV {result['worst_pct']:.2f}%",
                                                db.DTrans(origin_x + 1, label_y + 3)))

    # Die and colour scale
    cell.shapes(frame_layer).insert(db.DBox(*die))
    bar_y = die[1] - 16
    bar_width = (die[2] - die[0]) / 2 / LEVELS
    for level in range(LEVELS):
        x = die[0] + level * bar_width
        cell.shapes(level_layers[level]).insert(db.DBox(x, bar_y, x + bar_width, bar_y + 6))
    for tick in range(5):
        x = die[0] + tick * LEVELS * bar_width / 4
        cell.shapes(text_layer).insert(db.DText(f"{scale_mv * tick / 4:.1f}", db.DTrans(x, bar_y - 9)))
    cell.shapes(text_layer).insert(db.DText(
        f"{rail} static drop in mV, top + tile, limit {supply * limit_pct * 10:.2f} mV ({limit_pct:.2f}%)",
        db.DTrans(die[0] + LEVELS * bar_width + 12, bar_y)))

    save_image(layout, path, db.DBox(die[0] - 4, die[1] - 30, die[2] + 4, die[3] + 20), 1800, 4)


# The worst drop in V of the points in each bin_um square of a box of size
# whose lower left is origin, drawn with that corner at at
def draw_bins(cell, level_layers, x, y, drop, origin, size, at, bin_um, scale_mv):
    import klayout.db as db

    columns = int(math.ceil(size[0] / bin_um))
    rows = int(math.ceil(size[1] / bin_um))
    column = numpy.clip(((x - origin[0]) / bin_um).astype(int), 0, columns - 1)
    row = numpy.clip(((y - origin[1]) / bin_um).astype(int), 0, rows - 1)
    grid = numpy.full(columns * rows, -1.0)
    numpy.maximum.at(grid, row * columns + column, 1000 * drop)
    for index in numpy.nonzero(grid >= 0)[0]:
        level = min(LEVELS - 1, int(grid[index] / scale_mv * LEVELS))
        box_x = at[0] + (index % columns) * bin_um
        box_y = at[1] + (index // columns) * bin_um
        cell.shapes(level_layers[level]).insert(db.DBox(box_x, box_y, box_x + bin_um, box_y + bin_um))


# Drop levels on layers 0 to LEVELS - 1, frames, marks and labels on 100 to 102
def map_layout(name):
    import klayout.db as db

    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell(name)
    level_layers = [layout.layer(level, 0) for level in range(LEVELS)]
    return layout, cell, level_layers, layout.layer(100, 0), layout.layer(101, 0), layout.layer(102, 0)


def save_image(layout, path, frame, pixels, text_size):
    import klayout.lay as lay

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-color", "#000000")
    view.set_config("default-text-size", str(text_size))
    view.set_config("drawing-workers", "1")
    view.show_layout(layout, False)
    view.clear_layers()
    for level in range(LEVELS):
        properties = lay.LayerPropertiesNode()
        properties.source = f"{level}/0"
        properties.fill_color = colour((level + 0.5) / LEVELS)
        properties.frame_color = properties.fill_color
        properties.dither_pattern = 0
        view.insert_layer(view.end_layers(), properties)
    for source, colour_value in (("100/0", 0x000000), ("101/0", 0xFFFFFF), ("102/0", 0x000000)):
        properties = lay.LayerPropertiesNode()
        properties.source = source
        properties.fill_color = colour_value
        properties.frame_color = colour_value
        properties.dither_pattern = 1
        properties.width = 2 if source == "101/0" else 1
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_box(frame)
    view.save_image(path, pixels, int(pixels * frame.height() / frame.width()))


# MAIN

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile-ir", required=True, help="the tile's sign-off ir folder")
    parser.add_argument("--top-ir", required=True, help="the top's sign-off ir folder")
    parser.add_argument("--top-def", required=True, help="the top's DEF, for the tile placements")
    parser.add_argument("--tile-lef", required=True, help="the tile abstract that the top is built with")
    parser.add_argument("--out", required=True)
    parser.add_argument("--supply", type=float, required=True, help="supply in V")
    parser.add_argument("--limit-pct", type=float, default=2.5)
    parser.add_argument("--tile-limits", default="signoff/vcn_tile.limits.toml", help="for the tile's share")
    parser.add_argument("--top-limits", default="signoff/vcn.limits.toml", help="for the top's share")
    parser.add_argument("--tile-master", default="vcn_tile")
    parser.add_argument("--pin-layer", default="M6")
    parser.add_argument("--instances", nargs="*", help="default: every placed tile")
    parser.add_argument("--bin-um", type=float, default=1.0)
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    table = os.path.join(args.out, "ir_map.txt")
    for rail in RAILS:
        picture = os.path.join(args.out, f"ir_map_{rail}.png")
        if os.path.exists(picture):
            os.remove(picture)

    def work():
        supply, notes, results, maps, placements, size, die = analyse(args)
        verdict, lines, passed = table_lines(args, supply, notes, results)
        for rail in RAILS:
            draw_rail(os.path.join(args.out, f"ir_map_{rail}.png"), rail, supply, args.limit_pct, results, maps,
                      placements, size, die, args.bin_um)
        return verdict, lines, passed

    return report(table, work)


# Any failure of work() is a FAILED line in the table, never a pass or a silence
def report(table, work):
    try:
        verdict, lines, passed = work()
    except CannotRun as error:
        write_table(table, f"FAILED: cannot run: {error}", [])
        return 1
    except Exception as error:
        write_table(table, f"FAILED: cannot run: {type(error).__name__}: {error}", [])
        raise
    write_table(table, verdict, lines)
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
