#!/usr/bin/env python3
# Users of reset nets and reset tree branches in a synthesized netlist

import argparse
import json
import re
import sys
from collections import Counter, defaultdict

BRANCH = re.compile(r"\.branch\[(\d+)\]\.")


def fail(message):
    sys.exit(f"reset_users: FAIL {message}")


def source_file(cell):
    source = cell.get("attributes", {}).get("src", "")
    first = source.split("|")[0]
    return first.split(":")[0] if first else "(no source)"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="Yosys JSON of the flattened design")
    parser.add_argument("--net", action="append", default=[],
                        help="NAME or NAME:MOST, a reset net by name and the most users it may have")
    parser.add_argument("--tree", action="append", default=[],
                        help="PREFIX=N: the tree instance PREFIX must have N branches")
    args = parser.parse_args()
    if not args.net and not args.tree:
        fail("no net or tree given")

    with open(args.netlist) as handle:
        design = json.load(handle)
    tops = [module for module in design.get("modules", {}).values() if module.get("attributes", {}).get("top")]
    if len(tops) != 1:
        fail(f"{args.netlist} has {len(tops)} top modules, expected one")
    module = tops[0]
    cells = module["cells"]

    # index drivers and users of every bit
    drivers = defaultdict(list)
    users = defaultdict(list)
    for name, cell in cells.items():
        directions = cell.get("port_directions", {})
        for port, bits in cell.get("connections", {}).items():
            for bit in bits:
                if not isinstance(bit, int):
                    continue
                if directions.get(port) == "output":
                    drivers[bit].append(name)
                else:
                    users[bit].append(name)

    rows = []

    # find each named net, which must be one bit with one driver
    print(f"reset_users: reading {args.netlist}")
    limits = {}
    for item in args.net:
        net, _, most = item.partition(":")
        if most:
            if not most.isdigit():
                fail(f"net {item} needs NAME:MOST")
            limits[net] = int(most)
        entry = module["netnames"].get(net)
        if entry is None:
            fail(f"no net {net}")
        bits = entry["bits"]
        if len(bits) != 1 or not isinstance(bits[0], int):
            fail(f"net {net} is not one driven bit ({bits})")
        if len(drivers[bits[0]]) != 1:
            fail(f"net {net} has {len(drivers[bits[0]])} drivers")
        rows.append((net, bits[0]))

    # Find the branches by their kept flip-flops. Synthesis may give a
    # register the name of another net, so each branch is taken as the pair of
    # kept flip-flops under its instance path, the far one being set by the
    # near one.
    for item in args.tree:
        prefix, _, count = item.partition("=")
        if not count.isdigit():
            fail(f"tree {item} needs PREFIX=N")
        pairs = defaultdict(list)
        for name, cell in cells.items():
            match = BRANCH.search(name)
            if (cell["type"] == "TRELLIS_FF" and name.startswith(prefix + ".branch[")
                    and cell.get("attributes", {}).get("keep") and match):
                pairs[int(match.group(1))].append(name)
        if sorted(pairs) != list(range(int(count))):
            fail(f"tree {prefix} has branches {sorted(pairs)}, expected 0 to {int(count) - 1}")
        roots = set()
        for index in sorted(pairs):
            flops = pairs[index]
            if len(flops) != 2:
                fail(f"branch {index} of {prefix} has {len(flops)} kept flip-flops, expected 2")
            outputs = {cells[name]["connections"]["Q"][0]: name for name in flops}
            far = [name for name in flops if cells[name]["connections"]["LSR"][0] in outputs]
            if len(far) != 1:
                fail(f"branch {index} of {prefix} is not a chain of two set registers")
            near = outputs[cells[far[0]]["connections"]["LSR"][0]]
            roots.add(cells[near]["connections"]["LSR"][0])
            rows.append((f"{prefix} branch {index}", cells[far[0]]["connections"]["Q"][0]))
        if len(roots) != 1:
            fail(f"the branches of {prefix} start from {len(roots)} different nets")

    # count the users, grouped by the source file of each using cell
    print()
    print("| Net | Users | Flip-flops | Users by source file |")
    print("|---|---|---|---|")
    over = []
    for label, bit in rows:
        names = users[bit]
        if not names:
            fail(f"{label} has no users")
        flops = sum(1 for name in names if cells[name]["type"] == "TRELLIS_FF")
        files = Counter(source_file(cells[name]) for name in names)
        spread = ", ".join(f"{path.split('/')[-1]} {number}" for path, number in files.most_common())
        print(f"| {label} | {len(names)} | {flops} | {spread} |")
        if label in limits and len(names) > limits[label]:
            over.append(f"{label} has {len(names)} users, more than {limits[label]}")
    for line in over:
        print(f"reset_users: FAIL {line}")
    if over:
        sys.exit(1)
    print(f"reset_users: {len(rows)} nets and branches found, each with its users")


if __name__ == "__main__":
    main()
