#!/usr/bin/env python3
import argparse
import os
import re
import sys

WINDOW_FIGURES = ("power_window_start_ns", "power_window_end_ns")
NET_LINE = re.compile(r"^(\s*\(\S+ )\(T0 (\d+)\) \(T1 (\d+)\)( \(TZ \d+\) \(TX \d+\) \(TB \d+\) \(TC (\d+)\)\)\s*)$")
TICKS_PER_NS = {"1fs": 1e6, "10fs": 1e5, "100fs": 1e4, "1ps": 1e3, "10ps": 1e2, "100ps": 10.0, "1ns": 1.0}


class CannotRun(Exception):
    pass


def read_lines(path):
    try:
        with open(path) as handle:
            return handle.read().splitlines()
    except OSError as error:
        raise CannotRun(f"cannot read {path} ({error.strerror})")


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise CannotRun(f"{where}: '{text}' is not a number")


def write_result(path, lines):
    os.makedirs(os.path.dirname(path) or ".", exist_ok=True)
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))


# BENCH LOGS

def figures(path):
    found = {}
    for line in read_lines(path):
        words = line.split()
        if len(words) == 3 and words[0] in ("FIGURE", "ACTIVITY"):
            found[words[1]] = number(words[2], path)
    return found


def window(args):
    found = figures(args.log)
    if "BENCH PASS" not in read_lines(args.log):
        raise CannotRun(f"{args.log}: the bench did not pass")
    for name in WINDOW_FIGURES:
        if name not in found:
            raise CannotRun(f"{args.log}: no FIGURE {name}")
    start, end = (found[name] for name in WINDOW_FIGURES)
    if not 0 <= start < end:
        raise CannotRun(f"{args.log}: window {start} to {end} ns is empty")
    if "end_ns" not in found or found["end_ns"] < end:
        raise CannotRun(f"{args.log}: the run did not reach the end of the window")
    print(f"{start:.3f} {end:.3f} {found['end_ns']:.3f}")


# NETLISTS
# Cell instances of each netlist module, as (instance, [(pin, net)]), and the
# instances of other netlist modules in it. Pins tied to a constant or to an
# expression are left out.
STATEMENT = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?)\s*\)")
MODULE = re.compile(r"^\s*module\s+(\S+)\s*\(.*?^\s*endmodule", re.M | re.S)


def plain(name):
    return name.replace("\\", "").strip()


def read_netlists(paths):
    modules = {}
    for path in paths:
        try:
            with open(path) as handle:
                text = handle.read()
        except OSError as error:
            raise CannotRun(f"cannot read {path} ({error.strerror})")
        for module in MODULE.finditer(text):
            cells = []
            for statement in STATEMENT.finditer(module.group(0)):
                kind, name, body = statement.groups()
                if kind == "module":
                    continue
                pins = [(pin, plain(net)) for pin, net in CONNECTION.findall(body)]
                cells.append((kind, plain(name), pins))
            modules[module.group(1)] = cells
        if not modules:
            raise CannotRun(f"{path}: no module")
    return modules


# SAIF
# Verilator drops the ports of the cells that it folds into their parent, so
# the activity is read from the nets of each netlist module and written back
# on every pin that the net reaches. Verilator also counts from the moment
# the dump opens but writes the absolute time as DURATION, so DURATION and T0
# are restated for the span [from, to]. A net that is high when the dump
# opens counts one toggle there, which both spans share.
# OpenSTA's SAIF reader takes no instance name with a slash, which the top's
# flattened spine cells have (u_ctrl/...), so their pins go to a list of
# their own (scope below the root, instance, pin, toggles per ns, duty).

def scopes(modules, roots):
    wanted = {}
    for root in roots:
        path, _, module = root.partition("=")
        if module not in modules:
            raise CannotRun(f"no netlist defines {module}")
        pending = [(tuple(path.split("/")), module)]
        while pending:
            path, module = pending.pop()
            wanted[path] = module
            for kind, name, _ in modules[module]:
                if kind in modules:
                    pending.append((path + (name,), kind))
    return wanted


def read_saif(path, wanted, from_ns, to_ns):
    nets = {scope: {} for scope in wanted}
    stack = []
    timescale = duration = None
    line_number = 0
    try:
        source = open(path)
    except OSError as error:
        raise CannotRun(f"cannot read {path} ({error.strerror})")
    with source:
        for line_number, line in enumerate(source, start=1):
            where = f"{path} line {line_number}"
            stripped = line.strip()
            match = NET_LINE.match(line)
            if match:
                if not stack or stack[-1] != "(NET":
                    raise CannotRun(f"{where}: net outside a NET list")
                scope = tuple(word[len("(INSTANCE "):] for word in stack if word.startswith("(INSTANCE "))
                if scope in nets:
                    nets[scope][plain(match.group(1).strip()[1:])] = (int(match.group(3)), int(match.group(5)))
            elif stripped.startswith("(TIMESCALE "):
                timescale = stripped[len("(TIMESCALE "):].rstrip(")").replace(" ", "")
                if timescale not in TICKS_PER_NS:
                    raise CannotRun(f"{where}: timescale {timescale} not understood")
            elif stripped.startswith("(DURATION "):
                if timescale is None:
                    raise CannotRun(f"{where}: DURATION before TIMESCALE")
                duration = int(number(stripped[len("(DURATION "):].rstrip(")"), where))
            elif stripped.startswith(("(SAIFVERSION ", "(DIRECTION ", "(PROGRAM_NAME ", "(DIVIDER ")) or \
                    stripped.startswith("//") or not stripped:
                pass
            elif stripped in ("(SAIFILE", "(NET") or stripped.startswith("(INSTANCE "):
                stack.append(stripped)
            elif stripped == ")":
                if not stack:
                    raise CannotRun(f"{where}: unbalanced parenthesis")
                stack.pop()
            else:
                raise CannotRun(f"{where}: line not understood")
    if stack or not line_number:
        raise CannotRun(f"{path}: cut short at line {line_number}, {len(stack)} scopes left open")
    if duration is None:
        raise CannotRun(f"{path}: no DURATION")
    ticks = TICKS_PER_NS[timescale]
    if abs(duration - round(to_ns * ticks)) > ticks * 0.001:
        raise CannotRun(f"{path}: the dump ends at {duration / ticks:.3f} ns, not at {to_ns:.3f} ns")
    for scope, found in nets.items():
        if not found:
            raise CannotRun(f"{path}: no nets under {'/'.join(scope)}")
    return timescale, duration - round(from_ns * ticks), nets


def span(args):
    modules = read_netlists(args.netlist)
    wanted = scopes(modules, args.root)
    timescale, length, nets = read_saif(args.saif, wanted, args.from_ns, args.to_ns)
    written = missing = toggles = 0
    slashed = []
    lines = ["(SAIFILE", '(SAIFVERSION "2.0")', '(DIRECTION "backward")', '(PROGRAM_NAME "scripts/steady_power.py")',
             "(DIVIDER / )", f"(TIMESCALE {timescale})", f"(DURATION {length})"]

    def emit(path, depth):
        nonlocal written, missing, toggles
        found = nets[path]
        children = [path + (name,) for kind, name, _ in modules[wanted[path]] if kind in modules]
        for kind, name, pins in modules[wanted[path]]:
            if kind in modules:
                continue
            known = [(pin, found[net]) for pin, net in pins if net in found]
            missing += len(pins) - len(known)
            if not known:
                continue
            if "/" in name:
                for pin, (high, count) in known:
                    slashed.append(f"{'/'.join(path[len(root_path):]) or '-'} {name} {pin} "
                                   f"{count * ticks / length:.6g} {high / length:.6g}")
                    written += 1
                    toggles += count
                continue
            lines.append(f"{' ' * depth}(INSTANCE {name}")
            lines.append(f"{' ' * depth} (NET")
            for pin, (high, count) in known:
                if high > length:
                    raise CannotRun(f"{args.saif}: {'/'.join(path)}/{name}/{pin} high for {high}, beyond the span")
                lines.append(f"{' ' * depth}  ({pin} (T0 {length - high}) (T1 {high}) (TZ 0) (TX 0) (TB 0) (TC {count}))")
                written += 1
                toggles += count
            lines.append(f"{' ' * depth} )")
            lines.append(f"{' ' * depth})")
        for child in children:
            lines.append(f"{' ' * depth}(INSTANCE {child[-1]}")
            emit(child, depth + 1)
            lines.append(f"{' ' * depth})")

    ticks = TICKS_PER_NS[timescale]
    for root in args.root:
        root_path = tuple(root.partition("=")[0].split("/"))
        for depth, name in enumerate(root_path):
            lines.append(f"{' ' * depth}(INSTANCE {name}")
        emit(root_path, len(root_path))
        lines.extend(f"{' ' * depth})" for depth in reversed(range(len(root_path))))
    lines.append(")")
    if not written or not toggles:
        raise CannotRun(f"{args.saif}: {written} pins with {toggles} toggles")
    os.makedirs(os.path.dirname(args.out) or ".", exist_ok=True)
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    with open(args.out + ".pins", "w") as out:
        out.write("".join(line + "\n" for line in slashed))
    print(f"{args.out}: {written} cell pins, {missing} without a net in the dump, {toggles} toggles over "
          f"{length / TICKS_PER_NS[timescale]:.3f} ns")


# POWER

def session(path):
    lines = read_lines(path)
    if not lines:
        raise CannotRun(f"{path} is empty")
    if lines[0].startswith("FAILED: "):
        raise CannotRun(lines[0][len("FAILED: "):])
    if lines[0] != "PASSED":
        raise CannotRun(f"{path}: first line '{lines[0][:80]}' not understood")
    found = {}
    for line_number, line in enumerate(lines[1:], start=2):
        words = line.split()
        where = f"{path} line {line_number}"
        if len(words) == 2:
            found[words[0]] = number(words[1], where)
        elif len(words) == 3 and words[0] in ("pins", "nets"):
            found[words[0]] = (number(words[1], where), number(words[2], where))
        else:
            raise CannotRun(f"{where}: line not understood")
    for key in ("total_mw", "pins", "nets"):
        if key not in found:
            raise CannotRun(f"{path}: no {key} line")
    return found


def report(args):
    found = figures(args.whole_log)
    if any(name not in found for name in WINDOW_FIGURES):
        raise CannotRun(f"{args.whole_log}: no window figures")
    start, end = (found[name] for name in WINDOW_FIGURES)
    found = figures(args.window_log)
    if abs(found.get("from_ns", -1) - start) > 1e-3 or abs(found.get("to_ns", -1) - end) > 1e-3:
        raise CannotRun(f"{args.window_log}: the dump did not span {start:g} to {end:g} ns")
    steady = session(args.window_power)
    whole = session(args.whole_power)
    lines = [f"level {args.level}", f"window_ns {start:g} {end:g}"]
    for name, power in (("steady_window_mw", steady), ("whole_run_mw", whole)):
        annotated, total = power["nets"]
        share = 100.0 * annotated / total if total else 0.0
        lines.append(f"{name} {power['total_mw']:.3f} nets_annotated_pct {share:.2f} of {total:.0f}")
        if share < args.min_annotated_pct:
            raise CannotRun(f"{name[:-3]}: {share:.2f}% of nets annotated, at least {args.min_annotated_pct:g}% expected")
    ratio = steady["total_mw"] / whole["total_mw"]
    lines.append(f"steady_to_whole {ratio:.4f}")
    write_result(args.result, ["PASSED"] + lines)


def scale(args):
    lines = read_lines(args.result)
    if not lines or lines[0] != "PASSED":
        raise CannotRun(f"{args.result}: {lines[0] if lines else 'empty'}")
    found = {}
    for line in lines[1:]:
        words = line.split()
        if len(words) >= 2:
            found[words[0]] = words[1] if words[0] == "level" else number(words[1], args.result)
    if found.get("level") != args.level:
        raise CannotRun(f"{args.result}: level {found.get('level')}, not {args.level}")
    for key in ("steady_window_mw", "whole_run_mw"):
        if not found.get(key, 0) > 0:
            raise CannotRun(f"{args.result}: no {key}")
    print(f"{args.margin * max(found['steady_window_mw'], found['whole_run_mw']) / found['whole_run_mw']:.4f}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--result", required=True, help="result file, which gets the FAILED line")
    common = argparse.ArgumentParser(add_help=False)
    common.add_argument("--result", default=argparse.SUPPRESS)
    steps = parser.add_subparsers(dest="step", required=True)
    step = steps.add_parser("window", parents=[common])
    step.add_argument("--log", required=True)
    step = steps.add_parser("span", parents=[common])
    step.add_argument("--saif", required=True)
    step.add_argument("--out", required=True)
    step.add_argument("--from-ns", type=float, required=True)
    step.add_argument("--to-ns", type=float, required=True)
    step.add_argument("--netlist", nargs="+", required=True)
    step.add_argument("--root", nargs="+", required=True, help="SCOPE=MODULE, a netlist module's place in the dump")
    step = steps.add_parser("report", parents=[common])
    step.add_argument("--whole-log", required=True)
    step.add_argument("--window-log", required=True)
    step.add_argument("--whole-power", required=True)
    step.add_argument("--window-power", required=True)
    step.add_argument("--min-annotated-pct", type=float, required=True)
    step.add_argument("--level", required=True)
    step = steps.add_parser("scale", parents=[common])
    step.add_argument("--margin", type=float, required=True)
    step.add_argument("--level", required=True)
    args = parser.parse_args()

    try:
        {"window": window, "span": span, "report": report, "scale": scale}[args.step](args)
    except CannotRun as error:
        if args.step == "scale":
            print(f"FAILED: steady power not usable: {error}", file=sys.stderr)
        else:
            write_result(args.result, [f"FAILED: {error}"])
        sys.exit(1)


if __name__ == "__main__":
    main()
