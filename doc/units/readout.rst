Readout
=======

The readout (``sys_readout``) runs in sys. It takes accepted events from the
readout queue of the event buffer, reads their frame information, jet lists
and tower maps through the read ports of the slot memories, and hands each
packet to the network stack as a UDP payload on the readout port. The packet
formats and the rules of the readout port are given in the specification
(section Readout), and the registers in `Interface <../interface.rst>`_.

Event sequence
--------------

The readout works on one event at a time, in these steps:

1. Take the head of the queue with a one-cycle ``queue_take``, in the cycle in
   which ``queue_valid`` shows it. The enable and the map choice of the event
   are fixed in this cycle.
2. With readout disabled, release the slot in the next cycle and count the
   event as freed unsent.
3. Otherwise read words 56 and 57 of the slot's jet list, which hold the
   frame information, and send the jet packet.
4. If the event has maps, send the four map packets, sector 0 first.
5. Release the slot with a one-cycle ``release_valid`` and count the event
   as sent.

Every event taken, sent or freed moves the event number on by one.

Whether an event number is a multiple of the map divider is worked out bit
by bit in 32 cycles after each change of the event number or the divider, and
no event is taken until it is done. The map choice thus always follows the
rule of the specification, even across the wrap at 2^32 or after a divider
write, at the cost of 33 cycles between events, which is 0.3 % of the 10 us
between accepts at 100 kHz.

Event buffer ports
------------------

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - Port
     - Dir
     - Use
   * - ``queue_valid``, ``queue_slot[3:0]``
     - in
     - head of the readout queue, first word falling through
   * - ``queue_take``
     - out
     - takes the head, combinational from the state and ``queue_valid``
   * - ``release_valid``, ``release_slot[3:0]``
     - out
     - the readout has finished the slot (the interface calls the strobe
       ``release``, a reserved word in Verilog)
   * - ``jet_addr[9:0]``, ``jet_data[71:0]``
     - out, in
     - jet list memory, data 2 cycles after the address
   * - ``map_addr[13:0]``, ``map_data[35:0]``
     - out, in
     - tower map memory, data 3 cycles after the address

Packet builder
--------------

Each packet is built from a 24-byte header and a stream of payload units. The
header is loaded into a 192-bit shift register when the packet is set up, and
its bytes are shifted out first. A payload unit is one jet record (8 bytes)
or a pair of map words (72 bits, 9 bytes). Because 72 bits hold exactly six
towers, a pair of map words always starts on a byte boundary, so no bit
shifter is needed. The sector boundaries at towers 512 *s* fall inside a
pair, and each map part starts at a pair and a byte within it:

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Sector
     - First tower
     - First pair (words)
     - First byte in the pair
   * - 0
     - 0
     - 0 (0, 1)
     - 0
   * - 1
     - 512
     - 85 (170, 171)
     - 3
   * - 2
     - 1024
     - 170 (340, 341)
     - 6
   * - 3
     - 1536
     - 256 (512, 513)
     - 0

Every part reads 86 pairs and stops at its 768th payload byte. The last pair
of sector 3 reads word 683, which is not used, and none of its bytes is sent.

The payload units pass through a FIFO of four. A unit is requested only while
the FIFO has room for it and for every unit already in flight. A jet record
is written two cycles after its address and a pair of map words three cycles
after the address of its second word. The FIFO fills during the header, and
it takes at most 6 cycles to refill a unit that lasts 8 or 9 bytes, so the
port never shows a gap inside a packet.

The output register holds one byte with ``ro_last``. It loads a new byte when
it is empty or its byte is taken. ``ro_length`` and the destination are loaded
when the packet is set up.

Resets
------

A slot that the readout has taken stays with sys through a reset of core, so
the readout has no input that stops an event, and only a sys reset stops it.
That reset clears the event in progress with every register and counter and
sends no release, and the next event taken carries event number 0. The event
buffer empties its readout queue in the same reset, and core frees the slots
that sys held once it sees the reset.

Resources
---------

Yosys ``synth_ecp5 -nowidelut`` of ``sys_readout`` alone on ``ae24b82`` gives
863 LUT4, 106 CCU2C, 912 flip-flops and 18 ``TRELLIS_DPR16X4``. The payload
FIFO and the header shift register take most of the flip-flops. The unit uses no block RAM.

Tests
-----

``make unit-readout`` runs ``tb_readout`` in Verilator and in Icarus. The
testbench models the sys side of the event buffer: 16 slots of jet list and
tower map memory with random contents and their read latencies (2 and 3 cycles), the
queue, the take and release handshake, and the drop of the queue at a reset
of sys. It keeps its own list of expected packets and compares every packet
byte by byte with a reference that finds each tower by its index, not by the
pairs of words the RTL uses.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Phase
     - What it does
   * - registers
     - reset values, an unknown address, a write to a counter refused
   * - divider 10
     - 12 events queued at once with 0, 56 and random jet counts, random
       back-pressure
   * - divider 1 and 0
     - 3 events each, the stack always ready
   * - divider 3
     - 7 events under stalls of up to 24 cycles
   * - disabled
     - 5 events freed within 8 cycles without a packet
   * - counters
     - events sent, freed unsent, packets sent and the next event number
   * - sys reset
     - a reset of 6 cycles in the sector 2 map packet with an event queued
       behind it, the event number read in the first cycle after the reset,
       no byte and no release afterwards, and every register back at its
       reset value
   * - after the sys reset
     - 3 events numbered from 0 again, the first with maps, and the counters
       since the reset

Throughout, the testbench checks that a take comes only with the queue valid
and never while another event is read, that only the slot being read is
released, that ``ro_length`` and the destination are stable, that the port
shows no gap inside a packet, and that a stalled byte stays until taken. On
``ae24b82``, 67 packets of 29 events passed in both simulators, beside 5
events freed unsent (62,822 checks in Verilator and 63,017 in Icarus, which
draws other random values).

``make unit-readout-faults`` runs the Verilator build once per planted fault
(``+fault=name``), each of which corrupts what one check sees, and fails
unless every run fails through its own check:

.. list-table::
   :header-rows: 1
   :widths: 16 50 34

   * - Fault
     - Change
     - Check that fails
   * - ``header``
     - one bit of a header byte
     - packet bytes
   * - ``jet``
     - one bit of a jet record byte
     - packet bytes
   * - ``map``
     - one bit of the first payload byte of sector 1, which straddles words
       170 and 171
     - packet bytes
   * - ``length``
     - ``ro_length`` in the middle of a packet
     - length stable through the packet
   * - ``gap``
     - ``ro_valid`` dropped for one cycle
     - no gap inside a packet
   * - ``hold``
     - the data of a stalled byte
     - byte held while stalled
   * - ``skip``
     - the second packet hidden
     - packet length
   * - ``release``
     - a release of another slot in the middle of a packet
     - release only the slot being read
   * - ``take``
     - a take while an event is read
     - take only one event at a time
   * - ``counter``
     - the packet counter read one too high
     - packets sent

Not checked
-----------

* The wrap of the event number at 2^32, because no register sets the number
  and the testbench cannot reach it.
* The readout with the event buffer RTL and the network stack, which are not
  part of this unit. The top level wires them.
* A jet count above 56 in word 57, which the event buffer never writes. The
  readout sends as many records as the count says.
