r11: the ECO revision on the new base, and make signoff on a clean checkout
===========================================================================

``make signoff`` on a clean checkout of 55802e7 rebuilt both revisions to
GDS at four threads (the base layout came out byte for byte as in r10) and
ended with SIGNOFF PASS for both:

::

    SIGNOFF PASS cfeb: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS cfeb-eco: 30 passed; not applicable: lock, rebuilt, levels, faults
    PASS  frozen       6 of 6 items passed
    PASS  goals        5 of 5 items passed
    cells_added=4 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=35

The checkout has no locked limits beside it, so ``lock`` was not
compared there; the working copy's runs compared it and passed.

The target itself ended with status 2, because the floorplan check of
that commit failed on the start utilization (r09) and make stopped the
own checks there. With fc0a25a, which reports a miss listed in
``signoff/pending`` as open, the own checks were run again on the same
build: floorplan check passed with ``start_utilization`` open, clock
check, scan shift through the placed and final netlists, the four-state
run and the feed point check passed.

ECO at the die goal
-------------------

The first ECO on the new base failed legalization (DPL-0036): a
``buf_8`` source buffer found no gap of its width among the fill taken
out within 10 um of its strip flop. With 30 um and three rows it was
placed. The first ECO sign-off then failed its electrical check:

::

    fail slew/func/ss_100C_1v60: 5 pins over; worst rebuffer3641/A 0.9657 ns (at most 0.75)

The strip flop ``pt_strip[2]`` already drove an inverter 156 um away, and
with the source buffer added beside it and the net routed again, the
flop's net reached 0.97 ns. Each source buffer now takes over every load
more than 40 um from its driver, and the script's own report shows no
slew fault.

=================================== ================= =================
Figure                              r08 (old base)    r11
=================================== ================= =================
Cells added                         6                 4
Cells moved, removed, resized       0                 0
Setup slack, ss, func               +1.107 ns         +0.740 ns
Hold slack, ff                      +0.058 ns         +0.085 ns
IR drop, worst rail                 0.288%            0.268%
Equivalence to patched RTL          equivalent        equivalent
Register by register                17,543 points     17,543 points
=================================== ================= =================

The cone check found 4 of 17,543 points different, all data inputs of
the window start register. Power and IR rest on the SRAMs' typical views
and are estimates.

Release
-------

``signoff run signoff/cfeb.toml --release`` and ``signoff run
signoff/cfeb_eco.toml --release`` on the same checkout at fc0a25a ended
in SIGNOFF PASS (29 and 30 checks, the record check passing on both).
The start utilization, which the project's own floorplan check holds and
``signoff/pending`` lists, is not one of the command's items, so it stays
open beside the release.

::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS cfeb: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS cfeb-eco: 30 passed; not applicable: lock, rebuilt, levels, faults
