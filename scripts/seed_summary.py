#!/usr/bin/env python3
# Side-by-side summary of full place-and-route runs on several seeds

import argparse
import json
import sys
from pathlib import Path

CLOCKS = ["core", "sclk_l", "sclk_r", "sys", "rx", "bx"]


def read_status(path):
    try:
        return int(path.read_text().strip())
    except (OSError, ValueError):
        return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("runs", nargs="+", help="run folders, the committed seed first")
    args = parser.parse_args()

    print("| Seed | " + " | ".join(f"{clock} (MHz)" for clock in CLOCKS) +
          " | Hold violations | Crossings | nextpnr | Result |")
    print("|---|" + "---|" * (len(CLOCKS) + 4))
    passed = []
    for folder in map(Path, args.runs):
        seed = folder.name.removeprefix("flow-seed")
        timing_file = folder / "timing.json"
        if not timing_file.is_file():
            print(f"| {seed} | " + " | ".join("" for _ in CLOCKS) + " | | | | no timing record (placement or routing failed or timed out) |")
            passed.append(False)
            continue
        timing = json.loads(timing_file.read_text())
        cells = []
        for clock in CLOCKS:
            entry = timing["clocks"].get(clock)
            cells.append("" if entry is None else f"{entry['achieved']:.2f}" + ("" if entry["setup_met"] else " (miss)"))
        crossings = read_status(folder / "crossings.status")
        pnr = read_status(folder / "pnr.status")
        clocks = read_status(folder / "clocks.status")
        ok = (timing["setup_missed"] == 0 and timing["hold_total"] == 0 and crossings == 0 and pnr == 0
              and clocks == 0)
        passed.append(ok)
        print(f"| {seed} | " + " | ".join(cells) + f" | {timing['hold_total']} | "
              f"{'within' if crossings == 0 else 'exceeded or not checked'} | exit {pnr} | "
              f"{'every clock met' if ok else 'fails'} |")

    print()
    if passed and passed[0] and any(passed[1:]):
        print(f"seed_summary: the committed seed and {sum(passed[1:])} of {len(passed) - 1} others meet every clock")
        return 0
    print(f"seed_summary: FAIL, the committed seed {'meets' if passed and passed[0] else 'misses'} its clocks "
          f"and {sum(passed[1:])} of {len(passed) - 1} others meet theirs")
    return 1


if __name__ == "__main__":
    sys.exit(main())
