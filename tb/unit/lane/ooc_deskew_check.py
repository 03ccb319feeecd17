#!/usr/bin/env python3
"""Check an out-of-context nextpnr report against the deskew's clock targets."""

import json
import sys

TARGETS = {"core_clk": 120.0, "sclk_l": 160.0, "sclk_r": 160.0}


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: ooc_deskew_check.py REPORT LABEL")
    with open(sys.argv[1]) as handle:
        report = json.load(handle)
    label = sys.argv[2]
    fmax = report.get("fmax", {})
    failed = False

    # Every target clock must be in the report and meet its target
    for clock, target in TARGETS.items():
        if clock not in fmax:
            print("ooc-deskew: %s: no figure for %s in the report" % (label, clock))
            failed = True
            continue
        achieved = fmax[clock]["achieved"]
        verdict = "met" if achieved >= target else "MISSED"
        print("ooc-deskew: %s: %-8s %7.2f MHz against %.0f MHz, %s" % (label, clock, achieved, target, verdict))
        failed |= achieved < target

    # Show the worst path of each clock
    for path in report.get("critical_paths", []):
        steps = path.get("path", [])
        if not steps:
            continue
        logic = sum(step["delay"] for step in steps if step["type"] != "routing")
        routing = sum(step["delay"] for step in steps if step["type"] == "routing")
        print("ooc-deskew: %s: worst %s -> %s path %.2f ns (%.2f logic, %.2f routing) from %s to %s"
              % (label, path["from"], path["to"], logic + routing, logic, routing,
                 steps[0]["from"]["cell"], steps[-1]["to"]["cell"]))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
