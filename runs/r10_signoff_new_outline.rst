r10: sign-off of the base revision at the die goal
==================================================

The layout of ac9321b (the floorplan of r09, the tree judged on global
routes with the clock pin over the stack's east strip, the ECO reserve
filled in the base) went through a whole sign-off run with ``--record``.
It ended in SIGNOFF PASS, the die goal included.

::

    PASS  clocks       16 of 16 items passed
    PASS  slack        42 of 42 items passed
    PASS  electrical   19 of 19 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          189 of 189 items passed
    PASS  goals        4 of 4 items passed
    SIGNOFF PASS cfeb: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Two earlier whole runs on the way failed, and each failure was fixed at
its cause:

- On the layout with the small clock gates as leaves of the tree, the
  clock check failed at tt: 600 register clock pins over 150 ps, 340.6 ps
  at ``u_trigger.u_banks.g_threshold[4].value[7]``. The gates got trees of
  their own again, and the trials were judged on global routes instead
  (r09).
- Both runs failed DRC on ``nwell.2a`` (eight and twelve markers) at the
  east edge of the ECO reserve, x = 1603.3 um, y = 465 to 481 um. The
  reserve's rows held only their taps, whose wells came within 1.27 um of
  the next cells'. Snapping the reserve to whole sites did not cure it;
  filling its rows in the base did. The ECO now finds the reserve in a
  property of the block.

================================ ===================== =====================
Figure                           r07 (old outline)     r10
================================ ===================== =====================
Die                              3,766,300 um2         2,826,731 um2
Setup slack, ss, func            +1.107 ns             +0.739 ns
Hold slack, ff                   +0.058 ns             +0.085 ns
Clock latency (sign-off)         3.345 ns              3.226 ns
Own clock check, ss, latest      3.402 ns              3.318 ns
Own clock check, ff, latest      1.254 ns              1.204 ns
Register clock pin slew, tt      128 ps                125.8 ps
IR drop, worst rail              0.288%                0.268%
Power (workload, tt)             112.2 mW              113.6 mW
Cell area                        437,465 um2           447,414 um2
Wire length                      2.59 m                2.72 m
Mutants caught                   26 of 30, 17 of 20    26 of 30, 17 of 20
================================ ===================== =====================

The power and IR figures rest on the SRAMs' typical views and 5 mW for
each macro, so they are estimates.

The own checks of ``make signoff`` on this layout: the clock check passed
at every corner and mode (above), the scan shift through all eight chains
of the placed and final netlists passed, the feed point check passed,
and the floorplan check passed on the placed design and failed on the
floorplan's start utilization of 50.1% (r09, ``signoff/pending``). The
hand-off views were built and read back without a fault, the largest
difference being 12.2 ps on a ``scan_out`` arc at ss in shift mode.
