Tower store and cone engines
============================

The cone unit (``cone_engines``) turns the settled seeds of a frame into jet
records. Four engines run in lock step, one per phi sector, and each engine
reads its own 16 banks of the tiled tower store. Engine *s* gathers the
surviving seeds of sector *s* in table order, one per round of 9 core
cycles. A gather keeps the towers of its cone that lie outside the cone of
every survivor with a smaller rank in sectors *s* - 1, *s* and *s* + 1 (modulo
4). Ownership is therefore settled by geometry, and no removal mask is kept.

All logic runs on the core clock and is reset by the core reset.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 26 8 66

   * - Port
     - Dir
     - Meaning
   * - ``col_valid[3:0]``, ``col_phi[5:0]``, ``col_et[511:0]``
     - in
     - column stream, eta *n* in ``col_et[16n +: 16]``, at most one column
       every second cycle. The four bits of ``col_valid`` are copies of one
       register and must be equal in every cycle
   * - ``frame_start``, ``frame_end``, ``frame_slot[1:0]``
     - in
     - frame markers of the column stream with their frame slot
   * - ``frame_lane_error[31:0]``
     - in
     - lane error mask, sampled with ``frame_end`` and kept per frame slot
   * - ``settle_done``, ``settle_slot[1:0]``
     - in
     - pulse, the settled seeds of the frame in ``settle_slot`` are valid
       from this cycle on
   * - ``seed_valid``, ``seed_survive``, ``seed_eta``, ``seed_phi``,
       ``seed_et``, ``seed_rank``
     - in
     - the 56 settled entries, entry *i* = 14 *s* + *e*, held until
       ``engines_done``
   * - ``engines_done``
     - out
     - pulse, the seed inputs are no longer read
   * - ``jet_valid[3:0]``, ``jet_record[255:0]``
     - out
     - one record per engine and round, engine *s* in
       ``jet_record[64s +: 64]``
   * - ``frame_done``, ``frame_done_slot[1:0]``
     - out
     - pulse one cycle after the last record of the frame
   * - ``reg_req`` ... ``reg_err``
     - both
     - register bus, addresses ``0x1100`` to ``0x11FF``

The lane error mask must already include the lanes that are down, because
the lane flag of a jet is taken from this mask alone.

Tower store
-----------

Each engine owns 16 DP16KD banks of 1K x 18, inferred from
``cone_bank``. Synthesis maps each bank to exactly one DP16KD. Bank *b* holds
rows *b* and *b* + 16 of the 24 local columns of the engine, at address
``{frame_slot, eta >= 16, local_column}``, where the local column is
(phi - 16 *s* + 4) mod 64 when that is below 24. The four halo columns on each
side are written into both engines that need them.

The unit sends each column to the four stores as two halves of 16 rows on
one 256-bit bus, the lower rows in the cycle after ``col_valid`` and the
upper rows in the next cycle. Each store registers the halves that belong to
its columns next to its banks and writes them one cycle later, so the lower
rows are written two cycles after ``col_valid`` and the upper rows three
cycles after it. A new column can arrive while the upper rows of the last
one are on the bus. The halves take half the wires of a whole column across
the die.

Bit *s* of ``col_valid`` goes to store *s* and loads quarter *s* of the half
register (banks 4 *s* to 4 *s* + 3). Each store follows the halves on the
bus by itself, from its bit of ``col_valid``, the column's phi and the frame
slot, and decides one cycle ahead whether the next half is its own. The
enable of its half register is therefore a register. Quarter *s* takes the
upper rows in the next cycle by a flag that the lower rows are on the bus,
formed from the same bit, so its enable is one LUT of two registers that
drives 64 flip-flops. Synthesis shares that flag with store *s*, which forms
the same one, so each bit of ``col_valid`` and each flag drive one quarter
and one store.

The banks have no read-during-write logic (``no_rw_check``). Reads and writes
always address different frame slots, because a slot is read only after its
frame has been settled and is written again four frames later. The unit
testbench checks this on every cycle.

Rounds
------

A round has 9 phases, and columns 0 to 8 of the 9 x 9 box enter the
pipeline in phases 0 to 8, so a column enters in every cycle while the rounds
run. The candidate and the context of the next round are prepared during the
last two columns of the current one.

The round controller starts when ``settle_done`` arrives, the unit is idle
and the ``frame_end`` of the settled frame slot has come. The controller
marks each frame slot from its ``frame_start`` to its ``frame_end``. When
``settle_done`` names a marked slot, the controller holds the frame and
starts in the cycle after that slot's ``frame_end``. This happens only when
a lane stalls after column 63, and the specification (section Gather)
derives that it costs the schedule nothing. Without the wait, the lane flag
would come from the mask that the slot held four frames earlier.

Each engine keeps a mask of the entries that it has taken and picks the
lowest surviving entry not yet taken. The first candidate is picked in the
``settle_done`` cycle itself, from the settled entries as they arrive, and
every later one in phase 7. The pick does not wait for ``frame_end``,
because the entries stay valid until ``engines_done`` and the candidate is
held until the first round loads it. Only the controller waits, which keeps
the slot lookup off the enables of the candidate registers. In phase 8 the engine loads the round context,
and the relevance and phi offset of the 42 entries of its three sectors
relative to the candidate. An entry is relevant when it survives, has a
smaller rank than the candidate and lies within 8 rows and 8 columns of it.

The eta offsets are loaded one cycle later, in phase 0, because stage s1
reads them, and in phase 0 it still holds column 8 of the previous round.
The candidate does not change before phase 7, so both loads use the same
one.

The load of phase 8 is decided one cycle ahead, in the start cycle or in
phase 7, from the candidate flags that the engines will hold after their
pick, so that the load leaves a register. Each engine gets its own copy of
that register and of the phase counter, which is its column index, and
keeps its own register of the eta-offset load. In the sign-off run of the
whole image the load was one LUT output with 1,183 users across the die,
and synthesis had merged the four eta-offset loads into one register with
840 users. The copies carry ``keep``, and so does the frame-slot register
of stage s2 in every engine, which synthesis had merged too. No cycle of
the round moves.

When no engine has a candidate in phase 8, the controller stops and gives
``frame_done`` and ``engines_done`` 8 cycles later, one cycle after the last
records, and clears the masks of taken entries.

Gather pipeline
---------------

Column *c* of round *r* enters stage s0 in cycle R + *c*, with
R = 2 + 9 *r* counted from the start cycle.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Stage
     - Work
   * - s0
     - cone height of each relevant neighbour in column *c*, from the column
       index less its phi offset
   * - s1
     - rows of the column covered by each neighbour, ORed over 7 groups of 6,
       and the bank read address
   * - s2
     - excluded rows, own cone rows and existing rows give the owned rows,
       and the banks sample the address
   * - s3
     - the banks give the column, and the owned rows are rotated onto the
       banks (row *t* sits in bank (eta - 4 + *t*) mod 16)
   * - s4
     - masked Et of the 16 banks, four partial sums and the non-zero count
   * - s5
     - column sum and count
   * - s6
     - cone Et and tower count accumulated, and the record formed after
       column 8

The owned-row mask is rotated onto the banks instead of rotating the bank
data into row order. Only 9 bits move per column, and the adder tree takes all
16 banks with the unused ones masked to zero. Rows outside 0 to 31 are masked
as missing, so the aliased rows of the other half never count.

The round context (candidate, window, upper-half bits of each bank, existing
rows and lane flag) travels down the pipeline with each column. The next
round may therefore load its context in phase 8 while the last columns of
the current round are still in the pipeline. Only the relevance and the
offsets of the neighbours are shared by all columns, which is why their
loads follow the stages that read them.

The window constants are read from a 32-entry table indexed by the candidate
eta, so the context register sees one LUT level after the candidate register.
The lane flag is read from a spread mask that the controller forms once per
frame in the start cycle, from the mask of the frame's own ``frame_end``. Bit *k* of it is set when any lane from *k* - 4 to
*k* + 4 is in error.

Cycle counts
------------

Counted in core cycles from the start cycle, which is the cycle in which
``settle_done`` is asserted, or the cycle after the slot's ``frame_end``
when that comes later.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Event
     - Cycle
   * - first jet records (round 0)
     - 17
   * - jet records of round *r*
     - 17 + 9 *r*
   * - ``frame_done`` after *n* rounds
     - 9 + 9 *n*
   * - ``frame_done`` after 14 rounds
     - 135
   * - ``frame_done`` with no survivor
     - 9

The unit is busy for at most 135 cycles per frame. A frame can still wait
for the engines after a stall of the frame before, within one deskew
time-out, as the specification derives in Latency budget. The jet groups of one frame come exactly 9 cycles
apart, the least that the rule of the merge allows.

Jet record
----------

The record follows the jet record format. The gather slot is the round. The
eta-edge flag (bit 2) is set when the seed eta is below 4 or above 27. The
lane flag (bit 1) is set when any existing row from seed eta - 4 to seed
eta + 4 is a lane in error for the frame, whether or not the jet owns a tower
in that row.

Registers
---------

.. csv-table::
   :file: ../registers/cone.csv
   :header-rows: 1
   :widths: 10 22 8 8 12 8 32

A clear also resets bits 11:8 of ``CONE_STATUS``. Every other address of the
range answers with ``reg_err``, and so does a write to a read-only register.
The acknowledge comes in the cycle after the request.

Errors and reset
----------------

A ``settle_done`` that arrives while the unit is busy, or while it holds a
settled frame for its ``frame_end``, is ignored and counted.
That frame then gets no jets and no ``frame_done``. A column that follows the
previous one in the next cycle is counted, and the towers of both columns are
not all stored.

The core reset stops a frame at once and gives no ``frame_done`` for it. The
banks keep their contents, which is safe because every frame rewrites all
rows and columns of its slot before it is read. A register access in the
first cycle after the reset is answered.

Timing and resources
--------------------

Both figures come from out-of-context place and route at 120 MHz with the
default seed. The run record "Out-of-context timing of the cone engines"
gives the commands, the critical paths and the earlier attempts.

.. list-table::
   :header-rows: 1
   :widths: 40 16 16 14 14

   * - Unit
     - Fmax
     - LUT4
     - FF
     - DP16KD
   * - one engine with its 16 banks
     - 151.10 MHz
     - 4,726
     - 2,013
     - 16
   * - four engines and the controller
     - 137.85 MHz
     - 19,404
     - 6,540
     - 64

The slowest path of the unit runs from the phase counter of the controller,
which is the column index of every neighbour subtractor, to the stage s1
register of engine 0, with 4.15 ns of its 7.25 ns in one route. The row test
of the 42 neighbours is the largest block of an engine. With the wait for
``frame_end`` (commit ``ba9c1fa``) the four engines reached 138.68 MHz out of
context with the same commands, and the slowest path then is the candidate
pick of engine 0. With the copies of the load, the phase and ``col_valid``
(commit 63e9094) they reach 134.95 MHz on the default placer seed and
137.16 MHz on seed 2, against 138.68 and 129.23 MHz just before, with 21,635
TRELLIS_COMB and 7,833 flip-flops. The run record gives the nets before and
after.

Verification
------------

You run the checks with ``make lint-cone`` and ``make unit-cone``. The lint
step runs Verilator with ``-Wall`` on the unit and on each engine, and reads
the files with slang and Icarus. The testbench ``tb_cone`` streams the
columns of each frame of a model vector file into the store while the
previous frame is still being clustered, drives the ``settle`` lines into the
seed inputs, and compares every jet record bit for bit. It also checks the
cycle of every record and of ``frame_done`` against the table above, a frame
without survivors, the status counters, a reset in mid-frame with an access
in the first cycle after it, and the absence of reads from a slot that is
being written. A second pass settles every frame of the set 12 cycles after
its column 63 and sends its ``frame_end`` 8 cycles later. In that pass lanes
8 and 22 are in error in frames 0 to 3, 8 to 11 and so on, and no lane in the
others, so the mask that a slot held four frames earlier always differs from
the frame's own. The pass checks every lane flag and every record cycle
against the cycle after ``frame_end``, and that every settle came before its
``frame_end``. With the engines started at ``settle_done`` instead, the pass
fails on the directed set with wrong cycles and wrong lane flags.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Vector set
     - Frames
     - Simulators
   * - committed directed cases
     - 12
     - Verilator, Icarus
   * - committed random sets (10, 30 and 50 % occupancy)
     - 16
     - Verilator, random 50 % also Icarus
   * - random sets made by the model at test time (4 seeds)
     - 240
     - Verilator

The target ``unit-cone-seed`` runs the seed unit and the engines together on
the same vector sets. It compares the settled entries with the model's as
well as the jets, and it is not part of CI because it needs another minute of
compilation.

The generated sets also get one or two lanes in error per frame, drawn by
the testbench, which then sets the lane flag of the expected records by the
rule above. The directed cases contain 14 isolated survivors in one sector, zig-zag
chains across all four sector boundaries including the phi wrap, towers
shared by cones of different engines and different rounds, cones at both eta
edges, full tables that use all 14 rounds, and overlapping cones of rounds 0
and 2 in consecutive frames. Frame slots wrap three times in the directed
set.
