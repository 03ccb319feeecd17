# Tower store floorplan, run by nextpnr-ecp5 --pre-place

# Each engine's 16 banks go to 16 neighbouring block RAM sites of its own in
# one of the two upper block RAM rows, two engines per row. Left to the
# placer, the 64 banks filled one row and a third, and the routing next to
# that row could not be resolved.
import re

# block RAM row and first site (of 52, counted from the left) per engine
ENGINE_SITES = {0: (22, 2), 1: (22, 34), 2: (46, 34), 3: (46, 2)}
BANKS = 16

sites = {}
for bel in ctx.getBels():
    if ctx.getBelType(bel) == "DP16KD":
        loc = ctx.getBelLocation(bel)
        sites.setdefault(loc.y, []).append((loc.x, bel))
for row in sites.values():
    row.sort()

bank_name = re.compile(r"core\.engines\.g_engine\[(\d)\]\.u_engine\.u_store\.g_bank\[(\d+)\]\.u_bank\.")
placed = 0
for name, cell in ctx.cells:
    match = bank_name.match(name)
    if cell.type != "DP16KD" or not match:
        continue
    row, first = ENGINE_SITES[int(match.group(1))]
    cell.setAttr("BEL", sites[row][first + int(match.group(2))][1])
    placed += 1

# fail rather than run without the floorplan
if placed != 4 * BANKS:
    raise RuntimeError("floorplan: placed %d tower-store banks, expected %d" % (placed, 4 * BANKS))
print("floorplan: %d tower-store banks locked" % placed)
