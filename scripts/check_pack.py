#!/usr/bin/env python3
"""Pack check of jet_top: every port of the pin plan sits on its pin with its I/O
standard in the packed design, and the clock pins carry their frequencies."""

import argparse
import csv
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import clock_table  # noqa: E402

CONSTRAINED = re.compile(r"constraining clock net '([^']+)' to ([\d.]+) MHz")
TOLERANCE_MHZ = 0.1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("packed", help="packed design written by nextpnr-ecp5 --pack-only --write")
    parser.add_argument("log", help="log of that run")
    parser.add_argument("--plan", default="constraints/pin_plan.csv")
    args = parser.parse_args()

    for path in (args.packed, args.log, args.plan):
        if not Path(path).is_file():
            print(f"check_pack: FAIL missing {path}")
            return 1
    print(f"check_pack: reading {args.packed}")
    with open(args.packed) as handle:
        modules = json.load(handle)["modules"]
    if len(modules) != 1:
        print(f"check_pack: FAIL expected one module, found {len(modules)}")
        return 1
    cells = next(iter(modules.values()))["cells"]
    pads = {name[:-len("$tr_io")]: cell for name, cell in cells.items()
            if cell["type"] == "TRELLIS_IO" and name.endswith("$tr_io")}

    failures = []

    # pins and standards
    with open(args.plan, newline="") as handle:
        plan = list(csv.DictReader(handle))
    if not plan:
        failures.append(f"no ports in {args.plan}")
    for entry in plan:
        pad = pads.get(entry["port"])
        if pad is None:
            failures.append(f"port {entry['port']} has no I/O cell")
            continue
        attributes = pad["attributes"]
        if attributes.get("LOC") != entry["pin"]:
            failures.append(f"port {entry['port']} on {attributes.get('LOC')}, planned {entry['pin']}")
        if attributes.get("IO_TYPE") != entry["standard"]:
            failures.append(f"port {entry['port']} is {attributes.get('IO_TYPE')}, planned {entry['standard']}")
        if entry["standard"] == "LVDS" and entry["direction"] == "input" \
                and attributes.get("DIFFRESISTOR", "").strip() != "100":
            failures.append(f"port {entry['port']} has no 100 ohm termination")
    extra = sorted(set(pads) - {entry["port"] for entry in plan})
    for port in extra:
        failures.append(f"port {port} is not in the pin plan")
    print(f"check_pack: {len(plan)} planned ports, {len(pads)} I/O cells")

    # clock pins of the clock table
    text = Path(args.log).read_text(errors="replace")
    constrained = {match.group(1): float(match.group(2)) for match in CONSTRAINED.finditer(text)}
    pins = {clock.port: clock.mhz for clock in clock_table.load() if clock.port}
    if not pins:
        failures.append("the clock table names no clock pin")
    for pin, mhz in sorted(pins.items()):
        if pin not in constrained:
            failures.append(f"clock pin {pin} has no frequency constraint")
        elif abs(constrained[pin] - mhz) > TOLERANCE_MHZ:
            failures.append(f"clock pin {pin} at {constrained[pin]} MHz, expected {mhz} MHz")
        else:
            print(f"check_pack: {pin} at {constrained[pin]} MHz")

    for failure in failures:
        print(f"check_pack: FAIL {failure}")
    if failures:
        return 1
    print("check_pack: every port on its pin with its standard, clock pins constrained")
    return 0


if __name__ == "__main__":
    sys.exit(main())
