# Clock constraints for the routing run, run by nextpnr-ecp5 --pre-route

# A placed design loaded from JSON keeps no clock constraints, because nextpnr
# derives them from the PLLs while it packs. Without them the routing run
# checks every clock against its 12 MHz default, so they are set here again
# from the clock table.
import csv

with open("constraints/clocks.csv", newline="") as handle:
    clocks = {row["net"]: float(row["frequency_mhz"]) for row in csv.DictReader(handle) if row["net"]}

# fail rather than route against the default
names = set()
for name, _ in ctx.nets:
    names.add(name)
missing = [name for name in clocks if name not in names]
if missing:
    raise RuntimeError("route_clocks: no net %s in the placed design" % ", ".join(missing))
for name, mhz in clocks.items():
    ctx.addClock(name, mhz)
print("route_clocks: %d clocks constrained" % len(clocks))
