#!/usr/bin/env python3
"""Pin plan of jet_top: checks the plan against the Trellis I/O database and
writes constraints/jet_top.lpf and constraints/pin_plan.csv."""

import argparse
import csv
import io
import json
import sys
from pathlib import Path

DEVICE = "LFE5U-85F"
PACKAGE = "CABGA554"
DATABASE = Path("/usr/local/share/trellis/database/ECP5") / DEVICE / "iodb.json"

BANK_VOLTAGE = {0: 3.3, 1: 3.3, 2: 2.5, 3: 2.5, 6: 2.5, 7: 2.5, 8: 3.3}
# The requirements' LVDS25 inputs are IO_TYPE=LVDS in the Trellis database, which ties
# the standard to a 2.5 V bank; the LVDS25 name is only known for emulated outputs.
STANDARD_VOLTAGE = {"LVDS": 2.5, "LVCMOS33": 3.3}

# Lane pairs by PIO row, leaving the GPLL, PCLK and VREF pairs free
LEFT_ROWS = [(7, 14), (7, 17), (7, 20), (7, 35), (7, 38), (7, 41),
             (6, 50), (6, 53), (6, 71), (6, 74), (6, 77), (6, 80), (6, 83), (6, 86), (6, 89), (6, 92)]
RIGHT_ROWS = [(2, 14), (2, 17), (2, 20), (2, 35), (2, 38), (2, 41),
              (3, 50), (3, 53), (3, 71), (3, 74), (3, 77), (3, 80), (3, 83), (3, 86), (3, 89), (3, 92)]

# Single-ended pins of the top banks, by ball
RGMII_PINS = {
    "rgmii_rxc": "D13", "rgmii_rx_ctl": "B13", "rgmii_rxd[0]": "B14", "rgmii_rxd[1]": "A14",
    "rgmii_rxd[2]": "A15", "rgmii_rxd[3]": "D16",
    "rgmii_txc": "E16", "rgmii_tx_ctl": "B16", "rgmii_txd[0]": "C16", "rgmii_txd[1]": "A16",
    "rgmii_txd[2]": "A17", "rgmii_txd[3]": "B17",
    "mdc": "C17", "mdio": "D17",
}
DECISION_PINS = ["B4", "A4", "D5", "C5", "E6", "D6", "C6", "B6",
                 "A5", "A6", "A8", "A9", "B8", "C8", "E8", "D8"]
ACCEPT_PIN = "D9"
OSCILLATOR_PIN = "A12"

# Flash pins, each with its direction and the sysCONFIG function it must have
# The controller uses single-bit SPI only, so D0 to D3 are split into one-way ports and the
# image needs no tristate buffers; D2 and D3 are driven high as write protect and hold.
FLASH_PINS = {"flash_csn": ("output", "HOLDN/DI/BUSY/CSSPIN/CEN"), "flash_mosi": ("output", "D0/MOSI/IO0"),
              "flash_miso": ("input", "D1/MISO/IO1"), "flash_wpn": ("output", "D2/IO2"),
              "flash_holdn": ("output", "D3/IO3")}


class PlanError(Exception):
    pass


def load_database(path):
    data = json.loads(Path(path).read_text())
    balls = data["packages"][PACKAGE]
    meta = {(m["row"], m["col"], m["pio"]): m for m in data["pio_metadata"]}
    sites = {}
    for ball, loc in balls.items():
        key = (loc["row"], loc["col"], loc["pio"])
        info = meta.get(key)
        if info is None:
            continue
        sites[ball] = {"row": key[0], "col": key[1], "pio": key[2], "bank": info["bank"],
                       "function": info.get("function", "")}
    return sites


def find_ball(sites, bank, row, pio):
    for ball, site in sites.items():
        if site["bank"] == bank and site["row"] == row and site["pio"] == pio:
            return ball
    raise PlanError(f"no bonded pin at bank {bank} row {row} PIO {pio}")


def differential(sites, port, ball, banks, standard="LVDS"):
    """A true-differential input: A pin with its B complement bonded beside it."""
    site = sites.get(ball)
    if site is None:
        raise PlanError(f"{port}: pin {ball} is not bonded in {PACKAGE}")
    if site["pio"] != "A":
        raise PlanError(f"{port}: pin {ball} is PIO {site['pio']}, not the true pin of an A/B pair")
    if site["bank"] not in banks:
        raise PlanError(f"{port}: pin {ball} is in bank {site['bank']}, expected {banks}")
    if site["col"] not in (0, 126):
        raise PlanError(f"{port}: pin {ball} is not on the left or right side")
    complement = find_ball(sites, site["bank"], site["row"], "B")
    return {"port": port, "ball": ball, "complement": complement, "bank": site["bank"],
            "standard": standard, "function": site["function"], "direction": "input",
            "attributes": "DIFFRESISTOR=100"}


def single(sites, port, ball, banks, direction, function=None):
    site = sites.get(ball)
    if site is None:
        raise PlanError(f"{port}: pin {ball} is not bonded in {PACKAGE}")
    if site["bank"] not in banks:
        raise PlanError(f"{port}: pin {ball} is in bank {site['bank']}, expected {banks}")
    if function is not None and not site["function"].startswith(function):
        raise PlanError(f"{port}: pin {ball} has function '{site['function']}', expected {function}")
    return {"port": port, "ball": ball, "complement": "", "bank": site["bank"],
            "standard": "LVCMOS33", "function": site["function"], "direction": direction,
            "attributes": ""}


def build_plan(sites):
    plan = []

    # Build the bunch clock and lane pairs
    clock = differential(sites, "bunch_clock", find_ball(sites, 7, 11, "A"), [7])
    if clock["function"] != "ULC_GPLL0T_IN":
        raise PlanError(f"bunch_clock: pin {clock['ball']} is not the left GPLL input")
    plan.append(clock)
    for lane, (bank, row) in enumerate(LEFT_ROWS):
        plan.append(differential(sites, f"lane[{lane}]", find_ball(sites, bank, row, "A"), [6, 7]))
    for lane, (bank, row) in enumerate(RIGHT_ROWS, start=16):
        plan.append(differential(sites, f"lane[{lane}]", find_ball(sites, bank, row, "A"), [2, 3]))

    # Build the top-bank pins
    plan.append(single(sites, "oscillator", OSCILLATOR_PIN, [0, 1], "input", "PCLKT"))
    for port, ball in RGMII_PINS.items():
        direction = "input" if port.startswith(("rgmii_rx")) else "output"
        if port == "mdio":
            direction = "inout"
        plan.append(single(sites, port, ball, [0, 1], direction,
                           "PCLKT" if port == "rgmii_rxc" else None))
    plan.append(single(sites, "accept", ACCEPT_PIN, [0, 1], "input"))
    for bit, ball in enumerate(DECISION_PINS):
        plan.append(single(sites, f"decision[{bit}]", ball, [0, 1], "output"))

    # Build the flash pins on their sysCONFIG functions
    for port, (direction, function) in FLASH_PINS.items():
        ball = next((b for b, s in sites.items() if s["bank"] == 8 and s["function"] == function), None)
        if ball is None:
            raise PlanError(f"{port}: no bank 8 pin with function {function}")
        plan.append(single(sites, port, ball, [8], direction, function))
    return plan


def check_plan(plan, sites):
    used = {}
    for entry in plan:
        for ball in filter(None, (entry["ball"], entry["complement"])):
            if ball in used:
                raise PlanError(f"pin {ball} used by {used[ball]} and {entry['port']}")
            used[ball] = entry["port"]
        voltage = BANK_VOLTAGE.get(entry["bank"])
        if voltage != STANDARD_VOLTAGE[entry["standard"]]:
            raise PlanError(f"{entry['port']}: {entry['standard']} in bank {entry['bank']} at {voltage} V")

    # Check the special-pin rules of the clocks
    # Keep the PCLK, VREF and PLL input pins free; GR_PCLK pins may carry data
    non_clock_special = ("PCLK", "VREF", "ULC_GPLL", "URC_GPLL", "LLC_GPLL", "LRC_GPLL")
    for entry in plan:
        if entry["port"] in ("bunch_clock", "oscillator", "rgmii_rxc") or entry["bank"] == 8:
            continue
        for ball in filter(None, (entry["ball"], entry["complement"])):
            if sites[ball]["function"].startswith(non_clock_special):
                raise PlanError(f"{entry['port']}: pin {ball} is a clock or reference pin "
                                f"({sites[ball]['function']})")

    # Check the counts per group
    lanes_left = [e for e in plan if e["port"].startswith("lane[") and e["bank"] in (6, 7)]
    lanes_right = [e for e in plan if e["port"].startswith("lane[") and e["bank"] in (2, 3)]
    if len(lanes_left) != 16 or len(lanes_right) != 16:
        raise PlanError(f"lanes per side {len(lanes_left)} and {len(lanes_right)}, expected 16")
    top = [e for e in plan if e["bank"] in (0, 1)]
    if len(top) != 32:
        raise PlanError(f"{len(top)} top-bank pins, expected 32")


def lpf_text(plan):
    out = io.StringIO()
    out.write("# Generated by scripts/pinout.py from the Trellis I/O database "
              f"({DEVICE}, {PACKAGE}); edit the script, not this file.\n")
    out.write("# A differential input is one port on the true (A) pin; the complement pin "
              "is implied.\n\n")
    out.write("SYSCONFIG CONFIG_IOVOLTAGE=3.3 SLAVE_SPI_PORT=DISABLE MASTER_SPI_PORT=DISABLE SLAVE_PARALLEL_PORT=DISABLE;\n\n")

    def block(title, entries, frequency=None):
        out.write(f"# {title}\n")
        for entry in entries:
            attributes = f" {entry['attributes']}" if entry["attributes"] else ""
            out.write(f"LOCATE COMP \"{entry['port']}\" SITE \"{entry['ball']}\";\n")
            out.write(f"IOBUF PORT \"{entry['port']}\" IO_TYPE={entry['standard']}{attributes};\n")
        if frequency:
            out.write(f"FREQUENCY PORT \"{entries[0]['port']}\" {frequency} MHz;\n")
        out.write("\n")

    by_port = {e["port"]: e for e in plan}
    block("Bunch clock, bank 7 GPLL input", [by_port["bunch_clock"]], "40.08")
    block("Lanes 0 to 15, banks 7 and 6", [by_port[f"lane[{i}]"] for i in range(16)])
    block("Lanes 16 to 31, banks 2 and 3", [by_port[f"lane[{i}]"] for i in range(16, 32)])
    block("Local oscillator, bank 0", [by_port["oscillator"]], "125")
    block("RGMII receive, bank 1", [by_port[p] for p in RGMII_PINS if p.startswith("rgmii_rx")], "125")
    block("RGMII transmit, bank 1", [by_port[p] for p in RGMII_PINS if p.startswith("rgmii_tx")])
    block("MDIO, bank 1", [by_port["mdc"], by_port["mdio"]])
    block("Accept input, bank 0", [by_port["accept"]])
    block("Decision port, bank 0", [by_port[f"decision[{i}]"] for i in range(16)])
    block("SPI flash, bank 8 sysCONFIG pins", [by_port[p] for p in FLASH_PINS])
    return out.getvalue()


def csv_text(plan):
    out = io.StringIO()
    writer = csv.writer(out, lineterminator="\n")
    writer.writerow(["port", "direction", "pin", "complement", "bank", "standard", "pin function"])
    for entry in plan:
        writer.writerow([entry["port"], entry["direction"], entry["ball"], entry["complement"],
                         entry["bank"], entry["standard"], entry["function"]])
    return out.getvalue()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--database", default=str(DATABASE))
    parser.add_argument("--lpf", default="constraints/jet_top.lpf")
    parser.add_argument("--csv", default="constraints/pin_plan.csv")
    parser.add_argument("--check", action="store_true",
                        help="compare with the committed files instead of writing them")
    args = parser.parse_args()

    print(f"pinout: reading {args.database}")
    try:
        sites = load_database(args.database)
        plan = build_plan(sites)
        check_plan(plan, sites)
    except (PlanError, OSError, KeyError, ValueError) as error:
        print(f"pinout: FAIL {error}")
        return 1
    print(f"pinout: {len(plan)} ports, {sum(1 for e in plan if e['complement'])} differential, "
          "banks and pairs checked")

    outputs = {args.lpf: lpf_text(plan), args.csv: csv_text(plan)}
    for path, text in outputs.items():
        target = Path(path)
        if args.check:
            if not target.exists() or target.read_text() != text:
                print(f"pinout: FAIL {path} differs from the generator output")
                return 1
            print(f"pinout: {path} matches")
        else:
            target.write_text(text)
            print(f"pinout: wrote {path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
