r37: two RTL defects mended, the mutant check back in CI, and the three revisions laid out and signed off again
===============================================================================================================

Two RTL defects of release 1.4 were found at the ports, and one mutant
that no bench run killed (``hit_finder.sv:53``) decided the base's mutant
bar. This run mends both defects (``2b5c65a``, ``4bdd748``, the RTL frozen
at ``4bdd748``), adds bench tests for each, and lays out, checks and
signs off all three revisions from the new RTL. The flow, the tree stage
and the trim are unchanged; the metal-only script gains one composed
function (``19ef8de``), and the floorplan check follows chains through
inverting buffers (``3c55f1d``). All builds at four threads.

Defects and tests
-----------------

- Slot ages (``rtl/queue_manager.sv``). Ages were kept in 9 bits saturated
  at 511, and the next-crossing flags took the next age as the present
  one plus one. When ``fc_bc0`` renumbers the crossings between a peak and
  its take, the age at the take is 3562 or 3563; it saturated at 511
  instead of wrapping to 0, and the slot was closed in its first crossing.
  Ages are now 12 bits modulo 3564, and the flags and the oldest-match
  order take the wrapped next age.
- Pretrigger decision (``rtl/pretrigger.sv``). At ``decide`` the held
  charge took ``strip_charge`` as it stood, while the time and space tests
  read registered flags loaded one edge after the charges changed. A
  pedestal write reaching the strip charges at the edge before ``decide``
  therefore tested two different values of one sample's Q, and lost the
  peak. The flags are now computed at ``decide`` from the charges as they
  stand, and their two registers, gates and enable flops are gone.

=================== =========================================== ==================== =================
Test (run)          What it checks                              RTL before the mend  After
=================== =========================================== ==================== =================
``slot_wrap``       peak crossing 4, take in crossing 3 after   fail: ``L1A_MISS``   pass
(``l1a,frame,...``) a second ``fc_bc0``, L1A at age 18 must      1, no event
                    match; also with a late frame
``pedestal_write``  Q[4] flat at 2500, pedestal written to      fail: 24 of 96 steps pass, 96 of 96
(``pedestal,...``)  4000 and back over 96 request cycles; one   without pretrigger
                    pretrigger and one event per step
``pedestal_space``  strip 5 peaks beside strip 4 whose          fail: 24 of 96 steps pass
(``peak,...``)      pedestal is written across the peak         lose the strip 4
                                                                pretrigger
``below_pedestal``  strips below their pedestal beside strips   pass (fails with     pass
(``pedestal,...``)  above it, thresholds 0; primitive,          ``hit_finder.sv:53``
                    pretriggers and events                      applied)
``window_slots``    the L1A window's last crossing and the      pass (fails with     pass
(``l1a,frame,...``) first after it on every slot, last age odd  the mutant below
                    and even                                    applied to slot 5)
=================== =========================================== ==================== =================

The reference model follows a pedestal write in flight: every sample
completed between the request and the acknowledge is kept with both
pedestals, and each decision is made for every position of the boundary,
the events seen then settling which one happened. The twelve runs take
about 9.4 s together; line coverage is 100% and branch coverage 99.27%.

The release 1.3 copy of the pretrigger used by ``make gating-proofs``
gets the same mend (``tests/cases/gating/release_1_3/pretrigger_r13.patch``),
so the proofs still compare the gating alone: every proof passes and every
control is found different. ``make gating-controls`` passes. The mutant
cases of ``make mutant-equiv`` were carried to the moved lines with the
same changes, and every entry passes beside a failing control.

Mutants
-------

The mutant check is back in the CI command (``--only
lock,design,bench,coverage,mutants``). The first run on the mended RTL,
with ``below_pedestal`` in the bench, caught 25 of 30: ``hit_finder.sv:53``
was killed, but the new text of the window comparison brought a new
survivor, ``queue_manager.sv:299`` (bit 0 of ``close_ahead`` inverted in
one slot's window end). The old ``l1a`` test checked the window's edges on
slot 0 only; ``window_slots`` checks them on every slot, and with it the
check gives 26 of 30 and 16 of 20 with ``charge_history.sv:31`` left a
survivor, so the bar no longer depends on the sign-off's set-aside
analysis. The ``cfeb:mutants:all`` row is gone from ``signoff/pending``.

============================ ======= ====================================== ========================================
Survivor                     Draw    Change                                 Standing
============================ ======= ====================================== ========================================
``strip_banks.sv:110``       all     a window row bit stuck at 0            proved equal (``strip_banks_110``)
``charge_history.sv:31``     all     ``macro_re`` loses its reset           proved equal (``charge_history_31``)
``scan_port.sv:10``          all     ``scan_mode`` inverted at a chain gate proved equal (``scan_port_10``)
``readout_formatter.sv:218`` all     ``extract_valid`` loses its reset      proved equal (``readout_formatter_218``)
``pretrigger.sv:60``         control ``decide_load`` loses its reset        proved equal (``pretrigger_66``)
``queue_manager.sv:217``     control the ages lose their reset              proved equal (``queue_manager_216``)
``queue_manager.sv:268``     control ``start_pending`` stuck at 1           proved equal (``queue_manager_267``)
``queue_manager.sv:324``     control ``any_match`` stuck at 1 in the push   unexamined (``queue_manager_311``, r29)
============================ ======= ====================================== ========================================

The names in brackets are the entries of ``make mutant-equiv``, which keep
the line numbers of the draw where each was first met.

Layout of the frozen RTL
------------------------

Synthesis gives 28,150 cells (28,338 before the mends), cell area 471,214
um2 after the layout (467,981 um2). The flow ran through unchanged: the
global route ends with no edge over the adjusted capacity (0, none with
free tracks), the router ends with
0 violations, and ``make clock-check`` passes:

============== ======== ========= ========= ========= ======= ========= ========= ================
Corner         Clock    Earliest  Mean      Latest    Skew    Tree pin  Reg. pin  Port window
============== ======== ========= ========= ========= ======= ========= ========= ================
ss_100C_1v60   clk      2.963     3.064     3.242     0.279   0.473     0.238     -0.050/+0.049
tt_025C_1v80   clk      1.617     1.688     1.795     0.178   0.302     0.144     -0.031/+0.035
ff_n40C_1v95   clk      1.060     1.113     1.183     0.123   0.212     0.108     -0.023/+0.025
============== ======== ========= ========= ========= ======= ========= ========= ================

Seven cells from the port to all 7,595 ``clk`` registers and 16 SRAM
pins, 221 port registers found, 0 of 24 spare flops behind a gate. The
port window at ss reaches its 0.05 ns bound to three decimals on the
early side. The tree holds 747 gate positions (690 in r36), 212 of them tied
on (195). A timing session on the final DEF with the flow's extraction
gives +3.92 ns of setup at ss and +0.41 ns of hold at ff at the enable
pins of the 535 gates whose enable is not tied (the same session on r36's
base, rebuilt on this machine, read +4.39 and +0.37 ns at 495 pins).

The floorplan check first failed on this layout: placement repair put a
``bufinv_16`` into scan chain 0 after 716 flops, which the check did not
count as a repeater, so it found the chain open, while the scan shift
simulation of the placed and final netlists passed through it. With
``bufinv`` counted the check passes (8 chains, 7,643 scan flops, core
chains of 1,085).

Power at tt on the workload (*estimates*), from the sign-off run below:

============================ ========== ========== =========
Component (mW)               r36        r37        Goal
============================ ========== ========== =========
clock tree                   13.02      13.59
registers                    13.24      13.38
clock and registers          26.26      26.97      27
combinational logic          11.07      11.01
logic (total less macros)    37.33      37.98      39
macros                       67.43      67.43
total                        104.76     105.41
============================ ========== ========== =========

Both goals are met, clock and registers with 0.03 mW to spare. The rise
is in the tree (57 more gate positions) and in the 48 age registers that
the queue manager clocks every cycle.

ECO revisions
-------------

Both revisions are reapplied with the same patches. The bench patch
applies at offsets to the new bench, and the ECO revisions' bench runs
the new tests too.

- All-layer: synthesis of the patched RTL shares three gates of the cone
  on this base (a ``buf_6``, an ``o22ai_2`` and an ``xnor2_1``), which the
  clamp copies: 11 cells added (the clamp's ``maj3_1``, ``inv_1`` and
  ``inv_4``, three copies, five source buffers), 0 moved, 0 router and
  antenna violations. Proved equal to the patched synthesis (18,063
  points, none differing); the cone check finds the four window start
  data inputs alone different.
- Metal-only: the first build stopped, because no spare has the function
  of ``xnor2_1``. The composition table now makes it of an ``xor2`` and an
  inverter (``19ef8de``). 24 spares (the ``o22ai`` copy of five, the
  ``xnor2`` copy of two), 0 cells added, removed, resized or moved, 63
  nets rerouted (16 moved by the router), 0 router and antenna
  violations, met5 and via4 unchanged. Proved equal to the patched
  synthesis (18,063 points), the cone check finds the four window start
  data inputs alone different (34,622 points), the supply wiring is the
  base's, and the masks changed are mcon, met1 to met4 and via to via3.

Own checks in the working copy
------------------------------

``make clock-check``, both scan shifts, the four-state run, the feed
points, the floorplan check, ``make gating-controls``, ``make
gating-proofs``, ``make mutant-equiv`` (every entry proved, every control
found different), both ECO proofs, the metal cone, the supply wiring and
the mask list passed. ``make handoff handoff-eco handoff-metal`` and the
three read-back checks passed; the largest difference is 11.4 ps on each
revision (``scan_out[0]`` in the shift mode at ss, tolerance 5 ps plus
0.5%). The base record was written at ``ba3cd7d`` (``b47f637``): 119,402
components of 206 masters, 36 base layers.

make signoff on a clean checkout
--------------------------------

A clean clone of ``b47f637`` with a copy of the lock beside it ran ``make
signoff SIGNOFF_OPTIONS=--record THREADS=4``, which built everything from
synthesis and exited 2 after 94 min:

::

    SIGNOFF PASS cfeb: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    FAIL  goals        6 of 7 items passed
            fail clock_register_power_mw: 27.025 (at most 27)
    SIGNOFF FAIL cfeb-eco (not signed off): 29 passed; failed: goals; not applicable: rebuilt, levels, faults, record
    FAIL  goals        6 of 7 items passed
            fail clock_register_power_mw: 27.027 (at most 27)
    SIGNOFF FAIL cfeb-metal (not signed off): 29 passed; failed: goals; not applicable: rebuilt, levels, faults, record

The lock passed in all three runs, and every other check passed in both
ECO revisions: setup +1.120 ns, hold +0.081 and +0.082 ns, 11 ECO cells,
0 DRC markers and 210 of 210 LVS items, power 105.75 and 105.76 mW
(registers 13.43 mW against the base's 13.38), and on the patched RTL
mutants 28 and 27 of 30 with 16 of 20. The base's figures are those above: setup +1.120 ns,
hold +0.081 ns, clock slew 136.6 ps, IR drop 0.27%, 28,150 synthesized
cells and 43,239 placed, cell area 471,214 um2, mutants 26 of 30 and 16 of
20 with ``charge_history.sv:31`` a survivor.

Both ECO revisions miss our own clock and register power goal, by 0.025
and 0.027 mW. The clamp changes which strips the captures hold, and that
adds about 0.06 mW in the registers, as on the base before the mends
(r36: 26.26 against 26.32 mW). With the base at 26.969 mW that passes 27.
The miss stands in ``signoff/pending`` with both figures.

Every own check passed: the floorplan check with spares, the base record,
``make mutant-equiv``, ``make clock-check``, both scan shifts, the
four-state run, the feed points, ``make gating-controls`` and ``make
gating-proofs``, both ECO proofs (18,063 points, none differing) and the
metal cone. make stopped at the metal-only sign-off, so the supply wiring
and mask list checks were then run alone in the clone and passed. The
final DEFs of all three revisions are byte-identical to the working
copy's. ``runs/signoff.csv`` holds the figures that these three runs
recorded.

A trial on the power miss
-------------------------

The tree stage cuts a gated group whose registers span more than 100 um
into more leaves, each with its own gate copy. With the span at 130 um
(``flow/cts.tcl``, not committed), built in a folder of its own from the
same placement:

==================== =========== ========== ============ ============ =================
Leaf span            Positions   Clock mW   Clock and    Skew ss (ns) Port window ss
                                            registers mW
==================== =========== ========== ============ ============ =================
100 um (released)    747         13.59      26.97        0.279        -0.050/+0.049
130 um, every leaf   652         13.30      26.67        0.256        -0.057/+0.057
130 um, gated groups 665         13.44      26.82        0.253        -0.056/+0.059
==================== =========== ========== ============ ============ =================

With every leaf at 130 um the clock power falls by 0.30 mW, enough for
both ECO revisions, but our clock check fails on the port window at ss
and on the ``reg_clk`` register pin slew at tt (0.161 ns against 0.150
ns), because the same span also groups the ``reg_clk`` leaves and the
port leaves. With the wider span for the gated ``clk`` groups alone the
``reg_clk`` slew is met and 0.15 mW is saved, but the port window at ss
still misses (-0.056/+0.059 ns): the trim's port matching no longer
brings every port leaf within 0.05 ns of the moved mean. Neither trial
went further than the clock check and the power estimate.

Release run
-----------

``signoff run --release`` in the clean clone after ``make signoff``, one
at a time:

- ``cfeb``: SIGNOFF PASS, 30 checks, the record compared (18 min).
- ``cfeb-eco``: SIGNOFF FAIL, 30 passed, the record compared; only the
  power goal fails (27.025 mW), since a release run allows nothing to be
  pending (20 min).
- ``cfeb-metal``: not run, because it would fail on the same item.

CI
--

``.ci/run`` with the mutant check passed on clean clones of ``ba3cd7d``
(244 s) and ``0357e02`` (358 s, beside a sign-off run).
