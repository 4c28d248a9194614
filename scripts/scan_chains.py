#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import defaultdict
from pathlib import Path

PLATFORM = Path(os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
LEF_FLAVOURS = ["L", "R", "SL"]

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
    "vcn_tile": {"chains": 8, "blocks": {}, "groups": "all"},
    "vcn": {"chains": 72, "blocks": {"vcn_tile": 8}, "groups": "domain",
            "through": lambda n: (f"u_tile{n // 8}", n % 8) if n < 64 else None},
}


class NetlistError(Exception):
    pass


def read_lef_pins():
    pins = {}
    for flavour in LEF_FLAVOURS:
        path = PLATFORM / "lef" / f"asap7sc7p5t_28_{flavour}_1x_220121a.lef"
        if not path.exists():
            raise NetlistError(f"cell LEF {path} not found")
        macro = pin = None
        for line in path.read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                pins[macro] = {}
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                pins[macro][pin] = words[1].lower()
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return pins


# NETLIST READER
# Only the subset that OpenROAD's write_verilog emits is understood. Any other
# statement is kept, with the nets it names, so that a chain running through
# it fails instead of being read wrongly.
TOKEN = re.compile(r"\s+|//[^\n]*|/\*.*?\*/|(\\\S+)|([A-Za-z_][\w$]*)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+)|(.)", re.S)
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign"}


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.instances = {}
        self.assigns = []
        self.unparsed = []


class Instance:
    def __init__(self, name, cell):
        self.name = name
        self.cell = cell
        self.pins = {}


def tokens_of(text):
    line = 1
    for match in TOKEN.finditer(text):
        escaped, word, number, other = match.groups()
        if escaped:
            yield ("id", escaped, line)
        elif word:
            yield ("kw" if word in KEYWORDS else "id", word, line)
        elif number:
            yield ("num", number, line)
        elif other:
            yield ("op", other, line)
        else:
            line += match.group(0).count("\n")


def statements_of(text):
    statement = []
    for token in tokens_of(text):
        if token[0] == "kw" and token[1] == "endmodule" and not statement:
            yield [token]
            continue
        statement.append(token)
        if token[0] == "op" and token[1] == ";":
            yield statement
            statement = []
    if statement:
        yield statement


def bit_range(tokens, index):
    if index < len(tokens) and tokens[index][1] == "[":
        try:
            high = int(tokens[index + 1][1])
            if tokens[index + 2][1] == ":":
                low = int(tokens[index + 3][1])
                end = index + 4
            else:
                low = high
                end = index + 2
            if tokens[end][1] != "]":
                raise ValueError
        except (IndexError, ValueError):
            raise NetlistError("bad range")
        return (high, low), end + 1
    return None, index


def span(high, low):
    step = -1 if high >= low else 1
    return list(range(high, low + step, step))


def constant_bits(text):
    width, value = text.split("'")
    base, digits = value[0].lower(), value[1:].replace("_", "")
    if base != "b":
        if "x" in digits.lower() or "z" in digits.lower():
            raise NetlistError(f"constant {text}")
        digits = format(int(digits, {"h": 16, "d": 10}[base]), "b")
    digits = digits.rjust(int(width), "0")[-int(width):]
    return [("const", bit) for bit in digits]


def expression(module, tokens, index):
    kind, value, _ = tokens[index]
    if value == "{":
        bits = []
        index += 1
        while True:
            part, index = expression(module, tokens, index)
            bits += part
            if tokens[index][1] == ",":
                index += 1
            elif tokens[index][1] == "}":
                return bits, index + 1
            else:
                raise NetlistError("bad concatenation")
    if kind == "num":
        if "'" not in value:
            raise NetlistError(f"bare number {value}")
        return constant_bits(value), index + 1
    if kind != "id":
        raise NetlistError(f"unexpected '{value}'")
    select, index = bit_range(tokens, index + 1)
    if select:
        return [f"{value}[{bit}]" for bit in span(*select)], index
    if value in module.ranges and module.ranges[value]:
        return [f"{value}[{bit}]" for bit in span(*module.ranges[value])], index
    return [value], index


def declaration(module, tokens):
    keyword = tokens[0][1]
    index = 1
    if keyword != "wire" and tokens[index][1] == "wire":
        index += 1
    select, index = bit_range(tokens, index)
    names = []
    while tokens[index][1] != ";":
        if tokens[index][0] != "id":
            raise NetlistError("bad declaration")
        names.append(tokens[index][1])
        index += 1
        if tokens[index][1] == ",":
            index += 1
    for name in names:
        module.ranges[name] = select
        if keyword != "wire":
            module.direction[name] = keyword


def instance(module, tokens):
    if tokens[0][0] != "id" or tokens[1][0] != "id" or tokens[2][1] != "(":
        raise NetlistError("not an instance")
    inst = Instance(tokens[1][1], tokens[0][1])
    index = 3
    while tokens[index][1] != ")":
        if tokens[index][1] != "." or tokens[index + 1][0] != "id" or tokens[index + 2][1] != "(":
            raise NetlistError("connection by position")
        pin = tokens[index + 1][1]
        index += 3
        if tokens[index][1] == ")":
            bits = []
        else:
            bits, index = expression(module, tokens, index)
        if tokens[index][1] != ")":
            raise NetlistError("bad connection")
        inst.pins[pin] = bits
        index += 1
        if tokens[index][1] == ",":
            index += 1
    if tokens[index + 1][1] != ";" or index + 2 != len(tokens):
        raise NetlistError("text after instance")
    if inst.name in module.instances:
        raise NetlistError(f"instance {plain(inst.name)} twice")
    module.instances[inst.name] = inst


def assignment(module, tokens):
    left, index = expression(module, tokens, 1)
    if tokens[index][1] != "=":
        raise NetlistError("bad assign")
    right, index = expression(module, tokens, index + 1)
    if tokens[index][1] != ";" or len(left) != len(right):
        raise NetlistError("bad assign")
    module.assigns += list(zip(left, right))


def read_netlist(path, modules):
    module = None
    for tokens in statements_of(Path(path).read_text()):
        kind, value, line = tokens[0]
        try:
            if kind == "kw" and value == "module":
                if module or tokens[1][0] != "id":
                    raise NetlistError("nested module")
                module = Module(tokens[1][1])
                module.ports = [token[1] for token in tokens[3:-2] if token[0] == "id"]
                continue
            if module is None:
                raise NetlistError("statement outside a module")
            if kind == "kw" and value == "endmodule":
                modules[module.name] = module
                module = None
            elif kind == "kw" and value in ("input", "output", "inout", "wire"):
                declaration(module, tokens)
            elif kind == "kw" and value == "assign":
                assignment(module, tokens)
            else:
                instance(module, tokens)
        except (NetlistError, IndexError) as error:
            text = " ".join(token[1] for token in tokens)
            if module is None:
                raise NetlistError(f"{path}:{line}: {text[:80]}")
            names = set()
            for position, token in enumerate(tokens):
                if token[0] != "id":
                    continue
                names.add(token[1])
                if position + 2 < len(tokens) and tokens[position + 1][1] == "[":
                    names.add(f"{token[1]}[{tokens[position + 2][1]}]")
                elif module.ranges.get(token[1]):
                    names.update(f"{token[1]}[{bit}]" for bit in span(*module.ranges[token[1]]))
            module.unparsed.append((f"{Path(path).name}:{line}", text[:80], names))
    if module:
        raise NetlistError(f"{path}: module {module.name} has no endmodule")


# CONNECTIVITY
class Design:
    def __init__(self, module, cells, blocks):
        self.module = module
        self.cells = cells
        self.blocks = blocks
        self.drivers = defaultdict(list)
        self.connection = {}
        self.problems = []
        self.unparsed = {}
        for where, text, names in module.unparsed:
            for name in names:
                self.unparsed.setdefault(name, f"{where} ({text})")

        for port in module.ports:
            select = module.ranges.get(port)
            bits = [f"{port}[{bit}]" for bit in span(*select)] if select else [port]
            if module.direction.get(port) == "input":
                for bit in bits:
                    self.drivers[bit].append(("port", bit))

        for inst in module.instances.values():
            for pin, bits in inst.pins.items():
                pin_bits = self.pin_bits(inst, pin)
                if len(pin_bits) != len(bits):
                    self.problems.append(f"pin {pin} of {inst.cell} {plain(inst.name)} is {len(pin_bits)} bits wide, "
                                         f"connected to {len(bits)}")
                    continue
                for pin_bit, net in zip(pin_bits, bits):
                    self.connection[(inst.name, pin_bit)] = net
                    if isinstance(net, tuple):
                        continue
                    direction = self.pin_direction(inst.cell, pin)
                    if direction == "output":
                        self.drivers[net].append(("pin", inst.name, pin_bit))
                    elif direction != "input":
                        self.drivers[net].append(("unknown", inst.name, pin_bit))

        for left, right in module.assigns:
            self.drivers[left].append(("assign", right))

    def pin_direction(self, cell, pin):
        if cell in self.blocks:
            return self.blocks[cell].module.direction.get(pin)
        return self.cells.get(cell, {}).get(pin)

    def pin_bits(self, inst, pin):
        if inst.cell in self.blocks:
            select = self.blocks[inst.cell].module.ranges.get(pin)
            if select:
                return [f"{pin}[{bit}]" for bit in span(*select)]
        return [pin]

    def cell(self, name):
        return self.module.instances[name].cell

    def trace_back(self, net, stop_at_gates=False):
        inversions = 0
        gates = []
        for _ in range(10000):
            if isinstance(net, tuple):
                return ("const", net[1]), inversions, gates
            if net in self.unparsed:
                raise NetlistError(f"net {net} is named in a statement not understood at {self.unparsed[net]}")
            drivers = self.drivers.get(net, [])
            if not drivers:
                raise NetlistError(f"net {net} has no driver")
            if len(drivers) > 1:
                raise NetlistError(f"net {net} has {len(drivers)} drivers")
            driver = drivers[0]
            if driver[0] == "port":
                return driver, inversions, gates
            if driver[0] == "assign":
                net = driver[1]
                continue
            name, pin = driver[1], driver[2]
            cell = self.cell(name)
            if driver[0] == "unknown":
                raise NetlistError(f"pin {pin} of {cell} {plain(name)} is not understood")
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
        raise NetlistError(f"net {net} lies on a loop of buffers")

    def input_net(self, name, pin):
        if (name, pin) not in self.connection:
            raise NetlistError(f"pin {pin} of {self.cell(name)} {plain(name)} is unconnected")
        return self.connection[(name, pin)]


def plain(name):
    return name[1:] if name.startswith("\\") else name


def describe(design, driver):
    if driver[0] == "const":
        return f"constant {driver[1]}"
    if driver[0] == "port":
        return f"port {driver[1]}"
    return f"{design.cell(driver[1])} {plain(driver[1])} pin {driver[2]}"


# SYNCHRONIZER STAGES
# Every flop that is not a scan flop must be a stage of a reset synchronizer.
# The first stage loads a constant, the second the first stage's output.
def synchronizer_stages(design, failures):
    stages = {}
    others = [inst for inst in design.module.instances.values() if OTHER_FLOP.match(inst.cell)]
    for inst in others:
        try:
            source, _, _ = design.trace_back(design.input_net(inst.name, "D"))
        except NetlistError as error:
            failures.append(f"non-scan flop {plain(inst.name)}: {error}")
            continue
        if source[0] == "const":
            stages[inst.name] = "first"
    for inst in others:
        if inst.name in stages:
            continue
        try:
            source, _, _ = design.trace_back(design.input_net(inst.name, "D"))
        except NetlistError:
            continue
        if source[0] == "pin" and stages.get(source[1]) == "first":
            stages[inst.name] = "second"
        else:
            failures.append(f"flop {plain(inst.name)} ({inst.cell}) is neither a rising-edge scan flop "
                            f"nor a reset synchronizer stage")
    return stages


# CHAIN TRACE
class Chains:
    def __init__(self, design, level, block_results):
        self.design = design
        self.module = design.module
        self.level = level
        self.blocks = block_results
        self.failures = []
        self.chains = {}
        self.clocks = {}

    def run(self):
        design = self.design
        module = design.module
        config = LEVELS[self.level]
        stages = synchronizer_stages(design, self.failures)
        for where, text, _ in module.unparsed:
            self.failures.append(f"statement not understood at {where}: {text}")
        self.failures += design.problems

        flops = [name for name, inst in module.instances.items() if SCAN_FLOP.match(inst.cell)]
        lockups = [name for name, inst in module.instances.items() if LOCKUP.match(inst.cell)]
        block_insts = [name for name, inst in module.instances.items() if inst.cell in self.blocks]
        for name, inst in module.instances.items():
            if inst.cell not in design.cells and inst.cell not in self.blocks:
                self.failures.append(f"cell {inst.cell} of {plain(name)} is neither in the kit nor a hardened block")

        # Sinks of the scan path and the source each one is fed from
        sinks = [(("pin", name, "SI"), name) for name in flops]
        sinks += [(("pin", name, "D"), name) for name in lockups]
        for name in block_insts:
            for chain in range(config["blocks"][module.instances[name].cell]):
                sinks.append((("pin", name, f"scan_in[{chain}]"), (name, chain)))
        sinks += [(("port", f"scan_out[{chain}]"), None) for chain in range(config["chains"])]

        successors = defaultdict(list)
        for sink, element in sinks:
            try:
                if sink[0] == "port":
                    net = sink[1]
                    label = f"{sink[1]}"
                else:
                    net = design.input_net(sink[1], sink[2])
                    label = f"{sink[2]} of {plain(sink[1])}"
                source, inversions, _ = design.trace_back(net)
            except NetlistError as error:
                self.failures.append(f"{label}: {error}")
                continue
            if not self.is_source(source):
                role = stages.get(source[1]) if source[0] == "pin" else None
                what = f"reset synchronizer {role} stage {plain(source[1])}" if role else describe(design, source)
                self.failures.append(f"{label} is fed from {what}, which is not on a chain")
                continue
            successors[source].append((sink, element, inversions))

        on_chain = set()
        for chain in range(config["chains"]):
            self.trace_chain(chain, successors, on_chain)

        missing = [name for name in flops if name not in on_chain]
        if missing:
            self.failures.append(f"{len(missing)} scan flops on no chain (first {plain(missing[0])})")
        self.flop_count = len(flops) + sum(self.blocks[module.instances[name].cell].flop_count for name in block_insts)
        self.check_enables(flops, block_insts)
        self.check_structure(config)
        return self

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
        design = self.design
        net = design.input_net(name, pin)
        if net in self.clocks:
            return self.clocks[net]
        try:
            root, inversions, gates = design.trace_back(net, stop_at_gates=True)
            if root[0] != "port":
                raise NetlistError(f"clock comes from {describe(design, root)}")
            clock = root[1] if inversions % 2 == 0 else f"{root[1]}(inverted)"
            result = (clock, "/".join(plain(gate) for gate in reversed(gates)) or "-")
        except NetlistError as error:
            result = (None, str(error))
        self.clocks[net] = result
        return result

    def trace_chain(self, chain, successors, on_chain):
        design = self.design
        config = LEVELS[self.level]
        source = ("port", f"scan_in[{chain}]")
        entries = []
        parity = 0
        seen = set()
        through = []
        own = 0
        while True:
            reached = successors.get(source, [])
            if not reached:
                self.failures.append(f"chain {chain} breaks after {self.name_of(source)}: it reaches no scan input")
                return
            if len(reached) > 1:
                names = ", ".join(self.name_of(sink) for sink, _, _ in reached[:3])
                self.failures.append(f"chain {chain}: {self.name_of(source)} feeds {len(reached)} scan inputs ({names})")
                return
            sink, element, inversions = reached[0]
            parity ^= inversions & 1
            if sink[0] == "port":
                if sink[1] != f"scan_out[{chain}]":
                    self.failures.append(f"chain {chain} ends at {sink[1]}")
                    return
                break
            if element in seen:
                self.failures.append(f"chain {chain} loops at {self.name_of(sink)}")
                return
            seen.add(element)
            if isinstance(element, tuple):
                block_name, block_chain = element
                block = self.blocks[design.cell(block_name)]
                if block_chain not in block.chains:
                    self.failures.append(f"chain {chain} runs into chain {block_chain} of {plain(block_name)}, which is broken")
                    return
                root = self.clock_domain_map(block_name)
                for entry in block.chains[block_chain]["entries"]:
                    clock = root.get(entry["clock"], None)
                    entries.append(dict(entry, name=f"{plain(block_name)}/{entry['name']}",
                                        gate=f"{plain(block_name)}/{entry['gate']}" if entry["gate"] != "-" else "-",
                                        clock=clock if clock else f"?{entry['clock']}",
                                        parity=entry["parity"] ^ parity))
                parity ^= block.chains[block_chain]["parity"]
                through.append(element)
                source = ("pin", block_name, f"scan_out[{block_chain}]")
                continue
            cell = design.cell(element)
            clock, gate = self.clock_of(element)
            if clock is None:
                self.failures.append(f"chain {chain}: clock of {plain(element)} not traced: {gate}")
            if SCAN_FLOP.match(cell):
                parity ^= 1
                on_chain.add(element)
                kind, output = "flop", "QN"
            else:
                kind, output = "lockup", "Q"
            entries.append({"name": plain(element), "kind": kind, "clock": clock or "?", "gate": plain(gate),
                            "parity": parity})
            own += 1
            source = ("pin", element, output)

        expected = config.get("through", lambda n: None)(chain)
        if through != ([expected] if expected else []):
            found = ", ".join(f"chain {number} of {plain(name)}" for name, number in through) or "no block"
            wanted = f"chain {expected[1]} of {expected[0]}" if expected else "no block"
            self.failures.append(f"chain {chain} runs through {found}, expected {wanted}")
        elif expected and own:
            self.failures.append(f"chain {chain} carries flops of {self.level} besides {expected[0]}")
        self.chains[chain] = {"entries": entries, "parity": parity,
                              "length": sum(entry["kind"] == "flop" for entry in entries)}

    def clock_domain_map(self, block_name):
        design = self.design
        block = self.blocks[design.cell(block_name)]
        roots = {}
        for port in block.clock_ports:
            clock, gate = self.clock_of(block_name, port)
            if clock is None:
                self.failures.append(f"clock pin {port} of {plain(block_name)} not traced: {gate}")
            roots[port] = clock
        return roots

    @property
    def clock_ports(self):
        ports = set()
        for chain in self.chains.values():
            ports.update(entry["clock"] for entry in chain["entries"])
        return ports

    def name_of(self, item):
        if item[0] == "port":
            return item[1]
        return f"{item[2]} of {plain(item[1])}"

    # Every scan flop, clock gate and hardened block takes the scan enable
    # straight from the scan_en port, or shift mode does not shift.
    def check_enables(self, flops, block_insts):
        design = self.design
        pins = [(name, "SE") for name in flops]
        pins += [(name, "SE") for name, inst in design.module.instances.items() if CLOCK_GATE.match(inst.cell)]
        pins += [(name, "scan_en") for name in block_insts]
        wrong = []
        for name, pin in pins:
            try:
                source, inversions, _ = design.trace_back(design.input_net(name, pin))
                if source != ("port", "scan_en") or inversions % 2:
                    wrong.append(f"{pin} of {plain(name)} from {describe(design, source)}")
            except NetlistError as error:
                wrong.append(f"{pin} of {plain(name)}: {error}")
        if wrong:
            self.failures.append(f"{len(wrong)} scan enable pins not on scan_en (first: {wrong[0]})")

    def check_structure(self, config):
        lengths = {chain: data["length"] for chain, data in self.chains.items()}
        for chain, data in self.chains.items():
            if not data["length"]:
                self.failures.append(f"chain {chain} has no flops")
            clocks = sorted({entry["clock"] for entry in data["entries"]})
            if len(clocks) > 1:
                self.failures.append(f"chain {chain} mixes clock domains {', '.join(clocks)}")
        groups = defaultdict(list)
        for chain, data in self.chains.items():
            through = config.get("through", lambda n: None)(chain)
            if config["groups"] == "all":
                groups["all chains"].append(chain)
            elif through:
                groups[through[0]].append(chain)
            else:
                clocks = {entry["clock"] for entry in data["entries"]}
                groups[f"{'/'.join(sorted(clocks))} chains of the {self.level} level"].append(chain)
        self.groups = {}
        for group, chains in groups.items():
            low = min(lengths[chain] for chain in chains)
            high = max(lengths[chain] for chain in chains)
            self.groups[group] = (chains, low, high)
            if high - low > 1:
                self.failures.append(f"{group} unbalanced: lengths {low} to {high}")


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
                if entry["kind"] == "flop":
                    position += 1
                    place = str(position)
                else:
                    place = f"{position}L"
                out.write(f"{chain} {place} {entry['name']} {entry['clock']} {entry['gate']} {entry['parity']}\n")


def write_expectations(path, result, chains):
    with open(path, "w") as out:
        out.write("# Flush bench expectations, generated by scripts/scan_chains.py: chain, length, parity\n")
        for chain in range(chains):
            data = result.chains.get(chain) if result else None
            if data:
                out.write(f"{chain} {data['length']} {data['parity']}\n")
            else:
                out.write(f"{chain} 0 0\n")


def analyse(modules, level, cells):
    if level not in modules:
        raise NetlistError(f"no module {level} in the netlists")
    blocks = {}
    for block in LEVELS[level]["blocks"]:
        if block not in modules:
            raise NetlistError(f"no netlist for module {block}, which {level} instantiates")
        blocks[block] = analyse(modules, block, cells)
    return Chains(Design(modules[level], cells, blocks), level, blocks).run()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=sorted(LEVELS), required=True)
    parser.add_argument("--list", required=True, help="chain list to write")
    parser.add_argument("--expect", help="per-chain length and parity for the flush bench")
    parser.add_argument("netlists", nargs="+")
    args = parser.parse_args()

    failures = []
    result = None
    try:
        cells = read_lef_pins()
        modules = {}
        for path in args.netlists:
            if not Path(path).is_file():
                raise NetlistError(f"netlist {path} not found")
            read_netlist(path, modules)
        result = analyse(modules, args.level, cells)
    except NetlistError as error:
        failures.append(str(error))

    if result:
        write_listing(args.list, args.level, args.netlists, result)
        if args.expect:
            write_expectations(args.expect, result, LEVELS[args.level]["chains"])
        for block, block_result in result.blocks.items():
            failures += [f"{block}: {failure}" for failure in block_result.failures]
        failures += result.failures
        traced = len(result.chains)
        total = LEVELS[args.level]["chains"]
        on_chains = sum(data["length"] for data in result.chains.values())
        print(f"{args.level}: {traced} of {total} chains traced, {on_chains} of {result.flop_count} scan flops on them")
        for group, (chains, low, high) in sorted(result.groups.items()):
            print(f"{args.level}: {group}: {len(chains)} chains of {low} to {high} flops")
        print(f"chain list: {args.list}")
    elif args.expect:
        write_expectations(args.expect, None, LEVELS[args.level]["chains"])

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
