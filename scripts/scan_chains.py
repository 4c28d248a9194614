#!/usr/bin/env python3
import argparse
import json
import re
import subprocess
import sys
import tempfile
from collections import defaultdict
from pathlib import Path

# CELL CLASSES
BUFFER = re.compile(r"^(BUFx|HB\dx|CKBUF)")
INVERTER = re.compile(r"^(INVx|CKINV)")
SCAN_FLOP = re.compile(r"^SDFHx")
OTHER_FLOP = re.compile(r"^(DFF|SDFL|ASYNC)")
LOCKUP = re.compile(r"^(DLL|DHL)x")
CLOCK_GATE = re.compile(r"^ICGx")
TIE = re.compile(r"^TIE(HI|LO)x")

# LEVELS
# Chain n of the top below 64 is chain n % 8 of tile instance n // 8, and
# carries no flop of the top itself. The spine's chains are balanced within
# each clock domain, because its AXI-domain flops get chains of their own.
LEVELS = {
    "vcn_tile": {"chains": 8, "blocks": [], "through": lambda n: None},
    "vcn": {"chains": 72, "blocks": ["vcn_tile"], "through": lambda n: (f"u_tile{n // 8}", n % 8) if n < 64 else None},
}


class NetlistError(Exception):
    pass


# NETLIST
# Yosys reads the netlists against the kit's cells, so an unknown cell or a
# statement it cannot read stops the check here.
def read_netlists(paths, liberty, top):
    with tempfile.TemporaryDirectory() as folder:
        result = Path(folder) / "netlist.json"
        script = "".join(f"read_liberty -lib {lib}; " for lib in liberty)
        script += f"read_verilog {' '.join(paths)}; hierarchy -check -top {top}; write_json {result}"
        run = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
        if run.returncode:
            errors = [line for line in (run.stdout + run.stderr).splitlines() if "ERROR" in line]
            raise NetlistError(f"netlists not read by yosys: {errors[-1] if errors else f'exit {run.returncode}'}")
        return json.loads(result.read_text())["modules"]


def bit_names(name, port):
    bits = port["bits"]
    if len(bits) == 1 and "offset" not in port:
        return [name]
    indices = range(port.get("offset", 0), port.get("offset", 0) + len(bits))
    return [f"{name}[{index}]" for index in (reversed(indices) if port.get("upto") else indices)]


class Design:
    def __init__(self, modules, level):
        module = modules[level]
        self.cells = module["cells"]
        self.drivers = defaultdict(list)
        self.connection = {}
        self.nets = {}
        self.ports = {}
        for name, net in sorted(module["netnames"].items(), key=lambda item: -item[1]["hide_name"]):
            self.nets.update(zip(net["bits"], bit_names(name, net)))
        for name, port in module["ports"].items():
            for bit, label in zip(port["bits"], bit_names(name, port)):
                self.ports[label] = bit
                if port["direction"] == "input":
                    self.drivers[bit].append(("port", label))

        for name, cell in self.cells.items():
            for pin, bits in cell["connections"].items():
                direction = cell["port_directions"].get(pin)
                for label, bit in zip(bit_names(pin, modules[cell["type"]]["ports"][pin]), bits):
                    self.connection[(name, label)] = bit
                    if isinstance(bit, str):
                        continue
                    if direction == "output":
                        self.drivers[bit].append(("pin", name, label))
                    elif direction != "input":
                        self.drivers[bit].append(("unknown", name, label))

    def cell(self, name):
        return self.cells[name]["type"]

    def input_net(self, name, pin):
        if (name, pin) not in self.connection:
            raise NetlistError(f"pin {pin} of {self.cell(name)} {name} is unconnected")
        return self.connection[(name, pin)]

    # The source of a net through buffers and inverters, with the inversions
    # and, for a clock, the clock gates passed on the way
    def trace_back(self, net, stop_at_gates=False):
        inversions = 0
        gates = []
        for _ in range(10000):
            if isinstance(net, str):
                return ("const", net), inversions, gates
            drivers = self.drivers.get(net, [])
            if not drivers:
                raise NetlistError(f"net {self.nets.get(net, net)} has no driver")
            if len(drivers) > 1:
                raise NetlistError(f"net {self.nets.get(net, net)} has {len(drivers)} drivers")
            driver = drivers[0]
            if driver[0] == "port":
                return driver, inversions, gates
            name, pin = driver[1], driver[2]
            cell = self.cell(name)
            if driver[0] == "unknown":
                raise NetlistError(f"pin {pin} of {cell} {name} is not understood")
            if TIE.match(cell):
                return ("const", "1" if cell.startswith("TIEHI") else "0"), inversions, gates
            if BUFFER.match(cell) or INVERTER.match(cell):
                inversions += bool(INVERTER.match(cell))
                net = self.input_net(name, "A")
                continue
            if stop_at_gates and CLOCK_GATE.match(cell) and pin == "GCLK":
                gates.append(name)
                net = self.input_net(name, "CLK")
                continue
            return driver, inversions, gates
        raise NetlistError(f"net {self.nets.get(net, net)} lies on a loop of buffers")

    def describe(self, driver):
        if driver[0] == "const":
            return f"constant {driver[1]}"
        if driver[0] == "port":
            return f"port {driver[1]}"
        return f"{self.cell(driver[1])} {driver[1]} pin {driver[2]}"


def name_of(item):
    return item[1] if item[0] == "port" else f"{item[2]} of {item[1]}"


# CHAIN TRACE
class Chains:
    def __init__(self, modules, level, blocks):
        design = self.design = Design(modules, level)
        self.level = level
        self.blocks = blocks
        self.failures = []
        self.chains = {}
        self.clocks = {}
        config = LEVELS[level]
        cells = design.cells
        flops = [name for name, cell in cells.items() if SCAN_FLOP.match(cell["type"])]
        lockups = [name for name, cell in cells.items() if LOCKUP.match(cell["type"])]
        block_insts = [name for name, cell in cells.items() if cell["type"] in blocks]

        # Every flop that is not a scan flop must be a stage of a reset
        # synchronizer: the first loads a constant, the second the first's output.
        stages = {}
        others = [name for name, cell in cells.items() if OTHER_FLOP.match(cell["type"])]
        sources = {}
        for name in others:
            try:
                sources[name] = design.trace_back(design.input_net(name, "D"))[0]
            except NetlistError as error:
                self.failures.append(f"non-scan flop {name}: {error}")
                continue
            if sources[name][0] == "const":
                stages[name] = "first"
        for name in others:
            if name in stages or name not in sources:
                continue
            source = sources[name]
            if source[0] == "pin" and stages.get(source[1]) == "first":
                stages[name] = "second"
            else:
                self.failures.append(f"flop {name} ({design.cell(name)}) is neither a rising-edge scan flop "
                                     f"nor a reset synchronizer stage")

        # Sinks of the scan path and the source that feeds each one
        sinks = [(("pin", name, "SI"), name) for name in flops]
        sinks += [(("pin", name, "D"), name) for name in lockups]
        for name in block_insts:
            sinks += [(("pin", name, f"scan_in[{chain}]"), (name, chain)) for chain in range(LEVELS[design.cell(name)]["chains"])]
        sinks += [(("port", f"scan_out[{chain}]"), None) for chain in range(config["chains"])]
        successors = defaultdict(list)
        for sink, element in sinks:
            try:
                net = design.ports[sink[1]] if sink[0] == "port" else design.input_net(sink[1], sink[2])
                source, inversions, _ = design.trace_back(net)
            except (NetlistError, KeyError) as error:
                self.failures.append(f"{name_of(sink)}: {error}")
                continue
            if not self.is_source(source):
                role = stages.get(source[1]) if source[0] == "pin" else None
                what = f"reset synchronizer {role} stage {source[1]}" if role else design.describe(source)
                self.failures.append(f"{name_of(sink)} is fed from {what}, which is not on a chain")
                continue
            successors[source].append((sink, element, inversions))

        on_chain = set()
        for chain in range(config["chains"]):
            self.trace_chain(chain, successors, on_chain)
        missing = [name for name in flops if name not in on_chain]
        if missing:
            self.failures.append(f"{len(missing)} scan flops on no chain (first {missing[0]})")
        self.flop_count = len(flops) + sum(blocks[design.cell(name)].flop_count for name in block_insts)

        # Every scan flop, clock gate and hardened block takes the scan enable
        # straight from the scan_en port, or shift mode does not shift.
        pins = [(name, "SE") for name in flops]
        pins += [(name, "SE") for name, cell in cells.items() if CLOCK_GATE.match(cell["type"])]
        pins += [(name, "scan_en") for name in block_insts]
        wrong = []
        for name, pin in pins:
            try:
                source, inversions, _ = design.trace_back(design.input_net(name, pin))
                if source != ("port", "scan_en") or inversions % 2:
                    wrong.append(f"{pin} of {name} from {design.describe(source)}")
            except NetlistError as error:
                wrong.append(f"{pin} of {name}: {error}")
        if wrong:
            self.failures.append(f"{len(wrong)} scan enable pins not on scan_en (first: {wrong[0]})")

        # One clock domain a chain, lengths balanced within each group
        groups = defaultdict(list)
        for chain, data in self.chains.items():
            if not data["length"]:
                self.failures.append(f"chain {chain} has no flops")
            clocks = sorted({entry["clock"] for entry in data["entries"]})
            if len(clocks) > 1:
                self.failures.append(f"chain {chain} mixes clock domains {', '.join(clocks)}")
            through = config["through"](chain)
            if not blocks:
                groups["all chains"].append(chain)
            elif through:
                groups[through[0]].append(chain)
            else:
                groups[f"{'/'.join(clocks)} chains of the {level} level"].append(chain)
        self.groups = {}
        for group, chains in groups.items():
            lengths = [self.chains[chain]["length"] for chain in chains]
            self.groups[group] = (chains, min(lengths), max(lengths))
            if max(lengths) - min(lengths) > 1:
                self.failures.append(f"{group} unbalanced: lengths {min(lengths)} to {max(lengths)}")

    def is_source(self, source):
        if source[0] == "port":
            return source[1].startswith("scan_in[")
        if source[0] != "pin":
            return False
        cell = self.design.cell(source[1])
        if SCAN_FLOP.match(cell):
            return source[2] == "QN"
        if LOCKUP.match(cell):
            return source[2] == "Q"
        return cell in self.blocks and source[2].startswith("scan_out[")

    def clock_of(self, name, pin="CLK"):
        net = self.design.input_net(name, pin)
        if net not in self.clocks:
            try:
                root, inversions, gates = self.design.trace_back(net, stop_at_gates=True)
                if root[0] != "port":
                    raise NetlistError(f"clock comes from {self.design.describe(root)}")
                clock = root[1] if inversions % 2 == 0 else f"{root[1]}(inverted)"
                self.clocks[net] = (clock, "/".join(reversed(gates)) or "-")
            except NetlistError as error:
                self.clocks[net] = (None, str(error))
        return self.clocks[net]

    def trace_chain(self, chain, successors, on_chain):
        design = self.design
        source = ("port", f"scan_in[{chain}]")
        entries = []
        parity = 0
        seen = set()
        through = []
        own = 0
        while True:
            reached = successors.get(source, [])
            if not reached:
                self.failures.append(f"chain {chain} breaks after {name_of(source)}: it reaches no scan input")
                return
            if len(reached) > 1:
                names = ", ".join(name_of(sink) for sink, _, _ in reached[:3])
                self.failures.append(f"chain {chain}: {name_of(source)} feeds {len(reached)} scan inputs ({names})")
                return
            sink, element, inversions = reached[0]
            parity ^= inversions & 1
            if sink[0] == "port":
                if sink[1] != f"scan_out[{chain}]":
                    self.failures.append(f"chain {chain} ends at {sink[1]}")
                    return
                break
            if element in seen:
                self.failures.append(f"chain {chain} loops at {name_of(sink)}")
                return
            seen.add(element)

            # A hardened block's chain, with its clock pins traced to our ports
            if isinstance(element, tuple):
                block_name, block_chain = element
                block = self.blocks[design.cell(block_name)]
                if block_chain not in block.chains:
                    self.failures.append(f"chain {chain} runs into chain {block_chain} of {block_name}, which is broken")
                    return
                roots = {}
                for port in sorted({entry["clock"] for data in block.chains.values() for entry in data["entries"]}):
                    roots[port], problem = self.clock_of(block_name, port)
                    if roots[port] is None:
                        self.failures.append(f"clock pin {port} of {block_name} not traced: {problem}")
                for entry in block.chains[block_chain]["entries"]:
                    entries.append(dict(entry, name=f"{block_name}/{entry['name']}",
                                        gate=f"{block_name}/{entry['gate']}" if entry["gate"] != "-" else "-",
                                        clock=roots.get(entry["clock"]) or f"?{entry['clock']}",
                                        parity=entry["parity"] ^ parity))
                parity ^= block.chains[block_chain]["parity"]
                through.append(element)
                source = ("pin", block_name, f"scan_out[{block_chain}]")
                continue

            clock, gate = self.clock_of(element)
            if clock is None:
                self.failures.append(f"chain {chain}: clock of {element} not traced: {gate}")
            if SCAN_FLOP.match(design.cell(element)):
                parity ^= 1
                on_chain.add(element)
                kind, output = "flop", "QN"
            else:
                kind, output = "lockup", "Q"
            entries.append({"name": element, "kind": kind, "clock": clock or "?", "gate": gate, "parity": parity})
            own += 1
            source = ("pin", element, output)

        expected = LEVELS[self.level]["through"](chain)
        if through != ([expected] if expected else []):
            found = ", ".join(f"chain {number} of {name}" for name, number in through) or "no block"
            wanted = f"chain {expected[1]} of {expected[0]}" if expected else "no block"
            self.failures.append(f"chain {chain} runs through {found}, expected {wanted}")
        elif expected and own:
            self.failures.append(f"chain {chain} carries flops of {self.level} besides {expected[0]}")
        self.chains[chain] = {"entries": entries, "parity": parity,
                              "length": sum(entry["kind"] == "flop" for entry in entries)}


# OUTPUT
def write_listing(path, level, netlists, result):
    with open(path, "w") as out:
        out.write(f"# Scan chains of {level}, generated by scripts/scan_chains.py from {', '.join(netlists)}\n")
        out.write("# Position 1 is next to scan_in. Parity is the inversion from scan_in to the element's output.\n")
        out.write("# chain position instance clock gate parity\n")
        for chain in sorted(result.chains):
            data = result.chains[chain]
            out.write(f"# chain {chain}: scan_in[{chain}] to scan_out[{chain}], {data['length']} flops, parity {data['parity']}\n")
            position = 0
            for entry in data["entries"]:
                position += entry["kind"] == "flop"
                place = str(position) if entry["kind"] == "flop" else f"{position}L"
                out.write(f"{chain} {place} {entry['name']} {entry['clock']} {entry['gate']} {entry['parity']}\n")


def write_expectations(path, result, chains):
    with open(path, "w") as out:
        out.write("# Flush bench expectations, generated by scripts/scan_chains.py: chain, length, parity\n")
        for chain in range(chains):
            data = result.chains.get(chain) if result else None
            out.write(f"{chain} {data['length']} {data['parity']}\n" if data else f"{chain} 0 0\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=sorted(LEVELS), required=True)
    parser.add_argument("--list", required=True, help="chain list to write")
    parser.add_argument("--expect", help="per-chain length and parity for the flush bench")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files of the kit's cells")
    parser.add_argument("netlists", nargs="+")
    args = parser.parse_args()

    failures = []
    result = None
    try:
        for path in args.netlists + args.liberty:
            if not Path(path).is_file():
                raise NetlistError(f"{path} not found")
        modules = read_netlists(args.netlists, args.liberty, args.level)
        blocks = {}
        for block in LEVELS[args.level]["blocks"]:
            blocks[block] = Chains(modules, block, {})
            failures += [f"{block}: {failure}" for failure in blocks[block].failures]
        result = Chains(modules, args.level, blocks)
    except NetlistError as error:
        failures.append(str(error))

    if result:
        write_listing(args.list, args.level, args.netlists, result)
        failures += result.failures
        total = LEVELS[args.level]["chains"]
        on_chains = sum(data["length"] for data in result.chains.values())
        print(f"{args.level}: {len(result.chains)} of {total} chains traced, {on_chains} of {result.flop_count} scan flops on them")
        for group, (chains, low, high) in sorted(result.groups.items()):
            print(f"{args.level}: {group}: {len(chains)} chains of {low} to {high} flops")
        print(f"chain list: {args.list}")
    if args.expect:
        write_expectations(args.expect, result, LEVELS[args.level]["chains"])

    for failure in failures:
        print(f"FAILED {failure}")
    if failures:
        print(f"FAILED scan chains of {args.level}: {len(failures)} faults")
        return 1
    print(f"PASSED scan chains of {args.level}: every scan flop on exactly one chain, chains balanced, "
          f"one clock domain a chain, no synchronizer stage on a chain")
    return 0


if __name__ == "__main__":
    sys.exit(main())
