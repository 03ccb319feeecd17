#!/usr/bin/env python3
# Clock table against the LPF and a nextpnr log

import argparse
import re
import sys
from pathlib import Path

import clock_table

TOLERANCE_MHZ = 0.05
DEFAULT_MHZ = 12.0

LPF_FREQUENCY = re.compile(r'^\s*FREQUENCY\s+(PORT|NET)\s+"([^"]+)"\s+([\d.]+)\s*MHz\s*;', re.MULTILINE)
MAX_FREQUENCY = re.compile(r"Max frequency for clock\s+'([^']+)':\s+[\d.]+ MHz \((?:PASS|FAIL) at ([\d.]+) MHz\)")
DERIVED = re.compile(r"Derived frequency constraint of ([\d.]+) MHz for net (\S+)")
CONSTRAINED = re.compile(r"constraining clock net '([^']+)' to ([\d.]+) MHz")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lpf", help="pin and clock constraints")
    parser.add_argument("--log", help="nextpnr log of a run with these constraints")
    parser.add_argument("--clocks", default=str(clock_table.TABLE), help="clock table (CSV)")
    args = parser.parse_args()

    clocks = clock_table.load(args.clocks)
    print(f"check_clocks: {len(clocks)} clocks in {args.clocks}")
    failures = []

    # every port clock of the table has its FREQUENCY line, and no other
    lpf = Path(args.lpf).read_text()
    lines = {(kind, name): float(mhz) for kind, name, mhz in LPF_FREQUENCY.findall(lpf)}
    if not lines:
        failures.append(f"{args.lpf} has no FREQUENCY line")
    ports = {clock.port: clock for clock in clocks if clock.port}
    for clock in ports.values():
        mhz = lines.get(("PORT", clock.port))
        if mhz is None:
            failures.append(f"{args.lpf} has no FREQUENCY line for port {clock.port}")
        elif abs(mhz - clock.mhz) > TOLERANCE_MHZ:
            failures.append(f"{args.lpf} gives port {clock.port} {mhz} MHz, the clock table {clock.mhz} MHz")
        else:
            print(f"check_clocks: port {clock.port} at {mhz} MHz in both")
    for (kind, name), mhz in lines.items():
        clock = ports.get(name) if kind == "PORT" else clock_table.find(clocks, name)
        if clock is None:
            failures.append(f"{args.lpf} constrains {kind.lower()} {name}, which the clock table does not list")
        elif kind == "NET" and abs(mhz - clock.mhz) > TOLERANCE_MHZ:
            failures.append(f"{args.lpf} gives net {name} {mhz} MHz, the clock table {clock.mhz} MHz")

    # every clock that nextpnr timed has the table's frequency, and so has
    # every table clock whose constraint nextpnr derived (printed to 0.1 MHz)
    if args.log:
        text = Path(args.log).read_text(errors="replace")
        timed = {name: float(mhz) for name, mhz in MAX_FREQUENCY.findall(text)}
        derived = {name: float(mhz) for mhz, name in DERIVED.findall(text)}
        derived.update({name: float(mhz) for name, mhz in CONSTRAINED.findall(text)})
        if not timed:
            failures.append(f"{args.log} has no clock report")
        for name, mhz in sorted(timed.items()):
            clock = clock_table.find(clocks, name)
            if abs(mhz - DEFAULT_MHZ) < 1e-6:
                failures.append(f"{name} is timed at nextpnr's default {DEFAULT_MHZ} MHz, so it has no constraint")
            elif clock is None:
                failures.append(f"{name} is timed at {mhz} MHz but is not in the clock table")
            elif abs(mhz - clock.mhz) > TOLERANCE_MHZ:
                failures.append(f"{name} is timed at {mhz} MHz, the clock table gives {clock.mhz} MHz")
            else:
                print(f"check_clocks: {name} timed at {mhz} MHz")
        for name, mhz in sorted(derived.items()):
            clock = clock_table.find(clocks, name)
            if clock is not None and abs(mhz - clock.mhz) > 0.1:
                failures.append(f"{name} has a derived constraint of {mhz} MHz, the clock table gives {clock.mhz} MHz")
        seen = set(timed) | set(derived)
        for clock in clocks:
            if clock.net and not any(clock_table.find([clock], name) for name in seen):
                failures.append(f"clock {clock.name} ({clock.net}) is neither timed nor constrained in {args.log}")

    for failure in failures:
        print(f"check_clocks: FAIL {failure}")
    if failures:
        return 1
    print("check_clocks: passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
