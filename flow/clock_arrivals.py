# Routed clock arrival at every clocked pin, run by nextpnr-ecp5 --post-route

# Writes, for each clock net of the clock table, the routed delay from the
# clock's source to each user pin, for scripts/crossing_report.py. The source
# is the PLL output or input buffer in front of any DCCA. A DCCA is counted
# with no delay of its own, as in nextpnr's own timing model. The file names
# come from the environment because nextpnr passes no arguments to its scripts.
import csv
import json
import os

BUFFERS = {"DCCA": ("CLKI", "CLKO")}

path = os.environ.get("CLOCK_ARRIVALS")
if not path:
    raise RuntimeError("clock_arrivals: CLOCK_ARRIVALS is not set")
with open(os.environ.get("CLOCK_TABLE", "constraints/clocks.csv"), newline="") as handle:
    wanted = {row["net"] for row in csv.DictReader(handle) if row["net"]}
nets = {}
for name, net in ctx.nets:
    nets[name] = net

missing = sorted(wanted - set(nets))
if missing:
    raise RuntimeError("clock_arrivals: no net %s in the routed design" % ", ".join(missing))


# walk back from a net through clock buffers to the clock's source
def upstream(net):
    delay, chain = 0.0, []
    while net.driver.cell is not None and net.driver.cell.type in BUFFERS:
        buffer = net.driver.cell
        input_port = BUFFERS[buffer.type][0]
        feed = buffer.ports[input_port].net
        if feed is None:
            break
        for user in feed.users:
            if user.cell.name == buffer.name and user.port == input_port:
                delay += ctx.getDelayNS(ctx.getNetinfoRouteDelay(feed, user))
        chain.append("%s (%s)" % (feed.name, buffer.name))
        net = feed
    source = "%s.%s" % (net.driver.cell.name, net.driver.port) if net.driver.cell is not None else "none"
    return delay, chain, source


arrivals = {}
for name in sorted(wanted):
    net = nets[name]
    offset, chain, source = upstream(net)
    users = {}
    for user in net.users:
        delay = offset + ctx.getDelayNS(ctx.getNetinfoRouteDelay(net, user))
        users["%s.%s" % (user.cell.name, user.port)] = round(delay, 4)
    arrivals[name] = {"source": source, "through": chain, "upstream_ns": round(offset, 4), "pins": users}
    print("clock_arrivals: %s from %s, %d pins, %.3f to %.3f ns" % (
        name, source, len(users), min(users.values(), default=0), max(users.values(), default=0)))

with open(path, "w") as handle:
    json.dump(arrivals, handle, indent=0, sort_keys=True)
print("clock_arrivals: %d clock nets -> %s" % (len(arrivals), path))
