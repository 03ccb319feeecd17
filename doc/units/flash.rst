SPI flash controller
====================

``sys_flash`` lets the host read and update the configuration flash over the
register bus. It runs on the sys clock and reset, answers the extension bus
addresses ``0x8200`` to ``0x82FF``, and drives the flash through the bank 8
sysCONFIG pins and MCLK through ``USRMCLK``. Only read, status read, 64 KB
sector erase and 256-byte page program are sent to the flash. The rules that
you see at the registers are in the specification (section Flash and dual
boot), and the register table is in `Interface <../interface.rst>`_.

Transfers
---------

Every flash command is one transfer with the chip select low. A transfer
starts with a 32-bit header word (the opcode and a 24-bit address, or the
opcode and zeros), so the data of a page read or page program falls on word
boundaries and one buffer word is loaded or stored every 32 MCLK cycles.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Sys cycle
     - Step of one MCLK period
   * - 0
     - MCLK low, ``flash_mosi`` holds the bit set on the edge before
   * - 1
     - MCLK low
   * - 2
     - MCLK high, the flash samples ``flash_mosi`` on the rising edge
   * - 3
     - MCLK high; on the edge after it MCLK goes low, ``flash_miso`` is
       sampled and the next bit is set on ``flash_mosi``

``flash_miso`` is sampled on the edge that drops MCLK, one MCLK period after
the flash launched the bit. A read byte therefore belongs to the byte slot
after the one in which the flash began to drive it, and the data of a read
starts in the slot after the header. The chip select is then held high for 16
sys cycles (128 ns) before the next transfer.

Command steps
-------------

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Step
     - Transfers and exit
   * - ready
     - status reads until WIP is clear; left with the failed bit after
       2^29 sys cycles
   * - enable
     - write enable (erase and program only)
   * - enable check
     - status read; goes on only with WEL set and WIP clear, else ends with
       the failed bit
   * - main
     - the read, CRC read, sector erase or page program, or the status read
       of the status command
   * - done
     - status reads until WIP is clear (erase and program only); left with
       the failed bit after 2^29 sys cycles

The status command runs the main step alone. A command keeps the address and
length it started with, so a later write to ``FLASH_ADDRESS`` cannot move an
erase that was checked against the primary region. The CRC is folded one byte
at a time with the reflected polynomial ``0xEDB88320`` as the bytes arrive.

The register port answers four sys cycles after the request. The request is
registered, decoded in the next cycle, and the answer waits two more cycles
so that a buffer word read from the block RAM is registered twice before the
read multiplexer. An accepted command starts in the cycle after its decode,
and the CRC region check is registered a cycle ahead of the command decode.
Both hold because the bus carries one request at a time and the next one
comes at least three cycles after the answer.

Pins
----

The controller drives ``flash_csn``, ``flash_mosi``, ``flash_wpn`` and
``flash_holdn`` and reads ``flash_miso``. Write protect and hold are driven
high, and the pins have no tristate buffer because the controller uses single
bits only. MCLK is driven low through ``USRMCLK`` while the controller is
idle. The pins are placed by their sysCONFIG functions in the pin plan
(``flash_csn`` on CSSPIN, D0 to D3 on AE2, AD2, AF2 and AE1).

Resources and timing
--------------------

Out of context (``make ooc-flash``, at the 166 MHz that ``ooc-sys`` uses for
the sys domain) on commit ``ba9c1fa``:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Figure
   * - LUT4 and CCU2C after synthesis
     - 744 and 77
   * - TRELLIS_FF
     - 668
   * - DP16KD
     - 1 (the page buffer)
   * - sys clock, seed 1 and seed 2
     - 175.62 MHz and 172.38 MHz

The first run reached 124.36 MHz, limited by the CRC region check (an adder
and a compare) in the command decode. With that check registered a cycle
ahead the controller reached 165.10 MHz, limited by the block RAM output in
the read multiplexer and by the command decode driving the start of the
transfer engine. Registering the buffer output once more and starting an
accepted command a cycle after its decode gave 185.19 and 184.06 MHz on
``c11fe10``. The copy of the command address and length added afterwards
brought seed 1 down to 166.06 MHz, on the compare of the pulse count that
enabled the shift registers, and flagging the last pulse a pulse ahead gave
the figures in the table. In
the whole image the register port is tied off until the extension bus
exists, so synthesis of ``jet_top`` removes most of the controller, and its
figures there say nothing yet.

Verification
------------

``tb_flash`` (``make unit-flash``) drives the register port of one
controller with a flash model and a model of the device's boot decision on
the same pins, and checks each step with the models. The models and what
they leave out are described in ``sim/models/README.md``. The flash images
are synthetic. ``tests/cases/flash/make_images.py`` writes an old primary
image of 3,000 bytes, a golden image of 5,000 bytes at ``0x400000`` and its
copy at ``0x800000``, the jump table at ``0xFFFF00``, and an update of 70,000
bytes that spans the first two sectors, each with the layout of ``ecpmulti``
and a CRC-32 of its own.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Part
     - What it checks
   * - registers
     - reset values, an unknown address, a write to a read-only register, a
       command with two bits set, and exactly one answer within 16 cycles for
       every access
   * - read and CRC
     - a page read of the golden region against the model, and the CRC of
       the golden image against the generator
   * - program and erase
     - a page programmed, read back through the buffer, its sector erased
       (from an unaligned address) and read back as ``0xFF``
   * - refusals
     - erase and program at ``0x400000``, ``0x7FFF00``, ``0x800000``,
       ``0xFF0000`` and ``0xFFFF00``, a CRC of no bytes and one past the top:
       each answered with ``reg_err`` and the refused bit, no chip select on
       the pins, and the flash unchanged
   * - busy
     - a command and a buffer read during an erase are refused, and the erase
       completes; an address written during an erase moves neither the erase
       nor anything into the golden region
   * - flash faults
     - a flash that never sets WEL (no erase is sent, failed bit) and one that
       stays busy (failed bit after the limit, 2^16 cycles in the testbench)
   * - sys reset during an erase
     - the read that follows waits for the erase and returns ``0xFF``, and
       the flash ignored no command
   * - updates
     - the update procedure with power cut during the erase of sector 10,
       after 137 of 274 pages, before the last page and while the last page
       is programmed: each boots the golden image; a complete update matches
       the file's CRC and boots the new primary; the golden image is
       unchanged afterwards and the flash model saw no protocol violation

Each check has been seen to fail. ``make mutants-flash`` builds the
testbench with each of 19 faults planted in the controller by
``tb/unit/flash/flash_mutants.py``, and runs it three more times with bad
inputs: the boot model's CRC check turned off, and one byte of the golden or
of the old primary image cleared. Every run must end with a failure, and
every check of ``tb_flash`` must fail in at least one run. On ``ba9c1fa``
all 22 runs failed and each of the 36 checks failed at least once (13.9
minutes).

.. list-table::
   :header-rows: 1
   :widths: 26 56 18

   * - Fault or input
     - Planted change
     - Failing checks
   * - ``no_region_check``
     - erase and program are never refused
     - 13
   * - ``golden_only``
     - only ``0x400000`` to ``0x7FFFFF`` is refused
     - 8
   * - ``no_ready_wait``
     - no wait for a busy flash before a command
     - 1
   * - ``no_enable_check``
     - erase and program sent without WEL read back
     - 1
   * - ``crc_from_zero``
     - CRC started from 0
     - 3
   * - ``short_gap``
     - chip select high for 32 ns between transfers
     - 1
   * - ``buffer_word_early``
     - program data one buffer word early
     - 4
   * - ``address_not_latched``
     - erase address taken from ``FLASH_ADDRESS`` when the erase is sent
     - 6
   * - ``crc_range_short``
     - a CRC that ends at the top of the flash is refused
     - 2
   * - ``buffer_busy_accepted``
     - buffer access while busy answered without an error
     - 1
   * - ``two_bits_accepted``
     - a command with two bits set is taken
     - 2
   * - ``no_busy_limit``
     - no limit on the wait for WIP
     - 13
   * - ``wrong_erase_opcode``
     - 4 KB erase opcode ``0x20`` sent
     - 12
   * - ``read_unaligned``
     - page read from the unaligned address
     - 1
   * - ``length_reset_zero``
     - ``FLASH_LENGTH`` reset to 0
     - 1
   * - ``status_waits``
     - the status command waits for an idle flash first
     - 1
   * - ``all_known``
     - every address answered without an error
     - 1
   * - ``read_only_writable``
     - read-only registers accept writes
     - 1
   * - ``busy_accepted``
     - a command while busy answered without an error
     - 1
   * - ``+no_boot_crc``
     - the boot model skips the CRC
     - 1
   * - ``+bad_golden``
     - one byte of the golden image cleared
     - 6
   * - ``+bad_primary``
     - one byte of the old primary image cleared
     - 1

``make flash-image-test`` runs the flash image step of ``make full`` on a
small image (``tests/cases/flash/counter.sv``): ``ecpmulti`` and the layout
check of ``scripts/flash_image.py``, which must then fail on a copy whose
jump table names ``0x500000``.

In CI, ``tb_flash`` runs in Verilator, in about 25 s after a build of about
45 s. ``make unit-flash-icarus`` runs the same testbench in Icarus, where it
takes five to eight minutes because of the boot reads and the 70,000-byte
update, so it is kept outside CI. The testbench does not cover the extension
bus of ``sys_top`` or the register transport. The top-level scenario
``short_flash_update`` covers them, with the flash model on the pins of
``jet_top``: it commands the controller over UDP beside decisions and
readout, sends the erase request again after three programs (the delayed
erase of review row 7), and checks that refused commands never select the
flash. ``make sim-flash-mutants`` shows it failing on the
``no_region_check`` and ``golden_only`` controllers.
