# Clock constraints for the routing run, run by nextpnr-ecp5 --pre-route

# A placed design loaded from JSON keeps no clock constraints, because nextpnr
# derives them from the PLLs while it packs. Without them the routing run
# checks every clock against its 12 MHz default, so they are set here again.
CLOCKS = {
    "$glbnet$core_clk": 90.18,
    "$glbnet$sclk_l": 120.24,
    "$glbnet$sclk_r": 120.24,
    "$glbnet$bx_clk": 40.08,
    "bx_quarter_clk": 40.08,
    "$glbnet$sys_clk": 125.0,
    "$glbnet$sys90_clk": 125.0,
    "$glbnet$rgmii_rxc$TRELLIS_IO_IN": 125.0,
    "eclk_l": 240.48,
    "eclk_r": 240.48,
}

# fail rather than route against the default
names = set()
for name, _ in ctx.nets:
    names.add(name)
missing = [name for name in CLOCKS if name not in names]
if missing:
    raise RuntimeError("route_clocks: no net %s in the placed design" % ", ".join(missing))
for name, mhz in CLOCKS.items():
    ctx.addClock(name, mhz)
print("route_clocks: %d clocks constrained" % len(CLOCKS))
