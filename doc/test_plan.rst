Test plan
=========

The processor is verified against the bit-exact reference model at three
levels: unit testbenches on each RTL unit, a self-checking top-level
testbench that drives the pins, and long Verilator runs at the highest
occupancy. Model checks, timing runs and the crossing report complete it.

The Status column uses three values. A test that exists has its make target
in the tree and passes in its last recorded run. A test that exists and fails
is listed in ``tb/top/known_misses.txt`` with its reason, stays in the run,
and is reported as a known miss. A planned test has no target yet. The last
column names the rows of the `Design review <design_review.rst>`_ that the
test covers. The figures of each run are in its run record under ``runs/``.

Checks in CI
------------

``make test`` runs every target in this table, and each one checks its own
results and prints its progress. Each check must be seen to fail once on a
wrong input or expectation, and the design note of each unit says how that
was done.

.. list-table::
   :header-rows: 1
   :widths: 18 52 12 18

   * - Target
     - Checks
     - Status
     - Review rows
   * - ``doc-check``
     - every file in ``doc/`` and ``doc/units/`` parses without a warning
     - exists
     -
   * - ``doc-names``
     - every scenario and make target named in this plan and in the review
       table exists
     - exists
     -
   * - ``regmap-check``
     - ``doc/register_map.rst`` is the output of its generator on
       ``doc/registers/*.csv``
     - exists
     -
   * - ``pinout-check``
     - every port has its pin and I/O standard, lanes and the bunch clock sit
       on true pins of their banks, the flash pins sit on their sysCONFIG
       functions, and the committed LPF and pin plan match the script
     - exists
     - g
   * - ``model-test``
     - the model's own tests (``model/tests/test_model.cpp``): CRC, idle and
       header words, word boundary among idle rotations, calibration
       extremes, seeds on plateaus, phi wrap and eta edges, both caps by
       priority, case a (``cross_sector_soft_seed``), 14 isolated seeds,
       zig-zag chains on all four boundaries, shared towers, the adopted
       clustering against the sequential definition, merge, trigger and jet
       record packing, readout packets, the generator, and the vectors in
       ``tests/cases/model``
     - exists
     - 1, 2, 6, 9, a
   * - ``transport-test``
     - the C++ transport reference (``model/transport/test_transport.cpp``)
       replays each Murphi counterexample, the delayed erase of request 41
       among them
     - exists
     - 7
   * - ``lint-lane``, ``lint-seed``, ``lint-cone``, ``lint-core``,
       ``lint-sys``, ``lint-flash``, ``lint-top``
     - Verilator with ``-Wall``, Yosys ``read_slang`` and Icarus on the files
       of each area, and on the whole design for ``lint-top``
     - exists
     -
   * - ``unit-lane``
     - ``tb_primitives`` in Verilator and Icarus. ``tb_lane`` in Verilator,
       both sides with the primitive models and all 32 pins driven bit by
       bit, in three runs. The full run (right PLL 3.3 ns late, left divider on
       its second edge) covers training under towers full of idle rotations,
       skew at the limit, a lane 2.5 crossings late, drifting phases, CRC
       errors, lanes on other bunch counters, the latest lane lost and
       retrained, and a reset of sclk_r, core and bx alone in mid-traffic,
       after which the scan settings and enable bits of the right side read
       back as written and are not written again. Every frame is checked
       against the bunch-counter rule (specification, section Lane errors).
       The testbench forms the counter bit by bit from the lanes read at slot
       1, expects it in the word of lane 0 of slot 1 and zeros in the other
       words, expects every lane with another counter to be flagged and to
       give zeros from slot 2, and expects a stamp and stored latencies only
       when more than half of the lanes carry the formed counter. The
       minorities sent are lane 0, lane 1 with lane 0 disabled, six lanes
       on four other counters, and lanes 0 to 14 on one and on two other
       counters. Each must flag only those lanes and leave the stamp where
       the frame before put it. Four frames have no majority (16 to 16
       twice, 10, 12 and 10, and 11, 11 and 10 lanes forming a counter that
       no lane carries). They must be unstamped, and the latency registers
       must read the same before and after them. The frames around the core
       reset are split 16 to 16, and no lane may store a latency from them.
       In every frame slot 1 must leave two cycles after its read, slot 2
       must be read at least 4 cycles after slot 1, and two slots must be at
       least two cycles apart at the output. The read of slot 2 must come as
       early in frames with lanes on other counters as in frames without
       them, which every second frame of one step checks directly. On
       ``50038a0`` it was 4 cycles in all 227 frames of the full run, 31 of
       them with lanes on other counters. The short run
       (right PLL 11 ns late, right divider on its second edge) puts the
       latest lane inside the guard band. It repeats its hold of the latest
       lane at the skew limit with lane 0 on another counter, and the lane
       FIFO fill must not exceed the fill of the same hold without it. Both
       reached 14 of 16 words on ``50038a0``.
       Every stamp is compared with the
       true arrival, within 0.75 bit. The window word of every lane is
       compared with its status, the retrain count with the retrains caused,
       and the missed-frame count with the frames that the retrain of lanes
       1 to 31 cut, found from the time of the write at the pins. The join
       run makes lane 31 join 4 and 7 crossings after the others without a
       stored latency, by training last, by a CRC error after a core reset
       and by a right transfer that finishes two frames after a bx reset,
       and replaces its latency by a retrain 3 crossings later. That retrain
       must change the latency register of lane 31 alone and move the stamp
       by 3 crossings. Every frame is also checked against the confirmation
       of the counter (specification, section Frame stamp, step 6). A frame
       with a majority is expected stamped only when a lane that it measures
       lies within half a crossing of its stored latency, measured against
       the formed counter. Unconfirmed frames with a majority form a run.
       Until a confirmed frame has established the latencies, an unconfirmed
       frame replaces them all. After that the first three frames of a run
       keep none and the fourth replaces them. The full run ends with cases
       in which the latency registers are read after every frame, before the
       next frame commits, and every stamp must repeat the offset of the
       clean frames: every counter 1 crossing ahead and 32 behind, a latency
       clear followed by one and by two frames with every counter 5 crossings
       ahead (the two then replaced at the fourth clean frame), lane 5 alone
       with its counter 5 ahead, 5 behind, with a bit error in slot 1 and
       with a CRC error, and lane 5 alone after a retrain 4 bits earlier. Its
       first frame after the retrain carries a counter 1 crossing behind,
       which puts it 8 bits from its stored latency and must leave it
       unstamped, and the clean frames after it must be stamped one crossing
       earlier. Lane 21 alone without a stored latency must be unstamped for
       four frames, the fourth replacing every latency, and stamped at its
       own arrival from the fifth. Seven runs of wrong counters, each after a
       clear, check the run itself: a counter offset for six frames, exactly
       three wrong frames, three around a frame without a majority, two
       frames without a majority inside a run, a right counter between two
       runs, a clear during a run, and a wrong counter in the replacing frame,
       after which the next frame must replace the latencies again.
       Every lane, and later lane 5 alone, carries counters beyond the orbit
       (4095, the frame's own counter plus 3564, and 3564) in frames from the
       start of an orbit, each followed by a clean frame. These frames have
       no majority and must be unstamped with no register changes, and the
       clean frames after them must be stamped as before.
     - exists
     - 4, 6, b, j, x, 11c, ab, ac
   * - ``unit-lane-transfer``
     - ``tb_transfer`` in Verilator and Icarus: the bx counter, the crossing
       transfer and the clock models over 90 phases of the right PLL in
       100 ps steps across a whole sclk period, including 0.3 ns before a
       rising and before a falling sclk edge, with random shifts on the
       strobe and count paths. Each phase checks that the transfer completes,
       that the capture is at least a quarter period from the transition,
       the crossing count and the stamps. Each of the four sample points is
       held for 400 crossings to check that the transfer stays done.
     - exists
     - c, e
   * - ``unit-seed``, ``latency-seed``
     - ``tb_seed_unit`` in Verilator and Icarus on the model's directed and
       random vectors and on ``tests/cases/seed/directed.vec``, every
       settled entry, slot and overflow flag against the model, a burst of
       columns, a core reset in mid-frame, a frame held for 240 cycles
       that loses the frame behind it. ``latency-seed`` checks
       ``settle_done`` at most 34 cycles after ``c63`` on both directed
       files.
     - exists
     - 2, 9, a
   * - ``unit-cone``
     - ``tb_cone`` in Verilator and Icarus, driving the settled seed stream
       from the vectors with random idle cycles and delays of
       ``frame_end``, every jet record bit for bit against the model on 12
       directed model frames, 4 directed engine frames, 16 committed random
       and 240 generated frames, the start of every round (round 0 within 5
       cycles of its candidate, rounds 9 cycles apart, the record 14 cycles
       after the round's first cycle), contexts of at most 14 entries, 20
       back-to-back frames of design review row 10a, a 14-entry context
       across the phi wrap, ``frame_end`` after the first groups, a stream
       with no free store, the counters, a reset in mid-frame, and no read
       of a slot being written
     - exists
     - 1, 8, 9, a
   * - ``unit-core``
     - ``tb_tower_calibration``, ``tb_jet_merge``, ``tb_decision_output``,
       ``tb_core_vectors`` and ``tb_core_top``: calibration extremes, refused
       table writes and a switch in the ``frame_start`` cycle, merge, sort
       and trigger against a reference, groups 9 to 14 cycles apart, the
       decision in its crossing across drifting clock phases, late and
       unstamped decisions, a full FIFO, core and bx resets with a decision
       waiting, the accept latency of configuration (46) and its range,
       and the 28 committed model frames through ``core_top`` with the seed
       unit and the engines, its trigger conditions read back
     - exists
     - p
   * - ``lint-evb``, ``unit-evb``, ``synth-evb``
     - ``tb_event_buffer`` in Verilator and Icarus with the decision output
       between the core and bx parts: the accept latency read as 46 after
       configuration and used without a write, 16 full slots read back word
       by word,
       busy, windows and unmatched accepts, a latency cut with a window open,
       two windows that end in one crossing, late and unstamped decisions, a
       fifth decision refused by a full decision FIFO, a bx reset started in
       each core cycle from 4 before a decision write to 4 after it, each
       domain reset in each slot state, a core reset with the core clock
       stopped while sys holds 14 slots and reads one of them, a one-cycle
       sys reset in that state, a core reset and a one-cycle sys reset
       started in each core cycle from 0 to 12 after an accept verdict, and
       the protocol model's event buffer cases. Monitors fail any write of
       core into a slot that sys holds. ``synth-evb`` requires 28 block
       RAMs.
     - exists
     - r, s, t, y
   * - ``unit-sys``
     - ``tb_bridge``, ``tb_bridge_resets``, ``tb_event_counters``,
       ``tb_sys_top`` and ``tb_rgmii_io`` in Verilator and Icarus: bridges
       with the target in reset, the event counter RAM against a count of every event with
       register reads among them, a reset of bx, core,
       sclk_l and sclk_r in every sys cycle of a read and of a write, an
       access in the first ready cycle, a stopped target clock, the transport over UDP with request 41 resent and its
       stale copy refused, a second host, malformed requests, ARP replies
       checked field by field, every reply's IPv4 and UDP headers and
       checksums, datagrams with a bad IPv4 or UDP checksum, options, a
       fragment, a wrong port, address or MAC address dropped and counted,
       every event counter read over the bus, readout packets through the
       readout port with their checksums, every buffer full, the extension
       bus, soft resets of each domain,
       bunch-clock loss and return, a sys reset with a retry under the old
       session and a lock loss of each bunch PLL alone. The lock-loss
       counters must count each PLL alone, and the reset counters must match
       the resets of each domain that the testbench sees. Beside readout that
       always waits, a host polling 64 reads back to back may take at most an
       eighth of the line plus one reply, each reply starting within 6,174
       cycles, and a register read among ARP requests every 4 us must start
       within 4,776 cycles. A map-sized packet behind a jet-sized one must
       follow after the 12-byte gap alone. The reply to an address write
       must leave from the old address, a retry to the new address must get
       the stored reply, and readout packets around an address write must
       carry checksums over the address in their own header. The RGMII
       receive delays must reach every tap they are set to, and must receive
       at exactly the taps that the budget gives at its setup and hold
       corners, and a new tap must return unless a good frame confirms it.
     - exists
     - 7, q, u, v, w
   * - ``lint-readout``, ``unit-readout``, ``unit-readout-faults``
     - ``tb_readout`` in Verilator and Icarus with a model of the event
       buffer's sys side: every packet byte by byte, the map parts across the
       pairs of map words, map dividers 10, 1, 0 and 3, readout disabled,
       a sys reset in a map packet with an access in the first cycle after
       it, back-pressure, the take and release handshake and the counters.
       ``unit-readout-faults`` plants 10 faults, each of which must fail its
       own check.
     - exists
     -
   * - ``unit-flash``
     - ``tb_flash`` in Verilator, after checking that ``tests/cases/flash``
       matches its generator: read, status read, erase, program and read
       back, the CRC of a region, refusal of erase and program in the golden
       region and the jump table with nothing on the pins, commands and
       buffer access while busy, a flash without WEL and one that stays busy,
       a sys reset during an erase, and the update procedure cut during the
       erase, in mid-program, before and during the last page (golden image
       booted) and complete (new primary booted)
     - exists
     -
   * - ``flash-image-test``
     - the flash image step of ``make full`` (``ecpmulti`` and the layout
       check) on a small image, and the check failing on a jump table that
       names the wrong address
     - exists
     -
   * - ``unit-top``
     - ``tb_jet_top`` in Icarus: every domain released, known levels on the
       output pins, the phases of ``bx_quarter_clk`` and ``sys90_clk``, an
       ARP request and register requests over UDP through the RGMII pins, one
       register in each domain, a soft reset of core, sclk_l and sclk_r
       after which the settings written to core and to both sides read back
       as written, every reset tree of the image checked where it is built,
       and the extension bus answering with an error. It sends no lane
       traffic.
     - exists
     - x
   * - ``synth``, ``pack``
     - Yosys ``synth_ecp5 -nowidelut`` on the whole design, then
       ``nextpnr-ecp5 --pack-only`` with the real pins. The packer reports
       the use of each cell type but does not fail when the design does not
       fit the device.
     - exists
     -
   * - ``reset-tree-test``
     - ``tb_reset_tree`` in Verilator and Icarus on a tree of each size and
       clock of the image (sys 12 branches, core 12 and 1, a lane side 5 and
       1): every branch asserted at once, including in the cycle in which
       only its first register has released, and every branch released
       exactly two edges after the root. ``tb_reset_tree`` and ``tb_jet_top``
       must both fail on a tree whose second register lacks its asynchronous
       set.
     - exists
     -
   * - ``reset-users``
     - the users of every reset root and tree branch in the synthesized
       image. A root that feeds more than its tree's first registers, a
       missing branch or a missing net fails it.
     - exists
     -
   * - ``async-inputs``
     - every synchronizer input and every asynchronous reset or
       clock-control input of the synthesized image driven straight from a
       flip-flop in the right clock, or tied (specification, section
       Clocks). ``async-inputs-test`` runs the check on a small design, which
       must pass, and on six faulty copies of it, a clock table without one
       of its clocks and a missing netlist, each of which must fail.
     - exists
     -
   * - ``sim-build``, ``sim-short``
     - the top-level testbench on every ``tests/cases/top/short_*.scn``,
       listed below
     - exists
     -
   * - ``sim-host-test``
     - the host of the top-level testbench on datagrams built from the
       model: ARP, register replies in UDP, and every readout field, with
       18 planted errors each caught by its message
     - exists
     - 3, 5
   * - ``sim-four-state``
     - ``tb_four_state`` in Icarus on the whole image from power-up, with
       every design register unknown until its reset: the clocks started
       at the pins, all 32 lanes trained on frames sent at the pins,
       requests over RGMII, accepts, and four decisions at the pins with
       every lane up. No X or Z is allowed on the RGMII transmit, MDC and
       flash pins from the release of sys, on the decision pins from the
       release of bx, or on 44 handshake and control signals inside from
       the release of the last domain. The run on ``961069c`` passed in
       59 s (record Four-state power-up run).
     - exists
     -
   * - ``sim-netlist-models``
     - the block RAM and multiplier models of the netlist run against the
       RTL of ``tests/cases/netlist/model_check.sv`` after ``synth_ecp5``:
       1K x 18 with byte enables and synchronous or asynchronous read
       reset, 512 x 36 with four byte enables, 4K x 4, a read of the word
       being written, and signed, unsigned and narrow products, compared at
       every clock edge over 40,000 cycles of two walking clocks. Four
       mutants of the models (wide byte enables reversed, synchronous reset
       dropped, signed operand taken as unsigned, a byte written without
       its enable) must each fail.
     - exists
     -

Top-level testbench
-------------------

The top-level testbench drives the lane pins from the encoder of the model
through the primitive models of the project, and drives the bunch clock,
the oscillator and the RGMII receive clock. It checks every lane error
mask, every raw column, every jet record and decision word, the stamp and
the crossing of every decision, the single-crossing rule, the late flag
from power-up, the schedule, the port during a bx reset, and each register
access during and after a reset. Each case is a scenario file in
``tests/cases/top`` written by ``tb/top/make_scenarios.py``. ``make sim-short`` runs the short scenarios in
CI, four at a time, and ``make sim-faults`` plants faults in the checkers of
the harness, each of which must make its run fail.

.. list-table::
   :header-rows: 1
   :widths: 28 44 14 14

   * - Scenario
     - What it adds to the common checks
     - Status
     - Review rows
   * - ``short_back_to_back``
     - generated frames back to back at 30 % occupancy
     - exists
     -
   * - ``short_max_occupancy``
     - generated frames at 50 %, the model's highest occupancy
     - exists
     - 1, 9
   * - ``short_isolated_seeds``
     - 14 and 16 isolated seeds in one sector, rising and falling zig-zag
       chains, towers shared between cones
     - exists
     - 1
   * - ``short_full_tables``
     - 56 isolated seeds, all 14 rounds on every engine
     - exists, fails
     - 1, i
   * - ``short_burst_early_sectors``
     - 56 isolated seeds with the 42 hardest in sectors 0 to 2
       (``burst_early_sectors.frames``)
     - exists, fails
     - 9d
   * - ``short_stall_lane_flag``
     - one seed at eta 20, phi 30, and lane 22 stalled for the deskew
       time-out after slot 65 in one frame and after slot 66 in another, so
       that the frame end comes after the settle
     - exists
     - 9a
   * - ``short_stall_stale_flag``
     - the same seed, a CRC error on lane 21 four frames before a frame whose
       end is late, with lane 2 stalled for 16 cycles and for 10 cycles,
       both beyond the deskew time-out of 6 cycles
     - exists
     - 9a
   * - ``short_stall_full_tables``
     - 56 seeds in every frame, one lane stalled for the time-out at slot 60
       in single frames and in three frames in a row, the schedule of the
       stalled frame and of the frames after it
     - exists, fails
     - 9c
   * - ``short_two_stalls``
     - two lanes that stop delivering at slots 30 and 50 of one frame, and
       at 40 and 58 with 56 seeds, each decision in its crossing and
       column 63 delayed by one deskew time-out at most
     - exists, fails
     - o
   * - ``short_stall_guard_band``
     - 56 seeds in every frame, the latest lane 1.2 bits before a crossing
       edge and then moved 1.5 bits later with a retrain, which keeps its
       stored latency, and a lane stalled for the time-out at slot 60, with
       the smallest decision slack at least 4.5 core cycles
     - exists, fails
     - n, 9c
   * - ``short_settle_late_sector``
     - the worst case of the schedule: 56 kept seeds, four seeds of sector 0
       pushed out by column 0, and the 14 seeds of sector 3 softest of the
       frame and all surviving, in four variants with deposits below the
       seed threshold in half the towers (``settle_late_sector.frames``).
       Each frame comes alone after 100 idle crossings, and the schedule
       figures and decision slack of every frame are printed.
     - exists, fails
     - 10a
   * - ``short_settle_late_burst``
     - 24 frames of the same pattern back to back, none lost
       (``SEED_LOST``, ``DECISION_LOST`` and ``MERGE_STATUS`` read 0), with
       the slack of every frame
     - exists, fails
     - 10b
   * - ``short_stall_then_full``
     - frames of the same pattern back to back with one lane stalled for
       the time-out at slot 60 and at slot 65, and a frame with full tables
       stalled at slot 60, each followed at once by a frame of the pattern.
       The run fails unless three frames reach column 63 while the engines
       still hold the stalled frame.
     - exists, fails
     - 9c, 10b
   * - ``short_context_wrap``
     - a candidate at eta 16 on phi 0 and on phi 63, each ranked below 14
       survivors inside its box across the phi wrap, ten of which share a
       tower with its cone, and a candidate at eta 0, phi 0 below 8
       survivors (``context_wrap.frames``)
     - exists
     - 10d
   * - ``short_stall_hold_timeout12``
     - the one-seed frame at a deskew time-out of 12 cycles, lane 22
       stalled for 16 cycles at slot 66 and at slot 67, and a frame without
       seeds stalled the same way, whose frame error bit the decision
       check covers. The run fails unless two frames with jets had their
       frame end after the first group of the settled seed stream.
     - exists
     - 9a, 10e
   * - ``short_stall_stale_timeout12``
     - the same time-out, with a CRC error on lane 21 four frames before
       each frame whose lane 2 stalls for 16 cycles at slot 66 or 67, so
       that a stale lane mask would set the lane flag
     - exists
     - 9a, 10e
   * - ``short_stall_after_stall``
     - 56 seeds, two lanes that stall at slots 60 and 67 of a frame, the
       second until after the next header, then two at slots 58 and 64 of
       the frame that follows, twice, column 63 of that frame within one
       time-out and 4 cycles, and ``DEC_LATE`` and the late flag at 0. It
       failed on ``d149a70`` (column 63 12.0 cycles late).
     - exists
     - aa
   * - ``short_stall_largest_timeout``
     - frames of the row 10a pattern at a deskew time-out of 12 cycles, the
       largest that the register takes, the last bit of every lane 0.8 of
       the way through its crossing, and one frame whose lanes stall at slot
       60 for 6 cycles and at slot 65 for the whole time-out, so that column
       63 comes at the bound of the pace. No decision may be late
       (``expect_late 0``), ``DEC_LATE`` reads 0 and every event buffer slot
       is free at the end. On the first build of the clustering the stalled
       frame's decision was late by 0.8 core cycles, and the run showed it
       dropped, flagged and counted.
     - exists
     - 11a
   * - ``short_seed_caps``
     - the column-cap case and a full sector table with a late hard seed
       (``late_hard_seed.frames``)
     - exists
     - 2
   * - ``short_cross_sector``
     - case a, and eta edges and plateaus with a lane down
     - exists
     - a
   * - ``short_crc_errors``, ``short_drift``, ``short_lane_phases``
     - CRC errors on some lanes, drifting lane delays, four lane phases
     - exists
     - 4
   * - ``short_lane_lost``, ``short_latest_lane_lost``
     - a lane that sends noise and retrains, and the same for the latest
       lane, 3 crossings behind the others, with no decision moving
     - exists
     - b
   * - ``short_lane_disable``
     - lanes disabled and enabled in mid-traffic
     - exists
     -
   * - ``short_lane_join_late``
     - lane 31, 4 crossings behind the others, trains last, then has CRC
       errors in the frames after a core reset, so that it has no stored
       latency in its first frames. It then retrains 3 crossings later, which
       replaces its latency, and joins 7 crossings late by both routes again
       with ``DESKEW_WINDOW`` at 20. Every decision must leave 96 crossings
       after the true last word of its frame.
     - exists
     - 11c
   * - ``short_bunch_mismatch``
     - lane 9 with a bunch counter 2 higher and a good CRC for two frames
     - exists
     - j
   * - ``short_bunch_mismatch_lowest``,
       ``short_bunch_mismatch_lowest_disabled``
     - in one frame the lowest lane in the frame, lane 0, and then lane 1
       with lane 0 disabled, carries a bunch counter 5 higher with a good
       CRC, and every event is read out. Only that lane may be flagged, the
       other lanes keep their towers, and the decision must leave in
       crossing *k* + 96 with the frame error bit and the frame's own bunch
       counter in its readout header
     - exists
     - j
   * - ``short_bunch_confirm_alone``,
       ``short_bunch_confirm_bit``
     - every lane stores a latency in four frames, then every lane but
       lane 26 is disabled, so that lane 26 alone forms the counter of each
       frame. It carries a counter 5 crossings ahead with a good CRC in two
       frames, or it receives its counter with bit 0 flipped in two frames,
       bit 2 in one and bit 11 in one (1 ahead, 4 and 2048 behind in this
       run), each with a CRC error. No lane confirms these counters, so
       each of these frames must be unstamped, with the stamp-valid bit
       clear at the frame end and at the output FIFO and no decision in any
       crossing, and must keep no latency. The clean frames after them must
       then be stamped in crossing *k* + 96 again, and ``DEC_UNSTAMPED``
       must count every decision written unstamped. On ``e950970`` these frames were
       stamped: the decisions left 5 and 1 crossings late, the one 4
       behind in its right crossing, and the one 2048 behind stayed at the
       head of the output FIFO, so that the next two decisions were missing.
     - exists
     - ab
   * - ``short_bunch_confirm_orbit``
     - lane 26 alone, as above, carries the counter 3564 with a good CRC in
       one frame and, after a clean frame, 4095 in 50 frames in a row, whose
       header crossings step through the whole orbit. A counter beyond the
       orbit gives no majority, so each of these frames must be unstamped
       with no decision in any crossing and keep nothing, and the clean frames after them must be stamped in
       crossing *k* + 96. On ``6ccdbfe`` the seven frames that arrived within
       the first 531 crossings of the orbit were stamped, and a wrong
       decision and three late flags followed.
     - exists
     - ab
   * - ``short_bunch_confirm_all``
     - every lane carries a counter 5 crossings ahead in one frame once the
       latencies are established, and again in the first frame after a
       write of ``DESKEW_LATENCY_CLEAR`` with the traffic off. The first
       frame must be unstamped and keep nothing. The second must be
       unstamped and replace the latencies, and so must the frame after it,
       on the right counter, before the next frame is stamped in crossing
       *k* + 96. On ``e950970`` the frame on the wrong counter after the
       latencies were established and the first frame on the right counter
       after the clear were stamped, both in their right crossing.
     - exists
     - ab
   * - ``short_bunch_confirm_moved``
     - every lane retrains one crossing later, with its delay moved while
       the traffic is off. No stored latency can tell this from a wrong
       counter, so exactly four frames with a majority must be written
       unstamped after the move, the fourth of which replaces the stored
       latencies, and the frames after it must be stamped in crossing
       *k* + 96 with no register written. After a write of
       ``DESKEW_LATENCY_CLEAR`` exactly one frame must be unstamped. On
       ``e950970`` the four frames were stamped one crossing later than
       before, in their right crossing. On the deskew of ``9d43db5``, which
       kept nothing in any unconfirmed frame once the latencies were
       established, every frame stayed unstamped until the clear.
     - exists
     - ab, ac
   * - ``short_bunch_relearn_offset``
     - the bunch counters of every lane move 300 crossings ahead between
       two back-to-back frames and stay there. Exactly four frames must be
       written unstamped, the fourth replacing the latencies, and the next
       20 frames must be stamped in crossing *k* + 96, as with the counters
       before the move. On the deskew of ``9d43db5`` every frame after the
       move stayed unstamped.
     - exists
     - ac
   * - ``short_bunch_relearn_jump``
     - every lane arrives one crossing and 3 bits later, loses alignment and
       is retrained through ``LANE_L_RETRAIN`` and ``LANE_R_RETRAIN``, and
       ``DESKEW_LATENCY_CLEAR`` is not written. The frames sent while the
       lanes train are not checked, but exactly four frames after the move
       must be written unstamped, and every checked frame after the fourth
       must be stamped in crossing *k* + 96, with 24 frames sent after the
       lanes are up. On the deskew of ``9d43db5`` every frame stayed
       unstamped.
     - exists
     - ac
   * - ``short_bunch_relearn_lanes``
     - lanes 0 to 15 alone store and establish latencies after a clear,
       then lanes 16 to 31 are enabled and lanes 0 to 15 disabled with the
       traffic off. The right lanes have no stored latency, so exactly four
       frames must be written unstamped once they carry the frames, and the
       frames after the fourth must be stamped in crossing *k* + 96. On the
       deskew of ``9d43db5`` every frame of the right lanes stayed
       unstamped.
     - exists
     - ac
   * - ``short_bunch_relearn_clear``
     - the first two frames after a clear carry a counter 300 crossings
       ahead on every lane, and the frames after them the right counter.
       The first must be unstamped, the second stamped in its right
       crossing by latencies measured against the same wrong counter, and
       exactly four frames on the right counter unstamped before the next
       is stamped in crossing *k* + 96. On the deskew of ``9d43db5`` every
       frame on the right counter stayed unstamped.
     - exists
     - ac
   * - ``short_bunch_relearn_three``
     - once the latencies are established, every lane carries the same
       wrong counter in three frames in a row, then three different wrong
       counters in a row, and each time the next right frame must be
       stamped at once. Then three wrong frames, a frame without a majority
       (lanes 0 to 15 five crossings ahead) and one more wrong frame, which
       is the fourth of its run because a frame without a majority neither
       adds to the run nor ends it. It must replace the latencies, so the
       next right frame must be unstamped as well. On the deskew of
       ``9d43db5`` that right frame was stamped.
     - exists
     - ac
   * - ``short_pll_sweep_a`` to ``_d``
     - right-PLL input delay 0, 1.3, 2.6 and 6.1 ns with each combination of
       divider start phases
     - exists
     - 4, c
   * - ``short_right_pll_steps``
     - right-PLL input delay stepped to 1.0, 2.5 and 4.2 ns in mid-traffic,
       each step with an sclk_r reset
     - exists
     - 4, c
   * - ``short_guard_band``
     - latest lane 0.5 bit after a crossing edge, four retrains, its delay
       moved 0.84 bit across the edge
     - exists
     - d, l
   * - ``short_two_windows``
     - latest lane with an eye that shows two windows one bit apart, four
       retrains onto alternate windows (bit slip 2 and 3)
     - exists
     - d, l
   * - ``short_skew_limit``
     - the right side 3.998 crossings behind the left, then lanes 0 and 31
       swapped
     - exists
     - 8
   * - ``short_skew_overlap``
     - lanes spread over 4 crossings, overlapping cones gathered in rounds 0
       and 2 of one engine in consecutive frames
     - exists
     - 8
   * - ``short_skew_beyond``
     - lanes 3 and 27 at 4.5 and 5.5 crossings (either outcome) and lane 14
       at 8.5 crossings, which must be missing from every frame
     - exists
     - m
   * - ``short_skew_late_stall``
     - the right side 3.998 crossings behind the left, a time-out of 12
       cycles refused, two right-side lanes that stall at slots 60 and 67 of
       four frames in a row, and both lane overflow registers at 0. It failed
       on ``d149a70``, where every lane FIFO overflowed.
     - exists
     - z
   * - ``short_idle_rotations``
     - frames full of idle rotations
     - exists
     - 6, k
   * - ``short_clock_return``
     - idle rotations, the bunch clock stopped for 4 us in the crossing of a
       decision, the port at ``0x0000`` without a clock, an access during
       the loss and one in the first cycle after it, the lane settings read
       back in the first cycle after it and no setting written again
     - exists
     - 6, f, x
   * - ``short_clock_loss``
     - idle rotations and the register transport in UDP before, during and
       after an 80 us loss that starts in the crossing of a decision, with
       busy forced on. During the loss: ``SYS_CLOCK_STATUS`` with the clock
       absent, both PLLs unlocked and the loss and lock-loss flags set,
       ``SYS_LOSS_COUNT`` 1, every bunch domain in reset, bx, core, sclk_l
       and sclk_r registers refused, ``SYS_BUNCH_FREQ`` and
       ``SYS_CORE_FREQ`` 0 after two monitor windows, the flags cleared by
       ``SYS_CLOCK_CLEAR``, sys registers written and read, and the pins at
       ``0x0000`` twice. After it: the PLLs locked, one lock loss of each
       PLL and one reset of each bunch domain counted, every lane retrained
       with no retrain write (only the scan registers are written again,
       with the values they keep), every setting read back, and decisions
       exactly 96 crossings after their frames
     - exists
     - 6, f, p
   * - ``short_lane_settings_loss``
     - lanes 5 and 22 disabled, two CRC errors counted on lane 3, then a
       20 us loss with no write after it. The enabled lanes must be up
       within 400 us of the release on the kept scan (the reset scan takes
       about 3 ms), lanes 5 and 22 must stay down and flagged in every
       frame, every setting, lane enable bits and scan registers included,
       must read back as written, and the CRC count of lane 3 must read 0
     - exists
     - x
   * - ``short_loss_readout``
     - three events accepted in the 8 us before a 120 us loss, all of which
       must be read out while the clock is away
     - exists
     - y
   * - ``short_settings_clock_stop``, ``short_settings_reset_core``,
       ``short_settings_reset_bx``
     - calibration buffer 1 active, the trigger conditions, a seed threshold
       of 30, a deskew window of 13 and an accept latency of 100, then a
       1 us clock stop, a core reset alone or a bx reset alone with no write
       of a setting afterwards (the clock stop writes the scan registers
       only). Every setting is read back and compared with the value
       written, decisions are compared with the model, and accepts at a
       latency of 100 are read out.
     - exists
     - p
   * - ``short_reset_bx``
     - a soft reset of bx alone in mid-traffic
     - exists
     - 4, h
   * - ``short_reset_core``, ``short_reset_sys_rx``
     - a soft reset of core, with only the seed threshold written in the
       first cycle after it, and of sys and rx, in mid-traffic
     - exists
     - p
   * - ``short_reset_sclk_l``, ``short_reset_sclk_r``
     - a soft reset of one lane side in mid-traffic, the scan settings and
       enable bits read back after it and not written, decisions in place
     - exists
     - 4, x
   * - ``short_calibration_switch``
     - a seeded table loaded and switched in mid-traffic, writes to the
       active buffer and to the buffer being switched in refused
     - exists
     -
   * - ``short_ethernet_registers``
     - the register bus over RGMII: the session learned from a stale reply,
       a replay, a late copy answered stale, a core register through its
       bridge, a bus error, a new session after a sys reset, all in UDP
       datagrams to port 50001
     - exists
     - 7
   * - ``short_accepts``
     - accepts at 200 kHz on the accept pin with readout disabled, then
       accepts in the window, one crossing after it and in a crossing
       without a decision, the board's count of accept edges against the
       accepts driven
     - exists
     -
   * - ``short_udp_registers``
     - ARP, then the register transport in UDP to port 50001: the session
       learned from a stale reply, a replay, a late copy answered stale, a
       bus error, and a new session after a sys reset
     - exists
     - 7
   * - ``short_pulse_register_reads``
     - a read over UDP of every W1P register of the register files, listed
       from them when the scenarios are written, each answered with status 0
       and data 0
     - exists, fails
     -
   * - ``short_readout``
     - the accept latency read as 46 after configuration, then accepts at
       it at 150 kHz with a map for every second event and every write of a
       setting refused by the testbench, every readout datagram against the
       model
     - exists
     - p
   * - ``short_readout_full``
     - 56 seeds in every frame and every decision accepted with four map
       parts, which fills all 16 slots and raises busy, no accept of a
       decision driven with busy, every accepted event read out
     - exists
     - 3, 5
   * - ``short_heavy_after_light``
     - frames of 64 isolated seeds (a peak every 4 phi and every 8 eta, odd
       columns 4 rows down), which give 56 jets after the sector caps, before
       and after frames of one jet, back to back. Every decision without
       busy is accepted, maps are off and the busy threshold is 1, so that
       each of the 16 slots is used several times. Every jet packet must
       carry all its records and its own count, stamp and flags, and no
       frame may find the buffer full
     - exists, fails
     - 3
   * - ``short_accept_window``
     - accepts one crossing before the window, in it, one crossing after it
       and in a crossing without a decision, of which only those in the
       window are read out
     - exists
     -
   * - ``short_readout_polling``
     - a host that polls 64 reads of ``SYS_ID`` back to back, every read
       checked and every reply within 60 us of its request, beside 56 jets
       at 100 kHz of accepts with a map for every tenth event. It reports
       the accept rate, the busy fraction, the share of the line of each
       source and the idle time between a jet frame and its first map part.
     - exists, fails
     - q
   * - ``short_readout_arp``
     - an ARP request every 4 us while every decision without busy is
       accepted, so that readout always waits, and one register read among
       them, whose reply must begin within 40 us of the request
     - exists, fails
     - w
   * - ``short_flash_update``
     - the flash controller commanded over UDP beside accepts at 100 kHz
       and their readout, against the project's flash model on the flash
       pins: a status read, an erase of sector 0, three pages programmed
       last first, the erase request sent again after them and answered
       stale, the pages read back and the CRC of the first 1 KB compared
       with the host's own CRC-32. Then an erase and a program in the golden
       region and in the jump table and a CRC past the top of the flash,
       each answered with ``reg_err`` and the refused bit and without one
       selection of the flash. At the end every page of the model must equal
       the host's image of the flash. The run fails on a wrong expected CRC
       and on an executed copy of the erase (planted faults ``flash_crc``
       and ``flash_late_erase``), and on a controller without the region
       check or one that refuses only the golden region
       (``make sim-flash-mutants``).
     - exists
     - 7
   * - an accept for a frame without a slot, and the counters of lost,
       unmatched and unsent accepts
     - counters and readout as in the interface table
     - planned
     -
   * - the event buffer cases of the protocol models (EB-split-window,
       EB-readout-order, EB-core-reset-queued, EB-core-reset-readout,
       EB-sys-reset, EB-sys-reset-in-core-reset, EB-handover-in-core-reset,
       EB-bx-reset, EB-bx-keeps-window, EB-decision-during-bx-reset,
       EB-write-address, EB-refused-decision)
     - the expected results given with each case in
       `Protocol models <protocol_models.rst>`_, in ``unit-evb``
     - exists
     - y

A lane stall is made by hiding the lane FIFO from the deskew from a chosen
slot of one frame for a number of core cycles. This is how a lane that stops
delivering while it is up looks to the deskew, and the harness expects the
lane to leave the frame when the stall is the deskew time-out plus 4 cycles or
longer and to stay in it at the time-out less 3 cycles or shorter.

The harness fails a frame whose decision slack is below 4.5 core cycles, the
bound of the specification (section Verification of the latency). Its schedule
limit is the specification's 180 cycles from column 63 of a frame to its
decision entry, for every frame, including the frames after a stall
(sections Schedule and Frame pace). It also fails a jet record that enters the
merge before the frame end of its frame.

The scenarios that fail on the first build of the clustering only because of
that limit are listed in ``tb/top/known_misses.txt`` with their figures. In
``make sim-short`` on ``8359aae`` the first build entered the decision 181
cycles after column 63 with full tables and 182 for every frame of row 10a,
alone or back to back, with a slack of 17.2 core cycles. A frame of that
pattern after a stalled frame took up to 188 cycles (slack 11.2), and the
three frames after it stayed at that figure. No other check failed, and the
other 47 scenarios passed. With a time-out of 12 cycles the frame end of a
stalled one-seed frame came 16 and 17 cycles after column 63, and its jet 34
and 35.

The host for the event buffer and the readout is in the harness, behind
scenario steps that today's scenarios do not use: ARP and the register
transport in UDP, an accept generator that honours busy, and a readout
checker that compares every jet packet and map part with the model, field by
field. ``sim-host-test`` checks the host and the checker on datagrams built
from the model, with 18 planted errors. Bit 15 (busy) of the decision word is
compared only through the readout packets. The board's crossing count is
learned from the stamp of the first jet packet after a bx reset that agrees
with the model in every other field, and the stamps of the packets before it
are checked once it is known, so a packet that carries the stamp of an older
event never sets it.

``make coverage`` runs the short scenarios with Verilator's line coverage
and fails when the testbench covers less than 90 % of the RTL's lines. On
``a7bf135`` it covered 5,001 of 5,255 lines, 95.2 %, and 8 of the 48 files
with line points stay below 90 % (record Line coverage). Most of their
missing lines are register reads and error answers that only the unit
testbenches reach. One gap matters more: the engines' hold of a settled
frame whose lane mask is still missing never ran, not even in
``short_stall_lane_flag`` and ``short_stall_stale_flag``. At a deskew time-out
of 12 cycles ``short_stall_hold_timeout12`` and ``short_stall_stale_timeout12``
bring the frame end 16 and 17 cycles after column 63 and so reach it, but the
coverage has not been measured again with them. The flash
controller reaches 96.5 % of its lines through ``short_flash_update``, and
its failed ends are left to ``unit-flash``. The four-state run is
``sim-four-state`` in the table above. The smoke test on the synthesized
netlist is ``make sim-netlist``, below.

On the netlist the testbench runs in a pins-only mode, because the netlist
keeps no internal names. Every register access travels over RGMII, and a
frame's expectation is formed from what was sent, with the lane error mask
that the scenario implies. The decision word, its crossing and the
single-crossing rule are checked at the pins, the towers, jets and header
fields through the readout datagrams, and the late flag through ``DEC_STATUS``
and ``DEC_LATE`` at the end. The lane error masks, the column stream, the
jets into the merge, the decision FIFO schedule and slack, and the domain
resets are not observed, and a scenario with a ``pll_delay``, ``divider``,
``eye``, ``stall``, ``reset`` or ``stop_clock`` step is refused. Of the 43 short
scenarios, 24 are accepted.

Unit tests still planned
------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 42 18

   * - Test
     - Checks
     - Review rows
   * - lane unit test with an eye that shows two windows one bit apart
     - the stamp after repeated retrains (covered at the top level by
       ``short_two_windows``)
     - d
   * - lane unit test with one lane far ahead of the others
     - the majority rule of the deskew window
     -

Long runs and model checks
--------------------------

These run outside CI. A release needs each of them from a clean checkout.

.. list-table::
   :header-rows: 1
   :widths: 24 48 12 16

   * - Run
     - Checks
     - Status
     - Review rows
   * - ``make sim-long``
     - 11,200 back-to-back frames (20.1 ms) on all 32 lanes at 50 %
       occupancy, accepts at 100 kHz with a map for every tenth event and a
       host that polls 64 reads back to back, jets, decisions, latency,
       every readout packet and every poll reply checked. It reports the
       rates at the pins, accepted events not read out, the busy fraction,
       the smallest slack, the Ethernet load against the 70.5 % of the
       specification, the share of the line of each source, the reply times,
       the idle time between a jet frame and its first map part and the wall
       time (record Long top-level simulation)
     - exists, passes
     - 1, 9, q
   * - ``make sim-loss``
     - ``long_clock_loss``: a 300 us loss of the bunch clock that starts in the
       crossing of a decision, with every register access in UDP from
       before the loss to the end, the checks of ``short_clock_loss``
       during and after it, the events accepted before the loss read out
       during it, and no write at all from the stop until decisions are
       checked again, so the lanes train on the scan settings that they
       kept. The run on ``d53f5db`` is recorded in the run record
       Bunch-clock loss, and the run on ``755bcd9`` in the run record Lane
       settings and accept latency after configuration.
     - exists, passes
     - p, x, y
   * - ``make sim-faults``
     - 26 planted checker faults, each caught by its expected message
     - exists
     -
   * - ``make sim-flash-mutants``
     - ``short_flash_update`` on the testbench built with the
       ``no_region_check`` and ``golden_only`` controllers of
       ``tb/unit/flash/flash_mutants.py``, each of which must fail
     - exists
     -
   * - ``make coverage``
     - the 51 short scenarios with line coverage, every RTL file tabled,
       failing below 90 % in total. 95.2 % on ``a7bf135``.
     - exists, passes
     -
   * - ``make sim-four-state-planted``
     - ``tb_four_state`` on a copy of the top level whose MDC comes from a
       register without reset, and on a board without a bunch clock, both
       of which must fail
     - exists, passes
     -
   * - ``make sim-netlist``
     - ``short_readout`` and ``short_back_to_back`` on the netlist of
       ``make synth``, with Yosys's ECP5 cell models and the shipping reset
       and monitor values, in the pins-only mode. The run on ``ee1cfd6``
       checked 54 frames, 54 decisions 96 crossings after their frames and 4
       readout events, 2 of them with maps (record Netlist smoke test). It
       is a zero-delay simulation, so it checks the logic of the netlist and
       not its timing.
     - exists, passes
     -
   * - ``make sim-netlist-fault``
     - ``short_readout`` on a netlist whose decision bit 9 is stuck at 0 in
       its output register, and on the good netlist with lane 7 expected in
       error, each of which must fail with a wrong decision at the pins
     - exists, passes
     -
   * - ``make model-efficiency``
     - clustering efficiency against ideal cones, and the adopted result
       equal to the sequential one in every frame
     - exists
     - 9
   * - ``make model``
     - Murphi models of the register transport and of event buffer slot
       ownership, each planted fault caught by its property
     - exists
     - 7, r
   * - ``make mutant-deskew-pace``, ``make mutant-deskew-carry``,
       ``make mutant-deskew-stamp``, ``make mutant-deskew-bunch``,
       ``make mutant-deskew-confirm``
     - ``tb_lane`` on copies of the deskew without the pace rule, with the
       pace restarted at every frame, stamping from the stored latencies
       alone, with four faults of the bunch-counter rule (a frame
       without a majority that keeps its latencies or is stamped, a counter
       bit set by exactly half of the lanes, slot 1 leaving a cycle late),
       and with twelve faults of its confirmation (an unconfirmed frame that
       is stamped, one that keeps its measurements early in a run once the
       latencies are established, a replacing frame that keeps nothing or
       leaves the lanes that it does not measure their latencies, a
       confirmation range of a whole crossing, a counter beyond the orbit
       taken as a majority, a run that never replaces or replaces at its
       second frame, a confirmed frame that does not end the run, a
       replacing frame that leaves the latencies established, a frame
       without a majority that adds to the run or ends it), each of which
       must fail on the check named in the target
     - exists
     - j, ab, ac
   * - ``make mutants-evb``
     - 23 faults planted in copies of the event buffer and the decision
       output, each failing ``tb_event_buffer``
     - exists
     - r, t
   * - ``make transport-faults``
     - 14 faults planted in a copy of the transport reference, each caught
     - exists
     - 7
   * - ``make unit-cone-seed``
     - the seed unit and the engines together on the cone vector sets
     - exists
     - 9
   * - ``make smoke-top``
     - ``tb_jet_top`` in Verilator
     - exists, no run record
     -
   * - ``make unit-flash-icarus``
     - ``tb_flash`` in Icarus
     - exists
     -
   * - ``make mutants-flash``
     - 19 faults planted in the flash controller and three bad inputs of
       ``tb_flash`` (boot CRC not checked, golden or old primary image
       damaged), each run failing, and every check of ``tb_flash`` failing in
       at least one of them
     - exists
     -

Timing, crossings and build
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 24 48 12 16

   * - Run
     - Checks
     - Status
     - Review rows
   * - ``make ooc-lane``, ``ooc-cone``, ``ooc-cone-engine``, ``ooc-core``,
       ``ooc-sys``, ``ooc-flash``
     - out-of-context place and route, core units at 120 MHz, sclk units at
       160 MHz, sys at 166 MHz
     - exists
     -
   * - ``make ooc-seed``
     - the seed unit at 120 MHz out of context on placer seeds 1 and 2. It
       reaches 104.99 and 98.63 MHz routed on ``ba9c1fa``.
     - exists, fails
     -
   * - ``make full``, ``make full-seeds``
     - all clocks met, hold too, on the committed seed and on at least one
       of three others, all four reported side by side. ``make full``
       reports setup and hold per clock and fails on a log without a timing
       report. On seed 3 before the sys reset tree every clock routes without
       a hold violation, with core at 56.64 MHz, sclk_l at 100.27 MHz,
       sclk_r at 109.19 MHz and sys at 117.90 MHz.
     - run, fails
     -
   * - ``make hold-check``
     - nextpnr's hold analysis runs on the LFE5U-85F and prints its hold
       section on a design with a LUT-delayed clock, and the timing summary
       fails on it
     - passes
     -
   * - crossing report (``scripts/crossing_report.py``)
     - each clock crossing listed, synchronized, and its routed delay
       bounded, with the routed skew of ``bx_count`` and both strobes into
       each side below 2 ns. Where a bound is shorter than the destination
       period the routed clock arrivals at both ends are added. ``make full``
       runs it on the routed design, and ``make flow-check`` shows it failing
       on a bound below the clock-corrected delay. On the routed seed 3 image
       every crossing is within its bound.
     - passes on seed 3
     - 4, c
   * - synthesis report with the event buffer
     - block RAM count, with four block RAMs for the jet lists
     - planned
     - 3
   * - planted bugs
     - CI plants at least three bugs, one in the constraints or flow
       settings, and fails unless its checks catch each
     - planned
     -
