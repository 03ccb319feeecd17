Lane receivers and deskew
=========================

Each side of the die has one ``lane_side``: sixteen lane receivers on the
sclk of that side, one trainer shared by them, the crossing-count transfer of
that side and sixteen lane FIFOs into the core domain. One ``deskew`` in the core domain reads the 32
FIFOs in lock step and gives the deskewed slot interface of
`Data formats and unit interfaces <../formats.rst>`_. ``bx_counter`` in the
bx domain counts the crossings and launches the two strobes that the
transfer measures. The rules that these units follow are set in the
specification (sections Lanes and training, Deskew and Fixed latency). This
note gives the implementation, its constants and its limits.

Lane receiver
-------------

The pad feeds a DELAYF, whose output feeds an IDDRX2F on the edge clock and
sclk of the side. The IDDRX2F gives four bits per sclk cycle, Q0 first. The
receiver shifts them into a 15-bit history, newest bit at index 0.

In every cycle the receiver compares the four 12-bit words whose last bit
came in that cycle with the idle word and the header. A word is named by its
offset, 4 x word phase + age of its last bit (0 to 11), so each offset is
compared once per crossing. Each offset keeps its last four idle compares,
and a boundary at an offset is the header after four idle words at that
offset. The compares of the three phases are kept in three groups that rotate
every cycle, so the group of the coming phase is always in the same registers
and needs no multiplexer. This relies on the word phase stepping every cycle.

A tracker follows one offset, the bit slip, and numbers the words after a
boundary as slots 0 to 67. It checks the CRC over slots 0 to 66 and writes
every slot into the lane FIFO. Slots 68 to 71 must be idle words, and after
them each word must be an idle word or a header with its boundary. Any other
word, or a boundary at another offset after slot 67, is a corrupted boundary.
The slot is counted by a 7-bit LFSR with four decoded flags (data, last data
word, idles, after the CRC), and the LFSR stops at slot 71, after which the
flags no longer change. The CRC word is run through the CRC register as well,
and the frame is good when the register is then zero.

The word at the slip offset is built from the newest nibble of the history
and the two nibbles before it, because the history moves by one nibble per
cycle. At a first boundary the nibble is selected with the new slip at once,
so the first data word, three cycles later, is whole.

The CRC register takes that newest nibble in every cycle from the one after
the header to the cycle of the CRC word, four bits at a time and most
significant first, which gives the same value as one 12-bit step per word
because the data words follow each other every third cycle without a gap.
The four-bit step costs about a third of the 12-bit one. The register has no
reset, because every header loads it before the first data word, and the
result is used only in the cycle of the CRC word.

A word is written to the FIFO three cycles after the cycle in which its last
bit enters the history. Bits enter four at a time, so the delay from the pins
to the FIFO differs between lanes by less than one sclk cycle.

Training
~~~~~~~~

Training follows the specification. One ``lane_trainer`` per side trains the
16 lanes of the side together. It visits one lane per sclk cycle in a fixed
sweep, so every lane is visited once every 16 cycles. Each lane keeps only
the logic that runs on every word (gearbox, boundary detection, tracker, CRC
and FIFO entry), its training state and tap in registers written by the
trainer, and three event flags (boundary found, corrupted boundary, CRC
error). A flag is set by the lane and cleared in the cycle in which the
trainer reads it, so an event is never lost and is counted exactly once.

A visit takes three cycles. The record of the lane is read from distributed
RAM together with its flags, the dwell figures and counts are worked out, and
the next record is passed to the lane. The record is written back to the RAM
one cycle later, with the retrain count added then, so that the next-state
decision does not run into the RAM write. The sweep comes back to the lane
13 cycles after that write at the earliest. The record holds:

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - Field
     - Bits
     - Meaning
   * - ``state``
     - 3
     - training state (table below)
   * - ``tap``, ``target``
     - 7 + 7
     - current DELAYF tap and the tap being moved to
   * - ``dwell_frames``, ``dwell_quiet``, ``dwell_bad``
     - 8 + 5 + 1
     - boundaries, quiet visits and a corrupted boundary in this dwell
   * - ``run_first``, ``run_length``, ``best_length``
     - 7 + 7 + 7
     - the current run of stable taps and the widest so far
   * - ``window_first``, ``window_last``
     - 7 + 7
     - the chosen window
   * - ``to_acquire``
     - 1
     - the move goes to the middle of the window
   * - ``crc_errors``, ``frames``, ``losses``
     - 16 + 16 + 16
     - the counters of the status registers
   * - ``retrains``, ``missed``
     - 16 + 16
     - the counters of the monitor registers

The RAM cannot be reset, so a bit per lane marks a record that has not been
written since the sclk reset, and such a record reads as zero (state off,
counts zero). The trainer looks this bit up for the next lane of the sweep
one cycle ahead, because the lookup drives the clear of the whole record.
The implementation adds these details to the specification:

* The trainer moves the DELAYF by one tap per visit. After the last move the
  lane spends one visit in move and one in settle, at least 16 cycles, with
  the tracker cleared, so bits sampled during a tap move are never judged.
* A dwell ends as stable after the number of boundaries in the frames-per-tap
  register, all at the first offset found and none corrupted. It ends as
  unstable at the first corrupted boundary, or after 24 visits without a
  boundary (384 sclk cycles, 128 crossings). Status reads delay the sweep by
  one cycle each, which can only lengthen this time. Training therefore needs
  a frame at least every 128 crossings.
* After the scan the trainer moves the lane to the middle tap and waits for
  one boundary (state 5), then takes its offset as the bit slip. If the
  boundary does not come within 24 visits, or is corrupted, the scan starts
  again. While in state 5 the lane already writes the frame that follows the
  boundary, so the first frame is whole even though the trainer sees the
  boundary up to about 20 cycles later.
* When a corrupted boundary and a found boundary reach the trainer in the same
  visit, state 5 starts the scan again, and an aligned lane counts the frame
  and the loss and retrains.
* A retrain request is held until the lane is visited. A lane that is
  disabled goes to state 0 at its next visit.
* The lane itself stops tracking and writing, and goes down, in the cycle in
  which its retrain bit is written or its enable bit is cleared. It stays
  stopped until the trainer writes it a state that does not track, so a
  visit already in the trainer pipeline cannot start it again. Without this,
  the lanes of a side stopped one sclk cycle apart as the trainer reached
  them, the deskew stalled on each group of lanes that ran dry at the same
  slot, and each stall lasted its 12-cycle time-out. A retrain of every lane
  during a frame full of idle rotations then put column 63 of that frame 124.6
  crossings after its header left the front end, against about 75 for the
  other frames, and its decision was late.
* DIRECTION 0 of the DELAYF adds delay. The trainer counts the tap of every
  lane.

.. list-table::
   :header-rows: 1
   :widths: 10 18 72

   * - State
     - Name
     - Meaning
   * - 0
     - off
     - lane disabled, tap held at 0
   * - 1
     - start
     - tap loaded to 0, window cleared
   * - 2
     - settle
     - one visit (16 cycles) after a move
   * - 3
     - dwell
     - watching one tap
   * - 4
     - move
     - one MOVE pulse per visit towards the target tap
   * - 5
     - acquire
     - at the middle tap, waiting for a boundary
   * - 6
     - locked
     - aligned, writing frames (the lane is up)
   * - 7
     - pick
     - choosing the middle of the widest window

Lane FIFO entry
~~~~~~~~~~~~~~~

The FIFO is 16 entries of 20 bits in distributed RAM (5 DPR16X4), with gray
pointers through two flops each way. Each pointer is kept as a 5-bit gray
count only. The RAM address is bit 3 of the binary count (gray bits 4 and 3
XORed) beside gray bits 2 to 0, which takes 16 different values over any 16
successive counts, so the write and read sides agree on every word without
a binary counter. Both sides of the FIFO are held in reset while the side or
core is requested to reset (``fifo_reset_request``, a register in sys),
asserted at once and released on each side's own clock, so both pointers are
cleared together. The lanes of a group of four share one synchronizer on each
side.

The read side keeps its head word and valid flag in registers. The FIFO loads
the next word from its RAM into the head when the head is empty or is being
read, so a word reaches the head one core cycle after its write pointer has
passed the synchronizer. The deskew registers its reads, and the FIFO takes a
read one cycle after the deskew decided it. A read therefore replaces the head
two cycles after the decision, and the deskew masks the head of a lane in the
cycle after it read it. ``more`` compares the two pointer registers of the
read side and tells the deskew whether a head that it reads now will be
replaced at once. The deskew uses it to register its readiness one cycle
ahead, so that the FIFO flags of both sides stay off its wide issue logic.

.. list-table::
   :header-rows: 1
   :widths: 12 36 24 28

   * - Bits
     - Header entry (slot 0)
     - Slot 1
     - Other entries
   * - 19
     - 1, start of frame
     - 0
     - 0
   * - 18
     - transfer done when the header was taken
     - DELAYF tap, bit 6
     - CRC error (slot 67 only)
   * - 17:16
     - age of the header (bit slip, bits 1:0)
     - DELAYF tap, bits 5:4
     - 0
   * - 15:12
     - sclk bit time of the cycle that held the header, bits 15:12
     - DELAYF tap, bits 3:0
     - 0
   * - 11:0
     - sclk bit time, bits 11:0
     - bunch counter
     - word

The deskew gives the header word for slot 0 itself, so the header entry can
carry the arrival data in place of the word. The tap does not fit beside it
and goes with the bunch counter in slot 1. The tap is held while a lane is in
states 5 and 6, so both entries belong to the same tap, and a lane measures a
latency only when it delivers slot 1 (see Frame stamp in the specification).

Crossing-count transfer
-----------------------

``crossing_transfer`` runs on sclk. It keeps a free-running word phase (0 to
2) and a bit time ``T``, which counts 4 bits per sclk cycle modulo 42,768
(12 x 3564). Once loaded, ``T`` is 12 x crossing + the position in bits of
the cycle's rising edge within the crossing.

The strobe from ``bx_clk`` and the strobe from ``bx_quarter_clk`` are each
sampled on both sclk edges and retimed through two further flops, and the
located transition passes one more register before the state machine. The four
samples of a cycle are, in time order, the quarter strobe at the rising edge,
the strobe at the rising edge, the quarter strobe at the falling edge and the
strobe at the falling edge. The quarter strobe at an edge shows the strobe
2.08 ns before that edge, so the four samples are points 2.08 ns apart.
Point *p* = 4 x phase + sample index numbers the twelve points of a crossing.

The capture point is the first real sclk edge at least two points after the
located point *p*, which gives the bx count capture and the value loaded
into ``T``:

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - *p* mod 4
     - Capture point
     - Edge
     - ``T`` of the capture cycle
   * - 0
     - *p* + 3
     - falling
     - 12 *K* + 1
   * - 1
     - *p* + 2
     - falling
     - 12 *K* + 0
   * - 2
     - *p* + 3
     - rising, next cycle
     - 12 *K* + 3
   * - 3
     - *p* + 2
     - rising, next cycle
     - 12 *K* + 2

*K* is the captured bx count. ``T`` is written two cycles after the state
machine sees the capture, with the value for six cycles after the capture
cycle (12 *K* + offset + 24, modulo 42,768). In later crossings the transfer reruns when the
first new point lies at the capture point or up to five points after it,
when four sclk cycles pass without a transition, or when the count taken at
the capture point differs from the expected one. The bx count and both
strobes change on the same bx edge, and the capture point is at least 4.16 ns
after it and at least 16 ns before the next. These paths are not timed by
nextpnr, so the crossing report must show that the routed skew of
``bx_count`` and the strobes into each side stays below 2 ns.

Stamp arithmetic
----------------

The deskew computes the arrival of every lane from its header entry and the
tap of its slot 1, in sixteenths of a bit, one lane every second cycle after
slot 1:

.. code-block:: text

   bits    = (T + 800 - age) mod 42768
   arrival = (16 x bits - round(tap x tap_step x 16 / 2079.175)) mod 684288
   L       = (arrival - 192 x bunch_counter) mod 684288

``age`` is the low two bits of the slip, the age of the header's last bit in
the history. The constant 800 is the 804 bits from the end of the header to
the end of the CRC word, less 4 bits for the pipeline from the pins to the
history. That pipeline places the newest history bit of a cycle 5 bits before
the cycle's rising edge, and the end of a bit half a bit after its sampling
point, which is the centre of the eye after training. The boundary estimate
lies half a point before the located point. The tap term is computed as
``(tap x tap_step x 504) >> 16``. Its scale is 0.06 percent below the exact
one and it truncates to sixteenths, so it is at most 0.07 bit short.

The keep rule compares the measured *L* with the stored one within 32
sixteenths (2 bits) either way, modulo 684,288. A measurement waits as pending
until the CRC word of its frame has been checked, and the next frame's sweep
stores it. The maximum of a frame does not wait for that. Each lane that the
sweep measures enters it with the value that the keep rule gives in this
frame, which is the measured *L* when the lane has no stored latency or when
the measurement replaces it, and the stored latency otherwise. A lane that
the sweep does not measure enters with its stored latency, if it has one. A
lane that joins late therefore sets the stamp of the first frame in which it
is measured, with a CRC error too. The choice is made at the register of
stage 7 from the keep-rule compare of stage 6, so the running maximum keeps
its two cycles per lane. The largest latency is taken modulo the orbit (a
later latency is one less than half an orbit ahead), and the stamp is
``(bunch_counter + floor(max / 192)) mod 3564``.

The stamp is valid when a lane has a stored latency and every lane that is
in the frame at slot 1 with the frame's bunch counter has a stored latency or
a transfer that was done at its header. A lane with neither has no arrival,
and its last word can come after the stamp of the other lanes. The test is
one AND-OR over the 32 lanes, registered while the sweep drains.

The stamp also needs a confirmed bunch counter. Beside the keep-rule compare,
stage 6 compares the same difference with half a crossing (96 sixteenths),
and ``confirmed`` is set when a lane with an arrival and a stored latency
falls inside it. A counter that is wrong by *d* crossings moves the *L* of
every lane that carries it by 192 *d* sixteenths, so only a right counter is
confirmed while the stored latencies belong to right counters. The 2-bit
``unconfirmed_run`` counts the unconfirmed frames of a run. When the sweep
has drained, ``DONE`` acts on the frame's pending measurements:

* a confirmed frame keeps them, sets ``established`` and clears
  ``unconfirmed_run``,
* an unconfirmed frame with ``established`` set and ``unconfirmed_run``
  below 3 drops them (``pending_replace`` is cleared) and adds one to
  ``unconfirmed_run``,
* any other unconfirmed frame, which is the fourth of a run or comes before
  the latencies are established, clears ``latency_has``, ``established``
  and ``unconfirmed_run``, so that only its own measurements are stored when
  the next sweep commits them.

A frame without a majority, and a frame whose read overlaps a clear
(``clear_seen``), has no pending measurement and changes neither flag nor
the run. ``latency_clear`` and a write to ``DESKEW_LATENCY_CLEAR`` clear
``established`` and ``unconfirmed_run`` with the stored latencies.

Guard band
~~~~~~~~~~

The measured arrival has three errors. The strobe transition is located to
one point, which puts the estimated crossing edge up to half a bit from the
real one. The sampling point sits in the middle of the measured window, whose
edges are known to one scan step (25 ps in operation, 200 ps in the unit
test). The clock paths to the IDDRX2F and to the strobe samplers differ by a
fixed delay (100 ps in the models). ``tb_lane`` compares the stored latency of
every lane with the true arrival. The first row below comes from the full
run with ``+right_delay=0 +phase_l=0``, the other two from the runs of
``make unit-lane``. The largest error is 0.67 bit against the test's limit of
0.75 bit.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Run
     - Smallest error (bits)
     - Largest error (bits)
   * - right PLL 0 ps, both dividers on their first edge
     - +0.30
     - +0.67
   * - right PLL 3.3 ns, left divider on its second edge
     - -0.16
     - +0.64
   * - right PLL 11 ns, right divider on its second edge
     - +0.05
     - +0.58

A stamp is exact when the arrival of the latest lane lies more than 1 bit
from a crossing edge. Within 1 bit it may name either neighbouring crossing,
and it stays on the same side until a stored latency changes.

Deskew
------

The deskew reads the FIFOs in three states.

1. Wait. It drops every entry that is not a header. The first header at the
   head of any FIFO opens the window.
2. Window. It keeps dropping non-header entries of the other lanes. The
   window closes when every lane that is up shows a header, or 12 core cycles
   (``DESKEW_WINDOW``) after it opened. The lanes that are up and show a header form the frame.
   If fewer than half of the lanes that are up are in it, the headers are
   dropped and the deskew waits again, so one lane that runs far ahead
   cannot take the frame.
3. Read. It reads one entry from every lane in the frame when all of them
   hold one, at most every second cycle, and gives it as the next slot. A lane
   that stalls for the time-out (6 cycles at reset) at one slot, or shows a
   header before slot 67, leaves the frame. A lane that stalls while it is down leaves at once,
   because lanes that go down together still run dry at different slots when
   their skews differ, and each would otherwise cost a time-out of its own.
   Lanes outside the frame drop their entries, and also their headers up to
   slot 55, because a header that early belongs to the frame being read.
   Slot 67 waits for the stamp.

The window registers its lanes when it ends and counts them in the next
cycle, and closes in the cycle after that. This adds two cycles after the last
header but leaves the lanes that it takes as they were, and reads make the
two cycles up within a few slots. Reads of dropped entries are registered like the others, so a lane
outside the frame drops one entry every second cycle, faster than its FIFO
fills.

The deskew keeps the pace of the frame in ``behind``, the number of quarter
cycles by which the read lags the due time of its slot. It grows by 4 in each
cycle and falls by 9 at each read. Once it reaches four times the time-out,
every lane that stalls leaves at once. A lane that stops writing therefore
costs one time-out, and a second one later in the same frame costs only what
the first left unused. ``overdue`` is compared for each of the three ways in
which ``behind`` can step, before the read of the cycle is known, so that no
adder sits between the issue and that register.

``behind`` keeps counting between frames, and ``carried`` holds it less the
four slots 68 to 71, which is the pace of the frame before carried on to slot
0 of the next. When the window closes, two cycles before the first read, the
start of the pace is worked out from three values:

* the age of the last header, which is zero when every lane showed its header
  and positive when the window ran out,
* the age of the last header of a lane that did not leave the frame before,
* ``carried``.

A held frame starts its pace from the last header, or earlier if
``carried`` says so. Any other frame starts it in the same way, but no
earlier than the last header of a lane that stayed. The frame is held when
the headers that show two cycles after the read of slot 67, the first cycle
in which a replaced head can show, cover every lane of the new frame except
the lanes that left the frame before. The compares run while the window
closes, so the first read takes its pace from a register.

The FIFO of a lane sees its header between 0 and 1 sclk cycle after the
fixed pipeline, and the gray-pointer synchronizer adds up to one core cycle.
Two headers that reach the pins 4 crossings apart therefore appear at most
4.77 crossings (10.7 core cycles) apart, and the 12-cycle window always takes
both. A lane whose header reaches its pins more than about 7.3 crossings after
the first is always missing. The specification's bound of 5 crossings cannot
be met with a window on FIFO arrival, and needs a filter on the arrival times
of the header entries.

The bunch counter of the frame is formed bit by bit from the lanes read at
slot 1 (``in_bunch``): a bit is set when more than half of these lanes have it
set. The bunch words are kept with zeros for the lanes not read, so that the
bits are counted straight from their flip-flops. In the cycle after the read
of slot 1 (``TALLY``) the deskew counts, for each of the 12 bits, the lanes
that have it set, and counts the lanes read. In the next cycle
(``MAJORITY``) it compares each count with half of the lanes, keeps the
result as ``bunch_ref`` and gives slot 1 with it in the word of lane 0 and
zeros in the others. The OR over the lanes that the calibration forms is then
the bunch counter of the frame. In the cycle after that (``COMPARE``) every
lane is compared with ``bunch_ref``, and slot 2 is read in the next cycle at
the earliest, 4 cycles after slot 1 was read. The wait does not depend on the
counters that the lanes carry, so the pace of the frame and the FIFO depths
are the same whatever the lanes carry. When more than half of the lanes carry
one counter, each of its bits is set in more than half of the lanes, so
``bunch_ref`` is that counter whichever lanes carry it.

The sweep counts the lanes that carry ``bunch_ref`` and sets ``agreed`` when
they are more than half of the lanes read at slot 1 and ``bunch_ref`` is
below 3564. A counter beyond the orbit would give latencies outside 0 to
684,287, which the circular compares of the keep rule and the confirmation
cannot judge. Without it, the stamp is
not valid and no latency of the frame is kept. The count is spread over
three sweep cycles (``agree_quads``, ``agree_count``, ``agreed``), because a
count of 32 lanes and its compare in one cycle was the worst core path out
of context. ``agreed`` is set in the fourth sweep cycle, and the first lane
reaches the keep stage eight cycles after the sweep starts.

A lane with another bunch counter gives zeros from slot 2 on. The lane error mask at slot 67 is
the set of lanes outside the frame, with a CRC error, or with another bunch
counter.

A frame whose read overlaps ``latency_clear`` (the bx reset seen in core) is
given no valid stamp, and its measurements are not kept as pending. Its
arrival times were taken in the crossing count before the reset, so neither
can be trusted, and the decision output relies on the first frame after a bx
reset being unstamped. A write to ``DESKEW_LATENCY_CLEAR`` during the read
is treated in the same way, because the frame's sweep would compare some
lanes with the latencies from before the clear and others with none.

Ports
-----

``lane_side`` (parameter ``SIDE``, 0 for the left side and 1 for the right):

.. list-table::
   :header-rows: 1
   :widths: 36 8 14 42

   * - Port
     - Dir
     - Domain
     - Meaning
   * - ``lane_pad[15:0]``
     - in
     - pins
     - lane inputs, lane 16 x ``SIDE`` + *n* on bit *n*
   * - ``eclk``, ``sclk``
     - in
     - 
     - edge clock and divided clock of the side
   * - ``sclk_rst``
     - in
     - sclk
     - reset of the side, which leaves the side's logic two sclk edges after
       its release (reset tree below), so the register bus takes requests
       from the third edge on
   * - ``fifo_reset_request``
     - in
     - sys
     - register, set while the side or core is requested to reset, for the
       reset synchronizers of both sides of the lane FIFOs
   * - ``strobe``, ``strobe_quarter``, ``bx_count[11:0]``
     - in
     - bx
     - from ``bx_counter``
   * - ``transfer_done``
     - out
     - sclk
     - crossing count loaded and checked
   * - ``reg_req``, ``reg_we``, ``reg_addr[15:0]``, ``reg_wdata[31:0]``
     - in
     - sclk
     - register bus, answered in 3 cycles
   * - ``reg_ack``, ``reg_rdata[31:0]``, ``reg_err``
     - out
     - sclk
     - register bus
   * - ``core_clk``, ``core_rst``
     - in
     - core
     - synchronizers of ``lane_up``
   * - ``fifo_read[15:0]``
     - in
     - core
     - pop the head of lane *n*
   * - ``fifo_valid[15:0]``, ``fifo_data[319:0]``
     - out
     - core
     - head of lane *n* in ``fifo_data[20n +: 20]``
   * - ``lane_up[15:0]``
     - out
     - core
     - lane aligned, through a two-flop synchronizer

``deskew``:

.. list-table::
   :header-rows: 1
   :widths: 40 8 52

   * - Port
     - Dir
     - Meaning
   * - ``clk``, ``rst``
     - in
     - core clock and reset
   * - ``latency_clear``
     - in
     - level, clears the stored latencies (wire the bx reset, synchronized
       into core, here)
   * - ``lane_up[31:0]``, ``fifo_valid[31:0]``, ``fifo_data[639:0]``
     - in
     - from both ``lane_side`` instances, left in the low half
   * - ``fifo_read[31:0]``
     - out
     - to both ``lane_side`` instances
   * - ``slot_valid``, ``slot[6:0]``, ``slot_word[383:0]``
     - out
     - deskewed slots, lane *n* in ``slot_word[12n +: 12]``, valid only
       in the cycle of ``slot_valid``. ``slot_word`` has no reset and holds
       stale data outside that cycle
   * - ``status_lane_error[31:0]``, ``status_mismatch``,
       ``status_stamp[11:0]``, ``status_stamp_valid``
     - out
     - frame status, valid in the cycle of slot 67 and held until the next
   * - ``reg_req`` ... ``reg_err``
     - 
     - core register bus, answered in one cycle

``bx_counter``:

.. list-table::
   :header-rows: 1
   :widths: 40 8 52

   * - Port
     - Dir
     - Meaning
   * - ``bx_clk``, ``bx_rst``, ``bx_quarter_clk``
     - in
     - bunch clock, its reset, and the clock 2.08 ns later
   * - ``bx_count[11:0]``
     - out
     - crossing 0 to 3563
   * - ``strobe``, ``strobe_quarter``
     - out
     - toggle every crossing, the second from ``bx_quarter_clk``

Registers
---------

The registers are listed in ``doc/registers/lane.csv`` and in the register
map. The tap step used by the stamp is a deskew register (``0x5002``),
because only the deskew uses it.

Each lane also has three monitor words at ``0x50`` + 4 *n* of its side. The
retrain count goes up whenever the trainer sends the lane back to the start
of a scan, except from the off state, so the first training after a reset or
an enable is not counted. A loss of alignment is counted in both the losses
and the retrains. The missed count goes up when a lane that has written the
header of a frame to its FIFO stops before the CRC word, by a retrain or a
disable, because the deskew then lacks the rest of that frame. The lane
holds that event as a flag until its next visit, like the CRC error. The
window word repeats the tap and the bit slip beside the window width, which
is last less first plus one, or 0 while no window is chosen. Frames that a
lane misses while it is down, and the lane error mask of each frame, are seen
only by the deskew.

A side answers in three cycles. In the first it reads the record of the
addressed lane from the trainer RAM, which holds the trainer sweep for that
cycle, and the slip from the lane itself. The lane status and the three
counters are therefore a snapshot that can lag the lane by one visit. The
lane number is worked out when the request is taken, and the record is held
as it leaves the RAM. The status, monitor and window words are formed from
the held record in the answer cycle, because any logic between the RAM and
the held register put the read on the slowest sclk path of the side. Writes
to the four settings (enable, retrain, frames per tap, scan step) are decoded
in the first cycle and take effect in the third, as before. The enable and
retrain bits now also reach every lane receiver directly, and the decode in
the third cycle had become the slowest sclk path of the side (157.5 MHz).

The enable bits, frames per tap and scan step have no reset. They take their
values at configuration and keep them through a reset of the side. The
decoded write is reset, so a write that is still in the pipeline when the
side enters reset is dropped, and its access is answered with an error by the
bridge.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Reset
     - Effect
   * - ``sclk_l`` or ``sclk_r``
     - The lanes of that side retrain with the settings as written. The
       lane records, counters, up and overflow bits start from zero. The
       FIFOs of that side are emptied on both sides. The transfer of that
       side reruns. Stored latencies are kept.
   * - core
     - All FIFOs are emptied on both sides, the deskew restarts and the
       stored latencies are cleared. The lanes stay aligned.
   * - bx
     - The strobes stop, so both transfers rerun. ``latency_clear`` must
       follow the bx reset.

Each side repeats its ``sclk_rst`` in a reset tree of five branches
(``side_tree``). Branches 0 to 3 reset the receivers of four lanes each
(branch *k* those of lanes 4\ *k* to 4\ *k* + 3), and
branch 4 resets the transfer, the trainer and the side's registers. Every branch asserts with ``sclk_rst`` and releases
two sclk cycles after it, so the receivers, the trainer and the transfer
leave reset in the same cycle. In the synthesized image of ``227608d`` each
lane branch has 275 users and branch 4 has 363 (run record Reset trees for
core and the lane sides). ``core_rst`` of a side is its own branch of
the core reset tree and resets the synchronizers of ``lane_up``. The deskew has another branch of that tree.

Timing and resources
--------------------

The figures come from ``make ooc-lane`` (default seed, sclk at 160 MHz, core
at 120 MHz) and ``make ooc-deskew`` (the deskew with its 32 FIFOs, seeds 1
and 2), for the receiver and the side on commit ``5486e06``, for the deskew
alone on ``035da6b`` and for the deskew with its FIFOs on ``ac39abf``. The
run record "Out-of-context area and timing of the lane receiver, one side and
the deskew" gives the commands, the parts of a side and the changes that
brought a side from 5,565 to 4,662 TRELLIS_COMB and the deskew from 4,258 to
4,101. The pace carried between frames (rule 5 of Deskew) added 297
TRELLIS_COMB and 97 flip-flops to the deskew with its FIFOs, which reached
126.29 and 133.49 MHz before it, and ``ooc-lane`` was not run again for it.
The stamp of a lane without a stored latency added 106 TRELLIS_COMB and 4
flip-flops. On ``293ac03``, before it, the deskew with its FIFOs took 6,229
TRELLIS_COMB and 4,795 flip-flops and reached 127.83 and 126.55 MHz. The
worst core path lies in the pace logic on both commits and both seeds, not in
the stamp.

.. list-table::
   :header-rows: 1
   :widths: 28 20 10 10 10 10 12

   * - Unit
     - Fmax (MHz)
     - LUT4
     - CCU2C
     - COMB
     - FF
     - DPR16X4
   * - ``lane_rx``
     - 213.49
     - 143
     - 0
     - 144
     - 198
     - 0
   * - ``lane_side``
     - 177.24 (sclk)
     - 3,604
     - 127
     - 4,662
     - 4,579
     - 117
   * - ``deskew``
     - 131.48
     - 3,235
     - 266
     - 4,101
     - 2,962
     - 30
   * - ``deskew`` with 32 FIFOs
     - 122.26 and 128.06 (core)
     - 4,413
     - 302
     - 6,335
     - 4,799
     - 190

About half of a side is its 16 receivers, at 143 LUT4 each. The largest parts
of the deskew are the bunch reference with its 32 compares, the fetch of
the swept lane's header fields, the read control of the 32 lanes and the slot
outputs, at 315 to 610 LUT4 each. The outputs, the compares and the
read control act on every lane in the same cycle, and the header fields of
all lanes arrive in one cycle and must be held for the sweep, so none of
them can be shared between lanes without adding cycles that the latency
budget does not hold.

Verification
------------

``make unit-lane`` runs the primitive model checks in Verilator and Icarus,
and three runs of ``tb_lane`` in Verilator. ``tb_lane`` builds both sides with
the PLL, divider and gearbox models, drives all 32 pins bit by bit with
frames encoded in the testbench from the link format, and checks every
deskewed slot, every error bit and every stamp against the true arrival at
the pins.

The testbench keeps its own stored latency per lane, as the true delay of
the lane's last word in the frame that set it, with the keep rule of 2 bits,
and clears it at a core or bx reset. The stamp of a frame is expected from
the latest of these, and of the true last words of the lanes measured in the
frame that have no stored latency or move by more than 2 bits. It must be
invalid when a lane in the frame has neither. A lane counts as measured when
the deskew read it at slot 1 (``in_bunch``) with its transfer done at its
header (``done_flag``) and the frame's bunch counter. Those two flags are
read from inside the deskew, so their own logic is checked only through the
data and error bits of each lane.

The testbench also confirms the counter of every frame as step 6 of Frame
stamp in the specification requires. It takes each measured delay against
the formed counter, so a counter *d* crossings ahead makes the delay *d*
crossings short. The counter is confirmed when a measured lane with a stored
latency lies within 6 bits of it. A frame with a majority but without that
must be unstamped, and it counts in a run that a confirmed frame, a reset
and a latency clear end. Once a confirmed frame has established the
latencies since the last reset or latency clear, the first three frames of a
run store nothing. The fourth, and every frame of a run before the
latencies are established, replaces every stored latency with its own
measurements and drops the establishment. Frames without a majority and
frames whose read overlaps a clear leave the run as it is.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Run
     - Content
   * - full
     - right PLL 3.3 ns late, left divider on its second edge, latest lane
       1.3 bits into its crossing: training, clean frames, CRC errors and a
       lane with a foreign bunch counter, the latest lane lost and retrained,
       a reset of ``sclk_r`` alone, of core alone and of bx alone in
       mid-traffic, a register access in the first cycle after each of the
       sclk and core resets, lanes 10 and 21 stopped from slots 20 and 45 of
       one frame, and the confirmation and relearn steps below
   * - short
     - right PLL 11 ns late, right divider on its second edge, latest lane
       11.6 bits into its crossing (inside the guard band): training, clean
       frames, a retrain of lanes 1 to 31 at once during a frame, lane 21
       stopped from slot 58 of a frame, and lanes 10 and 21 stopped from
       slots 20 and 45 of another, time-outs of 12 and 0 refused, lanes 21
       and 5 held at slots 66 and 67 of a frame and lanes 21, 5 and 9 at
       slots 61, 63 and 64 of the next, lane 5 held at slot 67 until the
       next window has closed, and three frames in a row with every counter
       2 crossings behind
   * - join
     - right PLL 6 ns late, both dividers on their second edge, lanes
       spread over 2 ns with the earliest 6 bits into its crossing: lane 31
       joins 4 crossings after the others without a stored latency by each
       of three routes. It trains last after a core reset, it has a CRC error
       in every frame up to the first after a core reset, and the right
       transfer finishes 2.5 frames after the left one after a bx reset (the
       testbench holds the right strobes). Lane 31 then retrains 3 crossings
       later, which replaces its latency, and the three routes run again 7
       crossings late with ``DESKEW_WINDOW`` at 20. Each route must give a
       frame stamped by lane 31 in the frame that measured it, and the
       transfer route a frame left unstamped. The retrain must change the
       latency register of lane 31 alone, by 36 bits within 1.5 bits, and
       every frame from the first that reads lane 31 must be stamped 3
       crossings later than before.

The full and short runs read the monitor words. The window word of every lane must match
its status word. In the full run only lane 5, the lane that is lost, may add
to its retrain count on the left side. In the short run every lane but lane
0 must add at least one retrain, and each lane whose pins were more than
150 ns inside a frame when the retrain was written must add exactly one
missed frame, while a lane outside a frame adds none. In the run of the commit
that added the monitors, the retrain cut 31 lanes inside a frame. Three
planted faults were run once by hand, each with the short run, and each
failed: retrains never counted (31 failures), the missed flag never set (31
failures) and the window width one too small (32 failures).

All runs use 2 frames per tap and a scan step of 8, drifting phases (300 ps)
on every fourth lane and towers full of idle rotations in every third frame.
The full and short runs also have skew at the limit (4 crossings less 0.4 ns)
and a lane 2.5 crossings late.
In every checked frame exactly one lane, or none for bunch counter 0, may
carry a word in slot 1, and slot 67 must leave the deskew less than 9
crossings after the last CRC bit of the latest lane reaches its pins. That is
the pace bound of slot 67, one time-out and a cycle after its due time, which
a clean frame meets about 4 cycles early.

A lane is stopped by holding off its FIFO writes while it stays up, which is
what a lane that stops delivering in mid-frame looks like to the deskew. It
writes again after slot 67 of that frame. A lane is held by hiding its FIFO
from the deskew for 10 cycles, or 16 and 24 for the latest lane at slot 67,
from the read of the slot before, as the top-level testbench stalls a lane.
Its words stay in the FIFO and show when the hold ends, so its next header
can come late. These checks run in every frame of every run:

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Check
     - Rule
   * - pace
     - every slot *s* leaves at most ceil(9\ *s*/4) + 7 cycles after slot 0
   * - wait
     - no slot leaves more than 9 cycles (the time-out, the cycle in which
       the lane leaves and the two cycles of a read) after the one before
   * - pace bound
     - in a frame with stopped or held lanes, and in the frame after it,
       slot 65 leaves no later than the latest slot 65 that the pace allows
       in the clean frames, plus 0.1 crossing
   * - issue
     - no slot is issued while a lane of the frame lacks its head, except
       within 200 ns of a reset of a lane side
   * - stopped lanes
     - exactly the stopped or held lanes are in error in that frame
   * - FIFO fill
     - no lane FIFO holds more than 15 words in its RAM, seen from the write
       side

The figures of ``make unit-lane`` on ``a7cfa17``:

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Figure
     - full run
     - short run
   * - slot 65 after the last tower word, clean frame (crossings)
     - 3.46
     - 3.81
   * - slot 65, frames with stopped or held lanes
     - 4.78
     - 6.36, 5.58, 3.80, 4.80 and 3.47
   * - slot 65, frame after them
     - 3.45
     - 3.69, 3.80, 3.47 and 4.36
   * - slot 67 after the last CRC bit, worst frame
     - 4.6
     - 8.1
   * - latest slot 65 that the pace allows
     - 8.24
     - 8.59
   * - most cycles behind the pace, longest wait for one slot
     - 4, 9
     - 7, 9
   * - largest FIFO fill (words in the RAM)
     - 10
     - 14
   * - checks passed
     - 10,904
     - 6,016

The short run fills 14 words when lane 5, 4 crossings behind the earliest
lanes, shows its next header after the window has closed, so that the next
frame starts the whole window late. The held frame after the end stalls,
with three holds of its own before slot 65, leaves slot 65 at 4.80 crossings.

``make mutant-deskew-pace`` (outside CI) builds ``tb_lane`` with a deskew
that lacks the pace rule and passes only when the pace check of the full run
fails. ``make mutant-deskew-carry`` (outside CI) builds it with a deskew that
starts the pace of every frame from its last header, without rule 5 of
Deskew, and passes only when the pace bound of slot 65 fails in the short
run. On ``a7cfa17`` the held frame of that copy left slot 65 at 10.58
crossings, beyond the 8.59 that the pace allows.

The join run of ``make unit-lane`` on ``ac39abf`` checked 181 frames and
found all 169 stamped ones exact, none of them in the guard band. Six were
stamped by lane 31 without a stored latency, one for each route at each
skew, one by its replaced latency, and two were left unstamped, one for each
transfer route. Slot 67 left at most 3.6 crossings after the last CRC bit,
and the largest FIFO fill was 12 words with lane 31 7 crossings behind. The
run passed 13,187 checks, and the full and short runs on the same commit
passed 10,913 and 6,016. ``make mutant-deskew-stamp`` (outside CI) builds
``tb_lane`` with the stamp rule of ``293ac03``, which takes the maximum over
the stored latencies alone and gives a valid stamp whenever one is stored,
and passes only when the join run fails on the stamp of lane 31 and on a
frame that must be unstamped. On ``ac39abf`` that copy failed 9 checks. Seven
stamps came 3, 4 or 7 crossings before the arrival of lane 31, one for each
route at each skew and one in the frame of the replaced latency, and 2
frames of the transfer route were stamped although the right lanes had no
arrival.

Crossing transfer sweep
~~~~~~~~~~~~~~~~~~~~~~~

``make unit-lane-transfer``, a CI step of its own after ``unit-lane``, runs
``tb_transfer`` in Verilator and in Icarus. It builds the left PLL, which gives ``bx_clk`` and
``bx_quarter_clk``, and the right PLL with its ECLKSYNCB and CLKDIVF, and
connects ``bx_counter`` to one ``crossing_transfer`` on the right sclk. The
clock models have no jitter, so the testbench routes each transition of both
strobes and of ``bx_count`` with its own delay of 500 ps plus a uniform random
shift of up to 100 ps either way (200 ps peak to peak).

The phase is the time from the strobe transition at the side (without the
random shift) to the next rising sclk edge. You set it with the input delay
of the right PLL, which the testbench derives from the phase measured at 0 ps.
The sweep covers 90 phases in order of rising input delay:

* 84 phases 100 ps apart over the whole sclk period (8.32 ns), which include
  the strobe 0.3 ns before a rising edge,
* the strobe 0.3 ns before a falling edge (4.458 ns),
* the strobe exactly on each of the four sample points (0, 2.079, 4.158 and
  6.237 ns), where the random shift makes that sample differ from crossing to
  crossing.

For every phase the side is reset, the transfer must be done within 16
crossings, and the next 12 crossings (400 on a sample point) are checked:

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Check
     - Rule
   * - transfer done
     - ``done`` is set within 16 crossings of the reset release
   * - stays done
     - ``done`` stays set and ``reruns`` does not change in any cycle
   * - sampler distance
     - the capture edge lies at least 2.079 ns after the last strobe and count
       transitions and at least 2.079 ns before the next strobe transition,
       from the true times of the routed signals
   * - crossing count
     - ``bit_time`` / 12 at every rising edge is the crossing of the last
       strobe transition. An edge within 120 ps of a transition may show either
       neighbour.
   * - bit time
     - ``bit_time`` mod 12 lies between 1.07 bits before and 0.07 bit after the
       true position of the edge
   * - stamp
     - one lane per crossing, with its last header bit ending 1.5 to 10.5 bits
       into a crossing, is stamped with the arithmetic of the deskew and must
       give the crossing of its last CRC bit
   * - point moves
     - on a sample point the located point moves at least once

The lane is modelled, not simulated. It is sampled at the first eclk edge
after its bit centre, its tap delay moves the centre onto that edge, and the
newest history bit of a cycle is the one sampled 5 bits before the rising
edge. ``tb_lane`` checks the same arithmetic through the real receivers and
the deskew.

The CI runs use ``+seed=1``. The two simulators draw different random
shifts, so their figures differ slightly.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Figure
     - Verilator
     - Icarus
   * - phases
     - 90
     - 90
   * - captures checked
     - 2,548
     - 2,546
   * - rising edges checked (next to a transition)
     - 7,806 (443)
     - 7,806 (443)
   * - smallest sampler distance from the strobe
     - 4.060 ns
     - 4.055 ns
   * - smallest sampler distance from the count
     - 4.058 ns
     - 4.058 ns
   * - bit time error (bits)
     - -1.02 to 0.00
     - -1.00 to +0.01
   * - arrival error of the modelled lane (bits)
     - -0.69 to +0.31
     - -0.69 to +0.38
   * - stamps checked
     - 2,405
     - 2,405
   * - cycles with a moved located point on sample points
     - 854
     - 840

``make mutants-lane-transfer`` (outside CI, about 75 s) writes faulty copies of
``crossing_transfer`` with ``tb/unit/lane/transfer_mutants.py`` into
``build/lane/casec`` and runs the sweep on each. It passes only when the sweep
fails on every copy, and also on the correct design run with ``+jitter=0``,
where the located point never moves because no sample is random.

.. list-table::
   :header-rows: 1
   :widths: 22 42 36

   * - Copy
     - Fault
     - Checks that fail
   * - ``at_point``
     - capture on the first edge at or after the located point
     - stays done, sampler distance (5 ps), crossing count, stamp
   * - ``one_point``
     - capture one point after the located point
     - stays done, sampler distance (2.048 ns)
   * - ``one_point_offset``
     - as ``one_point`` with the bit time offsets of the design
     - stays done, sampler distance, crossing count, bit time, stamp
   * - ``rerun_on_move``
     - rerun whenever the located point moves
     - stays done (on sample points)
   * - ``quiet_three``
     - strobe missing after three quiet cycles
     - transfer done (4.158 ns), stays done (4.1 and 4.2 ns)
   * - ``never_located``
     - a located point is never confirmed
     - transfer done
   * - ``no_jitter``
     - correct design, no random shift
     - point moves

The ``quiet_three`` copy keeps the earlier rule of the transfer. With the
strobe on the falling sample point, a crossing located one point later moves
from the last point of one cycle to the first point of the next, which leaves
three quiet cycles between two good crossings. The transfer reran on every
such move. It now declares the strobe missing after four quiet cycles.

Confirmation of the bunch counter
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The full run ends with the cases in the table. After each frame the
testbench reads all 32 latency registers. Each read must come before the
sweep of the next frame reaches that lane, because that sweep commits the
measurements of the frame just read. Every stamp must lie the same number of
crossings after the frame's own counter as in the clean frames before the
steps, except where the table says otherwise. Lane 21 is disabled from the
first latency clear on, so it has no stored latency while the other lanes
have theirs. Lane 5 is the latest lane and sets the stamp.

.. list-table::
   :header-rows: 1
   :widths: 26 30 44

   * - Case
     - Frames
     - Expected
   * - every lane on one wrong counter
     - 1 crossing ahead, clean, 32 crossings behind, clean
     - wrong frames unstamped, clean frames stamped, no register changes
   * - latency clear, one wrong frame
     - every counter 5 crossings ahead, then clean
     - the first two frames unstamped with no latency stored after either,
       the third stamped with the latencies of the second
   * - latency clear, two wrong frames
     - every counter 5 crossings ahead twice, then clean
     - the second frame confirmed by the latencies of the first, which are
       5 crossings short, and stamped as the clean frames. The first three
       clean frames after it unstamped with the registers unchanged, the
       fourth unstamped with no latency stored after it, and the fifth and
       sixth stamped with the latencies of the fourth.
   * - lane 5 alone
     - 5 crossings ahead, clean, 5 behind, clean, a bit error in slot 1,
       clean, a CRC error, clean
     - frames with a wrong counter unstamped, the others stamped, no
       register changes
   * - lane 5 alone after a retrain 4 bits earlier
     - counter 1 crossing behind up to the first frame after lane 5 is
       up, then three clean frames
     - the frame with the counter behind, 8 bits from the stored latency,
       unstamped with no register changes. The clean frames stamped one
       crossing earlier, and the register of lane 5 alone replaced after the
       first of them.
   * - lane 21 alone without a stored latency
     - six clean frames
     - the first three unstamped with no register changes, the fourth
       unstamped with no latency stored after it, the fifth and sixth
       stamped at the arrival of lane 21 with its latency alone stored
   * - a counter outside the orbit, every lane once the latencies are
       established, then lane 5 alone
     - from the start of an orbit, 4095, the frame's own counter plus 3564
       and 3564, each followed by a clean frame
     - each of the three frames without a majority, unstamped, with no
       register changes and only the lanes that do not carry it flagged.
       The clean frames stamped.

The full run then sends the runs of wrong counters in the next table with
every lane up. Each run starts with a latency clear and two clean frames,
the first of which stores the latencies that stamp the second, so that a
deskew that fails one run starts the next one from the same state. Every
later frame is given by a number, by which every counter is off in
crossings, and a letter for what it must give:

* K, unstamped with the latency registers unchanged,
* N, as K in a frame whose lanes are split 16 to 16 so that it has no
  majority,
* S, stamped with the registers unchanged,
* D, unstamped with no latency stored after it,
* R, stamped, with every latency stored and measured against the counters
  of the frame before,
* C, as D for a frame during whose read ``DESKEW_LATENCY_CLEAR`` is written.

Every stamp must lie as many crossings after the frame's own counter as in
the clean frames just before the runs. The short run sends the second run
without the clear.

.. list-table::
   :header-rows: 1
   :widths: 30 34 36

   * - Run
     - Frames
     - Shows
   * - a counter offset of 3 crossings for six frames
     - 3K 3K 3K 3D 3R 3S 0K 0K 0K 0D 0R 0S
     - a lasting offset is stamped right from its fifth frame, and the
       return to right counters is a lasting change too
   * - three counters 2 crossings behind
     - -2K -2K -2K 0S 0S
     - three wrong counters change no register
   * - three counters 3 crossings behind around a frame without a majority
     - -3K -3K -3N -3K 0S 0S
     - a frame without a majority does not add to the run
   * - a counter offset of 2 crossings for eight frames, two without a
       majority
     - 2K 2N 2K 2N 2K 2D 2R 2S 0K 0K 0K 0D 0R 0S
     - frames without a majority do not end the run
   * - a right counter between two and three counters 2 crossings ahead
     - 2K 2K 0S 2K 2K 2K 0S 0S
     - a confirmed frame ends the run
   * - a counter offset of 4 crossings for six frames, a clear during the
       third
     - 4K 4K 4C 4D 4R 4S 0K 0K 0K 0D 0R 0S
     - the clear ends the run, and the first frame after it replaces the
       latencies
   * - a counter offset of 3 crossings for seven frames, 7 in the fourth
     - 3K 3K 3K 7D 3D 3R 3S 0K 0K 0K 0D 0R 0S
     - after a wrong counter in the replacing frame the next frame replaces
       the latencies again

On ``4afa234`` the full run checked 493 frames, 70 of them with a majority for
a counter that no stored latency confirms and 9 of these the fourth of a
run, and passed 77,553 checks in 1.13 ms of simulated time (302 s). The short
and join runs passed 14,259 and 27,388, and ``make unit-lane`` took 853 s
against 676 s on ``29ff30f``, about 390 s of it to compile ``tb_lane``. With the deskew of ``9d43db5``, which
keeps nothing from any unconfirmed frame once the latencies are established,
the full run failed 346 checks and the short and join runs passed. It first
failed at the fourth clean frame after two wrong frames after a clear (36
checks). From there on the latencies stayed 5 crossings short, and every
frame with a right counter was unstamped up to the first run of the table,
which starts with a clear (130 more checks, the fourth to sixth frames of
lane 21 alone among them). It then failed the offset of 3 crossings (46
checks), the offset of 2 crossings with frames without a majority (46), the
right counters after the clear during a run (39) and the run with 7 crossings
in its fourth frame (47). Both rules give the same result for the other
three runs and for the clear itself, so only the faults below show those
checks failing.

On ``22d7188``, which adds the orbit case, the full run passed 59,475 checks
and the short and join runs 13,024 and 27,388, and the deskew of
``6ccdbfe``, before the orbit rule, failed 4 checks of that case (frames 329
and 378, each carrying its own counter plus 3564). It left the frames with
4095 and 3564 unstamped in this run, because their arrivals did not fall
where its compares misjudge them.

On ``607ea80`` the full run checked 317 frames, 21 of them with a majority
for a counter that no stored latency confirms, and passed 48,170 checks. The
short and join runs passed 13,024 and 27,388. The cases add about 300 us of
simulated time to the full run, most of it three trainings, which took
239 s of the 690 s of ``make unit-lane`` on that commit. With the deskew of
``e950970``, which has no confirmation, the full run failed 41 checks and
the short and join runs passed. It stamped every frame with a wrong counter
that a majority carried, and it stored the latencies of those frames.

``make mutant-deskew-confirm`` (outside CI) builds ``tb_lane`` with twelve
faults of the confirmation and passes only when the full run fails on each
at the check named in the target. Every copy failed its check on
``4ce1394``, with the deskew of ``29ff30f``:

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Fault
     - Check
     - Failures
   * - an unconfirmed frame is stamped
     - lane 5 alone
     - 115
   * - an unconfirmed frame early in a run keeps its measurements once
       established
     - lane 5 alone
     - 191
   * - a replacing frame keeps nothing
     - latency clear, one wrong frame
     - 1,364
   * - a replacing frame leaves the lanes that it does not measure their
       latencies
     - latency clear, one wrong frame
     - 59
   * - the confirmation range is a whole crossing
     - lane 5 after the retrain
     - 22
   * - a counter outside the orbit counts as a majority
     - a counter outside the orbit
     - 4
   * - a run never replaces the latencies
     - offset of 3 crossings
     - 346
   * - a run replaces them at its second frame
     - three counters 2 crossings behind
     - 109
   * - a confirmed frame does not end the run
     - right counter between runs
     - 35
   * - a replacing frame leaves the latencies established
     - 7 crossings in the fourth frame
     - 47
   * - a frame without a majority adds to the run
     - three counters around a frame without a majority
     - 50
   * - a frame without a majority ends the run
     - offset of 2 crossings with frames without a majority
     - 46

A run that never replaces fails the same 346 checks as the deskew of
``9d43db5``. A replacing frame that leaves the lanes it does not measure
their latencies changes a stamp only when lane 21 is alone, because the
stale latency of lane 5 then puts the stamp one crossing after the arrival
of lane 21. A range of a whole crossing is caught only by the frame that
lies 8 bits from its stored latency, because every other case is off by
whole crossings. ``make mutant-deskew-bunch`` was rerun on ``fa5ef51``
and failed 44, 8, 447 and 1,006 checks. ``make mutant-deskew-stamp`` was
last run on ``22d7188``, where it failed 10 checks.

Known limits
------------

* A lane more than about 7.3 crossings late is always missing, and one
  between 4 and 7.3 crossings late may or may not be in the frame.
* The middle of a window that touches tap 0 or tap 127 is not the middle of
  the eye. With a coarse scan step a cut window can tie with a whole one and
  win as the lower one.
* The pipeline constant of the stamp (4 bits) and the DELAYF direction come
  from the primitive models. Both must be checked on the device.
* A lane whose sampling point drifts towards the edge of the eye shows CRC
  errors before it loses alignment. The unit test drifts by 300 ps, which
  stays inside the eye of the model, and so does not reach that case.
* A stall at the end of a frame leaves up to 7 more words in the lane FIFOs
  when the next frame starts, and the FIFOs hold them with one word to spare
  at the skew limit (the specification, section FIFO depths). A lane more
  than about 5 crossings ahead of the latest lane of the next frame can then
  overflow its FIFO. Its overflow bit is set, its words are shifted from the
  lost one on, and its next header appears in place of a slot, so it leaves
  the frame and is flagged in the lane error mask. This case is not
  simulated beyond the skew limit.
* The window waits for every lane that is up, a lane that stalled at the end
  of the frame before included. When such a lane shows its next header late,
  the next frame starts up to ``DESKEW_TIMEOUT`` + 8 cycles behind its pace.
  It catches up by slot 28, and until then a lane that stalls leaves at
  once. A lane whose header comes after the window has closed is missing
  from that frame too and is flagged.
* A lane that joins a held frame more than 4 crossings after the latest lane
  of the frame before can leave that frame at its first wait, because the
  pace of a held frame comes from the frame before. No test joins a lane to a
  held frame.
* A lane without a stored latency that leaves the frame after slot 1, by a
  stall past the time-out or a loss of alignment, still takes part in the
  stamp with its arrival, so the decision follows that lane's last word
  although its data are not delivered. The top-level testbench expects the
  same for a stall, and no test loses the alignment of such a lane.
* The top-level testbench cannot make one side's transfer finish later than
  the other's, so the frame left unstamped on that route is checked by the
  join run of ``tb_lane`` only.
* ``DESKEW_WINDOW`` takes any value from 0 to 255. A window above 13 cycles
  takes in lanes beyond the missing bound of 8 crossings, whose lead the lane
  FIFOs do not hold, and a window below 11 cycles can miss a lane within the
  skew limit. Neither is refused.
* The deskew does not check that the lanes of a frame carry the same
  multiplicity.
* The majority rule of the window (a lane far ahead of the others) is not
  exercised by the unit test.
* Four unconfirmed frames in a row replace the stored latencies whatever
  their counters. Two frames with the same wrong counter after a clear leave
  the next four frames with right counters unstamped, and a wrong counter in
  the replacing frame leaves the frame after it unstamped too. Four frames
  of a lane alone without a stored latency drop the latencies of every other
  lane, which then join without one as after a clear. This follows step 6
  of Frame stamp in the specification, and the full run checks each case.
* The relearn is tested with counter offsets, which move the *L* of every
  lane alike. No test moves the delay of every lane by half a crossing or
  more, sets a lane between half a crossing and a crossing from its stored
  latency while other lanes confirm, or moves a lane alone by half a
  crossing or more without a wrong counter.
* ``tb_transfer`` shifts the strobes and the count at random, not the sclk
  edges, and keeps the three paths within 100 ps of a common 500 ps. It does
  not sweep a skew between them up to the 2 ns that the crossing report
  allows, nor the right divider on its second edge, nor a phase that moves
  while the transfer is done.
* The stamp check of ``tb_transfer`` uses a modelled lane. The receivers and
  the deskew are checked by ``tb_lane`` only.
* ``tb_lane`` compiles in Icarus but is too slow there (training had not
  finished after 120 s), so only the primitive checks run in Icarus.
* Training takes about 78 us in the unit test against 60 us with one trainer
  per lane, because a lane moves one tap per visit. With a scan step of 1
  (the operating value) the 128 moves of a scan take about 17 us against 2 us
  before. The unit test uses a step of 8 and does not run that case.
* The idle groups rotate, and the CRC steps one nibble per cycle, on the
  assumption that the word phase steps every cycle. The crossing transfer
  guarantees this, and a lane that were given another phase source would
  find no boundary and check its CRC over the wrong bits.
* Several lane registers have no reset because the state of the trainer or
  the next header clears them before use (the idle groups, the LFSR, the
  nibbles of the word, the CRC register, the first-word flag and the FIFO
  entry). Icarus shows them as unknown until then. The slot words of the
  deskew have no reset either, because the core takes them only with
  ``slot_valid``. They keep the last slot, or are unknown in Icarus, until
  the first slot after a reset.
