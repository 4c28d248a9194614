#!/usr/bin/env python3
import argparse
import os
import re
import sys

import numpy

from ir_map import (LEVELS, RAILS, CannotRun, aligned, draw_bins, drop_of, held_to_limit, map_layout, number,
                    read_text, read_voltages, report, save_image)

TOLERANCE_UM = 0.005
TOP = "top"


# RUN SUMMARY

def read_run(path, log_path):
    if not os.path.exists(path):
        raise CannotRun(f"openroad left no {path}, see {log_path}{last_error(log_path)}")
    lines = read_text(path).splitlines()
    if not lines:
        raise CannotRun(f"{path} is empty")
    if lines[0].startswith("FAILED: "):
        raise CannotRun(lines[0][len("FAILED: "):])
    if lines[0] != "done":
        raise CannotRun(f"{path}: first line '{lines[0][:80]}' not understood")

    run = {"tiles": {}, "notes": [], "resistance": []}
    for line_number, line in enumerate(lines[1:], start=2):
        words = line.split()
        where = f"{path} line {line_number}"
        if not words:
            continue
        if words[0] == "copy":
            if len(words) != 13 or words[7::2] != ["cells", "shapes", "power_w"]:
                raise CannotRun(f"{where}: copy line not understood")
            box = [number(word, where) for word in words[3:7]]
            run["tiles"][words[1]] = {"orientation": words[2], "box": box, "cells": int(words[8]),
                                      "power_w": number(words[12], where)}
        elif words[0] == "top" and words[1] == "cells":
            run["top_cells"] = int(words[2])
            run["top_power_w"] = number(words[4], where)
        elif words[0] in ("supply", "power_scale"):
            run[words[0]] = number(words[1], where)
        elif words[0] == "tile_power:":
            run["tile_power"] = words[1]
            run["notes"].append(line)
        elif words[0] == "resistance":
            run["resistance"].append(f"{words[1]} {words[3]}")
        else:
            run["notes"].append(line)
    for key in ("supply", "power_scale", "top_cells", "tile_power"):
        if key not in run:
            raise CannotRun(f"{path}: no {key} line")
    if not run["tiles"]:
        raise CannotRun(f"{path}: no tile copy")
    return run


def last_error(log_path):
    if not os.path.exists(log_path):
        return ""
    lines = [line.strip() for line in read_text(log_path).splitlines() if line.strip()]
    errors = [line for line in lines if "Error" in line or "ERROR" in line] or lines[-1:]
    return f": {errors[-1][:200]}" if errors else ""


# DROP PER INSTANCE

def analyse(args, run):
    supply = run["supply"]
    results = []
    maps = {}
    for rail in RAILS:
        data = read_voltages(os.path.join(args.run, f"{rail}.voltage.csv"), rail)
        drop = drop_of(rail, data["volts"], supply)
        if drop.min() < -0.0005:
            index = int(numpy.argmin(drop))
            raise CannotRun(f"{rail}.voltage.csv: {data['names'][index]} reads {data['volts'][index]} V, "
                            f"beyond the {supply} V supply or below ground")
        owner = numpy.array([name.split("/", 1)[0] for name in data["names"]], dtype=object)
        groups = list(run["tiles"]) + [TOP]
        inside_tile = numpy.isin(owner, list(run["tiles"]))
        owner[~inside_tile] = TOP

        for group in groups:
            rows = owner == group
            expected = run["tiles"][group]["cells"] if group in run["tiles"] else run["top_cells"]
            if rows.sum() != expected:
                raise CannotRun(f"{rail}.voltage.csv: {rows.sum()} rows for {group}, which has {expected} cells "
                                "in the flat model")
            x = data["x"][rows]
            y = data["y"][rows]
            if group in run["tiles"]:
                low_x, low_y, high_x, high_y = run["tiles"][group]["box"]
                if ((x < low_x - TOLERANCE_UM) | (x > high_x + TOLERANCE_UM)
                        | (y < low_y - TOLERANCE_UM) | (y > high_y + TOLERANCE_UM)).any():
                    raise CannotRun(f"{rail}.voltage.csv: a cell of {group} lies outside its placement")
                maps[(group, rail)] = (x, y, drop[rows], data["names"][rows])
            worst = int(numpy.argmax(drop[rows]))
            result = {
                "instance": group, "rail": rail, "worst_mv": 1000 * drop[rows][worst],
                "worst_pct": 100 * drop[rows][worst] / supply, "x": x[worst], "y": y[worst],
                "cell": data["names"][rows][worst],
                "orientation": run["tiles"][group]["orientation"] if group in run["tiles"] else "-",
            }
            if group in run["tiles"]:
                low_x, low_y, high_x, high_y = run["tiles"][group]["box"]
                tile_x = x[worst] - low_x
                if result["orientation"] in ("MY", "R180"):
                    tile_x = high_x - x[worst]
                tile_y = y[worst] - low_y
                if result["orientation"] in ("MX", "R180"):
                    tile_y = high_y - y[worst]
                result["tile_x"], result["tile_y"] = tile_x, tile_y
            results.append(result)
    return results, maps


# REPORT

def table_lines(args, run, results):
    supply = run["supply"]
    limit_mv = supply * args.limit_pct * 10
    tile_power = sum(tile["power_w"] for tile in run["tiles"].values())
    lines = [
        f"Generated by scripts/ir_flat_map.py from the flat static run in {args.run} (scripts/ir_flat.tcl).",
        "Every tile copy carries its own cells and supply grid under the top mesh, fed from the bump points.",
        f"limit {args.limit_pct:.2f}% of {supply:.3f} V = {limit_mv:.2f} mV per rail and tile copy",
        f"The row '{TOP}' holds the top's own cells (spine, strips, channels and the fillers along the die "
        "edge) and is listed for information only.",
        f"power {1000 * (tile_power + run['top_power_w']):.2f} mW, {run['power_scale']:g} times the power tables: "
        f"{len(run['tiles'])} tile copies {1000 * tile_power:.2f} mW, top cells {1000 * run['top_power_w']:.2f} mW",
        "sheet resistance in ohm, cuts in ohm per cut: " + ", ".join(run["resistance"]),
    ] + run["notes"] + [""]
    header = ("instance", "orient", "rail", "worst_mV", "pct", "x_um", "y_um", "tile_x_um", "tile_y_um", "cell")
    rows = [header]
    for result in results:
        rows.append((
            result["instance"], result["orientation"], result["rail"], f"{result['worst_mv']:.2f}",
            f"{result['worst_pct']:.3f}", f"{result['x']:.3f}", f"{result['y']:.3f}",
            f"{result['tile_x']:.3f}" if "tile_x" in result else "-",
            f"{result['tile_y']:.3f}" if "tile_y" in result else "-", result["cell"]))
    lines += aligned(rows)
    held = [result for result in results if result["instance"] != TOP]
    return held_to_limit(held, supply, args.limit_pct, lines)


def write_csv(path, results, named):
    with open(path, "w") as handle:
        handle.write("instance,orientation,rail,worst_mv,worst_pct,x_um,y_um,tile_x_um,tile_y_um,cell"
                     + (",bump_um,spot_mw,density,near\n" if named else "\n"))
        for result in results:
            tile_x = f"{result['tile_x']:.3f}" if "tile_x" in result else ""
            tile_y = f"{result['tile_y']:.3f}" if "tile_y" in result else ""
            handle.write(f"{result['instance']},{result['orientation']},{result['rail']},{result['worst_mv']:.3f},"
                         f"{result['worst_pct']:.4f},{result['x']:.3f},{result['y']:.3f},{tile_x},{tile_y},"
                         f"{result['cell']}")
            if named and "near" in result:
                handle.write(f",{result['bump_um']:.1f},{result['spot_mw']:.4f},{result['density']:.3f},"
                             f"{result['near'].replace(', ', '; ')}")
            elif named:
                handle.write(",,,,")
            handle.write("\n")


# HOT SPOTS
# What lies within spot_um of each worst cell, weighted by the power of the
# tile's own cells, and how far the nearest bump of the rail is. A logic cell
# is named by the flops and ports that it drives through other logic.

SEQUENTIAL = re.compile(r"^(SDF|DFF|ICG|DHL|DLL)")
PORT_NET = re.compile(r"^(iss[01]_data|ret_data|lane_\w+|bcast_in|bcast_out|scan_in|scan_out|scan_en|clk)(\[\d+\])?$")
CELL_COLUMNS = ["instance", "cell", "x_um", "y_um", "outputs", "inputs"]
LOGIC = {
    ("issue_data",): "input multiplexers",
    ("benes1_data",): "Benes multiplexers, stages 1 to 3",
    ("benes2_data",): "Benes multiplexers, stages 4 to 6",
    ("benes3_data",): "Benes multiplexers, stages 7 to 9",
    ("return1_data",): "return Benes multiplexers, stages 9 to 7",
    ("return2_data",): "return Benes multiplexers, stages 6 to 4",
    ("ret_data",): "return Benes multiplexers, stages 3 to 1",
    ("lane_op_data_a",): "lane read multiplexers",
    ("lane_op_data_b",): "lane read multiplexers",
    ("lane_op_data_a", "lane_op_data_b"): "lane read multiplexers",
}


def read_cells(path):
    lines = read_text(path).split("\n")
    if lines[-1] != "" or lines[0].split("\t") != CELL_COLUMNS:
        raise CannotRun(f"{path}: no header {' '.join(CELL_COLUMNS)}, or the last line has no line end")
    cells = {}
    loads = {}
    for line_number, line in enumerate(lines[1:-1], start=2):
        fields = line.replace("\\", "").split("\t")
        if len(fields) != len(CELL_COLUMNS):
            raise CannotRun(f"{path} line {line_number}: {len(fields)} fields where the header has "
                            f"{len(CELL_COLUMNS)}")
        where = f"{path} line {line_number}"
        name, master = fields[:2]
        outputs = [net for net in fields[4].split(",") if net]
        inputs = [net for net in fields[5].split(",") if net]
        cells[name] = (master, number(fields[2], where), number(fields[3], where), outputs, inputs)
        for net in inputs:
            loads.setdefault(net, []).append(name)
    return cells, loads


FAMILIES = ("Benes multiplexers", "clock buffers", "port buffers")


def family(kind):
    if "Benes multiplexers" in kind:
        return FAMILIES[0]
    if kind in ("clock buffers", "clock gates"):
        return FAMILIES[1]
    return FAMILIES[2] if kind.endswith("port buffers") else ""


def flop_group(name):
    return re.sub(r"\[\d+\]", "", re.sub(r"\.g_entry.*|\$.*", "", name))


def label(name, cells, loads, reached):
    master, _, _, outputs, inputs = cells[name]
    if SEQUENTIAL.match(master):
        return "clock gates" if master.startswith("ICG") else f"{flop_group(name)} flops"
    if re.match(r"clkbuf|clkload|delaybuf", name):
        return "clock buffers"
    ports = [re.sub(r"\[\d+\]", "", net) for net in outputs + inputs if PORT_NET.match(net)]
    if ports and re.match(r"BUF|INV|HB", master):
        return f"{ports[0]} port buffers"
    if name.startswith("hold"):
        return "hold buffers"
    targets = tuple(sorted(driven(name, cells, loads, reached)))
    return LOGIC.get(targets, "logic into " + " and ".join(targets))


def driven(name, cells, loads, reached):
    if name not in reached:
        reached[name] = set()
        for net in cells[name][3]:
            if PORT_NET.match(net):
                reached[name].add(re.sub(r"\[\d+\]", "", net))
            for load in loads.get(net, []):
                if SEQUENTIAL.match(cells[load][0]):
                    reached[name].add(flop_group(load))
                else:
                    reached[name] |= driven(load, cells, loads, reached)
    return reached[name]


def name_hot_spots(args, run, results, maps):
    cells, loads = read_cells(args.cells)
    power = {}
    for line in read_text(run["tile_power"]).splitlines()[1:]:
        fields = line.split("\t")
        power[fields[0]] = number(fields[-1], run["tile_power"])
    names = list(cells)
    x = numpy.array([cells[name][1] for name in names])
    y = numpy.array([cells[name][2] for name in names])
    watts = run["power_scale"] * numpy.array([power.get(name, 0.0) for name in names])
    low_x, low_y, high_x, high_y = next(iter(run["tiles"].values()))["box"]
    mean_density = watts.sum() / ((high_x - low_x) * (high_y - low_y))
    reached = {}

    for result in results:
        if result["instance"] == TOP:
            continue
        points = numpy.loadtxt(os.path.join(args.run, f"{result['rail']}.sources.csv"), delimiter=",", ndmin=2)
        result["bump_um"] = numpy.hypot(points[:, 0] - result["x"], points[:, 1] - result["y"]).min()
        near = numpy.nonzero(numpy.hypot(x - result["tile_x"], y - result["tile_y"]) <= args.spot_um)[0]
        by_label = {}
        for index in near:
            kind = label(names[index], cells, loads, reached)
            by_label[kind] = by_label.get(kind, 0.0) + watts[index]
        spot = sum(by_label.values())
        if not spot:
            raise CannotRun(f"{args.cells}: no cell that draws power within {args.spot_um} um of {result['cell']}")
        result["spot_mw"] = 1000 * spot
        result["density"] = spot / (numpy.pi * args.spot_um ** 2) / mean_density
        ranked = sorted(by_label.items(), key=lambda item: -item[1])[:2]
        result["near"] = ", ".join(f"{kind} {100 * share / spot:.0f}%" for kind, share in ranked)

        # Worst drop of each family of cells in the instance
        _, _, drop, cell_names = maps[(result["instance"], result["rail"])]
        cell_names = [cell_name.split("/", 1)[1].replace("\\", "") for cell_name in cell_names]
        missing = [cell_name for cell_name in cell_names if cell_name not in cells]
        if missing:
            raise CannotRun(f"{args.cells} has no cell {missing[0]}, so it was written from another tile")
        families = numpy.array([family(label(cell_name, cells, loads, reached)) for cell_name in cell_names])
        for kind in FAMILIES:
            chosen = families == kind
            result[kind] = 100 * drop[chosen].max() / run["supply"] if chosen.any() else None


def hot_spot_lines(args, results):
    header = ("instance", "rail", "pct", "margin_pct", "x_um", "y_um", "bump_um", "spot_mW", "density",
              f"within {args.spot_um:g} um, by power")
    rows = [header]
    worst_rows = [("instance", "rail", "pct") + tuple(f"{kind} pct" for kind in FAMILIES)]
    for result in results:
        if "near" in result:
            rows.append((result["instance"], result["rail"], f"{result['worst_pct']:.3f}",
                         f"{args.limit_pct - result['worst_pct']:.3f}", f"{result['x']:.3f}", f"{result['y']:.3f}",
                         f"{result['bump_um']:.1f}", f"{result['spot_mw']:.3f}", f"{result['density']:.2f}",
                         result["near"]))
            worst_rows.append((result["instance"], result["rail"], f"{result['worst_pct']:.3f}") + tuple(
                "-" if result[kind] is None else f"{result[kind]:.3f}" for kind in FAMILIES))
    return (["", f"Hot spots: density is the spot's power per area over the tile's mean, bump_um the distance to "
                 f"the nearest bump point of the rail, and the margin is to {args.limit_pct:.2f}%.", ""]
            + aligned(rows) + ["", "Worst drop of each family of cells in the instance, in %:", ""]
            + aligned(worst_rows))


# PICTURES
# One picture per tile copy, VDD on the left and VSS on the right, as placed
# in the top. Every picture uses the same scale, so they can be compared.

def draw_tile(path, name, run, results, maps, scale_mv, limit_pct, bin_um):
    import klayout.db as db

    low_x, low_y, high_x, high_y = run["tiles"][name]["box"]
    width = high_x - low_x
    height = high_y - low_y
    gap = 12.0
    layout, cell, level_layers, frame_layer, mark_layer, text_layer = map_layout("ir_flat")

    for panel, rail in enumerate(RAILS):
        shift = panel * (width + gap)
        x, y, drop, _ = maps[(name, rail)]
        draw_bins(cell, level_layers, x, y, drop, (low_x, low_y), (width, height), (shift, 0.0), bin_um, scale_mv)
        cell.shapes(frame_layer).insert(db.DBox(shift, 0, shift + width, height))

        result = next(item for item in results if item["instance"] == name and item["rail"] == rail)
        mark_x = shift + result["x"] - low_x
        mark_y = result["y"] - low_y
        for size, layer in ((1.5, mark_layer), (2.5, frame_layer)):
            cell.shapes(layer).insert(db.DBox(mark_x - size, mark_y - size, mark_x + size, mark_y + size))
        cell.shapes(text_layer).insert(db.DText(
            f"{name} {result['orientation']} {rail} {result['worst_mv']:.2f} mV {result['worst_pct']:.2f}%",
            db.DTrans(shift + 1.0, height + 4.0)))

    # Colour scale
    bar_width = (2 * width + gap) / LEVELS
    for level in range(LEVELS):
        cell.shapes(level_layers[level]).insert(db.DBox(level * bar_width, -12, (level + 1) * bar_width, -7))
    for tick in range(5):
        cell.shapes(text_layer).insert(db.DText(f"{scale_mv * tick / 4:.1f}",
                                                db.DTrans(tick * LEVELS * bar_width / 4, -20.0)))
    cell.shapes(text_layer).insert(db.DText(
        f"static drop in mV at {run['power_scale']:g} times power, limit "
        f"{run['supply'] * limit_pct * 10:.2f} mV ({limit_pct:.2f}%), white: no current",
        db.DTrans(0.0, -28.0)))

    save_image(layout, path, db.DBox(-3, -32, 2 * width + gap + 8, height + 10), 720, 3)


# MAIN

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, help="the folder that scripts/ir_flat.tcl wrote")
    parser.add_argument("--log", required=True, help="the openroad log of that run")
    parser.add_argument("--out", required=True)
    parser.add_argument("--name", default="ir_flat", help="of the table, its CSV and the pictures")
    parser.add_argument("--limit-pct", type=float, default=2.5)
    parser.add_argument("--bin-um", type=float, default=1.0)
    parser.add_argument("--cells", help="the tile's cells from scripts/tile_cells.tcl, to name the hot spots")
    parser.add_argument("--spot-um", type=float, default=2.7)
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    table = os.path.join(args.out, f"{args.name}.txt")
    table_csv = os.path.join(args.out, f"{args.name}.csv")
    for stale in [table, table_csv] + [os.path.join(args.out, name) for name in os.listdir(args.out)
                                       if name.startswith(f"{args.name}_") and name.endswith(".png")]:
        if os.path.exists(stale):
            os.remove(stale)

    def work():
        run = read_run(os.path.join(args.run, "flat_run.txt"), args.log)
        results, maps = analyse(args, run)
        if args.cells:
            name_hot_spots(args, run, results, maps)
        verdict, lines, passed = table_lines(args, run, results)
        if args.cells:
            lines += hot_spot_lines(args, results)
        write_csv(table_csv, results, bool(args.cells))
        scale_mv = max(run["supply"] * args.limit_pct * 10,
                       max(result["worst_mv"] for result in results if result["instance"] != TOP))
        for name in run["tiles"]:
            draw_tile(os.path.join(args.out, f"{args.name}_{name}.png"), name, run, results, maps, scale_mv,
                      args.limit_pct, args.bin_um)
        return verdict, lines, passed

    return report(table, work)


if __name__ == "__main__":
    sys.exit(main())
