Protocol models
===============

Two protocols are model-checked with rumur before their RTL is written: the
register transport between hosts and the board, and the ownership of event
buffer slots across the core, bx and sys domains. The rules in this chapter
are the ones that passed. The RTL must follow them, and a change to them
needs the models run again.

Run the models with ``make model``. You need the Debian package ``rumur``.
The target fails when rumur is missing, when a model finds an error, when a
planted fault is not caught by its property, or when a run exceeds 300 s.
Each verifier is compiled with ``gcc -O2 -mcx16`` and runs on three threads.
The figures of the last run are kept in the run record under ``runs/murphi``.

Rumur's own deadlock detection is off, because a transport run that has
finished has no enabled rule. Deadlock is covered by the liveness properties
instead. A liveness property holds when from every reachable state some
state that satisfies it can still be reached, so a stuck state fails it.

Register transport
------------------

Board rules
~~~~~~~~~~~

The board keeps a 16-bit session number, a 32-bit next sequence number, and
the stored reply of the last executed request together with that request's
sequence number and source (IPv4 address and UDP port).

1. When the first request after a reset of sys arrives, the board draws its
   session number from the low 16 bits of a free-running 125 MHz cycle
   counter. The values 0 and the previous session are skipped by counting on.
   The previous session is kept through a sys reset.
2. A request whose session differs from the board's is answered stale.
3. A request that carries the next number is executed. Its reply is stored
   with its number and source and sent, and the next number advances by one,
   wrapping from ``0xFFFFFFFF`` to 0.
4. A request that carries the number before the next one and comes from the
   source of the stored reply gets the stored reply again. It is not executed.
5. Every other request is answered stale.
6. A sys reset closes the session, sets the next number to 0 and drops the
   stored reply.

Every reply echoes the session and sequence number of the request that it
answers. A stale reply also carries the board's session and next number.
Session 0 is never used by the board, so a request with session 0 is always
stale.

Host rules
~~~~~~~~~~

A host keeps one request outstanding and resends the same copy after a
timeout. It takes a reply only when the reply comes to its own address and
echoes the outstanding request's session and number, and it drops every other
reply.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Reply to the outstanding request
     - What the host does
   * - Done
     - Takes the result. The next request uses the number plus one.
   * - Stale, host session is 0
     - Takes the board's session and next number and sends the request again
       with them. This is how a host learns the session when it starts.
   * - Stale, board session differs from the host's
     - The board was reset while the request was out, and the request may have
       executed before the reset. The host takes the new session and next
       number, reports the outcome as unknown, and never sends that request
       again.
   * - Stale, same session, board next = number + 1
     - Another host took the number, so the request never executed. The host
       sends it again with the board's next number.
   * - Stale, same session, board next further ahead
     - The request may have executed before another host's. The outcome is
       unknown, and the host does not send it again.
   * - Stale, same session, board next = number
     - Cannot happen. The model treats it as an error.

When the outcome is unknown, the software above the host reads back the state
that the request would have changed before it repeats a write. With one host
the board is never more than one number ahead of the outstanding request, so
without a sys reset the outcome is never unknown.

Two hosts
~~~~~~~~~

All hosts share one session and one sequence space. The stored reply is sent
again only to the source that made it, so a host whose number was taken by
another host is told to renumber instead of being handed the other host's
reply. The cost is the fifth row of the host table. If a host loses
its reply and another host executes a request before the retry, the first
host cannot tell whether its request ran.

Sequence and session widths
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The board compares numbers only for equality. A late copy is mistaken for the
next request only if it has outlived 2^32 executions. A minimum Ethernet frame
with preamble and gap takes 672 ns at 1 Gb/s, so the board executes at most
1.49 million requests per second, and 2^32 of them take at least 48 minutes.
No copy lives that long in the network, and a host's timeout is far shorter.
The model uses a modulus of 4 and removes a copy once the board has moved 4
numbers past it, which stands for the same lifetime bound.

The session differs from the previous one by rule 1, which is all that a sys
reset needs. After a reconfiguration the previous session is lost. The draw
then depends on when the first request arrives, and it repeats the session
from before the reconfiguration with a chance of about 1 in 65,536. A retry
that crosses a reconfiguration is therefore protected by chance and not by
rule.

Model
~~~~~

The model is ``formal/murphi/transport.m``. Each message in a channel can be
delivered next, which gives any reordering. A host may resend at any time,
which covers every timeout value. The session is a counter that
advances at each reset, because within the model the only property of the
draw that matters is that it differs from the previous session.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Size
     - Main run
     - Lossier network
     - Two resets
   * - Hosts, requests per host
     - 2, 2
     - 2, 2
     - 2, 2
   * - Messages each way in the network
     - 2
     - 2
     - 2
   * - Losses, duplicates
     - 1, 1
     - 2, 2
     - 1, 1
   * - Sys resets
     - 1
     - 1
     - 2
   * - Sequence modulus
     - 4
     - 4
     - 4

The model is also run with one host: with 2 requests and no reset, with 2
requests and one reset, with 4 requests, 2 losses, 2 duplicates and 2 resets,
and with 4 requests and 3 messages each way. With 4 requests the sequence
number wraps.

.. list-table::
   :header-rows: 1
   :widths: 40 35 25

   * - Property
     - Checked as
     - Planted fault that breaks it
   * - No request executes twice
     - assertion at execution
     - 2, 4, 5, old rule with a reset
   * - Requests execute in sequence order
     - assertion at execution
     - 6, old rule without a reset
   * - A host accepts only the reply to its own request
     - assertion at the host
     - 3, old rule with two hosts
   * - Every host finishes its requests
     - liveness
     - 7
   * - A message that a state does not expect
     - error
     - 8

The planted faults are selected by the ``FAULT`` constant of the model.

.. list-table::
   :header-rows: 1
   :widths: 8 52 40

   * - Fault
     - Change
     - Test in ``model/transport``
   * - 1
     - the old rule: no session, anything but the last number executes
     - finding 7 delayed erase and retry across a sys reset, old rule
   * - 2
     - no session, a reset only restarts the next number
     - finding 7 retry across a sys reset
   * - 3
     - the stored reply is sent to any source
     - two hosts on one number
   * - 4
     - the host resends under the new session after a reset
     - finding 7 retry across a sys reset
   * - 5
     - the host renumbers on every stale reply of its own session
     - ambiguous stale reply
   * - 6
     - copies live longer than the sequence modulus
     - short number outlived by a late copy
   * - 7
     - the host never resends
     - lost request resent
   * - 8
     - a stale reply carries the request's session instead of the board's
     - stale reply for the next number

Reference
~~~~~~~~~

``model/transport`` holds a C++17 reference of the board rules and the host
rules. ``make transport-test`` (part of ``make test``) replays each
counterexample against it, under the adopted rule and, where the case comes
from the old rule, under the old rule too. ``make transport-faults`` plants
faults in a copy of the reference and fails unless every test fails on at
least one of them.

Findings
~~~~~~~~

The old rule of the plan (no session, the stored reply only for the last
request) fails in both halves of review finding 7. With one host and no
reset, the shortest counterexample sends request 0 (the erase) twice,
executes one copy, executes request 1, and then delivers the other copy of
request 0, which executes again out of order. With a reset, request 0 executes, the board is
reset, and the retry of request 0 executes again.

The plan replays the stored reply for the last number whatever its source.
With two hosts that had both learned next number 0, host B's request 0
arrived after host A's had executed, and B accepted A's reply as its own
while its own request never ran. Rule 4 therefore requires the same source.

A host that renumbered on every stale reply of its own session executed a
request twice. Host A's request 0 ran and its reply was lost, host B ran
request 1, and A's retry was answered stale with next number 2. Had A sent
the request again as 2, it would have run twice. The fourth and fifth rows
of the host table come from this case.

What the model leaves out
~~~~~~~~~~~~~~~~~~~~~~~~~

* Three messages each way with two hosts. The run was stopped at 300 s after
  more than 24 million states.
* With two hosts, more than two sys resets, more than two losses or
  duplicates, two resets together with two losses, and more than two
  requests per host.
* More than one outstanding request per host.
* Losses beyond the budget. The board takes a request only when the network
  has room for its reply, so a full network never drops a reply.
* Reconfiguration, where protection is by chance (see above).
* The contents of requests, the register bus behind them, and the MAC, IP
  and UDP layers.

Event buffer slot ownership
---------------------------

Slot states
~~~~~~~~~~~

The core domain keeps a state for each of the 16 slots. A slot is owned by
exactly one of the following at any time.

.. list-table::
   :header-rows: 1
   :widths: 22 18 30 30

   * - State
     - Owner
     - Entered
     - Left
   * - Free
     - core
     - at power-up, after a reject, after a release, after a refused
       decision, and when core frees the slot in a reset
     - at a frame start
   * - Core writing
     - core
     - at a frame start
     - when the frame's decision is sent to bx or refused
   * - Waiting for accept
     - core and bx
     - when the decision is sent to bx
     - when bx's verdict reaches core
   * - Handing over
     - sys
     - when an accept verdict reaches core
     - in the next core cycle, when the queue entry is written
   * - Queued for readout
     - sys
     - when the queue entry is written
     - when sys starts reading the slot
   * - Sys reading
     - sys
     - when sys starts reading
     - when the release reaches core

Four dual-clock FIFOs carry the handover, each in order: decisions (core to
bx, slot number), verdicts (bx to core, slot number, accept or reject and the
decision word as driven), the readout queue (core to sys, slot number) and
releases (sys to core, slot number).

The last three states belong to sys, although core keeps their record. Core
records them apart from its own states, in registers that only a sys reset
clears. A slot that sys holds therefore stays with sys through a reset of core
or bx, including the core reset that a loss of the bunch clock holds, and
returns to core only with its release or with a sys reset. The queue and
release FIFOs are reset by sys alone for the same reason.

Accept window
~~~~~~~~~~~~~

Only bx decides the outcome of a window. For every decision it drives, bx
samples the accept input once, in the window crossing, and sends exactly one
verdict to core: accept if the sample was high, reject otherwise. An accept
that arrives in the last crossing of a window is therefore an accept, and
there is no second path that could free the slot at the same time. Core does
not time windows. It frees a waiting slot only on a reject verdict or a bx
reset.

Accepted slots enter the readout queue in the order in which their verdicts
reach core, and sys reads the queue in order, so readout follows accept
order. A change of the accept latency can end a newer window before an older
one. The model allows any open window to end first.

An accept verdict sets a single handover register, which belongs to sys and
has no core reset. The queue entry, word 56 of the jet list and the record
that sys holds the slot all follow from that register in the next core cycle.
A core reset that starts in the cycle of the verdict therefore either finds
the slot still waiting and frees it, or finds the handover made and leaves it
to sys. It never splits the two.

Resets
~~~~~~

Each of core, bx and sys can be reset alone at any time.

1. A domain's own reset clears its part of the handover and flushes its side
   of every FIFO it shares.
2. Core and bx act on each other's reset when their synchronized copy of it
   rises, as given in the table below, and flush their side of the shared
   FIFOs.
3. Core and bx each leave reset only after the other has seen the reset, or
   is itself in reset. A partner in reset needs no acknowledge, because its
   own reset clears everything that the acknowledge would.
4. While core sees bx in reset, a decision is not sent, and its slot is
   freed at once.
5. The decision FIFO can refuse a decision, because it is full or because a
   bx reset has started that core does not see yet. No window opens, and
   core frees the slot at once.
6. A sys reset sets a mark in core at once, without a clock. Core sees the
   mark through a synchronizer that no core reset clears, frees every slot
   that sys held, and clears the mark once sys is out of reset. While core
   sees the mark, an accepted slot is freed instead of queued. Sys does not
   wait for core, so it can leave its reset while core has no clock.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Slot state
     - Core reset
     - Bx reset
     - Sys reset
   * - Free
     - stays free
     - stays free
     - stays free
   * - Core writing
     - freed, frame not stored
     - unchanged, and freed at its decision if bx is still in reset
     - unchanged
   * - Waiting for accept
     - freed, and bx drops the window when it sees the reset
     - freed when core sees the reset, window lost
     - unchanged, and freed at an accept while core sees the mark
   * - Handing over
     - unchanged, the handover completes
     - unchanged
     - queue entry lost, freed when core sees the mark
   * - Queued for readout
     - unchanged, read out in full
     - unchanged
     - dropped from the queue, freed when core sees the mark
   * - Sys reading
     - unchanged, read out in full
     - unchanged
     - readout stopped, freed when core sees the mark

A slot that core frees during its own reset cannot be taken again before the
reset ends, and by rule 3 bx has dropped it by then. Between a sys reset and
core's sight of the mark the slots that sys held are neither free nor read,
and after a loss of the bunch clock that lasts until the clock returns.

Model
~~~~~

The model is ``formal/murphi/event_buffer.m``. The latencies of the crossings
and the accept latency are abstracted, so every step of every domain can
happen in any order. Core's sight of the mark may come at any time, in or out
of core's reset, which also covers a core clock that stops and returns. A
frame's identity is a per-slot generation number that the core writes into
the slot memory at its decision and that travels with the slot through the
FIFOs. The main run has 2 slots and at most 3 resets in total. A second run
has 3 slots and at most 6 resets. Because the resets are limited, a slot that
only a further reset could free shows up as a liveness violation.

.. list-table::
   :header-rows: 1
   :widths: 44 22 34

   * - Property
     - Checked as
     - Planted fault that breaks it
   * - A slot has at most one owner
     - invariant
     - 11, caught first by the invariant on the slots of sys
   * - A slot has exactly one owner while no domain is in reset and core has
       seen every sys reset
     - invariant
     - 4
   * - A slot that is queued, read or released is one that sys holds, and
       one that sys holds is queued, read or released exactly once unless a
       sys reset is not yet seen
     - invariant
     - 3, 6, 11
   * - Every waiting slot has its window open in bx
     - invariant
     - 5, 10
   * - A slot read out holds the frame it was accepted for
     - assertion at the start and end of a read
     - 9
   * - Readout follows accept order
     - assertion at the start of a read
     - 2
   * - An accept that meets the end of its window has one outcome
     - assertion when core takes a verdict
     - 1
   * - A verdict or release that a state does not expect
     - error
     - 7
   * - Every slot can return to the free pool
     - liveness
     - 8

Findings
~~~~~~~~

The first version of the model merged the decision FIFO with the open windows
in bx, so a core reset left alone the decisions that core had written while
bx was in reset. With the release exception of rule 3, core then left its
reset while bx was still in it, and the stale decisions would have opened
windows for freed slots (reported as a queue overflow after two core
resets). The decision FIFO is now flushed by a core reset as rule 1 requires,
and the model keeps the FIFO apart from the windows.

The refusal of a decision by the decision FIFO (rule 5) was added to the
model after the RTL was written, because the slot of a refused decision had
no stated outcome. With the slot freed at once the model passes. Fault 10
leaves the slot waiting instead, and the verifier stops on the window
invariant after one frame.

The earlier rules freed every slot with a core reset, and sys dropped its
queue and stopped its readout when it saw the reset. That passed the model,
but a loss of the bunch clock holds core in reset, so the events accepted
just before a loss were never read out (review row y). Slots that sys holds
now belong to sys. Three designs were rejected on the way and are kept as
faults. Fault 3 frees sys's slots with a core reset, as before. Fault 6 clears
the mark with a core reset, as the synchronizer of the earlier rules was
cleared, so a sys reset during a loss is never seen and its slots are lost. Fault 11 frees a slot with a core reset in the cycle in which its
queue entry is written. Each is caught by the invariant on sys's slots.

Each planted fault is a design that was considered and rejected. The named
cases below replay them and go into the test plan for the event buffer RTL.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Case
     - Sequence
     - Expected result
   * - EB-split-window
     - Core times the window on its own and frees the slot. The slot takes the
       next frame and waits again. The accept sampled by bx for the old frame
       then arrives.
     - With the adopted rule there is no core timer. The slot is freed only by
       the reject verdict, and the new frame waits for its own verdict.
   * - EB-readout-order
     - Two slots are accepted one after the other, and sys picks the second
       first.
     - Readout in accept order.
   * - EB-core-reset-queued
     - Core is reset with a slot queued for readout. Core leaves reset and
       takes new frames.
     - The slot stays with sys, core does not take it, and it is read out in
       full.
   * - EB-core-reset-readout
     - Core is reset while sys reads a slot, also with the core clock stopped
       as in a loss of the bunch clock.
     - The readout goes on through the reset and reads the slot in full. The
       release waits for core and frees the slot.
   * - EB-sys-reset
     - Sys is reset with one slot queued and one being read.
     - Both slots are free once core has seen the reset, and nothing leaks.
   * - EB-sys-reset-in-core-reset
     - Sys is reset for one cycle while core is in reset with its clock
       stopped and sys holds slots.
     - No slot is read. The slots are free once the core clock is back and
       core has seen the reset.
   * - EB-handover-in-core-reset
     - A core reset starts in the cycle in which the queue entry of an
       accepted slot is written.
     - The slot is either queued and read out in full, or free. Never both,
       and never neither.
   * - EB-bx-reset
     - Bx is reset with one slot waiting for its accept.
     - The slot is freed when core sees the reset, and no verdict for it
       arrives later.
   * - EB-bx-keeps-window
     - Core is reset with a window open in bx, then leaves reset.
     - Bx drops the window, so no verdict arrives for the freed slot.
   * - EB-decision-during-bx-reset
     - A frame's decision is due while core sees bx in reset.
     - The slot is freed at once and returns to the pool.
   * - EB-write-address
     - A new frame is written through the slot number of the previous frame
       while that slot waits for its accept, and the slot is then accepted.
     - The readout returns the accepted frame. The testbench compares every
       map read out with the frame sent.
   * - EB-refused-decision
     - The decision FIFO refuses a decision, because it is full or because
       a bx reset started before the write and core does not see it yet.
     - The slot is free in the core cycle after the write, and no verdict
       for it arrives.

What the model leaves out
~~~~~~~~~~~~~~~~~~~~~~~~~

* Frames that find no free slot, busy and the busy threshold. Such frames
  never own a slot.
* The fill of the decision FIFO. The model lets it refuse any decision, which
  covers a full FIFO and a bx reset that core does not see yet.
* The accept latency value, the window crossing and unmatched accepts. Only
  the order of events is modelled.
* The contents of the slot memory beyond the frame identity, and the jet
  lists beside the maps.
* The length of reset pulses and synchronizer delays, beyond the order of
  assertion, sight by each partner and release. Core's sight of a sys reset
  is one step, so the cycles in which the sight outlasts the mark are left
  to the testbench, which sweeps a one-cycle sys reset across the handover.
* More than 3 slots, and more resets than the two runs allow.
