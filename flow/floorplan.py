# Floorplan, run by nextpnr-ecp5 --pre-place

# Each engine's 16 banks go to 16 neighbouring block RAM sites of its own in
# one of the two upper block RAM rows, two engines per row. Left to the
# placer, the 64 banks filled one row and a third, and the routing next to
# that row could not be resolved.
#
# The calibration path is laid out lane by lane in the lower rows. The
# multiplier of lane k goes to site index 10 + k (from 0) of the multiplier
# row at tile row 58, the table of each lane pair to row 70 and each slice of
# the seed finder's column store to row 82, under the multipliers of its own
# lanes. The placer otherwise spread the multipliers over two rows in no
# order, and the buses between the tables, the multipliers and the finder
# crossed each other.
import re

ENGINE_SITES = {0: (22, 2), 1: (22, 34), 2: (46, 34), 3: (46, 2)}
BANKS = 16
LANES = 32
MULT_ROW, MULT_FIRST = 58, 10
TABLE_ROW = 70
FINDER_ROW = 82
FINDER_SLICES = 15
FINDER_SLICE_BITS = 36
ET_BITS = 16
RAW_BITS = 12
MERGE_ROW, MERGE_FIRST, MERGE_MULTS = 10, 2, 4

# list the sites of each hard block row from the left
sites = {}
for bel in ctx.getBels():
    kind = ctx.getBelType(bel)
    if kind in ("DP16KD", "MULT18X18D"):
        loc = ctx.getBelLocation(bel)
        sites.setdefault((kind, loc.y), []).append((loc.x, loc.z, str(bel)))
for row in sites.values():
    row.sort()
taken = set()


def lock(cell, site):
    taken.add(site[2])
    cell.setAttr("BEL", site[2])


def nearest_free(kind, row, x):
    free = [site for site in sites[(kind, row)] if site[2] not in taken]
    return min(free, key=lambda site: (abs(site[0] - x), site[1]))


def net_index(cell, pin, prefix):
    net = cell.ports[pin].net if pin in cell.ports else None
    match = re.fullmatch(re.escape(prefix) + r"\[(\d+)\]", net.name if net is not None else "")
    if not match:
        raise RuntimeError("floorplan: %s pin %s is not driven by %s" % (cell.name, pin, prefix))
    return int(match.group(1))


bank_name = re.compile(r"core\.engines\.g_engine\[(\d)\]\.u_engine\.u_store\.g_bank\[(\d+)\]\.u_bank\.")
table_name = re.compile(r"core\.calibration\.g_table\[(\d+)\]\.")
slice_name = re.compile(r"core\.seeds\.finder\.store\.\d+\.(\d+)$")
banks, mults, tables, slices, merge = [], {}, {}, {}, []
for name, cell in ctx.cells:
    if cell.type == "DP16KD" and bank_name.match(name):
        banks.append(cell)
    elif cell.type == "DP16KD" and table_name.match(name):
        tables[int(table_name.match(name).group(1))] = cell
    elif cell.type == "DP16KD" and slice_name.match(name):
        slices[int(slice_name.match(name).group(1))] = cell
    elif cell.type == "MULT18X18D" and name.startswith("core.calibration."):
        mults[net_index(cell, "A0", "core.calibration.above") // RAW_BITS] = cell
    elif cell.type == "MULT18X18D" and name.startswith("core.merge."):
        merge.append(cell)

# fail rather than run without the floorplan
expected = [("tower-store banks", len(banks), 4 * BANKS), ("calibration multipliers", len(mults), LANES),
            ("calibration tables", len(tables), LANES // 2), ("finder slices", len(slices), FINDER_SLICES),
            ("merge multipliers", len(merge), MERGE_MULTS)]
for what, count, wanted in expected:
    if count != wanted:
        raise RuntimeError("floorplan: found %d %s, expected %d" % (count, what, wanted))

# lock the tower-store banks
for cell in banks:
    engine, bank = (int(group) for group in bank_name.match(cell.name).groups())
    row, first = ENGINE_SITES[engine]
    lock(cell, sites[("DP16KD", row)][first + bank])

# lock the calibration path lane by lane
mult_x = {}
for lane in range(LANES):
    site = sites[("MULT18X18D", MULT_ROW)][MULT_FIRST + lane]
    lock(mults[lane], site)
    mult_x[lane] = site[0]
for pair in range(LANES // 2):
    lock(tables[pair], nearest_free("DP16KD", TABLE_ROW, (mult_x[2 * pair] + mult_x[2 * pair + 1]) / 2))
for index in range(FINDER_SLICES):
    middle_lane = min(LANES - 1, (index * FINDER_SLICE_BITS + FINDER_SLICE_BITS // 2) // ET_BITS)
    lock(slices[index], nearest_free("DP16KD", FINDER_ROW, mult_x[middle_lane]))

# lock the merge multipliers next to the decision pins
for index, cell in enumerate(sorted(merge, key=lambda cell: cell.name)):
    lock(cell, sites[("MULT18X18D", MERGE_ROW)][MERGE_FIRST + index])

print("floorplan: %d hard blocks locked" % len(taken))
