r18: sign-off of the three revisions of release 1.2
===================================================

The base with spares of r16 (flow of f78202d) and the two ECO revisions of
r17 went through whole sign-off runs with ``--record``, one after the
other at eight cores, 19.6, 20.5 and 21.9 minutes. Each passed on the
first layout that the flow's own checks passed, so no class needed a fix
at sign-off.

::

    PASS  slack        42 of 42 items passed
    PASS  electrical   19 of 19 items passed
    PASS  antenna      1 of 1 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          194 of 194 items passed
    SIGNOFF PASS cfeb: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

    PASS  frozen       6 of 6 items passed
    PASS  goals        5 of 5 items passed
    SIGNOFF PASS cfeb-eco: 30 passed; not applicable: rebuilt, levels, faults, record

    PASS  frozen       9 of 9 items passed
    PASS  goals        5 of 5 items passed
    SIGNOFF PASS cfeb-metal: 30 passed; not applicable: rebuilt, levels, faults, record

The metal-only run's ``frozen`` items are ``base_layers``, ``placement``,
``clock_tree``, ``ports``, ``pins``, ``pin_order``, ``outline``,
``layer/met5`` and ``layer/via4``, each with 0 changes, and its figures
read 0 cells added, removed, resized or moved and 16 nets rerouted.

================================ ================ ================ ================ ================
Figure                           r15 (1.1, base)  r18 base         r18 all-layer    r18 metal-only
================================ ================ ================ ================ ================
Setup slack, ss, func            +0.686 ns        +0.648 ns        +0.647 ns        +0.649 ns
Setup slack, ss, shift           +22.06 ns        +22.34 ns        +22.34 ns        +22.34 ns
Hold slack, ff                   +0.082 ns        +0.074 ns        +0.074 ns        +0.074 ns
Clock latency (sign-off)         3.207 ns         2.999 ns         2.999 ns         2.999 ns
Clock skew (sign-off)            0.410 ns         0.477 ns         0.477 ns         0.478 ns
Port register skew (sign-off)    0.227 ns         0.179 ns         0.179 ns         0.178 ns
Register clock pin slew, tt      126.5 ps         132.1 ps         132.1 ps         132.1 ps
IR drop, worst rail              0.271%           0.272%           0.272%           0.272%
Power (workload, tt)             113.3 mW         113.5 mW         113.9 mW         113.9 mW
Cell area                        446,787 um2      452,971 um2      453,014 um2      452,971 um2
Wire length                      2.74 m           2.75 m           2.75 m           2.75 m
Mutants caught                   26/30, 17/20     26/30, 17/20     27/30, 18/20     27/30, 18/20
ECO cells                                                          4                0
================================ ================ ================ ================ ================

The power and IR figures rest on the SRAMs' typical views and 5 mW for
each macro, so they are estimates. Cell area grew by the 5,630 um2 of
spares and 554 um2 of repair and tree. The sign-off clock latency is the
mean arrival at the register clock pins at ss, which fell by 0.21 ns with
the new tree, while the latest sink in the clock check went from 3.245 to
3.152 ns. The spread between them, the skew, grew from 0.41 to 0.48 ns,
and hold at ff kept 74 ps.

The base record (``make base-record-check``), the floorplan check, the
clock check, both scan shift runs, the four-state run, the feed points,
the supply wiring and the mask list passed on this layout in the working
copy (r16, r17).

Release bars
------------

With the figures recorded, ``signoff run --release`` was run on each
revision in the working copy on the same layout (20.1, 20.7 and
18.4 minutes). Each compared its figures with the record and passed:

::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS cfeb: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS cfeb-eco: 31 passed; not applicable: rebuilt, levels, faults
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS cfeb-metal: 31 passed; not applicable: rebuilt, levels, faults

A clean clone of bcd8a18 rebuilt the base to GDS in 6 min 34 s at four
threads with the same DEF byte for byte, and ``scripts/base_layers.py
check`` passed on it against the record. Both ECO revisions built there
gave the same DEF files as the working copy's.

Clean make signoff
------------------

``make signoff`` on a clean clone of 1052e2c at four threads rebuilt the
base and both ECO revisions to GDS, ran the three sign-off runs and every
own check, and finished without a failed target in 62.7 minutes:

::

    SIGNOFF PASS cfeb: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    floorplan check: passed
    PASS  118593 components and 36 base layers as recorded for the base of f78202d3ea281f6fd1c4136692097ffb3818c7a5
    mutant proofs: PASS
    clock check: pass
    scan shift: pass (log in build/cfeb/scan_sim/2_place/scan_shift_sim.log)
    scan shift: pass (log in build/cfeb/scan_sim/6_final/scan_shift_sim.log)
    four-state after_reset: BENCH PASS
    SIGNOFF PASS cfeb-eco: 30 passed; not applicable: lock, rebuilt, levels, faults
    SIGNOFF PASS cfeb-metal: 30 passed; not applicable: lock, rebuilt, levels, faults
    PASS  no layer below mcon differs by geometry, 8 metal and via layers changed

The lock check finds no locked limits to compare beside a clone in the
cache folder and reads N/A there; it passed in the working copy's runs. The record check passed in each run, against
the figures committed in bcd8a18.
