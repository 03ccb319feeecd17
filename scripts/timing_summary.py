#!/usr/bin/env python3
# Setup, hold, utilization and path summary of a nextpnr run

import argparse
import json
import re
import sys

import clock_table

# nextpnr keeps periods in whole picoseconds, so 120.24 MHz comes back as 120.25
TOLERANCE_MHZ = 0.05
RESOURCES = ["TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "MULT18X18D",
             "EHXPLLL", "ECLKSYNCB", "CLKDIVF", "DELAYF", "IOLOGIC", "SIOLOGIC", "TRELLIS_IO", "DCCA"]

MAX_FREQUENCY = re.compile(r"^Info: Max frequency for clock +'([^']+)': ([\d.]+) MHz \((PASS|FAIL) at ([\d.]+) MHz\)")
PATH_REPORT = re.compile(r"^Info: Critical path report for clock '([^']+)'")
HOLD_COUNT = re.compile(r"^Info: (\d+) Hold/min time violations \(showing (\d+) worst paths\)")
HOLD_HEADER = re.compile(r"^(?:ERROR|Warning): Hold/min time violation for "
                         r"(?:clock '(?:posedge|negedge) ([^']+)'|path '[^']+' -> '(?:posedge|negedge) ([^']+)'):")
HOLD_STEP = re.compile(r"^Info: +hold +(-?[\d.]+) +(-?[\d.]+) Source (\S+)")


def fail(message):
    sys.exit("timing_summary: " + message)


def final_timing_report(log_text):
    # the last timing report of the log, which follows the routing
    lines = log_text.splitlines()
    starts = [index for index, line in enumerate(lines) if line.startswith("Info: Routing complete")]
    body = lines[starts[-1]:] if starts else lines
    fmax = [MAX_FREQUENCY.match(line) for line in body]
    if not any(PATH_REPORT.match(line) for line in body) or not any(fmax):
        fail("the log has no timing report after routing, so setup and hold were not analysed")
    return body


def hold_violations(body):
    # nextpnr prints the hold section only when it found a violation, and then
    # at most ten paths, each ending in a 'hold' step whose total is the slack
    counts = [HOLD_COUNT.match(line) for line in body]
    counts = [match for match in counts if match]
    if not counts:
        return 0, {}
    if len(counts) > 1:
        fail("the final timing report has more than one hold section")
    total = int(counts[0].group(1))
    shown = {}
    clock = None
    for line in body:
        header = HOLD_HEADER.match(line)
        if header:
            clock = header.group(1) or header.group(2)
            continue
        step = HOLD_STEP.match(line)
        if step and clock is not None:
            shown.setdefault(clock, []).append((float(step.group(2)), step.group(3)))
            clock = None
    expected = min(total, int(counts[0].group(2)))
    if sum(len(paths) for paths in shown.values()) != expected:
        fail(f"the hold section lists {total} violations but {expected} paths could not all be read")
    return total, shown


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report_json", help="nextpnr --report")
    parser.add_argument("log", help="nextpnr log of the same run")
    parser.add_argument("--clocks", default=str(clock_table.TABLE), help="clock table (CSV)")
    parser.add_argument("--paths", type=int, default=3)
    parser.add_argument("--json", help="write the per-clock results here as well")
    args = parser.parse_args()

    clocks = clock_table.load(args.clocks)
    with open(args.report_json) as handle:
        report = json.load(handle)
    for section in ("fmax", "utilization", "critical_paths"):
        if section not in report:
            fail(f"report has no '{section}' section")
    if not report["fmax"]:
        fail("report lists no clocks")
    with open(args.log, errors="replace") as handle:
        body = final_timing_report(handle.read())
    total_hold, hold = hold_violations(body)
    print(f"timing_summary: {len(report['fmax'])} clocks in the report, hold section "
          f"{'with ' + str(total_hold) + ' violations' if total_hold else 'absent (no violation)'}")

    # setup and hold per clock against the clock table
    print()
    print("| Clock | Target (MHz) | Constraint (MHz) | Achieved (MHz) | Setup | Hold violations | Worst hold slack (ns) |")
    print("|---|---|---|---|---|---|---|")
    missed = 0
    results = {}
    for name, entry in sorted(report["fmax"].items()):
        clock = clock_table.find(clocks, name)
        if clock is None:
            fail(f"clock '{name}' is not in {args.clocks}")
        achieved = entry["achieved"]
        met = achieved >= clock.mhz
        constrained = abs(entry["constraint"] - clock.mhz) <= TOLERANCE_MHZ
        missed += not (met and constrained)
        setup = "met" if met else f"missed by {100 * (clock.mhz - achieved) / clock.mhz:.1f} %"
        if not constrained:
            setup = "not constrained to its target"
        paths = hold.pop(name, [])
        if paths:
            hold_count = f"{len(paths)}" + (" shown" if total_hold > len(paths) else "")
            hold_slack = f"{min(paths)[0]:.2f} at {min(paths)[1]}"
        else:
            hold_count, hold_slack = "0", "none printed"
        print(f"| {clock.name} ({name}) | {clock.mhz:.2f} | {entry['constraint']:.2f} | {achieved:.2f} | "
              f"{setup} | {hold_count} | {hold_slack} |")
        results[clock.name] = {"target": clock.mhz, "achieved": round(achieved, 2), "setup_met": met and constrained,
                               "hold_violations": len(paths), "worst_hold": min(paths)[0] if paths else None}
    for name, paths in sorted(hold.items()):
        print(f"| ({name}) | | | | no interior path | {len(paths)} | {min(paths)[0]:.2f} at {min(paths)[1]} |")
    print()
    print(f"Hold: nextpnr's final timing report ran (its critical path and Max frequency lines are present) "
          f"and printed {total_hold} hold violation(s); it prints the hold section only when there is one.")

    # resources
    print()
    print("| Resource | Used | Available |")
    print("|---|---|---|")
    for name in RESOURCES:
        entry = report["utilization"].get(name)
        if entry and entry["used"]:
            print(f"| {name} | {entry['used']} | {entry['available']} |")

    # worst paths per clock
    print()
    for path in report["critical_paths"][: max(args.paths * 4, args.paths)]:
        steps = path["path"]
        if not steps:
            continue
        total = sum(step["delay"] for step in steps)
        routing = sum(step["delay"] for step in steps if step["type"] == "routing")
        clocking = sum(step["delay"] for step in steps if step["type"] in ("clk-to-clk", "clk-skew"))
        logic = total - routing - clocking
        first, last = steps[0]["from"], steps[-1]["to"]
        skew = f", {clocking:.2f} clock skew" if clocking else ""
        print(f"- {path['from']} -> {path['to']}: {total:.2f} ns ({logic:.2f} logic, "
              f"{routing:.2f} routing{skew}, {len(steps)} steps) from {first['cell']} to {last['cell']}")

    if args.json:
        with open(args.json, "w") as handle:
            json.dump({"clocks": results, "hold_total": total_hold, "setup_missed": missed}, handle, indent=1)

    if missed or total_hold:
        fail(f"{missed} clock(s) miss setup and {total_hold} hold violation(s)")


if __name__ == "__main__":
    main()
