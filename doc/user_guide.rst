User guide
==========

The image runs on the LFE5U-85F, speed grade 8, in the CABGA554 package. It
uses 70 ports on seven banks: 33 LVDS pairs on the left and right sides at
2.5 V, and 37 single-ended LVCMOS33 pins on the top banks and the
configuration bank at 3.3 V. Three PLLs make every clock from two inputs, the
40.08 MHz bunch clock and a 125 MHz local oscillator, and the PHY supplies the
RGMII receive clock. This guide gives you what the board and the system need
from the image, and how to build and release it.

Pins and banks
--------------

The pin plan is written by ``scripts/pinout.py``, which places every port by
its row and function in the Trellis I/O database and writes both
``constraints/jet_top.lpf`` and ``constraints/pin_plan.csv`` (``make
pinout``). The tables below are generated from those two files by
``scripts/pin_plan_table.py`` (``make pin-table``), which takes each bank from
the database. CI fails when the LPF, the pin plan or these tables differ from
their generators (``pinout-check``, ``pin-table-check``), and the pack step
checks every pin, standard and termination in the packed design.

.. include:: pin_plan.rst

An LVDS input is one port on its true pin, and the complement pin is taken
with it. The LPF names the standard ``LVDS``, which is the 2.5 V LVDS input
that the requirements call LVDS25. Every LVDS input uses the on-chip 100 ohm
differential termination, so the board needs no termination resistor on the
lanes or the bunch clock. Bank 4 carries no signal of the image, so the image
sets no level for its VCCIO.

The sixth flash pin, MCLK, is the dedicated configuration clock pin. The image
drives it through USRMCLK, so it has no port and no line in the LPF. Note that
``flash_csn`` sits on CSSPIN, the chip select that the device drives when it
boots from the flash. ``mdc`` is driven low and ``mdio`` is an input that the
image does not read, so the MDIO bus stays released. The decision word is defined in
`Data formats and unit interfaces <formats.rst>`_ (section Decision port).

Clocks
------

The left PLL makes every clock of the trigger path from the bunch clock, and
the right PLL makes the edge clock of the right lanes from the same pin. The
sys PLL makes the Ethernet and register clocks from the oscillator. The
specification (section Clocks) gives the logic on each clock.

.. list-table:: PLLs
   :header-rows: 1
   :widths: 14 34 10 10 12 20

   * - PLL
     - Input
     - CLKI_DIV
     - CLKFB_DIV
     - Feedback
     - VCO
   * - ``left_pll``
     - ``bunch_clock`` on its GPLL input pin
     - 1
     - 6
     - CLKOP
     - 721.44 MHz
   * - ``right_pll``
     - ``bunch_clock`` through a DCCA and the primary clock network
     - 1
     - 6
     - CLKOP
     - 721.44 MHz
   * - ``sys_pll``
     - ``oscillator`` on the PCLKT0_0 pin
     - 1
     - 1
     - CLKOP
     - 625 MHz

.. list-table:: Clocks
   :header-rows: 1
   :widths: 14 12 24 10 14 26

   * - Clock
     - Frequency
     - Source
     - Divider
     - CPHASE, FPHASE
     - Phase at the PLL
   * - ``eclk_l``
     - 240.48 MHz
     - ``left_pll`` CLKOP, ECLKSYNCB
     - 3
     - 2, 0
     - 0
   * - ``bx``
     - 40.08 MHz
     - ``left_pll`` CLKOS
     - 18
     - 17, 0
     - 0
   * - ``core``
     - 90.18 MHz
     - ``left_pll`` CLKOS2
     - 8
     - 7, 0
     - 0
   * - ``bx_quarter``
     - 40.08 MHz
     - ``left_pll`` CLKOS3
     - 18
     - 18, 4
     - 1.5 VCO periods, 2.079 ns after ``bx``
   * - ``sclk_l``
     - 120.24 MHz
     - CLKDIVF of ``eclk_l``
     - 2
     -
     -
   * - ``eclk_r``
     - 240.48 MHz
     - ``right_pll`` CLKOP, ECLKSYNCB
     - 3
     - 2, 0
     - 0
   * - ``sclk_r``
     - 120.24 MHz
     - CLKDIVF of ``eclk_r``
     - 2
     -
     -
   * - ``sys``
     - 125 MHz
     - ``sys_pll`` CLKOP
     - 5
     - 4, 0
     - 0
   * - ``sys90``
     - 125 MHz
     - ``sys_pll`` CLKOS
     - 5
     - 5, 2
     - 1.25 VCO periods, 2.000 ns after ``sys``
   * - ``rx``
     - 125 MHz
     - ``rgmii_rxc`` pin (PCLKT1_0), from the PHY
     -
     -
     -

The phase of an output, in VCO periods, is CPHASE - (divider - 1) + FPHASE /
8. ``scripts/io_timing.py`` computes the
phases from the routed design, and ``make io-timing-check`` fails unless it
finds 2.079 ns for ``bx_quarter`` and 2.000 ns for ``sys90``.

The clocks of the left PLL come from one VCO, so ``bx``, ``bx_quarter``,
``core``, ``eclk_l`` and ``sclk_l`` are frequency locked with fixed phases.
The right PLL locks to the same pin with its own VCO, so ``eclk_r`` and
``sclk_r`` have the same frequencies but a phase that depends on the input
delay of the right PLL and the start edge of its CLKDIVF. ``sys`` and
``sys90`` share one VCO, 2 ns apart. ``rx`` follows the PHY and is unrelated
to every other clock. Every pair of clocks is treated as asynchronous, and
data crosses only through FIFOs, handshakes, synchronizers and the measured
crossing-count transfer (specification, sections Clocks and Crossing-count
transfer). nextpnr does not time paths between clocks, so the crossing report
of ``make full`` bounds the routed delay of every crossing listed in
``constraints/crossings.txt``.

``make async-inputs`` checks the synthesized image against the rules of
section Clocks of the specification. It takes every flip-flop whose output
net carries ``async_reg`` as a synchronizer stage, and one whose input does
not come from a marked flip-flop of its own clock as a first stage. It fails
on a first stage or an asynchronous input that is driven through logic, on a
control input driven from the wrong clock, on a flip-flop that samples a
register of another clock without the mark, and on a clock that is not in
``constraints/clocks.csv``. A sampler of the one net with a bound of its own
in ``constraints/crossings.txt`` (``strobe``) is taken as a timed transfer.

In the I/O test design (``make io-timing-check`` on ``62fd0d7``), the outputs
of the left PLL lie -0.01 to 0.10 ns after the bunch-clock pin edge and those
of the right PLL 1.64 to 2.00 ns after it, leaving out each PLL's own phase
error. The measured transfer absorbs the right PLL's offset.

Resets
------

Every domain has its own reset, asserted asynchronously and released in its
own clock. The resets of ``sys``, ``core``, ``sclk_l`` and ``sclk_r`` reach
their logic through reset trees, which release every branch in the same
cycle, two cycles after the synchronizer. The sequencer in ``sys`` holds
``bx``, ``core``, ``sclk_l`` and ``sclk_r`` in reset until both bunch PLLs
have stayed locked for ``SYS_SETTLE`` sys cycles. You can reset one domain by
writing its bit in ``SYS_RESET``, which holds the reset for 63 sys cycles.

.. list-table::
   :header-rows: 1
   :widths: 12 34 54

   * - Domain
     - Reset by
     - A reset of this domain alone
   * - ``sys``
     - the sys PLL out of lock, ``SYS_RESET`` bit 5 (starting 2^14 sys
       cycles after the write, so that its reply still leaves)
     - stops registers, transport, readout and flash, and resets ``rx`` and
       both halves of every register bridge. The trigger path runs on, and the
       session number changes.
   * - ``rx``
     - a reset of ``sys``, ``SYS_RESET`` bit 4
     - drops received frames. Hosts retry under the sequence rule.
   * - ``bx``
     - power-up, a bunch PLL out of lock, a bunch-clock loss, ``SYS_RESET``
       bit 0
     - shows ``0x0000`` on the decision port, loses the decisions in its FIFO
       and reruns both crossing-count transfers. Frames stamped before the
       release are not driven.
   * - ``core``
     - as ``bx``, ``SYS_RESET`` bit 1
     - drops the frames in progress, flushes the lane and decision FIFOs and
       frees the event buffer slots that core holds. Busy is shown and every
       setting is kept.
   * - ``sclk_l``, ``sclk_r``
     - as ``bx``, ``SYS_RESET`` bit 2 or 3
     - takes the lanes of that side down (zero towers, error bits set). The
       side's transfer reruns and its lanes retrain, and decisions do not
       move.

The specification (section Resets and clock loss) gives the full rules, the
reset tree branches and the state after each release. When the bunch clock is
lost, ``sys`` and ``rx`` keep running and the four bunch-clock domains are held
in reset. When it returns, the PLLs, the dividers, the edge clocks and the
domains are released in the order of section Bunch-clock loss, and the lanes
retrain without a register write.

Floorplan
---------

The pins fix the lane receivers to the left and right edges and the decision,
Ethernet and oscillator pins to the top edge. ``flow/floorplan.py``, which
nextpnr runs before placement, adds the regions below, and the placer places
every other cell. The specification (section Floorplan) gives the reason for
each region.

.. list-table::
   :header-rows: 1
   :widths: 24 18 30 28

   * - Region
     - Cells
     - Sites
     - Reason
   * - Tower-store banks of engines 0 and 1
     - 32 DP16KD
     - block RAM row at tile row 22, sites 3 to 18 and 35 to 50 of 52
     - the placer put 48 of the 64 banks in one row, which did not route
   * - Tower-store banks of engines 3 and 2
     - 32 DP16KD
     - block RAM row at tile row 46, the same sites
     - as above
   * - Calibration multipliers
     - 32 MULT18X18D
     - multiplier row at tile row 58, lane *k* at site 11 + *k*
     - without it, the buses between the tables, the multipliers and the seed
       finder crossed
   * - Calibration tables
     - 16 DP16KD
     - block RAM row at tile row 70, below the multipliers of each lane pair
     - as above
   * - Seed finder column store
     - 15 DP16KD
     - block RAM row at tile row 82, below the multipliers of its lanes
     - as above
   * - Merge multipliers
     - 4 MULT18X18D
     - multiplier row at tile row 10, sites 3 to 6
     - next to the decision pins
   * - Lane receivers of each side (off by default)
     - receiver logic of 16 lanes
     - a box from the side's edge inwards over the rows of its pins
     - ``FLOORPLAN_LANE_REGIONS=1``. It raised both sclk clocks but lowered
       ``core`` on seed 3.
   * - Sys logic
     - every hierarchy group of up to three instance names whose flip-flops
       run on ``sys_clk`` to nine tenths, about 14,000 cells
     - a box under the Ethernet pins from tile row 1 to 24, as wide as its
       logic sites must be to be half full (tile columns 36 to 124 for
       ``65fcfbb``)
     - off by default (``FLOORPLAN_SYS_REGION=1`` turns it on,
       ``FLOORPLAN_SYS_FILL`` sets the fill): it raised sys after placement
       only from 76 to 80 MHz, lowered core from 68 to 57 MHz and raised the
       routing overuse on the restructured image

The latest placement of the whole image is shown below. It comes from ``make
full PNR_SEED=4 PNR_ROUTE_TIMEOUT=35m`` on ``cb2fb96`` (run record Whole image
with every unit, seeds 4 and 3), which placed in 19 min 40 s and did not
route. Each square is one tile, coloured by the unit with the most cells in
it: seed unit green, cone engines dark orange, lane sides light orange,
deskew yellow, calibration light blue, merge and decision output pink, sys
dark blue, and other cells (event buffer, readout, network stack, flash
controller) grey. The top of the picture is the top edge of the die. The sys
logic of that run lies over the whole die, because no region holds it.

.. image:: ../runs/full_pnr_integrated/placement_final_seed4.png
   :alt: Placement of the whole image of cb2fb96 on seed 4

Building and releasing
----------------------

CI runs ``make test`` on every change. The full-size runs take hours and run
outside CI, and a release needs all of them from a clean checkout of one
commit. The figures of each run are kept in ``runs/`` with the commit that
made them.

.. list-table::
   :header-rows: 1
   :widths: 22 46 20 12

   * - Target
     - What it checks
     - Wall time
     - In CI
   * - ``make test``
     - model, transport and unit tests, lint, document, pin and register-map
       checks, the short top-level scenarios, the four-state power-up run,
       synthesis and a pack-only nextpnr run, the flow-script checks on bad
       inputs, the I/O timing check, the release logic and the CI rows of
       the planted faults
     - about 11 min with ``JOBS=6``
     - yes
   * - ``make full``
     - place and route of one seed, with the timing summary, the crossing
       report, the I/O timing (``io_timing.md``), the utilization by unit,
       the wide nets, the bitstream and the dual-boot flash image
     - 13 to 24 min of placement, routing stopped after 90 min
     - no
   * - ``make full-seeds``
     - ``make full`` on seeds 4, 1, 2 and 3 side by side on 3 threads each,
       passing when seed 4 and one other meet every clock, hold too
     - up to about 2 h
     - no
   * - ``make sim-long``
     - 20 ms of back-to-back frames at the highest occupancy, with jet
       records read out at 100 kHz and maps at 10 kHz
     - about 14 min after the build
     - no
   * - ``make sim-loss``
     - a 300 us loss of the bunch clock with no register write afterwards
     - under 1 min after the build
     - no
   * - ``make sim-netlist``
     - the smoke scenarios on the synthesized netlist, at the pins
     - 9 to 11 min of build, 2 min of run
     - no
   * - ``make coverage``
     - line coverage of the short scenarios, failing below 90 %
     - about 7 min
     - no
   * - ``make faults``
     - every active row of the planted-fault table, each caught
     - about 19 min
     - no
   * - ``make model``
     - the Murphi models of the register transport and the event buffer
     - about 6 min
     - no
   * - ``make release``
     - all of the above except ``make full``, on a clean clone of HEAD
     - about 1.5 h
     - no

The times come from the run records of each target, on a machine shared with
other runs. To release, you follow these steps:

1. Commit every change. ``make release`` clones the committed HEAD into
   ``build/release/checkout`` and builds there, so an uncommitted change is
   not part of the release.
2. Run ``make release``. It starts ``make full-seeds`` in a second clone
   (``build/release/checkout_full-seeds``), because two runs in one build
   folder would both write the synthesized netlist, and runs the other seven
   steps one after another beside it. A step that fails does not stop the
   run, so one run gives every figure. The target fails at the end if any
   step failed.
3. Read ``build/release/summary.md``. It names the commit and gives each
   step's result, wall time and last log line. The logs are in
   ``build/release``, and the records of each step in the clone's own build
   folder.
4. Enter the figures in the run records and the README, with the commit.

``make release RELEASE_DRY=1`` runs each step with ``make -n``, which shows
in seconds that every step exists. Note that ``full-seeds`` then fails,
because its recipe runs the seed summary, which finds no routed seed. CI
runs ``release-check``, which shows that the release run goes on past a
failing step, fails at the end and lists every step with the commit.

Interface and registers
-----------------------

Everything that the board and the host see at the ports and registers is
specified in `Interface <interface.rst>`_. It gives the ports, the timing
budget of each external interface with its assumed figures marked, every
register, and the outcome wherever two requests can meet on one address or
resource. The register table in it is generated from the files in
``doc/registers/`` (``make regmap``, checked by ``regmap-check``). The word
and packet formats are fixed in
`Data formats and unit interfaces <formats.rst>`_, and the rules of the
register transport and of event buffer slot ownership in
`Protocol models <protocol_models.rst>`_.
