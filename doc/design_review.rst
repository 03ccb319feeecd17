Design review
=============

The plan was reviewed against the requirements by working concrete cases
through it. Each row below gives a fault with the case that shows it, the fix
that the specification now carries, and the tests or runs that must show the
fix works. The Test column says whether those tests exist, and whether one of
them fails and is listed as a known miss in ``tb/top/known_misses.txt``. A row
is closed when every test named for it exists and passes. The figures of each
run are in its run record under ``runs/``, and the tests are listed in the
`Test plan <test_plan.rst>`_.

Findings of the plan review
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 26 7 22 25 9 7

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Test
     - State
   * - 1
     - Sixteen isolated seeds in sector 0 (phi 0, 5, 10, 15 by eta 2, 7, 12,
       17) give 16 sequential jets, but one engine built one jet per round in
       12 rounds. Overlapping chains across a sector boundary left engines
       idle, and 28 jets needed 19 rounds.
     - blocker
     - The sector cap is 14, and each engine gathers one survivor per round
       in 14 rounds. A seed that passes the caps is handled within the latency
       at any occupancy.
     - ``model-test`` (``fourteen_isolated_seeds``, ``zigzag_chains``,
       ``full_tables_use_every_round``), ``unit-cone`` (directed cases),
       ``short_isolated_seeds``, ``short_max_occupancy``,
       ``short_full_tables``
     - exists, passes
     - closed
   * - 2
     - Column phi 20 holds 3 GeV pileup maxima at eta 1, 7, 13 and 19 and a
       200 GeV seed at eta 27. Keeping the four lowest eta values dropped the
       leading jet, and the sector cap kept seeds in column order.
     - major
     - Both caps keep seeds by the priority key (Et, then lower eta, then
       lower phi).
     - ``model-test`` (``column_cap_keeps_hard_seed``,
       ``sector_cap_keeps_late_hard_seed``), ``unit-seed`` (both directed
       vector files), ``short_seed_caps``
     - exists
     - closed
   * - 3
     - 16 slots of 48 jets at 55 bits or more need 42,240 bits, but the merge
       had two block RAMs (36,864 bits).
     - major
     - The jet lists take four block RAMs as 1K x 72, 56 records of 64 bits
       per slot.
     - Synthesis report of block RAM use with the event buffer, and a
       top-level case that fills all 16 slots with 56 jets each
     - planned
     - open
   * - 4
     - The right PLL is fed through the primary clock network and each
       CLKDIVF starts on either edge. Loading the sclk crossing count from
       bx gave N or N + 1, differently at each lock. A bx reset alone left the
       sclk counts 1,000 crossings off. Decisions left at 95 or 97 crossings.
     - blocker
     - Measured crossing-count transfer, rerun after any reset or relock of
       either domain, with decisions held back until it is done. Routed
       crossing delays are read from the routed design.
     - ``unit-lane`` (``tb_lane`` at two clock setups, bx, core and sclk_r
       reset alone), ``short_pll_sweep_a`` to ``_d``,
       ``short_right_pll_steps``, ``short_lane_phases``,
       ``short_reset_sclk_l``, ``short_reset_sclk_r``, ``short_reset_bx``,
       crossing report of the routed design
     - exists and passes, and on the routed seed 3 image every crossing is
       within its bound
     - closed
   * - 5
     - The event buffer was fed the calibrated 16-bit stream, which needs
       524,288 bits against 442,368 in 24 block RAMs.
     - minor
     - The raw 12-bit words of each column go to the event buffer.
     - Map readout compared with the raw frames sent, with all 16 slots full
     - planned
     - open
   * - 6
     - Rotations of the idle word are legal data (a tower of 63 is one). On
       live traffic a data window matched the idle word at a wrong rotation
       in 15 to 65 percent of frames, and good taps were rejected.
     - major
     - Training and alignment look for four idle words followed by the header
       at one bit offset.
     - ``model-test`` (``word_boundary_among_idle_rotations``),
       ``unit-lane`` (every third frame full of idle rotations),
       ``short_idle_rotations``, ``short_clock_return``,
       ``short_clock_loss`` (every lane retrains by itself on frames full
       of idle rotations after an 80 us loss, with no retrain write)
     - exists, passes
     - closed
   * - 7
     - Request 41 (sector erase) is delayed and resent, 42 to 57 program
       pages, then the stale copy of 41 arrives. The stored reply was 57's, so
       41 executed again and wiped the pages. A sys reset cleared the stored
       number, and a retry also executed twice.
     - major
     - Execute only the next sequence number, replay the stored reply for the
       last one to the same source, reject any other as stale. The session
       number changes at reset of sys.
     - ``make model`` (transport model with loss, duplication and
       reordering), ``transport-test`` (each counterexample, the delayed
       erase among them), ``unit-sys`` (``tb_sys_top``),
       ``short_ethernet_registers``
     - exists
     - closed
   * - 8
     - The removal mask was cleared at frame start. With a lane 4 crossings
       late, the next frame's header cleared it 6.75 cycles into the first
       round of the previous frame, and a later cone gathered removed towers
       again.
     - major
     - The plan moved the clear after the last gather. The clustering change
       below then removed the mask, and the hazard cannot occur.
     - ``unit-cone`` (overlapping cones of rounds 0 and 2 in consecutive
       frames), ``short_skew_limit``, ``short_skew_overlap``
     - exists
     - closed

Clustering architecture change
------------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 26 7 22 25 9 7

   * - No.
     - Change and failing case
     - Severity
     - What it changes
     - Covered by
     - Test
     - State
   * - 9
     - The round algorithm let a soft seed in one sector kill a harder seed of
       the neighbouring sector (case a below). Its result was not the
       sequential one.
     - blocker
     - Survival of all seeds is settled in global key order, three per cycle,
       before any gather. Each engine then gathers its own survivors, one per
       round, and excludes the towers inside the cone of a higher-rank
       survivor of its own or a neighbouring sector. No removal mask is kept.
       The change was reviewed with the requirements and the specification
       alone, and the cases of that review are rows 9a to 9f.
     - ``model-efficiency`` (adopted result equal to the sequential one in
       every frame), ``model-test`` (``adopted_equals_sequential``,
       ``adopted_equals_literal_loop``), ``unit-seed``, ``unit-cone``,
       ``unit-cone-seed``, ``short_max_occupancy``
     - exists
     - open while row 9b is open
   * - 9a
     - One seed at eta 20, phi 30. Lane 22 delivers slot 65 and stalls for
       the deskew time-out, so the frame end, which carries the lane error
       mask, comes about 16 cycles after column 63 while the settle of one
       seed is done at 13. The engines take the lane flag from the mask that
       the frame slot held for an earlier frame.
     - major
     - The engines start the rounds of a frame only once the frame end of
       its slot has come, so the lane flag and the frame information that
       the merge takes at ``frame_done`` belong to the frame itself. The
       wait comes only after a stall after column 63, with at most 15
       seeds, and the specification (section Gather) derives that the
       decision entry still comes by 167 cycles after column 63 and carries
       nothing into the next frame.
     - ``short_stall_lane_flag`` (stall after slot 65 and after slot 66),
       ``short_stall_stale_flag`` (a lane error four frames earlier in the
       same frame slot and none in the cone of this frame), ``unit-cone``
       (every frame settled 8 cycles before its frame end, with a mask that
       differs from the one of the frame four earlier)
     - exists, all pass in ``make sim-short`` and ``make unit-cone`` on
       commit ``ba9c1fa``. The ``unit-cone`` pass fails with the
       engines started at ``settle_done``.
     - closed
   * - 9b
     - The settle's pick of three seeds per cycle was a single-cycle loop (a
       head register, one compare, three LUT levels and the enables of the
       heads). The unit reached 90.8 and 93.4 MHz out of context, 0.08 ns of
       slack at 90.18 MHz, against its 120 MHz target. Two seeds per cycle
       would put the decision 4.4 cycles past its bound, so there was no
       fallback.
     - major
     - The settle merges two lists, the list of sectors 0 to 2 and a late
       list of sector 3 and column 0, and each group compares the pairs of
       the next one. The pick loop holds no compare. ``settle_done`` comes
       in cycle 34 after column 63 instead of 32, and the latency budget
       keeps 3.59 core cycles with the latest lane in the guard band.
     - ``ooc-seed`` on two placer seeds (run record Seed unit out of
       context), ``unit-seed``, ``latency-seed``, ``sim-short``
     - exists, ``ooc-seed`` fails at 114.12 and 109.67 MHz on placer seeds
       1 and 2 (commit ``19d57b8``)
     - open: the loop has its margin, but the unit reaches 114.12 and
       109.67 MHz, limited by the cap's merge and the settle's list read
   * - 9c
     - A lane stalls for the time-out at slot 60 of a frame with full
       tables. Column 63 of that frame is about 11 cycles late, and the
       settle of the next frame starts late for a stall it did not have.
     - minor
     - The specification (section Latency budget) now says that a frame
       can wait for the engines after a stall of the frame before, and
       derives that the carried delay and the frame's own stall add up to
       one time-out at most, because a frame with full tables holds the
       settle and the engines for 159 of its 162 cycles. The top-level
       check accepts a decision more than 180 cycles after its own column
       63 only when it comes at most 166 cycles after the decision before,
       and fails when the delay beyond 180 and the own stall exceed one
       time-out plus 3 cycles. The bound needs the stalls of one frame
       capped at one time-out (row o).
     - ``short_stall_full_tables``, ``short_stall_guard_band``
     - exists, both pass on commit ``ba9c1fa``: the three frames
       after each stall enter the decision FIFO 188, 185 and 182 cycles
       after their column 63 and 159 cycles after the decision before, at
       most 8.0 cycles beyond the schedule. ``short_two_stalls`` (row o), whose
       stalls add up to 20 cycles, fails the new check with 16.0.
     - closed
   * - 9d
     - The pre-merge's lead was stated as nine cycles or more, but the table
       of sector 2 goes to the pre-merge only when column 48 is merged. With
       the 42 hardest seeds in sectors 0 to 2 at one column every second
       cycle, entry 41 was written about 3 cycles before the settle needed
       it.
     - minor
     - The lead is derived again for the new settle, which reads the list
       up to six entries past its window: entry 41 is written 1 cycle before
       the settle reads it at one column every second cycle, and 4 cycles
       before at the spacing of the stream. The settle reads an unwritten
       entry again and waits for it, and the testbench fails on any cycle in
       which it waits.
     - ``unit-seed`` (frame ``list_first`` of the unit's directed vectors,
       run ``seed_directed_burst``, which reports the smallest lead) and
       ``short_burst_early_sectors``
     - exists
     - closed
   * - 9e
     - Row 9 gave four seeds per cycle where the specification settles
       three, and the finder text and the schedule table of the seed unit
       note gave different cycles for columns 62, 63 and 0.
     - minor
     - Row 9 gives three seeds per cycle. The note gives the cycles in which
       each part's valid bit is high, as measured in the unit testbench
       (columns 62, 0 and 63 leave the finder in cycles 2, 3 and 4 after
       column 63 and the cap in cycles 4, 5 and 6).
     - document check against a trace of ``tb_seed_unit``
     - exists
     - closed
   * - 9f
     - The finder needs column 0 of a frame at least three core cycles after
       column 63 of the frame before, but no unit run brought them closer
       than one frame period of 162 cycles.
     - minor
     - The unit test runs its directed frames with column 0 three cycles
       after column 63 of the frame before and checks that spacing on every
       frame. With two cycles the check fails.
     - ``unit-seed`` (run ``seed_directed_follow``)
     - exists
     - closed

Second reading of the plan
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 26 7 22 25 9 7

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Test
     - State
   * - a
     - Sector 0 holds A (eta 10, phi 14, Et 20). Sector 1 holds B (eta 25,
       phi 28, Et 200) and C (eta 10, phi 18, Et 100). In round 1 the
       candidates A and B both commit, and A kills C. The sequential result is
       B then C, and C removes A.
     - major
     - Settle then gather with ownership by geometry (row 9).
     - ``model-test`` (``cross_sector_soft_seed``, result B and C),
       ``unit-seed`` and ``unit-cone`` (cross-sector case of the model's
       directed vectors), ``short_cross_sector``
     - exists
     - closed
   * - b
     - Lane 5 arrives 3 crossings after the others, its last word is stamped
       1000 and the decision leaves at 1096. Lane 5 then loses alignment, the
       latest remaining stamp is 997, and the decision moves to 1093.
     - blocker
     - Each lane's latency relative to the frame's bunch counter is stored
       while the lane is healthy and kept through its loss and retraining.
       The frame stamp is the bunch counter plus the largest stored latency.
       Stored latencies are cleared only by a reset of core or bx.
     - ``unit-lane`` (latest lane lost and retrained), 
       ``short_latest_lane_lost``, ``short_lane_lost``
     - exists
     - closed
   * - c
     - With sclk at 8.32 ns and the strobe changing 0.3 ns before a rising
       sclk edge, both the rising and the falling sampler are steady, yet the
       rising one is only 0.3 ns from the transition. A steady sampler is not
       necessarily a quarter period away.
     - blocker
     - A second strobe from ``bx_quarter`` (2.08 ns later). Both strobes are
       sampled on both sclk edges, the transition is located between two of
       the four points, and the capture is at least a quarter period from
       it. The choice is checked in each crossing.
     - ``unit-lane`` (right PLL 3.3 ns and 11 ns), ``short_pll_sweep_a`` to
       ``_d`` (0 to 6.1 ns with each divider start phase),
       ``short_right_pll_steps`` (1.0, 2.5 and 4.2 ns in mid-traffic), and
       ``unit-lane-transfer`` (``tb_transfer``: 90 phases in 100 ps steps over
       a whole sclk period, including 0.3 ns before a rising and before a
       falling edge, smallest capture distance 4.055 ns)
     - exists, passes
     - closed
   * - d
     - The stamp ignored the tap delay. Two stable windows one bit apart gave
       arrivals one bit apart, which can straddle a crossing boundary. A
       retrain then moved the latency by a crossing.
     - blocker
     - The arrival subtracts the selected tap delay (tap count times the tap
       step register, nominal 25 ps) before it is turned into a crossing. A
       stored latency is kept when a new measurement lies within 2 bits of
       it.
     - ``short_two_windows`` (two windows one bit apart, four retrains with
       the bit slip alternating between 2 and 3, arrival inside the guard
       band), ``short_guard_band`` (four retrains, arrival moved by 0.84 bit
       across the crossing edge), ``unit-lane`` short run (latest lane inside
       the guard band)
     - exists
     - closed

Found while writing the specification
-------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 26 7 22 25 9 7

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Test
     - State
   * - e
     - The strobe transition sits on one of the four sample points. That
       sample is random from crossing to crossing, and the located interval
       flips between its two neighbours. A rule that reruns the transfer
       whenever the choice moves reruns it every few crossings, and decisions
       are held back most of the time.
     - major
     - The capture is two or three points after the located point, and the
       transfer reruns only when the first new point lies at the capture or
       1 to 5 points after it, or when the count compare fails.
     - ``unit-lane-transfer`` (``tb_transfer``: each of the four sample
       points held for 400 crossings with random shifts, checking that the
       transfer stays done and the count stays right). The sweep found that
       the transfer reran without end with the transition on the falling
       sample point, because three quiet sclk cycles counted as a lost
       strobe; four are now needed.
     - exists, passes
     - closed
   * - f
     - The bunch clock stops while a decision is on the port. If the port
       register is reset only with a running clock, the decision stays on the
       pins, and a central trigger that samples each crossing sees it
       repeated.
     - major
     - The port shows ``0x0000`` while bx is in reset, and that reset reaches
       the pins without a running clock.
     - ``short_clock_return`` (clock stopped for 4 us in the crossing of a
       decision, pins checked for ``0x0000``), ``short_clock_loss`` (the
       pins read ``0x0000`` twice during an 80 us loss that starts in the
       crossing of a decision, with busy forced on)
     - exists, passes
     - closed
   * - g
     - The flash chip select is placed on the SN/CSN pin (AB2). The device
       boots from the flash through its master SPI chip select, CSSPIN (AA2),
       so an image driving AB2 cannot reach the boot flash.
     - major
     - Place ``flash_csn`` on CSSPIN (AA2).
     - ``pinout-check`` (each flash pin placed by its sysCONFIG function
       name in the device database)
     - exists
     - closed

Found by the tests
------------------

.. list-table::
   :header-rows: 1
   :widths: 4 26 7 22 25 9 7

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Test
     - State
   * - h
     - A soft reset of bx alone in mid-traffic. Frames stamped in the old
       crossing count reach the decision FIFO after the reset and are flagged
       late (``DEC_LATE`` 2).
     - major
     - A frame whose stamp was formed before the end of a bx reset is
       treated as unstamped, not driven and not counted late. After a bx
       reset every decision written into the FIFO is marked unstamped up to
       and including the first one that arrives unstamped, and the deskew
       gives no valid stamp to a frame whose read overlaps the reset.
     - ``short_reset_bx``, ``tb_decision_output``
     - exists, passes
     - closed
   * - i
     - 56 isolated seeds use all 14 rounds on every engine. The decision
       enters the FIFO 186 core cycles after column 63, against a schedule
       of 185.
     - minor
     - The schedule is re-derived from the measured unit latencies. The
       engine rounds were then cut from 10 to 9 cycles and the settle grew
       to 32 cycles for area, which gives 32, 135 and 13 cycles, 180 in all,
       and the testbench checks 180.
     - ``short_full_tables``, ``latency-seed``, ``unit-cone``
     - exists
     - closed
   * - j
     - Lane 9 carries a bunch counter 2 higher than the other lanes, with a
       good CRC, for two frames. The frame start carries the OR of the
       bunch-counter words of all lanes, so the frame matches no frame sent
       and the event buffer would store a wrong bunch counter. With the
       wrong counter on the lowest lane in the frame (lane 0, or lane 1 with
       lane 0 disabled), the decision moves by the error to crossing
       *k* + 101 and lanes 1 to 31 are flagged.
     - major
     - Each bit of the frame's bunch counter is set when more than half of
       the lanes read at slot 1 have it set, which is the counter of any
       majority whichever lanes carry it. Slot 1 carries that counter, the
       other lanes are flagged, and a frame without a majority is left
       unstamped and keeps no latency (specification, sections Lane errors
       and Frame stamp). Slot 2 is read 4 cycles after slot 1 whatever the
       lanes carry.
     - ``short_bunch_mismatch``, ``tb_lane``,
       ``short_bunch_mismatch_lowest``,
       ``short_bunch_mismatch_lowest_disabled``
     - exists, passes
     - closed
   * - k
     - Since the lane sides share one trainer, one frame of idle rotations
       reaches column 63 124.6 crossings after its header left the front end,
       about 50 crossings later than the others, and its decision is late
       (slack -5.7 core cycles). The lanes of a retrain stopped one sclk cycle
       apart as the trainer reached them, and the deskew waited its 12-cycle
       time-out for each group of lanes that ran dry at the same slot.
     - blocker
     - A lane stops in the cycle in which its retrain bit is written or its
       enable bit is cleared, and a lane in the frame that stalls while it is
       down leaves the frame at once.
     - ``short_idle_rotations``, ``tb_lane`` (31 lanes retrained during one
       frame)
     - exists, passes
     - closed
   * - l
     - After a retrain the latest lane arrives up to 0.84 bit earlier, the
       2-bit keep rule holds the decision in place, and the pins change
       2,395.95 ns after the last bit, above the bound of 2,395.2 ns.
     - minor
     - The bound is stated for the arrival that set the stored latency, and
       the keep range gives 2,366.1 ns to 2,399.4 ns plus *t_out* for later
       frames.
     - ``short_guard_band``, ``short_two_windows``
     - exists
     - closed
   * - m
     - A lane 5.5 crossings after the first header is taken into the frame,
       and so is one at 6.2 crossings, where the testbench requires it to be
       missing.
     - minor
     - No design change. The specification keeps the skew limit of 4
       crossings and the missing bound of 8 crossings, and allows either
       outcome in between. The scenario must mark the lane at 5.5 crossings
       as one that may go either way and add a lane beyond 8 crossings that
       must be missing.
     - ``short_skew_beyond``
     - passes, with lane 27 at 5.5 crossings either way and lane 14 at
       8.5 crossings missing from every frame
     - closed
   * - n
     - The latest lane arrives 2 bits later than the arrival that set its
       stored latency and sits in the guard band, so its stamp names the
       crossing before. With 56 seeds the decision crossing starts
       0.29 crossings earlier than the latency budget assumed, and the budget
       margin is -0.18 crossings.
     - major
     - The engine rounds were cut from 10 to 9 cycles. The steps before
       column 63 are measured in ``tb_lane`` with the latest lane in the
       guard band: slot 65 leaves the deskew 3.92 crossings after the last
       tower word in a clean frame. The deskew time-out was cut from 12 to
       6 cycles, and the budget at the bound of the deskew pace (8.58
       crossings after the last tower word) then leaves 0.3 crossings for an
       exact stamp and 0.01 in the guard band (specification, section
       Latency budget). A frame after a stalled one has no derived bound
       yet, so the top-level slack of 4.5 core cycles against *E(k+93)*
       decides there.
     - ``short_full_tables``, ``unit-lane`` short run (lane 21 stopped from
       slot 58 of a frame, latest lane in the guard band), and
       ``short_stall_guard_band`` (56 seeds, a lane stalled for the time-out
       at slot 60, the latest lane moved 1.5 bits later inside the guard
       band with its stored latency kept)
     - exists, passes (smallest slack 11.5 core cycles in
       ``short_stall_guard_band`` on the integrated image)
     - closed
   * - o
     - The deskew time-out applies to each lane that stalls, so stalls at
       different slots of one frame add up. In ``short_idle_rotations``
       (row k) the time-outs of successive groups of lanes delayed one frame
       by about 50 crossings. The fix of row k removes that cause, but two
       lanes that stop writing at different slots while still up would
       still cost 12 cycles (5.3 crossings) each, and the latency budget
       holds one time-out.
     - major
     - The frame keeps a pace of one slot per crossing from its first read
       cycle. Once the read is one time-out behind the due time of its slot,
       a lane that stalls leaves at once, so every slot *s* leaves within
       ceil(9\ *s*/4) + 13 cycles of slot 0 (specification, section Deskew,
       rule 4).
     - ``unit-lane`` (``tb_lane``: lanes 10 and 21 stopped from slots 20 and
       45 of one frame in both runs, every frame checked against its pace;
       the two frames end 13 cycles behind it; without the rule
       ``mutant-deskew-pace`` ends 16 cycles behind and fails), and
       ``short_two_stalls`` (two lanes that stop delivering at slots 30
       and 50, and at 40 and 58 with 56 seeds)
     - exists, passes (``short_two_stalls``: smallest slack 12.2 core
       cycles, at most 4 cycles beyond the schedule with the frame's own
       stall)
     - closed

Clustering restructure
----------------------

The first build of the settle and gather took 42,300 logic cells for the seed
unit and the engines, and the image did not route. The clustering was
restructured (a stream of settled seeds to a seed store in each engine, an
ownership context bounded by geometry, rounds started per engine, and a cell
budget), and that change was read once against the requirements, the plan and
the specification by a reading that had no part in it. Rows 10a to 10e are
its findings, and the specification carries the fix of each.

.. list-table::
   :header-rows: 1
   :widths: 4 26 7 22 25 9 7

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Test
     - State
   * - 10a
     - 56 kept seeds, four seeds of sector 0 pushed out by column 0, and the
       14 lowest keys in sector 3, all surviving. The first survivor of
       sector 3 is settle entry 47. At two seeds per cycle it reaches its
       engine at column 63 + 38, and a context scanned at four entries per
       cycle adds 7 more, so the decision entry lands about 192 cycles after
       column 63 against at most 181.
     - blocker
     - The settle keeps three seeds per cycle, so the first survivor of
       sector 3 is on the stream at column 63 + 30. Round 0's context is
       scanned at seven entries per cycle and the round reads its first
       column within 5 cycles, later contexts are formed while the round
       before runs, and the record leaves 14 cycles after the first column.
       The specification (sections Schedule and Latency budget) derives 180
       cycles, 2.05 core cycles to spare in the guard band of the stamp.
     - ``short_settle_late_sector`` with its decision slack,
       ``latency-seed``, the engine schedule of ``unit-cone``
     - exists, all pass with the restructured clustering:
       ``short_settle_late_sector`` enters every decision 174 cycles after
       column 63 (first record 32, last 166, slack 25.2 core cycles), and
       ``latency-seed`` gives group 15 in cycle 30
     - closed
   * - 10b
     - Back-to-back frames of the 10a pattern, 162 cycles apart. The first
       build held the settle and the engines for 161 of 162 cycles, so any
       later start of *X* cycles carried *X* - 1 cycles into each next frame,
       and after eight frames frames were lost.
     - major
     - Each engine has two seed stores and frees one when it finishes its
       frame, and the settle holds a frame for 27 cycles at most. The
       specification (section Frame pace) derives that no frame waits.
     - ``short_settle_late_burst`` (24 consecutive frames of the 10a
       pattern, slack of each)
     - exists, passes: 24 frames at 174 cycles each, none lost
     - closed
   * - 10c
     - The parts of the seed unit that the restructure leaves take about
       9,550 cells and the settle about 11,570. Engines cut to a context of
       14 entries (at least 1,810 cells each) still leave 28,360 cells
       against the 26,000 first set.
     - major
     - The budget is 28,000 cells for the seed unit and the engines and
       60,000 for the image. The settle loses its bank of 56 entries, and
       the engines test 14 context entries instead of 42 neighbours.
     - ``ooc-seed`` and ``ooc-cone`` cell counts, the utilization by unit of
       ``make full``
     - exists, fails: the seed unit takes 18,126 cells and the four
       engines 15,366 out of context, 33,492 against 28,000, and the image
       packs into 65,345 against 60,000 (run record Whole image after the
       clustering restructure)
     - open
   * - 10d
     - A survivor at (16, 32) with higher-ranked survivors at offsets
       (+-8, +-4), (+-5, 0), (+-4, +-8) and (0, +-5) shares towers with 12 of
       them, and in another arrangement the box test of +-8 passes 14, four
       of which share no tower. A context of 12 filled by the box test in
       rank order then loses an owning survivor.
     - minor
     - The context holds 14 entries for the box test, 8 at an eta edge,
       derived in the design note Ownership context bound and checked by the
       model over every placement, with the review's case and a context cut
       to 12 that loses an owner.
     - ``model-test`` (``context_bound_exhaustive``, which fails with 13,
       ``context_review_case``, ``context_cut_loses_owner``),
       ``short_context_wrap`` (a full context across the phi wrap)
     - exists, both pass, on the first build, which tested all 42
       neighbours, and on the engines with a context of 14
     - closed
   * - 10e
     - Deskew time-out 12, lane 9 stalls at slot 66, frame end at column 63
       + 18. The rank-0 seed has an empty context and reaches its engine at
       column 63 + 15, so an engine that starts on the arrival of its
       candidate reads the lane flag from the mask of the frame four frames
       earlier.
     - minor
     - A round of a frame never starts before the frame end of its slot
       (rule 3 of Gather).
     - ``short_stall_hold_timeout12``, ``short_stall_stale_timeout12``
     - exists, both pass on the first build and on the restructured
       clustering, with the frame end 16 and 17 cycles after column 63 and
       the round held for it
     - closed

Reading of the restructured specification
-----------------------------------------

The specification of the restructured clustering was read once more against
the requirements, by a reading that had no part in it and saw only the
requirements, the specification and the data formats. It recomputed the
schedule, the frame pace and the latency budget, searched the context bound
again (14, and 8 at an eta edge), and worked the cases below.

.. list-table::
   :header-rows: 1
   :widths: 4 26 7 22 25 9 7

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Test
     - State
   * - 11a
     - A frame of the row 10a case with ``DESKEW_TIMEOUT`` at 12 and a stall
       at slot 65. Slot 65 leaves the deskew 11.25 crossings after the last
       tower word, and the decision entry comes 1.5 to 1.8 crossings after
       the bound. The budget holds for a time-out of at most 8 cycles, but
       the Gather and Frame pace sections used 12 as a working value.
     - major
     - The register takes 1 to 12 cycles and the operating range is 1 to 6
       (rule 3 of Deskew), in which the budget keeps two core cycles and the
       lane FIFOs hold a late stall at the skew limit. Time-outs of 7 to 12
       serve the tests of the stall rules. From 9 cycles on a frame of the
       worst case that stalls late can miss its crossing, and the decision
       port then drives nothing, counts it in ``DEC_LATE`` and sets the late
       flag (section Release and late decisions).
     - ``short_stall_largest_timeout`` (the worst case at a time-out of 12
       with column 63 at the bound of the pace), ``short_skew_late_stall``
       (a write of 13 refused), ``unit-core`` (a late decision dropped,
       flagged and counted)
     - exists, all pass; on the first build the stalled frame of
       ``short_stall_largest_timeout`` was late by 0.8 core cycles and was
       dropped, flagged and counted, and the restructured clustering keeps
       it 7.2 core cycles early
     - closed
   * - 11b
     - A frame without seeds and a lane that stalls at slot 66 with a
       time-out of 11 or 12. The empty group is on the stream at ``c63`` +
       15 and the engines could finish at ``c63`` + 17, before the frame end,
       so the merge would take the stamp and masks of the frame that used the
       slot four frames earlier.
     - major
     - An engine finishes a frame only after the ``frame_end`` of its slot
       (section Gather).
     - ``unit-cone`` (a frame without seeds whose frame end comes late, with
       a different mask four frames earlier in the slot)
     - exists, passes on ``8237f9e``: ``unit-cone`` fills both stores with
       frames whose frame end has not come and fails on any record or
       ``frame_done`` before it
     - closed
   * - 11c
     - Lanes 0 to 30 have stored latencies and lane 31 joins 4 crossings
       later without one (it trained last, had a CRC error before a core
       reset, or its side's transfer finished a frame later after a bx
       reset). The stamp is the largest stored latency, so the first frame
       with lane 31 delivered is stamped by the others and its decision
       leaves 92 crossings after its last word.
     - major
     - A lane with an arrival in the frame takes part in the stamp with the
       *L* of that frame when it has no stored latency or when that *L*
       replaces the stored one, a lane with a CRC error included (section
       Frame stamp). A replaced latency had the same gap. A frame with a
       lane read at slot 1 that has neither a stored latency nor a transfer
       done at its header is left unstamped.
     - ``short_lane_join_late`` (trains last, CRC errors after a core reset,
       4 and 7 crossings, a replaced latency), the join run of
       ``unit-lane`` (the three routes at 4 and 7 crossings, the
       replacement), ``mutant-deskew-stamp``
     - exists, both fail with the stamp rule of ``293ac03`` (decisions 3 to 7
       crossings early) and pass on ``0c5d6e8``
     - closed
   * - 11d
     - The record latency was given as 15 cycles in Gather and 14 in the
       Schedule. With 15 the decision entry comes at ``c63`` + 181.
     - minor
     - Every record leaves exactly 14 cycles after its round's first
       column.
     - ``unit-cone`` checks the latency of every round
     - exists, passes on ``8237f9e``: every round of ``unit-cone`` gives its
       record 14 cycles after its first column, and the testbench fails
       beyond 14
     - closed
   * - 11e
     - A stall of the frame before delays its column 63 by one time-out and
       one cycle, 13 cycles at a time-out of 12, so its ``frame_done`` can
       hold a first round 3 to 4 cycles, not 2.
     - minor
     - Frame pace corrected (held until ``c63`` + 19 at most, never on the
       critical path).
     - ``short_stall_then_full``
     - exists, passes with the restructured clustering: every frame at 174
       cycles at most, slack 19.2 core cycles (188 cycles on the first build)
     - closed
   * - 11f
     - Four seeds, one per sector, ranked 0 to 3 with empty contexts. The
       four records come within two cycles and the merge takes one every
       second cycle, so ``frame_done`` one cycle after the last record comes
       while records are pending.
     - minor
     - The merge closes a frame only once every pending record is taken
       (section Merge, scale, sort and trigger).
     - the merge unit test with four records in one cycle and
       ``frame_done`` in the next
     - exists, passes on ``8237f9e``: ``tb_jet_merge`` sends records of
       all four engines at random offsets with ``frame_done`` in the cycle
       after the last, and the decision entry comes 14 cycles after it
     - closed
   * - 11g
     - The Tower store margin said that port B is busy at most one cycle in
       two, while two write cycles per column every second cycle keep it
       busy in every cycle at peak.
     - minor
     - Text corrected.
     - none needed
     - none
     - closed

Event buffer, readout and network stack
---------------------------------------

The event buffer, the readout and the network stack were read once against the
requirements and the specification, by a reading that had no part in their
design. It worked the rates, the occupancy, the resets and the Ethernet load
through concrete cases. The occupancy figures, the Pollaczek-Khinchine
estimate, the block RAM packing, the FIFO fills, the sequence and session
figures, the flash timing and the dual-boot layout were found sound.

.. list-table::
   :header-rows: 1
   :widths: 4 26 7 22 25 9 7

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Test
     - State
   * - p
     - You load calibration buffer 1 and switch to it, set a trigger
       condition and an accept latency of 100. A bunch-clock loss of 1 us
       holds core and bx in reset, and their registers return to their reset
       values, so after the clock returns buffer 0 (all zero) is active, no
       jets are found and every accept is unmatched. Nothing needs
       reconfiguration for the lanes, but the trigger settings do. An accept
       latency of 1 also leaves a registered central trigger no crossing to
       answer in.
     - major
     - The settings of core and bx have no reset. They take their values
       when the device is configured and keep them through a reset of their
       domain and a loss of the bunch clock (specification, section
       Settings). A switch still pending at a reset is dropped. *A* is 46
       after configuration, which leaves a central trigger 44 crossings
       beyond the two registers it needs (specification, section Event
       buffer, accept and busy).
     - ``short_settings_clock_stop``, ``short_settings_reset_core``,
       ``short_settings_reset_bx`` (buffer 1 active, trigger conditions, a
       seed threshold of 30, a deskew window of 13 and *A* = 100, no write
       of a setting after the disturbance, every setting read back and
       compared, decisions against the model and accepts at *A* = 100 read
       out), ``short_clock_loss`` (the same read-back after an 80 us
       loss), ``short_readout`` (*A* read as 46 after configuration and
       accepts at it read out, with every write of a setting refused by the
       testbench), ``unit-core`` and ``unit-evb`` (``tb_decision_output``
       and ``tb_event_buffer`` read 46 before any write, and the second
       takes its first accepts at it)
     - exists, passes. Before the fix the three settings cases failed, with
       the settings at their reset values, no jets and the accepts
       unmatched. On the RTL of ``81a2c6d`` (*A* = 1 after configuration)
       ``short_readout`` read 1 and none of its five accepts was read out,
       and both unit tests failed their read. All pass on ``755bcd9``.
     - closed
   * - q
     - The transmit arbitration lets a 598-byte register reply follow every
       538-byte jet frame, which leaves readout 47 % of the line (474 Mb/s)
       against the 705 Mb/s it needs. A map part can only start to fill when
       the jet frame before it starts to leave, which adds about 293 idle
       byte times (2.34 us) per map event and raises the mean service time
       from 7.05 to 7.28 us.
     - major
     - ARP and transport replies are one class, which goes ahead of a
       waiting readout packet only after a readout frame and once the debt
       of the last class frame that did so is paid. That debt is eight times
       its wire bytes and falls by one per byte time, so replies and ARP take
       at most an eighth of the line while readout waits and readout keeps
       875 Mb/s. Any register traffic may run while data is taken. A third
       readout buffer lets a map part fill while its jet packet waits for the
       line, so the bubble shrinks by that wait and is gone behind another
       map part. A map event that finds the readout idle keeps about
       705 - 8\ *n* idle byte times after a jet frame of *n* jets (257 at
       56 jets), now counted in its service time (specification, sections
       Transmit rules, Ethernet load and Event buffer occupancy).
     - ``unit-sys`` (``tb_sys_top``: a host polling 64 reads back to back
       beside readout that always waits, and a map-sized packet behind a
       jet-sized one), ``short_readout_polling`` (the polling host beside
       56 jets at 100 kHz with a map for every tenth event), ``make
       sim-long`` with the polling host
     - exists, passes on commit ``0aaf982``. In ``tb_sys_top`` the replies
       took 2,990 of 23,570 byte times (12.7 %, an eighth plus one reply
       at most) and the map-sized packet followed after the 12-byte gap
       alone. The transmitter and buffers of ``8133e34`` fail both checks
       with 7,176 of 27,756 byte times (25.9 %) and a gap of 297 cycles.
       ``short_readout_polling``: accepts at 109.6 kHz and busy in 0.48 %
       of crossings (95.5 kHz and 4.10 % on ``8133e34``, where busy held
       accepts back), register replies 17.1 % of the line, map part 0
       directly after its jet frame in 4 of 5 map events. The long run
       with 1,105 polls answered read out all 2,071 accepted events at
       102.7 kHz with maps at 10.32 kHz, busy in 0.03 % of crossings
       (0.14 % on ``8133e34`` with the same host), replies 26.2 % of the
       line and readout 53.6 % (record Long top-level simulation).
     - closed
   * - r
     - A decision refused by the decision FIFO (full, or bx reset starting a
       cycle before the write) is counted in ``DECISION_LOST``, but its slot
       has no defined outcome. If core sees the bx reset only after the
       refusal, the slot stays in Core writing, and after 11 such events busy
       stays set.
     - major
     - The design frees the slot of a refused decision in the next core
       cycle (the decision output's ``decision_taken`` stays low), and the
       specification says so (sections Release and late decisions, and
       Event buffer, accept and busy). The event buffer model now lets the
       decision FIFO refuse any decision (rule 5 of the slot ownership). The
       sweep found that a decision written in the core cycle in which the bx
       reset starts was neither refused nor counted in ``DECISION_LOST``.
       Each cycle of the count now records the occupancy after its own
       write.
     - ``unit-evb`` (``tb_event_buffer``: five decisions waiting, the fifth
       refused by the full FIFO, and the bx reset started in each core cycle
       from 4 before a decision write to 4 after it, with 16 free slots at
       idle after each), ``make model`` with the refusal and planted fault
       10, ``make mutants-evb``
     - exists, passes: on commit ``587ee46`` the sweep refuses the writes
       at offsets -4 to -1 and takes those at 0 to 4, every refused slot is
       free in the next core cycle, and ``DECISION_LOST`` moves by one each
       time. The count failed at offset 0 before the fix. A refused slot left
       waiting fails both steps (``mutants-evb``) and the model's window
       invariant (run record Protocol model runs).
     - closed
   * - s
     - The verdict of the protocol model carried only the slot and the
       outcome, so core could not write the decision word as driven (busy
       included) into word 56, and the jet RAM's one write port is shared
       with the list copy.
     - minor
     - The design already carries the driven word in the verdict and writes
       word 56 before the slot enters the readout queue, with verdicts
       waiting while a list is copied (design note Event buffer). The slot
       ownership section now names the word in the verdict.
     - ``unit-evb``, ``short_readout_full`` (header bytes 10 and 11 checked
       against the pins)
     - exists, passes
     - closed
   * - t
     - The specification gave the accept rule as "c - A", which contradicts
       the per-window rule when *A* changes while windows are open (*A* from
       128 to 1, or to 56 with two windows ending in one crossing).
     - minor
     - The rule is now the per-window one that the design follows, with the
       older frame taking the accept when two windows end in one crossing.
     - ``unit-evb`` (``tb_event_buffer``: latency cut from 100 to 1 with a
       window open, and two windows that end in one crossing, the older
       driven at *A* = 120 and the newer at *A* = 8, 112 crossings later,
       with one accept in that crossing)
     - exists, passes: the older frame is read out, the newer one is freed
       and the accept is not counted as unmatched. Giving the accept to the
       newer window fails the second step (``mutants-evb`` on commit
       ``587ee46``).
     - closed
   * - u
     - A write of ``SYS_IP_ADDRESS`` takes effect at once. If its reply from
       the new address is lost, every retry to the old address is dropped,
       and readout packets already buffered carry checksums over the old
       address.
     - minor
     - The written address reads back at once and is put in force when the
       reply to its request is prepared. The reply leaves from the address
       that the request went to, every later frame from the new one, and a
       retry to the new address gets the stored reply. A readout packet's
       checksums were already formed over the address in its own header,
       which the transmitter loads and sums together, so a buffered packet
       never carried a sum over another address. The specification (section
       Register transport) now says so.
     - ``unit-sys`` (``tb_sys_top``: the reply to a write taken as lost, a
       retry to the replaced address dropped and counted and one to the
       written address answered from the stored reply without executing;
       an address write while two of the three readout buffers hold packets,
       with every readout frame checked against the address it carries)
     - exists, passes on commit ``ef63c1c``: two readout frames left from
       the old address after the write and six from the new one, all with
       matching checksums. The address checks fail on ``8133e34``, whose
       reply leaves from the new address.
     - closed
   * - v
     - A register request in flight when its target domain is reset has no
       stated outcome, and if the target half kept it, every later answer
       would be shifted by one.
     - minor
     - The specification (section Register bus and bridges) now states that
       the target half is cleared by its own domain's reset and forwards
       nothing until the sys half sends a new request with no answer
       pending, and that the access is answered once, with ``reg_err`` or
       with its own answer. The sweep found that a read whose answer had
       crossed into sys just before the reset was answered with 0 and no
       error, because the reset cleared the answer registers. They are now
       kept out of the target reset.
     - ``unit-sys`` (``tb_bridge_resets``: a reset of bx, core, sclk_l and
       sclk_r in every sys cycle of a read and of a write at three phases,
       then an access in the first ready cycle)
     - exists, passes on commit ``52b6b3c`` in Verilator and Icarus, with
       4 to 6 answers per domain taken after the reset began. The bridge
       before the fix fails 8 times, and a target half that keeps its
       request through its own reset fails with shifted answers.
     - closed
   * - w
     - ARP replies go ahead of transport replies, so an ARP request per
       readout frame can delay a register reply without bound, and the
       stated wait bound of 12.3 us does not hold (25.3 us in the case
       worked).
     - minor
     - ARP and transport replies are served as one class in the order in
       which they became ready, so at most one ARP reply goes before a
       register reply. The wait bound is derived again with the budget of
       row q: *D* + 3\ *L*, or *D* + 4\ *L* + 8\ *A* behind an ARP reply,
       71.1 us at most (specification, section Transmit rules).
     - ``unit-sys`` (``tb_sys_top``: an ARP request every 4 us beside
       readout that always waits, one register read among them, which must
       start within 4,776 cycles), ``short_readout_arp`` (an ARP request
       every 4 us while every decision without busy is accepted, one
       register read with a limit of 40 us)
     - exists, passes on commit ``0aaf982``: the reply started 2,259 cycles
       after it was ready in ``tb_sys_top`` and 18.45 us after its request in
       ``short_readout_arp``. On ``8133e34`` it waited 16,794 cycles, and in
       ``short_readout_arp`` no reply came within 60 us.
     - closed

Found by the clock-loss tests
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 26 7 22 25 9 7

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Test
     - State
   * - x
     - The lane settings live in sclk_l and sclk_r and return to their
       reset values with the reset that a bunch-clock loss holds. After
       the loss every lane is enabled again, so a lane that you disabled
       joins the frames once it trains, and the lanes scan every tap with
       16 frames per tap. In ``long_clock_loss`` the lanes were up again
       2.84 ms after the release.
     - minor
     - The lane enable bits, frames per tap and scan step have no reset.
       They take their values at configuration and keep them through a
       reset of their side and a loss of the bunch clock, like the settings
       of core and bx (specification, section Settings). The link monitors
       of a side still start from zero after its reset, and the
       specification now says so.
     - ``short_lane_settings_loss`` (lanes 5 and 22 disabled and two CRC
       errors counted on lane 3 before a 20 us loss, no write after it, the
       lanes up within 400 us of the release, lanes 5 and 22 flagged in
       every frame, the settings read back and the CRC count at 0),
       ``short_reset_sclk_l``, ``short_reset_sclk_r`` and
       ``short_clock_return`` (the scan settings and enable bits read back
       after the reset or the stop, and not written), ``unit-lane``
       (``tb_lane`` reads the scan settings after its sclk_r reset),
       ``unit-top`` (``tb_jet_top`` reads the frames per tap of both sides
       after a soft reset)
     - exists, passes on ``11e34a1``. On the RTL of ``81a2c6d`` each of
       them fails with the settings read back at their reset values and the
       lanes not up in time. With the wait of
       ``short_lane_settings_loss`` raised to 4 ms, the lanes came up
       2,834 us after the release there, and lanes 5 and 22 joined the
       frames without their error bits. In ``make sim-loss`` on ``755bcd9``
       the lanes were up 89.2 us after the release, with no write.
     - closed
   * - y
     - Events accepted just before a bunch-clock loss are never read out.
       The loss holds core in reset, which frees every slot, drops the
       events queued for readout and aborts the one being sent. In
       ``short_loss_readout`` three events are accepted in the 8 us before
       the loss. The first sends its jet packet and none of its map parts,
       and the other two are never sent. The
       requirements keep Ethernet up through a loss, and the host cannot
       tell these events from ones never accepted.
     - major
     - A slot passes to sys when its accept reaches core. Core keeps the
       record of the slots that sys holds apart from its own states, in
       registers that only its sight of a sys reset clears, and one
       handover register writes word 56, the queue entry and that record
       together, so a core reset either frees a waiting slot or leaves the
       whole handover to sys. The queue and release FIFOs are reset by sys
       alone, a sys reset leaves a mark in core that is seen once the core
       clock runs, and the readout is no longer aborted. The slot ownership
       model was checked again with these rules (`Protocol models
       <protocol_models.rst>`_, section Event buffer slot ownership).
     - ``short_loss_readout``, ``long_clock_loss`` (every event accepted
       before the loss read out within 110 us and 150 us), ``unit-evb``
       (core reset with the core clock stopped while sys holds 14 slots, a
       one-cycle sys reset in that state, core and sys resets swept across
       the handover), ``make model``, ``make mutants-evb``
     - exists, passes on commit ``5a44562``: in ``short_loss_readout`` the
       three events accepted before the loss were read out with their maps
       by 381.2 us, 86.8 us after the last bunch-clock edge, and in
       ``long_clock_loss`` all 8 accepted events were read out, the last of
       those accepted before the loss by 451.3 us, 92.3 us after the edge.
       The new ``tb_event_buffer`` fails on the RTL of ``81a2c6d`` (first
       error ``slot states 00000000 after the core reset``), and both
       scenarios failed there as known misses.
     - closed

Found by the late-stall cases
-----------------------------

Both rows come from working the deskew pace through a stall at the end of a
frame, with a lane at the skew limit and with 56 seeds.

.. list-table::
   :header-rows: 1
   :widths: 4 26 7 22 25 9 7

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Test
     - State
   * - z
     - The right side 4 crossings behind the left, the time-out written to
       12 cycles (its reset value before, and any value up to 255 was
       taken), and two right-side lanes that stall at slots 60 and 67 of
       four frames in a row. Each frame starts later than the one before,
       and a left lane needs 16 words or more of its 16-word FIFO. All 32
       FIFOs overflowed and every lane was flagged in error.
     - major
     - The time-out takes 1 to 6 cycles, and the register refuses any other
       value with an error. The specification (section FIFO depths) derives
       a fill of 15 at the skew limit after a stall at the end of a frame,
       the worst case being a lane that shows its next header late.
     - ``short_skew_late_stall``, ``unit-lane`` (``tb_lane`` short run:
       time-outs of 12 and 0 refused, the latest lane held at slot 67 until
       the next window has closed)
     - exists, passes in ``make test`` on ``c171cd4`` with both overflow
       registers at 0, and ``tb_lane`` on ``a7cfa17`` measures a largest fill
       of 14. On ``d149a70`` the scenario
       failed with 26 errors: the write of 12 taken, ``LANE_L_OVERFLOW`` and
       ``LANE_R_OVERFLOW`` at ``0xFFFF`` and column 63 delayed by 14 cycles.
     - closed
   * - aa
     - A frame that follows a stalled one took its pace from its own
       headers, which the stall had held back in the lane FIFOs or which a
       lane that stalled at the end of the frame before showed late. Two
       lanes that stall at slots 58 and 64 of that frame then delayed its
       column 63 by 12 cycles against 10 for the same stalls in a frame of
       its own, and its decision entry came 10 cycles beyond the schedule.
       A lane that stalled at the end of every frame moved each frame a
       cycle later than the one before, and all 32 FIFOs overflowed after
       9 frames at the time-out of 6 (a probe run, not kept).
     - major
     - Rule 5 of Deskew carries the pace of a held frame over from the
       frame before, and keeps a header of a lane that left the frame
       before from moving the pace later. The specification (section Latency
       budget) derives that column 63 of a frame that follows a stalled one
       is read at most one time-out and a cycle after it is due, so no
       decision is late from stalls within its limits. The stall-time check
       of the harness allowed the time-out and 3 cycles, less than the pace
       allows, and failed on the stalls of one frame at the bound. It now
       allows the time-out and 4 cycles.
     - ``short_stall_after_stall`` (56 seeds, end stalls followed by stalls
       at slots 58 and 64 of the next frame, twice), ``unit-lane``
       (``tb_lane`` short run: slot 65 of the frame after the end stalls
       against the pace bound), ``make mutant-deskew-carry``
     - exists, passes in ``make test`` on ``c171cd4`` with column 63 of the
       held frames 10.0 cycles late, the smallest decision slack 8.2 core cycles and
       ``DEC_LATE`` at 0. On ``d149a70`` it failed with column 63 12.0
       cycles late and decisions 10.0 cycles beyond the schedule. Without
       the rule ``tb_lane`` leaves slot 65 of the held frame at 10.58
       crossings against the 8.59 that the pace allows (``a7cfa17``).
     - closed

Found by the bunch-counter cases
--------------------------------

Both rows come from frames whose bunch counter no lane with a stored latency
can vouch for: a wrong counter on the only lane of a frame, and a change of
every latency or of the counter offset that lasts.

.. list-table::
   :header-rows: 1
   :widths: 4 26 7 22 25 9 7

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Test
     - State
   * - ab
     - Every lane but lane 26 disabled after all lanes stored a latency, and
       lane 26 carries a bunch counter 5 crossings ahead with a good CRC.
       Lane 26 alone is the majority, so the frame takes its counter, and
       the stored latencies of the disabled lanes put the decision in
       crossing *k* + 101. A lone lane whose slot 1 arrives with a bit
       error (and so a CRC error) moves its decision by the error in the
       same way.
     - major
     - The counter of a frame with a majority must be confirmed by a lane
       that carries it and measures a latency within half a crossing of its
       stored one. A frame that is not confirmed is left unstamped and, once
       a confirmed frame has established the stored latencies, the first
       three such frames in a row keep no measurement. Before that, and at
       the fourth, the frame replaces them (row ac), so that a wrong counter
       in the first frame after a clear does not hold later frames unstamped
       (specification, sections Lane errors and Frame stamp, step 6). A
       formed counter of 3564 or more gives the frame no majority, because
       its latencies fall outside the orbit and the circular compares
       misjudged them.
     - ``short_bunch_confirm_alone``, ``short_bunch_confirm_bit``,
       ``short_bunch_confirm_all``, ``short_bunch_confirm_moved``,
       ``short_bunch_confirm_orbit``, ``unit-lane`` (``tb_lane``),
       ``make mutant-deskew-confirm``
     - exists, passes
     - closed
   * - ac
     - All 32 lanes have established stored latencies, and then every lane's
       counter moves by 300 crossings between two frames and stays there.
       The same follows when every lane arrives one crossing and 3 bits
       later and is retrained, when the frames move to lanes that have no
       stored latency, and when the first two frames after a clear carry
       the same wrong counter. No stored latency confirms the frames after
       the change, and once the latencies are established an unconfirmed
       frame keeps nothing, so every frame is left unstamped until
       ``DESKEW_LATENCY_CLEAR`` is written.
     - major
     - The unconfirmed frames with a majority are counted in a run, which a
       confirmed frame, a reset and a clear end. The first three frames of
       a run keep nothing, so a wrong counter in up to three frames in a row
       leaves the stored latencies as they are. The fourth replaces them and
       drops their establishment, so after a lasting change at most four
       frames are unstamped and the next one is confirmed with no register
       written (specification, Frame stamp, step 6).
     - ``short_bunch_relearn_offset``, ``short_bunch_relearn_jump``,
       ``short_bunch_relearn_lanes``, ``short_bunch_relearn_clear``,
       ``short_bunch_relearn_three``, ``short_bunch_confirm_moved``,
       ``unit-lane`` (``tb_lane``), ``make mutant-deskew-confirm``
     - exists, passes
     - closed
