# Column buses, hard-block floorplan and router settings

These trials led to the first routed image, recorded in `runs/full_pnr_routed/`. On seeds 1
and 2 the whole image still does not route, but the overuse that router2 cannot resolve fell from
about 6,100 wires to about 790, and it now lies in one area around the deskew. Two changes
did most of it: the column stream reaches the tower stores as two 256-bit halves (`1704d67`),
and the calibration multipliers, the calibration tables and the seed finder's column store are
locked lane by lane under each other (`flow/floorplan.py`).

## How the runs were made

Every run used the heap placer, router2 and four (in some trials three) threads, and
placement and routing ran as two nextpnr runs, as `make full` now does. The router settings
are set on the placed design by `scripts/pnr_settings.py`, because nextpnr takes the settings
stored in a placed JSON over its command line. Router trials on one placement reused that
placement. With router2 on four threads an iteration took 12 to 30 seconds, against about two
minutes on one thread in `runs/full_pnr_routing/`.

router2 wrote its congestion by net, by wire type and by tile (`--router2-heatmap`) in three
of the runs. Those files located the congestion in each round and decided the next change.

The routing runs of this record loaded the placed design without its clock constraints, which
nextpnr derives while it packs and does not keep in the JSON. This was found afterwards
(`runs/full_pnr_routed/`). Their router2 timed every clock against the 12 MHz default, so the
timing weights had little effect and the trials compare routing under little timing pressure.
The placement runs had the constraints. `flow/route_clocks.py` now sets them for routing.

## Congestion before the changes

On the image of `338dee8` (banks locked, seed 1, 58,114 TRELLIS_COMB) the nets with the most
overused wires after 20 iterations were the column register of the seed finder (1,286 in
router2's count by net) and the column stream itself (1,218). Synthesis had merged the finder's
512-bit column register with the column copies of the four tower stores, so each of its bits
ran from the middle of the die to all four engines. By unit, the seed unit's parts held
nearly half of the overuse, and the seed, calibration and column nets crossed the middle of the
die. The map shows overused wires per tile after 20 iterations, white for none and red for 4
or more:

![Congestion after 20 iterations, 338dee8](congestion_before.png)

## Trials

| Trial | Sources | Floorplan | Router settings | Best overused wires (iteration) | End |
|---|---|---|---|---|---|
| baseline | `338dee8` | banks | defaults | 6,137 (13) | 17,416 at 28, stopped |
| exclusive region for the seed unit, tile columns 20 to 106, rows 25 to 63 | `338dee8` | banks, region | defaults | 22,575 at 7 | stopped, wire length 611,000 against 496,000 |
| logic kept out of slice D of every tile | `338dee8` | banks, region | defaults | 9,986 at 9 | stopped |
| as above, and out of the second LUT of slice C in the middle | `338dee8` | banks, region | defaults | 16,524 at 6 | stopped |
| hard blocks anchored in the lower rows in no order | `338dee8` | anchors | defaults | 7,905 (11) | 9,615 at 16, stopped |
| same, no timing-driven routing | `338dee8` | anchors | `timing_driven=0` | 7,326 (11) | 8,032 at 13, stopped |
| same, wider net boxes | `338dee8` | anchors | `bbMargin` 8, `histCongWeight` 3 | 12,827 at 7 | stopped |
| column halves | `1704d67` | anchors | defaults | 3,882 (14) | 5,551 at 22, stopped |
| same, lane sides held in strips of 16 tile columns | `1704d67` | anchors, region | defaults | 24,597 at 4 | stopped, core estimate 31.3 MHz |
| same placement as column halves | `1704d67` | anchors | `currCongWeightMult` 1.3 | 3,253 (19) | 6,260 at 35, stopped |
| same placement | `1704d67` | anchors | `currCongWeightMult` 1.1 | 2,661 (21) | 3,070 at 27, stopped |
| calibration path lane by lane, seed 1 | `1704d67` | committed | `currCongWeightMult` 1.3 | 874 (27) | 1,485 at 38, stopped |
| same, seed 2 | `1704d67` | committed | `currCongWeightMult` 1.3 | 1,421 (26) | 3,386 at 42, stopped |
| same placement as seed 1 | `1704d67` | committed | `currCongWeightMult` 1.1 | 786 (29) | 5,661 at 66, stopped |
| same placement as seed 1 | `1704d67` | committed | `currCongWeightMult` 1.05 | 787 (32) | 1,090 at 43, stopped |
| exclusive box for the deskew, tile rows 71 to 81 or 83 to 94 | `1704d67` | committed, region | `currCongWeightMult` 1.1 | none | the annealing refinement made no progress for 25 minutes after iteration 5, stopped |

Forcing a unit into a region of its own made every run worse, because the placer still packed
the unit's cells into full tiles inside the region while the rest of the design had to route
around it. Limiting the slices per tile did not spread the congestion either. Four region
variants for the deskew, with restricted slices or with a region built bel by bel, could not be
legalised, a box between the multiplier row and the tables was too small, and the two boxes
in the table above stalled in the annealing refinement.

The column halves (`1704d67`) cut the wires of the column stream between the seed finder
and the engines by half, removed the stores' write-data multiplexers (LUT4 36,232 to 35,515),
and took
the overuse after five iterations from 14,277 to 10,716 on the same floorplan and placer seed.

The committed floorplan locks the multiplier of lane *k* at site 10 + *k* of the multiplier
row at tile row 58, the table of each lane pair in row 70 and each slice of the finder's
column store in row 82 under the multipliers of the lanes that it holds. Without the order the
tables, the multipliers and the finder were joined by crossing buses of 576 and 512 bits. With
it the best overuse fell from 2,661 to 786 on the same sources, placer seed and router settings.

In every run router2 reached its best overuse after 11 to 32 iterations and then grew again,
while the total wire count kept rising. A slower growth of the present-congestion cost
(`currCongWeightMult` 1.3 and 1.1 against the default 2) delayed that point and lowered the
best value, but did not remove it. Routing without timing weights behaved the same way.

## Whole image on `1704d67`

| Item | Value |
|---|---|
| Synthesis | 363 s, LUT4 35,515, CCU2C 6,702, TRELLIS_FF 31,637 |
| TRELLIS_COMB (nextpnr) | 57,387 of 83,640, 68.6 % |
| TRELLIS_FF | 31,637, 37.8 % |
| TRELLIS_RAMW, DP16KD, MULT18X18D | 449, 99 of 208, 37 of 156 |
| Placement, seed 1 | 12 min 32 s wall time on four threads (heap 139 s, annealing 579 s), 1.93 GB |

| Clock | Target (MHz) | Seed 1, after placement | Seed 2, after placement |
|---|---|---|---|
| core | 90.18 | 58.16 | 51.97 |
| sclk_l | 120.24 | 91.74 | 86.26 |
| sclk_r | 120.24 | 85.80 | 108.26 |
| sys | 125.00 | 116.88 | 132.57 |
| rx | 125.00 | 207.64 | 252.84 |
| bx | 40.08 | 68.92 | 70.71 |

These are the placer's estimates. nextpnr gives no path detail before routing.

![Placement of the whole image, seed 1](placement_seed1.png)

The picture shows one square per tile, coloured by the unit with the most cells there: seed
unit green, cone engines dark orange, lane sides light orange, deskew yellow, calibration light
blue, merge and decision output pink, sys dark blue, other cells grey.

## Where the rest of the congestion is

After 31 iterations on the seed 1 placement (`currCongWeightMult` 1.1), the overuse lies in
one area of tile columns 10 to 70 and rows 40 to 75 (red for 3 or more overused wires):

![Congestion after 31 iterations, 1704d67 with the committed floorplan](congestion_after.png)

By net, the deskew holds 755 of the 1,556 counts of that iteration, the
lane sides 310 (the FIFO read pointers and data next to the deskew) and the calibration about
200. The seed unit, which held most of the overuse before, holds 14. The deskew's cells fill
their tiles to 5.7 of 8 logic cells on average, so its congestion comes from its wiring, not
from density: the 960 bits of FIFO data of both lane sides meet in it, the right side's from
the other edge of the die, and it keeps 77 bits of state per lane with 32-way gathers over it.

The next step is therefore the deskew: place it in the middle between the two lane sides, or
narrow what it takes from the lane FIFOs. Seeds 3 and 4 of the same image routed with the
committed floorplan and `currCongWeightMult` 1.1 (`runs/full_pnr_routed/`).

Not checked in these runs: routed timing, hold, the crossing report and the bitstream, which
the routed image of `runs/full_pnr_routed/` gives for seed 3.
