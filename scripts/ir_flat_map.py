#!/usr/bin/env python3
import argparse
import os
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
        elif words[0] == "supply":
            run["supply"] = number(words[1], where)
        elif words[0] == "resistance":
            run["resistance"].append(f"{words[1]} {words[3]}")
        elif words[0] == "peak_memory_kb":
            run["peak_memory_kb"] = number(words[1], where)
        elif words[0] == "elapsed_s":
            run["elapsed_s"] = number(words[1], where)
        else:
            run["notes"].append(line)
    for key in ("supply", "top_cells", "peak_memory_kb", "elapsed_s"):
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
                maps[(group, rail)] = (x, y, drop[rows])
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
        f"power {1000 * (tile_power + run['top_power_w']):.2f} mW: {len(run['tiles'])} tile copies "
        f"{1000 * tile_power:.2f} mW, top cells {1000 * run['top_power_w']:.2f} mW",
        "sheet resistance in ohm, cuts in ohm per cut: " + ", ".join(run["resistance"]),
    ] + run["notes"] + [
        f"openroad {run['elapsed_s']:.0f} s, peak memory {run['peak_memory_kb'] / 1048576:.2f} GB",
        "",
    ]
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


def write_csv(path, results):
    with open(path, "w") as handle:
        handle.write("instance,orientation,rail,worst_mv,worst_pct,x_um,y_um,tile_x_um,tile_y_um,cell\n")
        for result in results:
            tile_x = f"{result['tile_x']:.3f}" if "tile_x" in result else ""
            tile_y = f"{result['tile_y']:.3f}" if "tile_y" in result else ""
            handle.write(f"{result['instance']},{result['orientation']},{result['rail']},{result['worst_mv']:.3f},"
                         f"{result['worst_pct']:.4f},{result['x']:.3f},{result['y']:.3f},{tile_x},{tile_y},"
                         f"{result['cell']}\n")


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
        x, y, drop = maps[(name, rail)]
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
        f"static drop in mV, flat run, limit {run['supply'] * limit_pct * 10:.2f} mV ({limit_pct:.2f}%), "
        "white where no cell draws current",
        db.DTrans(0.0, -28.0)))

    save_image(layout, path, db.DBox(-3, -32, 2 * width + gap + 8, height + 10), 720, 3)


# MAIN

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, help="the folder that scripts/ir_flat.tcl wrote")
    parser.add_argument("--log", required=True, help="the openroad log of that run")
    parser.add_argument("--out", required=True)
    parser.add_argument("--limit-pct", type=float, default=2.5)
    parser.add_argument("--bin-um", type=float, default=1.0)
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    table = os.path.join(args.out, "ir_flat.txt")
    table_csv = os.path.join(args.out, "ir_flat.csv")
    for stale in [table, table_csv] + [os.path.join(args.out, name) for name in os.listdir(args.out)
                                       if name.startswith("ir_flat_") and name.endswith(".png")]:
        if os.path.exists(stale):
            os.remove(stale)

    def work():
        run = read_run(os.path.join(args.run, "flat_run.txt"), args.log)
        results, maps = analyse(args, run)
        verdict, lines, passed = table_lines(args, run, results)
        write_csv(table_csv, results)
        scale_mv = max(run["supply"] * args.limit_pct * 10,
                       max(result["worst_mv"] for result in results if result["instance"] != TOP))
        for name in run["tiles"]:
            draw_tile(os.path.join(args.out, f"ir_flat_{name}.png"), name, run, results, maps, scale_mv,
                      args.limit_pct, args.bin_um)
        return verdict, lines, passed

    return report(table, work)


if __name__ == "__main__":
    sys.exit(main())
