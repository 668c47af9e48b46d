r26: the charge history survivor
================================

``charge_history.sv:31`` (layer 1's ``macro_re`` not reset) stayed
unexamined in r19: the mutant makes one extra read of address 0 in the
first cycle of a reset, and a proof at the ports seemed to need the six
macros modelled as memories in both units.

Boundary
--------

At the charge history's own ports the mutant does differ. The extra read
refills layer 1's read register, which has no reset, and the slices'
load controls are free inputs there, so the slices can take that register
right after a reset. In the chip those controls come from the copy
engine, which holds them low during reset and loads a word only three
cycles after it has read it. The proof therefore compares the copy engine
and the charge history joined as the capture unit joins them
(``tests/cases/mutants/history_copy.sv``), with all other inputs of that
unit free: ``capture_start``, ``capture_slot``, ``pt_strip``, ``pt_ring``
and the history write port, which covers everything the queue manager
and the input packer can drive. Slot write data is compared only while
``eb_we`` is high, because the event buffers take it only then.

Each history macro is modelled from its read port, with a free word on
every read (``tests/cases/mutants/history_read_port.sv``). Where both
units read the same address in the same cycle they get the same word,
because their write ports take the same pins and a memory without a reset
is taken to power up with the same contents in both. Registers without a
reset still power up apart in the two units. A symbolic-address invariant
on two full memories was considered and dropped: induction cannot hold
it, since a read of any other address then returns different words.

Proof
-----

k-induction (SBY, smtbmc on yices, depth 8) from a reset held for at least
twelve ``clk`` cycles, with helper claims
(``tests/cases/mutants/charge_history_31.helpers.sv``): the copy engine's
registers are equal, its capture schedule is consistent, every layer's
read address registers are equal except layer 1's ``macro_re`` during
reset, each read register and first and second word are equal at the
phases that take them, and the window, packer and slot write data are
equal where they are used.

================================= ====== ====================================
Entry                             Time   Result
================================= ====== ====================================
``charge_history_31_induction``   108 s  proved (73 s on z3 by hand, proved)
``charge_history_31_control``     2 s    fails at step 15, as it must
================================= ====== ====================================

The control drops layer 1's reads of word 0 outside reset and fails on the
layer 1 ``macro_re`` claim. Two more runs by hand showed that the proof
can fail where it should: the control's miter with every helper claim
removed fails at the ports at step 22 (``eb_wdata``), and the mutant's
miter without the shared-word assumption fails at step 17. ABC's
property-directed reachability without helpers gave no answer in 300 s.
The full ``make mutant-equiv`` passed with both entries in it (10 min on
four cores).

Not covered
-----------

The proof rests on the two assumptions above (equal memory contents at
power-up, and slot write data compared only while written). A read and a
write of one address in the same cycle may return any word, the same in
both units, so the macro's own behaviour in that case is not used.
``queue_manager.sv:311`` stays unexamined, as in r19.

============================ ========= ========= =========
Survivors                    r12       r19       r26
============================ ========= ========= =========
Proved equal at the ports    2         5         6
Unexamined (no proof)        5         2         1
============================ ========= ========= =========
