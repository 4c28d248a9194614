import argparse
import datetime
import hashlib
import json
import pathlib
import re
import subprocess
import sys


class Failure(Exception):
    pass


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 24), b""):
            sha.update(block)
    return sha.hexdigest()


def readable(path):
    path = pathlib.Path(path)
    if not path.is_file():
        raise Failure(f"{path} is missing")
    if path.stat().st_size == 0:
        raise Failure(f"{path} is empty")
    return path


# SIGN-OFF RECORD
# The views take reports and constraints from a sign-off folder, so that run
# must have judged this very database, and none of its inputs may have
# changed since.
def signoff_record(report, database):
    try:
        record = json.loads(readable(report).read_text())
        verdict = record["verdict"]
        inputs = record["inputs"]
    except (ValueError, KeyError) as error:
        raise Failure(f"{report} not understood: {error}")
    database_hash = digest(readable(database))
    if database_hash not in inputs.values():
        raise Failure(f"{report} judged another database than {database}")
    changed = [name for name, recorded in sorted(inputs.items())
               if not pathlib.Path(name).is_file() or digest(name) != recorded]
    if changed:
        raise Failure(f"{report} is older than its inputs: {', '.join(changed)}")
    return f"{record.get('name', '?')}: SIGNOFF {verdict} on {database} (sha256 {database_hash[:16]})"


def signoff(args):
    for pair in args.record:
        report, database = pair.split("=", 1)
        print(signoff_record(report, database))


# TIMING SUMMARY
# Sign-off's reports list the worst paths of each group. A path without its
# slack line, or a report without a path, fails.
PATH_START = re.compile(r"^Startpoint: (\S+)")
PATH_END = re.compile(r"^Endpoint: (\S+)")
PATH_GROUP = re.compile(r"^Path Group: (.+)$")
SLACK = re.compile(r"^\s+(-?[\d.]+)\s+slack \((MET|VIOLATED)\)")


def paths(report):
    found = []
    current = None
    for number, line in enumerate(readable(report).read_text().splitlines(), 1):
        if PATH_START.match(line):
            if current is not None:
                raise Failure(f"{report} line {number}: path from {current['start']} has no slack")
            current = {"start": PATH_START.match(line).group(1)}
        elif current is not None and PATH_END.match(line):
            current["end"] = PATH_END.match(line).group(1)
        elif current is not None and PATH_GROUP.match(line):
            current["group"] = PATH_GROUP.match(line).group(1)
        elif current is not None and SLACK.match(line):
            if "end" not in current or "group" not in current:
                raise Failure(f"{report} line {number}: slack without endpoint or path group")
            current["slack"] = float(SLACK.match(line).group(1)) * 1000
            current["verdict"] = SLACK.match(line).group(2)
            found.append(current)
            current = None
    if current is not None:
        raise Failure(f"{report}: last path from {current['start']} has no slack")
    if not found:
        raise Failure(f"{report} holds no path")
    return found


def timing(args):
    lines = ["Worst slack of each report, in ps, from sign-off's reports (5 paths per path group).",
             "", f"{'report':34}  {'paths':>5}  {'worst':>8}  verdict   group         endpoint"]
    for report in args.reports:
        found = paths(report)
        worst = min(found, key=lambda path: path["slack"])
        verdict = "VIOLATED" if any(path["verdict"] == "VIOLATED" for path in found) else "MET"
        lines.append(f"{pathlib.Path(report).name:34}  {len(found):5}  {worst['slack']:8.1f}  {verdict:8}  "
                     f"{worst['group']:12}  {worst['end']}")
    pathlib.Path(args.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


# MANIFEST
# The commit, and every file of the checkout that differs from it. A change
# that the run itself made (sign-off's --record) is named as such, and any
# other change to a tracked file fails, because the views could then hold
# what no commit holds. Untracked files are listed.
def git(checkout, *arguments):
    result = subprocess.run(["git", "-C", checkout, *arguments], capture_output=True, text=True)
    if result.returncode != 0:
        raise Failure(f"git {arguments[0]}: {result.stderr.strip()}")
    return result.stdout


def checkout_state(checkout, recorded):
    head = git(checkout, "rev-parse", "--short", "HEAD").strip()
    changed, untracked = [], []
    for line in git(checkout, "status", "--porcelain", "--untracked-files=all").splitlines():
        name = line[3:].split(" -> ")[-1]
        (untracked if line.startswith("??") else changed).append(name)
    unexpected = [name for name in changed if name not in recorded]
    lines = [f"commit    {head}"]
    lines += [f"changed   {name}, written by sign-off's --record during the run"
              for name in changed if name in recorded]
    lines += [f"changed   {name}, not committed" for name in unexpected]
    lines += [f"untracked {name}" for name in untracked]
    problems = [f"the checkout differs from {head} in {', '.join(unexpected)}"] if unexpected else []
    return lines, problems


def manifest(args):
    folder = pathlib.Path(args.folder)
    rows = []
    problems = []
    for pair in args.views:
        view, source = pair.split("=", 1)
        path = folder / view
        try:
            readable(path)
            rows.append(f"{path.stat().st_size:>11}  {digest(path)[:16]}  {view:34}  {source}")
        except Failure as failure:
            problems.append(str(failure))
            rows.append(f"{'MISSING':>11}  {'':16}  {view:34}  {source}")

    records = []
    for pair in args.record:
        report, database = pair.split("=", 1)
        try:
            records.append(signoff_record(report, database))
        except Failure as failure:
            problems.append(str(failure))

    state, changes = checkout_state(args.checkout, args.recorded)
    problems += changes

    count = f"{len(problems)} problem" + ("s" if len(problems) > 1 else "")
    verdict = f"FAILED: {count} with the views, their records or the checkout" if problems \
        else f"PASSED: {len(rows)} views"
    written = datetime.datetime.now(datetime.timezone.utc).strftime("%Y-%m-%d %H:%M UTC")
    lines = [verdict, "Pordoi-VCN hand-off views", "",
             f"run       {args.run or 'not named (set VIEWS_RUN)'}"] + state + [f"written   {written}"]
    lines += [f"sign-off  {record}" for record in records]
    lines += ["", f"{'bytes':>11}  {'sha256':16}  {'view':34}  from"] + rows
    lines += [""] + [f"FAILED: {problem}" for problem in problems]
    pathlib.Path(args.out).write_text("\n".join(lines).rstrip() + "\n")
    print("\n".join(lines).rstrip())
    return 1 if problems else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("signoff", help="check that sign-off judged these databases")
    command.add_argument("record", nargs="+", help="REPORT.json=DATABASE")
    command.set_defaults(handler=signoff)

    command = commands.add_parser("timing", help="summarize sign-off's timing reports")
    command.add_argument("--out", required=True)
    command.add_argument("reports", nargs="+")
    command.set_defaults(handler=timing)

    command = commands.add_parser("manifest", help="list the views and fail on any missing or empty")
    command.add_argument("--folder", required=True)
    command.add_argument("--out", required=True)
    command.add_argument("--run", default="")
    command.add_argument("--checkout", default=".", help="the git checkout that the views were built from")
    command.add_argument("--recorded", action="append", default=[],
                         help="a file that the run's sign-off writes, relative to the checkout")
    command.add_argument("--record", action="append", default=[], help="REPORT.json=DATABASE")
    command.add_argument("views", nargs="+", help="VIEW=SOURCE, VIEW relative to the folder")
    command.set_defaults(handler=manifest)

    args = parser.parse_args()
    try:
        return args.handler(args) or 0
    except Failure as failure:
        print(f"FAILED: {failure}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
