#!/usr/bin/env python3
# Drivers of synchronizers and asynchronous inputs in a synthesized netlist

import argparse
import json
import sys
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import clock_table  # noqa: E402

# cells whose outputs follow their inputs without a clock
COMBINATIONAL = {"LUT4", "CCU2C", "PFUMX", "L6MUX21"}

# clocked cells and the pin that clocks them
CLOCK_PIN = {"TRELLIS_FF": "CLK", "IDDRX1F": "SCLK", "IDDRX2F": "SCLK", "ODDRX1F": "SCLK", "ODDRX2F": "SCLK",
             "TRELLIS_DPR16X4": "WCK", "DP16KD": "CLKA", "MULT18X18D": "CLK0"}

# registers whose outputs a synchronizer may sample: output pins per cell type
REGISTER_OUTPUTS = {"TRELLIS_FF": {"Q"}, "IDDRX1F": {"Q0", "Q1"}, "IDDRX2F": {"Q0", "Q1", "Q2", "Q3"}}

# asynchronous and clock-control inputs of the device primitives, and the
# clock their driver must run on: "own" is the clock of the cell, "outside"
# any clock that does not come through the cell, "any" any clock
CONTROL_PINS = {
    "EHXPLLL": ("outside", ["RST", "STDBY", "PHASESEL0", "PHASESEL1", "PHASEDIR", "PHASESTEP", "PHASELOADREG",
                            "PLLWAKESYNC", "ENCLKOP", "ENCLKOS", "ENCLKOS2", "ENCLKOS3"]),
    "ECLKSYNCB": ("outside", ["STOP"]),
    "CLKDIVF": ("outside", ["RST", "ALIGNWD"]),
    "DCCA": ("outside", ["CE"]),
    "DELAYF": ("any", ["LOADN", "MOVE", "DIRECTION"]),
    "IDDRX1F": ("own", ["RST"]),
    "IDDRX2F": ("own", ["RST", "ALIGNWD"]),
    "ODDRX1F": ("own", ["RST"]),
    "ODDRX2F": ("own", ["RST"]),
    "USRMCLK": ("any", ["USRMCLKI", "USRMCLKTS"]),
}

# primitives with a reset mode: their reset pins count only in asynchronous mode
RESET_MODE_PINS = {"DP16KD": ["RSTA", "RSTB"], "MULT18X18D": ["RST0", "RST1", "RST2", "RST3"]}

# pins through which a clock passes
CLOCK_THROUGH = {"ECLKSYNCB": ("ECLKI", ["ECLKO"]), "CLKDIVF": ("CLKI", ["CDIVX"]), "DCCA": ("CLKI", ["CLKO"]),
                 "EHXPLLL": ("CLKI", ["CLKOP", "CLKOS", "CLKOS2", "CLKOS3"])}

KNOWN = COMBINATIONAL | set(CLOCK_PIN) | set(CONTROL_PINS) | set(RESET_MODE_PINS) | {"USRMCLK"}

failures = []


def fail(message):
    print(f"check_async_inputs: FAIL {message}", flush=True)
    sys.exit(1)


def problem(message):
    failures.append(message)
    print(f"check_async_inputs: FAIL {message}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="Yosys JSON of the flattened design, before packing")
    parser.add_argument("--clocks", default=str(clock_table.TABLE), help="clock table (CSV)")
    parser.add_argument("--crossings", help="crossing bounds; a net named on a line with a bound in ns is a "
                                            "timed transfer that needs no synchronizer")
    args = parser.parse_args()

    print(f"check_async_inputs: reading {args.netlist}")
    try:
        with open(args.netlist) as handle:
            design = json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"cannot read {args.netlist}: {error}")
    tops = [module for module in design.get("modules", {}).values() if module.get("attributes", {}).get("top")]
    if len(tops) != 1:
        fail(f"{args.netlist} has {len(tops)} top modules, expected one")
    module = tops[0]
    cells = module["cells"]
    netnames = module["netnames"]

    # refuse cell types this check does not know, so that none is skipped
    unknown = Counter(cell["type"] for cell in cells.values() if cell["type"] not in KNOWN)
    if unknown:
        fail(f"cell types not known to this check: {dict(unknown)}")

    # index the driver and the users of every bit
    driver = {}
    users = defaultdict(list)
    for name, cell in cells.items():
        directions = cell.get("port_directions")
        if directions is None:
            fail(f"cell {name} has no port directions")
        for port, bits in cell["connections"].items():
            for bit in bits:
                if not isinstance(bit, int):
                    continue
                if directions.get(port) == "output":
                    if bit in driver:
                        fail(f"bit {bit} has two drivers")
                    driver[bit] = (name, port)
                else:
                    users[bit].append((name, port))
    for port_name, port in module["ports"].items():
        for bit in port["bits"]:
            if isinstance(bit, int) and port["direction"] == "input":
                driver[bit] = (None, port_name)

    # name each bit, preferring shown and shorter names, and collect the marked bits
    bit_name = {}
    marked = set()
    for name, net in sorted(netnames.items(), key=lambda item: (item[1].get("hide_name", 0), len(item[0]), item[0])):
        for index, bit in enumerate(net["bits"]):
            if isinstance(bit, int):
                bit_name.setdefault(bit, name if len(net["bits"]) == 1 else f"{name}[{index}]")
                if "async_reg" in net.get("attributes", {}):
                    marked.add(bit)

    def label(bit):
        return bit_name.get(bit, f"bit {bit}")

    # find every clock of the table in the netlist
    clocks = clock_table.load(args.clocks)
    clock_of_bit = {}
    for clock in clocks:
        net = clock_table.GLOBAL.sub("", clock.net).removesuffix("$TRELLIS_IO_IN") if clock.net else clock.port
        entry = netnames.get(net)
        if entry is None or len(entry["bits"]) != 1 or not isinstance(entry["bits"][0], int):
            fail(f"clock {clock.name}: net {net} is not one bit of the netlist")
        clock_of_bit[entry["bits"][0]] = clock.name
    print(f"check_async_inputs: {len(clock_of_bit)} clocks from {args.clocks}")

    clock_memo = {}

    def clock_of(name):
        if name not in clock_memo:
            clock_memo[name] = find_clock(name)
        return clock_memo[name]

    def find_clock(name):
        cell = cells[name]
        bit = cell["connections"][CLOCK_PIN[cell["type"]]][0]
        if bit not in clock_of_bit:
            problem(f"{name} ({cell['type']}) is clocked by {label(bit) if isinstance(bit, int) else bit}, "
                    f"which is not in the clock table")
            return None
        return clock_of_bit[bit]

    # clocks that come out of each clock cell, through the cells they feed
    def derived(name):
        found, pending = set(), [name]
        while pending:
            cell = cells[pending.pop()]
            outputs = CLOCK_THROUGH.get(cell["type"], (None, []))[1]
            for port in outputs:
                for bit in cell["connections"].get(port, []):
                    if not isinstance(bit, int):
                        continue
                    if bit in clock_of_bit:
                        found.add(clock_of_bit[bit])
                    for user, user_port in users[bit]:
                        through = CLOCK_THROUGH.get(cells[user]["type"])
                        if through and through[0] == user_port:
                            pending.append(user)
        return found

    timed_nets = set()
    if args.crossings:
        with open(args.crossings) as handle:
            for line in handle:
                fields = line.split("#")[0].split()
                if len(fields) == 4:
                    try:
                        float(fields[2])
                    except ValueError:
                        continue
                    timed_nets.add(fields[3])

    flip_flops = {name: cell for name, cell in cells.items() if cell["type"] == "TRELLIS_FF"}
    for name in list(flip_flops) + [name for name, cell in cells.items() if cell["type"] in REGISTER_OUTPUTS]:
        clock_of(name)

    def is_marked(name):
        return cells[name]["type"] == "TRELLIS_FF" and cells[name]["connections"]["Q"][0] in marked

    def register(bit):
        """(cell, clock) when bit comes straight from a register output, else None."""
        if not isinstance(bit, int) or bit not in driver or driver[bit][0] is None:
            return None
        name, port = driver[bit]
        if port in REGISTER_OUTPUTS.get(cells[name]["type"], ()):
            return name, clock_of(name)
        return None

    def describe(bit):
        if not isinstance(bit, int):
            return f"constant {bit}"
        if bit not in driver:
            return f"undriven {label(bit)}"
        name, port = driver[bit]
        if name is None:
            return f"input port {port}"
        return f"{label(bit)} from {cells[name]['type']} {port}"

    counts = Counter()

    # Synchronizers. A marked flip-flop whose D comes from a marked flip-flop
    # of its own clock is a later stage, and every other one is a first stage.
    # A first stage with a constant D is a reset synchronizer.
    first_stage = {}
    reset_chain = set()
    for name, cell in flip_flops.items():
        if not is_marked(name):
            continue
        bit = cell["connections"]["DI"][0]
        source = register(bit)
        if source and is_marked(source[0]) and source[1] == clock_of(name):
            continue
        if not isinstance(bit, int):
            reset_chain.add(name)
            continue
        first_stage[name] = bit
    for name in list(reset_chain):
        pending = [name]
        while pending:
            stage = pending.pop()
            for user, port in users[flip_flops[stage]["connections"]["Q"][0]]:
                if port == "DI" and user in flip_flops and is_marked(user) and user not in reset_chain \
                        and clock_of(user) == clock_of(stage):
                    reset_chain.add(user)
                    pending.append(user)

    for name, bit in sorted(first_stage.items()):
        destination = clock_of(name)
        source = register(bit)
        if source:
            counts[("synchronizer", f"{source[1]} to {destination}")] += 1
            continue
        owner = driver.get(bit, (None, None))
        if owner[0] and cells[owner[0]]["type"] == "EHXPLLL" and owner[1] == "LOCK":
            counts[("synchronizer", f"PLL lock to {destination}")] += 1
            continue
        if owner[0] is None and owner[1] in module["ports"]:
            counts[("synchronizer", f"pin {owner[1]} to {destination}")] += 1
            continue
        problem(f"synchronizer {label(cell_q(flip_flops, name))} ({destination}) samples {describe(bit)}, "
                f"not a register")

    # Flip-flops that sample a register of another clock without a mark or an
    # enable, which only a synchronizer does
    for name, cell in flip_flops.items():
        if is_marked(name) or name in first_stage:
            continue
        bit = cell["connections"]["DI"][0]
        source = register(bit)
        if not source or source[1] == clock_of(name) or source[1] is None:
            continue
        enable = cell["connections"].get("CE", ["1"])[0]
        reset = cell["connections"].get("LSR", ["0"])[0]
        synchronous_reset = cell["parameters"].get("SRMODE") != "ASYNC" and isinstance(reset, int)
        if isinstance(enable, int) or synchronous_reset:
            continue
        if label(bit) in timed_nets:
            counts[("timed transfer", f"{source[1]} to {clock_of(name)}")] += 1
            continue
        problem(f"{label(cell['connections']['Q'][0])} ({clock_of(name)}) samples {describe(bit)} "
                f"({source[1]}) with no synchronizer mark")

    # outputs that reach only synchronizers, or come back to the flip-flop itself
    def reaches_only_synchronizers(name):
        start = flip_flops[name]["connections"]["Q"][0]
        seen, pending = {start}, [start]
        while pending:
            for user, port in users[pending.pop()]:
                kind = cells[user]["type"]
                if kind in COMBINATIONAL:
                    for out_port, bits in cells[user]["connections"].items():
                        if cells[user]["port_directions"][out_port] == "output":
                            for bit in bits:
                                if isinstance(bit, int) and bit not in seen:
                                    seen.add(bit)
                                    pending.append(bit)
                elif not ((user in first_stage and port == "DI") or user == name):
                    return False
        return True

    # Asynchronous resets of flip-flops
    for name, cell in flip_flops.items():
        if cell["parameters"].get("SRMODE") != "ASYNC":
            continue
        bit = cell["connections"]["LSR"][0]
        if not isinstance(bit, int):
            counts[("reset", "tied")] += 1
            continue
        own = clock_of(name)
        source = register(bit)
        if source and cells[source[0]]["type"] == "TRELLIS_FF":
            if name in reset_chain:
                counts[("reset", f"request {source[1]} to {own}")] += 1
            elif source[1] == own:
                counts[("reset", f"{own}")] += 1
            elif reaches_only_synchronizers(name):
                counts[("reset", f"set from {source[1]} into {own}, read through synchronizers")] += 1
            else:
                problem(f"{label(cell['connections']['Q'][0])} ({own}) is reset from {source[1]} by {label(bit)}")
            continue

        # the power-on request may be the inverted lock of the PLL that makes the clock
        owner = driver.get(bit, (None, None))[0]
        if owner and name in reset_chain and cells[owner]["type"] == "LUT4":
            inputs = [value for port, value in cells[owner]["connections"].items()
                      if cells[owner]["port_directions"][port] == "input" and isinstance(value[0], int)]
            pll = driver.get(inputs[0][0], (None, None)) if len(inputs) == 1 else (None, None)
            if pll[0] and cells[pll[0]]["type"] == "EHXPLLL" and pll[1] == "LOCK" and own in derived(pll[0]):
                counts[("reset", f"power-on request, inverted lock of the {own} PLL")] += 1
                continue
        problem(f"{label(cell['connections']['Q'][0])} ({own}) has its asynchronous reset from {describe(bit)}")

    # Asynchronous and clock-control pins of the primitives
    def control_pin(name, port, rule):
        cell = cells[name]
        bit = cell["connections"].get(port, ["0"])[0]
        kind = cell["type"]
        if not isinstance(bit, int):
            counts[(f"{kind} {port}", "tied")] += 1
            return
        source = register(bit)
        if not source or cells[source[0]]["type"] != "TRELLIS_FF":
            problem(f"{kind} {name} {port} is driven by {describe(bit)}, not a flip-flop")
            return
        if rule == "own" and source[1] != clock_of(name):
            problem(f"{kind} {name} {port} is driven from {source[1]}, the cell runs on {clock_of(name)}")
            return
        if rule == "outside" and source[1] in derived(name):
            problem(f"{kind} {name} {port} is driven from {source[1]}, a clock that comes through the cell")
            return
        counts[(f"{kind} {port}", f"{source[1]}")] += 1

    for name, cell in sorted(cells.items()):
        kind = cell["type"]
        if kind in CONTROL_PINS:
            rule, ports = CONTROL_PINS[kind]
            for port in ports:
                control_pin(name, port, rule)
        if kind in RESET_MODE_PINS and cell["parameters"].get("RESETMODE", "SYNC") == "ASYNC":
            for port in RESET_MODE_PINS[kind]:
                control_pin(name, port, "any")

    # report
    print("| Input | Driver | Count |")
    print("|---|---|---|")
    for (kind, source), count in sorted(counts.items()):
        print(f"| {kind} | {source} | {count} |")
    checked = sum(counts.values()) + len(failures)
    if not checked:
        fail("nothing was checked; the netlist has no synchronizer and no asynchronous input")
    if failures:
        fail(f"{len(failures)} of {checked} inputs are not driven straight from a register in the right clock")
    print(f"check_async_inputs: passed, {checked} inputs driven straight from a register or tied")


def cell_q(flip_flops, name):
    return flip_flops[name]["connections"]["Q"][0]


if __name__ == "__main__":
    main()
