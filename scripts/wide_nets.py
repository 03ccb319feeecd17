#!/usr/bin/env python3
# Nets whose fan-out spans the die in a routed nextpnr JSON

import argparse
import json
import re
import sys
from collections import defaultdict

BEL = re.compile(r"X(\d+)/Y(\d+)/")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("routed_json")
    parser.add_argument("--report", help="nextpnr --report with --detailed-timing-report, for each net's worst delay")
    parser.add_argument("--span", type=int, default=60, help="least width plus height of a net's box, in tiles")
    parser.add_argument("--fanout", type=int, default=8, help="least number of users")
    parser.add_argument("--top", type=int, default=20)
    args = parser.parse_args()

    with open(args.routed_json) as handle:
        design = json.load(handle)
    module = next(iter(design["modules"].values()))

    # locate every driver and user of each bit
    drivers, users = {}, defaultdict(list)
    for name, cell in module["cells"].items():
        match = BEL.match(cell.get("attributes", {}).get("NEXTPNR_BEL", ""))
        if not match:
            continue
        location = (int(match.group(1)), int(match.group(2)))
        directions = cell.get("port_directions", {})
        for port, bits in cell.get("connections", {}).items():
            for bit in bits:
                if not isinstance(bit, int):
                    continue
                if directions.get(port) == "output":
                    drivers[bit] = (name, location)
                else:
                    users[bit].append(location)
    if not drivers:
        sys.exit("wide_nets: no placed cells in " + args.routed_json)

    # name each bit after its shortest public name
    names = {}
    for name, entry in module["netnames"].items():
        for bit in entry["bits"]:
            if isinstance(bit, int) and (bit not in names or (names[bit].startswith("$") and not name.startswith("$"))):
                names[bit] = name

    worst = {}
    if args.report:
        with open(args.report) as handle:
            for net in json.load(handle).get("detailed_net_timings", []):
                worst[net["net"]] = max(max(endpoint["delay"]) for endpoint in net["endpoints"])

    # rank nets by the size of their box
    rows = []
    for bit, (driver, origin) in drivers.items():
        sinks = users.get(bit, [])
        name = names.get(bit, f"bit {bit}")
        if len(sinks) < args.fanout or name.startswith("$glbnet$") or name.startswith("$PACKER"):
            continue
        xs = [origin[0]] + [x for x, _ in sinks]
        ys = [origin[1]] + [y for _, y in sinks]
        span = max(xs) - min(xs) + max(ys) - min(ys)
        if span >= args.span:
            rows.append((span, len(sinks), name, driver, (min(xs), max(xs), min(ys), max(ys))))
    rows.sort(reverse=True)
    print(f"wide_nets: {len(rows)} nets with {args.fanout} or more users span {args.span} tiles or more")
    print()
    print("| Net | Users | Box (columns, rows) | Span | Worst arrival (ns) | Driver |")
    print("|---|---|---|---|---|---|")
    for span, fanout, name, driver, (x0, x1, y0, y1) in rows[: args.top]:
        delay = f"{worst[name]:.2f}" if name in worst else ""
        print(f"| {name} | {fanout} | {x0} to {x1}, {y0} to {y1} | {span} | {delay} | {driver} |")
    print()
    print("The worst arrival is nextpnr's latest arrival at a user of the net after the launching clock edge, "
          "with the logic in front of the net; it is empty for a net with no timed user.")


if __name__ == "__main__":
    main()
