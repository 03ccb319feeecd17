# Whole image after the seed cut, and routing trials

The seed unit was cut from 27,351 to 15,961 logic cells (`runs/ooc_seed/`), which brought the
whole image from 83.6 % to 69 % of the device's logic cells. It still does not route. Trials on
an image with the seed unit replaced by a small stand-in show that the logic use is not the
main cause: at 52 % the router stalled as well, and the trials located the congestion. Without
a routed design there is still no routed clock figure, hold check, crossing report or
bitstream.

## Routing trials with a stand-in for the seed unit

`flow/stand_ins/seed_unit_stand_in.sv` drives every settled-seed output from registers that
fold the column stream, so the cone engines keep all of their logic. The image of `72f1896`
with the stand-in takes 43,593 TRELLIS_COMB (52 %) and 27,846 FF. You repeat these runs with
`make synth full RTL_SEED=flow/stand_ins/seed_unit_stand_in.sv FLOW=build/flow_stand_in` and
the placer and floorplan options of the table. Each run used one core, up to four side by
side.

| Trial | Placer | Floorplan | Router | Best overused wires (iteration) | End |
|---|---|---|---|---|---|
| as committed before | static | none | router2 | 4,173 (14) | 4,810 at 19, stopped |
| seed 2 | static | none | router2 | 9,566 (9) | stopped at 10 |
| lower density | heap, beta 0.7 | none | router2 | 11,736 (7) | stopped at 7 |
| banks locked | static | banks, two engines per upper row | router2 | 2,233 (23) | 4,118 at 34, stopped |
| banks locked | static | same | router1 | 35,000 arcs routed, 168,000 left | 57 s per 1,000 arcs, stopped |
| no timing-driven placement | static | same | router2 | 4,234 (12) | stopped at 14 |
| router2 alternate weights | static | same | router2 | 6,907 (16) | stopped at 16 |
| banks at the row ends | static | banks, engines at the ends of the rows | router2 | 1,555 (25) | 4,362 at 40, stopped |
| calibration RAMs moved | static | banks, and calibration RAMs in row 70 | router2 | 5,436 (9) | stopped at 15 |
| regions | static and heap | banks, and a region per engine and per lane side | | none | the static legaliser ran 25 min without finishing, and heap could not place the lane FIFO RAM cells in their region |
| banks locked, heap | heap | banks, two engines per upper row | router2 | 520 (35) | 1,808 at 59, stopped |

Left to the placer, 48 of the 64 tower-store banks and 4 other block RAMs filled the block RAM
row at tile row 22, and the worst congestion lay along it. Locking each engine's banks to 16
sites of its own (`flow/floorplan.py`) moved the congestion to where the engines meet the
calibration and the stand-in in the upper half, and to the deskew in the middle of the die.
The map below is router2's congestion after 5 iterations of the banks-locked static trial,
white for no overuse and red for 10 or more overused wires in a tile:

![Congestion, stand-in image](congestion_stand_in.png)

The placer spread each engine widely. In the trial without a floorplan, engine 0's cells
spanned tile columns 6 to 115 between their 10th and 90th percentiles, and the left lane side
sat at columns 42 to 73, far from its pins at column 0, which is why sclk_l estimates about
86 to 96 MHz in every trial while sclk_r passes. The engines hold a third of the estimated wire
length (126,000 of 377,000 tiles of half-perimeter). router1 made no useful progress in any
trial, and router2 never went below a few hundred overused wires before it oscillated.

## Whole image

The sources are those of `338dee8`, which differ from the committed ones only in the name of a
function argument in `seed_tables`, with the flow of `05bd655` (heap placer, banks locked).

| Item | Value |
|---|---|
| Synthesis | `yosys -c flow/synth.tcl`, 7 min 48 s |
| LUT4, CCU2C (Yosys) | 36,232, 6,705 |
| TRELLIS_COMB (nextpnr) | 58,114 of 83,640, 69 % (69,915 on `8dd4410`) |
| TRELLIS_FF | 30,347, 36 % |
| TRELLIS_RAMW | 449 |
| DP16KD | 99 of 208 (64 tower store, 16 calibration, 15 seed finder, 4 register transport) |
| MULT18X18D | 37 of 156 |
| Placement | heap 226 s and 441 s, annealing refinement 933 s and 814 s on seeds 1 and 2 |

| Clock | Target (MHz) | Seed 1, after placement | Seed 2, after placement |
|---|---|---|---|
| core | 90.18 | 49.88 | 56.33 |
| sclk_l | 120.24 | 85.80 | 92.17 |
| sclk_r | 120.24 | 129.45 | 119.12 |
| sys | 125.00 | 120.67 | 93.29 |
| rx | 125.00 | 210.35 | 172.18 |
| bx | 40.08 | 55.62 | 53.25 |

These are the placer's estimates. nextpnr gives no path detail before routing, so the core
figure cannot be traced to a path yet. Out of context every core unit except the seed unit
(90.8 to 93.4 MHz) reaches 120 MHz or more, so most of the gap comes from the spread of the
placement.

router2 ran for about 38 minutes on each seed and was stopped when the overuse had grown for
five iterations:

| Iteration | Seed 1 overused wires | Seed 2 overused wires |
|---|---|---|
| 1 | 75,953 | 75,175 |
| 3 | 30,422 | 29,272 |
| 6 | 13,740 | 12,062 |
| 10 | 9,344 | 6,553 |
| best | 9,262 (12) | 5,171 (13) |
| last | 11,465 (17) | 5,857 (19) |

On `8dd4410` the same router stalled at about 21,000 overused wires with the static placer and
no floorplan (`runs/full_pnr/`). The real seed unit adds 14,500 logic cells to the stand-in
image and lies in the congested upper half, and the overuse is ten times the stand-in's best.

![Placement of the whole image, seed 1](placement_image.png)

The picture shows one square per tile, coloured by the unit with the most cells there: seed
unit green, cone engines dark orange, lane sides light orange, deskew yellow, calibration light
blue, merge and decision output pink, sys dark blue, other cells grey. It comes from a
placement-only run with the same options and seed as the routing run. That run estimated core
at 56.16 MHz and sclk_l at 79.85 MHz, so the two placements are not identical. In it the seed
unit covers the middle of the die (tile rows 28 to 64 between its 10th and 90th percentiles),
engines 0 and 1 the top rows and engines 3 and 2 the rows below them, and the left lane side
spreads along the bottom edge from column 6 to 79, far from its pins.

## Cause and next steps

The image does not route because its wiring is concentrated, not because the device is full.
The engines, the calibration and the seed unit share the upper half of the die with about
70 % of the logic, and the lane data of both sides converges on the deskew in the middle. The
next run needs a floorplan that gives each of these units its own area, which means region
constraints that the placer can legalise (the heap placer failed only on the distributed RAM
of the lane FIFOs, which the next trial should leave unconstrained), the lane sides held near
their pins with the FIFO read side facing the deskew, and a register stage on the column stream
and on the settled-seed interface so that the engines can sit further from the calibration and
the seed unit. Reducing the wiring of the engines themselves (the offsets of 42 entries
formed in every engine) is the structural change if the floorplan is not enough.

Not checked in these runs: routed timing of any clock, hold, the crossing report, the bitstream
and seeds 3 and 4.
