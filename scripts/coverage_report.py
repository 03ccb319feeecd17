#!/usr/bin/env python3
"""Line coverage of the RTL per file from verilator_coverage's lcov output."""

import argparse
import glob
import os
import sys
import time


def read_info(path):
    files = {}
    current = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line:
                continue
            tag, _, value = line.partition(":")
            if tag == "SF":
                current = files.setdefault(os.path.normpath(value), {})
            elif tag == "DA":
                if current is None:
                    raise ValueError(f"{path}:{number}: DA before SF")
                fields = value.split(",")
                if len(fields) < 2:
                    raise ValueError(f"{path}:{number}: unparsed line {line}")
                line_number, count = int(fields[0]), int(fields[1])
                current[line_number] = max(current.get(line_number, 0), count)
            elif line == "end_of_record":
                current = None
            elif tag in ("TN", "BRDA", "BRF", "BRH", "LF", "LH", "FN", "FNDA", "FNF", "FNH"):
                continue
            else:
                raise ValueError(f"{path}:{number}: unparsed line {line}")
    return files


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("info")
    parser.add_argument("--rtl", default="rtl", help="folder whose files are counted")
    parser.add_argument("--minimum", type=float, default=90.0, help="total percent needed to pass")
    parser.add_argument("--scenarios", help="folder of short_*.scn, each of which must have written its counts")
    parser.add_argument("--data", help="folder of the per-scenario counts")
    parser.add_argument("--start", help="file holding the start time in seconds")
    parser.add_argument("--markdown", help="write the table here as well")
    args = parser.parse_args()

    problems = []

    # every scenario must have written its counts
    scenarios = 0
    if args.scenarios:
        names = sorted(os.path.splitext(os.path.basename(p))[0]
                       for p in glob.glob(os.path.join(args.scenarios, "short_*.scn")))
        scenarios = len(names)
        if not names:
            problems.append(f"no scenarios in {args.scenarios}")
        for name in names:
            if not os.path.isfile(os.path.join(args.data or ".", name + ".dat")):
                problems.append(f"scenario {name} wrote no coverage data")

    if not os.path.isfile(args.info):
        print(f"coverage: {args.info} missing")
        return 1
    try:
        files = read_info(args.info)
    except ValueError as error:
        print(f"coverage: {error}")
        return 1

    # count the files of the RTL folder, and list those without a line point
    root = os.path.normpath(args.rtl)
    sources = sorted(os.path.normpath(p) for p in glob.glob(os.path.join(root, "**", "*.sv"), recursive=True))
    if not sources:
        print(f"coverage: no .sv files under {root}")
        return 1
    rows = []
    total_lines = total_hit = 0
    without_points = []
    for source in sources:
        lines = files.get(source)
        if not lines:
            without_points.append(source)
            continue
        hit = sum(1 for count in lines.values() if count > 0)
        total_lines += len(lines)
        total_hit += hit
        rows.append((source, len(lines), hit, 100.0 * hit / len(lines)))
    outside = sorted(f for f in files if not f.startswith(root + os.sep))
    if total_lines == 0:
        print("coverage: no line of the RTL has a coverage point")
        return 1
    total = 100.0 * total_hit / total_lines

    table = ["| File | Lines | Covered | Percent |", "|---|---:|---:|---:|"]
    for source, lines, hit, percent in rows:
        mark = "" if percent >= args.minimum else " (below)"
        table.append(f"| `{source}` | {lines:,} | {hit:,} | {percent:.1f}{mark} |")
    table.append(f"| total | {total_lines:,} | {total_hit:,} | {total:.1f} |")

    for line in table:
        print("coverage: " + line)
    low = [row for row in rows if row[3] < args.minimum]
    print(f"coverage: {len(rows)} RTL files with line points, {len(low)} below {args.minimum:g} %")
    if without_points:
        print("coverage: files without a line point (not counted): " + " ".join(without_points))
    print(f"coverage: {len(outside)} files outside {root} left out (models and testbench)")
    if scenarios:
        print(f"coverage: counts merged from {scenarios} scenarios")
    elapsed = None
    if args.start and os.path.isfile(args.start):
        with open(args.start) as handle:
            elapsed = time.time() - float(handle.read().strip())
        print(f"coverage: {elapsed:.0f} s since the start of the run")

    if args.markdown:
        with open(args.markdown, "w") as handle:
            handle.write("\n".join(table) + "\n")

    for problem in problems:
        print(f"coverage: FAIL {problem}")
    if problems:
        return 1
    if total < args.minimum:
        print(f"coverage: FAIL {total:.1f} % of {total_lines:,} RTL lines covered, below {args.minimum:g} %")
        return 1
    print(f"coverage: passed, {total:.1f} % of {total_lines:,} RTL lines covered")
    return 0


if __name__ == "__main__":
    sys.exit(main())
