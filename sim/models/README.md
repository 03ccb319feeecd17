# Board models

These models stand in for parts of the board in unit testbenches. They are
written for this project from the public command set of serial NOR flashes
and from the layout that `ecpmulti` writes, and they run in Verilator 5 with
`--timing`. Every file sets `timescale 1ps/1ps`.

## Serial NOR flash (`spi_flash`)

A 16 MB flash in SPI mode 0 with 64 KB sectors and 256-byte pages. It
accepts read (`0x03`), status read (`0x05`), write enable (`0x06`), write
disable (`0x04`), sector erase (`0xD8`) and page program (`0x02`). The status
register has WIP in bit 0 and WEL in bit 1.

| Behaviour | Model |
|---|---|
| erase and program | start at the rising edge of CSN, only with WEL set and the bit count a whole number of bytes; WIP is set for `ERASE_TIME` (20 us) or `PROGRAM_TIME` (5 us), then WIP and WEL clear |
| program | clears bits only; more than 256 data bytes wrap within the page |
| busy | every command except the status read is ignored and counted in `ignored` |
| read output | launched on the falling edge of the clock, valid `OUTPUT_VALID` (7 ns) after it and held `OUTPUT_HOLD` (1 ns); between the two the complement of the new bit is driven, so a sample there reads wrong |
| checks | CSN high for less than `DESELECT_TIME` (50 ns), the clock high at select, WP or HOLD not high, a partial byte in a write command and an unknown opcode are counted in `violations` |
| power loss | `power_loss()` stops the operation in progress: an erase leaves the first half of its sector erased and the rest unchanged, a program writes the first 128 bytes of its page, and WIP and WEL clear |

A page that was never written reads as `0xFF`. Memory is held for at most
`POOL_PAGES` written pages (2,048), so the model suits images of a few
hundred kilobytes. `load()` reads lines of a page number and 256 bytes in
hex. The testbench sets `stuck_busy` to keep WIP set and
`ignore_write_enable` to keep WEL clear.

Real busy times are far longer (a 64 KB erase takes a sizeable fraction of a
second), and the model knows no block protection, no suspend, no quad modes
and no deep power-down.

## Dual-boot decision (`config_boot`)

`boot()` models only the choice that the device makes at power-up between
the primary and the golden image. It reads the flash through its own pins in
SPI mode 0 at 31.25 MHz:

1. From address 0, it skips bytes of `0xFF`, then an optional comment block
   (`0x00` up to the next `0x00`), then needs at least two bytes of `0xFF`
   followed by `0xBD 0xB3`. The preamble must come within the first 4 KB.
2. It then reads a 32-bit length, the body and a CRC-32, and loads the image
   when the CRC of length and body matches.
3. Otherwise it reads the last 256 bytes of the flash, finds the preamble,
   skips the control register command (`0x22` and seven bytes), and takes the
   read address that follows the jump command (`0x7E`, three bytes, the read
   opcode). The image there is checked in the same way.

It reports `loaded`, `image_address` and the first four bytes of the body
as `image_id`. The length, body and CRC are the format of the synthetic
images of `tests/cases/flash`, not of a real bitstream. The model does not
simulate the configuration engine, the frame commands of a real bitstream,
its CRC-16 checks, the master SPI clock rate and read command the device
uses, the timing of the configuration port, or any time-out of the device. A
simulation can therefore show that an interrupted update leaves no image
that passes these checks at address 0 and that the jump table leads to the
golden image, but not that the device itself rejects it. `check_crc` can be
cleared to see the testbench fail when the CRC is not checked.
