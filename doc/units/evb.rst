Event buffer
============

The event buffer (``event_buffer``) keeps the raw tower map and the sorted
jet list of each frame in one of 16 slots until the central trigger has
decided on it, and hands accepted slots to the readout. It has one part per
clock domain. The core part takes a slot at each frame start, writes the map
and the jet list, and keeps the state of every slot. The bx part samples the
accept input and ends the window of every decision that the decision output
drives. The sys part gives the readout its queue, its release and its read
ports, and serves the registers.

The parts exchange slots through four dual-clock FIFOs. The decision FIFO of
``decision_output`` carries each decision with the slot tag
``{stored, slot[3:0]}`` from core to bx. Three FIFOs of the unit carry the
verdicts from bx to core, the readout queue from core to sys and the releases
from sys to core. A slot that is queued or being read belongs to sys, and a
reset of core or bx leaves it alone. Slot ownership and the resets follow the
rules of `Protocol models <../protocol_models.rst>`_ (section Event buffer
slot ownership).

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 34 8 58

   * - Port
     - Dir
     - Meaning
   * - ``core_clk``, ``core_rst``
     - in
     - core clock and reset
   * - ``col_valid``, ``col_phi[5:0]``, ``col_raw[383:0]``, ``frame_start``,
       ``frame_slot[1:0]``, ``frame_bunch[11:0]``
     - in
     - raw column stream of ``core_top``, eta *n* in ``col_raw[12n +: 12]``
   * - ``list_ready``, ``list_ready_slot[1:0]``, ``list_length[23:0]``,
       ``list_data[79:0]``
     - in
     - sorted jet list of the merge
   * - ``list_slot[1:0]``, ``list_index[5:0]``
     - out
     - list read address, data two cycles later
   * - ``list_mult``, ``list_lane_error``, ``list_mismatch``, ``list_stamp``,
       ``list_stamp_valid``, ``list_overflow``
     - in
     - frame information of ``list_ready_slot``, valid with ``list_ready``
   * - ``decision_valid``, ``decision_taken``
     - in
     - a decision of ``list_ready_slot``, and whether the decision FIFO took
       it
   * - ``decision_tag[4:0]``
     - out
     - tag of ``list_ready_slot``, to the decision FIFO
   * - ``decision_hold``
     - out
     - core sees bx in reset, the decision FIFO must refuse decisions
   * - ``busy``
     - out
     - core domain, to the busy synchronizer of the decision output
   * - ``bx_clk``, ``bx_rst``, ``accept``
     - in
     - bx clock, reset and the accept pin
   * - ``verdict_reset_request``
     - in
     - sys register, set while core or bx is requested to reset, for the
       reset synchronizers of both sides of the verdict FIFO
   * - ``accept_latency[7:0]``
     - in
     - accept latency *A* from the decision output's register
   * - ``driven_valid``, ``driven_tag[4:0]``, ``driven_word[15:0]``,
       ``dropped_valid``, ``dropped_tag[4:0]``
     - in
     - decisions as the decision output drives or drops them
   * - ``sys_clk``, ``sys_rst``
     - in
     - sys clock and reset
   * - ``queue_valid``, ``queue_slot[3:0]``
     - out
     - head of the readout queue, first-word fall-through
   * - ``queue_take``
     - in
     - pulse, the readout starts reading the head slot
   * - ``release_valid``, ``release_slot[3:0]``
     - in
     - pulse, the readout has finished the slot
   * - ``jet_addr[9:0]``, ``jet_data[71:0]``
     - in, out
     - jet RAM read, ``{slot, word[5:0]}``, data two sys cycles later
   * - ``map_addr[13:0]``, ``map_data[35:0]``
     - in, out
     - map RAM read, ``{slot, word[9:0]}``, data three sys cycles later
   * - ``reg_req`` ... ``reg_err``
     - both
     - sys register bus, ``0x8100`` to ``0x81FF``

The strobe that the unit interfaces call ``release`` is named
``release_valid``, because ``release`` is a keyword of SystemVerilog.

Core part
---------

Slots
~~~~~

The core part keeps a state of two bits for each slot that core holds: free
(0), core writing (1) and waiting for accept (2). Beside it, a bit per slot
(``with_sys``) records that sys holds the slot, queued or being read, and a
handover register holds the slot being passed to sys. These belong to sys.
They have no core reset, and only core's sight of a sys reset clears them.
``EVB_SLOTS`` shows a slot that sys holds as 3. A slot is free when its state
is free, sys does not hold it and it is not being handed over. At
``frame_start`` the frame takes the lowest-numbered free slot, and the tag of
its frame slot records the slot. The slot is picked one cycle ahead from the
registered states. Only a frame start takes a free slot, and frame starts are
many cycles apart, so the slot picked is still free when it is used. When no
slot is free, the tag records that the frame is not stored and
``EVB_NOT_STORED`` counts it.

``decision_tag`` gives the tag of ``list_ready_slot`` in the
``decision_valid`` cycle. In the next cycle the slot becomes waiting if the
decision FIFO took the decision, and free otherwise. A frame slot that comes
round again at a frame start while its last frame never reached a decision
frees that frame's slot and counts in ``EVB_ERRORS``. Without this a frame
that the seed unit loses would hold its slot for ever.

A verdict or a release is first taken from its FIFO into a register and then
acts on the slot. A reject verdict frees the slot. An accept verdict sets
the handover register, and in the next cycle the register writes word 56 of
the jet list, pushes the slot into the readout queue and sets its
``with_sys`` bit. A core reset that starts in the cycle of the verdict either
clears the verdict before the handover register takes it, and the slot is
freed, or leaves the whole handover in place. The slot number and word 56 come
from registers without a reset, so only the one handover bit can be caught by
the reset. A release clears the ``with_sys`` bit. Releases are taken while
core is in reset as well, as long as its clock runs. A verdict for a slot that
is not waiting, and a release for a slot that sys does not hold, change
nothing and count in ``EVB_ERRORS``.

The map write slot and the jet write addresses have no reset either, so that
a core reset starting in mid-write can only drop a write, and never turn it
towards a slot that sys holds.

Busy is asserted when the registered free count is below the busy threshold
*T*, two core cycles after a slot changes state, and it is set while the core
part is in reset. The threshold crosses from the sys register, and the free
count and the slot states cross back for ``EVB_STATUS`` and ``EVB_SLOTS``.

Map
~~~

Word *w* of a slot holds towers 3 *w* to 3 *w* + 2 (tower *t* = 32 phi + eta)
and is stored in one of twelve banks of 1K x 36, each two block RAMs deep.
Column phi starts at tower 32 phi, so the words of three columns form a
group of 32 words that repeats. Each column writes all its complete words in
one cycle, at address ``{slot, phi}`` of fixed banks, and keeps the towers
that do not fill a word for the next column.

.. list-table::
   :header-rows: 1
   :widths: 16 26 26 32

   * - phi mod 3
     - Words of the group
     - Banks
     - Towers kept
   * - 0
     - 0 to 9
     - 0 to 9
     - eta 30 and 31
   * - 1
     - 10 to 20
     - 10, 11, 0 to 8
     - eta 31
   * - 2
     - 21 to 31
     - 9, 10, 11, 0 to 7
     - none

Word *w* = 32 *g* + *i* is therefore read from the bank of index *i* in the
table at address 3 *g* + (phi mod 3 of its column). Word 682 holds towers
2046 and 2047 and a zero. Column 63 writes it to bank 10 at address 63, which
no other word uses. No rotation of the column is needed, and each bank input
selects from at most three tower triples.

For a read, all twelve banks get the same address. Each bank that is not
addressed clears its output through the block RAM's own read reset, and each
bank output is registered with no logic in front of the register. The
registered outputs of each group of four banks are then ORed and registered
again, and ``map_data`` is the OR of the three group registers. Data is
valid three sys cycles after ``map_addr``, one LUT level after the group
registers. Words 683 to 767 of a slot are not written.

Jet list
~~~~~~~~

At ``list_ready`` with a stored frame whose decision was taken, the core part
records a copy request for ``list_ready_slot`` together with the stamp and
flags of word 57. Whenever no copy runs, it starts the lowest frame slot with
a request, reads its sorted list one entry per cycle and writes entry *i* to
word *i* of the slot, ``record[63:0]`` in bits 63:0. A list of *n* jets ends
with word 57, written *n* + 5 cycles after its copy starts, which is *n* + 6
cycles after ``list_ready`` when no other copy runs. The next copy can start
in the same cycle. A list of the merge stays readable for three frames, so a
request can wait, and the order of the copies does not matter because each
writes its own slot. The jet RAM is 1K x 72 in four block RAMs. Its read data
is valid two sys cycles after ``jet_addr``.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Word
     - Contents
   * - 0 to 55
     - jet record *i* in sorted order, bits 71:64 zero. Only words below the
       jet count are written for the frame.
   * - 56
     - [71:60] bunch counter, [59:44] decision word as driven at the pins
       with busy, [43:32] multiplicity word, [31:0] lane error mask. Written
       by the handover register, at the same edge as the queue entry.
   * - 57
     - [71:56] stamp, [55:50] jet count (0 to 56), [49] seed overflow, [48]
       bunch-counter mismatch, [47] stamp valid, other bits zero. Written
       after the last record.

A verdict waits while a copy runs or a request waits, because both use the
write port of the jet RAM and a slot must pass to sys with its whole list. It
therefore reaches the readout queue later by *n* + 5 core cycles at most for
each list of *n* jets being copied or waiting when it comes. The bunch counter
is kept per slot from the frame start and the multiplicity and the lane error
mask from ``list_ready``, in distributed RAM.

Bx part
-------

The accept pin is sampled on the falling edge of ``bx`` by an IDDRX1F, whose
Q1 output shows the sample after the next rising edge. ``driven_valid`` comes
in the cycle in which the decision enters the release register, one crossing
before the pins show it in crossing *d*. The bx part registers the report
into crossing *d* and opens a window entry there with the latency in force
in *d*. The entry ends *A* + 1 cycles later, when the falling-edge sample of
crossing *d* + *A* appears.

Up to eight entries are kept in decision order. In each cycle the sample
goes to the oldest entry that ends in that cycle, and every other entry that
ends then gets a reject. A sample with no entry ending is counted in
``EVB_UNMATCHED``, and an accept given to a frame without a slot in
``EVB_LOST``. A dropped decision enters as an entry that has already ended
with a reject. The oldest entry leaves once it has ended, and an entry with
a slot sends its verdict ``{slot, accept, driven_word}`` to core. Verdicts
thus reach core in decision order, even when a change of *A* ends a newer
window first. An entry waits while the verdict FIFO is full. A decision that
finds all eight entries in use counts in the upper half of ``EVB_ERRORS``
and gets no window. At most three windows and four dropped decisions can be
open at once, so this does not happen in operation.

Sys part
--------

``queue_valid`` and ``queue_slot`` show the head of the readout queue, and
``queue_take`` removes it. ``release_valid`` writes the slot into the release
FIFO. The queue, the releases and the read ports keep working while core is
in reset or has no clock, so the readout goes on through a loss of the bunch
clock. The release FIFO holds 16 entries, one per slot, so releases wait
there until core takes them.

The registers answer two sys cycles after the request, because a counter
register is decoded from gray code in the second cycle by the one decoder
that all counters share.

.. csv-table::
   :file: ../registers/evb.csv
   :header-rows: 1
   :widths: 10 20 8 8 12 8 34

Every other address of ``0x8100`` to ``0x81FF`` and every write to a
read-only register answers with ``reg_err``. The counters are cleared by the
reset of the domain that counts them. The accept latency register is
``DEC_ACCEPT_LATENCY`` (``0x3005``) of the decision output.

Resets
------

The core and bx parts each have a handover reset (``core_hold``,
``bx_hold``). It is set at once by the domain's reset and is released when
the domain's reset has ended and the other part has either seen it or is in
reset itself. A part sees the other's reset through two flip-flops, and its
sight returns through two more. The sys part has no handover reset and waits
for no one. A sys reset sets a mark in the core clock domain at once, through
an asynchronous set that needs no clock. Core sees the mark through two
flip-flops that no core reset clears, and clears it once it sees it and sys
is out of reset. The queue and the release FIFO are reset by sys alone, from
both sides.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Event
     - Action
   * - own hold set
     - the part clears all its state, except the records of the slots that
       sys holds. The verdict FIFO is reset from both sides at once by
       ``verdict_reset_request``, a register in sys that is set while core or
       bx is requested to reset, and each side leaves that reset three cycles
       after it ends. Neither part takes or gives a verdict while it holds or
       sees the other's reset, so the FIFO stays empty until both holds end.
   * - sys reset
     - the readout, the queue and the release FIFO are reset, and the mark
       is set
   * - core sees bx
     - waiting slots are freed for as long as it lasts, ``decision_hold``
       refuses decisions, and a verdict held in core is dropped
   * - core sees the mark
     - the slots that sys held are freed for as long as it lasts, the
       handover and a held release are dropped, and an accept verdict frees
       its slot
   * - bx sees core
     - every window is dropped for as long as it lasts, and an accept counts
       as unmatched

The actions last as long as the partner's reset is seen, so a partner that
has not seen the low phase of a short second reset is still holding its
side cleared when the owner is released. The owner may take a sight that is
still high from an earlier reset as an answer to a new one only when the
reset lasts longer than one round trip of the sight, about six cycles of the
slower clock. The reset sequencer holds a domain reset for at least 63 sys
cycles. A one-cycle core reset and a one-cycle sys reset while core has no
clock are covered by the testbench.

Clock crossings
---------------

.. list-table::
   :header-rows: 1
   :widths: 30 18 52

   * - Signal
     - From, to
     - Structure
   * - verdicts
     - bx, core
     - ``sys_async_fifo``, 4 entries of 21 bits
   * - readout queue
     - core, sys
     - ``sys_async_fifo``, 16 entries of 4 bits
   * - releases
     - sys, core
     - ``sys_async_fifo``, 16 entries of 4 bits
   * - handover holds and their sight
     - core and bx, each other
     - two flip-flops (``evb_reset_hold``)
   * - sys reset mark
     - sys, core
     - asynchronous set of the mark, two flip-flops without reset into core
   * - core hold and mark, for ``EVB_STATUS``
     - core, sys
     - two flip-flops
   * - FIFO resets
     - the core or bx reset request from sys (verdicts), the sys reset
       (queue, releases), each side
     - asynchronous assertion, three-stage release (``sys_reset_sync``)
   * - busy, free count and slot states
     - core, sys
     - a copy taken every 16 core cycles with a toggle through two
       flip-flops. The copy is still for 177 ns, and the target takes it
       within three sys cycles of the toggle, so its routed delay must stay
       below 150 ns.
   * - busy threshold
     - sys, core
     - the same copy with a toggle, still for 128 ns, bound 90 ns
   * - counters
     - core and bx, sys
     - gray code through two flip-flops
   * - map and jet RAMs
     - core, sys
     - dual-clock block RAMs. Sys reads a slot only after its queue entry
       has crossed, which is after the last write of the slot, and core
       writes no slot that sys holds.
   * - accept pin
     - pin, bx
     - IDDRX1F, falling edge

Resources and timing
--------------------

``make synth-evb`` synthesizes the unit alone with ``synth_ecp5
-nowidelut`` and fails unless it uses 28 block RAMs (24 for the maps and 4
for the jet lists). The figures below are from commit ``24ca755``, which
holds the bank output registers of the map read, the slots of sys with the
handover register and the copy requests.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - Value
   * - LUT4, CCU2C
     - 2,630, 129
   * - flip-flops
     - 2,089
   * - DP16KD
     - 28
   * - DPR16X4
     - 33
   * - IDDRX1F
     - 1

Each part synthesized alone as its own top, on an earlier state of the unit
with 2,554 LUT4 in all and without the 432 bank output registers of the map
read, gives the split below. The FIFOs, the reset holds and the crossings take the rest.

.. list-table::
   :header-rows: 1
   :widths: 18 14 10 58

   * - Part
     - LUT4
     - FF
     - Main contents
   * - ``evb_core``
     - 1,438
     - 279
     - the map write, where each of the twelve bank inputs selects from up
       to three tower triples, the slot states, the tags and the list copy
   * - ``evb_bx``
     - 486
     - 132
     - eight window entries with their end compares
   * - ``evb_sys``
     - 360
     - 75
     - the register read and the shared gray decoder
   * - ``evb_memory``
     - 178
     - 180
     - the read address of the map, the bank reads and the OR of the map read

``make ooc-evb`` places and routes the unit alone with nextpnr-ecp5
``--out-of-context --placer static``, the core clock at 120 MHz, sys at
166 MHz and bx at 53.4 MHz, a third above their frequencies. The accept
input cell becomes fabric registers there, because an out-of-context run
has no pads. ``OOC_EVB_SEED`` sets the placer seed. After packing the unit
takes 3,175 TRELLIS_COMB and 2,091 flip-flops. The runs below are on commit
``24ca755`` and took about 57 s each.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Seed
     - core (120 MHz)
     - sys (166 MHz)
     - bx (53.4 MHz)
   * - 1
     - 145.5, pass
     - 192.0, pass
     - 102.0, pass
   * - 2
     - 144.7, pass
     - 177.6, pass
     - 102.8, pass
   * - 3
     - 137.0, pass
     - 188.4, pass
     - 101.1, pass

The worst core path on every seed is the count of free slots, from a slot
register through the free mask and the carry chain into ``free_count``
(7.30 ns on seed 3, 4.96 ns of it routing), 1.03 ns inside the 120 MHz
target. The worst sys path runs from a map block RAM output into its bank
register on seeds 1 and 2 (5.63 ns on seed 2), and through the gray decode of
the register read into ``reg_rdata`` on seed 3 (5.31 ns).

Each map bank output is registered before the banks are ORed, because the
block RAM output takes 4.26 ns without its own output register, which
Yosys does not use. With the OR of four banks in that cycle, the LUT had to
collect outputs of block RAMs up to 12 columns apart, and sys missed
166 MHz on seed 3 (163.7 MHz on ``ba9c1fa``). The register costs 432
flip-flops and one cycle of map read latency. On ``3617292``, before the
handover register, the worst sys path was the gray decode of the register
read on seeds 1 and 2, and a block RAM output into its bank register
(5.20 ns) on seed 3. The run record Event buffer out
of context gives the paths before and after.

Verification
------------

``make unit-evb`` runs ``tb_event_buffer`` in Verilator and in Icarus. The
testbench puts the decision output between the core and bx parts, as the top
level does, drives the column stream, the list port and the frame
information, plays the central trigger at the decision pins and a readout on
the sys ports, and reads the registers. Frame contents come from a hash of
the frame number, so every word read back is compared with the frame sent.
The clock periods are slightly off their ratios, so the phases drift.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Step
     - What it checks
   * - 16 frames of 56 jets, readout stopped
     - all 16 slots queued, busy at the pins from the tenth frame (free
       count below 6), every jet word, both information words and all 683
       map words of each slot read back exactly two cycles (jets) and three
       cycles (maps) after the address
   * - a frame with the buffer full
     - not stored, driven with busy, its accept counted in ``EVB_LOST``
   * - busy threshold
     - reset value 6, 18 refused, 17 busy with every slot free, 16 not
   * - windows at *A* = 5 and 128
     - accepts in the window read out, one crossing early or late and in a
       free crossing counted as unmatched, no accept frees the slot
   * - latency cut from 100 to 1, two windows in one crossing
     - both accepted frames read in decision order, the accept goes to the
       older frame and the newer one is freed
   * - a 1-jet list 3 to 64 core cycles after a 56-jet list, and lists of
       56, 1 and 20 jets 3 cycles apart from each frame slot, at *A* = 1
     - every list copied in full with its own word 57, although the verdicts
       come while copies run or wait
   * - late and unstamped decisions
     - slots freed, accepts at their crossings unmatched
   * - five decisions waiting in the decision FIFO, targets 600 crossings
       ahead
     - the fifth refused, its slot free in the core cycle after the write,
       ``DECISION_LOST`` up by one, the other four driven and read out
   * - bx reset starting 4 core cycles before a decision write to 4 after
       it, one run per cycle
     - the write refused when the reset starts before it and taken
       otherwise, a refused slot free in the core cycle after the write,
       every slot free during the reset, ``DECISION_LOST`` up by exactly one,
       and all 16 slots free at idle after each reset
   * - each domain reset in each slot state
     - the outcome of the protocol model's table for all 15 cases, then
       frames stored and read back after the reset. A slot queued or being
       read stays with sys through the core reset and is read out in full.
   * - one-cycle core reset during a readout, with the sys clock stopped
     - core leaves its reset without waiting for sys, and the slot is read
       out in full
   * - core reset with the core clock stopped, 14 slots with sys and one
       of them being read
     - ``EVB_STATUS`` bit 9 set during the reset, three slots read in full
       and released while core has no clock, after the reset 11 slots with
       sys, 5 free and busy set, then all 14 read out in full, every slot
       free and busy clear
   * - EB-sys-reset-in-core-reset
     - a one-cycle sys reset while core is in reset with its clock stopped.
       No queue entry is left, ``EVB_STATUS`` bits 9 and 10 are set, and
       once the clock returns bit 10 clears and every slot is free.
   * - EB-handover-in-core-reset, a core reset starting 0 to 12 core cycles
       after an accept verdict, one run per cycle
     - each slot either with sys and read out in full or free, both
       outcomes seen (7 of 13 kept)
   * - a one-cycle sys reset starting 0 to 12 core cycles after an accept
       verdict
     - each slot either queued and read out in full or free, never with sys
       and not queued
   * - EB-split-window, EB-readout-order, EB-core-reset-queued,
       EB-core-reset-readout, EB-sys-reset, EB-bx-reset,
       EB-bx-keeps-window, EB-decision-during-bx-reset, EB-write-address,
       EB-refused-decision
     - the expected results of the protocol model's cases
   * - counter decode
     - counts forced to use every bit read back through the registers

Monitors check throughout that core and bx leave their handover resets only
after the other has seen them, that every slot taken or released by the
readout is one that sys holds, and that core writes no map or jet word into a
slot that sys holds, word 56 of the handover excepted. At the end of each
step every slot must be free and ``EVB_ERRORS`` zero.

The testbench of the commit that made slots that are queued or read belong
to sys fails on the RTL before it, in Icarus, with 29 errors shown and a
time-out. The first is ``slot states 00000000 after the core reset`` with a
slot queued, followed by ``release of slot 0 in state 0`` after a core reset
during a readout.

``make mutants-evb`` (outside CI) plants each fault of
``tb/unit/evb/evb_mutants.py`` in a copy of the unit and the decision output
and requires the testbench to fail. The faults are eleven rejected designs
of the slot handover and fourteen faults of the map and jet paths, the
window, the counters and busy. The testbench caught all 25 in 219 s with two
runs at a time, on the sources of the commit that made queued and read slots
belong to sys, each by a failed check of its own area (a wrong map or jet
word, a slot left in a state, a count, or a monitor). A core reset that
frees the slots of sys fails the first core reset with a slot queued, a
handover that a core reset splits fails the handover sweep at offset 6, and
a sys reset seen only while it lasts leaves ``EVB_STATUS`` bit 10 set after
the core clock returns. A refused decision that leaves its slot waiting fails the
full-FIFO step and every refused write of the bx reset sweep, and a
``DECISION_LOST`` that misses a write in the cycle of a bx reset fails the
sweep at offset 0. The newer window taking the accept when two end in one
crossing fails the step of that name.

Three faults of the list copy were added with the copy requests: a copy that
restarts when a new list comes, a waiting copy that takes the newest stamp,
and a verdict that acts between two copies. On commit ``24ca755`` the
testbench caught all 28 faults in 595 s with three runs at a time. The three
new ones fail on a wrong jet word, a wrong word 57 and a copy write into a
slot that sys holds.

Not covered here: the unit inside ``jet_top``, the real merge list port and
the readout, which the top-level testbench must check once the unit is wired.
