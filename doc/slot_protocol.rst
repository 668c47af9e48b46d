Thulite-CFEB slot protocol models
=================================

A slot of the event buffers passes between three owners. The copy engine
writes it after a pretrigger is taken, the slot table holds it through the
L1A latency and match window, and the formatter reads it out once it has
been matched and queued. Events must leave in L1A order, a capture must
never write a slot that is being read, and a freed slot must never be read.
We checked this lifecycle with two Murphi models at two slots, the smallest
size at which a take, a match and a readout compete for slots. Both run
with ``make model`` (rumur, its C compiled with ``-O2 -mcx16``, two
threads) and are kept out of CI.

Message model
-------------

``model/slot_messages.m`` has five parties: the slot table, the copy
engine, the matcher with its window timers, the readout queue and the
formatter. They exchange these messages over first-in first-out channels:

- ``ALLOC`` (take) from the table to the copy engine, and ``ARM`` to the
  matcher,
- ``CAPTURE_DONE`` from the copy engine,
- ``MATCH`` (L1A match) and ``CLOSE`` (window close) from the matcher,
- ``PUSH`` and ``READY`` from the table to the readout queue,
- the formatter take, which pops the queue head, and ``DONE`` (trailer
  sent, slot free) back to the table.

Channels from different senders interleave freely, so any delay between
the units is covered. Every receiver lists the messages that each of its
states expects, and any other message is an error. Time is abstract. A
window opens and closes at any moment, but never ahead of the window of
an older slot, and an L1A can come whenever a window is open. The formatter
has a read stage and a send stage, so it can read the next slot while the
previous trailer is still on its way.

Pipeline model
--------------

``model/slot_pipeline.m`` has one rule per ``clk`` cycle. Its inputs are
the pretrigger offer (word 3 only), the L1A (one cycle after the first
cycle of a crossing, where the pin register has it), ``ro_ready`` and a
register write of ``L1A_LATENCY`` and ``L1A_WINDOW``, in any combination.
Each cycle reads the registered slot table, readout queue and formatter
state and writes them at its end. The model keeps only the forwarding
paths that the interface gives:

- a slot freed in a cycle can be taken by a pretrigger in that cycle,
- a matched slot joins the readout queue at once, even while its capture
  runs,
- the formatter takes the queue head only after its capture has ended,
- an unmatched slot is freed at the later of its window close and its
  capture end,
- of the open slots in the window, the oldest is matched.

The copy engine writes the slot in two words, the first early and the
last in the final busy cycle. The formatter reads both words, hands the
slot to its send stage, and raises ``rq_done`` in the cycle after the
trailer. Idle fields (ages, tags and slot numbers of free entries, empty
queue entries and event buffer words of free slots) are undefined, and a
read of one is an error.

Numbers are scaled down so that the state space stays small while every
phase relation of the real design is kept.

=========================== ================= =============================
Quantity                    Model             Design
=========================== ================= =============================
Slots                       2                 8
Event buffer writes         2                 45
Capture busy cycles         5 to 8            about 50, at most 64
Age in the take crossing    1                 9
``L1A_LATENCY``             0 to 3            0 to 255
``L1A_WINDOW``              1 to 6            1 to 15
Words sent per event        2                 92
=========================== ================= =============================

The capture length is chosen at reset from four values, so a capture ends
in every phase of the sample. The window may be longer than the spacing
of two takes, which the design never allows (see below), so the oldest
match rule is exercised as well.

Properties
----------

=================================== ========================================================
Property                            Check
=================================== ========================================================
One owner                           A slot is free, written by the copy engine, read by
                                    the formatter or held by the table, exactly one at a
                                    time. The formatter's two stages hold different slots.
No write during a read              The copy engine never writes a slot that the formatter
                                    reads or sends.
Freed slot untouched                A free slot is in no channel, queue entry, timer or
                                    formatter stage, and is never read.
Data                                Every word the formatter reads is defined and carries
                                    the tag of the event that the table holds for the slot.
Order                               Each match gets a sequence number, and events leave the
                                    queue in that order.
Unexpected message                  Any message or pulse that the receiver's state does not
                                    expect (``rq_done`` for a slot not read out, a second
                                    decision for a slot, a take into an allocated slot)
                                    stops the check.
Timely free                         After the first cycle of a crossing, no unmatched,
                                    captured slot has an age at or past the window end.
Deadlock                            From every reachable state all slots can drain back to
                                    free with the queue and the formatter empty. The message
                                    model also has the checker's own deadlock test.
=================================== ========================================================

Cover points make sure that the collisions are reached: a take of the
slot of ``rq_done`` in the same cycle, a formatter take in the cycle of
``rq_done`` and while the previous event is sent, an L1A in the last
crossing of a window, an L1A between two open slots, a match during the
capture, a window that closes in the capture end cycle, before it, and
before the take, and pretriggers dropped for a running capture and for a
full table. A cover point that is not hit fails the run.

Results
-------

Both models pass. The runs below were made with ``make model`` on two
threads.

================ ========= ============ ======== ======
Model            States    Rules fired  Time     Result
================ ========= ============ ======== ======
slot_messages    3,532     9,196        < 1 s    pass
slot_pipeline    271,296   24,837,120   140 s    pass
================ ========= ============ ======== ======

To show that the checks can fail, each model was run once from a copy
with one rule broken, and both failures were found:

================ ============================================= ================================================ ======
Model            Broken rule                                   Reported                                         States
================ ============================================= ================================================ ======
slot_messages    formatter takes the head before ``READY``     invariant "formatter owns only matched,          35
                                                               captured slots" failed
slot_pipeline    unmatched slot freed at window close without  invariant "copy engine owns only its capturing   480
                 waiting for the capture end                   slot" failed
================ ============================================= ================================================ ======

Left out
--------

- Only two slots. A queue push and pop in the same cycle needs a third
  slot and is not reached. With two slots the queue never holds two
  entries while the formatter is idle.
- The scaled numbers above. Age wrap at 3564 crossings is not modelled.
- ``fc_bc0``. The model counts each slot's age in crossings, and a
  renumbering of crossings while a slot is open is not covered.
- Core reset in mid-traffic, the pretrigger decision itself (quality,
  hold-off, dropped candidates), the counters and ``STATUS``.
- The two-cycle read latency of the event buffers. A read is checked
  against the buffer in the cycle it is presented, and any write to a
  slot that the formatter holds is an error.
- Header, data and CRC contents. A tag per event stands for the data.

Decisions for the specification
-------------------------------

The interface note (Thulite-CFEB interface, section Slots and L1A match)
leaves these points open. The models take them as follows, and the
specification should state them.

- An unmatched slot is closed in every crossing in which its age is at
  least ``L1A_LATENCY + L1A_WINDOW``, not only in the crossing where it
  equals that sum. The model closes it in the crossing's first cycle, and
  the design in the cycle after, with the L1A. Once closed it stays
  closed, and is freed when its capture ends, even if the registers are
  raised meanwhile.
  A closed slot is never matched.
- A write of ``L1A_LATENCY`` or ``L1A_WINDOW`` applies to slots already
  open, from the next cycle.
- An L1A is matched in the second cycle of its crossing against the
  registered table, so it never sees a slot taken in that cycle. A slot is
  taken in the crossing of age 9, so the first L1A that can match it is at
  age 10. With ``L1A_LATENCY + L1A_WINDOW`` of 10 or less no L1A can match,
  and the slot is freed when its capture ends.
- Each slot gets exactly one decision, a match or a close. An L1A in the
  last crossing of the window matches, and the slot is then not closed.
- ``capture_end`` comes in the cycle of the last slot write. The slot
  counts as captured from the next cycle, so ``rq_valid`` rises one cycle
  after ``capture_end`` at the earliest. A closed, unmatched slot is freed
  in the ``capture_end`` cycle itself, and a close in that same cycle frees
  it too.
- The take sees every free of its own cycle. In the model only
  ``rq_done`` can fall in a take cycle, because its takes are in the
  second cycle of crossing B, its window closes in first cycles, and a
  capture end free happens while ``capture_busy`` is still 1. In the
  design, frames out of period can also put a window close in a take
  cycle.
- A matched slot is pushed at the end of the match cycle, and a queue head
  whose capture has not ended holds back the slots behind it.
- The ready indication of a slot never overtakes its push into the queue.
  In the design both come from the same table, so this holds by
  construction.
- Two open slots are never inside the window together in the design.
  A capture is busy for at least 45 cycles because it makes 45 writes,
  so takes are at least 46 cycles apart, which is 48 cycles or 24
  crossings once aligned to word 3. The window is at most 15 crossings. The oldest match rule is kept, but no test at the ports
  can reach it.

Counterexamples
---------------

The pipeline model first closed a window when the age equalled
``L1A_LATENCY + L1A_WINDOW``, which is the plain reading of "reaches".
With latency 0 and window 1 the trace took a pretrigger, sent no L1A, and
the slot met its first close test one crossing past the window end. It was
never closed, and the check "unmatched slot outlives its window" failed
when the capture had ended. The same trace is found after 1,584 states
when the final model is run with the old close. The close now fires at any age
at or past the window end, and the case is in
``tests/cases/slot_protocol_cases.txt`` with its stimulus at the ports.

The other traces seen while the models were written were faults of the
models themselves, and no trace came from the message model's protocol.
