Calibration, merge and decision output
======================================

The core assembly (``core_top``) takes the deskewed slots of each frame,
calibrates them into the column stream, and passes the stream to the seed
unit and the cone engines. The merge scales, sorts and triggers on the jets
that the engines return, and writes one decision entry per frame towards the
bx domain. There, ``decision_output`` holds each decision in a dual-clock FIFO
and drives it at the decision pins in crossing *stamp* + 96. A register
decoder in ``core_top`` serves the core addresses ``0x1000`` to ``0x2FFF``.

Every unit except the bx half of ``decision_output`` runs on the core clock
and is reset by the core reset through its own branch of the core reset tree
in ``jet_top``, except the settings registers, which keep their values
(specification, section Settings). ``core_top`` takes the branches at its ports.

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Port of ``core_top``
     - Branch
     - Resets
   * - ``calibration_rst``
     - 3
     - ``tower_calibration``
   * - ``seed_rst``
     - 4
     - ``seed_unit``
   * - ``engine_rst[3:0]``
     - 5 to 8
     - cone engine *s* and its tower store (``engine_rst[s]`` at
       ``cone_engines``)
   * - ``control_rst``
     - 9
     - the round controller and status registers of ``cone_engines``
   * - ``rst``
     - 10
     - ``jet_merge`` and ``core_registers``, and in ``jet_top`` the core side
       of ``decision_output``

Every branch releases two core cycles after ``rst_core``, in the same cycle
for all of them, so no unit leaves reset before another. The unit
testbenches drive every port from one reset.

Calibration
-----------

``tower_calibration`` turns each tower slot (slots 2 to 65) into one column of
32 calibrated towers. The column leaves 5 core cycles after its slot, as
shown below.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Cycle
     - Step
   * - 0
     - ``slot_valid`` with the slot at the input
   * - 1
     - input register, table address to both RAM ports
   * - 2
     - table entries out of the RAMs, registered with the raw words
   * - 3
     - pedestal subtracted and clipped at zero, mask applied
   * - 4
     - product with the gain, one MULT18X18D per lane
   * - 5
     - ``col_valid``, ``col_et`` = product >> 5, ``col_raw``

The valid that registers the table entries and raw words in cycle 2, and
the one that loads ``col_raw`` for cycle 5, are kept in eight copies each,
one per group of four lanes. ``col_valid`` has four more copies for the
cone engines (``engine_col_valid``) and one for the seed finder
(``finder_col_valid``), asserted in the same cycle. ``core_top`` drives the
event buffer from ``col_valid`` itself. All copies carry ``keep`` so that
synthesis does not merge them. They split nets of 961 and 1,130 users that
spanned the calibration row and the die in the sign-off run of the whole
image.

Each of the 16 block RAMs serves one lane pair. It holds 256 entries at
``{lane[0], buffer, tower[5:0]}``. Port B reads the odd lane in every tower
cycle. Port A reads the even lane in a tower cycle and serves the register
bus in every other cycle, so a host access waits at most one cycle. A table
read is answered 4 cycles after the request and a write 2 cycles after it.

``frame_start`` is asserted in the cycle after the bunch-counter slot is
registered, with ``frame_slot`` (0 to 3, round robin from 0 after reset) and
``frame_bunch``. The buffer used by the frame is decided at the end of that
cycle. A switch request that reaches the calibration in the ``frame_start``
cycle or earlier therefore applies to that frame, and the first tower is read
two cycles later at the earliest. ``frame_end`` follows column 63 by at least
4 cycles and carries the multiplicity, the lane error mask, the stamp, the
stamp-valid flag and the bunch-counter mismatch flag. ``frame_slot`` holds its
value from ``frame_start`` until the next ``frame_start``.

The bunch counter and the multiplicity are taken as the OR of the word over
all 32 lanes. The deskew gives the bunch counter of the frame in the word of
lane 0 of slot 1 and zeros for every other lane, so the OR is the bunch
counter of the frame, formed as the specification requires (section Lane
errors). A lane with another bunch counter therefore cannot change the bunch
counter of the frame, and the deskew sets the mismatch flag for it. A lane that is down delivers zeros,
so the multiplicity is the OR over the lanes that are up.

Merge, scale, sort and trigger
------------------------------

``jet_merge`` takes the jet records of the four engines with
``jet_valid[3:0]``, and ``frame_done`` with the frame slot. The engines run
their rounds independently, so records of different engines come in any
cycle, and each engine gives at most one record every 9 cycles. The frame's
overflow flag, error flag and stamp are taken in the ``frame_done`` cycle,
and ``core_top`` supplies them from its per-slot store. The records of one
cycle pass through three register stages (capture, energy-scale lookup with
the clamp at 262,143, and four multipliers), then wait in the batch, which
keeps one pending record per engine. A new record joins the records still
pending, and the batch gives one record every second cycle to the sorter and
to the trigger sums.

The sorter ranks each jet by the number of higher keys among the jets of the
frame before it, and keeps the sorted list as the arrival indices of the
jets. The keys stay in a ring of 56 entries that turns by one entry with each
jet, the new key entering at entry 0, so that no key moves through a
multiplexer. 28 comparators sit on the even entries. They compare the new key
with the even entries in the first cycle and, after the turn, with the odd
ones in the second, which is why the batch gives a jet at most every second
cycle. The steps of a jet picked in cycle *t* are shown below.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Cycle
     - Step
   * - *t*
     - pick from the batch, record written to the block RAM
   * - *t* + 1
     - key compared with the even entries, ring turned and the key written
       to entry 0, trigger sums updated
   * - *t* + 2
     - key compared with the former odd entries, first half counted
   * - *t* + 3
     - second half counted on top of the first, giving the rank
   * - *t* + 4
     - index written at the rank, the indices below it moved down by one

The last jet of a frame can still be in cycle *t* + 3 or *t* + 4 when the list
is kept, so its rank and index are kept beside the list. A read applies them
and takes an entry below that rank from one place higher in the kept list.
Jets after the 56th of a frame, which only an overrun can bring, are ranked
against the first 56 only.

A record waits at most 7 cycles in the batch, because four records pending
at once leave within four picks, before any engine can give its next. A
record that arrives while the record of the same engine is still pending
overwrites it, and ``overrun`` is pulsed and held in ``MERGE_STATUS``.
Records of different engines in consecutive cycles, or in the same cycle, are
no overrun. The first record of a frame comes at least 15 cycles after
``frame_done`` of the frame before (Gather in the specification), long after
that frame has left the batch.

A frame without records whose last group and ``frame_end`` have come is
finished in the engines as soon as ``frame_done`` of the frame before has been
given, so its own ``frame_done`` can follow two cycles later, while records of
the frame before still wait in the batch. Its ``frame_done`` and frame
information then wait in a register of their own until the frame before is
closed, and the two decision entries come in consecutive cycles. A third
``frame_done`` before the frame before is closed is an overrun.

``frame_done`` comes at least one cycle after the last record of its frame.
The decision entry (``decision_valid`` with the 15 lower decision bits, the
stamp and the stamp-valid flag) is then written 8 cycles after the last
record when one record is pending, and at most 14 cycles after it when all
four engines give their last records in the same cycle. ``tb_jet_merge``
measures both cases with ``frame_done`` one cycle after the last record. The
trigger sums and the jet count are updated as each jet is inserted, so the
decision needs no pass over the sorted list.

The energy scale sits in distributed RAM, one copy per engine and one for the
register bus. It is 4096 after configuration and keeps its contents through a
core reset. A write to the energy scale, a trigger condition or the jet count
threshold takes effect for the next jet inserted, so a frame in progress can
see both values.

Sorted jet list
~~~~~~~~~~~~~~~

The merge keeps the sorted list of the last four frames for the event buffer.
``list_ready`` is pulsed with ``decision_valid`` and names the frame slot in
``list_ready_slot``. ``list_length[6f +: 6]`` gives the number of jets of
frame slot *f*. To read entry *i* of frame slot *f*, drive ``list_slot`` = *f*
and ``list_index`` = *i*, and ``list_data`` shows ``{scaled_et[15:0],
record[63:0]}`` two cycles later. Entry 0 has the highest key
``{scaled_et, ~eta, ~phi}``. A list stays readable until the next frame with
the same frame slot finishes, which is at least three frames later. An index
at or beyond the frame's length returns no defined record.

Decision output
---------------

The decision FIFO holds four entries of ``{tag[4:0], decision[14:0],
stamp[11:0], stamp_valid}``, where the tag ``{stored, slot[3:0]}`` names the
event buffer slot of the frame. A decision is taken when the FIFO is neither
full nor in reset and ``decision_hold`` from the event buffer is low, and
``decision_taken`` shows it in the same cycle. Its pointers cross in Gray code through two flip-flops on each
side. Either domain's reset clears both sides. ``fifo_reset_request``, a
register in sys that is set while core or bx is requested to reset, asserts
a reset synchronizer in each domain, and each side leaves reset on its own
clock.

The release logic compares the head of the FIFO with the crossing count in
every bx cycle. With *D* = 2 (the release register and the ODDRX1F register),
the head is taken when ``bx_count`` = *stamp* + 96 - *D* (modulo 3564), so the
pins change at the bx edge that starts crossing *stamp* + 96. The head is
dropped without being driven in two cases.

* Late. The distance ``(stamp + 96 - D - bx_count) mod 3564`` is 1782 or more,
  so the crossing has passed. ``late`` is pulsed, ``DEC_LATE`` counts it and
  the late sticky bit is set.
* Unstamped. The stamp-valid flag is clear. ``DEC_UNSTAMPED`` counts it and
  the unstamped sticky bit is set.

A bx reset alone restarts the crossing count, but frames already stamped in
the core still carry stamps of the count before the reset, and such a frame
would be driven in a wrong crossing or flagged late. The write side clears
the stamp-valid flag of every decision it takes from a bx reset up to and
including the first decision that comes in unstamped. That decision belongs
to the first frame that the deskew read after the reset, because the bx reset
clears the stored latencies and the deskew gives no valid stamp to a frame
whose read overlaps ``latency_clear``. Every frame stamped before the reset is
thus counted in ``DEC_UNSTAMPED`` and never driven. The rule does not apply
after a core reset alone, which empties the core of frames. A decision that
is refused because the FIFO is in reset does not end the rule.

A decision crosses the FIFO in at most 3 bx cycles, so it must be written at
least 5 crossings before its decision crossing to be driven.

Each decision taken from the FIFO is reported to the event buffer in bx.
``driven_valid`` with ``driven_tag`` and ``driven_word[15:0]`` comes in the
cycle in which the word enters the release register, one crossing before the
pins show it, and ``driven_word`` is the word as the pins show it, busy
included. ``dropped_valid`` with ``dropped_tag`` comes in the cycle after a
late or unstamped decision is dropped. The accept latency register
``DEC_ACCEPT_LATENCY`` (1 to 128, 1 after configuration and kept through a bx
reset) drives ``accept_latency``.
A write of 0 or of more than 128 is refused with ``reg_err`` and changes
nothing.

Bit 15 shows ``busy`` after a two-flop synchronizer, so the pin follows the
input 3 to 4 crossings later. The top level forms ``busy`` in bx from the busy
of the event buffer and ``busy_control``, each taken across by a synchronizer
of its own. While the bx domain is in reset, the ODDRX1F
registers are cleared by ``bx_rst`` itself and the port shows ``0x0000`` even
without a running bx clock. While only core is in reset, the port shows busy
and no decisions.

``decision_lost_count`` counts, in the core domain, every decision refused
because the FIFO was full or in reset. At a reset from the bx side it adds
the entries left in the FIFO, taken as the largest occupancy of the last four
core cycles. Each cycle records the occupancy after its own write, because a
bx reset that starts just after a write edge clears the write pointer before
the next edge. Without that, a decision written in the cycle in which the
reset starts was neither refused nor counted (``tb_event_buffer``, bx reset
sweep). The count can include one decision that was driven just before the
reset.

Assembly and registers
----------------------

``core_top`` keeps the multiplicity, lane error mask, mismatch flag, stamp
and stamp-valid flag of each frame slot from ``frame_end``, and the overflow
flag from the last group of the settled seed stream (``stream_overflow`` with
``stream_last``), until the merge reads them at ``frame_done``. The
same store gives the event buffer the information of ``list_ready_slot``. The frame error
bit is set when the lane error mask is not zero or the mismatch flag is set.
The lane error mask from the deskew must include the lanes that are down.

The decoder passes ``0x1000`` to ``0x100F`` to the seed unit, ``0x1100`` to
``0x11FF`` to the cone engines and ``0x2000`` to ``0x2FFF`` to the calibration,
and answers the rest of ``0x1000`` to ``0x1FFF`` itself in the next cycle. An
unknown address and a write to a read-only register are answered with
``reg_err``, and a read of a W1P register (``CAL_SWITCH``, ``CORE_CLEAR``,
``DEC_CLEAR``) returns zero. The bx registers ``0x3000`` to
``0x3005`` are answered by ``decision_output``. Every register is listed in
the register map. The trigger conditions are read back from a 16-word copy in
distributed RAM that is written with the settings, so that no read
multiplexer spans the 360 setting flip-flops. Like the settings, the copy
takes its zeros only at configuration.

.. list-table::
   :header-rows: 1
   :widths: 34 10 56

   * - ``core_top`` port
     - Dir
     - Meaning
   * - ``slot_valid``, ``slot[6:0]``, ``slot_word[383:0]``, ``status_*``
     - in
     - deskewed slots, lane *n* in ``slot_word[12n +: 12]``
   * - ``reg_req`` ... ``reg_err``
     - both
     - core register bus, ``0x1000`` to ``0x2FFF``
   * - ``decision_valid``, ``decision_word[14:0]``, ``decision_stamp[11:0]``,
       ``decision_stamp_valid``
     - out
     - decision entry, to ``decision_output``
   * - ``decision_lost_count[31:0]``
     - in
     - from ``decision_output``, read at ``0x1063``
   * - ``busy_control``
     - out
     - bit 0 of ``0x1019``, for the busy input of ``decision_output`` until
       the event buffer drives it
   * - ``col_valid``, ``col_phi``, ``col_raw[383:0]``, ``frame_start``,
       ``frame_slot``, ``frame_bunch``, ``frame_end``
     - out
     - raw columns for the event buffer
   * - ``list_*``
     - both
     - sorted jet list, as above
   * - ``list_mult[11:0]``, ``list_lane_error[31:0]``, ``list_mismatch``,
       ``list_stamp[11:0]``, ``list_stamp_valid``, ``list_overflow``
     - out
     - frame information of ``list_ready_slot`` from the per-slot store,
       valid with ``list_ready``, for the event buffer

.. list-table::
   :header-rows: 1
   :widths: 34 10 56

   * - ``decision_output`` port
     - Dir
     - Meaning
   * - ``core_clk``, ``core_rst``, ``decision_*``
     - in
     - write side, from ``core_top``
   * - ``decision_tag[4:0]``, ``decision_hold``
     - in
     - slot tag and hold from the event buffer
   * - ``decision_taken``
     - out
     - core domain, the FIFO took the decision
   * - ``decision_lost_count[31:0]``
     - out
     - core domain, to ``core_top``
   * - ``bx_clk``, ``bx_rst``, ``bx_count[11:0]``
     - in
     - bx domain and its crossing count
   * - ``fifo_reset_request``
     - in
     - sys register, set while core or bx is requested to reset
   * - ``busy``
     - in
     - asynchronous, synchronized inside
   * - ``decision_port[15:0]``
     - out
     - ODDRX1F outputs, to the pads
   * - ``late``
     - out
     - bx pulse for each late decision
   * - ``accept_latency[7:0]``, ``driven_*``, ``dropped_*``
     - out
     - bx, towards the event buffer
   * - ``reg_req`` ... ``reg_err``
     - both
     - bx register bus, ``0x3000`` to ``0x30FF``

Verification
------------

``make unit-core`` runs five testbenches, all in Verilator and the first three
in Icarus too. Each prints its progress and ends with a pass line.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Testbench
     - What it checks
   * - ``tb_tower_calibration``
     - 14 frames with random tables against a reference in the testbench:
       extreme entries (gain 511 with raw 4095, pedestal 255, gain 0, mask),
       zero lanes, table read-back, refused writes to the active buffer and
       while a switch is pending, a switch mid-frame, a switch in the
       ``frame_start`` cycle, frame slots wrapping, slow and fast slot rates,
       a reset between frames, and the copies of ``col_valid`` equal to it in
       every cycle
   * - ``tb_jet_merge``
     - 64 frames against a reference in the testbench: empty and 56-jet
       frames, random energy scales with saturation, the cone-Et clamp, ties
       on scaled Et, a count of zero and an HT sum of zero, groups 9 to 14
       cycles apart with and without ``frame_done`` in the last group, four
       back-to-back frames of 14 full groups exactly 9 cycles apart, 8
       frames from one engine alone and 8 from four engines at their own
       times (each engine at least 9 cycles apart) with the decision entry
       measured from the last record, records of the four engines in
       consecutive cycles with no overrun, a frame without records done 2
       to 12 cycles after a frame with four records pending, the lists of
       the last four frames read back, and an overrun
   * - ``tb_decision_output``
     - 50 decisions across clocks whose phase drifts, ages 0 to 88 crossings,
       targets across the orbit wrap, three decisions waiting at once, late
       and unstamped decisions, a full FIFO, a core reset and a bx reset with
       a decision waiting, a decision stamped before the bx reset in the
       first core cycle after it and one more later (both counted as
       unstamped, neither driven nor late), a stamped decision driven after
       the first unstamped one, busy, and the bx registers. Every decision
       driven is reported one crossing ahead with its tag and the word the
       pins then show, busy included, late and unstamped decisions are
       reported as dropped with their tags, a held decision is refused and
       counted as lost, and the accept latency refuses 0, 129 and 256 and
       takes 1 and 128
   * - ``tb_core_vectors``
     - calibration columns, decisions and sorted lists of the 28 frames in
       the model's committed vector files
   * - ``tb_core_top``
     - the same 28 frames through ``core_top`` with the seed unit and the
       cone engines, configured over the register bus with every trigger
       condition read back, then the 16 random
       frames again back to back at the link rate (a slot every 9/4 cycles,
       a frame every 162 cycles), and register routing from the first cycle
       after reset
