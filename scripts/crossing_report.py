#!/usr/bin/env python3
# Routed delay of every clock-domain crossing

import argparse
import json
import re
import sys
from collections import defaultdict

# clock periods in ns, matched against nextpnr's clock event names
PERIODS = [
    ("bx_quarter", 24.95),
    ("bunch_clock", 24.95),
    ("oscillator", 8.0),
    ("core", 11.09),
    ("sclk_l", 8.32),
    ("sclk_r", 8.32),
    ("bx", 24.95),
    ("sys90", 8.0),
    ("sys", 8.0),
    ("rx", 8.0),
    ("eclk", 4.16),
]
EDGE = re.compile(r"^(posedge|negedge) (.+)$")


def fail(message):
    sys.exit("crossing_report: " + message)


def clock_of(event):
    match = EDGE.match(event)
    if not match:
        return None
    name = re.sub(r"^\$glbnet\$", "", match.group(2))
    for key, period in PERIODS:
        if key in name:
            return key
    fail(f"clock event '{event}' has no period in this script")


def load_bounds(path):
    # each line: source clock, destination clock, and a bound: a delay in ns, 'period'
    # for the destination period, or 'skew:<ns>' for the spread between the fastest
    # and slowest endpoint; a fourth field gives the bound of one net of the pair
    bounds = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.split("#", 1)[0].strip()
            if not line:
                continue
            fields = line.split()
            if len(fields) not in (3, 4):
                fail(f"{path}:{number}: expected 'source destination bound [net]'")
            bounds[tuple(fields[:2] + fields[3:])] = fields[2]
    return bounds


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report_json", help="nextpnr --report with --detailed-timing-report")
    parser.add_argument("bounds", help="allowed routed delay per clock pair")
    args = parser.parse_args()

    with open(args.report_json) as handle:
        report = json.load(handle)
    nets = report.get("detailed_net_timings")
    if not nets:
        fail("report has no detailed_net_timings section (run nextpnr with --detailed-timing-report)")
    bounds = load_bounds(args.bounds)
    periods = dict(PERIODS)

    # collect nets whose sinks are clocked by another domain, by clock pair or
    # by net where a net has a bound of its own
    crossings = defaultdict(list)
    for net in nets:
        source = clock_of(net["event"])
        if source is None:
            continue
        for endpoint in net["endpoints"]:
            destination = clock_of(endpoint["event"])
            if destination is None or destination == source:
                continue
            key = (source, destination, net["net"])
            if key not in bounds:
                key = (source, destination)
            crossings[key].append((max(endpoint["delay"]), min(endpoint["delay"]), net["net"], endpoint["cell"]))

    # compare each pair with its bound
    print("| Source | Destination | Endpoints | Routed delay (ns) | Bound | Result |")
    print("|---|---|---|---|---|---|")
    failures = 0
    for key, items in sorted(crossings.items()):
        source, destination = key[:2]
        worst = max(items)
        best = min(item[1] for item in items)
        if key not in bounds:
            fail(f"crossing {source} -> {destination} has no bound in {args.bounds}")
        text = bounds[key]
        if text.startswith("skew:"):
            bound = float(text[5:])
            value = worst[0] - best
            shown = f"skew {value:.2f}"
            limit = f"skew {bound:.2f} ns"
        else:
            bound = periods[destination] if text == "period" else float(text)
            value = worst[0]
            shown = f"{value:.2f}"
            limit = f"{bound:.2f} ns"
        met = value <= bound
        failures += not met
        destination_text = destination if len(key) == 2 else f"{destination} ({key[2]})"
        print(f"| {source} | {destination_text} | {len(items)} | {shown} (worst {worst[0]:.2f} at {worst[2]}) | "
              f"{limit} | {'within' if met else 'EXCEEDED'} |")
    if not crossings:
        fail("no clock-domain crossings found; the report cannot be right for this design")
    if failures:
        fail(f"{failures} crossing(s) exceed their bound")


if __name__ == "__main__":
    main()
