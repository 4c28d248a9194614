#!/usr/bin/env python3
import argparse
import hashlib
import json
import math
import os
import re
import shutil
import subprocess
import sys
import tomllib

from ir_map import CannotRun, read_text

POWER_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
FIGURE_LINE = re.compile(r"^FIGURE (\w+) (\S+)$")
MODEL_LINE = re.compile(r"^\s*(bound over every mask sequence|chosen sequence)\b.*?([0-9.]+) per cycle$")
POWER_TOLERANCE = 1e-4


def sha256(path):
    digest = hashlib.sha256()
    try:
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                digest.update(block)
    except OSError as error:
        raise CannotRun(f"cannot read {path}: {error.strerror}")
    return digest.hexdigest()


# SIGN-OFF RESULTS OF ONE LEVEL

def read_report(folder, database):
    path = os.path.join(folder, "report.json")
    try:
        report = json.loads(read_text(path))
    except json.JSONDecodeError as error:
        raise CannotRun(f"{path}: {error}")
    power = report.get("checks", {}).get("power", {})
    if power.get("status") != "pass":
        raise CannotRun(f"{path}: the power check reads '{power.get('status', 'not run')}', not pass")
    if sha256(database) not in report.get("inputs", {}).values():
        raise CannotRun(f"{path}: sign-off did not read {database}; no input has its sha256")
    figures = report.get("figures", {})
    for key in ("power_mw", "workload_ns", "workload_energy_nj"):
        if not isinstance(figures.get(key), (int, float)):
            raise CannotRun(f"{path}: no figure {key}")
    return report


def read_activity_run(folder):
    path = os.path.join(folder, "activity", "run.log")
    figures = {}
    passed = False
    for line in read_text(path).splitlines():
        match = FIGURE_LINE.match(line.strip())
        if match:
            figures[match.group(1)] = float(match.group(2))
        passed |= line.strip() == "BENCH PASS"
    if not passed:
        raise CannotRun(f"{path}: the netlist run of the workload has no BENCH PASS")
    for key in ("switch_flips_per_cycle", "power_window_start_ns", "power_window_end_ns"):
        if key not in figures:
            raise CannotRun(f"{path}: no FIGURE {key}")
    return figures


def read_power_table(path):
    lines = read_text(path).split("\n")
    if lines[-1] != "":
        raise CannotRun(f"{path}: the last line has no line end, so the file may be cut short")
    if lines[0].split("\t") != POWER_COLUMNS:
        raise CannotRun(f"{path}: the header is not {' '.join(POWER_COLUMNS)}")
    rows = []
    for line_number, line in enumerate(lines[1:-1], start=2):
        fields = line.split("\t")
        if len(fields) != len(POWER_COLUMNS):
            raise CannotRun(f"{path} line {line_number}: {len(fields)} fields where the header has "
                            f"{len(POWER_COLUMNS)}")
        try:
            watts = float(fields[5])
        except ValueError:
            watts = math.nan
        if not 0 <= watts < 1:
            raise CannotRun(f"{path} line {line_number}: total_w '{fields[5]}' is not a power")
        rows.append((fields[0], fields[1], watts))
    if not rows:
        raise CannotRun(f"{path}: no rows")
    return rows


# Returns the window as text: the [power] table of the configuration and its
# includes may name from_ns and to_ns, else the whole run counts.
def power_window(config, figures, workload_ns):
    window = {}
    pending = [config]
    while pending:
        path = pending.pop()
        try:
            data = tomllib.loads(read_text(path))
        except tomllib.TOMLDecodeError as error:
            raise CannotRun(f"{path}: {error}")
        includes = data.get("include", [])
        pending += [includes] if isinstance(includes, str) else includes
        window.update({key: value for key, value in data.get("power", {}).items() if key in ("from_ns", "to_ns")})
    if not window:
        return (0.0, workload_ns), f"the whole run, 0 to {workload_ns:.1f} ns ({config} sets no from_ns or to_ns)"
    ends = []
    for key, default in (("from_ns", 0.0), ("to_ns", workload_ns)):
        value = window.get(key, default)
        if isinstance(value, str):
            if value not in figures:
                raise CannotRun(f"{config}: {key} names the figure {value}, which the run does not print")
            value = figures[value]
        ends.append(float(value))
    return tuple(ends), f"{ends[0]:.1f} to {ends[1]:.1f} ns, from [power] of {config}"


def model_flips(python):
    try:
        result = subprocess.run([python, "-m", "model", "virus"], capture_output=True, text=True, timeout=600)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise CannotRun(f"{python} -m model virus: {error}")
    if result.returncode:
        raise CannotRun(f"{python} -m model virus exits {result.returncode}: {result.stderr.strip()[-200:]}")
    found = {}
    for line in result.stdout.splitlines():
        match = MODEL_LINE.match(line)
        if match:
            found[match.group(1)] = float(match.group(2))
    if len(found) != 2:
        raise CannotRun(f"{python} -m model virus prints no bound or no chosen sequence per cycle")
    return found["chosen sequence"], found["bound over every mask sequence"]


# MAIN

def work(args):
    levels = {"vcn_tile": (args.tile_signoff, args.tile_db, args.tile_config),
              "vcn": (args.top_signoff, args.top_db, args.top_config)}
    chosen, bound = model_flips(args.python)
    lines = [f"reference model (python3 -m model virus): chosen sequence {chosen:g} switch flips per cycle, "
             f"bound over every mask sequence {bound:g}", ""]
    header = ("level", "flips_per_cycle", "window_ns", "bench_window_ns", "power_mw", f"x{args.scale:g}_mw",
              "own_cells_mw", "table_rows")
    rows = [header]
    notes = []
    result = {}
    for level, (folder, database, config) in levels.items():
        report = read_report(folder, database)
        figures = report["figures"]
        run = read_activity_run(folder)
        flips = run["switch_flips_per_cycle"]
        if abs(flips - chosen) > 0.05 or flips > bound:
            raise CannotRun(f"{folder}/activity/run.log: {flips:g} switch flips per cycle, where the model's "
                            f"sequence gives {chosen:g} and the bound is {bound:g}")
        window, window_text = power_window(config, run, figures["workload_ns"])

        # The top's table lists each tile at 0 W, and sign-off adds the tile
        # run's power to each copy as macro power.
        table = os.path.join(folder, "power", "instances.tsv")
        power_rows = read_power_table(table)
        own_mw = 1000 * sum(watts for _, _, watts in power_rows)
        tiles = [name for name, cell, _ in power_rows if cell == args.tile_master]
        macro_mw = figures.get("macro_power_mw", 0.0)
        if level == "vcn":
            tile_gds = [digest for path, digest in result["vcn_tile"]["inputs"].items() if path.endswith(".gds")]
            if not tile_gds or tile_gds[0] not in report["inputs"].values():
                raise CannotRun(f"{folder}/report.json: the top was not signed off with the tile GDS that "
                                f"{args.tile_signoff}/report.json read")
            tile_mw = result["vcn_tile"]["power_mw"]
            if len(tiles) != args.tiles or abs(macro_mw - args.tiles * tile_mw) > POWER_TOLERANCE * macro_mw:
                raise CannotRun(f"{folder}/report.json: {macro_mw:.3f} mW of macro power over {len(tiles)} "
                                f"{args.tile_master} rows, not {args.tiles} times the tile's {tile_mw:.3f} mW")
        total_mw = own_mw + macro_mw
        if abs(total_mw - figures["power_mw"]) > POWER_TOLERANCE * figures["power_mw"]:
            raise CannotRun(f"{table}: the rows and the macros add up to {total_mw:.3f} mW, and sign-off's "
                            f"power_mw is {figures['power_mw']:.3f}")

        result[level] = {"power_mw": total_mw, "inputs": report["inputs"]}
        bench_window = (run["power_window_start_ns"], run["power_window_end_ns"])
        rows.append((level, f"{flips:g}", "{:.1f}-{:.1f}".format(*window), "{:.1f}-{:.1f}".format(*bench_window),
                     f"{total_mw:.2f}", f"{args.scale * total_mw:.2f}", f"{own_mw:.2f}", str(len(power_rows))))
        outside = (window[1] - window[0]) / (bench_window[1] - bench_window[0])
        notes.append(f"{level}: sign-off's power window is {window_text}. The bench's steady window of the virus "
                     f"is {bench_window[0]:.1f} to {bench_window[1]:.1f} ns, so its mean power is at most "
                     f"{outside:.3f} times the figure above.")
        shutil.copyfile(table, os.path.join(args.out, f"{level}.tsv"))
        notes.append(f"{level}: activity {folder}/activity/activity.tcl, power table {table}, "
                     f"copied to {args.out}/{level}.tsv")

    widths = [max(len(row[column]) for row in rows) for column in range(len(header))]
    lines += ["  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip() for row in rows]
    lines += [""] + notes
    verdict = (f"PASSED: power-virus activity of both levels, {chosen:g} switch flips per cycle of at most "
               f"{bound:g}, {result['vcn']['power_mw']:.2f} mW at the top")
    return verdict, lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile-signoff", required=True, help="the tile's sign-off folder")
    parser.add_argument("--top-signoff", required=True, help="the top's sign-off folder")
    parser.add_argument("--tile-db", required=True)
    parser.add_argument("--top-db", required=True)
    parser.add_argument("--tile-config", default="signoff/vcn_tile.toml")
    parser.add_argument("--top-config", default="signoff/vcn.toml")
    parser.add_argument("--tile-master", default="vcn_tile")
    parser.add_argument("--tiles", type=int, default=8)
    parser.add_argument("--scale", type=float, default=1.2)
    parser.add_argument("--python", default="python3", help="the Python that runs the reference model")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    summary = os.path.join(args.out, "activity.txt")
    for name in ("activity.txt", "vcn_tile.tsv", "vcn.tsv"):
        if os.path.exists(os.path.join(args.out, name)):
            os.remove(os.path.join(args.out, name))
    try:
        verdict, lines = work(args)
        status = 0
    except CannotRun as error:
        verdict, lines, status = f"FAILED: cannot run: {error}", [], 1
        for level in ("vcn_tile", "vcn"):
            if os.path.exists(os.path.join(args.out, f"{level}.tsv")):
                os.remove(os.path.join(args.out, f"{level}.tsv"))
    text = "\n".join([verdict] + lines) + "\n"
    with open(summary, "w") as handle:
        handle.write(text)
    sys.stdout.write(text)
    return status


if __name__ == "__main__":
    sys.exit(main())
