# Protocol model runs

`make model` with rumur 2025.02.02 (Debian package), verifiers compiled with `gcc -O2 -mcx16` and
run on 3 threads, on the tree of the commit that last changed this record. The whole target took 355 s
of wall time and passed. The earlier run of this record (567 s, before the event buffer model
let the decision FIFO refuse a decision) found the same states for every passing transport run.

## Adopted rules

| Model | Size | States | Rules fired | Time |
|---|---|---|---|---|
| transport | 2 hosts, 2 requests each, 2 messages each way, 1 loss, 1 duplicate, 1 reset, modulus 4 | 1,764,658 | 6,660,501 | 20 s |
| transport | main size with 2 losses and 2 duplicates | 6,106,276 | 28,494,976 | 96 s |
| transport | main size with 2 resets | 8,087,199 | 30,955,679 | 98 s |
| transport | 1 host, 2 requests, no reset | 1,343 | 5,130 | 0 s |
| transport | 1 host, 2 requests, 1 reset | 9,206 | 36,119 | 0 s |
| transport | 1 host, 4 requests, 2 losses, 2 duplicates, 2 resets | 924,990 | 4,474,534 | 10 s |
| transport | 1 host, 4 requests, 3 messages each way | 1,462,120 | 8,938,585 | 32 s |
| event buffer | 2 slots, 3 resets | 16,293 | 72,945 | 0 s |
| event buffer | 3 slots, 6 resets | 320,264 | 1,764,823 | 12 s |

The event buffer rows are from `make model-event-buffer` on `2610511`, which took 57 s with
its planted faults, after slots that are queued or read passed to sys (review row y). The
transport rows are from the earlier run of the whole target, and the transport model has not
changed since. The event buffer runs grew from 9,723 and 174,485 states when the refusal of a
decision by the decision FIFO was added, and from 10,236 and 180,542 states with the handover
step and the mark of a sys reset.

```
model: transport fault0 passed, 1764658 states, 6660501 rules fired in 20s.
model: transport fault0.HOSTS1.OPS4.CAPACITY3 passed, 1462120 states, 8938585 rules fired in 32s.
model: event_buffer fault0 passed, 16293 states, 72945 rules fired in 0s.
model: event_buffer fault0.SLOTS3.RESETS6 passed, 320264 states, 1764823 rules fired in 12s.
model: every protocol model passed and every planted fault was caught
```

## Old rule and planted faults

Each planted fault must stop the verifier on the property named in `mk/murphi.mk`, and it did.
Finding 7 of the plan's review fails on the old rule in both halves:

```
model: transport fault1.HOSTS1.RESETS0 caught by "requests execute in sequence order", 131 states, 318 rules fired in 0s.
model:   Startstate "power up" fired.
model:   Rule "host sends or resends its request", h: Host_0 fired.
model:   Rule "host sends or resends its request", h: Host_0 fired.
model:   Rule "board takes a request", i: BoardSlot_1 fired.
model:   Rule "host takes a message", i: HostSlot_1 fired.
model:   Rule "host sends or resends its request", h: Host_0 fired.
model:   Rule "board takes a request", i: BoardSlot_1 fired.
model:   Rule "board takes a request", i: BoardSlot_0 fired.
model: transport fault1.HOSTS1 caught by "no request executes twice", 75 states, 122 rules fired in 0s.
```

| Model | Fault | Caught by | States |
|---|---|---|---|
| transport | 2, no session | no request executes twice | 115 |
| transport | 3, replay to any source | a host accepts only the reply to its own request | 5,524 |
| transport | 4, host resends after a reset | no request executes twice | 15,129 |
| transport | 5, host renumbers when the outcome is ambiguous | no request executes twice | 28,426 |
| transport | 6, copies outlive the modulus | requests execute in sequence order | 141,950 |
| transport | 7, host never resends | liveness, every host finishes its requests | 26,307 |
| transport | 8, stale reply echoes the request's session | board rejected its own next number | 15 |
| event buffer | 1, window timed in core | an accept that meets the end of its window has one outcome | 3,303 |
| event buffer | 2, readout in any order | readout follows accept order | 7,325 |
| event buffer | 3, a core reset frees the slots of sys | a slot that sys holds stays with sys through core and bx resets | 1,727 |
| event buffer | 4, core keeps sys slots through a sys reset | exactly one owner while no reset is in progress | 2,773 |
| event buffer | 5, core keeps waiting slots through a bx reset | every waiting slot has its window open in bx | 220 |
| event buffer | 6, a core reset clears the mark of a sys reset | a slot that sys holds stays with sys through core and bx resets | 3,192 |
| event buffer | 7, bx keeps its windows through a core reset | verdict for a slot that is not waiting | 2,492 |
| event buffer | 8, decision lost while bx is in reset | liveness, every slot can return to the free pool | 18,189 |
| event buffer | 9, write address lags by one frame | a slot read out holds the frame it was accepted for | 2,434 |
| event buffer | 10, a refused decision leaves its slot waiting | every waiting slot has its window open in bx | 7 |
| event buffer | 11, a core reset splits a handover | a slot that sys holds stays with sys through core and bx resets | 659 |

The event buffer faults 3, 6 and 11 replaced the earlier faults 3 (sys keeps reading through a
core reset, now the adopted rule) and 6 (core leaves reset before sys has seen it, now that sys
is no partner of core). Six runs of faults 3, 4, 6 and 11 each stopped on the same property
every time.

The state counts of the failing runs change from run to run, because three threads search in
parallel and the first error found ends the run. In earlier runs of the same target, fault 3 of
the transport stopped after 503 and 6,237 states and fault 6 of the event buffer after 1,282 and
1,606.

## What the runs changed

The plan states the replay rule without a source, so the stored reply for the last number goes to
whichever host sends that number. Run as fault 3, the model stopped (after 503 to 6,237 states in
different runs) with host B accepting host A's reply. The adopted rule replays only to the source of the stored reply, and a
host renumbers only when the board is exactly one number ahead (fault 5 shows why).

The first event buffer model kept the decision FIFO and the open windows of bx in one queue.
When the release exception for a partner in reset was added, the verifier stopped with a queue
overflow: core wrote decisions while bx was in reset, was reset itself, left its reset while bx
was still in reset, and wrote more. A core reset now flushes the decision FIFO, and the model keeps
the FIFO and the windows apart.

A review of the event buffer found that the slot of a decision refused by the decision FIFO had no
stated outcome. The model now lets the FIFO refuse any decision, which stands for a full FIFO and
for a bx reset that core does not see yet, and core frees the slot at once. Both sizes pass. Run
as fault 10, a refused decision that leaves its slot waiting stops the verifier on the window
invariant after one frame:

```
model: event_buffer fault10 caught by "invariant "every waiting slot has its window open in bx" failed", 7 states, 8 rules fired in 0s.
model:   Startstate "power up" fired.
model:   Rule "core takes a free slot at a frame header", s: Slot_1 fired.
model:   Rule "the decision FIFO refuses the decision of the oldest frame" fired.
```

The loss tests found that events accepted just before a loss of the bunch clock were never read
out (review row y). The rules that freed every slot with a core reset passed the model, because
no property asked that a slot queued or being read survive a core reset. The new invariant on
the slots of sys asks it, and the old rule, run as fault 3, fails it as soon as core is reset
after a handover:

```
model: event_buffer fault3 caught by "invariant "a slot that sys holds stays with sys through core and bx resets" failed", 1387 states, 3837 rules fired in 0s.
model:   Startstate "power up" fired.
model:   Rule "core takes a free slot at a frame header", s: Slot_1 fired.
model:   Rule "core sends the decision of its oldest frame" fired.
model:   Rule "bx opens the window of a decision" fired.
model:   Rule "bx ends a window", p: 0, accepted: true fired.
model:   Rule "core takes a verdict" fired.
model:   Rule "the handover gives the slot to sys", s: Slot_1 fired.
model:   Rule "reset asserted", d: CORE fired.
```

| Run | Before | After |
|---|---|---|
| transport, 2 hosts | plan's replay to any source: error after 503 states | passed, 1,764,658 states |
| event buffer, 2 slots | one queue for FIFO and windows: error after 10,342 states | passed, 9,723 states |
| event buffer, 3 slots | same: error after 87,999 states | passed, 174,485 states (6 resets) |
| event buffer, 2 slots | refused decision leaves its slot waiting (fault 10): error after 7 states | refusal frees the slot: passed, 10,236 states |
| event buffer, 3 slots | same | passed, 180,542 states (6 resets) |
| event buffer, 2 slots | core reset frees every slot (fault 3 of the new invariant): error after 1,727 states | sys keeps its slots: passed, 16,293 states |
| event buffer, 3 slots | same | passed, 320,264 states (6 resets) |

## Checks of the checker

`formal/murphi/check.sh` was seen to fail in each case it must fail:

| Input | Result |
|---|---|
| `PATH` without rumur | `model: rumur is not installed (apt-get install rumur)`, exit 1 |
| adopted model with fault 3 switched on as fault 0 | `model: transport_broken fault0 FAILED, 1002 states`, exit 1 |
| transport with 3 messages each way | `model: transport fault0.CAPACITY3 timed out after 300 s`, exit 1 |
| fault 2 of the event buffer named with the wrong property | `NOT caught by "no request executes twice"`, exit 1 |
| planted fault without a property | `model: a planted fault needs the property that must catch it`, exit 1 |

`make transport-faults` plants 14 faults in a copy of the C++ reference. All 14 were caught, and
every one of the 14 transport tests failed on at least one of them.

## Not run or not finished

The transport with two hosts and 3 messages each way did not finish within 300 s (about 24.5
million states explored when it was stopped), and neither did one host with 4 requests, 3 messages
each way, 2 losses, 2 duplicates and 2 resets. With two hosts, two resets together with two losses
and more than two requests per host were not run. More than one outstanding request per host was
not modelled. The event buffer was not run with more than 3 slots.
