#!/usr/bin/env python3
"""Planted faults in the RTL, the constraints and the flow settings"""

import argparse
import csv
import os
import random
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TABLE = ROOT / "tests" / "cases" / "faults" / "faults.csv"
COLUMNS = ["id", "file", "line", "occurrence", "operator", "lint", "check", "ci", "state", "note"]

# lint and check targets of each area
AREAS = [
    ("rtl/core/", "lint-core", "unit-core"),
    ("rtl/cone/", "lint-cone", "unit-cone"),
    ("rtl/seed/", "lint-seed", "unit-seed"),
    ("rtl/lane/", "lint-lane", "unit-lane unit-lane-transfer"),
    ("rtl/sys/", "lint-sys", "unit-sys"),
    ("rtl/evb/", "lint-evb", "unit-evb"),
    ("rtl/top/", "lint-top", "unit-top"),
    ("constraints/jet_top.lpf", "", "pinout-check pack-check"),
    ("flow/synth.tcl", "", "synth pack-check"),
]

IF_CONDITION = re.compile(r"\bif \((.*)\)")
NONBLOCKING = re.compile(r"^(\s*[\w\[\]:.+ ]+?\s*<=\s*)([^;]+);")
SIZED = re.compile(r"(\d+)'d(\d+)")
BARE = re.compile(r"(?<![\w'.])(\d+)(?![\w'.])")
FREQUENCY = re.compile(r"(FREQUENCY PORT \"\w+\" )([\d.]+)( MHz;)")


# one function per operator: returns the faulty line, or None where it does not apply
def negate_if(line):
    match = IF_CONDITION.search(line)
    if not match or line.count("(") != line.count(")"):
        return None
    return line[:match.start(1)] + "!(" + match.group(1) + ")" + line[match.end(1):]


def swap_once(line, a, b):
    if a in line:
        return line.replace(a, b, 1)
    if b in line:
        return line.replace(b, a, 1)
    return None


def and_or(line):
    return swap_once(line, " && ", " || ")


def eq_ne(line):
    return swap_once(line, " == ", " != ")


def lt_ge(line):
    if " < " in line:
        return line.replace(" < ", " >= ", 1)
    if " >= " in line:
        return line.replace(" >= ", " < ", 1)
    return None


def plus_minus(line):
    return swap_once(line, " + ", " - ")


def constant_plus_one(line):
    if line.strip().startswith(("//", "parameter", "localparam")):
        return None
    match = SIZED.search(line)
    if match:
        return line[:match.start(2)] + str(int(match.group(2)) + 1) + line[match.end(2):]
    code = line.split("//")[0]
    match = BARE.search(code)
    if match and "[" not in code[:match.start()][-3:]:
        return line[:match.start()] + str(int(match.group(1)) + 1) + line[match.end():]
    return None


def stuck_zero(line):
    match = NONBLOCKING.match(line)
    if not match or match.group(2).strip() in ("'0", "1'b0", "0"):
        return None
    return match.group(1) + "'0;" + line[match.end():]


def frequency_half(line):
    match = FREQUENCY.search(line)
    if not match:
        return None
    value = float(match.group(2)) / 2
    return line[:match.start(2)] + f"{value:g}" + line[match.end(2):]


def io_standard(line):
    for old, new in (("IO_TYPE=LVDS", "IO_TYPE=LVCMOS25"), ("IO_TYPE=LVCMOS33", "IO_TYPE=LVCMOS25")):
        if old in line:
            return line.replace(old, new, 1)
    return None


def drop_line(line):
    return "" if line.strip() and not line.strip().startswith(("#", "//")) else None


RTL_OPERATORS = {
    "negate-if": negate_if,
    "and-or": and_or,
    "eq-ne": eq_ne,
    "lt-ge": lt_ge,
    "plus-minus": plus_minus,
    "constant-plus-one": constant_plus_one,
    "stuck-zero": stuck_zero,
}
SETTING_OPERATORS = {
    "frequency-half": frequency_half,
    "io-standard": io_standard,
    "drop-line": drop_line,
}
OPERATORS = {**RTL_OPERATORS, **SETTING_OPERATORS}


def area_of(path):
    for prefix, lint, check in AREAS:
        if path.startswith(prefix):
            return lint, check
    return None


def read_table():
    if not TABLE.is_file():
        return []
    with open(TABLE, newline="") as handle:
        rows = list(csv.DictReader(handle))
    for row in rows:
        if list(row.keys()) != COLUMNS:
            raise SystemExit(f"faults: FAIL {TABLE} has columns {list(row.keys())}, expected {COLUMNS}")
    return rows


def write_table(rows):
    TABLE.parent.mkdir(parents=True, exist_ok=True)
    with open(TABLE, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=COLUMNS, lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)


def tracked(prefix):
    listing = subprocess.run(["git", "ls-files", prefix], cwd=ROOT, capture_output=True, text=True, check=True)
    return [name for name in listing.stdout.split() if area_of(name)]


def locate(row):
    """Return the file's lines and the index of the row's line, following it by its text."""
    path = ROOT / row["file"]
    if not path.is_file():
        raise LookupError(f"{row['file']} is gone")
    lines = path.read_text().split("\n")
    hits = [index for index, text in enumerate(lines) if text.strip() == row["line"]]
    occurrence = int(row["occurrence"])
    if len(hits) < occurrence:
        raise LookupError(f"line '{row['line']}' (occurrence {occurrence}) not found in {row['file']}")
    return lines, hits[occurrence - 1]


# draw new rows; existing rows are kept as they are
def draw(args):
    rows = read_table()
    taken = {(row["file"], row["line"], row["occurrence"]) for row in rows}
    chooser = random.Random(args.seed)
    next_id = max([int(row["id"]) for row in rows], default=0) + 1

    def pick(files, operators, count, ci_count):
        nonlocal next_id
        added = 0
        tries = 0
        while added < count:
            tries += 1
            if tries > 10000:
                raise SystemExit("faults: FAIL no more lines to draw from")
            name = chooser.choice(files)
            lines = (ROOT / name).read_text().split("\n")
            index = chooser.randrange(len(lines))
            text = lines[index].strip()
            occurrence = sum(1 for line in lines[:index + 1] if line.strip() == text)
            if not text or (name, text, str(occurrence)) in taken:
                continue
            applicable = [op for op, function in operators.items() if function(lines[index]) is not None]
            if not applicable:
                continue
            operator = chooser.choice(sorted(applicable))
            lint, check = area_of(name)
            rows.append({"id": str(next_id), "file": name, "line": text, "occurrence": str(occurrence),
                         "operator": operator, "lint": lint, "check": check,
                         "ci": "yes" if added < ci_count else "no", "state": "active",
                         "note": f"drawn with seed {args.seed}"})
            taken.add((name, text, str(occurrence)))
            print(f"faults: row {next_id}: {operator} on {name}: {text}")
            next_id += 1
            added += 1

    pick(tracked("rtl"), RTL_OPERATORS, args.rtl, args.ci_rtl)
    pick(tracked("constraints") + tracked("flow"), SETTING_OPERATORS, args.settings, args.ci_settings)
    write_table(rows)
    print(f"faults: {TABLE.relative_to(ROOT)} now has {len(rows)} rows")
    return 0


# plant one row into a copy of the checkout and run its checks there
def plant(row, work, jobs):
    copy = work / f"row{row['id']}" / "src"
    build = work / f"row{row['id']}" / "build"
    shutil.rmtree(copy.parent, ignore_errors=True)
    build.mkdir(parents=True)
    listing = subprocess.run(["git", "ls-files", "-z"], cwd=ROOT, capture_output=True, check=True).stdout
    for name in listing.decode().split("\0"):
        if name and (ROOT / name).is_file():
            (copy / name).parent.mkdir(parents=True, exist_ok=True)
            shutil.copy2(ROOT / name, copy / name)

    lines, index = locate(row)
    faulty = OPERATORS[row["operator"]](lines[index])
    if faulty is None:
        raise LookupError(f"operator {row['operator']} no longer applies to '{row['line']}'")
    if faulty == "":
        del lines[index]
    else:
        lines[index] = faulty
    (copy / row["file"]).write_text("\n".join(lines))
    print(f"faults: row {row['id']}: planted {row['operator']} in {row['file']} line {index + 1}")

    # reuse the netlist of the unchanged RTL for a settings row
    netlist = Path(os.environ.get("BUILD", ROOT / "build")).resolve() / "flow"
    if not row["file"].startswith(("rtl/", "flow/synth.tcl")) and (netlist / "jet_top.json").is_file():
        (build / "flow").mkdir()
        for name in ("synth.hash", "jet_top.json"):
            shutil.copy2(netlist / name, build / "flow" / name)

    log = copy.parent / "checks.log"
    environment = {**os.environ, "BUILD": str(build)}

    def make(targets):
        with open(log, "a") as handle:
            return subprocess.run(["make", "--no-print-directory", f"-j{jobs}", f"BUILD={build}", *targets.split()],
                                  cwd=copy, env=environment, stdout=handle, stderr=subprocess.STDOUT).returncode

    if row["lint"] and make(row["lint"]) != 0:
        return "does not build", log
    if make(row["check"]) == 0:
        return "escaped", log
    return "caught", log


def run(args):
    rows = read_table()
    if not rows:
        print(f"faults: FAIL no rows in {TABLE}")
        return 1
    if args.ci:
        chosen = [row for row in rows if row["ci"] == "yes" and row["state"] == "active"]
    elif args.rows:
        chosen = [row for row in rows if row["id"] in args.rows]
    else:
        chosen = [row for row in rows if row["state"] == "active"]
    if args.ci:
        settings = [row for row in chosen if not row["file"].startswith("rtl/")]
        if len(chosen) < 3 or not settings:
            print("faults: FAIL CI needs at least three rows, one of them in constraints or flow settings")
            return 1
    if not chosen:
        print("faults: FAIL no rows chosen")
        return 1

    work = Path(os.environ.get("BUILD", ROOT / "build")).resolve() / "faults"
    failures = 0
    for row in chosen:
        try:
            outcome, log = plant(row, work, args.jobs)
        except LookupError as error:
            print(f"faults: FAIL row {row['id']}: {error}; update the row so that it follows its line")
            failures += 1
            continue
        print(f"faults: row {row['id']}: {outcome} ({row['check']}), log {log}")
        if outcome != "caught":
            failures += 1
            with open(log) as handle:
                for line in handle.readlines()[-15:]:
                    print(f"faults:   {line.rstrip()}")
    print(f"faults: {len(chosen) - failures} of {len(chosen)} rows caught")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    drawing = commands.add_parser("draw", help="append rows to the table")
    drawing.add_argument("--seed", type=int, required=True)
    drawing.add_argument("--rtl", type=int, default=6)
    drawing.add_argument("--settings", type=int, default=2)
    drawing.add_argument("--ci-rtl", type=int, default=2)
    drawing.add_argument("--ci-settings", type=int, default=1)
    running = commands.add_parser("run", help="plant rows and run their checks")
    running.add_argument("--ci", action="store_true", help="only the rows marked for CI")
    running.add_argument("--jobs", type=int, default=3)
    running.add_argument("rows", nargs="*")
    args = parser.parse_args()
    return draw(args) if args.command == "draw" else run(args)


if __name__ == "__main__":
    sys.exit(main())
