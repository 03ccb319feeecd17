#!/usr/bin/env python3
"""Tie both data inputs of the output register that drives one port bit to 0."""

import argparse
import re
import sys

# one cell as write_verilog prints it, with or without its parameter list
INSTANCE = re.compile(r"^  ODDRX1F (?:#\(\n(?:    \.[^\n]*\n)+  \) )?\S+ +\(\n(?:    \.[^\n]*\n)+  \);\n", re.MULTILINE)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--port", required=True, help='port bit, for example "decision[9]"')
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()

    # find the one register whose Q drives the port bit
    wanted = f".Q({args.port})"
    matches = [m for m in INSTANCE.finditer(text) if wanted in m.group(0)]
    if len(matches) != 1:
        print(f"plant_fault: {len(matches)} ODDRX1F cells drive {args.port}, expected exactly one")
        return 1
    found = matches[0]
    cell = re.sub(r"\.D([01])\([^\n]*\),?", lambda m: f".D{m.group(1)}(1'h0),", found.group(0))
    if cell.count("1'h0") < 2:
        print(f"plant_fault: the register that drives {args.port} has no D0 and D1 pins")
        return 1

    with open(args.output, "w") as handle:
        handle.write(text[:found.start()] + cell + text[found.end():])
    print(f"plant_fault: {args.output} has {args.port} stuck at 0 in its output register")
    return 0


if __name__ == "__main__":
    sys.exit(main())
