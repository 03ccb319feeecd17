Interface
=========

The board sees the jet processor through its pins and its registers. The
trigger path takes 32 LVDS lanes and the bunch clock on the left and right
sides at 2.5 V, and drives the 16-bit decision port and reads the accept
input at 3.3 V. The host reaches registers, readout and flash updates over
RGMII. This chapter gives the ports and registers, the timing budget of each
external interface, the payload of the register transport, and the outcome
wherever two requests can meet on one address or resource.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 10 14 54

   * - Port
     - Direction
     - Clock
     - Function
   * - ``bunch_clock``
     - in
     - clock input
     - 40.08 MHz bunch clock, input of the left PLL
   * - ``lane[31:0]``
     - in
     - 480.96 Mb/s
     - lane *n* carries eta row *n*, 12-bit words MSB first
   * - ``oscillator``
     - in
     - clock input
     - 125 MHz local oscillator, input of the sys PLL
   * - ``rgmii_rxc``
     - in
     - clock input
     - RGMII receive clock, 125 MHz, from the PHY
   * - ``rgmii_rx_ctl``, ``rgmii_rxd[3:0]``
     - in
     - ``rgmii_rxc``, both edges
     - RGMII receive data
   * - ``rgmii_txc``
     - out
     - ``sys`` 90 degrees
     - RGMII transmit clock, 125 MHz
   * - ``rgmii_tx_ctl``, ``rgmii_txd[3:0]``
     - out
     - ``sys``, both edges
     - RGMII transmit data
   * - ``mdc``
     - out
     - ``sys``
     - PHY management clock, 2.5 MHz at most
   * - ``mdio``
     - inout
     - ``mdc``
     - PHY management data
   * - ``accept``
     - in
     - ``bx``
     - accept from the central trigger, one crossing wide
   * - ``decision[15:0]``
     - out
     - ``bx``
     - decision port, register in the I/O cell
   * - ``flash_csn``
     - out
     - ``sys``
     - SPI flash chip select, low active, on CSSPIN
   * - ``flash_mosi``
     - out
     - ``sys``
     - SPI flash data to the flash, on D0
   * - ``flash_miso``
     - in
     - ``sys``
     - SPI flash data from the flash, on D1
   * - ``flash_wpn``
     - out
     - ``sys``
     - flash write protect, on D2, driven high
   * - ``flash_holdn``
     - out
     - ``sys``
     - flash hold, on D3, driven high

The flash clock leaves on the dedicated MCLK pin through USRMCLK. It has no
port and no pin constraint. The LPF sets
``SYSCONFIG MASTER_SPI_PORT=DISABLE`` so that the image can drive it. The
controller uses single-bit SPI only, so D0 to D3 are one-way ports and the
image has no tristate buffer on them. MCLK is driven low whenever the
controller is idle, and the flash is deselected during a sys reset.

Pins and banks
~~~~~~~~~~~~~~

The pin plan below is the one that the pinout script writes into the LPF. An
LVDS input is one port on the true pin, and its complement pin is implied.
The standard ``LVDS`` is the 2.5 V LVDS input that the requirements call
LVDS25, because the Trellis database knows LVDS25 only as an emulated output.
Each LVDS input has the on-chip 100 ohm termination (``DIFFRESISTOR=100``).
Banks 2, 3, 6 and 7 run at 2.5 V, banks 0, 1 and 8 at 3.3 V.

.. csv-table::
   :file: ../constraints/pin_plan.csv
   :header-rows: 1
   :widths: 18 10 8 12 8 14 30

Note that ``flash_csn`` sits on the master SPI chip select CSSPIN (AA2),
which is the pin the device drives when it boots from the flash, and not on
SN/CSN (AB2), the slave SPI select. The pinout script places every flash pin
by its sysCONFIG function name in the device database.

Timing budgets
--------------

Each figure names its source. A *routed* figure is nextpnr's, from the SDF of
a routed design as ``scripts/io_timing.py`` reads it. Until the whole image
routes, the routed figures come from the I/O test design
(``tests/cases/io_timing/io_timing_top.sv``), which places the image's pins,
PLLs, clock buffers and I/O cells with a few registers in place of the units
(``make io-timing-check`` on ``62fd0d7``). Every ``make full`` run writes the
same figures of the image into ``io_timing.md`` beside its timing summary, and
they replace these once the image routes. A *database* figure is the delay of
an I/O register or pad buffer in the device timing database of the installed
Trellis tools (speed grade 8), because nextpnr gives the I/O registers fixed
figures (0.5 ns clock to data, 0.1 ns setup) and the pad buffers none. An
*assumed* figure comes from no report of this project and from no datasheet on
hand, and must be replaced by the datasheet value before release.

nextpnr gives the global clock network no delay of its own. Its clock arrival
at an I/O cell therefore holds only the route to the global buffer, 0.15 ns
from a PLL output and 0.25 ns from the ``rgmii_rxc`` pin in the I/O test
design. The clock tree rows stay assumed for that reason, and the routed figure
is given beside them.

Lanes
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Figure
   * - unit interval
     - 2,079.2 ps
   * - eye opening at the pins, after jitter and cable loss
     - 0.5 UI, 1,040 ps (*assumed*)
   * - IDDRX2F setup plus hold window
     - 284 + 98 = 382 ps (*database*)
   * - stable window left for training
     - 658 ps, about 26 taps of 25 ps
   * - DELAYF range
     - 128 taps, about 3.2 ns, more than one bit
   * - skew between lanes of one frame
     - 4 crossings at most, absorbed by the deskew
   * - absolute cable delay
     - any, absorbed by the stored lane latencies

Training needs no static setup or hold figure, because it finds the window on
the live stream. The lane status gives the measured window width.

Decision port and accept
~~~~~~~~~~~~~~~~~~~~~~~~

The decision register launches on the ``bx`` edge that starts crossing *n*,
and the central trigger samples the port at the bunch-clock edge that starts
crossing *n* + 1.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Figure
   * - crossing
     - 24.95 ns
   * - bunch-clock pin to the left PLL input (LVDS buffer 0.44 ns, route
       0.25 ns), less the PLL's feedback route (0.59 to 0.70 ns)
     - -0.01 to 0.10 ns (*routed*, *database*)
   * - PLL phase error between its input and its feedback
     - -0.5 to 0.5 ns (*assumed*)
   * - ``bx`` clock tree to the I/O cell
     - 1.0 to 2.5 ns (*assumed*, routed 0.15 ns)
   * - ODDRX1F clock to pad (0.74 ns), route to the pad (0.10 ns) and
       LVCMOS33 output buffer (1.82 to 2.19 ns)
     - 2.66 to 3.04 ns (*database*, *routed*)
   * - *t_out*, bunch-clock pin to decision pins
     - 3.15 to 6.14 ns
   * - board trace
     - 1.0 to 1.5 ns (*assumed*)
   * - central trigger clock delay, setup and hold
     - 0 to 1.0 ns, 1.0 ns, 0.5 ns (*assumed*)
   * - setup margin
     - 24.95 - 6.14 - 1.5 - 1.0 = 16.31 ns
   * - hold margin
     - 3.15 + 1.0 - 1.0 - 0.5 = 2.65 ns

The accept input is sampled in the middle of the crossing in which the central
trigger asserts it, on the falling edge of ``bx`` (the falling-edge output of
an IDDRX1F). Sampling at the next rising edge would leave a negative hold
margin, because the ``bx`` clock reaches the input register up to 3.10 ns
after the bunch-clock pin edge while the accept may change 2.0 ns after it.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Figure
   * - half crossing
     - 12.48 ns
   * - central trigger clock to pad and board trace
     - 2.0 to 10.0 ns (*assumed*)
   * - accept pin to the input register (LVCMOS33 input buffer 0.92 to
       0.97 ns, route 0.05 ns)
     - 0.97 to 1.02 ns (*database*, *routed*)
   * - ``bx`` at the input register after the bunch-clock pin edge (the PLL
       rows and the clock tree above)
     - 0.49 to 3.10 ns
   * - IDDRX1F setup and hold
     - 0.31 ns and 0.20 ns (*database*)
   * - setup margin
     - 12.48 + 0.49 - 10.0 - 1.02 - 0.31 = 1.64 ns
   * - hold margin
     - 24.95 + 2.0 + 0.97 - 12.48 - 3.10 - 0.20 = 12.14 ns

RGMII
~~~~~

The PHY is set to add the receive clock delay (RGMII-ID), so ``rgmii_rxc``
leaves it about 2 ns after the data edges. The ``rx`` clock tree then delays
the clock again on its way to the IDDRX1F, by up to 2.5 ns, which without a
correction would put the sampling edge after the end of its data window. Each
receive data and control input therefore passes a DELAYF before its IDDRX1F.
The five DELAYF cells share one tap, 62 at configuration and after a sys
reset, and you can change it in ``SYS_RX_DELAY``. On transmit, ODDRX1F
launches the data on ``sys`` at 0 degrees and ``rgmii_txc`` on the 90 degree
clock, 2 ns later.

The receive figures come from ``make io-timing-check`` on ``1126ad0``, which
routes the DELAYF cells on the image's pins at tap 62.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Figure
   * - half period at 125 MHz
     - 4.0 ns
   * - PHY receive clock delay
     - 1.5 to 2.5 ns (*assumed*)
   * - receive data pin to the DELAYF (LVCMOS33 input buffer 0.92 to
       0.97 ns, route 0.05 ns), and the DELAYF from INDD to DI
     - 0.97 to 1.02 ns (*database*, *routed*), and 0.10 ns at every tap
       (*routed*)
   * - DELAYF step
     - 20 to 30 ps per tap (*assumed*)
   * - DELAYF at tap 62, beyond INDD to DI
     - 1.24 to 1.86 ns
   * - ``rgmii_rxc`` input buffer
     - 0.92 to 0.97 ns (*database*)
   * - ``rx`` clock tree to the IDDRX1F
     - 1.0 to 2.5 ns (*assumed*, routed 0.25 ns)
   * - ``rgmii_rxc`` at the IDDRX1F after its data, beyond the PHY's delay
       and the DELAYF taps
     - 0.92 + 1.0 - 1.12 = 0.80 to 0.97 + 2.5 - 1.07 = 2.40 ns
   * - IDDRX1F setup and hold
     - 0.31 ns and 0.20 ns (*database*)
   * - receive setup margin
     - 1.5 + 0.80 - 1.86 - 0.31 = 0.13 ns
   * - receive hold margin
     - 4.0 + 1.24 - 2.5 - 2.40 - 0.20 = 0.14 ns
   * - transmit clock offset (90 degrees)
     - 2.0 ns
   * - skew of ``rgmii_txc`` against the data at the pins
     - 0.5 ns (*assumed*, routed 0 ns between the two clock trees)
   * - PHY setup and hold on transmit
     - 1.0 ns each (*assumed*)
   * - transmit margin, each side
     - 2.0 - 0.5 - 1.0 = 0.5 ns

At tap *n* the setup margin is 1.99 - 0.030 *n* ns at the slowest step and
the hold margin is -1.10 + 0.020 *n* ns at the fastest. Both are positive
for taps 55 to 66, and tap 62 makes them nearly equal. The clock can arrive
anywhere in a range of 2.6 ns, so only 0.89 ns of the 3.49 ns between setup
and hold is left for margin and for the spread of the DELAYF step, which is
why the margins are small. ``tb_rgmii_io`` runs both corners with the cell
models, and in ``make unit-sys`` on ``68c562b`` it found exactly taps 0 to 66
receiving at the setup corner and 55 to 127 at the hold corner. Without the DELAYF, the margins were 2.09 ns and
-1.20 ns.

The Trellis timing database has no delay for the DELAYF taps, and nextpnr
gives INDD to DI the same 0.10 ns at every tap, so the step is assumed. The
delay of the cell at tap 0 beyond those 0.10 ns is not known either, and it
would shorten the setup margin. Both must be replaced by the datasheet
figures before release.

If your PHY gives a receive clock delay outside 1.5 to 2.5 ns, or the board
adds skew between clock and data, change ``SYS_RX_DELAY``. One tap is about
25 ps, and a later clock needs more taps. To find the window on a board, step
the tap one at a time away from 62 in each direction, and read
``SYS_RX_FRAMES`` and ``SYS_RX_BAD`` after each step, then set the middle of
the taps that received without errors. A write moves the taps one step per 8
sys cycles, so 127 steps take at most 1,016 cycles, and a frame that arrives
during the move can fail its FCS.

A tap that cannot receive would also stop the write that corrects it, so the
register file keeps a new tap only when a frame with a good FCS arrives
between 2,048 sys cycles (16 us) and 2\ :sup:`27` sys cycles (1.07 s) after
the write. Otherwise the tap returns to the one in force before the write,
and ``SYS_RX_DELAY`` reads that tap again. After a write, send your next
request within that time. If it gets no answer, wait for the tap to return
and repeat the request. A second write during the trial replaces the trial
tap, and the tap to return to stays the one before the first write.

The transmit clock and data leave through the same ODDRX1F and output buffer
(2.66 to 3.04 ns from clock to pad), so those delays cancel, and only the
skew between the ``sys`` and ``sys90`` trees and between the pins remains.

MDIO needs no budget, because ``mdc`` is driven low and ``mdio`` is an input
that the image does not read.

SPI flash
~~~~~~~~~

MCLK runs at 31.25 MHz (``sys`` divided by 4) in SPI mode 0, high for two
sys cycles and low for two. The controller changes ``flash_mosi`` on the sys
edge that drives MCLK low, so the flash samples it half a period later. The
flash shifts out read data on the falling edge of MCLK, and the controller
samples it on the next falling edge of its own MCLK, one full period (32 ns)
after the launch, in the same sys edge that drives MCLK low. The half period
would leave no margin with the figures below.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Figure
   * - USRMCLK and pad delay to the MCLK pin
     - 5.0 ns (*assumed*)
   * - flash clock to output, maximum and minimum (hold)
     - 8.0 ns and 1.0 ns (*assumed*)
   * - trace, both ways, and input delay
     - 3.0 ns (*assumed*)
   * - read setup margin
     - 32.0 - 5.0 - 8.0 - 3.0 = 16.0 ns
   * - read hold margin
     - 5.0 + 1.0 + 3.0 - 0.5 = 8.5 ns
   * - output delay of ``flash_mosi`` and ``flash_csn`` to the pin, maximum
       and minimum
     - 7.0 and 2.0 ns (*assumed*)
   * - flash setup and hold of D0 and CSN
     - 3.0 ns each (*assumed*)
   * - write setup margin at the flash
     - 16.0 + 5.0 - 7.0 - 3.0 = 11.0 ns
   * - write hold margin at the flash
     - 16.0 + 2.0 - 5.0 - 3.0 = 10.0 ns

The flash rows stay assumed. The outputs leave from fabric registers of the
flash controller and ``flash_miso`` enters its logic, so their routes depend
on where the image places that controller. In the I/O test design, with
``sys`` at the registers after nextpnr's 0.15 ns, the outputs reach their pins
3.06 to 3.70 ns after the PLL output and ``flash_miso`` reaches its register
1.50 to 1.62 ns after the pin, both inside the assumed figures. USRMCLK and
the MCLK pad have no delay in nextpnr or in the database.

Registers
---------

The register bus, the address ranges and the bridge rules are given in the
specification (section Register transport). Every register is listed below in
the table generated from the register files of each area. An access type of
RO is read only, RW read and write, and W1P a write of 1 that makes a
one-cycle pulse and reads as 0. A counter that crosses a clock domain is
carried in gray code, and a read returns a value that the counter held.

The reset value of a setting of core, bx, sclk_l or sclk_r (the RW registers
of those four domains) is its value after configuration. A reset of its domain
or a loss of the bunch clock leaves it as written (specification, section
Settings). The counters of core, the counters and sticky bits of bx
(``DEC_STATUS`` bits 1:0, ``DEC_LATE``, ``DEC_DRIVEN``, ``DEC_UNSTAMPED`` and
``SYS_ACCEPT_COUNT``) and the link monitors of sclk_l and sclk_r start again
from zero after a reset of their domain.

.. include:: register_map.rst

The readout (``0x8000`` to ``0x80FF``), the sys side of the event buffer
(``0x8100`` to ``0x81FF``) and the flash controller (``0x8200`` to ``0x82FF``)
answer on the extension bus of sys, and the accept latency belongs to bx
(``DEC_ACCEPT_LATENCY``). The specification fixes these fields and reset
values:

.. list-table::
   :header-rows: 1
   :widths: 34 14 52

   * - Field
     - Reset value
     - Rule
   * - accept latency *A*
     - 46
     - 1 to 128 crossings. A write of 0 or of more than 128 is refused with
       ``reg_err``.
   * - busy threshold *T*
     - 6
     - busy while fewer than *T* slots are free
   * - map divider *N*
     - 10
     - maps for event numbers that are multiples of *N*, none when 0
   * - readout enable
     - 0
     - while 0, accepted events are freed without being sent and counted
   * - readout host MAC, IPv4 address and UDP port
     - 0
     - destination of readout packets
   * - counters of lost, unmatched and unsent accepts
     - 0
     - one each, read only

Register transport
------------------

Register requests and replies are UDP datagrams on port 50001 of the board.
The specification (section Register transport) gives the rules of ARP, IPv4
and UDP and the sequence rule. The payload is laid out as below, with every
field big-endian.

.. list-table::
   :header-rows: 1
   :widths: 12 10 78

   * - Offset
     - Bytes
     - Field
   * - 0
     - 2
     - magic, ``0x4A54``
   * - 2
     - 1
     - version, 1
   * - 3
     - 1
     - kind: 1 request, 2 reply, 3 stale
   * - 4
     - 2
     - session of the request (echoed in every reply)
   * - 6
     - 2
     - number of operations, 0 to 64
   * - 8
     - 4
     - sequence number of the request (echoed in every reply)
   * - 12
     - 2
     - board session (replies), 0 in requests
   * - 14
     - 2
     - reserved, 0
   * - 16
     - 4
     - board's next sequence number (replies), 0 in requests
   * - 20
     - 8 each
     - operations

.. list-table::
   :header-rows: 1
   :widths: 12 10 78

   * - Offset
     - Bytes
     - Operation field
   * - 0
     - 1
     - code: 0 read, 1 write
   * - 1
     - 1
     - status in a reply: 0 done, 1 bus error, 2 not executed (unknown code or
       non-zero status byte in the request); 0 in a request
   * - 2
     - 2
     - register word address
   * - 4
     - 4
     - write data, or the read data in a reply (a write echoes its data)

A reply carries the same operations in the same order. A stale reply carries
no operations. A request with more than 64 operations, a wrong magic, version
or kind, or fewer bytes than its header announces is dropped and counted in
``SYS_MALFORMED``. Bytes 12 to 19 of a request, and any bytes after its last
operation, are ignored.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Requests that meet
     - Outcome
   * - Calibration switch request and a frame start
     - A request that reaches the calibration in the frame start cycle, or
       earlier, applies to that frame. A later request applies to the next
       frame. A frame is never calibrated with two buffers.
   * - Table write to the active buffer
     - Refused with ``reg_err``. The table is not changed.
   * - Table write while a switch is pending
     - Refused with ``reg_err``, whichever buffer it names.
   * - Accept in the last crossing of a slot's window
     - The window is the single crossing *d* + *A*. An accept sampled in it
       accepts the frame and the slot goes to the readout queue. The free at
       the end of the window is decided in the same ``bx`` cycle and does not
       happen.
   * - Accept for a slot that is being freed
     - The slot is freed only when its window has passed without an accept,
       or its decision was not driven. An accept that arrives after that maps
       to a crossing that carried no decision for that slot. It is counted
       as unmatched and has no effect.
   * - Accept whose crossing *c* - *A* carried no decision
     - Counted as unmatched. No effect.
   * - Accept for a frame that found no free slot
     - Counted as lost. The frame is not read out.
   * - Core reset starting in the core cycle in which an accept reaches core
     - Either the reset frees the waiting slot and the event is not read
       out, or the slot has passed to sys and the event is read out in full.
       The slot is never both read out and freed.
   * - Accept latency written while windows are open
     - Each window uses the latency in force in its decision crossing. If an
       older and a newer window end in the same crossing, an accept goes to
       the older frame and the newer one is freed.
   * - Two hosts on the register port
     - Both share the one session and sequence space of the board. Requests
       execute in the order in which the board receives their numbers. The
       stored reply is replayed only to the host that sent the last executed
       request, and the same number from the other host is stale. What a
       host may do after a stale reply, without executing a request twice, is
       fixed in `Protocol models <protocol_models.rst>`_.
   * - ARP reply and transport reply waiting together
     - They leave in the order in which they became ready. An ARP request
       that arrives while a transport reply waits cannot delay that reply
       beyond the bound of the specification (section Transmit rules).
   * - ARP or transport reply waiting beside a readout packet
     - The reply goes first only when the frame chosen before it was a
       readout packet and the debt of the last reply that went ahead of
       readout is paid. That debt is eight times the reply's wire bytes and
       falls by one every byte time, so replies and ARP take at most an
       eighth of the line while readout waits. Otherwise the readout packet
       goes first.
   * - ARP request while an ARP reply waits to be sent
     - Dropped. The host asks again.
   * - Register request while the transport is busy with another
     - Dropped and counted in ``SYS_RX_DROPPED``. The host resends it after
       its timeout.
   * - Write to ``SYS_IP_ADDRESS`` in a request
     - Reads back at once. The old address stays in force until the reply to
       that request is prepared, so the reply leaves from the old address and
       every later frame from the new one. From then on, ARP and IPv4 are
       accepted for the new address only, and a retry to the old address is
       dropped. A retry to the new address gets the stored reply.
   * - Write to ``SYS_IP_ADDRESS`` while readout packets wait in the buffers
     - Each packet leaves from the address in force when its header is
       prepared, with checksums over that address: the packets sent before
       the reply from the old address, those after it from the new one.
   * - Readout packet offered while all three readout buffers hold packets
     - ``ro_ready`` stays low until the oldest packet has been sent.
   * - Register access above ``0x8000`` that no unit answers within 31 sys
       cycles
     - Answered with ``reg_err``. A late answer from the unit is ignored.
   * - Register access to a core target while core is in reset
     - The bridge answers with ``reg_err`` and read data 0 in the next sys
       cycle. The target never sees the request, and nothing changes.
   * - Register access to a core target in the first cycle after its reset
       ends
     - Carried out normally. The bridge forwards a request from the first sys
       cycle in which it sees the domain out of reset, and the target takes a
       request from the first core cycle after its release.
   * - Target domain enters reset while a request to it is in flight
     - Answered once, with ``reg_err`` and read data 0 as soon as the bridge
       sees the reset, or with its own answer if that answer left the target
       before the reset. A write answered with ``reg_err`` may or may not
       have taken effect. The next access gets its own answer.
   * - Target that does not answer within 16 cycles of its own clock
     - The target half of the bridge answers with ``reg_err``.
   * - No answer within 255 sys cycles (target clock stopped)
     - The bridge answers with ``reg_err`` and refuses further requests to
       that domain with ``reg_err`` until the late answer has come back.
   * - Write to a read-only register
     - Answered with ``reg_err``. Nothing changes.
   * - Decision that is late
     - Not driven. The late counter is incremented, the sticky late flag is
       set, and the frame's slot is freed. The pins show no decision in that
       crossing.
   * - Decision whose stamp is not valid
     - Not driven. Counted in ``DEC_UNSTAMPED``, and the slot is freed.
   * - Decision of a frame stamped before a bx reset ended
     - Not driven. Counted in ``DEC_UNSTAMPED`` and never as late, and the
       slot is freed.
   * - Decision written into a full decision FIFO, or while it is in reset
     - Refused and counted in ``DECISION_LOST``. The pins show no decision
       for that frame, and its event buffer slot is freed in the next core
       cycle.
   * - Bx reset starting within a few core cycles of a decision write
     - A decision written before the reset starts is taken and then removed
       by the reset, and one written after it is refused. Either way it is
       counted once in ``DECISION_LOST``, it is not driven, and its slot is
       freed.
   * - Lane retrain during a frame
     - The lane is in error for that frame. Its bit in the lane error mask and
       the frame error bit are set, and its towers in that frame are
       undefined. Its stored latency is kept, and the decision stays in place.
       Later frames get zeros from that lane until it is aligned again.
   * - Readout while the bunch clock is lost
     - The loss holds core in reset, which frees only the event buffer slots
       that core holds. The event being sent and the events queued for
       readout stay with sys and are sent in full while the clock is away.
       Their slots are released to core when the clock returns. No event is
       added until then. Reads of sys registers answer normally, and reads of
       core, bx, sclk_l and sclk_r registers answer with ``reg_err``.
   * - Sys reset while the bunch clock is lost
     - The queued events and the event being sent are dropped. Their slots
       stay taken, with ``EVB_STATUS`` bit 10 set, until core has a clock
       again and sees the reset, and then they are free.
   * - Seed threshold written during a frame
     - Each frame takes the threshold at its frame start. A write applies from
       the next frame start.
   * - Energy scale, trigger conditions or jet count threshold written during
       a frame
     - Takes effect for the next jet that the merge inserts. The frame in
       progress may use the old value, the new one, or both. Change them
       between runs if one frame must not see both.
   * - Lane disabled during a frame
     - The same as a loss of alignment in that frame. Its towers in that
       frame are undefined and its error bit is set. Later frames get zeros
       from it.
   * - Lane enabled during a frame
     - The lane trains and joins at the first frame whose header it delivers
       aligned.
   * - Retrain bit written while the lane trains
     - The scan starts again from tap 0.
   * - Readout enable or map divider written while an event is read
     - The event in progress keeps the enable and the map choice it was taken
       with. The write applies from the next event taken.
   * - Readout host registers written while a packet is sent
     - The packet keeps the destination it started with. The write applies
       from the next packet.
   * - Core reset while a readout packet is on the port
     - The packet and the rest of its event are sent. The slot stays with
       sys and is released after the event, and core takes the release once
       it is out of reset.
   * - Core reset while events wait in the readout queue
     - The events are sent in accept order. Core does not take their slots
       for new frames until each is released.
   * - Sys reset while a readout packet is on the port
     - The packet is not sent, and the rest of its event and the events
       queued behind it are dropped without a release. Core frees their
       slots once it sees the reset. The readout registers return to their
       reset values, and the next event taken carries event number 0.
   * - Flash command while the flash controller is busy
     - Refused with ``reg_err``. The command in progress goes on.
   * - Flash erase or program outside the primary region, or a CRC region
       of length 0 or past the top of the flash
     - Refused with ``reg_err``, and the refused bit of ``FLASH_STATUS`` is
       set. Nothing is sent to the flash.
   * - ``FLASH_BUFFER`` read or written while the flash controller is busy
     - Refused with ``reg_err``. The buffer is not changed.
   * - ``FLASH_ADDRESS`` or ``FLASH_LENGTH`` written while a flash command
       runs
     - Taken for the next command. The command in progress keeps the address
       and length it started with.
   * - ``FLASH_CRC`` read while a CRC command runs
     - Returns the result of the previous CRC command.
   * - Sys reset during a flash erase or program
     - The controller stops and deselects the flash, and the flash finishes
       the operation. The next command waits until the flash is idle.
   * - Soft reset of a domain written while an access to it waits in the
       bridge
     - The soft reset is a sys register and takes effect at once. The waiting
       access is answered with ``reg_err``.
