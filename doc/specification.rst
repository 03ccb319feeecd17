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
the frame error bit of the decision. The bunch counter of a frame is the one
carried by the lowest-numbered lane that is enabled, aligned and present in
the frame. A mismatch on another lane sets the bunch-counter mismatch flag.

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
holds that slot.

1. The first header at the head of any FIFO opens the window. The window
   closes when every lane that is up shows a header, or ``DESKEW_WINDOW`` core
   cycles after it opened (``0x5000``, reset value 12).
2. The lanes that are up and show a header form the frame. If fewer than half
   of the lanes that are up are in it, the headers are dropped and the deskew
   waits for the next header, so one lane far ahead of the others cannot take
   the frame.
3. A lane in the frame that stalls for ``DESKEW_TIMEOUT`` core cycles
   (``0x5001``, reset value 12) leaves the frame, and a dead lane cannot stall
   it. The stalls of one frame must not add up to more than
   ``DESKEW_TIMEOUT`` cycles in all, because the latency budget holds one
   time-out and no more. Once that time is used, a lane that stalls later in
   the same frame leaves it at once.
4. A lane outside the frame drops its entries. It also drops a header that
   comes before slot 56 of the frame being read, because that header belongs
   to the same frame.
5. Slot 2 waits until the bunch counter of every lane in the frame has been
   compared with that of the frame. A lane with another bunch counter gives
   zeros from slot 2 on.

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
The lane FIFOs must not overflow, and at 8 crossings the worst fill is 12 of
16 words (see FIFO depths). A lane that was once in a frame and later drops
out keeps its stored latency, which can then hold a decision up to 8
crossings after the latest lane still delivered, and the decision FIFO and
the event buffer occupancy are derived for that case. The latency itself needs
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
frame whose measurement set the stored latency of that lane (see Frame
stamp). The stamp *k* is the crossing that contains *t_last*. The decision of
the frame is driven at the decision pins for the single crossing *k* + 96
(modulo 3564). The pins change at *E(k+96)* plus the output delay *t_out* and
hold until *E(k+97)* plus *t_out*. The output delay runs from the bunch-clock
pin to the decision pins through the decision register in its I/O cell, and is
budgeted in `Interface <interface.rst>`_.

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
FIFO:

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

Frame stamp
~~~~~~~~~~~

Each lane has a stored latency, kept in the deskew in sixteenths of a bit:

.. code-block:: text

   L = (arrival - 192 * bunch_counter) mod 684288

1. A lane measures *L* in a frame when it is in the frame, the transfer of
   its side was done when its header was taken, its CRC is good, and it
   carries the bunch counter of the frame. The measurement is committed by
   the sweep of the next frame, so it takes effect from the next frame.
2. If the lane has no stored latency, the measured *L* is stored. If the
   measured *L* lies within 32 sixteenths (2 bits) of the stored latency
   either way, modulo 684,288, the stored latency is kept unchanged. A larger
   difference replaces it. This keeps the decision in place across a retrain
   that selects a window one bit away.
3. The stored latency is kept through a loss of alignment, a retrain, a
   disable, and a reset of sclk_l or sclk_r. A reset of core or bx clears it,
   and so does a write to ``DESKEW_LATENCY_CLEAR`` (``0x5003``).
4. The frame stamp is

   .. code-block:: text

      stamp = (bunch_counter + floor(max(L) / 192)) mod 3564

   where the maximum runs over all lanes that have a stored latency, whether
   or not they delivered this frame. A lost lane therefore does not move the
   decision earlier. The maximum is circular. A latency *a* counts as later
   than *b* when (*a* - *b*) mod 684,288 lies between 1 and 342,143, that is
   less than half an orbit ahead.
5. The stamp is valid when at least one lane has a stored latency. The first
   frame after a reset of core or bx has no valid stamp.

The lane that gives the largest stored latency is the lane that sets the
stamp in the definition of *t_last*.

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
decision is taken out of the FIFO and not driven. ``DEC_LATE`` counts it, the
sticky late bit of ``DEC_STATUS`` is set, and the top-level testbench fails
on it.

A decision whose stamp is not valid is not driven either. ``DEC_UNSTAMPED``
counts it, and its event buffer slot is freed without waiting for an accept.

A bx reset restarts the crossing count, so the stamps of frames formed before
the reset ends no longer fit it. Every frame whose stamp was formed before the
end of a bx reset must be treated as unstamped. It is not driven, it is
counted in ``DEC_UNSTAMPED`` and not in ``DEC_LATE``, and the late flag stays
clear.

``DECISION_LOST`` (``0x1063``) counts the decisions refused because the FIFO
was full or in reset, and the entries that a bx reset removes from the FIFO.
The count taken at a bx reset can include one decision that was driven just
before the reset. A core reset clears it.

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
removal mask.

Settle
~~~~~~

When the sector tables of a frame are final, the seed unit settles the
survival of all valid seeds (at most 56) in global key order, three seeds per
core cycle, which takes at most 20 cycles. A seed survives unless it lies
inside the cone of a surviving seed with a higher key. Inside a group of
three, a seed is also killed by a survivor with a higher key in the same
group. The seed unit also gives each valid seed its global rank, 0 for the
highest key of the frame. Sector 0 keeps its 14 highest seeds of columns 1 to
15 and column 0 together, and this cap is applied in the settle.

The result is the settled seed interface. Its entries are valid in the cycle
in which ``settle_done`` is asserted and stay unchanged until the engines
assert ``engines_done`` for that frame. The engines assert ``engines_done`` in
the same cycle as ``frame_done``.

The settle takes *m* seeds, the valid seeds of the frame plus the seeds of
sector 0 past the 14th that column 0 pushes out, at most 60. With *m* >= 1,
``settle_done`` comes 12 + ceil(*m* / 3) core cycles after ``c63``, the cycle
that carries column 63 on the column stream, so at most 32 cycles after it. A
frame without seeds settles sooner. This assumes that the engines have
released the previous frame.

The seed unit holds two frames: one on the interface and one in the sector
tables. The interface registers are also the settle's work registers, so the
outputs change between ``engines_done`` and the next ``settle_done`` while the
settle works. The settle takes a frame in cycle ``c63`` + 8, or later once
``engines_done`` has released the previous frame, and ``SEED_STATUS`` bit 2 is
set while a frame waits. A frame that is still in the tables when column 1 of
the next frame is merged is dropped without a ``settle_done`` and counted in
``SEED_LOST`` (``0x1004``). No frame waits when ``engines_done`` comes by cycle
7 after the next column 63, which is 137 cycles after ``settle_done`` at one
frame every 162 cycles, and the engines take at most 135. In the seed unit
test a frame held for 176 cycles after ``settle_done`` loses nothing, one held
for 177 to 338 cycles loses the frame behind it, and one held for 339 cycles
loses the second frame behind it as well. A core reset drops the frames in
progress, and they get no ``settle_done``.

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - Signal
     - Width
     - Meaning
   * - ``settle_done``
     - 1
     - one-cycle pulse, the entries below are valid from this cycle
   * - ``settle_slot``
     - 2
     - frame slot of the settled frame
   * - ``settle_overflow``
     - 1
     - a cap dropped a seed of this frame
   * - ``seed_valid``
     - 56
     - entry holds a seed
   * - ``seed_survive``
     - 56
     - seed survives
   * - ``seed_eta``
     - 56 x 5
     - seed eta
   * - ``seed_phi``
     - 56 x 6
     - seed phi
   * - ``seed_et``
     - 56 x 16
     - seed Et
   * - ``seed_rank``
     - 56 x 6
     - global key rank among the valid seeds of the frame, 0 is highest
   * - ``engines_done``
     - 1
     - input, pulse from the engines in the cycle of ``frame_done``

Entry *i* = 14 *s* + *e* is entry *e* of sector *s*, in the key order of that
sector table (entry 0 highest). The entries of a sector past its last seed,
and all fields of an invalid entry, are zero.

Gather
~~~~~~

Engine *s* gathers the entries of sector *s* with survive set, in entry
order, one per round. The four engines run in lock-step rounds of 9 core
cycles, at most 14 rounds per frame. Rounds stop early when no engine has a
survivor left.

The cone covers seed eta - 4 to seed eta + 4 in the columns within 2 of the
seed phi, eta - 3 to eta + 3 at 3 columns and eta - 2 to eta + 2 at 4 columns,
69 towers when no row is clipped. A gather reads the 9 x 9 box around its
seed one column per cycle. It keeps the towers of its cone that are not inside
the cone of a survivor with a smaller rank in sector *s*, *s* - 1 or *s* + 1,
taken modulo 4 (sectors 0 and 3 are neighbours). Survivors of the opposite
sector cannot reach the cone, because their cones lie at least 9 phi columns
away. Ownership is thus decided by geometry, whichever round gathers the
owning cone, and the order of the gathers does not change the result.

The gather sums the kept towers into the 23-bit cone Et and counts those with
non-zero Et. Each round gives up to four jet records (``jet_valid[3:0]``).
After the last round the engines give ``frame_done`` with the frame slot to
the merge, and ``engines_done`` to the seed unit.

The jet record fields are set as follows.

* The gather slot is the round in which the engine gathered the jet, 0 to 13.
* The eta-edge flag (bit 2) is set when the seed eta is below 4 or above 27,
  which are the seeds whose cone has a row outside 0 to 31.
* The lane flag (bit 1) is set when any existing row of the cone, from seed
  eta - 4 to seed eta + 4, is set in the lane error mask of the frame, whether
  or not the jet owns a tower of that row.

The engines take the lane error mask with ``frame_end`` and keep one per frame
slot. That mask must be the OR of the lane error mask of the deskew and the
mask of lanes that are down, because the lane flag is taken from it alone.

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

The schedule is counted in core cycles from ``c63``. The figures are the
measured cycle counts of the units, for a frame with 56 valid seeds and 14
rounds on every engine.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Event
     - After the step before
     - After ``c63``
   * - ``settle_done``, 56 seeds
     - 32
     - 32
   * - first jet records (round 0)
     - 17
     - 49
   * - jet records of round 13, the last group
     - 117
     - 166
   * - ``frame_done`` and ``engines_done``
     - 1
     - 167
   * - decision entry into the decision FIFO
     - 13
     - 180

The settled entries must be valid in the ``settle_done`` cycle itself,
because the engines pick their first candidates in that cycle. The engines
give the four records of round *r* together, in cycle 17 + 9 *r* after
``settle_done``, and ``frame_done`` one cycle after the last record. After *n*
rounds ``frame_done`` comes in cycle 9 + 9 *n*, which is 135 for 14 rounds and
9 when the frame has no survivor. The merge needs jet groups at least 9
cycles apart. Its decision entry comes at most 14 cycles after the last group
of the frame, or 6 cycles after a ``frame_done`` that comes later than the
cycle after the last group.

The settle figure comes from ``make latency-seed`` and the run record Seed
unit out of context, the engine figures from ``make unit-cone``, and the merge
figure from ``tb_jet_merge`` in ``make unit-core``. The design notes
`Seed unit <units/seed.rst>`_, `Tower store and cone engines
<units/cone.rst>`_ and `Calibration, merge and decision output
<units/core.rst>`_ give the cycle of each step. The top-level testbench
checks the 180 cycles of this table on every frame. ``short_full_tables`` is
its directed frame that uses all 14 rounds on every engine. The margin that
the schedule leaves is derived in Sizes and margins.

Merge, scale, sort and trigger
------------------------------

Jets arrive at up to four per round, in groups at least 9 cycles apart. Each
is scaled by the energy scale of its seed eta, the jets of the frame are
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

Bit 15 follows its source in the core domain 5 to 6 crossings later at the
pins, through two synchronizers of two flip-flops, the release register and
the output register.

Event buffer, accept and busy
-----------------------------

The event buffer has 16 slots. A slot holds the raw 12-bit tower map of one
frame (2,048 words, packed three per 36 bits) and the sorted jet list of the
frame (up to 56 records of 64 bits) with its frame information.

Each frame takes a free slot at its frame start on the column stream. When no
slot is free, the frame is processed and its decision driven as usual, but it
is not stored, and an accept for it is counted as lost.

You set when accepts arrive with the accept latency register *A* (1 to 128,
reset value 1). The central trigger asserts the accept input for one
crossing, and the board samples it in the middle of that crossing, on the
falling edge of ``bx``. An accept sampled in crossing *c*
accepts the frame whose decision was driven in crossing *c* - *A*. The window
of a frame driven in crossing *d* is the single crossing *d* + *A*.

* An accept in the window sends the slot to the readout queue.
* If no accept is sampled in the window, the slot is freed at the end of it.
* An accept whose crossing *c* - *A* carried no decision is counted as
  unmatched and has no effect.
* A frame whose decision was not driven (late, or stamp not valid) has no
  window, and its slot is freed when that is known.

Busy is asserted when the number of free slots is below the busy threshold
register (reset value 6, derived in Sizes and margins). The board does not
refuse an accept while busy, but the central trigger must not accept a
decision that was driven with busy set. The ownership of slots between core,
bx and sys, including what a reset of each domain does to slots in each
state, is fixed in `Protocol models <protocol_models.rst>`_.

Readout
-------

Readout packets are UDP datagrams from the readout port of the board
(UDP 50002) to the host MAC, IPv4 address and UDP port that you set in the
readout registers. The board does not resolve the MAC address of the host.
While readout is disabled, accepted events are freed without being sent and
are counted.

Each accepted event gives one jet packet. An event whose event number is a
multiple of the map divider *N* (reset value 10, 0 turns maps off) also gives
four map packets, one per sector, sent after its jet packet. Events are sent
in accept order. The event number counts the accepted events that reach the
readout, including those freed while readout is disabled, from 0 after a
reset of sys, and wraps at 2^32. The board does not resend packets. You
detect a lost packet by a gap in the event numbers.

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
carries 768 bytes of payload.

Register transport
------------------

The board takes register transactions on UDP port 50001 of its IPv4 address
and answers ARP requests for that address. Until the UDP stack exists, the
same payload travels in Ethernet frames of EtherType ``0x88B5``. The payload
is a 20-byte header followed by 8 bytes per operation, with at most 64
operations, and the design note `Clocking, resets, sys domain and top level
<units/sys.rst>`_ gives its layout. In a reply, the status of each operation
is 0 when it was done, 1 on a bus error and 2 when it was not executed.

A request carries a session number, a sequence number and a list of reads and
writes. The board keeps one session number, one next sequence number and the
stored reply to the last executed request. It executes only the next number.
A request that carries the number of the last executed request, from the same
source as the stored reply, gets the stored reply again and is not executed.
Every other request is answered stale. The board draws a new session number
at the first valid request after each reset of sys. A late duplicate thus
cannot execute twice, and a request sent before a sys reset cannot execute
after it.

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

You assemble the flash file with

.. code-block:: text

   ecpmulti --input primary.bit --input golden.bit --address 0x800000 \
            --golden golden.bit --goldenaddr 0x400000 --flashsize 128 flash.bin

Each image starts 256 bytes into its region, behind a pad of ``0xFF``. The
installed ``ecpmulti`` (Trellis 1.4-12) refuses a file without an alternate
image, which is why the golden image is given twice. This command was run on
two small test images and gave the layout in the table, with a jump to
``0x400000`` in the last 256 bytes.

At power-up the device loads the primary image. If that has no valid preamble
or fails its CRC, the device follows the jump table and loads the golden
image. The golden image is a build of this design with the same pins and the
same update function. The golden, alternate and jump table regions are written
once, when the board is programmed, and not by an image.

The flash controller runs in sys and drives MCLK through USRMCLK at 31.25 MHz
in single-bit SPI mode. It carries out only read, status read, 64 KB sector
erase and 256-byte page program through a page buffer. It refuses with an
error, and sends nothing to the flash, any erase or program whose address lies
outside the primary region.

To update the primary image over Ethernet:

1. Erase the 64 sectors of the primary region.
2. Program the pages of the image from the last one to the first. The page
   that holds the preamble is then written last, and an interrupted update
   leaves no valid preamble.
3. Read the region back and compare it with the file.
4. Power-cycle the board.

Do not start the new image with a PROGRAMN pulse. A PROGRAMN pulse loads the
image named by the BOOTADDR of the running image, and in the file that
``ecpmulti`` assembles the primary image names the golden one. An update that
stops at any step leaves a primary that fails to load, the device boots the
golden image, and you can repeat the update from there.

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
running. A FIFO between two domains is reset from both sides, and no port
accepts a transfer while the logic behind it is in reset.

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
       accept are freed.
   * - core
     - No frame is received, clustered or stored, and the frames in progress
       are dropped. Lane FIFOs and the decision FIFO are flushed. All event
       buffer slots are freed, which drops the events queued for readout and
       aborts a readout in progress. Core registers answer with an error.
       Stored lane latencies are cleared. The decision port shows busy and no
       decisions.
     - The first complete frame after the release is processed. The
       calibration tables and the energy scale keep their contents, and
       buffer 0 is active. The seed threshold is 20, the trigger conditions,
       the jet count threshold and ``DECISION_LOST`` are 0.
   * - sclk_l, sclk_r
     - The lanes of that side are down and give zeros with their error bits
       set. Their registers answer with an error.
     - The transfer of that side reruns and its lanes retrain. Stored
       latencies are kept, and decisions do not move.
   * - sys
     - Registers, transport, readout and flash stop, and rx is reset with sys.
       Events queued for readout are dropped and their slots freed. The
       trigger path runs on, and decisions keep their latency.
     - The session number changes and the expected sequence number restarts.
       The readout restarts with event number 0.
   * - rx
     - Received frames are dropped.
     - Hosts retry under the sequence rule.

The slot ownership of the event buffer under each of these resets is fixed in
`Protocol models <protocol_models.rst>`_.

Bunch-clock loss
~~~~~~~~~~~~~~~~

The sys domain samples the bunch clock pin and counts its edges. The clock is
lost when no edge is seen for 15 sys cycles (120 ns), or when the count over a
window of 8,192 sys cycles (65.5 us) lies outside the range registers
``SYS_BUNCH_LOW`` and ``SYS_BUNCH_HIGH``. Their reset values, 2,600 and 2,653,
are 40.08 MHz +/- 1 % (2,626.7 edges expected). On loss, both PLLs are held
in reset for at least 16 sys cycles, bx, core, sclk_l and sclk_r are held in
reset, and the loss is flagged and counted. Ethernet, registers and flash keep
running. Because core is held in reset, the events queued for readout are
dropped and a readout in progress is aborted.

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
needed.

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

Every other cell is left to the placer. The placement pictures of the run
records show where each unit went.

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
   * - receiver, gearbox and lane FIFO
     - 1
     - 67
   * - deskew and skew allowance
     - 6
     - 73
   * - calibration, 5 cycles, column 63 on the stream (``c63``)
     - 2.2
     - 75.2
   * - seed tables and settle, 32 cycles
     - 14.2
     - 89.4
   * - 14 rounds to ``frame_done``, 135 cycles
     - 60.0
     - 149.4
   * - merge, scale and sort into the decision FIFO, 13 cycles
     - 5.8
     - 155.2
   * - core-to-bx FIFO (3 bx cycles) and release pipeline (*D* = 2)
     - 5
     - 160.2
   * - decision crossing starts (worst case)
     -
     - 163

The cycle counts after ``c63`` are the measured ones of the Schedule (180
cycles, 80.0 crossings). For a frame whose stamp is exact, the margin is
2.78 crossings (6.25 core cycles).

The stamp can also name an earlier crossing than the arrival of this frame
gives. The latest lane may arrive up to 2 bits later than the arrival that
set its stored latency (keep range), and within the guard band of 1.5 bits
the stamp may name the crossing before. The decision crossing then starts as
early as *t0* + 162.71, which leaves a margin of 2.49 crossings
(5.59 core cycles). The table closes on its own figures since the engine
rounds were cut from 10 to 9 cycles. Six more cycles in the settle, the
engines or the merge would open it again.

The allowances before ``c63`` (9.2 crossings) are not measured. The smallest
slack measured by the top-level testbench was 13.2 core cycles against
*E(k+93)* in ``short_full_tables`` (section Verification of the latency),
which is 8.7 core cycles against the bound of 5 crossings, when the schedule
after ``c63`` took 186 cycles. The steps before ``c63`` then took about 3
crossings less than the table allows. That run gave no lane a delay of its own and
stalled none. A release needs the steps before ``c63`` measured, with a lane
that stalls for the deskew timeout of 12 cycles and the latest lane inside
the guard band, and this table derived again from them.

Frames are at least 72 crossings (162 core cycles) apart. The engines are
busy for at most 135 cycles per frame and the settle for at most 24 after it
takes a frame, which it does once the engines have released the previous one.
With 162 cycles per frame the release comes before the settle needs it, so no
frame waits for the engines.

Tower store
~~~~~~~~~~~

Port B of a bank takes two words per column (rows eta and eta + 16) for each
of the 24 local columns. Columns come at most every second core cycle, which
keeps port B busy at most one cycle in two, and 2 / 2.25 = 89 % of cycles over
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
     - 12
     - 8 words for a lane at the missing bound, 2 words of pointer
       synchronization (3 core cycles), 1 word of gearbox phase and 1 word in
       the read pipeline. At the skew limit the fill is 8. Reads (one slot per
       2 cycles) are faster than writes (one per 2.25), and the fill does not
       grow.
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
     - 24 as 12,288 x 36 (768 words per slot), 89 % used
   * - jet lists
     - 16 x 56 x 64 = 57,344 bits
     - 4 as 1K x 72 (64 words per slot), 78 % used

Event buffer occupancy
~~~~~~~~~~~~~~~~~~~~~~

A frame takes its slot at frame start, at *t0* + 4 or later. A frame that is
not accepted frees its slot after its window at *d* + *A*. The decision
crossing *d* starts by *t0* + 171 when a lost lane 8 crossings late sets the
stamp (see Deskew), and the free message reaches core within 2 crossings, by
*t0* + 174 + *A*. A slot is thus held for at most 170 + *A* crossings. With a
frame every 72 crossings, at most

.. code-block:: text

   P = ceil((170 + A) / 72)

slots are waiting for a decision or an accept. *P* is 3 at *A* = 1 and 5 at
*A* = 128.

When the free count first falls below the busy threshold *T*, at most
17 - *T* slots are in use. The frames that can still be accepted after that
are those whose decisions were driven before busy reached the port, and they
already hold slots among those 17 - *T*. Busy reaches the port 5 to 6
crossings after the free count falls, far less than the 96 crossings between a
frame start and its decision, so no frame can take a slot in that time and
still be driven without busy. All later frames carry busy on their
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
events wait, and it is asserted only in bursts. The long run reports the busy
fraction and the achieved rates.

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

The remaining 29.5 % carries register replies and ARP.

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
