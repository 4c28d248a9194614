#!/usr/bin/env python3
import argparse
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "tests" / "vcn_xprop_tb.sv"
CELL_MODELS = sorted((ROOT / "tb" / "models").glob("*.v"))
TIMEOUT_S = 300


def fail(message):
    print(f"XPROP FAIL: {message}")
    sys.exit(1)


# ICARUS REWRITES
# Icarus 13 lacks two constructs that the RTL uses on unpacked arrays: the
# default assignment pattern and the assignment of a whole row of a
# two-dimensional array. Each is rewritten, in a copy, as an equivalent loop
# over the elements, and every rewritten line is listed.
UNPACKED = re.compile(r"^\s*logic\s*(?:\[[^\]]*\]\s*)*(\w+)\s*\[([^\]]+)\](?:\s*\[([^\]]+)\])?\s*;")
DEFAULT_PATTERN = re.compile(r"^(\s*)(\w+) = '\{default: '0\};\s*$")
ROW_ASSIGN = re.compile(r"^(\s*)(\w+)\[(\w+)\] (<=|=) (\w+);\s*$")


def rewrite(text, name):
    rows = {}
    arrays = set()
    for line in text.splitlines():
        match = UNPACKED.match(line)
        if match:
            arrays.add(match.group(1))
            if match.group(3):
                rows[match.group(1)] = match.group(3)

    lines = []
    changed = []
    for number, line in enumerate(text.splitlines(), 1):
        match = DEFAULT_PATTERN.match(line)
        if match and match.group(2) in arrays:
            indent, array = match.group(1), match.group(2)
            line = f"{indent}foreach ({array}[element]) {array}[element] = '0;"
            changed.append(number)
        match = ROW_ASSIGN.match(line)
        if match and match.group(2) in rows:
            indent, array, index, operator, source = match.groups()
            size = rows[array]
            line = (f"{indent}for (int element = 0; element < {size}; element++) "
                    f"{array}[{index}][element] {operator} {source}[element];")
            changed.append(number)
        lines.append(line)
    for number in changed:
        print(f"rewritten for Icarus: rtl/{name}:{number}")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(
        description="Four-state reset check of vcn in Icarus. The last line is XPROP PASS or XPROP FAIL.",
        epilog="A reset length of zero (+core_reset_cycles=0 or +axi_reset_cycles=0) leaves that reset out, "
               "which must give XPROP FAIL.")
    parser.add_argument("plusargs", nargs="*", help="passed to the bench, for example +core_reset_cycles=0")
    parser.add_argument("--out", default="build/xprop", help="build folder, relative to the project root")
    args = parser.parse_args()

    # TOOLS
    iverilog = shutil.which("iverilog")
    vvp = shutil.which("vvp")
    if not iverilog or not vvp:
        fail("iverilog or vvp not found on PATH")
    version = subprocess.run([iverilog, "-V"], capture_output=True, text=True).stdout.splitlines()
    print(version[0] if version else "iverilog version unknown")

    # SOURCES
    out = ROOT / args.out
    source_dir = out / "src"
    if source_dir.exists():
        shutil.rmtree(source_dir)
    source_dir.mkdir(parents=True)
    rtl = sorted((ROOT / "rtl").glob("*.sv"), key=lambda path: (path.name != "vcn_pkg.sv", path.name))
    if not rtl or rtl[0].name != "vcn_pkg.sv":
        fail("rtl/vcn_pkg.sv not found")
    if not CELL_MODELS:
        fail("no clock-gate cell model in tb/models")
    copies = []
    for path in rtl:
        copy = source_dir / path.name
        copy.write_text(rewrite(path.read_text(), path.name))
        copies.append(copy)

    # COMPILE
    image = out / "vcn_xprop.vvp"
    command = [iverilog, "-g2012", "-s", "vcn_xprop_tb", "-o", str(image)]
    command += [str(path) for path in copies + CELL_MODELS + [BENCH]]
    compiled = subprocess.run(command, capture_output=True, text=True)
    (out / "compile.log").write_text(compiled.stdout + compiled.stderr)
    if compiled.returncode != 0 or not image.exists():
        print(compiled.stdout + compiled.stderr)
        fail(f"iverilog exited with {compiled.returncode}")

    # SIMULATE
    try:
        run = subprocess.run([vvp, "-n", str(image)] + args.plusargs,
                             capture_output=True, text=True, timeout=TIMEOUT_S)
    except subprocess.TimeoutExpired:
        fail(f"simulation ran past {TIMEOUT_S} s")
    (out / "sim.log").write_text(run.stdout + run.stderr)
    for line in run.stdout.splitlines():
        if line.startswith("XPROP"):
            print(line)
    verdicts = [line for line in run.stdout.splitlines() if line.startswith(("XPROP PASS", "XPROP FAIL"))]
    if run.returncode != 0:
        fail(f"vvp exited with {run.returncode}")
    if not verdicts:
        fail("the bench printed no verdict")
    if verdicts != ["XPROP PASS"]:
        sys.exit(1)


if __name__ == "__main__":
    main()
