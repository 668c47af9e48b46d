r19: the five open mutants
==========================

The RTL is still the frozen one (38b5103) and the ECO patches are
unchanged. r12 left five survivors of the sign-off mutant check without
an answer. We looked again at each one, first for a testbench run that
the specification allows and that would catch it, then for a proof.

Testbench
---------

No test that the specification allows catches any of the five, for the
reasons given under each mutant below. One new test was kept because it
checks the specification in a case that no run covered:

- ``queue_full`` (in the run ``busy,queue_full,drop_saturation``). Eight
  pretriggers are taken back to back, every slot is matched while the
  sink holds ``ro_ready`` low, and ``STATUS`` must then show all eight
  slots allocated and seven matched slots waiting for the formatter. The
  sink is then released and the eight events are checked against the
  reference model. It catches none of the five. It fails on the control
  patch of r12 (slot 0's start never written), at the header of the
  first event.

The twelve runs of the sign-off bench are all in use, so the test joins an
existing run, which now takes 1.5 s, the longest of the twelve.

To check that the pedestal window mutant survives because its case cannot
happen, and not because the bench misses it, we moved the same change to
window position 2 (``strip_banks_110_control.patch``), where strip 0 is
selected for a start of -2. ``edge,edge_window`` catches it:

::

    cycle 3326: event 7 word 7 seen 1c25a000 expected 1c23a000

With the mutant at position 4, all twelve runs pass.

Proofs
------

The equivalence checker gave no answer for three of the five in r12. We
proved them with the open formal tools instead (``scripts/mutant_induction.tcl``,
run from ``make mutant-equiv``). Each proof is a miter of the original
unit and the patched unit with shared inputs, and every output is compared
from the end of a first reset held for twelve ``clk`` cycles. A later
reset is held for twelve cycles as well, the specification's minimum,
and it reaches the units from a flop on ``clk``, so the clears act at
clock edges as in r12. The scan enable is held low. Registers without a
reset power up apart in the two units. Property-directed reachability
finds the invariants by itself where the unit is small. The banks are
proved with their clock as an input, so that the gate latches and the
gated registers step as they do in the chip.

The formatter was too large for that. With its clock as an input, neither
property-directed reachability (900 s) nor k-induction with helper
claims (15 min at depth 6) gave an answer. Its four clock gates are
therefore read as load enables of the registers behind them, in both
units, which is what a gate with its enable latched while the clock is
low does for a clean enable. Helper claims on the registers of both units
are given, and k-induction at depth 2 proves them together with the
outputs.

An assumption on a unit's inputs is used only where it is itself proved
on the unit that drives them. Every proof runs beside a control that
must fail.

``queue_manager.sv:216`` (age not reset), proved
    The age of a free slot reaches only flags that a valid slot needs, and
    a take loads it. Proved for slot 5 alone, as in r12, and for every
    slot at once (``queue_manager_216_every_slot.patch``), at the queue
    manager's ports. The control is r12's slot 0 start patch on the same
    unit.

``strip_banks.sv:110`` (strip 0 bit 5 stuck at 0 in window position 4), proved
    Position 4 selects strip 0 only for a start of -4. Three claims carry
    the range of the start from its register to the banks: the copy
    engine's ``window_start`` lies in -2 to 5, the queue manager's
    ``rq_start`` does too when ``window_start`` does, and the formatter's
    ``ped_start`` does when ``rq_start`` does. The banks with the mutant
    are then equal to the banks without it when ``ped_start`` lies in -2
    to 5. The controls are the copy engine's claim with 4 as the upper
    bound, and the same stuck bit at position 2.

``readout_formatter.sv:218`` (``extract_valid`` not reset), proved
    A reset clears ``busy``, so the mutant's register takes 0 at the first
    edge of the reset. It can reload the subtraction registers once, and
    ``subtract_valid``, which is reset, only rises after a fresh load. The
    helper claims (``readout_formatter_218.helpers.sv``) say that every
    register with a reset is equal in the two units, that queued words
    are equal, that the mutant's register and the subtraction registers
    are equal outside a reset and while they are valid, and that the word
    offsets and queue counts keep to the values the formatter can reach.
    The first tries stopped at the offsets and at the output queue's
    pointers, which induction alone does not bound. The control resets
    ``extract_valid`` to 1 and is run to depth 20, where it fails at step
    13, the first cycle after the reset.

Two stay open:

``charge_history.sv:31`` (layer 1's ``macro_re`` not reset)
    The mutant makes one extra read of address 0 in the first cycle of a
    reset. The specification says nothing of the macro pins during a
    reset, and a read changes no word, so no bench check can be derived.
    A proof at the ports needs the six macros modelled as memories in both
    units, 49,152 bits each, which we did not try.

``queue_manager.sv:311`` (queue entry at the tail always written)
    The entry at the tail is read only when all eight slots are queued.
    That needs the slot at the head still capturing, so it is the
    youngest slot and must be matched first. Without ``fc_bc0`` it cannot
    be, because an older open slot in the window is always matched before
    it. An ``fc_bc0`` that renumbers the crossings sets the age of every
    slot whose peak crossing is 0 back to 0, so eight slots can reach
    equal ages, and an L1A then takes the lowest slot number. The queue
    can then hold all eight slots behind a head that is still capturing,
    but that head is slot 0, which is what the mutant writes, so nothing
    changes at the ports. The argument needs the crossing counter, the
    slot table, the copy engine and the formatter together, and the slot
    protocol models leave out ``fc_bc0``, so an invariant there would not
    cover the case. No proof was made.

Outcomes
--------

============================ ================================ =============== =========================
Mutant                       Change                           Unit            Outcome
============================ ================================ =============== =========================
``queue_manager.sv:216``     age of slot 5, or every slot,    queue manager   proved, 42 s and 44 s
                             not reset
``strip_banks.sv:110``       strip 0 bit 5 stuck at 0 in      banks, with     proved, 66 s
                             position 4                       three claims
``readout_formatter.sv:218`` ``extract_valid`` not reset      formatter       proved, 100 s
``charge_history.sv:31``     layer 1's ``macro_re`` not reset charge history  open
``queue_manager.sv:311``     queue entry at the tail always   ``cfeb``        open
                             written
============================ ================================ =============== =========================

=========================== ========= =========
Survivors                   r12       r19
=========================== ========= =========
Proved equal at the ports   2         5
Unexamined (no proof)       5         2
=========================== ========= =========

The sign-off check itself still lists the same seven survivors, since a
proof outside it does not change its verdict:

::

    PASS  mutants      2 of 2 items passed, 275 s
    86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent)
    85 % (at least 70), 17 of 20 caught (0 others proved equivalent)

ECO revisions
-------------

The ECO patch changes only the copy engine, so the queue manager, the
formatter and the charge history are the same files in both revisions,
and the proofs of ``queue_manager.sv:216`` and
``readout_formatter.sv:218`` hold for ``cfeb_eco`` and ``cfeb_metal`` as
they stand. ``charge_history.sv:31`` and ``queue_manager.sv:311`` stay
open there too. ``scan_port.sv:10`` was proved in r12 on the base RTL
only. It is now proved again at ``cfeb`` on the patched RTL
(``scan_port_10_eco``, 2 s, control 1 s). The sign-off check of the ECO
revisions does not list the pedestal window mutant, whose start range is
0 to 3 there.

Runs
----

Cores were kept at four in all.

============================================================================= ====== ===============================
Command                                                                       Time   Result
============================================================================= ====== ===============================
``make sim``, bench already built                                             5 s    twelve runs pass, 4.6 s of runs
``signoff run signoff/cfeb.toml --only mutants -j 3 --out build/signoff_mut`` 276 s  pass, the same seven survivors
``make mutant-equiv``, from an empty work folder                              456 s  pass, 10 proofs, 7 controls
The formatter's miter with its clock as an input, by reachability             900 s  no answer
The same with the helper claims, k-induction at depth 6                       15 min no answer, stopped
============================================================================= ====== ===============================

The mutant check was run on three cores because one proof ran beside it.

The proofs and their controls in that ``make mutant-equiv`` run:

=================================== =========================== ========= ===== ===============================
Entry                               Unit                        Expected  Time  Seen
=================================== =========================== ========= ===== ===============================
``scan_port_10_eco``                ``cfeb``, ECO RTL           equal     2 s   equal
``scan_port_10_eco_control``        ``cfeb``, ECO RTL           different 1 s   different
``queue_manager_216_induction``     queue manager               pass      42 s  pass
``queue_manager_216_every_slot``    queue manager               pass      44 s  pass
``queue_manager_216_control``       queue manager, slot 0 start fail      5 s   fail, ``rq_start`` at step 13
``window_start_range``              copy engine                 pass      0 s   pass
``window_start_range_control``      copy engine, bound 4        fail      1 s   fail at step 27
``slot_start_range``                queue manager               pass      3 s   pass
``event_start_range``               formatter                   pass      1 s   pass
``strip_banks_110_induction``       banks                       pass      66 s  pass
``strip_banks_110_control``         banks, position 2           fail      80 s  fail, ``ped_window`` at step 29
``readout_formatter_218_induction`` formatter                   pass      100 s pass
``readout_formatter_218_control``   formatter, reset value 1    fail      3 s   fail at step 13
=================================== =========================== ========= ===== ===============================

r12's proofs (``scan_port_10``, ``queue_manager_267`` and their controls)
passed in the same run as before.

What was not checked
--------------------

- The patches are written from the check's description of each mutant,
  as in r12, and are not proved equal to its own mutated design.
- Glitches on clocks and resets and resets shorter than twelve cycles are
  left out, as the specification allows. The clears are modelled at clock
  edges.
- The formatter's clock gates are read as enables in its proof. The gate
  cells themselves are covered by the scan and four-state runs, not here.
- The range claims are proved unit by unit, each with its inputs free
  apart from the one assumption, and are not rerun as one proof over
  ``cfeb``.
- ``fc_bc0`` reaching a full readout queue was found by reading the RTL
  and is not run in the bench.
