Seed unit
=========

The seed unit (``seed_unit``) finds the seeds of a frame on the column
stream, applies the column and sector caps, and settles the survival and the
global rank of every capped seed. It sends the settled seeds to the cone
engines on the settled seed stream, three seeds per cycle in key order, and
keeps no copy of them once they are sent. All of its logic runs on the core
clock and is reset by the core reset.

The unit is a pipeline of five parts.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Part
     - Work
   * - ``seed_finder``
     - compares each column with the previous one and decides the seeds of
       the previous column
   * - ``seed_column_cap``
     - keeps the four highest-key seeds of a column, in key order
   * - ``seed_tables``
     - inserts each column's seeds into the sorted table of its sector, two
       seeds per cycle, and keeps the seeds of column 0 aside
   * - ``seed_premerge``
     - merges the finished tables of sectors 0 to 2 into one list while the
       frame streams in
   * - ``seed_settle``
     - merges that list with sector 3 and column 0 in global key order,
       three seeds per cycle, settles survival in that order and puts each
       group of three on the stream

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 34 8 58

   * - Port
     - Dir
     - Meaning
   * - ``col_valid``, ``col_phi[5:0]``, ``col_et[511:0]``
     - in
     - column stream, eta *n* in ``col_et[16n +: 16]``
   * - ``frame_start``, ``frame_slot[1:0]``
     - in
     - start of a frame and its frame slot
   * - ``stream_valid``, ``stream_first``, ``stream_last``
     - out
     - a group of the frame, its first and its last group
   * - ``stream_slot[1:0]``, ``stream_overflow``
     - out
     - frame slot with every group, overflow flag with ``stream_last``
   * - ``member_valid[2:0]``, ``member_survive[2:0]``
     - out
     - member *k* holds a kept seed, and that seed survives
   * - ``member_eta[14:0]``, ``member_phi[17:0]``, ``member_et[47:0]``,
       ``member_rank[17:0]``
     - out
     - fields of member *k* at ``[5k +: 5]``, ``[6k +: 6]``, ``[16k +: 16]``
       and ``[6k +: 6]``
   * - ``stream_ready``
     - in
     - every engine has a free seed store
   * - ``reg_req`` ... ``reg_err``
     - both
     - register bus, addresses ``0x1000`` to ``0x100F``

The column stream must bring the columns of a frame in phi order, at most one
every second cycle, with ``frame_start`` before column 0. The unit takes the
seed threshold and the frame slot at ``frame_start``. A column that is not
the successor of the previous one stops the frame, which then gets no
stream.

Seed finder
-----------

A column is registered as the newest column when it arrives, together with
the compare of each tower with the tower below it (31 compares) and the 16
candidates, the stronger tower of each row pair (2 *k*, 2 *k* + 1). Two seeds
can never be vertical neighbours, so a pair holds at most one seed, and only
its candidate can be it. The column is also written to a block RAM of 15
DP16KD, which holds column 0 at its own address and the last two columns at
two others. By the time the next column is registered, the RAM has given it
back as the older column, with its candidates picked again.

In the cycle after a column arrives, the finder compares it with the older
column and decides the seeds of the older column. A tower beats both towers
of a row pair exactly when it beats the stronger one, so the two candidates
of each pair are compared with each other (16 compares, with the row parity
as the lowest bit of the key). A candidate must also beat the one tower of the other column next
to it that is outside its pair, the one above an even row or below an odd
row. These are the diagonals across the boundaries between row pairs, and
all 30 of them are compared. The candidates of the newest column are
compared with the threshold (16 compares). Every compare is one carry chain.
The tie goes to the tower with the higher priority key, which is fixed by
the position of the pair.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Pair
     - Wins a tie
   * - row *n* and row *n* + 1 of one column
     - row *n*
   * - same row, columns *c* - 1 and *c*
     - column *c* - 1
   * - same row, columns 63 and 0
     - column 0
   * - rows differ by one, columns differ by one
     - the lower row

A candidate is a seed when it reaches the threshold, beats the towers next
to it in its own column and beats its neighbours in both columns beside it.
The result against the column on its left is kept from the decision before.

While a column is the newest one, which lasts at least two cycles, the
finder orders the candidates inside each group of eight pairs (rows 0 to 15
and rows 16 to 31). Each candidate is compared with the next two of its
group in the first cycle and with the two after those in the second,
counted around the group, so 32 comparators give all 28 orders of a group.
With the decision it passes the cap one bit for every candidate *a* and
member *b* of its group, at ``out_cand_beats[16a + b]``. The bit is set when
*b* is a seed with a higher key than *a*, or when *a* is no seed.

Column 0 is decided last, because its left neighbour is column 63. The
finder keeps the flags of column 0 against column 1 and its order bits. In
the cycle after column 62 is decided, the RAM gives back column 0, and the
finder compares it with column 63, which is still the newest column, and
decides columns 0 and 63 together. Column 0 leaves first. Column 63 leaves
one cycle later, after the RAM has given it back, and is then compared with
itself, which passes every candidate that beats its own column, so that its
kept flags go through the same logic. Column 0 leaves before column 63 so
that the three columns that follow each other closest in the tables (62, 0
and 63) never send two columns of one table through the table pipeline back
to back. The enable that keeps the flags of column 0 is registered when
column 1 arrives, in the same cycle as the newest column, so it is a
register and not a LUT in front of 97 flip-flops.

The finder relies on two rules of the column stream. Columns come at least
two cycles apart, and column 0 of the next frame comes at least three cycles
after column 63, so that column 63 is still the newest column when it
leaves. The frame format leaves eight slots without towers between them,
at least 18 cycles. A RAM read never meets a write on the same address under
these rules, so the RAM has no collision logic.

A column is decided in the cycle after the next column arrives and leaves
the finder, with ``out_valid`` high, in the cycle after that. Counted from
the cycle that carries column 63 (``c63``), column 62 is decided in cycle 1
and leaves in cycle 2. Columns 0 and 63 are decided together in cycle 2,
column 0 leaves in cycle 3 and column 63 in cycle 4.

Column cap
----------

The cap takes two cycles per column and a new column in every cycle.

1. Rank. Each candidate counts its set bits among the seven of its group,
   in parts of four and three. A seed with *k* stronger seeds in its group
   goes to place *k* of the group's list for *k* below 4, and every other
   candidate has seven bits set. The two lists of four hold the strongest
   seeds of each group in key order. A candidate with exactly four bits set
   is the fifth seed of its group.
2. Merge. The member *i* of the lower list is compared with the member *j* of
   the upper list for *i* + *j* below 4 (10 compares). A member lands after
   its own list position and after the members of the other list that beat
   it. A tie in Et goes to the lower list, whose rows are lower. The first
   four of the merged lists are the kept seeds of the column, slot 0
   highest.

The cap reads the seeds only through the bits from the finder, not through
its row flags (``out_seed``).

The tables read the fields of a slot only when it holds a seed. The first
two slots therefore also go to five register copies for the table compares
through plain multiplexers, which pick any value for an empty slot. Four
copies serve the quarters of the table, and the fifth the compares with the
half in the merge stage. The multiplexers are driven by three compares of
their own (member 0 of each list against members 0 and 1 of the other), on
their own copy of the keys, so that they can be placed at the copies. In the
cycle after a column other than column 0, the copies take slots 2 and 3 of
that column instead. That choice is made from registers ahead of the merge
compares.

The column drops a seed, and sets the frame's overflow flag, when a group
has a fifth seed or when the two lists hold five or more seeds together.
Column 62 leaves the cap, with ``out_valid`` high, in cycle 4 after ``c63``,
column 0 in cycle 5 and column 63 in cycle 6. The other columns leave at the
spacing of the column stream, four cycles after the next column arrives.

Sector tables
-------------

Only one sector receives seeds at a time, so the unit has one live table,
the work table. It holds sector 0 (columns 1 to 15), then sectors 1, 2 and 3,
each entry with its valid bit, Et, eta and local column. Column 0 arrives
after column 62, when the work table already holds sector 3, so its four
seeds are kept aside in a register of their own.

A column passes the table as two halves of two seeds: slots 0 and 1 in the
cycle in which the column arrives and slots 2 and 3 in the next one. Each
half takes two cycles. The comparators are split into four quarters of the
table, and each quarter reads the seeds of the half from its own register
copy in the cap. The cap loads the copies with slots 0 and 1 of a column
other than column 0 and, in the next cycle, with slots 2 and 3 of the same
column, so the table compares start from registers without a multiplexer.

1. Compare. Both seeds of the half are compared with the 14 entries of the
   work table (28 comparators on the valid bit, Et and eta, so an empty
   entry loses to every seed). Earlier columns win ties. Each seed of the
   half in the merge stage that lies above a seed moves that seed's place
   down by one, so the results against the table are shifted by 0, 1 or 2
   places instead of being compared again. Slots 0 and 1 are compared with
   the half in the merge stage, slots 2 and 3 of the column before (4
   comparators), which read a register copy of that half and the fifth copy
   of the cap. Slots 2 and 3 always lie below slots 0 and 1 of their own
   column, because the cap hands a column over in key order, so they are
   moved down by one place for each seed of that half without a compare.
   A seed that beats entry *k* also beats every entry after it, so the place
   after a shift by *n* is read from the results against entries *k*,
   *k* - 1 and *k* - 2 in two LUT levels. The places of both seeds in the
   table after the merge are registered.
2. Merge. The half is merged into the table. Entries pushed past entry 13 and
   seeds that do not fit set the overflow flag. Entries past the last seed
   hold zeros. The first column of a sector (1, 16, 32, 48) clears the table.

Columns arrive at least two cycles apart, so no column reaches the table
while the lower half of the one before still waits. The testbench checks this
in every cycle.

When the first column of sectors 1, 2 and 3 is merged, the finished table of
the sector before goes to the pre-merge. Only the positions (eta and local
column) of its entries are kept, for the cone tests of the settle.

.. list-table::
   :header-rows: 1
   :widths: 24 50 26

   * - Copy
     - Contents
     - Written
   * - work table
     - the sector being built, sector 3 at the end of the frame
     - every column
   * - column 0
     - the four seeds of column 0
     - column 0
   * - positions 0, 1, 2
     - eta and local column of the entries of sectors 0 to 2
     - columns 16, 32 and 48

The frame is final when the lower half of column 63 has been merged. The
settle copies sector 3 in that cycle from the next-state side of the work
table. The tables also show the settle their registered work table and the
half that they merge in the closing cycle, for the order of column 0 against
sector 3.

Pre-merge
---------

The pre-merge builds the list of sectors 0 to 2 in key order while the frame
streams in, one entry per cycle with one comparator. A finished table is
shifted out of a register one entry at a time and merged with the list built
so far. A tie goes to the list, which holds the lower sectors.

.. list-table::
   :header-rows: 1
   :widths: 12 18 50 20

   * - Phase
     - Starts at
     - Work
     - Cycles at most
   * - 0
     - column 16
     - copies sector 0 into list A
     - 14
   * - 1
     - column 32
     - merges list A with sector 1 into list B
     - 28
   * - 2
     - column 48
     - merges list B with sector 2 into list A
     - 42

The lists are in distributed RAM (40 DPR16X4). List A is split into three
banks (entry *k* in bank *k* mod 3), so that the settle can read three
entries per cycle. An entry holds Et, eta, local column, sector and its
index in the sector table. The settle owns the read ports of list A except
in phase 1, when no frame can be settling.

Phase 2 can still run when the settle starts, and it decides how far ahead
of the settle the list is. The finished table of sector 2 goes to the
pre-merge only when column 48 is merged, not when column 47 is, because the
work table holds it complete only in that cycle. At one column every second
cycle, column 48 arrives 30 cycles before ``c63``, the table is loaded in
cycle ``c63`` - 23, and entry *k* is written in cycle ``c63`` - 22 + *k*, so
entry 41 is written in cycle 19. When the 42 hardest seeds of the frame lie
in sectors 0 to 2, every group takes three list entries, and group *g* is
picked in cycle 11 + *g* while the banks read entries up to 3 *g* + 11 for the
row behind the window. Entry 3 *g* + 11 is written 20 - 2 *g* cycles before
it is read, which leaves 1 cycle for entry 41 (group 10). At the spacing of
the column stream (2, 2, 2 and 3 cycles) column 48 comes 3 cycles earlier
and the lead is 4 cycles. The settle reads an entry again until it is
written and waits while one is missing, so a list written late costs cycles, not a
wrong result. The testbench reports the smallest lead and fails on any cycle
in which the settle waits.

Settle
------

The settle merges two sorted lists in global key order: the pre-merged list
of sectors 0 to 2 and the late list, which holds sector 3 and the seeds of
column 0. The late list is never built. Sector 3 and column 0 each keep a
window of their own, and a kind bit for every place of the late list says
whether the place holds a seed of column 0. The late entries are taken from
the two windows by these bits.

1. Order. In the cycle of the take, seeds 0 and 1 of column 0 are compared
   with the registered work table of the tables, and with the lower half of
   column 63 that the tables merge in that cycle when the frame is taken as
   it closes. In the next cycle seeds 2 and 3 are compared with the work
   table, which is then final. That is 28 comparators and 4 for the half. A
   tie in Et and eta goes to column 0, which has the lower phi. Each seed of
   the half that beats a seed of column 0 moves the row of that seed's
   compares down by one, a cycle after the compares, so that the move stays
   off the compare path.
2. Kinds. In the next cycle seed *i* of column 0 takes late place *i* + *k*,
   where *k* entries of sector 3 beat it, and the kind bits of the 18 late
   places are registered.

The settle copies sector 3 when it takes the frame, because the tables go
on with the next frame while this one settles. The copy feeds the window of
sector 3 and the cone tests.

The list of sectors 0 to 2 is read through a window of six registers that
hold its next six entries in key order. Behind the window the list is kept
in three banks (entry *k* in bank *k* mod 3). It keeps the next entry of
each bank in a register and reads the row after it from the distributed RAM
when the bank gives its entry to the window. An entry that the pre-merge has
not written yet is read again in every cycle, and the windows wait while
one is missing. The list is written in order, so the banks hold their next
entries exactly when every entry before the one after them is written. The
decision to go on is therefore made from that position, the list count and
the count of the group, and not from the banks. Sector 3 has a window of six
entries, and behind it each bank keeps its next entry in a register and
takes the one after it from the copy of sector 3 by a row count of its own.
Column 0 has a window of its four seeds.

A group takes the first three entries of the list and the late list
together. With list entry *a* + *i* and late place *b* + *j* compared as
(*i*, *j*), the three pairs with *i* + *j* = 2 say how many of the three come
from the list: (0, 2) for one or more, (1, 1) for two or more and (2, 0) for
three. Because both lists are sorted, the three bits are a thermometer. The
pair (0, 0) decides the first member, and (0, 1) and (1, 0) the second. A
tie in Et and eta goes to the list against sector 3 and to column 0 against
the list. Empty entries hold zeros, lose every compare and stay behind all
seeds.

A list entry beats late place *q* exactly when at most *q* late entries beat
it. The late entries that beat it are the first few of each window, so it
beats place *q* when it beats entry *k* of the sector 3 window and seed
*q* - *k* of the column 0 window for some *k*. A list entry beats every place
past the four seeds of column 0 when it is valid. The pick therefore
compares the list window with both late windows (21 and 18 comparators) and
needs no choice by the kind bits. While a group is picked, the pairs with
*i* + *j* from 3 to 5 are formed this way from the windows, which holds the
six pairs of the next group whatever this group takes. The count of the
group is folded into the same sums. The pick loop is a register, those sums
and the bank enables. The compares of the first group are the same compares
in the cycle before the first pick, when the windows are full.

The late entries that a group takes are split between the two late windows
by the first three kind bits, and each window moves on by its own count.
The counts drive some 400 multiplexer inputs and enables. The count of the
group and the first three kind bits are kept in register copies, one for the
sector 3 window, one for its banks and one for the column 0 window with the
kind bits.

Sector 0 keeps its 14 highest seeds of columns 1 to 15 and column 0
together. The settle counts the members of sector 0 in key order and drops
those past the 14th. A dropped member still takes its slot in the group, and
it sets the overflow flag of the frame. The count is one-hot. The member of
sector 0 with *b* members of sector 0 ahead of it in the group takes the
place *b* after the count, so its drop is read from the count without an
adder. Each rank of a group is the rank count of the frame plus the members
kept ahead of it, each in an adder of its own.

Each group passes four stages, and every stage takes a new group each cycle.

1. Pick. The window heads and the group's compares are registered, and the
   compares of the next group are formed. Each of the six candidates, the
   first three list entries and late places, is registered with its
   position moved down by 4, the upper table of each pair that it reaches
   and a flag for a seed of sector 0.
2. Place. The members are put into their slots by a one-hot choice of six
   sources per member, which the pick stage forms from the group's compares
   and registers.
3. Test. Members of sector 0 past the 14th are dropped and the rank is
   counted. Every entry that a member can reach is tested against its cone,
   the members are tested against each other, and against the members of the
   group before.
4. Resolve. The members are resolved in key order. A member survives unless
   it was killed earlier or a surviving member before it in the group, or a
   surviving member of the group before, has it in its cone. The cones of the
   survivors mark the entries they kill. The group is registered onto the
   stream. The resolve runs in two copies with their own registers, one for
   the killed bits of sectors 0 and 2 and column 0 and one for sectors 1 and
   3, and each copy's killed bits are cleared by a load copy of their own.

The killed bits that the test stage reads lag one group behind, and the test
against the members of the group before closes that gap.

A member can reach only its own sector and, next to a sector edge, the
neighbour on that side. It therefore tests one sector of each pair (0, 2)
and (1, 3), and the seeds of column 0 when it can reach sector 0. That is 32
entry tests per member, and with the 3 tests among the members and the 9
against the group before, 108 cone tests per cycle. The sector of each pair
that a member tests is kept in four register copies, one for each four
entries of a table, because it drives the operand multiplexers of 14 cone
tests per table.

The cone test takes the member's position moved down by 4 in eta and phi,
held in three register copies, one per group of tests, so the cone's 9 x 9
box lies at 0 to 8 of both differences. Both differences are formed modulo 64
in 6 bits. This is exact for eta too, because eta minus the moved member eta
lies within -27 to 35. A 5-bit eta difference would alias (eta 31 against a
member at eta 0) and is not used.

The merge stops when no entry is left in any window, which is found in the
cycle after the last group is picked.

Settled seed stream
-------------------

The resolve stage registers each group onto the settled seed stream, whose
signals the specification (section Settled seed stream) defines. A member
without a kept seed, a member that the sector 0 cap drops among them, goes
out with ``member_valid`` low and all its fields zero. The flip-flops of the
fields take their synchronous reset for it, so the zeros cost no logic.
``stream_first`` marks the first group after a take, ``stream_last`` the
group that found no entry left, and ``stream_overflow`` is valid with
``stream_last``. A frame without seeds gives one group that is both, with
no members.

The settle takes a frame when it is final in the tables, the settle is free
since the last group of the frame before, ``stream_ready`` is high and the
pre-merge has written eight entries of its list or finished it. The last
condition is always met by cycle 8 after ``c63`` at the column spacing of the
stream, and it keeps the rows that the settle reads in its first three
cycles from being read before they are written. The take is decided a cycle
ahead and registered in five copies, two for the copy of sector 3, one for
each resolve copy's killed bits and one for the rest of the settle. Whether
the first two rows of the list hold entries is registered in the cycle before
as well, from the list count, which is final or past eight by then. The stream has no back pressure. Once a frame is taken
its groups come in consecutive cycles.

While ``stream_ready`` is low, a closed frame waits in the tables and bit 2 of
``SEED_STATUS`` is set. The tables keep it until column 1 of the following
frame is merged. A frame that the settle has not taken by then is dropped
without a stream and counted in ``SEED_LOST``. The testbench measured the
limits with the model's directed frames and engines of one seed store that
hold it after the first frame: a hold of 174 cycles after the first frame's
last group loses nothing and delays the next frame by 21 cycles, 175 to 336
cycles lose exactly the frame behind it.

The unit holds two frames, one in the tables and one in the settle. The
engines keep what they need from the stream in seed stores of their own.

Schedule
--------

Counted in core cycles from the cycle that carries column 63 (``c63``), for
the frame of ``tests/cases/model/directed.vec`` with 56 valid seeds, with a
free seed store. A part's output is counted in the cycle in which its valid
bit is high.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Cycle
     - Work
   * - 0
     - column 63 arrives
   * - 2
     - column 62 leaves the finder
   * - 3
     - column 0 leaves the finder
   * - 4
     - column 63 leaves the finder, column 62 leaves the cap and its upper
       half is compared
   * - 5
     - column 0 leaves the cap and is kept aside, the upper half of column
       62 is merged and its lower half compared
   * - 6
     - column 63 leaves the cap, the lower half of column 62 is merged and
       the upper half of column 63 compared
   * - 7
     - the upper half of column 63 is merged and its lower half compared
   * - 8
     - the lower half of column 63 is merged, the settle takes the frame,
       copies sector 3, reads the first row of the list and compares seeds
       0 and 1 of column 0 with sector 3
   * - 9
     - seeds 2 and 3 of column 0 are compared with sector 3, the second row
       of the list is read and the windows of sector 3 and column 0 are
       filled
   * - 10
     - the kind bits of the late places and the compares of group 0 are
       formed
   * - 11
     - group 0 is picked
   * - 12
     - group 0 is placed, group 1 is picked
   * - 13
     - group 0 is tested
   * - 14
     - group 0 is resolved
   * - 15
     - group 0 is on the stream
   * - 11 to 29
     - groups 0 to 18 are picked
   * - 30
     - no entry is left
   * - 33
     - the last group, group 18, is on the stream

Group *g* of a frame taken in cycle ``c63`` + 8 is on the stream in cycle 15
+ *g*, and a frame whose merge takes *G* groups ends in cycle 14 + *G*. *G* is
the number of merged seeds divided by three and rounded up. The merged seeds
are the kept seeds of the frame plus the members of sector 0 past the 14th,
which column 0 can push out of sector 0. There are at most 60, so the last
group comes at most 34 cycles after column 63. ``make latency-seed`` checks
34 cycles for the last group and 30 for group 15 on the model's and the
unit's directed frames. They reach 33 and 34 cycles, and group 15 comes in
cycle 30. In the frame ``late_sector`` of ``tests/cases/seed/directed.vec``,
with 56 surviving seeds, four seeds of sector 0 pushed out by column 0 and
the 14 lowest in sector 3, the first survivor of sector 3 is member 1 of
group 15 in cycle 30.

A frame is settled between its column 63 and column 16 of the next frame.
The settle must be idle when column 16 is merged, because the pre-merge then
overwrites list A and the positions of sector 0, and the testbench checks
this.

Resources and timing
--------------------

The whole unit takes 18,126 TRELLIS_COMB and 6,567 flip-flops after packing,
15 DP16KD and 44 DPR16X4, and no multiplier (``make ooc-seed`` on
``54ab5af``). The settle alone synthesizes to 4,957 LUT4 and 1,534 carry
cells (8,025 LUT4 plus two per carry cell) and 2,280 flip-flops.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - ``19d57b8``
     - ``04b66b8``
     - ``54ab5af``
   * - unit, TRELLIS_COMB
     - 21,125
     - 17,981
     - 18,126
   * - unit, flip-flops
     - 7,980
     - 6,549
     - 6,567
   * - settle alone, LUT4 + 2 x CCU2C
     - 7,662 + 2 x 1,652 = 10,966
     - 5,033 + 2 x 1,508 = 8,049
     - 4,957 + 2 x 1,534 = 8,025

The cuts up to ``04b66b8`` come from three changes. The 56 interface
registers and their write multiplexers are gone (951 cells of the unit).
Column 0 is ordered against sector 3 with 32 comparators instead of 56. The
late list of 18 entries, which was placed into registers from up to nine
sources each and shifted behind its window, is replaced by the windows of
sector 3 and column 0 and the kind bits, at the cost of 24 more compares in
the pick. The 145 cells added since then are register copies and the three
compares of the cap's slot copies.

The unit does not meet 120 MHz out of context. Placer seeds 1 to 4 reach
106.03, 98.78, 99.99 and 109.37 MHz routed, against 102.53, 106.34, 98.59
and 101.09 MHz on ``04b66b8``, so the difference is within the spread of the
placer. The worst paths now lie in the pick's compares into the count
copies (10.12 ns on seed 2), which start from the window registers with
routes of 3 to 4.8 ns, in the step of the sector 3 banks (9.43 ns on seed 1)
and in the cap's rank and merge. Routing takes about four fifths of each.
The run record Seed unit out of context gives every run and its paths.

Registers
---------

.. csv-table::
   :file: ../registers/seed.csv
   :header-rows: 1
   :widths: 10 20 8 8 12 8 34

Every other address of the range answers with ``reg_err``, and so does a
write to a read-only register. A read of ``SEED_CLEAR`` returns zero. The acknowledge
comes in the cycle after the request. A threshold written during a frame
applies from the next ``frame_start``.

Reset
-----

The core reset empties the tables, the pre-merge and the settle and drops
the frame that is on its way. A stream that the reset cuts gets no
``stream_last``, and ``stream_valid``, ``stream_first``, ``stream_last`` and
``member_valid`` are low from the reset until the next frame is taken. The
threshold returns to 20. A register access in the first cycle after the
reset is answered.

Verification
------------

The testbench (``tb/unit/seed/tb_seed_unit.sv``) drives the columns of a
vector file into the unit with the column spacing of the stream (2, 2, 2 and
3 cycles). It collects each frame from the stream into the 56 entries of the
model's settled list, entry 14 *s* + *e* holding the *e*-th kept seed of
sector *s* in stream order, with the sector taken from phi, and compares
every entry and the overflow flag with the reference model. Its engines
take a seed store at the first group of a frame and free it 135 cycles
after the last group, and ``stream_ready`` is high while one of two stores
is free. It also checks the registers and these rules of the stream.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Check
     - Fails when
   * - frames
     - a group comes outside a frame, a frame has a second ``stream_first``,
       or a frame is taken while a stream is open
   * - slot
     - a group carries another slot than its frame
   * - order
     - a kept seed does not have a lower key than the one before it
   * - rank
     - the ranks of the kept seeds are not 0, 1, 2 and so on
   * - empty members
     - a member without a kept seed has a field that is not zero, or a seed
       follows an empty member that was not a drop of the sector 0 cap
   * - groups
     - a frame without seeds has more than one group, or another frame has
       fewer groups than its kept seeds need or more than four drops allow
   * - cycles
     - group *g* is not on the stream 7 + *g* cycles after the take
   * - wait
     - a frame waits for a store, or in the wait runs no status read during
       a wait shows bit 2 of ``SEED_STATUS``
   * - stores
     - a frame streams while no store is free

In every cycle it checks the hazards of the structure.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Check
     - Fails when
   * - table order
     - a column reaches the work table while the lower half of the one
       before waits
   * - column order
     - a seed of the held half beats a seed of the upper half of its own
       column
   * - pre-merge order
     - a finished table is loaded while the pre-merge still runs
   * - settle before column 16
     - sector 0 of the next frame is loaded while a frame settles
   * - read ports
     - the settle runs while sector 1 is merged
   * - pre-merge ahead
     - the settle waits for a list entry in any cycle
   * - column 0 after column 63
     - column 0 of a frame comes less than three cycles after column 63 of
       the frame before

The testbench also reports the smallest lead of the pre-merge over the
settle, the cycles from the write of a list entry to its read.

You run it with ``make unit-seed``, and the cycle limits with
``make latency-seed``. The testbench reports the worst cycle of the last
group, of group 15 and of the first survivor of sector 3 after column 63.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Run
     - Contents
   * - ``tests/cases/model/directed.vec``
     - the model's directed frames, among them the column cap finding, the
       cross-sector case, full sector tables, chains across every sector
       boundary including the wrap, eta edges and plateaus, and 56 seeds
   * - ``tests/cases/model/random_*.vec``
     - 16 generated frames at 10, 30 and 50 percent occupancy, one set with
       a random calibration
   * - ``tests/cases/seed/directed.vec``
     - a full sector table that receives a late hard seed, full tables in
       sectors 3 and 0 with four seeds in each of columns 62, 63 and 0, ties
       across the wrap, one plateau over the whole map, 16 seeds in columns
       62 and 0, dense maps with many ties, columns with five or six seeds
       in one group of eight and none in the other, a frame whose three
       hardest seeds lie in column 0 while sector 0 has room, a frame
       whose 42 hardest seeds lie in sectors 0 to 2 (``list_first``), and a
       frame in which sector 0 holds 13 kept members when a group brings two
       more of them and a seed of sector 1 (``zero_edge``), the frame of
       design review row 10a with 56 surviving seeds and sector 3 last
       (``late_sector``), a frame whose lower half of column 63 beats the
       first seeds of column 0 (``half_above_first``) and a frame without
       seeds
   * - burst
     - the 50 percent frames and the unit's directed frames with one column
       every second cycle. ``list_first`` gives the smallest lead, 1 cycle.
   * - follow
     - the unit's directed frames with one column every second cycle, column
       0 three cycles after column 63 of the frame before and engines that
       take 40 cycles
   * - reset
     - a core reset during column 30 of a frame, with a register read in the
       first cycle after it
   * - wait
     - engines with one seed store that hold it 170 cycles after the first
       frame, so the second frame waits 17 cycles in the tables and is not
       lost
   * - lost frame
     - engines with one seed store that hold it 240 cycles after the first
       frame, so the second frame is lost and counted

The frames of ``tests/cases/seed/directed.vec`` are written by
``tests/cases/seed/make_cases.py``, which runs them through the model. If
you change the model, rerun ``make seed-cases`` and review the difference.

The checks were seen to fail on copies of the tables, the pre-merge and the
settle with a planted fault. Each copy ran ``model/directed.vec``,
``seed/directed.vec``, ``random_max.vec``, the burst run and the lost-frame
run. The faults of the first table were planted in the settle with a
three-way pick, before its pick was rebuilt on two lists. Those of the test
and resolve stages concern code that did not change. The faults of the
second table were planted in the rebuilt settle and tables, the last two on
``ba9c1fa`` and the others on earlier commits of the same structure, with the
burst run of ``seed/directed.vec`` in place of the model's burst run.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Fault
     - Failing runs
   * - the results of a half are not shifted by the half before it
     - all five
   * - the pre-merge gives ties to the sector table
     - all five
   * - a member tests the neighbour on the wrong side of its sector
     - all five
   * - column 0 loses its ties against sector 3
     - both directed files and the lost-frame run
   * - the settle takes the frame before the lower half of column 63 is
       merged
     - all five
   * - the interface writes ignore the row of the entry
     - all five
   * - the settle stays busy until ``engines_done``
     - all five, by the column 16 and read port checks
   * - sector 0 keeps 15 seeds
     - ``seed/directed.vec``, ``random_max.vec`` and the burst run
   * - no test against the group before
     - all five
   * - the pre-merge counts only every second entry of the list
     - all five
   * - the merge of sector 1 never ends
     - all five, by the pre-merge order check
   * - a lower half is held for two cycles
     - all five, by the table order check
   * - a frame is never dropped
     - the lost-frame run
   * - the settle waits until eight more rows of the list are written
     - the burst run by the pre-merge ahead check, ``seed/directed.vec`` by
       the column 16 and read port checks
   * - the window of column 0 moves by two when three of its seeds are
       taken
     - ``seed/directed.vec``, by its frame whose three hardest seeds lie in
       column 0

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Fault in the rebuilt settle
     - Failing runs
   * - a tie in Et and eta goes to sector 3 against the list
     - all five
   * - the late window moves on by the count of the list
     - all five
   * - column 0 loses its ties against sector 3 when the late list is
       ordered
     - all but ``random_max.vec``
   * - the compares of the first group take sector 3 in place of column 0
     - all but ``random_max.vec``
   * - the settle reads a list entry again until five more are written
     - the burst run of ``seed/directed.vec``, by the pre-merge ahead check
   * - the tables ignore a shift by two places of the lower seed of a half,
       in the compare stage where the places are now formed
     - all but ``random_max.vec``
   * - column 0 comes two cycles after column 63 (run ``follow`` with a
       gap of two)
     - the follow run, by the column 0 check on every frame
   * - a member of sector 0 with one such member ahead of it in its group
       is dropped only when the count is 14, not 13
     - ``seed/directed.vec``, the burst run and the follow run, by the frame
       ``zero_edge``
   * - a member of sector 0 is never dropped
     - all five
   * - the cap hands slots 0 and 1 of a column over as slots 2 and 3
     - all five, the column order check among them
   * - the cap's table copies take slot 2 of a column in place of slot 3
       in the cycle after it
     - all but ``random_max.vec``

The faults of the sector 0 count, the cap's slot order and the cap's table
copies were planted on the sources of ``19d57b8`` and its parent commits.
The drop threshold of the second member passed every file until the frame
``zero_edge`` was added.

The fault of the column 0 window passed every run until its frame was added, because the
only other group that takes three seeds of column 0 lies in a frame whose
sector 0 is full. A copy of the column cap that sets the drop flag only for
seeds that fall outside both groups of eight fails ``seed/directed.vec`` on
its columns with five or six seeds in one group, and passed every committed
file before them.

The late list, its window and its rows, and the interface registers that
some of these faults concern, have since been replaced by the windows of
sector 3 and column 0 and by the stream. The faults of the third table were
planted on ``04b66b8``, each in a copy that ran all 11 Verilator runs of
``make unit-seed``.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Fault in the stream and the late windows
     - Failing runs
   * - the count of column 0 seeds that a group takes reads the kind bits in
       another order
     - all 11
   * - the second place of column 0 among the first three late places takes
       seed 0 of its window
     - 8 of 11, all directed files and ``random_low.vec``
   * - the settle takes a frame whatever ``stream_ready`` says
     - the wait and the lost-frame runs
   * - member 2 keeps its fields when it holds no kept seed
     - all 11
   * - a group without members gets no ``stream_first``
     - the three runs of ``seed/directed.vec``, by its frame without seeds
   * - a dropped member counts in the rank
     - ``random_max.vec``, its burst run and the three runs of
       ``seed/directed.vec``
   * - the order of column 0 ignores the half of column 63 that the tables
       merge when the frame is taken
     - the three runs of ``seed/directed.vec``, by the frame
       ``half_above_first``
   * - a list entry loses to the late places past the four seeds of column 0
     - the three runs of ``seed/directed.vec``
   * - the banks of sector 3 give by the count of column 0
     - 9 of 11

The frame without seeds and ``half_above_first`` were added when their
faults passed every file before them.

The runs do not cover a reset while a frame waits in the tables or while a
frame streams, ``stream_ready`` falling while a frame streams, columns out
of order, or occupancies above 50 percent.
