r15: sign-off of both revisions at the 46% outline
==================================================

The layout of f2c2d41 (the floorplan of r13's try 2 and the tree of r14)
went through whole sign-off runs of both revisions. The first run of the
base passed every check but ``record``, which compared the run with the
figures of release 1.0:

::

    FAIL  record       16 of 18 items passed, 0 s
            fail core_area_um2: 2.8631e+06, recorded as 2.7551e+06 (within 5.51e+04)
            fail die_area_um2: 2.9361e+06, recorded as 2.8267e+06 (within 5.65e+04)

The outline had grown by design, so both revisions were run again with
``--record``, and both passed:

::

    PASS  slack        42 of 42 items passed
    PASS  clocks       16 of 16 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          194 of 194 items passed
    SIGNOFF PASS cfeb: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    PASS  frozen       6 of 6 items passed
    PASS  goals        5 of 5 items passed
    SIGNOFF PASS cfeb-eco: 30 passed; not applicable: rebuilt, levels, faults, record

No class needed a fix at sign-off: setup, hold, slew, capacitance,
fanout, antennas, DRC, LVS and IR drop all passed on the first layout that
the flow's own checks passed. The ECO was applied again by
``flow/eco.tcl`` on the new routed base with four cells added and none
moved, removed or resized.

================================ ================ ================ ================
Figure                           r10 (1.0, base)  r15 base         r15 ECO
================================ ================ ================ ================
Die                              2,826,731 um2    2,936,131 um2    2,936,131 um2
Setup slack, ss, func            +0.739 ns        +0.686 ns        +0.686 ns
Hold slack, ff                   +0.085 ns        +0.082 ns        +0.082 ns
Clock latency (sign-off)         3.226 ns         3.207 ns         3.207 ns
Clock skew (sign-off)            not read         0.410 ns         0.410 ns
Port register skew (sign-off)    not read         0.227 ns         0.227 ns
Register clock pin slew, tt      125.8 ps         126.5 ps         126.5 ps
IR drop, worst rail              0.268%           0.271%           0.271%
Power (workload, tt)             113.6 mW         113.3 mW         113.6 mW
Cell area                        447,414 um2      446,787 um2      446,820 um2
Wire length                      2.72 m           2.74 m           2.74 m
Mutants caught                   26/30, 17/20     26/30, 17/20     27/30, 18/20
ECO cells                                                          4
================================ ================ ================ ================

The power and IR figures rest on the SRAMs' typical views and 5 mW for
each macro, so they are estimates. Setup slack is 53 ps less than in
release 1.0, and the clock check's insertion delay went from 3.318 to
3.245 ns at ss (r14).

Hand-off
--------

``make handoff handoff-eco`` rebuilt the views of both revisions, each
corner's timing view in a session of its own, and
``make handoff-check handoff-check-eco`` read them back with no fault. The
largest difference was 11.0 ps, on a ``scan_out`` arc at ss in shift mode,
against a tolerance of 5 ps plus 0.5% of the timer's figure.

ECO proofs
----------

::

    compared points: 17543
    differing points: 0
    only the data inputs of u_capture.u_copy.window_start differ

The routed ECO netlist is equivalent to the patched RTL (``make
eco-equiv``) and equal register by register to the patched synthesis, with
no point differing. The cone check (``make eco-cone``) compares the base
and patched synthesis and finds 4 of 17,543 points different, all data
inputs of the window start register. The patched bench passes every run
in the ECO revision's ``bench`` check.

Clean checkout
--------------

``make signoff`` on a clean clone of 835449f, at four threads, rebuilt
both revisions to GDS and ran both sign-off configurations and the own
checks in 50 minutes, with exit status 0. The layout came out as in the
working copy, and the record check compared it with ``runs/signoff.csv``:

::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS cfeb: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    PASS  die 2029.06 x 1447.04 um, 2936131 um2 (goal at most 2940000)
    PASS  start utilization 47.0% (388898 um2 of cells and taps over 827247 um2, 46% within two points)
    floorplan check: passed
    mutant proofs: PASS
    clock check: pass
    scan shift: pass (log in build/cfeb/scan_sim/2_place/scan_shift_sim.log)
    scan shift: pass (log in build/cfeb/scan_sim/6_final/scan_shift_sim.log)
    four-state after_reset: BENCH PASS
    power sources check: passed
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS cfeb-eco: 30 passed; not applicable: lock, rebuilt, levels, faults

The clone has no locked limits beside it, so ``lock`` was not compared
there. The working copy's runs compared it and passed.

Release
-------

``signoff run signoff/cfeb.toml --release`` and ``signoff run
signoff/cfeb_eco.toml --release`` in the working copy, on the same layout
and with the locked limits beside it, passed the release bars with
nothing open:

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS cfeb: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  lock         1 of 1 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS cfeb-eco: 31 passed; not applicable: rebuilt, levels, faults

Not checked here
----------------

The global route's four edges over the adjusted capacity (r13) were not
taken out before sign-off; detailed routing had no violation on them. The
designed trunk of r14 was not signed off.
