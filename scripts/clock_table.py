# Clock table shared by the flow scripts

import csv
import re
from pathlib import Path

TABLE = Path(__file__).resolve().parent.parent / "constraints" / "clocks.csv"
GLOBAL = re.compile(r"^\$glbnet\$")


class Clock:
    def __init__(self, row):
        self.name = row["clock"]
        self.net = row["net"]
        self.mhz = float(row["frequency_mhz"])
        self.period = 1000.0 / self.mhz
        self.port = row["lpf_port"]


def load(path=TABLE):
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(handle))
    if not rows or set(rows[0]) != {"clock", "net", "frequency_mhz", "lpf_port"}:
        raise SystemExit(f"clock_table: {path} lacks the columns clock, net, frequency_mhz, lpf_port")
    clocks = [Clock(row) for row in rows]
    names = [clock.name for clock in clocks]
    if len(set(names)) != len(names):
        raise SystemExit(f"clock_table: {path} names a clock twice")
    return clocks


def find(clocks, net_name):
    """Clock row of a nextpnr clock net name, or None."""
    short = GLOBAL.sub("", net_name)
    for clock in clocks:
        if clock.net and (net_name == clock.net or short == GLOBAL.sub("", clock.net)):
            return clock
    return None
