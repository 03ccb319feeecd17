Clocking, resets, sys domain and top level
==========================================

This unit holds everything that is not on the data path: the PLLs and edge
clocks, the reset sequencer of every domain, the monitors of the bunch clock,
core and receive clocks, the register file of the sys domain, the bridges to
the register buses of the other domains, the network stack and register
transport over RGMII, the pin plan and the top level ``jet_top``. Its logic runs on the sys
clock, which comes from the local oscillator, so registers and Ethernet stay
up when the bunch clock is lost.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 18 16 66

   * - Clock
     - Frequency
     - Source
   * - ``bx_clk``
     - 40.08 MHz
     - left PLL ``CLKOS``, VCO / 18
   * - ``bx_quarter_clk``
     - 40.08 MHz
     - left PLL ``CLKOS3``, VCO / 18, 1.5 VCO periods (2.08 ns) after ``bx_clk``
   * - ``core_clk``
     - 90.18 MHz
     - left PLL ``CLKOS2``, VCO / 8
   * - ``eclk_l``, ``eclk_r``
     - 240.48 MHz
     - ``CLKOP`` of the left and right PLL, VCO / 3, through one ``ECLKSYNCB``
       per side
   * - ``sclk_l``, ``sclk_r``
     - 120.24 MHz
     - ``CLKDIVF`` / 2 of the edge clock of that side
   * - ``sys_clk``, ``sys90_clk``
     - 125 MHz
     - sys PLL from the oscillator, VCO 625 MHz / 5, the second output
       1.25 VCO periods (2.0 ns, 90 degrees) later
   * - ``rgmii_rxc``
     - 125 MHz
     - RGMII receive clock of the PHY, used directly as the rx clock

Both bunch PLLs run their VCO at 721.44 MHz (CLKI 40.08 MHz, feedback from
``CLKOP`` with ``CLKFB_DIV`` 6). The left PLL takes the bunch clock from the
dedicated input ``ULC_GPLL0T_IN`` and is placed at ``EHXPLL_UL``. The right PLL
takes it through a ``DCCA`` and the primary clock network. Without the
``DCCA``, nextpnr routes the pin to the right PLL on general routing across
the die.

The phase settings follow the convention that ``CPHASE`` = ``DIV`` - 1 gives
zero phase, and ``FPHASE`` counts eighths of a VCO period. The PLL model
gives the two shifted clocks their phases under this convention. It has not
been checked against the device.

Edge clocks of a side
~~~~~~~~~~~~~~~~~~~~~

The 16 lanes of a side span two banks. One ``ECLKSYNCB`` per side drives the
edge clock of both banks, and one ``CLKDIVF`` per side makes ``sclk``, so all
16 receivers of a side share one sclk phase. This was checked with nextpnr on
a test design with 16 ``DELAYF`` and ``IDDRX2F`` per side: nextpnr promotes the
edge clock to ``ECLK0`` of banks 7 and 6 (left) and 2 and 3 (right) and
routes it. An ``ECLKBRIDGECS`` in front of the ``ECLKSYNCB`` also routes (it
then uses ``ECLK1``), but it is not needed. A bridge with a constant on its
second input fails in nextpnr, because that input has no dedicated route.

Pins
----

``scripts/pinout.py`` reads the Trellis I/O database of the LFE5U-85F in the
CABGA554 package, checks the plan and writes ``constraints/jet_top.lpf`` and
``constraints/pin_plan.csv``. Run ``make pinout`` after you change the plan.
``make pinout-check`` fails when a pin is not bonded, when a lane or the bunch
clock is not on the true pin of an A/B pair of its bank, when a pin is used
twice, when a standard does not match the bank voltage, when a lane takes a
PCLK, VREF or PLL input pin, or when the committed files differ from the
script's output.

The lanes use the A/B pairs of banks 7 and 6 (left) and 2 and 3 (right) that
are not PCLK, VREF or PLL inputs. Of the 20 pairs per side, the GPLL pair
carries the bunch clock on the left and stays free on the right, and the PCLK
pair of each bank and the pair with a VREF pin stay free. The
requirements' LVDS25 inputs are ``IO_TYPE=LVDS`` in the LPF, because the
Trellis database knows LVDS25 only as an emulated output and ecppack refuses
it on an input. ``LVDS`` input needs the bank at 2.5 V. The on-chip 100 ohm
termination is set with ``DIFFRESISTOR=100``. In nextpnr a differential input
is one port on the true pin, and the complement pin is implied. Both pins are
listed below.

.. csv-table::
   :file: ../../constraints/pin_plan.csv
   :header-rows: 1
   :widths: 18 10 8 10 6 12 36

The 125 MHz oscillator is on ``PCLKT0_0`` and ``rgmii_rxc`` on ``PCLKT1_0``.
The flash pins are the sysCONFIG pins of bank 8, and the LPF releases them to
user logic with ``SLAVE_SPI_PORT=DISABLE MASTER_SPI_PORT=DISABLE``. MCLK has no
port, because it is driven through ``USRMCLK``.

Every clock is constrained: the LPF gives ``FREQUENCY`` for
``bunch_clock``, ``oscillator`` and ``rgmii_rxc``, and nextpnr derives the PLL
outputs, the edge clocks and the ``CLKDIVF`` outputs from them. Check its log
for a ``Derived frequency constraint`` line for each of them.

Resets
------

The reset sequencer runs in sys on the power-on reset, which is the sys PLL
lock synchronized to ``sys_clk``. Each domain has a reset synchronizer in its
own clock that asserts at once and releases after three clock edges. The
synchronized resets of sys, core, sclk_l and sclk_r are the roots of reset
trees (``sys_reset_tree``), which add two registers per branch and release
every branch two clock edges after the root.

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - Tree
     - Instance
     - Branches
   * - sys
     - ``sys_top.sys_tree``
     - 0 RGMII pins and network stack, 1 receive FIFO read side, 2
       transport, 3 register read path, 4 register file, 5 to 8 the sys
       halves of the core, bx, sclk_l and sclk_r bridges, 9 sys side of the
       event buffer, 10 readout, 11 flash controller (9 to 11 leave
       ``sys_top`` as ``rst_sys_unit``)
   * - core
     - ``jet_top.core_tree``
     - 0 and 1 ``lane_up`` synchronizers of the left and right side, 2 deskew and
       the bx-held synchronizer, 3 calibration, 4 seed unit, 5 to 8 cone
       engines 0 to 3, 9 round controller, 10 merge, core registers and the
       core side of the decision output, 11 core side of the event buffer
   * - sclk_l, sclk_r
     - ``lane_side.side_tree``
     - 0 to 3 receivers of lanes 4\ *k* to 4\ *k* + 3,
       4 transfer, trainer and registers
   * - core, sclk_l, sclk_r bridges
     - ``sys_top.core_bridge_tree``, ``sclk_l_bridge_tree``,
       ``sclk_r_bridge_tree``
     - the target half of the bridge and the domain's released flag

The registers of a branch carry ``keep``, because synthesis otherwise merges
the identical branches back into one net, and the registers of every reset
synchronizer carry it too. Each bridge tree is instantiated in ``sys_top``
with a root of its own, which takes the bridge request of the domain. Its one
branch is released in the same cycle as the branches of the domain's tree,
so a domain counts as released in sys only when all of its logic is out of
reset.
``make reset-users`` counts the users of every root and branch in the
synthesized image and fails when a root feeds anything but its tree's first
registers.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Domain
     - Reset request
   * - bx, core, sclk_l, sclk_r
     - sequencer not in its run state, or the soft-reset bit of the domain
   * - rx
     - sys reset, or the soft-reset bit of rx
   * - bridge halves of bx, core, sclk_l, sclk_r
     - the request of the domain, or the sys reset
   * - both sides of the FIFOs between core and bx, sclk_l or sclk_r
     - the request of either domain
   * - sys
     - power-on reset, or the soft-reset bit of sys after a delay of 2^14
       sys cycles (131 us)

The sequencer forms every request and the PLL reset, edge-clock stop and
divider reset in registers, one sys cycle after the state, because they set
reset synchronizers and the control inputs of the clock cells
asynchronously. A request for the receive FIFO's read side is registered in
sys as well, from the sys reset and the ready flag of rx.

A soft reset is a write of 1 to the domain's bit of ``SYS_RESET``. It holds
the request for 63 sys cycles (504 ns, 20 bx cycles). The sys reset waits
131 us so that the reply to the write still leaves. A sys reset also resets
rx, because the receive FIFO between them must be reset from both sides, and
it resets the target half of every bridge. It does not reset bx, core, sclk_l
or sclk_r, and the sequencer and clock monitors keep running because they are
on the power-on reset.

The sequencer steps through four states.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - State
     - Action
   * - lost
     - Both bunch PLLs are held in reset (at least 16 sys cycles), the edge
       clocks stopped and the dividers reset. It leaves when the bunch clock
       is present.
   * - locking
     - The PLLs run. It leaves when both have stayed locked for
       ``SYS_SETTLE`` sys cycles (4,096 at reset, 32.8 us).
   * - sync
     - With the edge clocks stopped, the dividers are released. After 16
       cycles the edge clocks restart, and after another 16 the state runs.
   * - run
     - The bunch-clock domains are released.

A loss of the bunch clock, or of a PLL lock in the sync or run state, sends
the sequencer back to lost. Releasing the divider while the edge clock is
stopped starts the ``CLKDIVF`` of each side in step with its ``IDDRX2F``
cells.

Bunch-clock loss
~~~~~~~~~~~~~~~~

The bunch clock pin is sampled in sys through two flip-flops, and rising
edges are counted. Every edge is seen as long as the high and low times of
the clock exceed one sys period (8 ns), that is for a duty cycle between 32 %
and 68 %. The clock is absent after 15 sys cycles (120 ns) without an edge.
It is present after a window of 8,192 sys cycles (65.5 us) without a gap and
with a count between ``SYS_BUNCH_LOW`` and ``SYS_BUNCH_HIGH``. The expected
count is 40.08 x 65.536 = 2,626.7, and the reset values 2,600 and 2,653 allow
+/- 1 %. The core and rx clocks are counted over the same window through
4-bit gray counters, with 5,910.1 and 8,192 cycles expected. The counts are
in ``SYS_BUNCH_FREQ``, ``SYS_CORE_FREQ`` and ``SYS_RX_FREQ``.

When the clock goes, the bunch domains are held within about 150 ns, the loss
flag in ``SYS_CLOCK_STATUS`` is set and ``SYS_LOSS_COUNT`` counts it, and
registers and Ethernet keep running. A request to a held domain answers with
an error. When the clock returns, the domains are released after one clean
window, the PLL lock, the settle time and the sync steps.

Domain counters
~~~~~~~~~~~~~~~

The lock losses of each bunch PLL and the resets of every domain are counted
in 16-bit counters (``SYS_LOCK_LOSSES_LEFT`` to ``SYS_RESETS_SYS``). The
sequencer flags each event, and the register file counts it in the second of
its counter RAMs (section Event counters). The counters run on the power-on
reset of sys, so a reset of sys does not clear them, and the reset at
power-up is not counted. A lock loss is
counted when a PLL drops its lock while the sequencer releases the domains or
has released them, which is the case that raises the lock-loss flag. When
both PLLs drop in the same cycle, both count. A lock loss while the sequence
is still waiting for the lock is not counted. A reset is counted on the rising
edge of the reset request of the domain in sys, whatever its cause: a soft
reset, a loss of the bunch clock or of a lock, and for rx also a reset of
sys. A loss of the sys PLL's own lock resets the counters with everything
else in sys and cannot be counted. All of these events start in sys, so no
counter crosses a clock domain.

``tb_sys_top`` reads the counters after start-up and compares each reset
count with the rising edges of that domain's reset that it sees, after the
lock losses and after the sys resets. It drops the lock of each PLL alone
and requires that only that PLL's counter moves. Two planted faults were run
once by hand in Icarus, and both failed: lock losses counted on both PLLs (3
failures) and core resets never counted (2 failures).

Register bus and bridges
------------------------

The transport is the only master of the sys register bus. The bus decodes the
address and sends the request to the sys register file, the bridge of the
target domain or the extension bus. The answer is registered before it
returns, and an address outside every range answers with an error. Every
answerer holds its read data and error at zero outside its acknowledge, and
only one request is open at a time, so the answers are merged with an OR.

Event counters
~~~~~~~~~~~~~~

The register file keeps its 32-bit event counts (``SYS_RX_FRAMES`` to
``SYS_TX_FRAMES`` and ``SYS_ARP_REPLIES`` to ``SYS_READOUT_DISCARDED``) in a
16-word distributed RAM behind one incrementer (``sys_event_counters``). An
event is registered and marks its count pending. One pending count per cycle
is taken, read in the next cycle and written back incremented in the one
after, and a count read right behind its own write takes the written value.
A count therefore shows an event five cycles after it, or a few cycles more
when other counts are pending. A register read takes the RAM's read port in
the cycle after the request and holds the counting for that cycle. After a
reset of sys the RAM is cleared in 16 cycles, and events in that time are
counted after it.

A count stays exact as long as no source repeats before its pending event is
taken. The discarded readout datagrams can come every other cycle (one-byte
datagrams back to back), so their count is taken ahead of the others. Every
other source comes at most once per frame. The lock losses and domain resets
are counted the same way in a second RAM of 16-bit words on the power-on
reset, without the read-behind-write path, because those sources are at least
15 cycles apart.

The extension bus carries ``0x8000`` to ``0xFFFF`` to the sys units that
``jet_top`` places there (readout, event buffer and flash controller) with
the same request and answer as every other bus. ``jet_top`` splits it by
address and answers an address that no unit owns with an error. When no
answer comes within 31 sys cycles, ``sys_top`` answers with an error itself
and ignores a late answer, so a unit that breaks the bus rule cannot stop the
transport.

A bridge holds the request in sys, toggles a request bit that is synchronized
into the target clock, and the target half issues one ``reg_req``. The target
half answers with an error when no ``reg_ack`` comes within 16 target cycles.
The answer crosses back by a toggle, with the read data held stable. In the
bridge testbench a read of a core-domain target that answers after 3 cycles
takes 14 sys cycles.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - target domain in reset when the request arrives
     - error in the next cycle, the target sees nothing
   * - target domain reset while the access is under way
     - error as soon as sys sees the reset, or the access's own answer if it
       had left the target half before the reset. Both halves restart from
       their reset state, and the next access gets its own answer.
   * - first cycle in which the target is reported ready
     - carried out normally
   * - target clock stopped without a reset
     - error after 255 sys cycles, further requests refused at once until the
       late answer has returned

The sys side counts a target as ready only when its reset request is off and
the release of its synchronizer, and of the bridge half in that domain, has
come back through two sys flip-flops. The target half has therefore left
reset before the first request can reach it.

The read data and error of an answer are kept out of the target reset. Sys
sees a reset of the target through its registered ready bit one sys cycle
after the reset request rises, but the answer toggle crosses through two sys
flip-flops. A toggle that crossed just before the reset is therefore still
taken in the cycle after the request rose, and it must find the answer that
went with it. With the answer registers in the reset, such a read was
answered with 0 and no error. The ready bit must stay faster than the answer
synchronizer, because a toggle cleared by the reset could otherwise be taken
as the answer to the next request.

Register transport
------------------

Register transactions are UDP datagrams to port 50001 of the board's IPv4
address. The specification (section Register transport) gives the receive
and transmit rules of ARP, IPv4 and UDP, and what is dropped and counted.
The layout of the payload is given in `Interface <../interface.rst>`_
(section Register transport).

The board follows the rules of the specification chapter on protocol models.
The session is 16 bits. It is drawn when the first request after a sys reset
arrives, from the low 16 bits of a free-running sys cycle counter, skipping 0
and the previous session. The previous session is kept through a sys reset.
The next sequence number starts at 0, advances by one per executed request
and wraps at 2^32. The stored reply is sent again only to the IPv4 address
and UDP port that made the request.

Network stack
-------------

The receive front end in the rx domain takes RXD and RX_CTL through a
``DELAYF`` and an ``IDDRX1F`` each (rising edge bits 3:0, falling edge bits
7:4), strips the preamble, checks the FCS and writes the bytes with a last
flag and a bad flag into a 16-entry gray-pointer FIFO to sys. Sys reads it
every cycle, so the FIFO only absorbs the clock offset.

Receive delay
~~~~~~~~~~~~~

The five ``DELAYF`` cells in ``sys_rgmii_io`` delay the data so that the
sampling edge of ``rgmii_rxc``, late by the PHY's delay and the ``rx`` clock
tree, falls inside its data window. The interface chapter (section RGMII)
derives their tap, 62, which is the ``DEL_VALUE`` of the cells and the reset
value of ``SYS_RX_DELAY``. All five share one tap, and the tap logic runs in
sys, so the tap is kept through a reset of rx and of the bunch domains.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Event
     - Action
   * - configuration
     - the cells start at ``DEL_VALUE``
   * - sys reset
     - ``LOADN`` is low, so the cells load ``DEL_VALUE``, and the register
       returns to 62
   * - write of ``SYS_RX_DELAY``
     - the tap logic moves every cell one tap per 8 sys cycles towards the
       register. ``DIRECTION`` is set two cycles before ``MOVE`` rises and
       held three cycles after it falls, because the cell's documentation
       does not say on which edge it is taken. The logic counts the taps
       itself and leaves ``CFLAG`` open.
   * - trial
     - the register file keeps the new tap when a frame with a good FCS
       arrives between 2,048 and 2\ :sup:`27` sys cycles after the write, and
       otherwise writes back the tap that was in force before it. A move of
       all 127 taps takes at most 1,016 cycles, so a frame that confirms the
       tap was received at that tap. A write during the trial keeps the tap
       to return to.

Without the trial, a tap outside the window would stop every later request,
including the write that corrects it, until the device is configured again.
The ``RX_TRIAL_LOG2`` parameter of ``sys_top`` sets the length of the trial
(27 in the image, 13 in ``tb_sys_top``).

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Module
     - Function
   * - ``sys_net_rx``
     - parses every frame by byte position, sums the IPv4 header and the UDP
       pseudo-header, header and payload while they arrive, and gives a
       verdict three cycles after the last byte. It passes the UDP payload to
       the transport as it arrives, and the transport keeps it only if the
       verdict is good.
   * - ``sys_net_tx``
     - chooses the next frame, builds its 64-byte header in a register, sums
       the header words while rotating the register 16 bits per cycle, patches
       in both checksums and shifts the header out. The body comes from the
       transport's reply RAM or from a readout buffer.
   * - ``sys_net_readout``
     - three 2 KB buffers in block RAM for readout payloads, filled and sent
       in turn, with the payload sum formed while the payload is written
   * - ``sys_net``
     - the three above. The board's IPv4 address and the network event counts
       (``0x0050`` to ``0x0056``) are kept in the register file

The UDP checksum of a transport reply is known before the reply is sent,
because the transport sums its reply words as it writes them and the
transmitter sums the 20-byte transport header with the other header words.
A readout payload is summed as it enters its buffer. The header of the next
frame is prepared while the current frame is sent. It takes 39 cycles: one to
choose the source, one to work out the lengths, one to load the register, 32
to rotate it, three to fold the sums and one to patch them in.

The choice follows the transmit rules of the specification. A waiting ARP
reply and a waiting transport reply are ordered by one flag, which notes
which of the two was waiting alone first. A class frame chosen while a
readout packet waits loads the debt counter with eight times its wire bytes
(672 for an ARP reply, 8 x (payload + 66) for a transport reply) when its
header is loaded, and the counter falls by one per cycle. A registered flag
says that the debt is paid, so no compare of the 13-bit counter lies on the
path of the choice. The readout buffer that the transmitter reads is always
the oldest one still owned, which is the one on the line, so the transmitter
passes only the offset within the buffer.

``sys_net`` keeps the written board address apart from the address in force.
The address in force follows the written one while the transport is idle and
in the cycle in which the transmitter loads the header of a transport reply.
The transport writes the address only while it executes a request, so a
write applies with the reply to that request. A write that reaches the bus
from elsewhere, as in the top-level testbench, applies in the next cycle.

The readout packet port of ``sys_top`` follows a valid and ready handshake.

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - Signal
     - Direction
     - Function
   * - ``ro_valid``, ``ro_data[7:0]``, ``ro_last``
     - in
     - payload bytes in order, ``ro_last`` on the final byte
   * - ``ro_ready``
     - out
     - a byte is taken in a cycle with ``ro_valid`` and ``ro_ready``. Low in
       reset, in the cycle after a final byte, and while all three buffers
       hold packets. Driven by a register
   * - ``ro_length[10:0]``
     - in
     - payload length, stable from the first byte until ``ro_last`` is taken
   * - ``ro_host_mac[47:0]``, ``ro_host_ip[31:0]``, ``ro_host_port[15:0]``
     - in
     - destination, taken when the final byte is queued

The transmitter sends from ``sys`` through ``ODDRX1F`` cells on ``sys_clk``,
and TXC from an ``ODDRX1F`` on ``sys90_clk``, so the clock edges fall 2 ns
into each data half-period. The largest transport reply (64 operations) is a
frame of 578 bytes with its FCS, and the largest readout packet (1,472 bytes)
one of 1,518 bytes.

Clock crossings
---------------

Every crossing of this unit is asynchronous and goes through one of the
structures below. nextpnr does not time them, so their routed delays must be
read from the routed design.

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - Signal
     - From, to
     - Structure
   * - bunch clock pin
     - pin, sys
     - sampled by two flip-flops, edges counted
   * - core and rx cycle counts
     - core and rx, sys
     - 4-bit gray counter, two flip-flops
   * - PLL locks
     - PLL, sys
     - two flip-flops
   * - domain reset requests
     - sys, each domain
     - asynchronous assertion, three-stage release in the domain, and two
       more stages in each branch of the core and sclk trees
   * - domain released
     - each domain, sys
     - the reset of the domain's bridge half (of rx, its root) through two
       flip-flops, inverted in sys
   * - bridge request
     - sys, target
     - toggle through two flip-flops, address and data held stable from
       before the toggle until the answer
   * - bridge answer
     - target, sys
     - toggle through two flip-flops, read data and error held stable
   * - received bytes
     - rx, sys
     - 16-entry FIFO with gray pointers, reset from both sides
   * - accept input
     - pin, bx
     - two flip-flops
   * - accept count
     - bx, sys
     - 32-bit gray counter, two flip-flops
   * - bx reset, for the deskew latencies
     - bx, core
     - two flip-flops
   * - busy register
     - core, bx
     - two flip-flops
   * - PLL reset, edge-clock stop, divider reset
     - sys, clock cells
     - registers in sys, to asynchronous control inputs of the cells
   * - bridge and FIFO reset requests
     - sys, each domain
     - registers in sys, asynchronous assertion and three-stage release
       (two for the lane FIFOs) in each domain
   * - sys reset, for the TXC register
     - sys, sys90
     - asynchronous assertion, three-stage release in ``sys90``
   * - ``LOADN``, ``MOVE`` and ``DIRECTION`` of the receive delays
     - sys, RGMII pin cells
     - registers in sys. The tap changes at a time unrelated to the data,
       and a frame received across the change can fail its FCS

nextpnr times ``LOADN`` and ``MOVE`` against the clock of the I/O cell that
holds the ``DELAYF``, so the crossing report shows them as paths from sys to
rx, bounded by the rx period with the receive FIFO.

The held bridge fields are a multicycle crossing. The target half samples them
at least two target cycles after the toggle left sys, and ``tb_bridge``
checks the values that arrive. Their routed delay must stay below one target
period (8.3 ns for sclk).

Timing
------

``make ooc-sys`` places and routes ``sys_top`` out of context with sys and rx
at 166 MHz, core at 120 MHz and the sclk domains at 160 MHz. On commit
9658560, sys reaches 172.50, 166.14 and 173.25 MHz on seeds 1 to 3, and every
other clock passes on all three seeds. The unit uses 4,309 LUT4, 558 CCU2C
and 15 distributed RAMs (``TRELLIS_DPR16X4``) in synthesis, 5,811 flip-flops
and 6 block RAMs, and packs into 5,849 logic cells. The event counts and the
domain counters are held in the distributed RAMs, and compares with a
constant are written with the ``sys_pkg`` function ``at_least``, because Yosys
maps such a compare to a carry chain. Meeting 166 MHz needed register stages
that add latency in several places: the register file answers three cycles after a request, the bus
decode and the answer are registered, the receiver decodes each byte's field
and compares the byte with the board's addresses a stage ahead, the
transmitter runs a five-stage byte pipeline, and the accept count is converted
from gray code in two steps. The run record Sys domain out of context gives
each run and its critical path.

With the reply budget and the third readout buffer (``ba50ff6``), sys reaches
162.28, 150.35 and 164.58 MHz on seeds 1 to 3 against 153.42, 157.23 and
158.48 MHz on ``8133e34``, so it misses 166 MHz on every seed, before and
after. The worst paths run through the register file, the receiver and the
frame sequencer of the transmitter, not through the new logic. The readout
buffer memory is 8 KB deep for three 2 KB buffers, so that each of its four
block RAMs holds two bits of every buffer and no multiplexer follows their
output. The unit then uses 5,218 LUT4 and 943 CCU2C in synthesis, 6,404
flip-flops and 8 block RAMs.

With every sys change merged, the ready decode of the readout buffers was the
worst sys path on all three seeds, and seed 2 missed at 150.56 MHz. The
ready flag is now a register set from the next state of the buffers, so it
equals the decode of their present state in every cycle, and
``tb_sys_top`` checks that equality in every cycle. On ``f39797c`` sys
reaches 178.32, 174.92 and 174.61 MHz on seeds 1 to 3, and every other clock
passes on every seed. The unit uses 4,470 LUT4 and 570 CCU2C in synthesis,
6,013 flip-flops and 8 block RAMs, and packs into 6,044 logic cells.

Top level
---------

``jet_top`` instantiates ``jet_clocks``, ``sys_top``, the RGMII pin cells,
``bx_counter``, the two ``lane_side`` instances, ``deskew``, ``core_top``,
``decision_output``, the event buffer, the readout and the flash controller.
The core register bus is shared by ``deskew`` (``0x5000`` to ``0x50FF``) and
``core_top``. The deskew's stored lane latencies are cleared while bx is held
in reset. The extension bus of ``sys_top`` is split by address between the
readout (``0x80xx``), the sys side of the event buffer (``0x81xx``) and the
flash controller (``0x82xx``), and any other address from ``0x8000`` up is
answered with an error in the next cycle.

The accept pin feeds the event buffer's ``IDDRX1F``, which samples it on the
falling edge of bx. nextpnr allows no other load on a pad that drives an
input DDR cell, so ``SYS_ACCEPT_COUNT`` counts the rising edges of that sample.
Busy on the decision port is the event buffer's busy, or ``BUSY_CONTROL``
when you set it. MDC is driven low, and ``mdio`` is an input, so it stays
released. The flash pins and MCLK are driven by the flash controller (see
`SPI flash controller <flash.rst>`_).

Tests
-----

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Testbench
     - What it checks
   * - ``tb_bridge``
     - bridge reads and writes, unknown and silent addresses, a target in
       reset (error at once, nothing seen), an access in the first ready
       cycle, a reset during an access, a stopped target clock and a sys reset
       during an access
   * - ``tb_bridge_resets``
     - a reset of bx, core, sclk_l and sclk_r in each cycle of a read and of
       a write, then an access in the first ready cycle (below)
   * - ``tb_event_counters``
     - the counter RAM against a count of every event, for sparse events, for
       the first count every other cycle with the others as often as their
       rule allows and a register read every eight cycles, and for events
       during the clearing after a reset. Every read during the events must
       be within 4 of the count. A second RAM without the read-behind-write
       path gets every source but the first
   * - ``tb_sys_top``
     - power-up order of dividers, edge clocks and domain resets; session
       discovery, execution and replay; request 41 resent, 42 to 57 executed
       and the stale copy of 41 refused; a second host on the same number;
       bad FCS, 65 operations, unknown code and address; 64 operations; ARP
       requests broadcast and unicast answered and checked field by field,
       ARP for another address and ARP replies dropped; datagrams with a bad
       IPv4 or UDP checksum, a wrong UDP length, options, a fragment, another
       port, IPv4 address or MAC address dropped and counted, and one without
       a UDP checksum executed; a change of the board address; every event
       counter read over the bus and compared with its RAM word; the extension
       bus with an answer, an error and a silent address; readout packets of
       5, 473, 792 and 1,472 bytes, and three discarded (one byte short of
       its announced length, one byte over it, and 1,473 bytes); readout with every buffer full, replies and ARP cutting in
       with a bounded wait, and an ARP flood that must not hold readout back;
       a map-sized packet behind a jet-sized one sent after the 12-byte gap
       alone; an address write whose reply leaves from the old address, and
       its retry to the old address dropped and to the new one answered from
       the stored reply; an address write while the readout buffers hold
       packets, each packet checked against the address it carries; a host
       polling 64 reads back to back beside readout that always waits, with
       replies at most an eighth of the line and each starting within 6,174
       cycles; an ARP request every 4 us beside the same readout with one
       register read among them, which must start within 4,776 cycles;
       a soft reset of each bunch domain alone with an access in the same
       request; an rx reset while frames arrive; the clock monitors; accept
       counting; bunch clock loss and return with registers running; a sys
       reset with a retry under the old session and the readout port held
       off; request 0 that resets sys, retried after the reset, refused and
       not executed again; ``SYS_RX_DELAY`` at 62, a new tap returned without
       a later good frame, after a frame before the taps settled and after a
       frame with a bad FCS, confirmed by a good frame after 2,048 cycles,
       two writes in one trial returning to the tap before both, and the tap
       kept through the soft resets and back at 62 after a sys reset
   * - ``tb_rgmii_io``
     - ``sys_rgmii_io`` with the ``DELAYF``, ``IDDRX1F`` and ``ODDRX1F``
       models: the default tap at configuration and after a sys reset, moves
       up, down to 0, up to 127 and to a new setting during a move, one
       ``MOVE`` per tap, and ``DIRECTION`` never changing within two cycles
       before or three after a pulse. It then receives a counting byte
       stream at every tap at the setup and hold corners of the budget, with
       the database setup and hold of ``IDDRX1F``, and requires exactly the
       taps that the budget's arithmetic gives
   * - ``tb_jet_top``
     - the whole design with the primitive models: every domain released,
       known levels on the output pins, ``bx_quarter_clk`` 2.079 ns after
       ``bx_clk`` and ``sys90_clk`` 2.000 ns after ``sys_clk``, an ARP
       request and UDP requests through the RGMII pins, one register in each
       domain, accept counting, the extension bus answering with an error

``make unit-sys`` runs the first five in Verilator and in Icarus, and
``make unit-top`` runs ``tb_jet_top`` in Icarus. ``make lint-top`` lints the
top level over the whole design. ``tb_jet_top`` needs about five minutes to
verilate, so its Verilator run, ``make smoke-top``, is kept outside CI.
``tb_jet_top`` sends no lane traffic, so it does not check the lane and core
data paths through the top level.

``tb_bridge_resets`` builds four bridges with the bx, core, sclk_l and sclk_r
clocks and their reset and ready paths as ``sys_top`` has them. For each
domain it raises the reset request in every sys cycle of a read and of a
write, from the cycle that takes the request to the one after the answer,
at three phases of the target clock. It holds the request for 63 sys cycles
as a soft reset does, then reads another word in the first sys cycle in which
the bridge sees the target ready. It checks that each access gets one answer,
either ``reg_err`` with data 0 or its own answer, that a write answered
without an error reads back, that the first access after the release returns
its own word and reaches the target once, and that no request reaches a
target in reset. Each domain's sweep must also include an answer taken after
its reset began, which is the case that the answer registers decide. The
figures below are from ``make unit-sys`` on commit ``52b6b3c``.

.. list-table::
   :header-rows: 1
   :widths: 16 20 32 32

   * - Domain
     - Read (sys cycles)
     - Read sweep: own answer, error
     - Answers taken after the reset began
   * - bx
     - 27
     - 8, 79
     - 4
   * - core
     - 14
     - 9, 39
     - 6
   * - sclk_l
     - 11
     - 7, 32
     - 5
   * - sclk_r
     - 11
     - 8, 31
     - 4

Three faults were run once by hand in Icarus, and each failed the testbench:
the answer registers in the target reset, as the bridge was before (8
failures, reads of every domain answered 0 without an error), the request
state of the target half cleared only by a sys reset (537 failures, the
first access after the release reached the target twice and returned the
word of the access before it), and a sys half that keeps its request toggle
while the target is in reset (645 failures).

Four faults of the receive delay were run once by hand in Icarus on
``68c562b``, and each failed its testbench. In ``tb_rgmii_io``, an inverted
``DIRECTION`` left the taps short of every setting, ``MOVE`` raised one cycle
after ``DIRECTION`` failed the pulse check, and ``DEL_VALUE`` 0 failed 5
checks from the first one on. In ``tb_sys_top``, a tap confirmed by any good
frame, without the 2,048-cycle wait, failed 5 checks.

The testbench host in ``tb_frames.svh`` checks every reply that the board
sends against its own computation: the FCS, every Ethernet, IPv4 and UDP
header field, and both checksums. Each readout packet is compared byte by
byte with the payload that was offered. The host's addresses are
192.168.1.\ *x* and UDP port 40000 + *x*, *x* being the last byte of its MAC
address.
