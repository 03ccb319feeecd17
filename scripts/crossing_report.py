#!/usr/bin/env python3
# Routed delay of every clock-domain crossing

import argparse
import json
import re
import sys
from collections import defaultdict

import clock_table

EDGE = re.compile(r"^(posedge|negedge) (.+)$")


def fail(message):
    sys.exit("crossing_report: " + message)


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
            text = fields[2]
            if text != "period" and not re.fullmatch(r"(skew:)?\d+(\.\d+)?", text):
                fail(f"{path}:{number}: bound '{text}' is not a delay, 'period' or 'skew:<ns>'")
            bounds[tuple(fields[:2] + fields[3:])] = text
    return bounds


class Arrivals:
    """Routed clock arrival at each clocked pin, from flow/clock_arrivals.py."""

    def __init__(self, path, clocks):
        with open(path) as handle:
            data = json.load(handle)
        self.by_clock, self.upstream = {}, {}
        for clock in clocks:
            if not clock.net:
                continue
            if clock.net not in data:
                fail(f"{path} has no arrivals for clock net {clock.net}")
            pins = defaultdict(list)
            for pin, delay in data[clock.net]["pins"].items():
                cell, _, port = pin.rpartition(".")
                pins[cell].append(delay)
            self.by_clock[clock.name] = pins
            self.upstream[clock.name] = data[clock.net]["upstream_ns"]

    def at(self, clock, cell, latest):
        delays = self.by_clock.get(clock, {}).get(cell)
        if not delays:
            fail(f"no routed arrival of clock {clock} at cell {cell}")
        return max(delays) if latest else min(delays)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report_json", help="nextpnr --report with --detailed-timing-report")
    parser.add_argument("bounds", help="allowed routed delay per clock pair")
    parser.add_argument("--arrivals", required=True, help="clock arrivals written by flow/clock_arrivals.py")
    parser.add_argument("--clocks", default=str(clock_table.TABLE), help="clock table (CSV)")
    args = parser.parse_args()

    clocks = clock_table.load(args.clocks)
    periods = {clock.name: clock.period for clock in clocks}
    arrivals = Arrivals(args.arrivals, clocks)
    with open(args.report_json) as handle:
        report = json.load(handle)
    nets = report.get("detailed_net_timings")
    if not nets:
        fail("report has no detailed_net_timings section (run nextpnr with --detailed-timing-report)")
    bounds = load_bounds(args.bounds)

    def clock_of(event):
        match = EDGE.match(event)
        if not match:
            return None
        clock = clock_table.find(clocks, match.group(2))
        if clock is None:
            fail(f"clock event '{event}' is not in {args.clocks}")
        return clock.name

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
            crossings[key].append((max(endpoint["delay"]), min(endpoint["delay"]), net["net"],
                                   net["driver"], endpoint["cell"]))
    if not crossings:
        fail("no clock-domain crossings found; the report cannot be right for this design")

    # compare each pair with its bound, adding the clock arrivals at both ends
    # where the bound is shorter than the destination period
    print("| Source | Destination | Endpoints | Data arrival (ns) | Launch clock source (ns) | Capture clock (ns) | "
          "Checked value (ns) | Bound | Result |")
    print("|---|---|---|---|---|---|---|---|---|")
    failures = 0
    for key, items in sorted(crossings.items()):
        source, destination = key[:2]
        if key not in bounds:
            fail(f"crossing {source} -> {destination} has no bound in {args.bounds}")
        text = bounds[key]
        skew = text.startswith("skew:")
        bound = periods[destination] if text == "period" else float(text.removeprefix("skew:"))
        clocked = text != "period" and bound < periods[destination]

        # Latest and earliest arrival of each endpoint relative to the capture
        # clock. nextpnr's endpoint delay already holds the launch clock's route
        # on its own net, so only the launch clock's delay in front of that net
        # (the PLL to DCCA route) is added.
        latest, earliest = [], []
        for worst, best, net, driver, cell in items:
            launch = capture_late = capture_early = 0.0
            if clocked:
                arrivals.at(source, driver, True)
                launch = arrivals.upstream[source]
                capture_late = arrivals.at(destination, cell, True)
                capture_early = arrivals.at(destination, cell, False)
            latest.append((worst + launch - capture_early, worst, launch, capture_early, net))
            earliest.append(best + launch - capture_late)
        top = max(latest)
        if skew:
            value = top[0] - min(earliest)
            shown, limit = f"skew {value:.2f}", f"skew {bound:.2f} ns"
        else:
            value = top[0]
            shown, limit = f"{value:.2f}", f"{bound:.2f} ns"
        met = value <= bound
        failures += not met
        launch = f"{top[2]:.2f}" if clocked else "not added"
        capture = f"{top[3]:.2f}" if clocked else "not added"
        destination_text = destination if len(key) == 2 else f"{destination} ({key[2]})"
        print(f"| {source} | {destination_text} | {len(items)} | {top[1]:.2f} at {top[4]} | {launch} | {capture} | "
              f"{shown} | {limit} | {'within' if met else 'EXCEEDED'} |")
    print()
    print("crossing_report: where a bound is shorter than the destination period the checked value is the data "
          "arrival (launch clock route on its own net, clock to output and net, as nextpnr reports it), plus the "
          "launch clock's route in front of that net, less the capture clock's arrival at the capturing cell")
    if failures:
        fail(f"{failures} crossing(s) exceed their bound")
    print(f"crossing_report: {len(crossings)} crossings within their bounds")


if __name__ == "__main__":
    main()
