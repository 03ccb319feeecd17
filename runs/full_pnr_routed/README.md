# Whole image routed

The whole image places and routes on seed 3 with `make full PNR_SEED=3` on `10ecf67`, which
has the RTL of `1704d67` and the floorplan of `62d58de`. router2 resolved the last overused
wire at iteration 117. No clock meets its target except bx and rx. The crossing report was
made again on the same report with the bounds of `3537990`, which add the one crossing that
the bounds file of `10ecf67` lacked, and every crossing is within its bound. The bitstream
packs.

## Run

| Item | Value |
|---|---|
| Command | `make full PNR_SEED=3` (heap placer, router2, four threads, `router2/currCongWeightMult=1.1`) |
| Synthesis | 363 s, LUT4 35,515, CCU2C 6,702 |
| Placement | 12 min 40 s wall time (heap 206 s, annealing 508 s), 1.93 GB |
| Routing | 10 min 14 s wall time (router2 560 s, 117 iterations, router1 12 s), 2.36 GB |
| TRELLIS_COMB | 57,387 of 83,640 (68.6 %) |
| TRELLIS_FF | 31,637 of 83,640 (37.8 %) |
| TRELLIS_RAMW | 449 of 10,455 |
| DP16KD | 99 of 208 |
| MULT18X18D | 37 of 156 |
| EHXPLLL, ECLKSYNCB, CLKDIVF, DCCA | 3, 2, 2, 8 |
| IOLOGIC, SIOLOGIC, TRELLIS_IO | 32, 27, 70 |
| Bitstream | `ecppack --compress`, 1.45 MB |

## Clocks

| Clock | Target (MHz) | After placement (MHz) | Routed (MHz) | Result |
|---|---|---|---|---|
| core | 90.18 | 54.98 | 56.73 | missed by 37.1 % |
| sclk_l | 120.24 | 79.18 | 96.85 | missed by 19.5 % |
| sclk_r | 120.24 | 101.45 | 104.91 | missed by 12.7 % |
| sys | 125.00 | 132.57 | 113.11 | missed by 9.5 % |
| rx | 125.00 | 215.98 | 198.69 | met |
| bx | 40.08 | 66.10 | 63.56 | met |

The worst path of each clock that misses, from the report:

```
core_clk   17.63 ns (3.56 logic, 14.07 routing, 31 steps) from right_side.lane[8].fifo.read_ptr to left_side.lane[0].fifo.read_gray
sclk_l     10.33 ns (2.20 logic,  8.13 routing, 23 steps) from left_side.lane[11].receiver.run_full to left_side.lane[11].receiver.nibble[0]
sclk_r      9.53 ns (2.20 logic,  7.34 routing, 23 steps) from right_side.lane[15].receiver.idle_seen to right_side.lane[15].receiver...
sys_clk     8.84 ns (2.56 logic,  6.29 routing, 27 steps) from system.accept_crossing.stable to system.registers.group_value
```

Every one of them is mostly routing. The core path starts at the read pointer of a lane FIFO
on the right side, reads the head of the FIFO out of its distributed RAM without a register,
goes through the deskew's window and read logic (the count of lanes with a header, the close
and abandon test and the read enables) and ends at the read pointer of a FIFO on the left
side. It crosses the die twice. The lane receiver paths stay inside one lane, and their length
comes from the spread of the lane sides, which the placer keeps away from their pins. The sys
path runs from the accept synchronizer into the register file's read groups.

The fixes that follow from this are a register on the head of every lane FIFO, so that the
deskew decides on registered flags, the lane sides held next to their pins, and another
register stage in the sys read path. Each unit except the seed unit met its clock out of
context, so the gap lies in the paths between units and in the spread of the placement.

## Clock crossings

`scripts/crossing_report.py` with the bounds of `3537990`, on the report of this run:

| Source | Destination | Endpoints | Routed delay (ns) | Bound | Result |
|---|---|---|---|---|---|
| bx | bx_quarter (rst_bx) | 1 | 1.78 | 24.95 ns | within |
| bx | bx_quarter (strobe) | 1 | 1.17 | 1.50 ns | within |
| bx | core | 7 | 2.63 | 11.09 ns | within |
| bx | sclk_l | 26 | skew 0.82 | skew 2.00 ns | within |
| bx | sclk_r | 26 | skew 0.60 | skew 2.00 ns | within |
| bx | sys | 34 | 1.63 | 8.00 ns | within |
| bx_quarter | sclk_l | 2 | skew 0.41 | skew 2.00 ns | within |
| bx_quarter | sclk_r | 2 | skew 0.64 | skew 2.00 ns | within |
| core | bx | 10 | 4.15 | 24.95 ns | within |
| core | sclk_l | 84 | 3.12 | 8.32 ns | within |
| core | sclk_r | 80 | 1.97 | 8.32 ns | within |
| core | sys | 6 | 1.97 | 8.00 ns | within |
| rx | sys | 10 | 1.14 | 8.00 ns | within |
| sclk_l | core | 96 | 1.76 | 11.09 ns | within |
| sclk_l | sys | 2 | 1.68 | 8.00 ns | within |
| sclk_r | core | 100 | 3.78 | 11.09 ns | within |
| sclk_r | sys | 2 | 1.51 | 8.00 ns | within |
| sys | bx | 27 | 3.12 | 24.95 ns | within |
| sys | core | 50 | 2.83 | 11.09 ns | within |
| sys | rx | 11 | 3.42 | 8.00 ns | within |
| sys | sclk_l | 40 | 2.42 | 8.32 ns | within |
| sys | sclk_r | 40 | 2.92 | 8.32 ns | within |
| sys | sys90 | 1 | 1.81 | 6.00 ns | within |

The report measures net delays. The skew between the global bx clock and the locally routed
bx_quarter clock is not part of the strobe's figure.

## Other runs of the same image

| Run | Router settings | Result |
|---|---|---|
| seed 3, as above but without timing weights (`timing_driven=0`) | `currCongWeightMult` 1.1 | routed at iteration 68 in 6 min 55 s; core 46.70, sclk_l 98.08, sclk_r 103.87, sys 112.13 MHz |
| seed 3, routing run without clock constraints | `currCongWeightMult` 1.1 | routed at iteration 157; core 57.20, sclk_l 103.32, sclk_r 112.73, sys 124.22 MHz |
| seed 4, `make full PNR_SEED=4` on `b6f3407` | `currCongWeightMult` 1.1 | routed at iteration 119 (placement 15 min 20 s, routing 9 min 17 s); core 58.33, sclk_l 109.25, sclk_r 96.12, sys 70.06, rx 215.47, bx 71.36 MHz; every crossing within its bound, and the bitstream packs |
| seed 4, routing run without clock constraints | `currCongWeightMult` 1.1 | routed at iteration 270; core 58.19, sclk_l 109.37, sclk_r 103.47, sys 123.99 MHz |
| seed 5, routing run without clock constraints | `currCongWeightMult` 1.1 | best 1,338 overused wires at iteration 28, then grew, stopped |
| seeds 1 and 2 | see `runs/full_pnr_floorplan/` | did not route |

The runs without clock constraints were made before `10ecf67`. A placed design loaded from
JSON keeps no clock constraints, so their routing runs timed every clock against nextpnr's
12 MHz default and nextpnr reported every clock as met. Their routed frequencies are still
the achieved ones, and the table compares them with nothing else. `flow/route_clocks.py` now
sets the constraints again before routing.

On seed 4 the worst sys path is one net, the sys reset from `rgmii.sys_rst` into a register
bridge's synchronizer, with 13.59 ns of routing, so the reset needs a tree of its own
registers. Two of the five seeds routed, so routing is not yet robust. The three placements of seed 3
reached the same wire length at every reported iteration, so a seed's placement repeats.

![Placement of the whole image, seed 3](placement_seed3.png)

The picture shows one square per tile, coloured by the unit with the most cells there: seed
unit green, cone engines dark orange, lane sides light orange, deskew yellow, calibration light
blue, merge and decision output pink, sys dark blue, other cells grey.

Not checked: hold (the nextpnr log has no hold analysis), the skew between the bx
and bx_quarter clock networks, seeds 1 and 2 with the routing-run clock constraints, and any
simulation of the routed netlist.
