# Clock targets of the out-of-context deskew run, run by nextpnr-ecp5 --pre-pack

# Set each clock a third above its frequency in the image, so that the core
# side is timed at 120 MHz and the FIFO write sides at 160 MHz.
CLOCKS = {"core_clk": 120.0, "sclk_l": 160.0, "sclk_r": 160.0}

names = set()
for name, _ in ctx.nets:
    names.add(name)
missing = [name for name in CLOCKS if name not in names]
if missing:
    raise RuntimeError("ooc_deskew_clocks: no net %s in the netlist" % ", ".join(missing))
for name, mhz in CLOCKS.items():
    ctx.addClock(name, mhz)
print("ooc_deskew_clocks: %d clocks constrained" % len(CLOCKS))
