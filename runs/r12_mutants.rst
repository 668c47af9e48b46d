r12: the surviving mutants
==========================

The mutant check of the sign-off command was run again on the frozen RTL
(38b5103) with ``signoff run signoff/cfeb.toml --only mutants -j 4``. It
drew the same mutants as in r07 and passed with the same seven survivors
(26 of 30 caught over all modules, 17 of 20 in control logic):

::

    PASS  mutants      2 of 2 items passed, 221 s
        note: survivor 3 (all): rtl/strip_banks.sv:110: u_trigger.u_banks.window_row[89] stuck at 0 ...
        note: survivor 9 (all): rtl/charge_history.sv:31: u_capture.u_history.g_layer[1].macro_re is never reset
        note: survivor 17 (all): rtl/scan_port.sv:10: u_register_port.u_port_reset.scan_mode inverted at pin B of u_scan_port.g_chain[6].u_gate
        note: survivor 25 (all): rtl/readout_formatter.sv:218: u_formatter.extract_valid is never reset
        note: survivor 93 (control): rtl/queue_manager.sv:216: u_capture.u_queue.age is never reset
        note: survivor 103 (control): rtl/queue_manager.sv:267: u_capture.u_queue.start_pending stuck at 1 ...
        note: survivor 104 (control): rtl/queue_manager.sv:311: u_capture.u_queue.any_match stuck at 1 ...

We traced each survivor to the cells that the command mutates. None of
them can change a port in a run that the specification allows, so no
sharper test can catch them, and the testbench was left as it is. Each one
was taken to the equivalence checker instead.

Method
------

Each mutant is written as a patch of the RTL in ``tests/cases/mutants``,
from the place and cell that the command reports. The pedestal window
mutant sits in the multiplexer of window position 4 and selects strip 0,
the start mutant compares slot 7, and the age mutant is the register of
slot 5. ``make mutant-equiv`` synthesizes the unit that holds the mutant
with and without the patch, proves each netlist equal to its own RTL, and
then compares the two netlists at the unit's ports with all its inputs
free, which covers the block's ports as well.

A mutant behind registers is compared from a reset held for twelve ``clk``
cycles, the specification's minimum, with the clears acting at clock
edges, so that a register that has lost its reset loads its data input
while the reset lasts, as it does in the chip. After that first reset the
unit's reset input is free, so a later reset can be one cycle long. The
scan enable is held low, since the RTL has no chains to shift. Only a
proof counts, and a check that gives no answer fails.

Each proof runs beside a control patch that really changes the unit:
slot 0's start is never written, or the scan output gate of chain 6 takes
an inverted tail. The checker has to find both different, so the target
can fail. The checker's own lines for every outcome below are kept in
``tools/mutant_excerpts.rst``.

Outcomes
--------

============================ ========================================= ============== ==========================
Mutant                       Change                                    Unit           Outcome
============================ ========================================= ============== ==========================
``scan_port.sv:10``          ``scan_mode`` inverted at chain 6's gate  ``cfeb``       proved equal
``queue_manager.sv:267``     slot 7's start written in every cycle     capture unit   proved equal
``readout_formatter.sv:218`` ``extract_valid`` not reset               formatter      open, no answer in 600 s
``queue_manager.sv:216``     slot 5's age not reset                    queue manager  open, no answer in 600 s
``charge_history.sv:31``     layer 1's ``macro_re`` not reset          charge history open, differs at a macro
``strip_banks.sv:110``       strip 0 bit 5 stuck at 0 in position 4    ``cfeb``       open, no answer in 300 s
``queue_manager.sv:311``     queue entry at the tail always written    ``cfeb``       open, no answer in 300 s
============================ ========================================= ============== ==========================

=========================== ========= =========
Survivors                   r07       r12
=========================== ========= =========
Proved equal at the ports   0         2
Unexamined (no proof)       7         5
=========================== ========= =========

An open survivor has no proof and counts as unexamined.

Proved
~~~~~~

The scan output gates have their chain tail input tied to 0 in the RTL,
so the inverted ``scan_mode`` leaves the output at 0. The mutant check
of the sign-off command left it as a survivor without a verdict of its
own, and the checker, which reads the cell's function from the library,
finds the two netlists equal register by register:

::

    scan_port_10 against the original cfeb: exit 0, 3 s
    scan_port_10_control against the original cfeb: exit 1, 1 s

The window start register and the capturing slot number are both loaded
only at a take, so the start of the capturing slot already holds the
value that the mutant writes again in every cycle. The checker proved this
at the capture unit's ports, from the reset:

::

    queue_manager_267 against the original capture_unit: exit 0, 21 s
    queue_manager_267_control against the original capture_unit: exit 1, 1 s

Open
~~~~

- ``readout_formatter.sv:218``. A reset reaches ``extract_valid`` only
  through ``busy``, one cycle later, so it can reload the subtraction
  registers once, and ``subtract_valid`` only follows after a fresh load.
  With the formatter's reset free, the checker found a difference after a
  reset of one cycle, which the specification does not allow. With the
  formatter inside ``formatter_reset_hold``, which holds every reset for
  twelve cycles, it gave no answer (exit 2 after 539 s).

- ``queue_manager.sv:216``. The age of a free slot feeds only flags that
  a valid slot needs, and a take loads the age before the slot's flags are
  used, because a slot taken in the previous cycle is left out of that
  crossing. The proof needs the link between slot 5's age and its valid
  flag, which the checker did not find (exit 2 after 483 s).

- ``charge_history.sv:31``. The mutant makes one extra read of address 0
  in layer 1's macro in the first cycle of a reset. The read data register
  beside the macro takes that word, and every slice load after the reset
  follows a fresh read. The checker compares macros at their pins and
  finds the extra read at ``csb1`` (exit 1), so no proof at the ports is
  possible while the macro is a box.

- ``strip_banks.sv:110``. The formatter's pedestal index is the window
  start of the event, which is the strip of the pretrigger less 2 and so
  lies between -2 and 5. Position 4 selects strip 0 only for a start of
  -4. The range has to be carried from the copy engine through the eight
  slot entries and the formatter, and the checker did not find it (exit 2
  after 291 s, at ``ped_window[53]``).

- ``queue_manager.sv:311``. With no match, the mutant writes slot 0 into
  the queue entry at the tail. That entry is read only when all eight
  slots are queued at once. By our reading this cannot happen, because
  the formatter holds the slot that it reads out until its last word is
  accepted, it takes the head as soon as the head is captured, and a slot
  still being captured is the youngest, so it is matched after every older
  slot in its window. The proof needs the whole slot life cycle, and the
  checker did not find it (exit 2 after 266 s).

Runs
----

All runs used four threads.

===================================================================== ======== ================================
Command                                                               Time     Result
===================================================================== ======== ================================
``signoff run signoff/cfeb.toml --only mutants -j 4``                 222 s    pass, seven survivors
``signoff run signoff/cfeb.toml --only design,bench,mutants -j 4``    291 s    pass, the same survivors
``make mutant-equiv``                                                 82 s     pass, two proofs, two controls
``make mutant-equiv MUTANT_PROOFS=queue_manager_216 MUTANT_WALL=20``  20 s     fails, no answer
The five open mutants, at 600 s (first three) and 300 s (last two)    33 min   one difference, four no answer
``MUTANT_WALL=1800`` for ``queue_manager_216`` and                    19 min   no answer, the search's own share
``readout_formatter_218``                                                      ended at 497 s and 625 s
===================================================================== ======== ================================

Before the proofs were moved to units, the slot start mutant was compared
over the whole block, with the mutated RTL as reference, and gave no
answer in 267 s. At the capture unit it is proved in about 25 s.

What was not checked
--------------------

- The patches were written from the command's description of each
  mutant and were not proved equal to the command's own mutated design.
  Its registers carry no names, and a whole-block comparison with it gave
  no answer in 711 s even with no mutant on.
- Glitches on clocks and resets are not looked for in any of these
  proofs, the clears are modelled at clock edges, and the scan enable is
  held low.
- The mutants of the ECO revision were not examined. The testbench did
  not change, so its runs, the ECO revision's bench patch and the mutant
  figures stay as in r07.
