# Four-state power-up run

`make sim-four-state` builds the whole top level, `rtl/top/jet_top.sv` with every RTL file and
the primitive models of `sim/primitives`, in Icarus 13 (`-g2012`) and runs
`tb/top/tb_four_state.sv` on it. The run below was made on `961069c`, whose RTL is that of
`ba9c1fa`. It passed in 59 s of wall time for 58.2 us of simulated time, so it is one of the
CI steps.

Icarus needs no rewritten netlist for the whole image. Its only messages are 357 lines of
`sorry: constant selects in always_* processes are not fully supported`, which make a process
sensitive to the whole vector and do not change its result.

## What the run does

Every design register starts unknown, as Icarus leaves it without an initial value. The RTL
sets initial values only on three memories (calibration tables, energy-scale table and the seed
lists of the pre-merge), which the device clears at configuration. The ODDRX1F model also starts at 0, as the device's
registers do after configuration.

The board has no reset pin. Its power-up reset is the lock of the sys PLL, which holds the
sys reset, and the sequencer then holds bx, core and both lane sides until the bunch clock is in
range. The testbench holds every clock low for 1 us, starts the oscillator at 1.0 us and the
RGMII receive clock 0.23 us later, and starts the bunch clock at 2.0 us. The lanes send idle
words from the first bunch-clock edge and frames with zero towers and a good CRC from 5.6 us.
After the release the testbench sends an ARP request and two register requests over the RGMII
pins, the second of which sets the lane scan to 2 frames on every 32nd tap and retrains every
lane. It pulses the accept pin three times, waits for all 32 lanes to come up and then for four
more decisions at the pins.

The design is built with the reduced settings of the other top-level testbenches: a clock-monitor
window of 2^8 sys cycles (bunch range 80 to 84 edges), a settle time of 64 cycles and a sys-reset
delay of 2^10 cycles. The shipping values would take about 165 us to release the domains.

## Checked signals

A domain counts as released at the first 8 ns sample that shows its reset low after one that
showed it high. Each signal below is checked on both edges of a 125 MHz monitor clock, and each
pin on every change as well, from that time to the end of the run. Any X or Z bit fails the run.

| Signal | Domain | Checked from (us) | Samples |
|---|---|---|---|
| `rgmii_txc`, `rgmii_tx_ctl`, `rgmii_txd[3:0]` | sys | 1.212 | 28,916 |
| `mdc` | constant | 1.212 | 28,916 |
| `flash_csn`, `flash_mosi`, `flash_wpn`, `flash_holdn`, flash clock (USRMCLK input) | sys | 1.212 | 28,916 |
| `decision[15:0]`, busy in bit 15 | bx | 6.684 | 26,179 |
| 44 handshake and control signals inside `jet_top` | all | 6.684 | 12,882 |

The inside signals are the register bus requests and acknowledges of every domain, `tx_en`,
the RGMII receive control bits, `lane_up`, `fifo_valid` and `fifo_read` of all 32 lanes, the
crossing strobes, `slot_valid`, `col_valid`, `frame_start`, `list_ready`, `decision_valid`, the
event buffer's decision, accept, queue and release handshakes, both busy sources and their
synchronized bit, the readout stream's valid and ready, the PLL reset and clock-stop outputs of
the sequencer and the six domain resets. Data fields that travel with a valid bit are not
checked (`decision_stamp_valid`, for one, is unknown until the first decision and is only read
with `decision_valid`).

```
tb_four_state: sys released at 1.212 us, checking RGMII transmit, MDC and flash pins
tb_four_state: bx released at 6.684 us, checking the decision pins
tb_four_state: every domain released at 6.684 us, checking the handshakes inside
tb_four_state: pass all 32 lanes up at 52.456 us
tb_four_state: pass 4 decisions at the pins before all lanes were up, 4 after, by 58.212 us
tb_four_state: pass no unknown pin or handshake after its reset (0 unknown samples)
tb_four_state: PASSED
```

## Planted faults

`make sim-four-state-planted` runs the same testbench twice, and passes only when both runs fail.

| Bad input | Result |
|---|---|
| a copy of `jet_top.sv` in `build/` whose MDC comes from a register without reset, loaded only by a flash-range write | `FAIL mdc unknown at 1.212 us`, 28,916 unknown samples, run failed |
| `+no_bunch_clock`, the bunch clock never starts | `FAIL time-out, domains released at 40.0 us: 000011`, run failed |

A crash of `vvp`, a missing pass line or a run longer than 900 s of wall time also fails the
target.

## Limits

Icarus sees no edge on the sys PLL's lock at time 0, because the model's lock starts at 0, so
the power-on synchronizer does not set asynchronously and every reset stays unknown until the
first sys clock edge at 1.012 us, where the synchronizer is set. The device starts its
registers at their configured values and sets the synchronizer at once. The check therefore
starts at each release and says nothing about the pins while the clocks are stopped.

Icarus takes the else branch of an `if` whose condition is unknown, so an unknown value that only
steers a branch inside the design is not seen unless it reaches a checked signal.

The run does not exercise the readout (it stays disabled), a flash command, a soft reset or a
bunch-clock loss, and the calibration tables hold zeros, so every decision carries no trigger bit.
