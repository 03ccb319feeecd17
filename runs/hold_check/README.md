# Hold analysis of nextpnr on the LFE5U-85F

nextpnr-ecp5 0.11.1 prints its hold section (`N Hold/min time violations`) only when N is above
zero, so a clean log cannot show by itself that the analysis ran. `make hold-check` places and
routes a small design on the same device, package and speed grade as the image
(`tests/cases/hold/hold_check.sv`): a shift register whose middle stages run on a copy of the
clock delayed through four fabric LUTs, with one path from the pin clock into the delayed clock
and one back. The run below was made on `ba9c1fa`.

## Result

nextpnr printed the hold section and exited with status 1. The timing summary read the
violation from the log and failed, as `make hold-check` requires.

```
Info: 1 Hold/min time violations (showing 10 worst paths):
ERROR: Hold/min time violation for path 'posedge delayed_clock[3]' -> 'posedge clock$TRELLIS_IO_IN':
Info: clk-to-clk -0.72 -0.72 Net  (4,2) -> (5,2)
Info:   clk-skew -2.43 -3.15 Net  (4,2) -> (5,2)
Info:   clk-to-q  0.33 -2.82 Source stage_three_TRELLIS_FF_Q.Q
Info:    routing  0.46 -2.36 Net early$TRELLIS_IO_OUT (4,2) -> (5,2)
Info:       hold -0.23 -2.59 Source stage_four_TRELLIS_FF_Q.M
```

```
| clock (clock$TRELLIS_IO_IN) | 125.00 | 125.00 | 848.90 | met | 1 | -2.59 at stage_four_TRELLIS_FF_Q.M |
| delayed (delayed_clock[3]) | 125.00 | 125.00 | 1416.43 | met | 0 | none printed |
timing_summary: 0 clock(s) miss setup and 1 hold violation(s)
```

## Which path nextpnr flags

The routed clock arrivals (`flow/clock_arrivals.py`, route delays only) place the two clocks as
follows. The LUT delays are nextpnr's own clock-to-clock figure.

| Pin | Arrival after the clock pin (ns) |
|---|---|
| `stage_one` and `stage_six` clock (pin clock) | 3.02 |
| `stage_four` clock (pin clock) | 2.74 |
| `stage_two` and `stage_three` clock (delayed clock) | 2.67 + 0.16 + 0.53 + 0.56 + 0.31 routing, 0.72 in the LUTs, 4.95 in all |

The capture clock of `stage_one` to `stage_two` therefore arrives 1.93 ns after its launch
clock, while the data takes 0.85 ns, so that path is the one that fails hold on the device.
nextpnr reports it as a setup path with the clock delay added, and flags the reverse path,
`stage_three` to `stage_four`, whose capture clock arrives 2.2 ns before its launch clock.
nextpnr counts the delay of a clock derived through LUTs with the opposite sign and leaves out
the routing in front of the LUTs.

The image has no clock derived through logic. Its clocks come from PLLs, clock dividers and
DCCAs, and for a path within one of them nextpnr adds the routed skew of the clock net with
the right sign (launch minus capture). The hold check of the image therefore rests on
nextpnr's analysis within each clock and on `scripts/crossing_report.py` between clocks.

## Not checked

The hold figures use nextpnr's timing model of speed grade 8 only. No other corner exists in
this flow.
