Level-1 jet processor specification
===================================

The jet processor receives one calorimeter frame of 32 eta rows by 64 phi
columns every 72 bunch crossings on 32 LVDS lanes. It calibrates the towers,
finds seeded-cone jets with four sector engines, and drives a 16-bit decision
96 crossings after the last word of the frame. Accepted events are read out
over RGMII gigabit Ethernet, which also carries the register transport and
flash updates. The image runs on the LFE5U-85F, speed grade 8, package
CABGA554.

The word formats named here are fixed in
`Data formats and unit interfaces <formats.rst>`_. Ports and registers are
listed in `Interface <interface.rst>`_.

Clocks
------

The bunch clock feeds one EHXPLLL on each side of the die. The left PLL runs
its VCO at 18 x 40.08 = 721.44 MHz and makes all clocks of the trigger path,
which keeps the lanes, the core and the decision output frequency locked.

.. list-table::
   :header-rows: 1
   :widths: 14 16 34 36

   * - Clock
     - Frequency
     - Source
     - Logic
   * - ``bx``
     - 40.08 MHz
     - left PLL CLKOS (VCO / 18)
     - crossing counter, decision output, accept input
   * - ``bx_quarter``
     - 40.08 MHz
     - left PLL CLKOS3, 2.08 ns after ``bx``
     - second crossing strobe only
   * - ``eclk_l``, ``eclk_r``
     - 240.48 MHz
     - CLKOP (VCO / 3) of the left and right PLL, ECLKSYNCB
     - IDDRX2F of the lanes of that side
   * - ``sclk_l``, ``sclk_r``
     - 120.24 MHz
     - CLKDIVF (divide by 2) of each edge clock
     - lane receivers of that side
   * - ``core``
     - 90.18 MHz
     - left PLL CLKOS2 (VCO / 8)
     - deskew, calibration, tower store, seeds, engines, merge, event buffer
       writes
   * - ``sys``
     - 125 MHz
     - local oscillator through the sys PLL, 0 and 90 degrees
     - MAC transmit, registers, readout, event buffer reads, flash, monitors
   * - ``rx``
     - 125 MHz
     - RGMII RXC from the PHY
     - MAC receive front end

One crossing is 24.95 ns, three sclk cycles and 2.25 core cycles. One bit on a
lane lasts 2.0792 ns, and a frame of 72 crossings is 162 core cycles.

All pairs of these clocks are treated as asynchronous. Data crosses only
through FIFOs, handshakes, synchronizers and the measured crossing-count
transfer described below. Because nextpnr does not time paths between clocks,
the routed delay of each crossing is read from the routed design and bounded
in the crossing report.

A synchronizer samples a flip-flop of the source clock, an input pin or input
register, or a PLL lock with no logic between, so that no glitch of a decode can be
captured. Its first flip-flop carries the attribute ``async_reg``, which
Yosys keeps in the netlist, and so do the samplers of the crossing-count
transfer. Every asynchronous reset, and every reset and clock-control input
of the PLL, ECLKSYNCB, CLKDIVF, DCCA, DELAYF and DDR cells, is driven straight
from a flip-flop or tied. The flip-flop runs on the clock of the cell where
the cell has one, and on a clock that does not come through the cell where
the cell makes clocks. The one exception is the power-on reset of sys, which
takes the lock of the sys PLL through an inverter, because no clock runs to
register it.

Lanes and training
------------------

Lane *n* carries eta row *n*, and slot phi + 2 of its frame carries tower phi.
The words, the header and idle codes and the CRC-12 are defined in
`Data formats and unit interfaces <formats.rst>`_ (section Link words).
Lanes 0 to 15 enter on the left side (banks 6 and 7) and are received on
``sclk_l``. Lanes 16 to 31 enter on the right side (banks 2 and 3) and are
received on ``sclk_r``. A lane is a DELAYF feeding an IDDRX2F, which gives
four bits per sclk cycle, and a gearbox that forms 12-bit words with a bit
slip of 0 to 11. The lane receiver takes its sclk and the word phase of the
crossing-count transfer at its ports, and derives neither.

The LPF declares the lane and bunch-clock inputs as ``IO_TYPE=LVDS``, the
2.5 V LVDS input of the device, because nextpnr refuses ``LVDS25`` on an
input. One ECLKSYNCB per side drives the edge clock of both banks of that
side. The right PLL takes the bunch clock through a DCCA and the primary clock
network.

Training
~~~~~~~~

A lane trains on the live stream, with no training pattern.

1. The lane scans the DELAYF taps from 0 to 127 in steps of the scan step
   register (1 in operation). At each tap it watches the number of frames set
   in the frames-per-tap register.
2. A tap is stable when the frame boundary is found in each of those frames at
   one and the same bit offset, and no boundary is corrupted. A frame boundary
   is four idle words (``0xFC0``) followed by the header (``0xA5C``) at one bit
   offset. A lone idle word is not enough, because rotations of the idle word
   are legal tower values.
3. The widest run of consecutive stable taps is the window. Of two equally
   wide runs, the one with the lower taps is taken. The lane sets the tap to
   the middle of the window (first plus last, divided by 2, rounded down).
4. The lane sets the bit slip to the offset found at that tap and is aligned.

The scan covers 128 taps of about 25 ps, more than one bit, and a stream with
an open eye therefore shows at least one window. A scan that finds no stable
tap starts again from tap 0. A lane that receives idle words only stays in
training.

A lane trains after its reset, after a loss of alignment, when you write its
retrain bit, and after the bunch clock returns. While it is not aligned it is
down.

One trainer per side serves the 16 lanes of that side in turn, and these
rules fix its timing.

* Every lane of a side is visited once every 16 sclk cycles, and its tap
  moves by one step per visit. After the last move the tracker of the lane is
  held clear for at least 16 sclk cycles, so that bits sampled while the tap
  moves are never judged.
* A dwell ends as unstable after 24 visits (at least 128 crossings) without a
  boundary. The wait for the first boundary at the middle tap ends the same
  way, and the scan then starts again. Training therefore needs a header at
  least every 128 crossings.
* A frames-per-tap value below 2 acts as 2, and a scan step of 0 acts as 1.
* A retrain request is held until the next visit of the lane. A lane that is
  disabled goes to the off state at its next visit.
* A lane status read shows the lane as it was at most one visit earlier.

Alignment
~~~~~~~~~

While aligned, the lane checks the words outside frames. A frame is the header
and the 67 slots after it. Alignment is lost when a word outside a frame is
neither the idle word nor the header, or when a header is not preceded by four
idle words since the CRC word of the previous frame. The lane counts the loss
and retrains. A CRC error alone does not cause a loss of alignment.

Lane errors
~~~~~~~~~~~

Bit *n* of the lane error mask of a frame is set when lane *n* gives no valid
data for that frame. The causes and their effect are:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Cause
     - Towers of that lane
     - Latency measured
   * - lane disabled in the enable mask
     - zero
     - no
   * - lane down (training, or lost alignment before the header)
     - zero
     - no
   * - header missing within the skew limit (see Deskew)
     - zero
     - no
   * - bunch counter differs from that of the frame
     - zero
     - no
   * - alignment lost during the frame
     - undefined
     - no
   * - CRC error
     - as received
     - no

The towers of a lane with a CRC error are used as received, because the CRC
word arrives after the towers have been streamed. A bit set in the mask sets
the frame error bit of the decision.

The bunch counter of a frame is formed from the lanes that are enabled,
aligned and present in the frame at slot 1, bit by bit: each bit of it is set
when more than half of these lanes have that bit set. When more than half of
these lanes carry the same bunch counter, the frame's bunch counter is that
counter, whichever lanes carry it, because each of its bits is then carried
by more than half of the lanes. Every other lane among them carries another
bunch counter, which sets its bit in the mask and the bunch-counter mismatch
flag. A lane with a wrong bunch counter, or any set of them short of half of
the lanes, therefore neither changes the bunch counter of the frame nor takes
the lanes that agree out of it, whichever lanes they are. When half of these
lanes or fewer carry the bunch counter so formed, which takes at least half
of the lanes with wrong counters, or when no lane is present at slot 1, the
frame has no majority. A formed counter of 3564 or more, which is outside
the orbit, also gives the frame no majority. Its lanes that do not carry the
formed counter, which may be every lane, are flagged as above.

A majority alone does not make the counter right, because a lane alone in a
frame is its own majority, and so are lanes that all carry the same wrong
counter. The counter of a frame with a majority is therefore checked against
the stored latencies of the lanes that carry it (step 6 of Frame stamp). A
frame without a majority, and a frame whose counter that check does not
confirm, is left unstamped (step 5 of Frame stamp) and its decision is not
driven. A wrong counter is confirmed only when the latency of a lane that
carries it moved by half a crossing or more since it was stored, or when
every stored latency was measured against counters wrong by the same number
of crossings, which gives the stamp that right counters give. Short of the
first case, no set of wrong bunch counters moves a decision to another
crossing. A change that repeats from frame to frame, of the latencies or of
the counters, replaces the stored latencies at the fourth frame that it
leaves unconfirmed, and the frames after it are confirmed again without a
register write (step 6 of Frame stamp).

When a lane loses alignment during a frame, the deskew gives zeros for the
slots of that lane that it has not yet read. The towers of that row are then
undefined for that frame. The top-level testbench takes that row from the
column stream and checks the jets and flags against the model with it.

Deskew
~~~~~~

Each lane writes slots 0 to 67 of each frame, with its arrival data, into a
16-word gray-pointer FIFO from sclk to core. The deskew in the core domain
matches frames by their headers and reads one slot of all lanes in the frame
at a time, at most every second core cycle, as soon as every lane in the frame
holds that slot. The head word of each FIFO and its valid flag are held in
registers next to the FIFO, and the deskew registers its reads, so that no
combinational path runs from the FIFOs of one side through the deskew to the
FIFOs of the other.

1. The first header at the head of any FIFO opens the window. The window
   closes when every lane that is up shows a header, or ``DESKEW_WINDOW`` core
   cycles after it opened (``0x5000``, reset value 12).
2. The lanes that are up and show a header form the frame. If fewer than half
   of the lanes that are up are in it, the headers are dropped and the deskew
   waits for the next header, so one lane far ahead of the others cannot take
   the frame.
3. A lane in the frame stalls in each cycle in which its FIFO holds no entry
   for the slot to be read, counted from the second cycle after the previous
   slot was read. A lane that stalls for ``DESKEW_TIMEOUT`` core cycles
   (``0x5001``, reset value 6) at one slot leaves the frame, and a dead lane
   cannot stall it. A lane that stalls while it is down leaves at once. The
   register takes 1 to 12 cycles and refuses any other value with an error,
   because a time-out of 0 would drop a lane each time the read waits for it.
   The operating range is 1 to 6 cycles, the reset value being the
   largest: the latency budget holds one time-out of 6 cycles with two core
   cycles to spare, and the lane FIFOs hold the words that it leaves behind
   (see FIFO depths). Time-outs of 7 to 12 cycles serve the tests of the
   stall rules. With them a lane at the skew limit can overflow its FIFO
   after a late stall, which sets its bit in the lane error mask, and from 9
   cycles on a frame of the worst case that stalls late can miss its
   decision crossing, which the decision port flags and counts.
4. The stalls of one frame add up to one time-out at most, because the
   latency budget holds one time-out and no more. The frame keeps a pace of
   one slot per 2.25 core cycles (one crossing) from the cycle in which the
   last lane of the frame showed its header, and slot *s* is due
   3 + 9\ *s*/4 cycles after that cycle. Once the read is
   ``DESKEW_TIMEOUT`` cycles behind the due time of its slot, a lane that
   stalls leaves the frame at once. Every slot *s* is therefore read at most
   ``DESKEW_TIMEOUT`` + 1 cycles after it is due, and never later than
   ceil(9\ *s*/4) + ``DESKEW_TIMEOUT`` + 1 cycles after slot 0, however
   many lanes stall. A lane that writes one slot per crossing holds each slot
   before it is due, so the pace never removes it.
5. The pace of one frame carries over into the next in two cases, so that
   the stalls of a frame cannot move the pace of the frame after it.

   * A frame is held back when every lane in it, apart from the lanes that
     left the frame before, shows its header in the first cycle in which a
     head can show after slot 67 of the frame before was read. Its headers
     then say nothing of when they arrived, so its slot 0 is due 72 slots
     after slot 0 of the frame before, or earlier if its last header came
     earlier.
   * In any other frame, the header of a lane that left the frame before
     moves the pace no later than 72 slots after slot 0 of the frame before,
     because such a lane can show its next header late.

   While the window waits for the header of a lane that left the frame
   before, a frame can start up to ``DESKEW_TIMEOUT`` + 8 cycles behind its
   pace (with a window of 12 cycles). Reads gain a quarter cycle per slot on
   the pace, so the frame is back within ``DESKEW_TIMEOUT`` + 1 cycles by
   slot 28. A lane that joins a held frame more than 4 crossings after the
   latest lane of the frame before can leave that frame at its first wait.
6. A lane outside the frame drops its entries. It also drops a header that
   comes before slot 56 of the frame being read, because that header belongs
   to the same frame.
7. A slot is read in the cycle in which the FIFOs take the read, one cycle
   after the deskew decides it, and every slot but slot 1 leaves the deskew
   in that cycle. Slot 1 leaves two cycles after it is read, once the bunch
   counter of the frame has been formed (see Lane errors). It carries that
   counter in the word of lane 0 and zeros in the words of the other lanes,
   so the OR of slot 1 over the lanes is the bunch counter of the frame.
   Slot 2 waits until the bunch counter of every lane in the frame has been
   compared with that of the frame, which is 4 cycles after the read of slot
   1 at the earliest and 2 cycles after slot 1 leaves. The wait does not
   depend on the counters that the lanes carry. A lane with another bunch
   counter gives zeros from slot 2 on.

Bit *n* of the lane error mask is set when lane *n* is not delivered in the
frame, has a CRC error, or carries another bunch counter. A lane that is down
or disabled is never delivered, so its bit is always set.

The skew limit is 4 crossings. Headers of one frame that reach the pins of
different lanes within 4 crossings of each other are always deskewed into one
frame. A lane whose header reaches its pins more than 8 crossings after the
header of the first lane is missing from that frame. Between 4 and 8
crossings either outcome is allowed, and a test must accept both. With a
window of 12 cycles, two headers 4 crossings apart at the pins reach the
deskew at most 4.77 crossings (10.7 core cycles) apart, and a lane more than
about 7.3 crossings late is always missing.

The limit of 4 crossings is a requirement of the board and is never eased.
The bound of 8 crossings is a derived choice. Only two things depend on it.
The lane FIFOs must not overflow, and at 8 crossings a clean frame fills 12
of 16 words. The words that a stall at the end of a frame leaves behind fit
only within the skew limit (see FIFO depths). A lane that was once in a
frame and later drops out keeps its stored latency, which can then hold a
decision up to 8 crossings after the latest lane still delivered, and the
decision FIFO and the event buffer occupancy are derived for that case. The latency itself needs
no tighter bound, because a late lane that is taken into a frame also sets
its stamp, and the decision still leaves 96 crossings after the last word of
the frame. No bound of 5 crossings applies.

Fixed latency
-------------

Reference points
~~~~~~~~~~~~~~~~

Latency is defined at the pins. Crossing *n* starts at the rising edge
*E(n)* of the bunch clock at its pin and ends at *E(n+1)*. The bx crossing
counter numbers the crossings from 0 to 3563 and wraps.

For a frame, let *t_last* be the instant at which the last bit of the CRC word
(slot 67) was complete at the pins of the lane that sets the stamp, in the
frame whose measurement gave the latency with which that lane takes part in
the stamp (see Frame stamp). The stamp *k* is the crossing that contains
*t_last*. The decision of the frame is driven at the decision pins for the
single crossing *k* + 96 (modulo 3564). The pins change at *E(k+96)* plus the
output delay *t_out* and hold until *E(k+97)* plus *t_out*. The output delay
runs from the bunch-clock pin to the decision pins through the decision
register in its I/O cell, and is budgeted in `Interface <interface.rst>`_.

The time from *t_last* to the change at the decision pins is therefore more
than 95 crossings and at most 96 crossings, plus *t_out* (2,370.3 ns to
2,395.2 ns plus *t_out*). Where in that range a frame falls depends only on
where *t_last* lies within its crossing.

In a later frame, the last bit of the same lane may arrive up to 2 bits
(4.16 ns) earlier or later than *t_last* without replacing the stored latency
(step 2 of Frame stamp). Measured from its own last bit, such a frame reaches
the pins 2,366.1 ns to 2,399.4 ns plus *t_out* later. The decision does not
move by a crossing until the stored latency is replaced.

Crossing-count transfer
~~~~~~~~~~~~~~~~~~~~~~~

Each sclk domain keeps a crossing count and a word phase (0 to 2, the sclk
cycle within the crossing). They are taken from the bx counter by a measured
transfer, because the input delay of the right PLL and the start edge of each
CLKDIVF are not known.

1. The bx domain toggles a strobe once per crossing. A second strobe is
   launched from ``bx_quarter``, a quarter sclk period (2.08 ns) later.
2. Each sclk domain samples both strobes on both sclk edges. This samples the
   strobe at four points 2.08 ns apart in each sclk period, twelve per
   crossing. Point *p* = 4 x phase + index numbers them, with the quarter
   strobe at the rising edge as index 0, the strobe at the rising edge as 1,
   the quarter strobe at the falling edge as 2 and the strobe at the falling
   edge as 3.
3. The located point *p* is the first point that shows the new value. The
   transfer waits until two crossings in a row locate it at the same point.
4. The capture is the first real sclk edge at least two points after *p*.
   Only the sclk edges sample the bx count, which is why the capture is an
   edge and not any of the four points. The table gives the capture and the
   sclk bit time *T* loaded for the capture cycle, where *K* is the captured
   bx count.
5. The sclk domain loads its crossing count from *K*, and from then on
   compares the two in each crossing.
6. The transition is located again in each crossing. The transfer reruns when
   the first point that shows the new value lies at the capture point or 1 to
   5 points after it, when 4 sclk cycles pass without a transition, or when
   the count taken at the capture differs from the expected one. Four quiet
   cycles, not three, are needed because a transition on the falling sample
   point can be located one point later across a cycle boundary, which leaves
   three quiet cycles between two good crossings.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - *p* mod 4
     - Capture
     - *T* of the capture cycle
   * - 0
     - *p* + 3, falling edge
     - 12 *K* + 1
   * - 1
     - *p* + 2, falling edge
     - 12 *K* + 0
   * - 2
     - *p* + 3, rising edge of the next cycle
     - 12 *K* + 3
   * - 3
     - *p* + 2, rising edge of the next cycle
     - 12 *K* + 2

The capture lies at least half an sclk period (4.16 ns), less the sampling
uncertainty, and less than a full period after the transition. The transfer
sweep measured 4.055 ns at the least with 200 ps of peak-to-peak shift on the
strobe and count paths (``unit-lane-transfer``). A transition that sits on a sample point is
located one point early or late from crossing to crossing. Such a move leaves
the capture at least a quarter period (2.08 ns) after the transition, which
does not make the transfer rerun. A transfer that reran whenever the located
point moved would rerun every few crossings in that case.

The bx count and both strobes change on the same bx edge. nextpnr does not
time these paths, so the crossing report must show that the routed skew of
``bx_count`` and of both strobes into each side stays below 2 ns.

The transfer runs after a reset or relock of either domain. While it is not
done, the lanes of that side store no latency (see Frame stamp). The result
holds for any input delay of the right PLL and either CLKDIVF start edge.

Arrival time
~~~~~~~~~~~~

The deskew computes, for every lane in the frame, the arrival of the last bit
of the CRC word in sixteenths of a bit, from the header entry of the lane
FIFO and the tap that the lane writes with its bunch counter in slot 1:

.. code-block:: text

   bits    = (T + 800 - age) mod 42768
   arrival = (16 * bits - ((tap * tap_step * 504) >> 16)) mod 684288

*T* is the sclk bit time of the cycle that held the header, ``age`` is the
low two bits of the bit slip, ``tap`` is the selected DELAYF tap and
``tap_step`` is the ``DESKEW_TAP_STEP`` register (``0x5002``) in picoseconds,
reset value 25. The constant 800 is the 804 bits from the end of the header
to the end of the CRC word, less 4 bits of pipeline from the pins to the
gearbox history. The tap term approximates tap x tap_step x 16 / 2,079.175 ps
and is at most 0.07 bit short. It is subtracted so that two stable windows
one bit apart give the same arrival. The pipeline constant and the direction
of the DELAYF come from the primitive models of the project and must be
checked on the device.

A lane has an arrival in a frame when it is in the frame at slot 1, carries
the bunch counter of the frame, and the transfer of its side was done when
its header was taken. The arrival needs only the header entry and slot 1, so
it is computed in a sweep that ends before slot 67 is due, and it can take
part in the stamp of the same frame. The CRC word is not read by then, so a
lane with a CRC error has an arrival too.

Frame stamp
~~~~~~~~~~~

Each lane has a stored latency, kept in the deskew in sixteenths of a bit:

.. code-block:: text

   L = (arrival - 192 * bunch_counter) mod 684288

1. A lane measures *L* in a frame when it is in the frame, the transfer of
   its side was done when its header was taken, its CRC is good, it carries
   the bunch counter of the frame, and the frame has a majority for its bunch
   counter (see Lane errors) and keeps its measurements (step 6). The
   measurement is committed by the sweep of the next frame, so it takes
   effect from the next frame. A frame without a majority keeps no
   measurement, because a latency measured against a wrong bunch counter
   would move the decisions of later frames by the error of that counter.
2. If the lane has no stored latency, the measured *L* is stored. If the
   measured *L* lies within 32 sixteenths (2 bits) of the stored latency
   either way, modulo 684,288, the stored latency is kept unchanged. A larger
   difference replaces it. This keeps the decision in place across a retrain
   that selects a window one bit away.
3. The stored latency is kept through a loss of alignment, a retrain, a
   disable, and a reset of sclk_l or sclk_r. A reset of core or bx clears it,
   and so does a write to ``DESKEW_LATENCY_CLEAR`` (``0x5003``). A frame
   whose read, from slot 0 to slot 67, overlaps a bx reset or that write is
   left unstamped and keeps no measurement.
4. The frame stamp is

   .. code-block:: text

      stamp = (bunch_counter + floor(max(L) / 192)) mod 3564

   where *bunch_counter* is the bunch counter of the frame (see Lane
   errors), so no lane with a wrong counter moves the stamp of a frame with
   a majority and a confirmed counter, and the maximum runs over every lane that has a stored latency, whether
   or not it delivered this frame, and over every lane with an arrival in
   this frame. A lane with an arrival takes part with the *L* of this frame
   when it has no stored latency or when that *L* lies more than 2 bits from
   the stored one, and with its stored latency otherwise. A lost lane
   therefore does not move the decision earlier, and a lane that joins late
   or moves by more than 2 bits sets the stamp of the first frame in which it
   is measured, although its *L* is stored only from the next frame. A lane
   with a CRC error takes part in the same way and stores nothing. The
   maximum is circular. A latency *a* counts as later than *b* when
   (*a* - *b*) mod 684,288 lies between 1 and 342,143, that is less than half
   an orbit ahead.
5. The stamp is valid when the frame has a majority for its bunch counter
   (see Lane errors), its counter is confirmed (step 6), at least one lane
   has a stored latency, and every
   lane in the frame at slot 1 with the bunch counter of the frame has either
   a stored latency or an arrival. A lane read while the transfer of its side
   is not done has no arrival, and without a stored latency its last word can
   come after any stamp that the other lanes give, so the frame is left
   unstamped. This happens after a bx reset when one side's transfer
   finishes a frame later than the other's. The first frame after a reset of
   core or bx has no valid stamp.
6. The bunch counter of a frame with a majority is confirmed when a lane that
   carries it and has an arrival in the frame also has a stored latency, and
   the *L* that this lane measures against the counter lies less than half a
   crossing (96 sixteenths, 6 bits) from that stored latency either way,
   modulo 684,288. A lane with a CRC error confirms in the same way. A
   counter that is wrong by *d* crossings moves the *L* of every lane that
   carries it by 192 *d* sixteenths, so it is confirmed only when the
   latency of such a lane also moved by half a crossing or more since it was
   stored, or when the stored latencies were measured against counters wrong
   by the same *d* (see Lane errors). A stored latency follows its lane to within 2 bits (step 2), and
   a latency drifts by far less than 4 bits from one frame to the next, so a
   right counter carried by a lane with a stored latency is confirmed.

   The stored latencies are established by the first frame with a confirmed
   counter after a reset of core or bx, a write to ``DESKEW_LATENCY_CLEAR``
   or a frame that replaces them. Frames with a majority whose counter is
   not confirmed are counted in a run, which a frame with a confirmed
   counter, a reset of core or bx and that write end. Frames without a
   majority, and frames whose read overlaps a bx reset or that write
   (step 3), neither add to the run nor end it.

   * A frame with a confirmed counter keeps its measurements (steps 1 and 2)
     and can be stamped (step 5).
   * Once the stored latencies are established, the first three frames of a
     run are left unstamped and keep no measurement, so a wrong counter in
     up to three frames in a row changes no stored latency, and the next
     frame with a right counter is confirmed and stamped.
   * The fourth frame of a run is taken as the sign of a lasting change, and
     so is every frame of a run before the stored latencies are established.
     Such a frame is left unstamped too, but it replaces the stored
     latencies: every lane that measures *L* in it stores that *L* (from the
     next frame, as in step 1), every other lane has no stored latency from
     then on, and the stored latencies are no longer established. The first
     frame after a clear is such a frame, because no lane has a stored
     latency yet, and a wrong counter in it is replaced by the counter of
     the next frame.

   A lasting change is one that repeats from frame to frame: a move by half
   a crossing or more of the latency of every lane with a stored latency,
   a change of the offset of the front ends' bunch counters, frames that
   carry only lanes without a stored latency, or stored latencies
   established by two frames in a row with the same wrong counter. After
   such a change, at most four frames with a majority are left unstamped
   for want of a confirmed counter. The fourth replaces the stored
   latencies, and the next frame with the same change and a lane that
   measured *L* in the fourth is confirmed by them, with no register
   written. Latencies measured against counters wrong by the same *d* give
   the stamp that right counters give, so a lasting counter offset is
   stamped right once they are stored. A wrong counter in the frame that
   replaces the stored latencies leaves the next frame unconfirmed as well,
   and that frame replaces them again.

The lane that gives the maximum is the lane that sets the stamp in the
definition of *t_last*.

Release and late decisions
~~~~~~~~~~~~~~~~~~~~~~~~~~

The decision reaches the bx domain through a dual-clock FIFO of four entries.
The release pipeline is *D* = 2 crossings deep (the release register and the
output register in the I/O cell). The head of the FIFO is released when the bx
count equals ``(stamp + 94) mod 3564``, and the pins change at
*E(stamp + 96)*.

An entry reaches the release logic at most 3 bx cycles after it is written.
A decision written into the FIFO at least 5 crossings (11.25 core cycles)
before the start of its decision crossing is therefore always driven.

The head of the FIFO is late when ``(stamp + 94 - bx_count) mod 3564`` is
1782 or more (the release crossing lies in the past half orbit). A late
decision is taken out of the FIFO and not driven, so the pins show ``0x0000``
in its crossing and the central trigger sees no decision rather than a late
one. ``DEC_LATE`` counts it, the sticky late bit of ``DEC_STATUS`` is set, and
its event buffer slot is freed without waiting for an accept. Within the
operating range of ``DESKEW_TIMEOUT`` (1 to 6 cycles) the latency budget holds
every frame, a frame that follows a stalled one included (section Latency
budget), so no decision is late from stalls. By the budget's bound, a time-out
of 9 to 12 cycles could make a frame of the worst case that stalls late miss
its crossing. The restructured clustering enters the decision of that frame
174 core cycles after column 63, 6 cycles inside the bound, and in
``short_stall_largest_timeout`` it keeps 7.2 core cycles of slack at a
time-out of 12 with column 63 at the bound of the pace, so no accepted setting
was seen to make a decision late. A decision that misses its crossing for any
other cause is dropped, counted and flagged as above. The top-level testbench
fails on any late decision that a scenario does not expect.

A decision whose stamp is not valid is not driven either. ``DEC_UNSTAMPED``
counts it, and its event buffer slot is freed without waiting for an accept.

A bx reset restarts the crossing count, so the stamps of frames formed before
the reset ends no longer fit it. Every frame whose stamp was formed before the
end of a bx reset must be treated as unstamped. It is not driven, it is
counted in ``DEC_UNSTAMPED`` and not in ``DEC_LATE``, and the late flag stays
clear.

``DECISION_LOST`` (``0x1063``) counts the decisions refused because the FIFO
was full or in reset, and the entries that a bx reset removes from the FIFO.
A decision written in the core cycle in which a bx reset starts is one of
those entries, so every decision that meets a bx reset is counted once,
whichever side of the reset its write falls on. The count taken at a bx
reset can include one decision that was driven just before the reset. A
core reset clears it. The event buffer frees the slot of a refused decision
in the next core cycle, because the frame will have no window.

Verification of the latency
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top-level testbench measures *t_last* of each lane in absolute simulation
time, applies the stored-latency rule above to those true times, and expects
the decision in crossing *k* + 96 with *k* taken from the true times. Where
the true arrival of the lane that sets the stamp lies within 1.5 bits
(3.12 ns) of a crossing boundary, either neighbouring crossing is accepted,
but it must stay the same from frame to frame until the stored latency of that
lane changes. The 1.5 bits cover the quarter-period resolution of the transfer
(up to 1 bit) and the position of the sampling point in the eye. Inside that
guard band the time bounds of Reference points widen by 3.12 ns on the side
of the neighbouring crossing.

The testbench counts late decisions from power-up, including frames sent
during training and around resets, and fails on any. At the end of each run
``DEC_LATE`` and the late bit of ``DEC_STATUS`` must read 0.

The testbench also reports the decision slack of every frame, in core cycles,
from the write into the decision FIFO to *E(k+93)*. That edge is the last one
at which the pointer synchronizer and the release register still make the
decision crossing in simulation. It lies 2 crossings (4.5 core cycles) after
the bound of 5 crossings given above, which is the bound that holds for every
clock phase. A run therefore needs a slack of at least 4.5 core cycles on every
frame.

Calibration
-----------

Calibration turns each raw tower into a 16-bit Et with the formula in
`Data formats and unit interfaces <formats.rst>`_ (section Calibration). Each
of the 16 block RAMs serves one lane pair and holds both table buffers of its
two lanes. Each lane has a multiplier. A slot reaches the column stream as
its column 5 core cycles after the deskew gives it.

You write table entries at ``0x2000 + {buffer, lane[4:0], tower[5:0]}`` and
switch the table in use with a switch request, which takes effect at the next
frame start. A request that reaches the calibration in the same cycle as a
frame start applies to that frame. No frame is calibrated with two buffers. A
write to the active buffer, and any table write while a switch is pending, is
refused with an error and changes nothing. After configuration both buffers
hold zeros, and all Et values stay zero until you load a buffer and switch to
it. The tables keep their contents through a core reset.

The calibrated columns leave the calibration as the column stream, one column
of 32 towers (phi = 0 to 63), at least two core cycles apart. Column 0 of a
frame must also come at least three core cycles after column 63 of the frame
before, because the seed finder reads the older column from block RAM (the
frame format leaves at least 18 cycles). The stream feeds the tower store and
the seed finder, and the raw 12-bit words of the same column go to the event
buffer.

Seeds and caps
--------------

The seed rule, the priority key and both caps are defined in
`Data formats and unit interfaces <formats.rst>`_ (section Seeds and caps).
Phi wraps. Column 0 is decided with columns 63 and 1, and column 63 with
columns 62 and 0, which means the seeds of columns 63 and 0 are known only
after the last column has arrived.

Each column keeps its four highest-key seeds, and each sector table keeps its
14 highest-key seeds, sorted by key. Neither cap drops a hard seed for a
softer one. A seed dropped by either cap sets the overflow flag of the frame,
which drives the overflow bit of the decision. The seed tables are double
buffered, because the seeds of the next frame arrive while the current frame
is being clustered.

The seed threshold (``SEED_THRESHOLD``, ``0x1000``) is 20 after configuration
and after a core reset. Each frame takes it at its frame start.

Clustering
----------

The result of clustering is defined in
`Data formats and unit interfaces <formats.rst>`_ (section Clustering). It is
the sequential algorithm applied to the capped seed list: survival in key
order, then each tower owned by the first surviving cone that contains it. The
hardware reaches that result in two steps, settle and gather, and keeps no
removal mask. The seed unit settles survival in global key order and sends
every settled seed to the four engines as a narrow stream. Each engine keeps
the survivors that can reach its sector in a seed store of its own, and
gathers the survivors of its sector one per round.

Settle
~~~~~~

When the sector tables of a frame are final, the seed unit settles the
survival of all valid seeds (at most 56) in global key order, three seeds per
core cycle. A seed survives unless it lies inside the cone of a surviving seed
with a higher key. Inside a group of three, a seed is also killed by a
survivor with a higher key in the same group. The seed unit also gives each
kept seed its global rank, 0 for the highest key of the frame. Sector 0 keeps
its 14 highest seeds of columns 1 to 15 and column 0 together, and this cap is
applied in the settle.

The settle merges two sorted lists. The pre-merge builds the list of sectors
0 to 2 while the frame streams in, and the settle orders sector 3 and column
0 into a late list of up to 18 entries in the two cycles after it takes the
frame. Each group of three is then the first three entries of both lists
together, chosen from registered compares, so that no compare lies in the
pick loop. The unit design note Seed unit gives the pipeline.

The settle takes *m* seeds, the valid seeds of the frame plus the seeds of
sector 0 past the 14th that column 0 pushes out, at most 60, in
ceil(*m* / 3) groups. A frame without seeds gives one group without members.

Settled seed stream
~~~~~~~~~~~~~~~~~~~

Each group leaves the seed unit in one cycle on the settled seed stream. The
groups of a frame come in key order, member 0 of a group first, and the
groups of two frames never mix. Idle cycles can separate the groups of a
frame when the pre-merge has not yet written the entries that the next group
needs.

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - Signal
     - Width
     - Meaning
   * - ``stream_valid``
     - 1
     - a group of the frame in ``stream_slot``
   * - ``stream_first``
     - 1
     - first group of the frame
   * - ``stream_last``
     - 1
     - last group of the frame
   * - ``stream_slot``
     - 2
     - frame slot, with every group
   * - ``stream_overflow``
     - 1
     - with ``stream_last``, a cap dropped a seed of this frame
   * - ``member_valid``
     - 3
     - member *k* holds a kept seed
   * - ``member_survive``
     - 3
     - member *k* survives
   * - ``member_eta``
     - 3 x 5
     - seed eta
   * - ``member_phi``
     - 3 x 6
     - seed phi
   * - ``member_et``
     - 3 x 16
     - seed Et
   * - ``member_rank``
     - 3 x 6
     - global key rank among the kept seeds of the frame, 0 is highest
   * - ``stream_ready``
     - 1
     - input, every engine has a free seed store

A seed that the sector 0 cap drops is sent with ``member_valid`` low and takes
no rank. All fields of a member without a kept seed are zero. The stream
carries the seeds that do not survive as well, so that a testbench can check
the whole settled list, and the engines ignore them.

The settle takes a frame in cycle ``c63`` + 8, the cycle that carries column
63 on the column stream plus eight, or later once ``stream_ready`` is high and
the pre-merge has written eight entries of its list or finished it.
``SEED_STATUS`` bit 2 is set while a closed frame waits in the tables. Group
*g* (0 for the first) of a frame taken in cycle ``c63`` + 8 is on the stream in
cycle ``c63`` + 15 + *g*, so the last group of 60 seeds comes at ``c63`` + 34.
A frame that is still in the tables when column 1 of the next frame is merged
is dropped without a stream and counted in ``SEED_LOST`` (``0x1004``). A core
reset drops the frames in progress, and a frame whose stream was cut by the
reset is not gathered.

Each engine holds two seed stores, one per frame, and frees a store when it
has finished that frame. ``stream_ready`` is high while every engine has a
free store, so a frame waits only when an engine still holds two frames. It
never does within the specification's limits (see Frame pace).

Gather
~~~~~~

Engine *s* keeps, in a free seed store, every survivor of the stream whose
phi lies within 8 columns of sector *s*, that is (phi - 16 *s* + 8) mod 64 <
32, in the order of arrival, which is key order. That is at most 42 entries,
because a sector table holds at most 14 seeds and the reach spans parts of
three sectors. The survivors of sector *s* are also the engine's candidates,
and the engine gathers one candidate per round in key order. The gather slot
of a jet is the place of its candidate among them (0 to 13). Survivors of the
opposite sector lie at least 17 columns away and cannot reach the cone.

The ownership context of a candidate holds the entries of the store ahead of
it (higher rank) that pass the box test, \|eta - eta\ :sub:`c`\| <= 8 and
\|phi - phi\ :sub:`c`\| <= 8 with phi taken modulo 64. A cone reaches 4 rows
and 4 columns from its seed, so a survivor outside the box shares no tower
with the candidate's cone. Survivors lie outside each other's cones, which
bounds the context to K = 14 entries, 8 when the candidate sits at an eta edge.
The design note Ownership context bound derives K and gives the model's
exhaustive check. An entry of the context that shares no tower with the cone
removes nothing.

A gather reads the 9 x 9 box around its candidate one column per cycle and
keeps the towers of the candidate's cone that lie inside no cone of its
context. The cone covers seed eta - 4 to seed eta + 4 in the columns within 2
of the seed phi, eta - 3 to eta + 3 at 3 columns and eta - 2 to eta + 2 at 4
columns, 69 towers when no row is clipped. Every survivor of higher rank that
shares a tower with the cone is in the context, in whichever sector it lies,
so ownership is decided by geometry and the order of the gathers, within an
engine or between engines, does not change the result.

The engine forms a context by scanning its store from entry 0 up to the
candidate, seven entries per cycle, and keeps the entries that pass the box
test. It forms the context of the next candidate while the current round
runs. The context of a frame's first candidate has no round before it to hide
in. In every case the first column of round 0 must be read within 5 cycles of
the cycle in which that candidate is on the stream, which holds because at
most 28 entries, all from the two neighbouring sectors, lie ahead of the first
survivor of a sector.

A round starts, by reading the first column of its box, when all of these
hold:

1. The context of its candidate is complete.
2. The round before on this engine has read its last column. An engine reads
   one column per cycle, so its rounds start at least 9 cycles apart.
3. The ``frame_end`` of the frame slot has come, so that the lane flag and the
   frame information never come from the frame that used the slot four frames
   earlier.
4. For the first round of a frame, ``frame_done`` of the frame before has been
   given, so that the records of two frames never mix at the merge.

The gather sums the kept towers into the 23-bit cone Et and counts those with
non-zero Et. The record of every round leaves the engine exactly 14 cycles
after the round's first column is read. An engine has finished a frame when
the last group of its stream has come, the ``frame_end`` of its frame slot has
come, and the record of every candidate has left. An engine without a
candidate therefore finishes once both the last group and the ``frame_end``
have come, so that a frame without survivors never takes the frame
information of the frame that used its slot four frames earlier. The engine
then frees the frame's seed store. ``frame_done`` with the frame slot goes to
the merge when all four engines have finished the frame, at least one cycle
after the last record.

The jet record fields are set as follows.

* The gather slot is the place of the candidate among the survivors of its
  sector, 0 to 13.
* The eta-edge flag (bit 2) is set when the seed eta is below 4 or above 27,
  which are the seeds whose cone has a row outside 0 to 31.
* The lane flag (bit 1) is set when any existing row of the cone, from seed
  eta - 4 to seed eta + 4, is set in the lane error mask of the frame, whether
  or not the jet owns a tower of that row.

The engines take the lane error mask with ``frame_end`` and keep one per frame
slot. That mask must be the OR of the lane error mask of the deskew and the
mask of lanes that are down, because the lane flag is taken from it alone.

A lane that stalls after column 63 delays ``frame_end``, which can then come
after the first candidates are on the stream (with one seed its group comes
15 cycles after ``c63``, and ``frame_end`` can come up to 18 cycles after it
with a time-out of 12). Rule 3 then holds the rounds of the frame. Without a
stall after column 63, ``frame_end`` comes 4 or 5 cycles after ``c63``,
before the first group can be on the stream. The stalls of one frame add up to
one time-out at most (see Deskew), so ``frame_end`` comes at most 18 cycles
after ``c63`` (5 cycles for slots 66 and 67, 12 for the largest time-out and
one to leave the frame). Rule 3 can therefore hold round 0 until ``c63`` + 19
at the latest, and a frame whose rounds start then gives its last record by
``c63`` + 150, inside the Schedule.

Tower store
~~~~~~~~~~~

The tower store is 64 DP16KD banks of 1K x 18, 16 per engine. Engine *s*
owns phi 16 *s* to 16 *s* + 15, and its banks hold those columns plus four
halo columns on each side, 24 local columns in all. Halo towers are written
into the banks of both engines, and no engine reads the banks of another.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Rule
   * - bank
     - eta mod 16
   * - local column
     - (phi - 16 *s* + 4) mod 64, when it is below 24
   * - address
     - ``{frame_slot[1:0], eta >= 16, local_column[4:0]}``
   * - port B
     - column stream writes, two words per bank per column
   * - port A
     - gather reads, one 9-row column per cycle through a 16-to-9 rotation

Four frame slots use 256 of the 1,024 words of a bank. The nine rows of one
gather column are nine consecutive eta values, and they always lie in nine
different banks.

The banks have no read-during-write logic. Reads and writes never address the
same frame slot, because the engines read only a frame that has been settled,
and its slot is written again four frames later. The columns of the stream
must be at least two core cycles apart, because a column is written in two
cycles.

Schedule
~~~~~~~~

The schedule is counted in core cycles from ``c63``. Its worst case is the
frame of design review row 10a: 56 kept seeds, four seeds of sector 0 pushed
out by column 0 (60 seeds taken), and the 14 seeds of sector 3 ranked last
and all surviving. The first survivor of sector 3 is then member 0 or 1 of
group 15, and engine 3 runs 14 rounds after it.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Event
     - After the step before
     - After ``c63``
   * - settle takes the frame
     - 8
     - 8
   * - group 15, the first survivor of sector 3, on the stream
     - 22
     - 30
   * - round 0 of engine 3 reads its first column
     - 5
     - 35
   * - round 13 reads its first column
     - 117
     - 152
   * - record of round 13
     - 14
     - 166
   * - ``frame_done``
     - 1
     - 167
   * - decision entry into the decision FIFO, bound
     - 13
     - 180

The settle figures come from ``make latency-seed``, the engine figures from
``make unit-cone`` and the merge figure from ``tb_jet_merge`` in ``make
unit-core``. The merge's decision entry comes at most 14 cycles after the last
record of the frame, whichever engines the records come from, and 8 cycles
after it when only one engine's record is pending. The budget takes the bound
of 14. In this case only engine 3 gives records after the others have
finished, and the top-level testbench measured the decision entry 174 cycles
after column 63, with the first record at 32 and the last at 166
(``short_settle_late_sector`` and ``short_settle_late_burst`` on the commit
that brought the restructured clustering into the image, recorded in the
short top-level runs).

A sector with *n* survivors has its first survivor at place 60 - *n* or
earlier, in group (60 - *n*) / 3 or earlier, so its last record comes at
most 15 + (60 - *n*) / 3 + 5 + 9 (*n* - 1) + 14 cycles after ``c63``. That
grows with *n*, and *n* = 14 gives the table. Later contexts never hold a
round. A context takes at most ceil(41 / 7) = 6 cycles of scan and is formed
while the round before runs, which takes 9, and every candidate of the frame
is on the stream by ``c63`` + 34, before round 0 of the worst case starts.

Frame pace
~~~~~~~~~~

Frames are at least 72 crossings (162 core cycles) apart. The settle holds a
frame from ``c63`` + 8 to its last group at ``c63`` + 34 at the latest, 27
cycles, so it is free long before the next frame closes. Each engine has two
seed stores and frees one when it finishes that frame, by ``c63`` + 167 plus
the frame's own delay by stalls, so the store is free more than 150 cycles
before the frame two later can take it. ``stream_ready`` never falls within
the specification's limits.

Rule 4 of Gather holds the first round of a frame until ``frame_done`` of the
frame before. That ``frame_done`` comes by ``c63`` + 167 of the frame before
plus its delay by stalls. The stalls of a frame delay its ``c63`` by at most
one time-out *T* and one cycle of the read that was due, 13 cycles with the
largest *T* of 12, so ``frame_done`` comes by ``c63`` + 18 of this frame at
the latest, and the first round is held until ``c63`` + 19 at most. No first
round can start before ``c63`` + 16 (group 0 on the stream in cycle 15 and
one cycle of context), and the worst case starts at ``c63`` + 35, so a stall
of the frame before delays a frame by at most 3 cycles and never a frame
whose rounds are on the critical path. Such a frame gives its last record by
``c63`` + 150. The first build held the settle and the engines for 161 of
the 162 cycles, and a frame that followed a stalled one could wait. That no
longer happens, and back-to-back frames of the worst case lose nothing
(``short_settle_late_burst``, 20 consecutive frames).

Merge, scale, sort and trigger
------------------------------

Each engine gives a record when a round ends, at most one every 9 cycles, and
the engines run their rounds independently, so records of different engines
come in any cycle. The merge keeps one pending record per engine and takes one
every second cycle, so a record waits at most 7 cycles, before its engine can
give the next. A record that arrives while its engine's record is still
pending is an overrun, which sets bit 0 of ``MERGE_STATUS``. The merge
closes a frame at ``frame_done`` only once every pending record has been
taken, so records that come in the cycles just before ``frame_done`` still
belong to their frame. A frame without records can give its ``frame_done`` two
cycles after the frame before, while that frame still has records pending,
and its ``frame_done`` then waits until the frame before is closed. Each
record is scaled by the energy scale of its seed eta, the jets of the frame are
sorted by ``{scaled_et, ~eta, ~phi}``, and the eight trigger conditions, the
jet count and the decision word are formed, all as defined in `Data formats
and unit interfaces <formats.rst>`_. The merge keeps the sorted jet list of
the frame for the event buffer.

The overflow bit of the decision is the seed overflow flag of the frame. The
frame error bit is set when the lane error mask is not zero or the
bunch-counter mismatch flag is set.

The energy scale is 4096 (a factor of 1.0) for every eta after configuration
and keeps its contents through a core reset. The trigger conditions and the
jet count threshold are 0 after configuration and after a core reset.

The event buffer reads the sorted list of a frame by its frame slot. You drive
``list_slot`` and ``list_index``, and ``list_data`` shows ``{scaled_et[15:0],
record[63:0]}`` of that entry 2 cycles later, entry 0 being the highest. A list
stays readable until the same frame slot finishes again, at least three frames
later.

Decision port
-------------

The 16-bit decision port is described in
`Data formats and unit interfaces <formats.rst>`_ (section Decision port). Its
register sits in the I/O cell (ODDRX1F with both data inputs equal) and is
clocked by ``bx``. Bits 14 to 0 carry a decision for one crossing and are zero
in all other crossings. Bit 15 shows busy in each crossing.

While ``bx`` is in reset the port shows ``0x0000``. The reset must reach the
pins without a running ``bx`` clock, because the clock can stop when the
bunch clock is lost. No decision is shown, and the central trigger has nothing
to accept. While only core is in reset, bits 14 to 0 are zero and bit 15 goes
on showing busy.

Bit 15 follows its sources in the core domain 5 to 6 crossings later at the
pins, through two synchronizers of two flip-flops, the release register and
the output register. The two sources, busy of the event buffer and
``BUSY_CONTROL``, cross on synchronizers of their own and are merged in bx.

Event buffer, accept and busy
-----------------------------

The event buffer has 16 slots. A slot holds the raw 12-bit tower map of one
frame (2,048 words, packed three per 36 bits) and the sorted jet list of the
frame (up to 56 records of 64 bits) with its frame information.

Each frame takes a free slot at its frame start on the column stream. When no
slot is free, the frame is processed and its decision driven as usual, but it
is not stored, and an accept for it is counted as lost.

You set when accepts arrive with the accept latency register *A* (1 to 128).
A central trigger that registers the decision where it samples it and drives
the accept from a register answers in crossing *d* + 2 at the earliest. *A* is
46 after configuration, which leaves such a central trigger 44 crossings
(1.1 us) for its cables and logic. At that value at most 4 slots wait for a
decision or an accept, as at every *A* up to 62 (section Event buffer
occupancy).
The central trigger asserts the accept input for one crossing, and the board
samples it in the middle of that crossing, on the falling edge of ``bx``. The window of a frame driven in crossing *d* is the
single crossing *d* + *A*, with the *A* in force in crossing *d*, so a window
keeps its crossing when *A* is written later. An accept sampled in crossing
*c* accepts the frame whose window is *c*. When a change of *A* makes two
windows end in one crossing, the accept goes to the older frame and the newer
one is freed.

* An accept in the window sends the slot to the readout queue.
* If no accept is sampled in the window, the slot is freed at the end of it.
* An accept in a crossing that ends no window is counted as unmatched and
  has no effect.
* A frame whose decision was not driven (late, stamp not valid, or refused
  by the decision FIFO) has no window, and its slot is freed when that is
  known.

A frame takes the lowest-numbered free slot. Windows end in the order of
their decisions as far as the readout can see: bx sends the verdicts to core
in decision order, so accepted frames are read out in decision order even
when a change of the accept latency ends a newer window first. An accept
while bx is in reset is ignored. An accept while core is in reset finds no
window, because bx drops its windows when it sees the reset, and is counted
as unmatched. A frame that has not reached its decision when its frame slot
comes round again, four frames later, is one that the core lost, and its
slot is freed and counted as an error.

Busy is asserted when the number of free slots is below the busy threshold
register (reset value 6, derived in Sizes and margins), and while core is in
reset. You can write a threshold of 0 to 17. A threshold of 0 never asserts
busy and 17 always does, and a write of more than 17 is refused with
``reg_err``. The board does not refuse an accept while busy, but the central
trigger must not accept a decision that was driven with busy set. The
ownership of slots between core, bx and sys, including what a reset of each
domain does to slots in each state, is fixed in `Protocol models
<protocol_models.rst>`_.

An accepted slot passes to sys when its accept reaches core, and from then
on only sys frees it, with its release after the readout or with a reset of
sys. A reset of core, including the one that a loss of the bunch clock holds,
frees only the slots that core holds (free, being written or waiting for an
accept), so every event accepted before it is read out in full. A core reset
that starts in the cycle in which an accept reaches core either frees the
waiting slot, and the event is not read out, or finds the slot passed to sys,
and the event is read out in full. Right after a core reset the free count is
16 less the slots that sys still holds, and busy follows from it.

Core and bx act on each other's reset for as long as they see it, not only
when they first see it. Core frees waiting slots for as long as it sees bx in
reset, and bx drops its windows for as long as it sees core in reset. Each
takes the other's sight of its reset as the answer that rule 3 of the
protocol model requires. That answer can be left over from a reset just
before only when the new reset is shorter than one round trip of the sight,
about six cycles of the slower clock, and every domain reset lasts longer
than that. A sys reset leaves a mark in core that only core's sight of it
clears, so the slots that sys held are freed even when the reset comes and
goes while core has no clock. Until core has seen the mark, which after a
loss of the bunch clock is when the clock returns, those slots are neither
free nor read, and ``EVB_STATUS`` bit 10 is set.

The jet list of a slot (words 0 to 57) and its map (words 0 to 682) are read
through the event buffer's read ports, whose word layout is given in the
design note `Event buffer <units/evb.rst>`_. Word 56 carries the decision
word as it was driven at the pins, busy included, and is written when the
accept reaches core. The other words are copied from the merge's sorted list
once the decision is taken, one list at a time. A list that comes while
another is being copied waits until that copy has ended, which the merge
allows because it keeps each list for three frames. An accept acts on its
slot only while no list is being copied or waiting, so every slot reaches
the readout with its whole list.

Readout
-------

Readout packets are UDP datagrams from the readout port of the board
(UDP 50002) to the host MAC, IPv4 address and UDP port that you set in the
readout registers. The board does not resolve the MAC address of the host,
so you set the MAC address of the host or of the router towards it. While
readout is disabled, accepted events are freed without being sent and are
counted. The readout runs on while core is in reset and while the bunch clock
is lost, and sends every event that was accepted before.

The readout hands one packet at a time to the network stack, which holds it
in one of three 2 KB buffers until its UDP checksum is known and then sends
it from the board's IPv4 address (section Register transport). One buffer can
be filled while the other two wait or are sent. When all three are full the
readout waits, so the readout never sends faster than the line. A packet longer than 1,472
bytes, or one whose length differs from the length that the readout
announced with it, is not sent and is counted in ``SYS_READOUT_DISCARDED``. The packets of this section are 792 bytes long
at most.

Each accepted event gives one jet packet. An event whose event number is a
multiple of the map divider *N* (reset value 10, 0 turns maps off) also gives
four map packets, one per sector, sent after its jet packet. Events are sent
in accept order. The event number counts the accepted events that reach the
readout, including those freed while readout is disabled,
from 0 after a reset of sys, and wraps at 2^32. Event 0 therefore carries
maps whenever *N* is not 0. The board does not resend packets. You detect a
lost packet by a gap in the event numbers.

The readout handles one event at a time. It takes the head of the readout
queue, reads the frame information and sends the packets of the event, and
then releases the slot. The enable and the map divider in force when the
event is taken apply to the whole event. A write of the host registers
applies from the next packet.

All fields are big-endian. Each packet starts with a 24-byte header.

.. list-table::
   :header-rows: 1
   :widths: 12 10 78

   * - Offset
     - Bytes
     - Field
   * - 0
     - 1
     - packet type, 1 for a jet list, 2 for a map part
   * - 1
     - 1
     - part, 0 for a jet list, the sector (0 to 3) for a map part
   * - 2
     - 2
     - payload length in bytes, after the header
   * - 4
     - 4
     - event number
   * - 8
     - 2
     - bunch counter
   * - 10
     - 2
     - decision word as driven on the port
   * - 12
     - 2
     - multiplicity word
   * - 14
     - 2
     - stamp
   * - 16
     - 4
     - lane error mask, lane 31 in the most significant bit
   * - 20
     - 1
     - number of jet records in the event (0 to 56)
   * - 21
     - 1
     - flags (bit 0 seed overflow, bit 1 bunch-counter mismatch, bit 2 the
       event has map packets, bit 3 stamp valid, other bits 0)
   * - 22
     - 2
     - zero

The payload of a jet packet is the jet records of the event, 8 bytes each, in
sorted order. The payload of map part *s* holds the raw towers of phi 16 *s*
to 16 *s* + 15, column by column, and eta 0 to 31 within a column. Two towers
are packed into three bytes, the first in the upper 12 bits. A map part
carries 768 bytes of payload. Tower *t* (phi x 32 + eta) is byte 3 *k*,
3 *k* + 1 or 3 *k* + 2 of part *t* / 512, with *k* = (*t* mod 512) / 2.

Readout port
~~~~~~~~~~~~

The readout hands each packet to the network stack as one UDP payload on the
readout port (``ro_*``). The stack sends it as one datagram from UDP port
50002 to the host in ``ro_host_mac``, ``ro_host_ip`` and ``ro_host_port``.

.. list-table::
   :header-rows: 1
   :widths: 26 10 64

   * - Signal
     - Dir
     - Meaning
   * - ``ro_valid``, ``ro_data[7:0]``
     - out
     - payload bytes in order
   * - ``ro_last``
     - out
     - set on the final byte of a packet
   * - ``ro_ready``
     - in
     - a byte is taken in a cycle with ``ro_valid`` and ``ro_ready``
   * - ``ro_length[10:0]``
     - out
     - payload length in bytes, 24 to 792
   * - ``ro_host_mac[47:0]``, ``ro_host_ip[31:0]``, ``ro_host_port[15:0]``
     - out
     - destination of the packet

These rules hold on the port:

* ``ro_length`` and the destination are stable from the first byte of a
  packet until its ``ro_last`` is taken.
* Once ``ro_valid`` is set for a packet, it stays set in every cycle until
  ``ro_last`` is taken, so a stack may send the datagram as the bytes come.
* A byte that is not taken stays on the port unchanged.

Readout across resets
~~~~~~~~~~~~~~~~~~~~~

A reset of core or bx does not stop the readout. The slots queued for readout
and the one being read belong to sys, and the read ports of the event buffer
run on the sys clock, so an event that is being sent when core is reset, or
when the bunch clock is lost, is sent in full and its slot is released
afterwards. Only a reset of sys stops the readout, together with the rest of
sys.

Register transport
------------------

The board takes register transactions as UDP datagrams on port 50001 of its
IPv4 address and answers ARP requests for that address. The address is
``SYS_IP_ADDRESS`` (192.168.1.100 at reset) and the MAC address is
``SYS_MAC_HIGH`` and ``SYS_MAC_LOW`` (``02:00:00:00:00:01`` at reset). Both
return to their reset values at a reset of sys. The board answers neither
ICMP nor any other protocol, so it does not answer ping.

A write to ``SYS_IP_ADDRESS`` reads back at once, but the old address stays
in force until the transmitter prepares the reply to the request that wrote
it. The reply therefore leaves from the address that the request was sent
to, and every frame sent after it carries the new address. From the same
moment the board accepts ARP and IPv4 for the new address only. If that
reply is lost, send the request again to the new address, where the sequence
rule answers it from the stored reply without executing it again. A retry
to the old address is dropped as a packet for another address. Every frame
carries the address that was in force when its header was prepared, and its
checksums are computed over that address, so a readout packet that waits in
a buffer while the address changes leaves from the old or the new address
with checksums that match.

A MAC address written to ``SYS_MAC_HIGH`` or ``SYS_MAC_LOW`` applies at once.
The reply to the request that wrote it already leaves from the new address,
and frames sent to the old address are dropped from then on. The two registers
apply separately, so a readout packet formed between the two writes leaves
with half of each address. Change the address while no event is read out.

The payload is a 20-byte header followed by 8 bytes per operation, with at
most 64 operations, and `Interface <interface.rst>`_ (section Register
transport) gives its layout. A reply goes to the source MAC address, IPv4
address and UDP port of the request, from UDP port 50001.

Receive rules
~~~~~~~~~~~~~

The board checks every frame in the order of the table below and acts on the
first rule that applies. Only a datagram that passes every check reaches the
transport.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Frame
     - Outcome
   * - bad FCS or a receive error
     - dropped, counted in ``SYS_RX_BAD``
   * - ARP request (hardware type 1, protocol ``0x0800``, lengths 6 and 4,
       operation 1) to the broadcast or board MAC address, whose target is
       the board's IPv4 address
     - answered with an ARP reply, counted in ``SYS_ARP_REPLIES``
   * - any other ARP frame, and every frame of another EtherType or to
       another MAC address (IPv4 to the broadcast MAC address included)
     - dropped, not counted
   * - IPv4 with a version other than 4, options (header length other than
       5), a fragment (MF set or offset not 0), a total length below 20 or
       beyond the frame, another destination address, or a bad header
       checksum
     - dropped, counted in ``SYS_IP_DROPPED``
   * - IPv4 that is not UDP, or UDP to a port other than 50001
     - dropped, counted in ``SYS_PORT_DROPPED``
   * - UDP whose length differs from the IPv4 total length less 20, or
       whose checksum is neither 0 nor correct
     - dropped, counted in ``SYS_UDP_DROPPED``
   * - datagram that arrives while the transport is busy with a request
     - dropped, counted in ``SYS_RX_DROPPED``
   * - any other datagram
     - handed to the transport

A UDP checksum of 0 means that the sender did not compute one, and such a
datagram is accepted. The IPv4 checksum is always checked. Bytes after the
UDP length, such as the padding of a minimum frame, are ignored. The board
keeps one ARP reply waiting, and an ARP request that arrives while one waits
is dropped, so a host sees this only as a lost reply and asks again.

A frame is taken after a preamble of one or more bytes of ``0x55`` and the start
delimiter ``0xD5``. A frame without a start delimiter, and a false carrier,
are dropped and not counted. Whether a frame shorter than 64 bytes or longer
than 1,518 bytes is taken is left free, because a link partner in full duplex
sends neither.

Transmit rules
~~~~~~~~~~~~~~

Every IPv4 packet that the board sends has header length 5, TOS 0, the
don't-fragment bit set, TTL 64 and a header checksum. The identification
counts the packets sent, from 0 after a reset of sys. The UDP checksum is
always computed, and a computed value of 0 is sent as ``0xFFFF``. The whole
datagram is therefore known before its header leaves. Frames are padded to
the 64-byte minimum and end with the FCS, and frames leave with a gap of 12
bytes.

Three sources share the transmitter: ARP replies, transport replies and
readout packets. The board keeps at most one ARP reply and one transport
reply waiting. ARP and transport replies form one class, which is served in
the order in which its frames became ready. The transmitter chooses the next
frame as soon as the header of the frame on the line has left, and prepares
it while that frame is sent. It chooses by these rules:

* While no readout packet waits, the class goes as it comes.
* While a readout packet waits, a class frame goes first only when the frame
  chosen before it was a readout packet and the debt is paid. A class frame
  that goes ahead of a waiting readout packet leaves a debt of eight times
  its bytes on the wire, preamble and gap included, and the debt falls by one
  every byte time.

Replies and ARP thus take at most one eighth of the line over any time in
which readout packets wait, plus the one class frame with which that time can
start, and readout keeps at least 875 Mb/s. A readout packet waits for at
most the frame on the line and one class frame (up to 598 byte times,
4.8 us).

A transport reply waits from the moment it is ready until its first byte for
at most *D* + 3\ *L* byte times, where *D* is the debt left at that moment
and *L* = 858 is the longest readout frame (792 bytes of payload). The debt
is paid within *D*, one more choice may have to go to readout, choices lie at
most *L* apart, and the reply starts when the frame on the line at its choice
ends. If an ARP reply became ready first, that one is chosen within
*D* + 2\ *L* and leaves a debt of 8\ *A* = 672 (*A* = 84 for an ARP frame), so
the bound is *D* + 4\ *L* + 8\ *A*. *D* is at most 8 x 598 = 4,784, after a
reply of 64 operations. This gives these bounds:

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Case
     - Byte times
     - Time
   * - any, with an ARP reply ahead
     - 8,888
     - 71.1 us
   * - a host that sends a 64-operation request as soon as the reply to
       the one before has come, so *D* has fallen by that reply (598) and the
       new request (586)
     - 6,174
     - 49.4 us
   * - ARP requests arriving, no transport reply in the 4,784 byte times
       before, so *D* is at most 672
     - 4,776
     - 38.2 us

An ARP reply waits for at most *D* + 3\ *L*. Add the time that the transport
takes to execute the request, about 10 cycles per operation, to get the
time from the end of a request to its reply.

Sequence rule
~~~~~~~~~~~~~

A request carries a session number, a sequence number and a list of reads and
writes. The board keeps one session number, one next sequence number and the
stored reply to the last executed request. It executes only the next number.
A request that carries the number of the last executed request, from the
same IPv4 address and UDP port as the stored reply, gets the stored reply
again and is not executed. Every other request is answered stale. The board
draws a new session number at the first valid request after each reset of
sys. A late duplicate thus cannot execute twice, and a request sent before a
sys reset cannot execute after it.

The board and host rules, the widths of the numbers, their wrap and how two
hosts share the board are fixed in `Protocol models <protocol_models.rst>`_
(section Register transport), where they are model-checked.

Register bus and bridges
~~~~~~~~~~~~~~~~~~~~~~~~

The register file lives in sys, and registers stay up without the bunch
clock. Requests to other domains go through request and acknowledge bridges
to the same register bus in each domain. A request is a one-cycle ``reg_req``
with ``reg_we``, the 16-bit word address and 32-bit write data. It is answered
by one one-cycle ``reg_ack`` within 16 cycles of that domain, with
``reg_rdata`` and ``reg_err``. The register file in sys answers 3 cycles after
the request, and the seed and cone registers in the core cycle after it.

* An address outside every range, and an unknown address inside a range,
  answer with ``reg_err``.
* A write to a read-only register answers with ``reg_err`` and changes
  nothing.
* A status flag that the hardware sets in the same cycle as you clear it stays
  set.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Addresses
     - Domain
     - Contents
   * - ``0x0000`` to ``0x0FFF``
     - sys
     - identification, resets, clock monitors, Ethernet and transport
   * - ``0x1000`` to ``0x1FFF``
     - core
     - seed threshold (``0x1000`` to ``0x100F``), cone status
       (``0x1100`` to ``0x11FF``), trigger, energy scale and status
   * - ``0x2000`` to ``0x2FFF``
     - core
     - calibration tables
   * - ``0x3000`` to ``0x30FF``
     - bx
     - decision output
   * - ``0x4000`` to ``0x40FF``
     - sclk_l
     - lanes 0 to 15
   * - ``0x4100`` to ``0x41FF``
     - sclk_r
     - lanes 16 to 31
   * - ``0x5000`` to ``0x50FF``
     - core
     - deskew
   * - ``0x8000`` and up
     - sys
     - readout, event buffer and flash

A bridge whose target domain is held in reset answers with ``reg_err`` in the
next sys cycle, and the target never sees the request. An access that reaches
the bridge in the first cycle after the reset of its target ends is carried
out normally. The target half of a bridge answers with ``reg_err`` when no
``reg_ack`` comes within 16 cycles of its own clock. When no answer at all
comes back within 255 sys cycles, for example because the target clock has
stopped, the sys half answers with ``reg_err`` and refuses further requests
to that domain until the late answer has returned. The registers themselves
are listed in `Interface <interface.rst>`_.

The target half of a bridge is cleared by the reset of its own domain and by
a reset of sys. It then holds no request, and it forwards nothing until the
sys half sends a new request, which the sys half does only when no answer is
pending. An access in flight when its target domain is reset is answered
exactly once: with ``reg_err`` and read data 0 as soon as the sys half sees
the reset, or with its own answer when that answer had left the target half
before the reset. No access is answered with the data of another access, so
a reset never shifts later answers. A write answered without ``reg_err`` has
taken effect, and a write answered with ``reg_err`` may or may not have.

Flash and dual boot
-------------------

The configuration flash holds the primary image, the golden image and the
dual-boot jump table. The flash is assumed to be 128 Mbit (16 MB) with 64 KB
erase sectors and 256-byte pages. An uncompressed bitstream of this device
without block RAM contents is 1,927,725 bytes (ecppack on a small test image),
and block RAM contents add at most 208 x 18,432 bits (0.48 MB). A 4 MB region
holds an image with room to spare.

.. list-table::
   :header-rows: 1
   :widths: 22 32 46

   * - Region
     - Addresses
     - Contents
   * - primary
     - ``0x000000`` to ``0x3FFFFF``
     - the image in normal use, loaded at power-up
   * - golden
     - ``0x400000`` to ``0x7FFFFF``
     - the fallback image
   * - alternate
     - ``0x800000`` to ``0xBFFFFF``
     - a second copy of the golden image
   * - unused
     - ``0xC00000`` to ``0xFFFEFF``
     - erased
   * - jump table
     - ``0xFFFF00`` to ``0xFFFFFF``
     - jump to the golden image, in the last sector

``make full`` assembles the flash file from the bitstream it has just built,
with the same build as primary, golden and alternate image:

.. code-block:: text

   ecpmulti --input jet_top.bit --input jet_top.bit --address 0x800000 \
            --golden jet_top.bit --goldenaddr 0x400000 --flashsize 128 jet_top_flash.bin

Each image starts 256 bytes into its region, behind a pad of ``0xFF``, and
its preamble ``0xFFFFBDB3`` follows the comment block of the bitstream. The
installed ``ecpmulti`` (Trellis 1.4-12) refuses a file without an alternate
image, which is why the golden image is given twice. It writes each image
uncompressed, even from the compressed bitstream. It sets a bit of control
register 0 in each image, and the boot address in each image but the
alternate, so the golden and alternate regions differ in a few bytes. The
jump table holds the preamble, a control register command and a jump command
with the SPI read opcode ``0x03`` and the address ``0x400000``. The file ends
with the jump table and is 16,777,018 bytes long.

At power-up the device loads the primary image. If that has no valid preamble
or fails its CRC, the device follows the jump table and loads the golden
image. The golden image is a build of this design with the same pins and the
same update function. The golden, alternate and jump table regions are written
once, when the board is programmed, and not by an image.

Release files
~~~~~~~~~~~~~

``make full`` leaves two flash files beside the bitstream in the run folder
under ``build/flow``, after ``scripts/flash_image.py`` has checked the
layout above (pad, comment and preamble of each image, free space in each
region, erased space below the jump table, and the jump to ``0x400000``):

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Use
   * - ``jet_top_flash.bin``
     - You program it at address 0 of an erased flash with a programmer, once
       per board. It sets up all four regions.
   * - ``jet_top_primary.bin``
     - You write it over Ethernet with the update procedure below. It is the
       primary region of ``jet_top_flash.bin`` up to the last page of the
       image, so it starts with the 256-byte pad.

Do not write the plain bitstream into the primary region. It lacks the bit of
control register 0 (``0x40000000`` instead of ``0x40100000``) and the boot
address that ``ecpmulti`` sets in the primary image.

Flash controller
~~~~~~~~~~~~~~~~

The flash controller runs in sys and drives MCLK through USRMCLK at 31.25 MHz
(sys divided by 4) in single-bit SPI mode 0. It carries out only read, status
read, 64 KB sector erase and 256-byte page program through a page buffer, and
it computes the CRC-32 of a region from a read. Its registers are
``FLASH_COMMAND`` to ``FLASH_BUFFER`` at ``0x8200`` to ``0x827F`` (see
`Interface <interface.rst>`_). You write the address (and, for the CRC, the
length), then one bit of ``FLASH_COMMAND``, and poll ``FLASH_STATUS`` until
bit 0 (busy) is clear.

.. list-table::
   :header-rows: 1
   :widths: 18 40 42

   * - Command
     - Flash commands sent
     - Result
   * - read
     - read ``0x03`` of the 256-byte page that holds the address
     - the page in ``FLASH_BUFFER``
   * - status read
     - status read ``0x05``
     - the status register in ``FLASH_STATUS`` bits 15:8
   * - sector erase
     - write enable ``0x06``, sector erase ``0xD8`` of the 64 KB sector that
       holds the address
     - the sector reads as ``0xFF``
   * - page program
     - write enable ``0x06``, page program ``0x02`` of the page that holds the
       address, with the 64 buffer words
     - the page programmed from the buffer
   * - CRC
     - read ``0x03`` of ``FLASH_LENGTH`` bytes from the address
     - ``FLASH_CRC``

Byte 4\ *n* of a page sits in bits 31:24 of buffer word *n*, and byte
4\ *n* + 3 in bits 7:0. The CRC is the IEEE 802.3 CRC-32 that zlib computes
(reflected, initial value and final inversion ``0xFFFFFFFF``), so you can
compare it with the CRC of the file. Reading all 4 MB of the primary region
for the CRC takes 1.07 s, and one page takes 2,080 MCLK cycles (66.6 us) on
the wire.

Every command except the status read starts with status reads until WIP is
clear, because an erase or program started before a sys reset may still run
in the flash, which ignores other commands while it is busy. An erase or
program then sends the write enable and reads the status back. It goes on
only if WEL is set and WIP is clear, and otherwise ends with bit 1 of
``FLASH_STATUS`` (failed) set and nothing erased or programmed. After the
erase or program, the controller reads the status until WIP clears. A wait
for WIP that lasts longer than 2^29 sys cycles (4.29 s, more than the
longest sector erase of common 128 Mbit flashes) ends the command with the
failed bit set.

The controller refuses with ``reg_err``, sets bit 2 of ``FLASH_STATUS``
(refused) and sends nothing to the flash for:

* an erase or program whose address is ``0x400000`` or above, so the golden,
  alternate and jump table regions are never written,
* a CRC whose length is 0 or whose region runs past ``0xFFFFFF``.

Reads and CRCs of any region below the top of the flash are allowed. A write
to ``FLASH_COMMAND`` with more than one bit set, any command while the
controller is busy, and any access to ``FLASH_BUFFER`` while it is busy are
answered with ``reg_err`` and change nothing. The refused and failed bits
clear at the next command that is accepted. A sys reset stops the controller
at once and deselects the flash, but an erase or program that the flash has
started runs to its end.

Updating the primary image
~~~~~~~~~~~~~~~~~~~~~~~~~~

To update the primary image over Ethernet with ``jet_top_primary.bin``:

1. Erase the 64 sectors of the primary region.
2. Program the pages of the file from the last one to the first, and skip
   the pages that hold only ``0xFF``. The page that holds the preamble
   (page 1, behind the pad) is then written last, and an interrupted update
   leaves no valid preamble.
3. Compute the CRC of the region from address 0 over the length of the file,
   and compare it with the CRC-32 of the file, which ``make full`` prints.
4. Power-cycle the board.

Do not start the new image with a PROGRAMN pulse. A PROGRAMN pulse loads the
image named by the BOOTADDR of the running image, and in the file that
``ecpmulti`` assembles the primary image names the golden one. An update that
stops at any step leaves a primary that fails to load, the device boots the
golden image, and you can repeat the update from there. Power lost during the
program of the preamble page itself can leave the preamble written and the
rest of that page erased, and the CRC of the image then fails.

What simulation shows of the boot
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The flash controller testbench runs the update procedure against a model of
the flash and cuts the power during the erase, in mid-program, before the
last page and while the last page is programmed. After each cut, a model of
the device's boot decision reads the flash through its pins and checks the
primary image, and the jump table and the golden image where the primary
fails. The images are small synthetic ones with the layout of ``ecpmulti``
and a CRC-32 of their own, and the jump table is the one ``ecpmulti``
writes. The simulation shows that no interrupted update leaves an image at
address 0 that passes the preamble and CRC checks and that the jump table
leads to the golden image. It does not simulate the device's configuration
engine, the frame commands and CRC-16 checks of a real bitstream, the master
SPI rate and read command of the device, or the timing of the configuration
port, so it cannot show that the device itself rejects a given image. That
needs a board.

Resets and clock loss
---------------------

Each domain has its own reset, asserted asynchronously and released
synchronously in its own clock. A domain is reset at power-up, when its PLL is
not locked, when the bunch clock is lost (bx, core, sclk_l and sclk_r), and by
its soft-reset bit in sys. A reset of one domain does not assert the reset of
another, with one exception. A reset of sys also resets rx and both halves of
every register bridge, because the receive FIFO and the bridges must be reset
from both sides. The reset sequencer and the clock monitors run on the
power-on reset of sys, so a reset of sys leaves bx, core, sclk_l and sclk_r
running. A FIFO between two domains is reset from both sides. Where one of
the two domains is core, a sys register that is set while either domain is
requested to reset sets the reset synchronizer of each side, so that both
pointers are cleared at once. No port accepts a transfer while the logic
behind it is in reset.

The resets of sys, core, sclk_l and sclk_r reach their registers through
reset trees. The synchronized reset is the root of its tree, and each branch
repeats it in two registers of its own that feed one group of logic. A reset
therefore asserts at once in every branch and ends two cycles of the domain's
clock after the synchronizer releases it, in the same cycle for every branch.
A single reset net to every register of a domain spans the die or a whole
side, and on the routed images of the run record Timing sign-off flow on the
whole image its delay to the furthest register exceeded the clock period of
sys and of sclk_l. The bx
and rx resets have few users and no tree.

.. list-table::
   :header-rows: 1
   :widths: 14 12 74

   * - Domain
     - Branches
     - Logic of each branch
   * - sys
     - 9
     - the RGMII pins, the receive FIFO, the transport, the register read
       path, the register file and each of the four register bridges
   * - core
     - 13
     - the ``lane_up`` synchronizers of the left side, those of the right side,
       the deskew, the calibration, the seed unit, each of the four cone
       engines, the round controller of the engines, the merge with the core
       registers and the core side of the decision output, the core side of
       the event buffer, and the core half of the register bridge
   * - sclk_l, sclk_r
     - 6 per side
     - lanes 0 to 3, 4 to 7, 8 to 11 and 12 to 15 of the side (receivers),
       the transfer, trainer and registers of the side,
       and the side's half of its register bridge

Because every branch of a domain is released in the same cycle, the units of
a domain leave reset together, and the domain as a whole leaves reset two
cycles later than its synchronizer. The bridge
half of core, sclk_l and sclk_r is on a branch of its own, so sys sees the
domain released only when every branch is, and an access in the first cycle
after a reset reaches logic that is already out of reset. No other rule of
this specification depends on when one domain leaves reset relative to
another. The FIFOs between domains are reset from both sides and each side
leaves reset in its own clock, the core and bx parts of the event buffer
wait for each other's sight of a reset, and the crossing-count transfer
reruns after a release of either of its domains.

You start a soft reset by writing 1 to the bit of the domain in
``SYS_RESET``. The reset request is then held for 63 sys cycles. A soft reset
of sys starts 2^14 sys cycles (131 us) after the write, so that the reply to
the write still leaves.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Domain
     - During its reset
     - After its reset
   * - bx
     - The decision port shows ``0x0000``. Accepts are ignored. Decisions in
       the FIFO are lost and counted in ``DECISION_LOST``. Both
       crossing-count transfers stop. Stored lane latencies are cleared.
     - Both transfers rerun. Frames stamped before the end of the reset are
       not driven and are counted as unstamped. Frames are stamped again once
       a lane has stored a latency. Frames waiting for a decision or an
       accept are freed. The accept latency keeps its value.
   * - core
     - No frame is received, clustered or stored, and the frames in progress
       are dropped. Lane FIFOs and the decision FIFO are flushed. The event
       buffer slots that core holds are freed. Slots queued for readout or
       being read stay with sys and are read out in full. Core registers
       answer with an error.
       Stored lane latencies are cleared. The decision port shows busy and no
       decisions.
     - The first complete frame after the release is processed. Every
       setting of core keeps its value (see Settings below), and a buffer
       switch still pending is dropped. ``DECISION_LOST`` and the counters
       of core are 0.
   * - sclk_l, sclk_r
     - The lanes of that side are down and give zeros with their error bits
       set. Their registers answer with an error.
     - The transfer of that side reruns and its lanes retrain. Stored
       latencies are kept, and decisions do not move. Every setting of that
       side keeps its value, and its link monitors start again from zero
       (see Settings below).
   * - sys
     - Registers, transport, readout and flash stop, and rx is reset with sys.
       The RGMII transmit clock stops low.
       Events queued for readout are dropped, and their slots are freed as
       soon as core sees the reset, or when core has a clock again. The
       trigger path runs on, and decisions keep their latency.
     - The session number changes and the expected sequence number restarts.
       The readout restarts with event number 0. The board's MAC and IPv4
       addresses are at their reset values.
   * - rx
     - Received frames are dropped.
     - Hosts retry under the sequence rule.

The slot ownership of the event buffer under each of these resets is fixed in
`Protocol models <protocol_models.rst>`_.

Settings
~~~~~~~~

The settings of core, bx, sclk_l and sclk_r take their reset values only when
the device is configured. A reset of their domain leaves them as you wrote
them, and so does a loss of the bunch clock, which holds all four domains in
reset, so you need not write them again when the clock returns. A lane that
you disabled stays out of the frames, and the lanes train again with the scan
settings that you wrote. The flip-flops of the settings have no reset.
Synthesis turns their initial values into the set or reset value of each
flip-flop, which the device loads into every flip-flop at the end of
configuration. This has not been checked on a board. A write cannot land
during a reset, because the bridge of the domain forwards no request while the
domain is in reset.

.. list-table::
   :header-rows: 1
   :widths: 34 12 54

   * - Setting
     - Domain
     - Held in
   * - ``SEED_THRESHOLD``
     - core
     - seed unit
   * - ``TRIG_COND0`` to ``TRIG_COND7``, ``TRIG_HT0`` to ``TRIG_HT7``,
       ``JET_COUNT_THRESHOLD``, ``BUSY_CONTROL``
     - core
     - core register decoder
   * - active calibration buffer (``CAL_STATUS`` bit 0)
     - core
     - tower calibration
   * - ``DESKEW_WINDOW``, ``DESKEW_TIMEOUT``, ``DESKEW_TAP_STEP``
     - core
     - deskew
   * - ``JES`` and ``CAL_TABLE``
     - core
     - distributed and block RAM, which no reset clears
   * - ``DEC_ACCEPT_LATENCY``
     - bx
     - decision output
   * - ``LANE_L_ENABLE``, ``LANE_L_FRAMES_PER_TAP``, ``LANE_L_SCAN_STEP``
     - sclk_l
     - registers of the left lane side
   * - ``LANE_R_ENABLE``, ``LANE_R_FRAMES_PER_TAP``, ``LANE_R_SCAN_STEP``
     - sclk_r
     - registers of the right lane side

The link monitors of a side are not settings, and they start again from zero
after a reset of that side, a loss of the bunch clock included. These are the
lane status, counter and window words of every lane (``LANE_STATUS_00`` to
``LANE_WINDOW_31``), and ``LANE_L_TRANSFER``, ``LANE_L_UP`` and
``LANE_L_OVERFLOW`` with those of the right side. They describe the lanes
since they last trained, and a count carried across a reset would mix two
trainings. If you need the counts of before a soft reset, read them first.
``SYS_RESETS_SCLK_L``, ``SYS_RESETS_SCLK_R`` and ``SYS_LOSS_COUNT`` in sys
count the resets, so you can tell when the counts started again.

Bunch-clock loss
~~~~~~~~~~~~~~~~

The sys domain samples the bunch clock pin and counts its edges. The clock is
lost when no edge is seen for 15 sys cycles (120 ns), or when the count over a
window of 8,192 sys cycles (65.5 us) lies outside the range registers
``SYS_BUNCH_LOW`` and ``SYS_BUNCH_HIGH``. Their reset values, 2,600 and 2,653,
are 40.08 MHz +/- 1 % (2,626.7 edges expected). On loss, both PLLs are held
in reset for at least 16 sys cycles, bx, core, sclk_l and sclk_r are held in
reset, and the loss is flagged and counted. Ethernet, registers and flash keep
running. The events accepted before the loss stay with sys and are read out
while the clock is away.

The clock is present again after one window of 8,192 sys cycles without a gap
and with a count in range. The domains are then released in this order, with
16 sys cycles between the last three steps:

1. The PLLs are released and must stay locked for ``SYS_SETTLE`` sys cycles
   (4,096 at reset, 32.8 us).
2. The dividers are released while the edge clocks are stopped, so that each
   CLKDIVF starts in step with its IDDRX2F cells.
3. The edge clocks restart.
4. The domains are released.

The transfers run and the lanes retrain by themselves. No reconfiguration is
needed, because every setting of bx, core, sclk_l and sclk_r is kept (section
Settings).

The PLL model of the testbench drops its lock 2.5 to 3.5 input periods
(62 to 87 ns) after the last edge of the bunch clock, before the monitor's
gap of 120 ns, so in simulation both bunch PLLs lose their lock while the
domains are released and each lock loss is counted once. Whether the device's
PLL holds its lock longer has not been measured. Either way both PLLs are held
in reset as soon as the loss is seen, so every loss of the bunch clock that
the monitor detects also loses both locks.

Floorplan
---------

The pins fix the lane receivers to the left and right edges (lanes 0 to 15 on
the left, 16 to 31 on the right) and the decision, Ethernet and oscillator
pins to the top edge. The flow adds two placement rules of its own
(``flow/floorplan.py``, run by nextpnr before placement).

Each engine's 16 tower-store banks are locked to 16 neighbouring block RAM
sites, engines 0 and 1 in the block RAM row at tile row 22 (sites 3 to 18 and
35 to 50 of 52, counted from the left) and engines 3 and 2 at the same sites
of row 46. Without the rule the placer put 48 of the 64 banks in one row, and
the routing next to that row could not be resolved.

The calibration path is laid out lane by lane in the lower rows. The
multiplier of lane *k* is locked to site 11 + *k* of the multiplier row at
tile row 58, the table of each lane pair to the nearest free block RAM site of
row 70 below its two multipliers, and each of the 15 slices of the seed
finder's column store to the nearest free site of row 82 below the
multipliers of the lanes that it holds. The four merge multipliers go to
sites 3 to 6 of row 10, next to the decision pins. Without the order the
tables, the multipliers and the finder were joined by crossing buses of 576
and 512 bits.

The flow can hold the sys logic in a box under the Ethernet pins on the top
edge (``FLOORPLAN_SYS_REGION=1``), from tile row 1 to row 24 and as wide as
it must be to fill its logic sites to half. The box is off by default, for
the reason given at the end of this paragraph. A hierarchy
group of up to three instance names is sys when nine tenths of its
flip-flops run on ``sys_clk``, which leaves the bridges and crossings with a
half on another clock to the placer, and the flash controller stays next to
its own pins. On a full device the placer spread the sys logic of
``cb2fb96`` over the whole die, from tile column 2 to 124 and row 2 to 78,
and sys fell to 46.10 MHz after placement on seed 4, although every sys unit
meets 166 MHz out of context. A box 101 columns wide and 18 rows high raised
it to 75.79 MHz on the same RTL with the static placer (run record Whole
image after the clustering restructure), and the box was then made deeper
and narrower. Filled to three fifths, the box held the static placer's strict
legalisation of the restructured image for over an hour on every seed. Filled
to half on the restructured image (``65fcfbb``), it raised sys after placement
only from 76.48 to about 80 MHz, lowered core from 68.09 to about 57.5 MHz
and raised router2's lowest overuse from 12,543 to about 27,000 wires, because
it takes the top rows that also hold the banks of engines 0 and 1 and the
merge. Sys stays near 80 MHz with or without the box, so its paths must be
read on a routed design before a region is chosen for it.

Every other cell is left to the placer. The placement pictures of the run
records show where each unit went. The flow can also hold the lane receivers
of each side in a box along that side's pins (``FLOORPLAN_LANE_REGIONS=1``).
The box is off by default, because on seed 3 it raised both sclk clocks but
lowered the core clock, which is the furthest from its target.

Sizes and margins
-----------------

Latency budget
~~~~~~~~~~~~~~

Times are in crossings after *t0*, the start of the header of the latest lane
at its pins. The last tower word (slot 65) is complete at *t0* + 66 and the CRC
word at *t0* + 68. The decision crossing starts at *E(k+96)*, which in the
worst case, with *t_last* just before the end of its crossing, is *t0* + 163.
The output register must take the decision at that edge.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Step
     - Crossings
     - Ends at *t0* +
   * - last tower word at the pins
     - 1
     - 66
   * - receiver, gearbox, lane FIFO and deskew to slot 65, clean frame
     - 4
     - 70
   * - one stall time-out late in the frame (rule 4 of Deskew)
     - 4.6
     - 74.6
   * - calibration, 5 cycles, column 63 on the stream (``c63``)
     - 2.2
     - 76.8
   * - seed tables, settle and stream to the first survivor of the last
       sector (row 10a), 30 cycles
     - 13.3
     - 90.1
   * - context of round 0, 5 cycles
     - 2.2
     - 92.3
   * - 14 rounds to the last record, 117 + 14 cycles
     - 58.2
     - 150.5
   * - merge, scale and sort into the decision FIFO, 14 cycles
     - 6.2
     - 156.8
   * - core-to-bx FIFO (3 bx cycles) and release pipeline (*D* = 2)
     - 5
     - 161.8
   * - decision crossing starts (worst case)
     -
     - 163

The clean-frame line of the deskew is measured by ``tb_lane``: slot 65
leaves the deskew at most 3.92 crossings after the last tower word of the
latest lane reaches its pins (3.46 in the full run and 3.92 in the short run).
The stall line is the bound of rule 4 of Deskew, not a measurement. With a
time-out of 12 cycles the latest slot 65 that the pace allows in the frames of
``tb_lane`` is 11.25 crossings after the last tower word, and each cycle less
of time-out takes one cycle off it, so with the reset value of 6 cycles it is
8.58 crossings (the table takes 4 plus 4.6). The cycle counts after ``c63``
are those of the Schedule (180 cycles, 80.0 crossings). For a frame whose
stamp is exact the margin is 1.2 crossings (2.7 core cycles) at the bound of
the pace, and a clean frame does not need the stall line, so its margin is 5.8
crossings.

The stamp can also name an earlier crossing than the arrival of this frame
gives. The latest lane may arrive up to 2 bits later than the arrival that
set its stored latency (keep range), and within the guard band of 1.5 bits
the stamp may name the crossing before. The decision crossing then starts
0.29 crossings earlier, which leaves 0.91 crossings (2.05 core cycles) at the
bound of the pace and 5.5 crossings for a clean frame. The first build of the
clustering used 182 cycles after ``c63`` and left 0.02 core cycles in this
case. The stream of settled seeds, rounds started per engine and a pipeline of
14 cycles from the first column to the record give back two cycles.

These margins hold at the reset value of ``DESKEW_TIMEOUT``, 6 cycles. Each
cycle of time-out above it takes one core cycle of margin, so at 8 cycles
0.05 core cycles are left in the guard band, and from 9 cycles on a frame of
the worst case that stalls for the whole time-out late in the frame can miss
its crossing. The decision port then flags and counts that decision as late
(see Release and late decisions). Time-outs above 6 cycles serve the tests of
the stall rules and are outside the operating range (rule 3 of Deskew).

A frame that follows a stalled one can start late. The stalled frame ends up
to *T* + 1 cycles after its due time and can hold the headers of the next
frame back in the lane FIFOs, and the window of the next frame can wait for
the late header of a lane that stalled at the end of the frame before. Both
used to restart the pace of the next frame later, so that its own stalls
before column 63 could add up to more than one time-out, and a lane that
stalled at the end of every frame moved each frame later than the one before
until the lane FIFOs overflowed.

Rule 5 of Deskew carries the pace over instead, so a frame counts that delay
against its own time-out. It starts at most *T* + 8 cycles behind its pace,
is back within *T* + 1 cycles by slot 28, and from then on a lane that stalls
leaves once the read is *T* cycles behind. Column 63 of a frame that follows a
stalled one is therefore read at most *T* + 1 cycles after it is due, as in a
stalled frame, and the stall line of the table holds it with the same
margin. Every time-out of the operating range (1 to 6 cycles) stays within
this bound, so no decision is late from stalls within the specification's
limits.

``short_stall_after_stall`` runs this case with 56 seeds. Two lanes stall at
the end of a frame, the second until after the next header, and two more at
slots 58 and 64 of the next frame. In ``make test`` on ``c171cd4`` column 63
of that frame comes 10.0 cycles after that of a frame without stalls, which is
the bound of the pace (the time-out, the cycle in which the lanes leave and
the 3 cycles by which a clean frame reads column 63 early), and the smallest
decision slack is 8.2 core cycles against the 4.5 that every frame needs. On ``d149a70``, before
the rule, the same frames came 12.0 cycles late and their decisions 10 cycles
beyond the schedule.

The seed unit and the engines add no carried delay of their own, because a
stall of the frame before delays the rounds of a frame by at most 3 cycles and
never those of the worst case (see Frame pace). The deskew's rule 5 makes the
stalls of a frame and the delay carried from the frame before add up to one
time-out at most, which is the allowance that this table holds. The measured
figures of the stalled frames and of the frames after them are in the record
of the short top-level runs.

Tower store
~~~~~~~~~~~

Port B of a bank takes two words per column (rows eta and eta + 16) for each
of the 24 local columns. Columns come at most every second core cycle, which
can keep port B busy in every cycle while columns come at that spacing, and 2 / 2.25 = 89 % of cycles over
a frame.

Port A serves the gathers. A round of 9 cycles reads 9 columns, one word per
bank per cycle, so port A is busy in every cycle of a round.

A frame slot is first written at about *t0* + 10 and last read by
*t0* + 150, a life of 140 crossings. That is less than two frame periods. At
most two of the four slots are in use at once, and no slot is written while it
is read.

FIFO depths
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 25 12 15 48

   * - FIFO
     - Depth
     - Worst fill
     - Derivation
   * - lane FIFO, sclk to core
     - 16
     - 8, and 15 after a stall at the end of a frame
     - A lane 4 crossings ahead of the latest lane holds 4 words of skew,
       2 words of pointer synchronization (3 core cycles), 1 word of gearbox
       phase and 1 word in the read pipeline (the registered read), and each
       crossing of skew more adds a word. The head register holds one more
       word outside the RAM. Reads (one slot per 2 cycles) are faster than
       writes (one per 2.25), and the fill does not grow within a clean
       frame. A stall holds the read back by at most *T* + 1 cycles beyond a
       due time (rule 4 of Deskew), and a clean frame reads 3 cycles early,
       which leaves ceil((*T* + 4) / 2.25) = 5 more words at the time-out
       *T* of 6 cycles. A frame whose window waits for the late header of a
       lane that stalled at the end of the frame before starts at most
       *T* + 7.75 cycles behind its pace (rule 5 of Deskew), which leaves
       ceil((*T* + 7.75) / 2.25) = 7 more words and a fill of 15. The
       time-out is capped at 6 cycles for this reason. At 12 cycles, the
       reset value before, the same frame needs 17 words, and at 255, the
       largest value that the register took before, 125. ``tb_lane`` measures
       14 at the skew limit with the latest lane held past the next window
       (short run on ``a7cfa17``), and 14 again with a wrong bunch counter on
       lane 0 of the held frame (short run on ``4cbdc07``). Beyond the skew limit a lane more than about 5 crossings
       ahead of the latest lane can overflow after a stall at the end of a
       frame. It then leaves the frame and is flagged in the lane error mask,
       and its overflow bit is set (see Lane receivers and deskew, section
       Known limits).
   * - decision FIFO, core to bx
     - 4
     - 2
     - A decision cannot enter before its CRC word is complete (*t0* + 68)
       and leaves by *t0* + 172, when a lost lane 8 crossings late sets the
       stamp. Frames are at least 72 crossings apart, which leaves at most
       ceil(104 / 72) = 2 decisions waiting at once.
   * - accept and free messages, bx to core
     - 4
     - 1
     - one message per decision, one decision per 72 crossings, read within a
       few core cycles
   * - event descriptors, core to sys
     - 16
     - 16
     - one per slot
   * - slot releases, sys to core
     - 16
     - 16
     - one per slot

Event buffer memory
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - Store
     - Need
     - Block RAMs
   * - tower maps
     - 16 x 2,048 x 12 = 393,216 bits, three towers per 36-bit word
       (683 words per slot)
     - 24 as twelve banks of 1K x 36 (768 words per slot), 89 % used
   * - jet lists
     - 16 x 56 x 64 = 57,344 bits
     - 4 as 1K x 72 (64 words per slot), 78 % used

Event buffer occupancy
~~~~~~~~~~~~~~~~~~~~~~

A frame takes its slot at frame start, at *t0* + 4 or later. A frame that is
not accepted frees its slot after its window, the crossing *d* + *A*, which
ends at *E(d+A+1)*. The decision crossing *d* starts by *t0* + 171 when a lost
lane 8 crossings late sets the stamp (see Deskew).

Bx sees the accept sample of the window in crossing *d* + *A* + 1, ends the
window at *E(d+A+2)* and writes the verdict into the verdict FIFO at
*E(d+A+3)*. The write pointer reaches core through two flip-flops within two
core cycles of that edge, core takes the verdict in the next cycle and frees
the slot in the cycle after. The slot is thus free at most 4 core cycles
(1.8 crossings) after *E(d+A+3)*, 3.8 crossings after the window ends and by
*t0* + 175.8 + *A*. A verdict waits while a jet list is copied into the
buffer or waits for its copy (section Event buffer, accept and busy). A copy
takes *L* + 5 core cycles for a list of *L* jets, 61 cycles for 56. A list
comes between column 63 of its frame and the schedule bound 180 cycles after
it, and frames are 162 cycles apart, so the lists of frames *n* and *n* + 2
are at least 144 cycles apart and at most two copies run or wait at once. A
verdict therefore waits at most 122 core cycles (54.1 crossings), and a slot
is held for at most 171.8 + 54.1 + *A* crossings, below 226 + *A*, and below
172 + *A* when no copy delays its verdict. With a frame every 72 crossings, at
most

.. code-block:: text

   P = ceil((226 + A) / 72)

slots are waiting for a decision or an accept. *P* is 4 for *A* up to 62 and
5 from 63 to 128. Without the copies it would be 3 up to *A* = 44.

When the free count first falls below the busy threshold *T*, at most
17 - *T* slots are in use. The frames that can still be accepted after that
are those whose decisions were driven before busy reached the port, and they
already hold slots among those 17 - *T*. Busy reaches the port 5 to 7
crossings after the free count falls (two core cycles in the event buffer,
then the two synchronizers, the release register and the output register).
That is far less than the 96 crossings between a frame start and its
decision, so no frame can take a slot in that time and still be driven
without busy. All later frames carry busy on their
decision and are freed after their window, and at most *P* frames wait for a
window at once. Even with readout stalled, at most (17 - *T*) + *P* slots are
in use. No frame finds the buffer full when *T* >= *P* + 1, which is 6 at
*A* = 128. The reset value of the busy threshold is 6.

Readout time per event, from the Ethernet load below, is 4.30 us for a jet
packet and 27.46 us for the four map packets. At 100 kHz of accepts with a map
for every tenth, the mean service time is 4.30 + 2.75 = 7.05 us against a mean
interval of 10 us, a utilization of 0.705. For accepts at random times the
mean number of events queued or in readout is then about 2.7
(Pollaczek-Khinchine, with a second moment of the service time of
117.5 us^2). With *T* = 6 and *P* = 5, busy rises when about 6 accepted
events wait, and it is asserted only in bursts. A host that polls registers
without pause leaves readout seven eighths of the line while events wait,
which makes the service time 8/7 as long: 8.06 us on average, a utilization
of 0.806 and about 4.8 events queued or in readout (second moment
153.5 us^2). A map event that finds the readout idle adds 2.1 us (Ethernet
load), and if every map event did so the mean service time would grow by
0.2 us. The long run reports the busy fraction and the achieved rates with
such a host.

Ethernet load
~~~~~~~~~~~~~

A packet costs its UDP payload plus 66 bytes on the wire (preamble and start
delimiter 8, Ethernet header 14, IPv4 20, UDP 8, FCS 4, gap 12).

.. list-table::
   :header-rows: 1
   :widths: 34 14 14 14 24

   * - Packet
     - Payload (bytes)
     - Wire (bytes)
     - Rate
     - Load
   * - jet list, 56 jets (24 + 56 x 8)
     - 472
     - 538
     - 100 kHz
     - 430.4 Mb/s
   * - map part (24 + 768)
     - 792
     - 858
     - 4 x 10 kHz
     - 274.6 Mb/s
   * - total
     -
     -
     -
     - 705.0 Mb/s, 70.5 % of 1 Gb/s

The remaining 29.5 % carries register replies and ARP. While readout packets
wait, replies and ARP take at most one eighth of the line (section Register
transport), so readout keeps 875 Mb/s against the 705 Mb/s that it needs.
Any register traffic may therefore run while data is taken, including a host
that polls without pause. Such a host slows to about one 64-operation reply
per 38 us while readout packets wait, because each reply that goes ahead of
them leaves a debt of 4,784 byte times.

The transmitter prepares the header and checksums of the next frame while
the current one is sent, from the 63rd byte of the current frame on, and
needs 39 cycles for it. A frame of fewer than 87 bytes before its FCS is
therefore followed by up to 27 idle byte times beyond the gap. Every map
packet and every jet packet with three jets or more is longer, so the figures
above hold.

The readout fills a buffer at one byte per cycle, which is the line rate. A
map part is ready to leave about 834 cycles after its jet packet was queued
(a few cycles to set it up, 792 bytes, and 39 cycles to prepare its header).
If the line was free, the jet frame of *n* jets ends 39 + 90 + 8\ *n* byte
times after that, gap included, and the line then stands idle for about
705 - 8\ *n* byte times beyond the gap, 257 (2.1 us) at 56 jets. With two
buffers a map part could only start to fill when the jet frame before it
started to leave, which left about 293 idle byte times per map event even
while packets waited. With three buffers the part fills while its jet packet
waits for the line, and the idle time falls by as long as the jet packet
waited, to none after 705 - 8\ *n* byte times, for example behind another map
part. A map event that finds the readout idle keeps the full idle time, and
its jet frame and first map part then take as long together as at 56 jets.
That time adds to the service time of the event but takes nothing from a
backlog, and register replies may use it.

Checks of the requirements' figures
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

No two of the figures in the requirements were found to contradict each
other. These were checked:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - Arithmetic
   * - lane rate
     - 12 x 40.08 = 480.96 Mb/s
   * - frame
     - 64 towers + header, bunch counter, multiplicity, CRC = 68 words, plus
       4 idle = 72 crossings
   * - core cycles per frame
     - 72 x 90.18 / 40.08 = 162
   * - LUT estimate
     - 9,600 + 3,800 + 4,000 + 22,000 + 3,500 + 1,000 + 2,500 + 4,000 + 2,000
       = 52,400
   * - pins at 3.3 V
     - 12 RGMII + 2 MDIO + 6 flash + 1 accept + 16 decision = 37, plus the
       oscillator input, which the requirements do not count
   * - raw tower map store
     - 16 x 2,048 x 12 = 393,216 bits in 24 x 18,432 = 442,368 bits
   * - block RAM estimate
     - The table in the requirements sums to 134. The jet lists need four
       block RAMs (1K x 72) where the table gives the merge two, and the seed
       finder keeps the older column in 15, which makes 151. All are
       estimates.
