#!/usr/bin/env python3
import argparse
import importlib.util
import json
import os
import re
import subprocess
import sys
import tempfile

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SECTIONS = ["die", "core", "cells", "pins", "regions", "routing", "chains", "macros"]
LEVELS = {
    "vcn_tile": {
        "odb": "build/flow/vcn_tile/results/3_place.odb",
        "plan": "flow/tile/floorplan.py",
        "config": "flow/tile/config.mk",
        "limits": "signoff/vcn_tile.limits.toml",
    },
}
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]


# DUMP, inside openroad -python

def dump(odb_path, out_path):
    import odb

    db = odb.dbDatabase.create()
    odb.read_db(db, odb_path)
    block = db.getChip().getBlock()
    micron = block.getDbUnitsPerMicron()

    def um(value):
        return value / micron

    def rect(box):
        return [um(box.xMin()), um(box.yMin()), um(box.xMax()), um(box.yMax())]

    data = {"die": rect(block.getDieArea()), "core": rect(block.getCoreArea())}

    # Cells
    cells = {"count": 0, "area": 0.0, "tap_area": 0.0, "unplaced": [], "outside_core": []}
    core = block.getCoreArea()
    for inst in block.getInsts():
        master = inst.getMaster()
        area = um(master.getWidth()) * um(master.getHeight())
        if master.getType() == "CORE_WELLTAP" or master.getName().startswith("TAPCELL"):
            cells["tap_area"] += area
            continue
        if master.isBlock():
            continue
        cells["count"] += 1
        cells["area"] += area
        if not inst.isPlaced():
            cells["unplaced"].append(inst.getName())
            continue
        box = inst.getBBox()
        if box.xMin() < core.xMin() or box.yMin() < core.yMin() or box.xMax() > core.xMax() or box.yMax() > core.yMax():
            cells["outside_core"].append(inst.getName())
    data["cells"] = cells

    # Pins
    pins = []
    for bterm in block.getBTerms():
        shapes = []
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                shapes.append([box.getTechLayer().getName()] + rect(box))
        pins.append({"name": bterm.getName(), "type": bterm.getSigType(), "shapes": shapes})
    data["pins"] = pins

    # Regions
    regions = []
    for region in block.getRegions():
        boxes = [rect(box) for box in region.getBoundaries()]
        members = set(inst.getName() for inst in region.getRegionInsts())
        for group in region.getGroups():
            members.update(inst.getName() for inst in group.getInsts())

        def inside(inst):
            box = inst.getBBox()
            x = um(box.xMin() + box.xMax()) / 2
            y = um(box.yMin() + box.yMax()) / 2
            return any(b[0] <= x <= b[2] and b[1] <= y <= b[3] for b in boxes)

        outside = [n for n in members if not inside(block.findInst(n))]
        intruders = [i.getName() for i in block.getInsts()
                     if i.getName() not in members and i.isPlaced()
                     and i.getMaster().getType() != "CORE_WELLTAP" and inside(i)]
        regions.append({"name": region.getName(), "boxes": boxes, "members": len(members),
                        "outside": outside[:20], "outside_count": len(outside),
                        "intruders": intruders[:20], "intruder_count": len(intruders)})
    data["regions"] = regions

    # Routing layers of signal wires
    layers = set()
    decoder = odb.dbWireDecoder()
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
            continue
        decoder.begin(net.getWire())
        while True:
            opcode = decoder.next()
            if opcode == odb.dbWireDecoder.END_DECODE:
                break
            if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                          odb.dbWireDecoder.VWIRE, odb.dbWireDecoder.TECH_VIA, odb.dbWireDecoder.VIA):
                layers.add(decoder.getLayer().getName())
    data["routing"] = {"signal_wire_layers": sorted(layers)}

    # Chains
    def loads(net):
        return [] if net is None else [i for i in net.getITerms() if i.isInputSignal()]

    def step(net, depth=0):
        # The next scan input or scan output, through port and repair buffers
        for iterm in loads(net):
            inst = iterm.getInst()
            if iterm.getMTerm().getName() == "SI" and inst.getMaster().getName().startswith("SDFH"):
                return "flop", inst
        for bterm in net.getBTerms():
            if bterm.getIoType() == "OUTPUT" and bterm.getName().startswith("scan_out"):
                return "port", bterm.getName()
        if depth < 6:
            for iterm in loads(net):
                inst = iterm.getInst()
                if inst.getMaster().getName().startswith(("BUF", "HB")):
                    found = step(inst.findITerm("Y").getNet(), depth + 1)
                    if found:
                        return found
        return None

    def follow(net, seen):
        order = []
        while net is not None:
            found = step(net)
            if found is None:
                return order, None
            kind, target = found
            if kind == "port":
                return order, target
            if target.getName() in seen:
                return order, "loop at " + target.getName()
            seen.add(target.getName())
            order.append(target.getName())
            net = target.findITerm("QN").getNet()
        return order, None

    flops = [i for i in block.getInsts() if i.getMaster().getName().startswith("SDFH")]
    self_looped = sum(1 for i in flops
                      if i.findITerm("SI").getNet() is not None
                      and i.findITerm("SI").getNet() == i.findITerm("QN").getNet())
    chains = []
    seen = set()
    for bterm in sorted(block.getBTerms(), key=lambda b: b.getName()):
        if not bterm.getName().startswith("scan_in"):
            continue
        order, end = follow(bterm.getNet(), seen)
        chains.append({"start": bterm.getName(), "end": end, "length": len(order)})
    other_flops = sum(1 for i in block.getInsts() if i.getMaster().getName().startswith(("DFF", "SDFL")))
    data["chains"] = {"scan_flops": len(flops), "other_flops": other_flops,
                      "self_looped": self_looped, "chains": chains}

    # Macros
    data["macros"] = [{"name": i.getName(), "master": i.getMaster().getName(), "orient": i.getOrient()}
                      for i in block.getInsts() if i.getMaster().isBlock()]

    with open(out_path, "w") as handle:
        json.dump(data, handle)


# SETTINGS

def load_plan(path):
    spec = importlib.util.spec_from_file_location("floorplan_plan", path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def make_setting(path, name):
    with open(path) as handle:
        for line in handle:
            match = re.match(rf"\s*(?:export\s+)?{name}\s*:?=\s*(\S+)", line)
            if match:
                return match.group(1)
    raise KeyError(f"{name} is not set in {path}")


def toml_top_layer(path):
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"\[routing\][^\[]*top_layer\s*=\s*\"(\w+)\"", text)
    if not match:
        raise KeyError(f"no [routing] top_layer in {path}")
    return match.group(1)


# CHECKS

class Report:
    def __init__(self):
        self.failed = []

    def item(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        if not ok:
            self.failed.append(name)


def check(data, plan, top_layer, report):
    missing = [s for s in SECTIONS if s not in data]
    report.item("dump", not missing, "every section present" if not missing else "missing " + ", ".join(missing))
    if missing:
        return

    die, core = data["die"], data["core"]
    core_width = core[2] - core[0]
    core_height = core[3] - core[1]

    # Utilization
    cells = data["cells"]
    utilization = (cells["area"] + cells["tap_area"]) / (core_width * core_height)
    low = plan.ROUTED_UTILIZATION / 1.24
    high = plan.ROUTED_UTILIZATION
    report.item("utilization", low <= utilization <= high,
                f"{100 * utilization:.1f}% of the core, placed; the plan allows {100 * low:.1f} to {100 * high:.1f}% "
                f"before growth to {100 * high:.0f}% routed")
    report.item("placed", not cells["unplaced"],
                f"{cells['count']} cells, {len(cells['unplaced'])} unplaced {cells['unplaced'][:5]}")

    # Keep-outs
    margins = [core[0] - die[0], core[1] - die[1], die[2] - core[2], die[3] - core[3]]
    report.item("keepout/margin", all(abs(m - plan.MARGIN) < 0.002 for m in margins),
                "die to core " + " ".join(f"{m:.3f}" for m in margins) + f" um, plan {plan.MARGIN}")
    report.item("keepout/core", not cells["outside_core"],
                f"{len(cells['outside_core'])} cells outside the core {cells['outside_core'][:5]}")
    expected = {"north_registers", "south_registers"}
    found = {r["name"] for r in data["regions"]}
    report.item("keepout/bands", expected <= found, "bands " + ", ".join(sorted(found)) if found else "no bands")
    for region in data["regions"]:
        report.item(f"keepout/{region['name']}",
                    region["members"] > 0 and not region["outside_count"] and not region["intruder_count"],
                    f"{region['members']} members, {region['outside_count']} outside {region['outside']}, "
                    f"{region['intruder_count']} others inside {region['intruders']}")

    # Pin sides
    def side_of(shape):
        _, x0, y0, x1, y1 = shape
        tolerance = 0.001
        if abs(y1 - die[3]) < tolerance:
            return "north"
        if abs(y0 - die[1]) < tolerance:
            return "south"
        if abs(x0 - die[0]) < tolerance:
            return "west"
        if abs(x1 - die[2]) < tolerance:
            return "east"
        return "inside"

    rules = [
        (r"(iss0_data|iss1_data|ret_data)\[(\d+)\]", "north", {"M3"}, True),
        (r"(lane_op_data_a|lane_op_data_b|lane_res_data)\[(\d+)\]", "south", {"M3"}, True),
        (r"(bcast_in)\[(\d+)\]", "west", {"M4"}, False),
        (r"(bcast_out)\[(\d+)\]", "east", {"M4"}, False),
        (r"(clk|scan_en)", "north", {"M3"}, False),
        (r"(scan_in|scan_out)\[(\d+)\]", "north", {"M3"}, False),
    ]
    wrong = []
    off_column = []
    heights = {"bcast_in": {}, "bcast_out": {}}
    tracks = {"north": {}, "south": {}}
    supply_layers = {}
    for pin in data["pins"]:
        name = pin["name"]
        if pin["type"] in ("POWER", "GROUND"):
            supply_layers[name] = sorted({s[0] for s in pin["shapes"]})
            continue
        rule = next((r for r in rules if re.fullmatch(r[0], name)), None)
        if rule is None:
            wrong.append(f"{name} has no planned side")
            continue
        pattern, side, layers, by_column = rule
        if len(pin["shapes"]) != 1:
            wrong.append(f"{name} has {len(pin['shapes'])} shapes")
            continue
        shape = pin["shapes"][0]
        if side_of(shape) != side or shape[0] not in layers:
            wrong.append(f"{name} on {side_of(shape)} {shape[0]}, planned {side} {'/'.join(sorted(layers))}")
            continue
        match = re.fullmatch(pattern, name)
        if side in tracks:
            offset, pitch, _ = plan.TRACKS[shape[0]]
            track = ((shape[1] + shape[3]) / 2 - die[0] - offset) / pitch
            tracks[side][name] = round(track) if abs(track - round(track)) < 0.01 else None
        if by_column:
            element = int(match.group(2)) // plan.BYTE
            column = plan.column_of(element)
            left = core[0] + column * core_width / plan.ELEMENTS
            x = (shape[1] + shape[3]) / 2
            if not left - 0.1 <= x <= left + core_width / plan.ELEMENTS + 0.1:
                off_column.append(f"{name} at x {x:.2f}, column {column} starts at {left:.2f}")
        if match.group(1) in heights:
            heights[match.group(1)][int(match.group(2))] = round((shape[2] + shape[4]) / 2, 3)
    report.item("pins/sides", not wrong, f"{len(data['pins'])} pins; " + ("; ".join(wrong[:8]) or "all on their planned edge and layer"))
    report.item("pins/columns", not off_column, "; ".join(off_column[:8]) or "every data pin lies over or under its element column")
    crowded = []
    for side, by_name in tracks.items():
        crowded += [f"{name} is off the M3 grid" for name, track in by_name.items() if track is None]
        owners = {}
        for name, track in by_name.items():
            if track is not None:
                owners.setdefault(track, []).append(name)
        for track, names in sorted(owners.items()):
            neighbours = names[1:] + owners.get(track + 1, [])
            if neighbours:
                crowded.append(f"{names[0]} has no free track beside it ({', '.join(neighbours[:2])})")
    report.item("pins/tracks", not crowded and any(tracks.values()),
                "; ".join(crowded[:8]) or f"{sum(len(t) for t in tracks.values())} north and south pins on the M3 grid, "
                "each with a free track beside it")
    mismatched = [b for b in heights["bcast_in"] if heights["bcast_out"].get(b) != heights["bcast_in"][b]]
    mismatched += [b for b in heights["bcast_out"] if b not in heights["bcast_in"]]
    report.item("pins/broadcast", not mismatched and heights["bcast_in"],
                f"{len(heights['bcast_in'])} bits; " + (f"bits at unequal heights {sorted(mismatched)[:8]}" if mismatched else "each bcast_out bit faces its bcast_in bit"))

    # Routing layers
    limit = LAYER_ORDER.index(top_layer)
    high_pins = [p["name"] for p in data["pins"] if p["type"] not in ("POWER", "GROUND")
                 and any(LAYER_ORDER.index(s[0]) > limit for s in p["shapes"])]
    high_wires = [l for l in data["routing"]["signal_wire_layers"] if LAYER_ORDER.index(l) > limit]
    report.item("layers/signal", not high_pins and not high_wires,
                f"top layer {top_layer}; pins above it {high_pins[:5]}, wires above it {high_wires}")
    supplies_ok = set(supply_layers) >= {"VDD", "VSS"} and all(l == [top_layer] for l in supply_layers.values())
    report.item("layers/supply_pins", supplies_ok, f"supply pins {supply_layers}, planned on {top_layer}")

    # Chains
    chains = data["chains"]
    listed = chains["chains"]
    lengths = [c["length"] for c in listed]
    stitched = (not chains["self_looped"] and len(listed) == plan.CHAINS
                and all(c["end"] == c["start"].replace("scan_in", "scan_out") for c in listed))
    if chains["self_looped"] == chains["scan_flops"] and chains["scan_flops"]:
        report.item("chains", False, f"not stitched: {chains['scan_flops']} scan flops still take their own output")
    else:
        balanced = lengths and max(lengths) - min(lengths) <= 1
        covered = sum(lengths) == chains["scan_flops"]
        report.item("chains", stitched and balanced and covered,
                    f"{len(listed)} chains (plan {plan.CHAINS}), lengths {lengths}, "
                    f"{sum(lengths)} of {chains['scan_flops']} scan flops, ends "
                    + ", ".join(f"{c['start']}->{c['end']}" for c in listed if c["end"] != c["start"].replace("scan_in", "scan_out")))
    report.item("chains/flops", chains["other_flops"] == 0 and chains["scan_flops"] > 0,
                f"{chains['scan_flops']} scan flops, {chains['other_flops']} flops without scan")

    # Macros
    report.item("macros", not data["macros"], "none at this level" if not data["macros"] else
                f"{len(data['macros'])} macros, none planned in the tile")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", default="vcn_tile", choices=sorted(LEVELS))
    parser.add_argument("--odb", help="placed database; default the level's placed result")
    parser.add_argument("--dump", help="read a dump written earlier instead of the database")
    parser.add_argument("--write-dump", help=argparse.SUPPRESS)
    args = parser.parse_args()

    if args.write_dump:
        dump(args.odb, args.write_dump)
        return 0

    level = LEVELS[args.level]
    report = Report()
    try:
        plan = load_plan(os.path.join(REPO, level["plan"]))
        top_layer = make_setting(os.path.join(REPO, level["config"]), "MAX_ROUTING_LAYER")
        locked_top = toml_top_layer(os.path.join(REPO, level["limits"]))
    except (OSError, KeyError) as error:
        report.item("settings", False, str(error))
        return 1
    report.item("settings/top_layer", top_layer == locked_top, f"flow {top_layer}, limits {locked_top}")

    if args.dump:
        dump_path = args.dump
    else:
        odb_path = os.path.join(REPO, args.odb or level["odb"])
        if not os.path.exists(odb_path):
            report.item("database", False, f"{odb_path} does not exist")
            return 1
        handle, dump_path = tempfile.mkstemp(suffix=".json")
        os.close(handle)
        result = subprocess.run(["openroad", "-python", "-exit", os.path.abspath(__file__),
                                 "--odb", odb_path, "--write-dump", dump_path],
                                capture_output=True, text=True)
        if result.returncode != 0 or os.path.getsize(dump_path) == 0:
            report.item("database", False, f"openroad could not dump {odb_path}: {result.stderr.strip()[-400:]}")
            return 1
    try:
        with open(dump_path) as handle:
            data = json.load(handle)
    except (OSError, ValueError) as error:
        report.item("dump", False, str(error))
        return 1

    check(data, plan, top_layer, report)
    print(f"{'FAILED ' + ' '.join(report.failed) if report.failed else 'PASSED'}")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
