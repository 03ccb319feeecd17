# Whole image with every unit, seeds 4 and 3

`make full-seeds SEEDS="4 3" FULL_JOBS=2 PNR_THREADS=3` ran on `ba9c1fa`, the first commit whose
image holds every unit of the requirements' table: the event buffer, the readout, the ARP, IPv4
and UDP stack, the flash controller, the registered deskew and the two-list settle. Neither seed
routed. Both runs were stopped by hand after 7 and 10 router iterations, once the overuse had
passed its low point and was rising again.

## Fill

Synthesis gives 50,899 LUT4, 44,915 flip-flops, 132 DP16KD and 37 MULT18X18D. After packing the
image takes 79,437 of the device's 83,640 logic cells (95.0 %). By unit, from
`scripts/unit_utilization.py` on the placed design of seed 4, beside the estimates of the
requirements' units table:

| Unit | Logic cells | of which LUT4 | FF | DP16KD | MULT18X18D | LUTs (estimate) | RAMs (estimate) |
|---|---|---|---|---|---|---|---|
| Lane receiver, training, deskew | 15,235 | 11,009 | 12,441 | 0 | 1 | 9,600 | 0 |
| Tower calibration | 1,375 | 843 | 3,294 | 16 | 32 | 3,800 | 16 |
| Tiled tower store, 1Kx18 banks | 6 | 6 | 1,060 | 64 | 0 | 4,000 | 64 |
| Cone engine (with the seed unit) | 42,139 | 25,819 | 14,134 | 15 | 0 | 22,000 | 16 |
| Merge, sort, threshold | 7,337 | 3,743 | 4,482 | 2 | 4 | 3,500 | 2 |
| Fixed-latency decision output | 686 | 376 | 292 | 0 | 0 | 1,000 | 0 |
| Event buffer, 16 events | 3,907 | 3,151 | 2,020 | 28 | 0 | 2,500 | 24 |
| Ethernet readout and registers | 7,997 | 5,533 | 6,685 | 7 | 0 | 4,000 | 8 |
| Clocking, link monitors | 703 | 419 | 507 | 0 | 0 | 2,000 | 4 |
| Top level, not in a unit | 52 | 2 | 0 | 0 | 0 | | |
| Total | 79,437 | 50,901 | 44,915 | 132 | 37 | 52,400 | 134 |

Cells are assigned by the instance path in their names, and nextpnr's renamed carry halves take
the unit of a net or of their neighbours, so the split between neighbouring units is
approximate. The script gave the event buffer, the readout and the network stack no unit before
this run and was corrected for it.

## Placement

| Seed | Placement | core | sclk_l | sclk_r | sys | rx | bx |
|---|---|---|---|---|---|---|---|
| 4 | 23 min 36 s (HeAP 752 s, SA 636 s) | 68.64 | 94.98 | 97.17 | 86.22 | 172.18 | 73.34 |
| 3 | 30 min 14 s (HeAP 1,008 s, SA 780 s) | 74.50 | 119.47 | 82.71 | 91.27 | 170.36 | 71.36 |

The figures are nextpnr's estimates after placement in MHz, against 90.19 (core), 120.25
(sclk_l, sclk_r), 125 (sys, rx) and 40.08 (bx).

## Routing

router2 with `router2/currCongWeightMult=1.1` on three threads, each iteration taking 8 to 12
minutes on a machine shared with other runs:

| Iteration | 1 | 2 | 3 | 4 | 5 | 6 | 7 | 8 | 9 | 10 |
|---|---|---|---|---|---|---|---|---|---|---|
| Seed 4, overused wires | 133,129 | 107,718 | 94,673 | 88,786 | 86,981 | 88,159 | 90,847 | | | |
| Seed 3, overused wires | 133,139 | 106,401 | 90,572 | 83,791 | 80,371 | 80,451 | 81,858 | 85,231 | 89,162 | 93,047 |

The image of `e4ef85e`, at about 57,400 logic cells, routed on seed 4 at iteration 106
(`runs/full_pnr_signoff/`). At 95 % fill the overuse never fell below
80,000, so these runs were stopped rather than left to the 90-minute limit. No timing, hold or
crossing record was made, because nextpnr wrote no routed design.

![Placement of the whole image, seed 4](placement_seed4.png)

![Placement of the whole image, seed 3](placement_seed3.png)

The colours are those of `runs/full_pnr_signoff/`. The event buffer, readout, network stack and
flash controller are drawn grey.

## Cause and what follows

The image does not fit the device with room to route. The cone engines with the seed unit take
42,139 cells against the 22,000 LUTs of the requirements' estimate, the readout and registers
7,997 against 4,000, the merge 7,337 against 3,500 and the lane sides with the deskew 15,235
against 9,600. The reset trees and the copies of the die-spanning nets merged after this run
change the netlist by a few hundred cells and cannot change the outcome. Closing the image needs
the logic use brought down by several thousand cells, with the seed unit (not in the
requirements' table) and the engines' carry-chain compares the largest parts, before the timing
fixes can be judged on a routed design.

## The rest of the image without the seed unit

To tell the fill from the rest of the cause, `make full PNR_SEED=4` ran on `6314828` (with the
reset trees and net copies) with the seed unit's stand-in (`RTL_SEED=flow/stand_ins/seed_unit_stand_in.sv`,
`FLOORPLAN_SEED_STAND_IN=1`), which keeps the engines' inputs busy with a few registers. The
image then packs into 59,050 logic cells (70.6 %) and 41,873 flip-flops, and placed in 12 min 17 s.

| Clock after placement | core | sclk_l | sclk_r | sys | rx | bx |
|---|---|---|---|---|---|---|
| Stand-in, seed 4 (MHz) | 66.90 | 106.89 | 113.60 | 87.06 | 231.48 | 66.50 |

| Iteration | 1 | 5 | 10 | 15 | 17 | 20 | 25 | 30 | 38 |
|---|---|---|---|---|---|---|---|---|---|
| Overused wires | 84,201 | 22,762 | 10,186 | 6,686 | 6,099 | 6,276 | 6,911 | 8,691 | 12,481 |

The overuse fell steadily to 6,099 wires at iteration 17 and then grew again, the pattern of the
seeds that did not route in `runs/full_pnr_signoff/`, so the run was stopped after 38 iterations.
Without the seed unit the image still does not route on this seed. The fill explains why the
whole image starts ten times further from a legal route, but congestion remains at 70 %, and
core is estimated at 66.90 MHz with or without the seed unit, so the engines, merge and deskew
paths also need work before the clocks can close.

![Placement with the seed unit's stand-in, seed 4](placement_stand_in_seed4.png)

## The image after the logic cuts

`make full PNR_SEED=4 PNR_ROUTE_TIMEOUT=60m` ran on `26e575d`, with the reset trees, the net
copies, the merge's ring sorter, the smaller lane sides and the register counters in distributed
RAM. The image packs into 74,280 logic cells (88.8 %) and placed in 22 min 1 s.

| Unit | Logic cells, `ba9c1fa` | Logic cells, `26e575d` |
|---|---|---|
| Lane receiver, training, deskew | 15,235 | 13,380 |
| Tower calibration | 1,375 | 1,226 |
| Cone engine (with the seed unit) | 42,139 | 42,289 |
| Merge, sort, threshold | 7,337 | 4,571 |
| Event buffer, 16 events | 3,907 | 3,843 |
| Ethernet readout and registers | 7,997 | 7,533 |
| Total | 79,437 | 74,280 |

After placement nextpnr estimated core at 76.88 MHz, sclk_l at 128.40, sclk_r at 111.94, sys at
57.85, rx at 188.25 and bx at 62.75. Routing went as before, from a lower start:

| Iteration | 1 | 3 | 5 | 7 | 9 | 12 |
|---|---|---|---|---|---|---|
| Overused wires | 120,439 | 73,643 | 57,331 | 54,155 | 56,308 | 63,034 |

The run was stopped after 12 iterations. The cuts took 5,157 cells off, and the overuse at its
low point fell from 86,981 to 54,155 wires on seed 4, still far from a route. The sys estimate
fell from 86.22 to 57.85 MHz after placement; its path was not read, because the run wrote no
timing report.

![Placement of the image after the logic cuts, seed 4](placement_merged_seed4.png)

## Not checked

Seeds 1 and 2 were not run, because the two that ran show the cause. The timing summary, the
crossing report with clock arrivals and the hold check need a routed design and were not made.

## The static placer on the same netlist

`make full PNR_SEED=4 PNR_PLACER=static PNR_ROUTE_TIMEOUT=100m` ran on `81a2c6d`, whose RTL and
netlist equal those of `26e575d` (74,280 logic cells). The static placer took 14 min 59 s (SA
refinement 599 s, 2.4 GB) and left 12 % less wire than HeAP on the same seed:

| Placer | Wire length after placement | core | sclk_l | sclk_r | sys | rx | bx |
|---|---|---|---|---|---|---|---|
| HeAP (`26e575d`) | 707,059 | 76.88 | 128.40 | 111.94 | 57.85 | 188.25 | 62.75 |
| static (`81a2c6d`) | 623,306 | 54.25 | 136.48 | 84.13 | 69.50 | 157.06 | 68.80 |

Routing started lower and fell further than after HeAP, and then turned as before:

| Iteration | 1 | 3 | 5 | 7 | 9 | 11 | 13 | 15 |
|---|---|---|---|---|---|---|---|---|
| Overused wires | 111,642 | 62,311 | 43,143 | 36,762 | 36,388 | 38,383 | 41,080 | 45,062 |

The run was stopped after 15 iterations, six after the low point. The shorter wiring cut the
overuse at its low point from 54,155 to 36,388 wires, and the core estimate fell from 76.88 to
54.25 MHz because the static placer weighs timing less. Neither placer brings this netlist near a
route.

![Placement with the static placer, seed 4](placement_static_seed4.png)

## Small adders in LUTs

Every carry chain costs two more logic cells than its adders, because nextpnr adds a feed-in
cell at its start and a feed-out cell at its end. The placed design of `26e575d` holds 1,543
chains and 3,086 such cells (6,172 TRELLIS_COMB, 8.3 % of the image). Of the chains, 971 are
three CCU2C long (the 6-bit cone tests and column offsets) and cost five CCU2C each. Yosys maps
an adder or compare of up to 4 bits to LUTs. A trial synthesis mapped those of up to 6 and up to
8 bits to LUTs as well (`techmap` of the small `$alu` cells ahead of the gate mapping):

| Largest adder in LUTs | LUT4 | CCU2C | TRELLIS_COMB after packing |
|---|---|---|---|
| 4 bits (Yosys, committed) | 48,604 | 8,113 | 74,280 |
| 6 bits | 55,889 | 5,233 | 71,945 |
| 8 bits | 56,175 | 5,023 | 71,589 |

The 6-bit form saves 2,335 cells (3.1 %), but the units it touches lose speed. Placed and routed
alone at 120 MHz with the static placer on seeds 1 and 2:

| Unit | TRELLIS_COMB, 4 / 6 bits | Fmax routed, 4 bits | Fmax routed, 6 bits |
|---|---|---|---|
| `cone_engines` | 22,294 / 20,925 | 137.85 MHz | 94.40 and 102.41 MHz |
| `seed_unit` | 21,164 / 20,931 | 104.99 and 98.63 MHz | 92.08 and 94.17 MHz |

The cone engines lose their margin and fall below the core clock's 90.18 MHz plus a third, so
the mapping was not taken, and the whole-image placement begun with it was stopped before
routing.

## The image of the final merge

`make full PNR_SEED=4 PNR_ROUTE_TIMEOUT=35m` ran on `cb2fb96`, with the slots of sys, the kept
lane settings, the registered ready flag and the map bank registers. The image packs into
74,076 logic cells (88.6 %) and 45,430 flip-flops and placed in 19 min 40 s (HeAP 497 s, SA
656 s, wire length 695,448).

| Clock after placement | core | sclk_l | sclk_r | sys | rx | bx |
|---|---|---|---|---|---|---|
| `cb2fb96`, seed 4 (MHz) | 73.08 | 93.34 | 120.71 | 46.10 | 238.32 | 61.50 |

| Iteration | 1 | 2 | 3 | 4 | 5 | 6 | 7 | 8 |
|---|---|---|---|---|---|---|---|---|
| Overused wires | 118,364 | 90,958 | 73,950 | 64,895 | 60,064 | 57,983 | 57,604 | 59,230 |

The run was stopped at iteration 8, once the overuse rose, as on `26e575d`. The sys estimate
fell again, to 46.10 MHz. The path was not read, because a run that does not route writes no
timing report, but the placement shows the cause: the 5,477 sys flip-flops of the system block
lie in columns 2 to 124 and rows 2 to 78 of the placed design, the whole die, wherever the
full device left room, and those of the event buffer's sys side in columns 2 to 98. The
floorplan places no region for sys, and out of context the same logic meets 166 MHz.

By unit, from `scripts/unit_utilization.py` on this placement:

| Unit | Logic cells | of which LUT4 | FF | DP16KD | MULT18X18D | LUTs (estimate) | RAMs (estimate) |
|---|---|---|---|---|---|---|---|
| Lane receiver, training, deskew | 13,346 | 10,370 | 12,096 | 0 | 1 | 9,600 | 0 |
| Tower calibration | 1,228 | 696 | 3,181 | 16 | 32 | 3,800 | 16 |
| Tiled tower store, 1Kx18 banks | 23 | 23 | 1,104 | 64 | 0 | 4,000 | 64 |
| Cone engine (with the seed unit) | 42,195 | 25,831 | 14,579 | 15 | 0 | 22,000 | 16 |
| Merge, sort, threshold | 4,692 | 2,108 | 3,949 | 2 | 4 | 3,500 | 2 |
| Fixed-latency decision output | 918 | 620 | 327 | 0 | 0 | 1,000 | 0 |
| Event buffer, 16 events | 3,336 | 2,660 | 2,349 | 28 | 0 | 2,500 | 24 |
| Ethernet readout and registers | 7,511 | 5,641 | 7,239 | 9 | 0 | 4,000 | 8 |
| Clocking, link monitors | 775 | 485 | 606 | 0 | 0 | 2,000 | 4 |
| Top level, not in a unit | 52 | 2 | 0 | 0 | 0 | | |
| Total | 74,076 | 48,436 | 45,430 | 134 | 37 | 52,400 | 134 |

![Placement of the final merge, seed 4](placement_final_seed4.png)

## Cause and what limits closure

Three placements of the image with every unit in were routed on seed 4 and none came near a
route: `ba9c1fa` at 95.0 % fill (low point 86,981 overused wires), `26e575d` after the logic cuts
at 88.8 % (54,155), and the same netlist with the static placer (36,388). The diagnostic image
with the seed unit's stand-in at 70.6 % fill reached 6,099. What limits closure is the logic of
the cone engines with the seed unit, 42,289 logic cells against the 22,000 LUTs of the
requirements' estimate, with the settle alone at 11,681. By the nets they drive, about 3,100 of
the settle's cells belong to the late list and its shifts, 1,340 to the look-ahead compares and
2,500 to the cone tests. The next step is an architecture change that settles the seeds in the
same 34 cycles after column 63 with a fraction of these cells, with the latency budget derived
again for it. It was not attempted in these runs.
