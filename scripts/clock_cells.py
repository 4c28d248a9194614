#!/usr/bin/env python3
"""Clock tree cells of a sign-off power table, by instance name."""
import argparse
import csv
import fnmatch
import sys

# First match wins, so leaf buffers come before the other tree buffers
GROUPS = [
    ("clock leaf buffers", ["clkbuf_leaf*"]),
    ("other tree buffers", ["clkbuf*"]),
    ("dummy loads", ["clkload*"]),
    ("delay buffers", ["delaybuf*", "clkdelay_*", "clk_spine_out_delay*", "axi_clk_delay*"]),
    ("trunk buffers", ["clk_trunk*", "clk_spine_tap"]),
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table", help="power/instances.tsv of a sign-off run")
    parser.add_argument("--total-mw", type=float, help="the level's power_mw, for the share")
    args = parser.parse_args()

    counts = {name: 0 for name, _ in GROUPS}
    power = {name: 0.0 for name, _ in GROUPS}
    masters = {name: {} for name, _ in GROUPS}
    rows = 0
    try:
        with open(args.table, newline="") as handle:
            reader = csv.DictReader(handle, delimiter="\t")
            if reader.fieldnames is None or not {"instance", "cell", "total_w"} <= set(reader.fieldnames):
                sys.exit(f"FAILED: {args.table}: no instance, cell and total_w columns")
            for line, row in enumerate(reader, start=2):
                if None in row.values() or None in row:
                    sys.exit(f"FAILED: {args.table} line {line}: row does not match the header")
                rows += 1
                name = row["instance"].rsplit("/", 1)[-1]
                for group, patterns in GROUPS:
                    if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns):
                        counts[group] += 1
                        power[group] += float(row["total_w"])
                        cell = row["cell"].split("_ASAP7")[0]
                        masters[group][cell] = masters[group].get(cell, 0) + 1
                        break
    except OSError as error:
        sys.exit(f"FAILED: cannot read {args.table}: {error}")
    if rows == 0:
        sys.exit(f"FAILED: {args.table} has no rows")

    print("| cells | count | masters | power |")
    print("|---|---|---|---|")
    for group, _ in GROUPS:
        kinds = ", ".join(f"{cell} {count}" for cell, count in sorted(masters[group].items()))
        print(f"| {group} | {counts[group]:,} | {kinds or '-'} | {power[group] * 1e3:.2f} mW |")
    total = sum(power.values()) * 1e3
    share = f", {100 * total / args.total_mw:.1f}% of {args.total_mw:.2f} mW" if args.total_mw else ""
    print(f"| clock tree cells together | {sum(counts.values()):,} | | {total:.2f} mW{share} |")


if __name__ == "__main__":
    main()
