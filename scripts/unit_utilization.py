#!/usr/bin/env python3
# Utilization by unit of a packed or routed nextpnr JSON

import argparse
import json
import re
import sys
from collections import Counter, defaultdict

# Units of the units table in the Requirements (the customer's request),
# with its estimates of LUTs, block RAMs and multipliers. The seed unit is
# counted with the cone engines, and the tiled tower store is the banks of
# the four engines.
UNITS = [
    ("Lane receiver, training, deskew", 9600, 0, 0, [r"left_side\.", r"right_side\.", r"aligner\."]),
    ("Tower calibration", 3800, 16, 32, [r"core\.calibration\."]),
    ("Tiled tower store, 1Kx18 banks", 4000, 64, 0, [r"core\.engines\.g_engine\[\d\]\.u_engine\.u_store\."]),
    ("Cone engine (with the seed unit)", 22000, 16, 48, [r"core\.engines\.", r"core\.seeds\."]),
    ("Merge, sort, threshold", 3500, 2, 4, [r"core\.merge\."]),
    ("Fixed-latency decision output", 1000, 0, 0, [r"decisions\."]),
    ("Event buffer, 16 events", 2500, 24, 0, [r"buffer\."]),
    ("Ethernet readout and registers", 4000, 8, 0,
     [r"system\.(network|transport|registers|receiver|receive_fifo|fifo_read_reset|\w+_bridge|accept)",
      r"rgmii\.", r"readout\.", r"core\.registers\.", r"flash"]),
    ("Clocking, link monitors", 2000, 4, 0,
     [r"clocks\.", r"system\.", r"crossings\.", r"busy_sync\."]),
]
OTHER = "Top level, not in a unit"
COLUMNS = ["TRELLIS_COMB", "LUT4", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "MULT18X18D"]


def unit_of(name, patterns):
    for unit, regexes in patterns:
        if any(regex.match(name) for regex in regexes):
            return unit
    return OTHER


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design_json", help="packed or routed nextpnr JSON")
    args = parser.parse_args()

    with open(args.design_json) as handle:
        design = json.load(handle)
    modules = design.get("modules", {})
    if len(modules) != 1:
        sys.exit(f"unit_utilization: expected one module in {args.design_json}, found {len(modules)}")
    module = next(iter(modules.values()))
    cells = module["cells"]
    kinds = Counter(cell["type"] for cell in cells.values())
    if not kinds["TRELLIS_COMB"]:
        sys.exit(f"unit_utilization: {args.design_json} is not packed (no TRELLIS_COMB cells)")
    patterns = [(unit, [re.compile(text) for text in regexes]) for unit, _, _, _, regexes in UNITS]
    print(f"unit_utilization: {len(cells)} cells in {args.design_json}")

    # name each bit after its public nets, for cells that nextpnr renamed
    # (carry halves, I/O cells), which take the unit of a net they drive or use
    bit_names = defaultdict(list)
    for net, entry in module["netnames"].items():
        if not net.startswith("$"):
            for bit in entry["bits"]:
                bit_names[bit].append(net)

    def unit_of_cell(name, cell):
        unit = unit_of(name, patterns)
        if unit != OTHER:
            return unit, False
        directions = cell.get("port_directions", {})
        ports = sorted(cell.get("connections", {}).items(), key=lambda item: directions.get(item[0]) != "output")
        for _, bits in ports:
            for bit in bits:
                for net in bit_names.get(bit, []):
                    unit = unit_of(net, patterns)
                    if unit != OTHER:
                        return unit, True
        return OTHER, False

    # assign by name, then give each cell left over the unit most of its
    # neighbours have, repeated along carry chains
    units, by_net = {}, 0
    bit_cells = defaultdict(list)
    for name, cell in cells.items():
        unit, from_net = unit_of_cell(name, cell)
        units[name] = unit
        by_net += from_net
        for bits in cell.get("connections", {}).values():
            for bit in bits:
                if isinstance(bit, int):
                    bit_cells[bit].append(name)
    by_neighbour = 0
    for _ in range(100):
        changed = 0
        for name, cell in cells.items():
            if units[name] != OTHER:
                continue
            votes = Counter(units[other] for bits in cell.get("connections", {}).values() for bit in bits
                            if isinstance(bit, int) and len(bit_cells[bit]) < 64
                            for other in bit_cells[bit] if other != name and units[other] != OTHER)
            if votes:
                units[name] = votes.most_common(1)[0][0]
                changed += 1
        by_neighbour += changed
        if not changed:
            break

    # count cells by unit and type
    counts = defaultdict(Counter)
    for name, cell in cells.items():
        unit = units[name]
        kind = cell["type"]
        counts[unit][kind] += 1
        if kind == "TRELLIS_COMB" and cell.get("parameters", {}).get("MODE", "LOGIC") == "LOGIC":
            counts[unit]["LUT4"] += 1

    # print beside the requirements' estimates
    print()
    print("| Unit | Logic cells | of which LUT4 | FF | Distributed RAM | DP16KD | MULT18X18D | "
          "LUTs (estimate) | RAMs (estimate) | Mults (estimate) |")
    print("|---|---|---|---|---|---|---|---|---|---|")
    totals = Counter()
    for unit, luts, rams, mults, _ in UNITS + [(OTHER, None, None, None, None)]:
        row = counts.get(unit, Counter())
        totals.update({column: row[column] for column in COLUMNS})
        estimates = "| | |" if luts is None else f"| {luts:,} | {rams} | {mults} |"
        built = "" if any(row[column] for column in COLUMNS) or luts is None else " (not built)"
        print(f"| {unit}{built} | " + " | ".join(f"{row[column]:,}" for column in COLUMNS) + f" {estimates}")
    print(f"| Total | " + " | ".join(f"{totals[column]:,}" for column in COLUMNS) +
          f" | {sum(u[1] for u in UNITS):,} | {sum(u[2] for u in UNITS)} | {sum(u[3] for u in UNITS)} |")
    for column in COLUMNS:
        if column != "LUT4" and totals[column] != kinds[column]:
            sys.exit(f"unit_utilization: counted {totals[column]} {column} cells of {kinds[column]}")
    print()
    print("Logic cells are packed TRELLIS_COMB cells (LUT4, carry halves and distributed RAM logic). "
          f"Cells are assigned by the instance path in their names. Of the cells that nextpnr renamed (carry halves, "
          f"I/O cells), {by_net:,} are assigned by the name of a net they drive or use and {by_neighbour:,} by the "
          "unit of most of their neighbours.")


if __name__ == "__main__":
    main()
