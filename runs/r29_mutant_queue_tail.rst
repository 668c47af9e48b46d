r29: the queue tail survivor
============================

``queue_manager.sv:311`` writes the queue entry at the tail on every
cycle, where the design writes it only when a slot is queued. It survived
the sign-off's mutant check and was left unexamined in r19. This run
looked again for a testbench check that kills it and for a proof that it
changes nothing at the ports. Neither was reached, and it stays listed as
unexamined.

Bench check
-----------

By the rules of the interface (Thulite-CFEB interface, Slots and L1A
match, and Event format) the formatter reads ``rq_slot``, ``rq_start``, ``rq_strip``,
``rq_quality`` and ``rq_bx`` only when it takes the head, so the tail
entry reaches a port only with all eight slots queued. The formatter then
holds no slot, so the head is still capturing and was taken last. Ages
keep their order through an ``fc_bc0``, and ties arise only between slots
whose peak crossing was 0, where the lowest slot number wins. An
eight-deep queue behind a capturing head therefore has slot 0 at its head,
which is what the mutant writes. We found no sequence that the
specification allows after which the mutant changes a port, so no bench
check was added.

Proof attempts
--------------

- A miter of the queue manager against the mutant at the unit's ports, by
  the project's induction script, failed by reachability in 113 s with a
  trace to step 50 (``rq_valid``, ``rq_slot``, ``rq_bx``). The trace uses
  inputs that no neighbour gives: ``capture_end`` with no capture running,
  and ``rq_take`` whatever the formatter's state, with the queue depth
  reaching nine. The unit's ports are too narrow a boundary.
- A miter of both queue managers with stand-in models of the crossing
  counter, the copy engine's schedule and the formatter's slot hold, with
  about 80 helper claims (queue structure, capture protocol, ages against
  the crossing count, and the capturing slot youngest with every live
  unmatched slot tied to it once matched), compared ``rq_*`` only while
  ``rq_valid`` is high. It gave no answer by k-induction (depths 1 to 3,
  300 to 600 s, two solvers) or by reachability (155 claims proved in 600
  s, the rest timed out, none failed).
- Even a pass would not have counted. The stand-ins rest on a claim that a
  new pretrigger's crossing is no older than any live unmatched slot's,
  which needs the true time carried through the input packer, the trigger
  pipeline and the pretrigger's crossing registers, which have no reset.

The scratch files were not committed and ``make mutant-equiv`` is
unchanged. A proof would need those units joined, with that ordering
carried as a ghost, and the queue's outputs compared only when the
formatter takes the head.
